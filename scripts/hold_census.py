#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

FIELDS = (
    "name stage master loads first_load start_pin start_master start_unit start_clock end_pin end_master end_unit "
    "end_kind end_clock slack launch capture launch_time end_time required margin hold_delay hold_count output_delay"
).split()


def fail(message):
    print(f"HOLD CENSUS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return float(text) if text != "" else None


def read_session(path):
    session = {"stages": [], "buffers": [], "untraced": [], "removed": [], "done": None, "parasitics": None}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session":
            session["level"], session["mode"], session["corner"], session["build"] = fields[1:5]
        elif kind == "stage":
            session["stages"].append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
        elif kind == "buffer" and len(fields) == len(FIELDS) + 1:
            session["buffers"].append(dict(zip(FIELDS, fields[1:])))
        elif kind == "untraced":
            session["untraced"].append(fields[1:])
        elif kind == "removed":
            session["removed"].append(fields[1:])
        elif kind == "parasitics":
            session["parasitics"] = fields[1:]
        elif kind == "done":
            session["done"] = int(fields[1])
        else:
            fail(f"{path}:{line_number}: unparsed line: {line[:80]}")
    if session["done"] is None:
        fail(f"{path} has no closing line; its session did not finish")
    if session["done"] != len(session["buffers"]):
        fail(f"{path} closes on {session['done']} buffers but holds {len(session['buffers'])}")
    return session


def log_counts(build, stage):
    log = build / f"{stage}.log"
    if not log.exists():
        return "", ""
    text = log.read_text(errors="replace")
    inserted = sum(int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text))
    added = re.findall(r"FLW-0070\] .*: (\d+) cells added", text)
    return str(inserted), (added[-1] if added else "")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def figure(value):
    return "" if value is None else f"{value:.1f}"


