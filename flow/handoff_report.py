# -----------------------------------------------------------------------------
# handoff_report.py : judge, compare and list the hand-off views
# -----------------------------------------------------------------------------
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

TOLERANCE_PS = 0.1

# The kit's own Liberty warns about timing groups on output pins.
ALLOWED_WARNINGS = [
    re.compile(r"Warning:? ?1212\b.*timing group from output port"),
    re.compile(r"\[WARNING STA-1212\].*timing group from output port"),
]


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def stamp(path):
    status = os.stat(path)
    moment = datetime.datetime.fromtimestamp(status.st_mtime)
    return moment.strftime("%Y-%m-%d %H:%M:%S")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The list changes only when an input does, so make reruns the views then.
def inputs(arguments):
    lines = []
    for path in arguments.files:
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
        status = os.stat(path)
        lines.append(f"{path} {status.st_size} {stamp(path)}")
    text = "\n".join(lines) + "\n"
    if arguments.verify:
        if read_text(arguments.out) != text:
            raise Failure(f"an input changed during the run, since {arguments.out} was written")
        return
    if os.path.isfile(arguments.out) and read_text(arguments.out) == text:
        return
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Session logs
# -----------------------------------------------------------------------------
def judge_log(path):
    text = read_text(path)
    for line in text.splitlines():
        if line.startswith("HANDOFF-ERROR"):
            raise Failure(f"{path}: {line}")
        if re.match(r"^(Error|\[ERROR)", line):
            raise Failure(f"{path}: {line}")
        if re.match(r"^(Warning|\[WARNING)", line) and not any(rule.search(line) for rule in ALLOWED_WARNINGS):
            raise Failure(f"{path}: unexpected {line}")
    if not re.search(r"^HANDOFF done$", text, re.MULTILINE):
        raise Failure(f"{path}: the session did not end")
    match = re.search(r"^HANDOFF annotation unannotated (\d+) partial (\d+) unloaded \d+$", text, re.MULTILINE)
    if re.search(r"^HANDOFF session (resolve|netlist) ", text, re.MULTILINE) and not match:
        raise Failure(f"{path}: no parasitic annotation counts")
    if match and (int(match.group(1)) or int(match.group(2))):
        raise Failure(f"{path}: {match.group(1)} unannotated and {match.group(2)} partially annotated drivers")
    return text


def slacks(path):
    text = judge_log(path)
    figures = {}
    for group, check, inputs_slack, outputs_slack in re.findall(
            r"^HANDOFF slack (\S+) (setup|hold) inputs (\S+) outputs (\S+)$", text, re.MULTILINE):
        figures[(group, check, "inputs")] = inputs_slack
        figures[(group, check, "outputs")] = outputs_slack
    match = re.search(r"^HANDOFF worst setup (\S+) hold (\S+)$", text, re.MULTILINE)
    if not match or not figures:
        raise Failure(f"{path}: no slack figures")
    figures[("worst", "setup", "all")] = match.group(1)
    figures[("worst", "hold", "all")] = match.group(2)
    return figures


def ports(path):
    return set(read_text(path).split())


def judge(arguments):
    for path in arguments.logs:
        judge_log(path)
        print(f"{path}: passed")


