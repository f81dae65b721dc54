#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_summary.py : check flat timing logs and tabulate their figures
# -----------------------------------------------------------------------------
import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"

PATTERNS = {
    "session":     re.compile(r"FLAT session (\S+) (\S+) (\S+)"),
    "annotation":  re.compile(r"FLAT annotation unannotated (\d+) partial (\d+) unloaded (\d+)"),
    "constraints": re.compile(r"FLAT constraints unconstrained (\d+) other (\d+)"),
    "slack":       re.compile(rf"FLAT slack (setup|hold) (\S+) {NUMBER} tns {NUMBER} failing (\d+) from (\S+) to (\S+)"),
    "empty":       re.compile(r"FLAT slack (setup|hold) (\S+) none"),
    "skew":        re.compile(rf"FLAT skew (setup|hold) (\S+) launch {NUMBER} capture {NUMBER} skew {NUMBER} "
                              rf"range {NUMBER} {NUMBER} over (\d+)"),
    "arrival":     re.compile(rf"FLAT arrival (\S+) (\S+) registers (\d+) min {NUMBER} mean {NUMBER} max {NUMBER}"),
    "instance":    re.compile(r"FLAT instance (\S+) (\S+)"),
    "scan":        re.compile(r"FLAT scan_enable flops (\d+)"),
    "step":        re.compile(r"FLAT step (\S+) (\d+) s"),
    "done":        re.compile(r"FLAT done (\d+) s"),
    "error":       re.compile(r"FLAT-ERROR (.*)"),
    # The kit's SIMPLE libraries carry timing groups on output pins, which the
    # reader skips. They time nothing, so these warnings are let through.
    "kit":         re.compile(r"Warning 1212: \S+/asap7sc7p5t_SIMPLE_\w+\.lib\.gz line \d+, "
                              r"timing group from output port\."),
}


def parse(path):
    session = {"path": path, "slack": {}, "skew": {}, "arrival": [], "problems": []}
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            for kind, pattern in PATTERNS.items():
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                session["problems"].append(f"{path}:{number}: unparsed line: {line}")
                continue
            fields = match.groups()
            if kind == "session":
                session["top"], session["mode"], session["corner"] = fields
            elif kind == "annotation":
                session["unannotated"], session["partial"], session["unloaded"] = map(int, fields)
            elif kind == "constraints":
                session["unconstrained"], session["other"] = int(fields[0]), int(fields[1])
            elif kind == "slack":
                check, group, worst, total, failing, start, end = fields
                session["slack"][check, group] = (float(worst), float(total), int(failing), start, end)
            elif kind == "empty":
                session["slack"][fields] = None
            elif kind == "skew":
                check, group, launch, capture, skew, lowest, highest, count = fields
                session["skew"][check, group] = (float(launch), float(capture), float(skew),
                                                 float(lowest), float(highest), int(count))
            elif kind == "arrival":
                session["arrival"].append(fields)
            elif kind == "instance":
                session.setdefault("instances", {})[fields[0]] = fields[1]
            elif kind == "scan":
                session["scan_flops"] = int(fields[0])
            elif kind == "step":
                session.setdefault("steps", []).append(fields)
            elif kind == "done":
                session["seconds"] = int(fields[0])
            elif kind == "error":
                session["problems"].append(f"{path}: {fields[0]}")
    return session


def check(session, judged=True):
    problems = session["problems"]
    path = session["path"]
    if "seconds" not in session:
        problems.append(f"{path}: the session did not finish")
    if not judged:
        return problems
    if "unannotated" in session:
        if session["unannotated"] or session["partial"]:
            problems.append(f"{path}: {session['unannotated']} unannotated and "
                            f"{session['partial']} partially unannotated drivers")
    elif "seconds" in session:
        problems.append(f"{path}: no annotation counts")
    if "unconstrained" in session:
        if session["unconstrained"]:
            problems.append(f"{path}: {session['unconstrained']} unconstrained endpoints")
        if session["other"]:
            problems.append(f"{path}: {session['other']} other check_setup warnings")
    elif "seconds" in session:
        problems.append(f"{path}: no check_setup counts")
    if session.get("mode") == "shift" and not session.get("scan_flops"):
        problems.append(f"{path}: no scan flops took the scan enable constant")
    for (kind, group), figures in session["slack"].items():
        if figures is None:
            problems.append(f"{path}: {kind} group {group} selects no paths")
        elif figures[0] < 0:
            problems.append(f"{path}: {kind} slack {figures[0]:.1f} ps in group {group}, "
                            f"{figures[2]} failing endpoints, TNS {figures[1]:.1f} ps")
    return problems


def figure(session, kind, group, index=0):
    figures = session["slack"].get((kind, group))
    return f"{figures[index]:.1f}" if figures else "-"