def derive(buffer):
    launch = number(buffer["launch"])
    capture = number(buffer["capture"])
    end_time = number(buffer["end_time"])
    hold_delay = number(buffer["hold_delay"])
    margin = number(buffer["margin"])
    data = end_time - launch if launch is not None else None
    notes = []
    if buffer["start_master"] == "port" and launch is not None:
        notes.append(f"input delay {number(buffer['launch_time']) - launch:.1f} after the reference clock pin")
    if buffer["output_delay"] == "1":
        notes.append(f"output delay {-margin:.1f}")
    if buffer["start_clock"] != buffer["end_clock"]:
        notes.append(f"crossing {buffer['start_clock']} to {buffer['end_clock']}")
    check = number(buffer["required"]) - capture - margin
    if abs(check) > 100:
        notes.append(f"check edge moved {check:.0f} ps")
    return {
        "slack": number(buffer["slack"]),
        "launch": launch,
        "capture": capture,
        "skew": capture - launch if launch is not None else None,
        "data": data,
        "hold_delay": hold_delay,
        "bare": data - hold_delay if data is not None else None,
        "margin": margin,
        "check": check,
        "notes": "; ".join(notes),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("sessions", nargs="+", type=Path)
    arguments = parser.parse_args()

    sessions = []
    for path in arguments.sessions:
        if not path.exists():
            fail(f"{path} does not exist")
        sessions.append(read_session(path))
    stages = sessions[0]["stages"]
    for session in sessions:
        if session["level"] != arguments.level:
            fail(f"a session of {session['level']} among those of {arguments.level}")
        if session["stages"] != stages:
            fail(f"session {session['mode']} {session['corner']} counts the stages differently")

    # every stage that added buffers needs the session of its corner and mode
    covered = {(session["mode"], session["corner"]): session for session in sessions}
    unsessioned = []
    for stage, mode, corner, added, present in stages:
        if not added:
            continue
        if not mode:
            unsessioned.append(f"{added} buffers first seen in {stage}, which has no hold repair")
            continue
        session = covered.get((mode, corner))
        if session is None:
            fail(f"{added} buffers of {stage} ({mode} {corner}) but no {mode} {corner} session")
        found = sum(1 for record in session["buffers"] + session["untraced"] + session["removed"]
                    if record["stage" if isinstance(record, dict) else 1] == stage)
        if found != added:
            fail(f"{stage} added {added} buffers, its session reports {found}")

    buffers = [buffer for session in sessions for buffer in session["buffers"]]
    untraced = [record for session in sessions for record in session["untraced"]]
    removed = [record for session in sessions for record in session["removed"]]
    total = sum(stage[3] for stage in stages)
    final = stages[-1][4]

    lines = [f"Hold buffer census of {arguments.level}, {sessions[0]['build']}", ""]
    for session in sorted(sessions, key=lambda item: (item["mode"], item["corner"])):
        parasitics = session["parasitics"]
        if parasitics:
            lines.append(f"{session['mode']} {session['corner']}: {len(session['buffers'])} buffers timed with "
                         f"{parasitics[0]}, {parasitics[1]} drivers unannotated")
        else:
            lines.append(f"{session['mode']} {session['corner']}: no buffer inserted")
    lines.append("")

    lines.append("Buffers by the stage that inserted them")
    lines.append("")
    rows = []
    for stage, mode, corner, added, present in stages:
        inserted, cells = log_counts(arguments.build, stage)
        rows.append([stage, mode or "-", corner or "-", added, present, inserted, cells])
    rows.append(["total", "", "", total, final, "", ""])
    lines += table(["stage", "mode", "corner", "new", "in database", "log RSZ-0032", "log cells added"], rows)
    lines.append("")

    classes = collections.defaultdict(list)
    for buffer in buffers:
        key = (f"{buffer['start_clock']} {buffer['start_unit']}",
               f"{buffer['end_clock']} {buffer['end_unit']} {buffer['end_kind']}", buffer["stage"])
        classes[key].append(buffer)
    order = sorted(classes, key=lambda key: (-len(classes[key]), key))

    lines.append("Classes: launch -> capture, inserting stage, with the worst hold path through the class (ps)")
    lines.append("")
    rows = []
    for key in order:
        members = classes[key]
        worst = min(members, key=lambda buffer: float(buffer["slack"]))
        figures = derive(worst)
        rows.append([key[0], key[1], key[2], len(members), figure(figures["slack"]), figure(figures["launch"]),
                     figure(figures["capture"]), figure(figures["skew"]), figure(figures["data"]),
                     figure(figures["hold_delay"]), worst["hold_count"], figure(figures["bare"]),
                     figure(figures["margin"]), figure(figures["check"]), figures["notes"]])
    lines += table(["launch", "capture", "stage", "count", "slack", "launch clk", "capture clk", "skew", "data",
                    "hold bufs", "n", "data less bufs", "hold time", "unc-crpr", "constraint"], rows)
    lines.append("")

    lines.append("Worst path of each class over 100 buffers (full reports in each session's .tsv.paths file)")
    lines.append("")
    for key in order:
        members = classes[key]
        if len(members) <= 100:
            continue
        worst = min(members, key=lambda buffer: float(buffer["slack"]))
        skews = sorted(derive(buffer)["skew"] for buffer in members if buffer["launch"] != "")
        median = skews[len(skews) // 2] if skews else None
        lines.append(f"{key[0]} -> {key[1]} ({key[2]}, {len(members)}): {worst['start_pin']} to {worst['end_pin']} "
                     f"through {worst['name']}, median skew {figure(median)} ps")
    lines.append("")

    loads = collections.Counter()
    endpoints = set()
    logic = 0
    for buffer in buffers:
        kinds = dict(item.split(":") for item in buffer["loads"].split(",") if item)
        if "logic" in kinds:
            logic += 1
        for kind, count in kinds.items():
            loads[kind] += int(count)
        endpoints.add(buffer["end_pin"])
    lines.append(f"Loads reached through buffers and inverters: "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(loads.items())))
    lines.append(f"{logic} buffers reach a logic gate before their endpoint; "
                 f"{len(endpoints)} distinct endpoints end the worst paths")
    lines.append("")

    for record in untraced:
        lines.append(f"UNTRACED {' '.join(record)}")
    for record in removed:
        lines.append(f"REMOVED {record[0]} inserted by {record[1]}, absent from final.odb")
    for note in unsessioned:
        lines.append(f"UNTIMED {note}")
    lines.append(f"HOLD CENSUS {arguments.level}: {total} buffers, {final} in final.odb, {len(buffers)} traced, "
                 f"{len(untraced)} untraced, {len(removed)} removed, {len(classes)} classes")

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