# -----------------------------------------------------------------------------
# Check of one level
# -----------------------------------------------------------------------------
# Every log must pass, every view must show the same ports, and the
# standalone SDC must give the original's slack to 0.1 ps in every figure.
def check(arguments):
    reports = arguments.reports
    lines = [f"Hand-off check of {arguments.level}", ""]
    for path in arguments.logs:
        judge_log(os.path.join(reports, path))
        lines.append(f"read back  {path}")

    # write_timing_model gives the supplies as plain input pins, not pg_pin.
    reference_name = "lef.ports"
    reference = ports(os.path.join(reports, reference_name))
    supplies = set(re.findall(r"^HANDOFF supply (\S+) ", read_text(os.path.join(reports, "lef.log")), re.MULTILINE))
    plain_supplies = set()
    for name in arguments.ports:
        found = ports(os.path.join(reports, name))
        if name.startswith("model_"):
            plain_supplies |= found & supplies
            found -= supplies
        if found != reference:
            missing = sorted(reference - found)[:5]
            extra = sorted(found - reference)[:5]
            raise Failure(f"{name} differs from {reference_name}: missing {missing} extra {extra}")
    lines.append(f"ports      {len(reference)} alike in {reference_name} and {len(arguments.ports)} sessions")
    if plain_supplies:
        lines.append(f"note       the Liberty views hold {' and '.join(sorted(plain_supplies))} as input pins, not pg_pin")
    lines.append("")
    lines.append("Worst slack in ps, original SDC against standalone SDC, netlist with parasitics:")
    lines.append("")
    lines.append(f"{'Mode':6} {'Corner':8} {'Setup':>10} {'Standalone':>11} {'Hold':>10} {'Standalone':>11} {'Largest difference':>19}")
    for pair in arguments.pairs:
        mode, corner = pair.split("_")
        original = slacks(os.path.join(reports, f"resolve_{pair}.log"))
        standalone = slacks(os.path.join(reports, f"netlist_{pair}.log"))
        if original.keys() != standalone.keys():
            raise Failure(f"{pair}: the standalone session gives other figures than the original")
        largest = 0.0
        for key, value in original.items():
            other = standalone[key]
            if (value == "none") != (other == "none"):
                raise Failure(f"{pair} {' '.join(key)}: original {value}, standalone {other}")
            if value != "none":
                difference = abs(float(value) - float(other))
                largest = max(largest, difference)
                if difference > TOLERANCE_PS:
                    raise Failure(f"{pair} {' '.join(key)}: original {value} ps, standalone {other} ps")
        lines.append(f"{mode:6} {corner:8} {float(original[('worst', 'setup', 'all')]):10.1f} "
                     f"{float(standalone[('worst', 'setup', 'all')]):11.1f} "
                     f"{float(original[('worst', 'hold', 'all')]):10.1f} "
                     f"{float(standalone[('worst', 'hold', 'all')]):11.1f} {largest:19.3f}")
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# -----------------------------------------------------------------------------
# Boundary timing
# -----------------------------------------------------------------------------
def boundary(arguments):
    columns = [("netlist_func_{corner}", "Netlist"), ("model_{corner}", "Liberty"),
               ("nominal_netlist_{corner}", "Netlist nominal"), ("nominal_model_{corner}", "Liberty nominal")]
    lines = [
        f"Boundary of {arguments.level}, func mode: worst slack in ps by port group, from the netlist with",
        "its parasitics and from the level's Liberty cell alone, with the standalone SDC of each corner.",
        "Nominal columns leave out the SDC's derates (on-chip variation), which the Liberty views do not carry.",
        "",
        f"{'Corner':7} {'Group':6} {'Check':6} {'Ports':8}" + "".join(f"{title:>16}" for _, title in columns)
        + f"{'Difference':>12}{'Nominal diff':>13}",
    ]
    for corner in arguments.corners:
        figures = {}
        for key, _ in columns:
            figures[key] = slacks(os.path.join(arguments.reports, key.format(corner=corner) + ".log"))
        for group in arguments.groups:
            for check_name in ("setup", "hold"):
                for side in ("inputs", "outputs"):
                    values = [figures[key].get((group, check_name, side)) for key, _ in columns]
                    if None in values:
                        raise Failure(f"{corner} {group} {check_name} {side}: missing from a session")
                    if all(value == "none" for value in values):
                        continue
                    if any(value == "none" for value in values):
                        raise Failure(f"{corner} {group} {check_name} {side}: timed in some sessions only: {values}")
                    numbers = [float(value) for value in values]
                    lines.append(f"{corner:7} {group:6} {check_name:6} {side:8}"
                                 + "".join(f"{number:16.1f}" for number in numbers)
                                 + f"{numbers[1] - numbers[0]:12.1f}{numbers[3] - numbers[2]:13.1f}")
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def manifest(arguments):
    revision = commit()
    rows = []
    for entry in arguments.entries:
        name, corner, sources = entry.split("|")
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            raise Failure(f"missing or empty hand-off file {path}")
        for source in sources.split(","):
            if not os.path.isfile(source):
                raise Failure(f"missing source {source} of {name}")
        dates = ",".join(stamp(source) for source in sources.split(","))
        rows.append((name, corner, sources, dates, digest(path)))
    widths = [max(len(row[index]) for row in rows) for index in range(5)]
    lines = [
        f"Hand-off views of {arguments.level}, written by make handoff (flow/handoff.mk).",
        f"Run: {arguments.database} of {stamp(arguments.database)}",
        f"Commit: {revision}",
        "",
    ]
    header = ("File", "Corner", "Source", "Source date", "SHA-256 (16)")
    widths = [max(width, len(title)) for width, title in zip(widths, header)]
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    with open(os.path.join(arguments.dir, "manifest.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("--out", required=True)
    command.add_argument("--verify", action="store_true", help="fail unless the inputs still match")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=inputs)

    command = commands.add_parser("judge")
    command.add_argument("logs", nargs="+")
    command.set_defaults(run=judge)

    command = commands.add_parser("check")
    command.add_argument("--level", required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--logs", nargs="+", required=True)
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--pairs", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("boundary")
    command.add_argument("--level", required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--groups", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=boundary)

    command = commands.add_parser("manifest")
    command.add_argument("--level", required=True)
    command.add_argument("--dir", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("entries", nargs="+")
    command.set_defaults(run=manifest)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except Failure as failure:
        print(f"HANDOFF-FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