def table(sessions, references):
    lines = ["Worst slack and total negative slack over all paths, in ps:", ""]
    header = f"{'Mode':<6} {'Setup SS':>9} {'TNS SS':>10} {'Hold SS':>8} {'Hold FF':>8} {'Setup FF':>9}"
    lines += [header, "-" * len(header)]
    by_mode = {}
    for session in sessions:
        by_mode.setdefault(session["mode"], {})[session["corner"]] = session
    for mode, corners in by_mode.items():
        slow = corners.get("ss", {"slack": {}})
        fast = corners.get("ff", {"slack": {}})
        lines.append(f"{mode:<6} {figure(slow, 'setup', 'all'):>9} {figure(slow, 'setup', 'all', 1):>10} "
                     f"{figure(slow, 'hold', 'all'):>8} {figure(fast, 'hold', 'all'):>8} "
                     f"{figure(fast, 'setup', 'all'):>9}")

    lines += ["", "Slack by group, with the clock skew (capture less launch) of its worst path between "
              "registers, in ps:", ""]
    header = f"{'Mode':<6} {'Corner':<6} {'Group':<26} {'Setup':>8} {'TNS':>9} {'Hold':>8} {'THS':>9} " \
             f"{'Skew setup':>11} {'Skew hold':>10}"
    lines += [header, "-" * len(header)]
    for session in sessions:
        groups = list(dict.fromkeys(group for _, group in session["slack"]))
        for group in groups:
            skews = []
            for kind in ("setup", "hold"):
                skew = session["skew"].get((kind, group))
                skews.append(f"{skew[2]:.1f}" if skew else "-")
            lines.append(f"{session['mode']:<6} {session['corner']:<6} {group:<26} "
                         f"{figure(session, 'setup', group):>8} {figure(session, 'setup', group, 1):>9} "
                         f"{figure(session, 'hold', group):>8} {figure(session, 'hold', group, 1):>9} "
                         f"{skews[0]:>11} {skews[1]:>10}")

    lines += ["", "Worst path of each group:", ""]
    for session in sessions:
        for (kind, group), figures in session["slack"].items():
            if figures:
                lines.append(f"{session['mode']} {session['corner']} {kind} {group}: {figures[0]:.1f} ps "
                             f"from {figures[3]} to {figures[4]}")

    lines += ["", "Paths inside each partition, flat and alone, in ps:", ""]
    header = f"{'Mode':<6} {'Corner':<6} {'Instance':<10} {'Setup flat':>11} {'alone':>8} " \
             f"{'Hold flat':>10} {'alone':>8} {'Hold change':>12}"
    lines += [header, "-" * len(header)]
    for session in sessions:
        for instance, level in session.get("instances", {}).items():
            alone = next((other for other in references if other.get("top") == level
                          and other.get("mode") == session["mode"] and other.get("corner") == session["corner"]),
                         {"slack": {}})
            flat_hold = session["slack"].get(("hold", f"within_{instance}"))
            alone_hold = alone["slack"].get(("hold", f"within_{level}"))
            change = f"{flat_hold[0] - alone_hold[0]:.1f}" if flat_hold and alone_hold else "-"
            lines.append(f"{session['mode']:<6} {session['corner']:<6} {instance:<10} "
                         f"{figure(session, 'setup', f'within_{instance}'):>11} "
                         f"{figure(alone, 'setup', f'within_{level}'):>8} "
                         f"{figure(session, 'hold', f'within_{instance}'):>10} "
                         f"{figure(alone, 'hold', f'within_{level}'):>8} {change:>12}")

    lines += ["", "Annotation and run time of each session:", ""]
    for session in sessions + references:
        lines.append(f"{session['top']} {session['mode']} {session['corner']}: "
                     f"{session.get('unannotated', '-')} unannotated, "
                     f"{session.get('partial', '-')} partially unannotated and {session.get('unloaded', '-')} "
                     f"unloaded drivers, {session.get('unconstrained', '-')} unconstrained endpoints, "
                     f"{session.get('seconds', '-')} s")

    lines += ["", "Clock arrival at the registers of each level, in ps:", ""]
    for session in sessions:
        for level, clock, count, lowest, mean, highest in session["arrival"]:
            lines.append(f"{session['mode']} {session['corner']} {clock} {level}: {count} registers, "
                         f"{float(lowest):.1f} to {float(highest):.1f}, mean {float(mean):.1f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check flat timing logs and tabulate their figures.")
    parser.add_argument("--table", help="file for the summary table")
    parser.add_argument("--reference", nargs="*", default=[],
                        help="logs of partitions timed alone, compared but not judged")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    sessions = []
    references = []
    problems = []
    for path in arguments.logs + arguments.reference:
        try:
            session = parse(path)
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        judged = path in arguments.logs
        problems += check(session, judged)
        if "mode" in session:
            (sessions if judged else references).append(session)

    text = table(sessions, references)
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as out:
            out.write(text)
    sys.stdout.write(text)
    for problem in problems:
        print(f"FLAT-FAIL {problem}")
    count = len(arguments.logs) + len(arguments.reference)
    print(f"FLAT {'FAIL' if problems else 'PASS'}: {count} sessions, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
