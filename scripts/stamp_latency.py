import argparse
import pathlib
import re

LATENCY = 16
PORTS = 4

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("logs", nargs="+")
parser.add_argument("--netlist", action="append", default=[])
arguments = parser.parse_args()

findings = []
rows = []
# per port and divider count found at a release: releases, and those followed by stamps
found = {port: {count: [0, 0] for count in range(4)} for port in range(PORTS)}

for path in arguments.logs:
    name = pathlib.Path(path).name.removesuffix(".log")
    text = pathlib.Path(path).read_text(errors="replace")
    lines = text.splitlines()

    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    errors = [line for line in lines if re.search(r"%Error|Assertion failed|\$error|Segmentation", line)]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts and not errors
    if not passed:
        findings.append(f"{name} did not pass")

    figure = re.search(r"^FIGURE stamp_cycles (\d+)$", text, re.M)
    spread = re.search(r"^(\d+) stamps measured, (\d+) to (\d+) cycles$", text, re.M)
    if not figure or not spread:
        findings.append(f"{name} measured no stamp")
        count, low, high = 0, None, None
    else:
        count, low, high = (int(value) for value in spread.groups())
        if int(figure.group(1)) != LATENCY or low != LATENCY or high != LATENCY:
            findings.append(f"{name} measured {low} to {high} cycles")

    releases = {}
    for match in re.finditer(r"^STAMP RELEASE reset (\d+) at \S+ ns port (\d) low (\d+) divider (found (\d) left \d|unknown)$",
                             text, re.M):
        reset, port = int(match.group(1)), int(match.group(2))
        if match.group(5) is None:
            findings.append(f"{name} reset {reset} port {port}: low phase of {match.group(3)} cycles after release")
            continue
        releases.setdefault(reset, {})[port] = int(match.group(5))
    segments = {int(reset): int(stamps)
                for reset, stamps in re.findall(r"^STAMP SEGMENT reset (\d+) stamps (\d+)$", text, re.M)}
    if not releases:
        findings.append(f"{name} reported no core reset")
    for reset, ports in releases.items():
        for port, count_found in ports.items():
            found[port][count_found][0] += 1
            if segments.get(reset, 0) > 0:
                found[port][count_found][1] += 1

    after = sum(1 for reset in releases if segments.get(reset, 0) > 0)
    rows.append((name, "pass" if passed else "FAIL", count,
                 "-" if low is None else (str(low) if low == high else f"{low}-{high}"), len(releases), after))

# Every count that a reset can leave the divider at must be followed by measured stamps on each port.
for port in range(PORTS):
    if not found[port][2][1]:
        findings.append(f"port {port} never released at count 2 with stamps after it")
    if not any(found[port][count][1] for count in (0, 1, 3)):
        findings.append(f"port {port} never released at count 0, 1 or 3 with stamps after it")

with open(arguments.report, "w") as report:
    report.write("stamp latency of banteng from the top-level bench\n")
    if arguments.netlist:
        report.write(f"netlists {', '.join(arguments.netlist)}\n")
    report.write(f"{'run':<24} {'result':<6} {'stamps':>6} {'cycles':>6} {'resets':>6} {'with stamps':>11}\n")
    for row in rows:
        report.write(f"{row[0]:<24} {row[1]:<6} {row[2]:>6} {row[3]:>6} {row[4]:>6} {row[5]:>11}\n")
    report.write("releases by divider count found (left 3 after count 2, else 0), followed by stamps / all\n")
    report.write(f"{'port':<6}" + "".join(f" {'count ' + str(count):>9}" for count in range(4)) + "\n")
    for port in range(PORTS):
        report.write(f"{port:<6}" + "".join(f" {found[port][count][1]:>4} / {found[port][count][0]:<2}"
                                            for count in range(4)) + "\n")
    if findings:
        report.write(f"STAMP LATENCY FAIL: {len(findings)} findings, {'; '.join(findings)}\n")
    else:
        report.write(f"STAMP LATENCY PASS: {LATENCY} cycles in {sum(row[2] for row in rows)} stamps\n")

print(pathlib.Path(arguments.report).read_text(), end="")
if findings:
    raise SystemExit(1)
