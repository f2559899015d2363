import json
import sys

limit_pct = 3.0
reports = sys.argv[1:]


def worst_drop(path):
    with open(path) as file:
        report = json.load(file)
    name = report.get("name", path)
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise ValueError(f"{name}: the ir check was not run ({path})")
    drop = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    # the check's own figures come as a record with the value in it
    if isinstance(drop, dict):
        drop = drop.get("value")
    if not isinstance(drop, (int, float)):
        raise ValueError(f"{name}: no ir_drop_pct in {path} (ir check {check.get('status')})")
    nets = [item["text"] for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
    return name, float(drop), nets


total = 0.0
try:
    if len(reports) != 2:
        raise ValueError(f"two levels' reports expected, {len(reports)} given")
    for path in reports:
        name, drop, nets = worst_drop(path)
        total += drop
        print(f"{name}: worst static IR drop {drop:.3f}% ({'; '.join(nets) or 'no rail items'})")
except (OSError, ValueError, KeyError) as error:
    print(f"IR SUM FAIL: {error}")
    sys.exit(1)

verdict = "PASS" if total <= limit_pct else "FAIL"
print(f"IR SUM {verdict}: {total:.3f}% over both levels, limit {limit_pct:g}%")
sys.exit(0 if verdict == "PASS" else 1)
