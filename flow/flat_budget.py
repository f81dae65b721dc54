#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_budget.py : partition port budgets against flat timing
# -----------------------------------------------------------------------------
"""Margins of each partition's port budgets in the flat tile.

A partition's SDC gives each port group an input or output delay with
'{*}$outside', that is -clock CLOCK -reference_pin R, where R is the clock pin
of the register nearest the mean clock arrival of the partition's registers.
OpenSTA takes R's clock arrival on the side of the data path, late for a -max
delay and early for a -min one, on inputs and outputs alike, with no credit
for a clock path common to R and the register. An input delay starts at the
input of the SDC's driving cell. An output delay closes the check with the
SDC's clock uncertainty, one period later for setup.

flat_budget.tcl finds R in the flat run the same way, among the registers of
each placement, and reads arrival A and required time Q at the partition's
own cells on each pin's net (the loads of an input, the driver of an output),
the worst of rise and fall for each. For an output, R's late arrival serves
setup and its early one hold, as in the partition's own timing, where the
launching register's clock takes the same side. For an input, R's arrival is
split where its clock path enters the partition: the partition's part is
taken late for setup and early for hold, the tile's part early for setup and
late for hold, as the capturing register takes it. The clock pin thus stands
in for the ideal clock port of the partition's own timing, and the tile's
clock tree with its derate counts as outside. The driving cell's delay to
the partition's cells, d late and early, is read from the partition timed
alone the same way and added to an input's budget.

With T the period, Us and Uh the setup and hold uncertainty, Dmax and Dmin
the budget, and Rs and Rh the reference so formed for the pin's setup and
hold checks, in ps:

  Input, setup    outside (Rs + Dmax + dmax) - Amax   inside Qmax - (Rs + Dmax + dmax)
  Input, hold     outside Amin - (Rh + Dmin + dmin)   inside (Rh + Dmin + dmin) - Qmin
  Output, setup   outside Qmax - (T + Rs - Us - Dmax) inside (T + Rs - Us - Dmax) - Amax
  Output, hold    outside (Rh + Uh - Dmin) - Qmin     inside Amin - (Rh + Uh - Dmin)

The outside margin is what the tile leaves of the budget, the inside margin
what the partition keeps beyond it. Their sum is at most the pin's slack
without the credit for a clock path common to launch and capture; less where
the worst arrival and the worst required time are of different transitions.
An input's wire inside the partition is counted in d as the partition's own
timing counts it. An output's driver is timed with the tile's load on it, and
its wire to the pin counts as outside. A group's figure is the worst over its
pins. The table fails on any figure below zero, on either side of a budget,
and when a log or an SDC can't be read in full, a session is missing, a pin
is timed in one run only, or a port has no budget line, several, or a group
none of its pins timed. The table is written whenever every input was read.
"""
import argparse
import fnmatch
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
FIGURE = r"(-?\d+(?:\.\d+)?|-)"

LOG_PATTERNS = {
    "session":   re.compile(r"FLAT session (\S+) (\S+) (\S+)"),
    "instance":  re.compile(r"FLAT instance (\S+) (\S+)"),
    "reference": re.compile(rf"BUDGET reference (\S+) (\S+) (\S+) registers (\d+) mean {NUMBER} "
                            rf"late {NUMBER} early {NUMBER} entry (\S+) late {NUMBER} early {NUMBER}"),
    "pin":       re.compile(rf"BUDGET pin (\S+) (\S+) (input|output) cells (\d+) others (\d+) "
                            rf"arrival {FIGURE} {FIGURE} required {FIGURE} {FIGURE}"),
    "done":      re.compile(r"BUDGET done (\d+) s"),
    "error":     re.compile(r"FLAT-ERROR (.*)"),
    "annotation": re.compile(r"FLAT annotation unannotated (\d+) partial (\d+) unloaded (\d+)"),
    "other":     re.compile(r"FLAT (?:step \S+ \d+ s|constraints unconstrained \d+ other \d+|"
                            rf"arrival \S+ \S+ registers \d+ min {NUMBER} mean {NUMBER} max {NUMBER})"),
    # Output timing groups of the kit's SIMPLE libraries, which time nothing
    "kit":       re.compile(r"Warning 1212: \S+/asap7sc7p5t_SIMPLE_\w+\.lib\.gz line \d+, "
                            r"timing group from output port\."),
}

SIDES = ("setup", "hold")


class BudgetError(Exception):
    pass


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
def read_sdc(path):
    """Clock, uncertainties and budget groups of one partition's SDC."""
    with open(path, encoding="utf-8") as sdc:
        text = sdc.read().replace("\\\n", " ")
    lines = [" ".join(line.split("#", 1)[0].split()) for line in text.splitlines()]
    clock = None
    uncertainty = {}
    variables = {}
    reference = None
    groups = {}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$", line)
        if match:
            if clock:
                raise BudgetError(f"{where}: a second clock; the budgets name one")
            clock = {"name": match.group(1), "period": float(match.group(2)), "port": match.group(3)}
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]$", line)
        if match:
            uncertainty[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set (\w+) \[at_mean_arrival (\S+)\]$", line)
        if match:
            reference = match.group(1)
            continue
        match = re.match(r"set (\w+) \[get_ports (?:\{([^}]*)\}|(\S+))\]$", line)
        if match:
            variables[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            if re.search(r"\bset_(input|output)_delay\b", line):
                raise BudgetError(f"{where}: unparsed budget line: {line}")
            continue
        match = re.match(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[\d.]+) "
                         r"(?:\$(\w+)|\[get_ports (?:\{([^}]*)\}|(\S+))\])$", line)
        if not match:
            raise BudgetError(f"{where}: unparsed budget line: {line}")
        kind, words, side, value, variable, listed, single = match.groups()
        if words != reference:
            raise BudgetError(f"{where}: budget not given from the mean clock arrival: {line}")
        if variable:
            if variable not in variables:
                raise BudgetError(f"{where}: ${variable} is not a set of ports")
            patterns = variables[variable]
        else:
            patterns = (listed or single).split()
        for pattern in patterns:
            if any(character in pattern for character in "[]?"):
                raise BudgetError(f"{where}: port pattern {pattern} is not supported")
        key = (kind, " ".join(patterns))
        group = groups.setdefault(key, {"direction": key[0], "ports": key[1], "patterns": patterns})
        if side in group:
            raise BudgetError(f"{where}: a second -{side} budget for {key[1]}")
        group[side] = float(value)
    if clock is None:
        raise BudgetError(f"{path}: no clock")
    for side in SIDES:
        if side not in uncertainty:
            raise BudgetError(f"{path}: no {side} uncertainty")
    if not groups:
        raise BudgetError(f"{path}: no budget lines")
    for group in groups.values():
        for side in ("max", "min"):
            if side not in group:
                raise BudgetError(f"{path}: {group['direction']}s {group['ports']} have no -{side} budget")
    return {"path": path, "clock": clock, "uncertainty": uncertainty, "groups": list(groups.values())}


def matches(port, pattern):
    base = re.sub(r"\[\d+\]$", "", port)
    return fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern)


# -----------------------------------------------------------------------------
# Logs
# -----------------------------------------------------------------------------
def figure(text):
    return None if text == "-" else float(text)


def read_log(path):
    session = {"path": path, "instances": {}, "references": {}, "pins": {}, "problems": []}
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            for kind, pattern in LOG_PATTERNS.items():
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                session["problems"].append(f"{path}:{number}: unparsed line: {line}")
                continue
            fields = match.groups()
            if kind == "session":
                session["top"], session["mode"], session["corner"] = fields
            elif kind == "instance":
                session["instances"][fields[0]] = fields[1]
            elif kind == "reference":
                instance, clock, pin, count, mean, late, early, entry, entry_late, entry_early = fields
                session["references"][instance] = {"clock": clock, "pin": pin, "registers": int(count),
                                                   "mean": float(mean), "late": float(late),
                                                   "early": float(early), "entry": entry,
                                                   "entry_late": float(entry_late),
                                                   "entry_early": float(entry_early)}
            elif kind == "pin":
                instance, port, direction, cells, others, a_max, a_min, q_max, q_min = fields
                session["pins"].setdefault(instance, {})[port] = {
                    "direction": direction, "cells": int(cells), "others": int(others),
                    "arrival_max": figure(a_max), "arrival_min": figure(a_min),
                    "required_max": figure(q_max), "required_min": figure(q_min)}
            elif kind == "annotation":
                if int(fields[0]) or int(fields[1]):
                    session["problems"].append(f"{path}: {fields[0]} unannotated and {fields[1]} "
                                               f"partially unannotated drivers")
            elif kind == "done":
                session["seconds"] = int(fields[0])
            elif kind == "error":
                session["problems"].append(f"{path}: {fields[0]}")
    if not session["instances"] and "top" in session:
        session["instances"][session["top"]] = session["top"]
    if "seconds" not in session:
        session["problems"].append(f"{path}: the session did not finish")
    if session.get("mode") not in (None, "func"):
        session["problems"].append(f"{path}: mode {session['mode']}, where the budgets are the functional mode's")
    return session


# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
def references(reference):
    """Setup and hold references of an input and of an output, in ps."""
    spread = reference["entry_late"] - reference["entry_early"]
    return {"input": (reference["late"] - spread, reference["early"] + spread),
            "output": (reference["late"], reference["early"])}


def drive(pin, group, reference):
    """Delay that the SDC's input driver adds before the partition's cells, alone."""
    if pin["direction"] != "input":
        return (0.0, 0.0)
    setup_reference, hold_reference = references(reference)["input"]
    late = None if pin["arrival_max"] is None else pin["arrival_max"] - setup_reference - group["max"]
    early = None if pin["arrival_min"] is None else pin["arrival_min"] - hold_reference - group["min"]
    return (late, early)


def margins(pin, group, reference, sdc, driver):
    """Outside and inside margins of one pin, by check; None where untimed."""
    period = sdc["clock"]["period"]
    setup_uncertainty, hold_uncertainty = sdc["uncertainty"]["setup"], sdc["uncertainty"]["hold"]
    setup_reference, hold_reference = references(reference)[pin["direction"]]
    a_max, a_min, q_max, q_min = (pin[key] for key in ("arrival_max", "arrival_min", "required_max", "required_min"))

    def difference(first, second):
        return None if first is None or second is None else first - second

    def plus(first, second):
        return None if first is None or second is None else first + second

    if pin["direction"] == "input":
        setup_budget = plus(setup_reference + group["max"], driver[0])
        hold_budget = plus(hold_reference + group["min"], driver[1])
        return {
            ("outside", "setup"): difference(setup_budget, a_max),
            ("outside", "hold"):  difference(a_min, hold_budget),
            ("inside", "setup"):  difference(q_max, setup_budget),
            ("inside", "hold"):   difference(hold_budget, q_min),
        }
    setup_required = period + setup_reference - setup_uncertainty - group["max"]
    hold_required = hold_reference + hold_uncertainty - group["min"]
    return {
        ("outside", "setup"): difference(q_max, setup_required),
        ("outside", "hold"):  difference(hold_required, q_min),
        ("inside", "setup"):  difference(setup_required, a_max),
        ("inside", "hold"):   difference(a_min, hold_required),
    }


def owner(instance, port, pin, sdc, problems):
    """Index of the budget group that holds a pin, or None."""
    owners = [index for index, group in enumerate(sdc["groups"])
              if group["direction"] == pin["direction"]
              and any(matches(port, pattern) for pattern in group["patterns"])]
    if not owners:
        problems.append(f"{instance}/{port} ({pin['direction']}) has no budget line in {sdc['path']}")
        return None
    if len(owners) > 1:
        names = ", ".join(sdc["groups"][index]["ports"] for index in owners)
        problems.append(f"{instance}/{port} is in several budget groups: {names}")
        return None
    return owners[0]


def evaluate(sessions, sdcs):
    """{(instance, group index): {(corner, where, side): (margin, port)}}, the rows and the problems.

    Partitions timed alone come first: they give the delay of each input's
    driver, and their own inside margins."""
    problems = []
    results = {}
    rows = []
    drivers = {}
    alone = [session for session in sessions if session.get("top") in sdcs]
    flat = [session for session in sessions if session.get("top") not in sdcs]
    for session in alone + flat:
        corner = session["corner"]
        for instance, level in session["instances"].items():
            if level not in sdcs:
                problems.append(f"{session['path']}: no SDC given for {instance} ({level})")
                continue
            sdc = sdcs[level]
            reference = session["references"].get(instance)
            pins = session["pins"].get(instance)
            if reference is None or not pins:
                problems.append(f"{session['path']}: no reference register or no pins for {instance}")
                continue
            if reference["clock"] != sdc["clock"]["name"]:
                problems.append(f"{session['path']}: {instance} is referred to {reference['clock']}, "
                                f"its SDC to {sdc['clock']['name']}")
            is_alone = session in alone
            if not is_alone:
                if (level, corner) not in drivers:
                    problems.append(f"{session['path']}: no session of {level} alone at {corner}")
                    continue
                expected = set(drivers[(level, corner)]) | {sdc["clock"]["port"]}
                for port in sorted(expected ^ set(pins)):
                    where = "in the flat run only" if port in pins else "alone only"
                    problems.append(f"{session['path']}: {instance}/{port} is timed {where}")
            timed = {index: 0 for index in range(len(sdc["groups"]))}
            selected = {index: 0 for index in range(len(sdc["groups"]))}
            for port, pin in pins.items():
                if port == sdc["clock"]["port"]:
                    continue
                index = owner(instance, port, pin, sdc, problems)
                if index is None:
                    continue
                if pin["direction"] == "output" and pin["others"]:
                    problems.append(f"{session['path']}: {instance}/{port} also loads {pin['others']} "
                                    f"cells inside, so its required time is not the outside's alone")
                    continue
                selected[index] += 1
                group = sdc["groups"][index]
                if is_alone:
                    driver = drive(pin, group, reference)
                    drivers.setdefault((level, corner), {})[port] = driver
                else:
                    driver = drivers[(level, corner)].get(port)
                    if driver is None:
                        problems.append(f"{session['path']}: {level} alone has no pin {port}")
                        continue
                figures = margins(pin, group, reference, sdc, driver)
                if is_alone:
                    figures = {key: value for key, value in figures.items() if key[0] == "inside"}
                if any(value is not None for value in figures.values()):
                    timed[index] += 1
                entry = results.setdefault((instance, index), {})
                for (where, side), value in figures.items():
                    if value is None:
                        continue
                    key = (corner, where, side)
                    if key not in entry or value < entry[key][0]:
                        entry[key] = (value, port)
            for index, group in enumerate(sdc["groups"]):
                if not selected[index]:
                    problems.append(f"{session['path']}: budget group {group['ports']} selects no pin of {instance}")
                elif not timed[index]:
                    problems.append(f"{session['path']}: no pin of {instance} in group {group['ports']} is timed")
            rows += [(instance, index) for index in range(len(sdc["groups"]))]
    flat_rows = [row for row in rows if row[0] not in sdcs]
    alone_rows = [row for row in rows if row[0] in sdcs]
    return results, list(dict.fromkeys(flat_rows + alone_rows)), problems


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def table(sessions, sdcs, results, rows):
    corners = list(dict.fromkeys(session["corner"] for session in sessions))
    levels = {}
    for session in sessions:
        levels.update(session["instances"])
    columns = [(corner, where, side) for where in ("outside", "inside") for corner in corners for side in SIDES]
    lines = ["Worst margin of each port group against its budget, in ps. Outside is what the tile leaves of",
             "the budget, inside what the partition keeps beyond it. The rows named by a module are that",
             "partition timed alone.", ""]
    width = 9 * len(corners) * len(SIDES)
    lines.append(f"{'':<9} {'':<40} {'':<3} {'Budget':>10} |{'Outside':^{width}}|{'Inside':^{width}}|")
    lines.append(f"{'Instance':<9} {'Ports':<40} {'Dir':<3} {'Max':>5} {'Min':>4} |"
                 + "".join(f"{corner.upper() + ' ' + side:>9}" + (" |" if column == len(corners) * len(SIDES) - 1 else "")
                           for _ in range(2)
                           for column, (corner, side) in enumerate((corner, side) for corner in corners for side in SIDES)))
    lines.append("-" * len(lines[-1]))
    for instance, index in rows:
        group = sdcs[levels[instance]]["groups"][index]
        entry = results.get((instance, index), {})
        cells = []
        for column in columns:
            value = entry.get(column)
            cells.append(f"{value[0]:>9.1f}" if value else f"{'-':>9}")
            if column[0] == corners[-1] and column[2] == SIDES[-1]:
                cells.append(" |")
        ports = group["ports"] if len(group["ports"]) <= 40 else group["ports"][:37] + "..."
        lines.append(f"{instance:<9} {ports:<40} {group['direction'][:2]:<3} {group['max']:>5.0f} "
                     f"{group['min']:>4.0f} |" + "".join(cells))

    lines += ["", "Pin that gives each figure:", ""]
    for instance, index in rows:
        group = sdcs[levels[instance]]["groups"][index]
        entry = results.get((instance, index), {})
        for column in columns:
            if column in entry:
                corner, where, side = column
                lines.append(f"{instance} {group['ports']}: {corner.upper()} {where} {side} "
                             f"{entry[column][0]:.1f} at {entry[column][1]}")

    lines += ["", "Reference register of each placement, in ps:", ""]
    for session in sessions:
        for instance, reference in session["references"].items():
            lines.append(f"{session['corner'].upper()} {instance}: {reference['pin']}, late {reference['late']:.1f}, "
                         f"early {reference['early']:.1f}, mean of {reference['registers']} registers "
                         f"{reference['mean']:.1f}; clock enters at {reference['entry']}, late "
                         f"{reference['entry_late']:.1f}, early {reference['entry_early']:.1f}")
    over = {where: sum(1 for entry in results.values() for (_, side_of, _), value in entry.items()
                       if side_of == where and value[0] < 0) for where in ("outside", "inside")}
    lines += ["", f"{over['outside']} outside and {over['inside']} inside figures below zero, {len(rows)} groups, "
                  f"{len(sessions)} sessions ({', '.join(session['path'] for session in sessions)})"]
    return "\n".join(lines) + "\n"


def below_zero(sessions, sdcs, results, rows):
    """One problem for each figure below zero."""
    levels = {}
    for session in sessions:
        levels.update(session["instances"])
    misses = []
    for instance, index in rows:
        group = sdcs[levels[instance]]["groups"][index]
        for (corner, where, side), (value, port) in sorted(results.get((instance, index), {}).items()):
            if value < 0:
                misses.append(f"{instance} {group['ports']}: {corner.upper()} {where} {side} {value:.1f} ps "
                              f"at {port}, below zero")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Partition port budgets against flat timing.")
    parser.add_argument("--sdc", nargs="+", required=True, help="LEVEL=FILE, the functional SDC of each partition")
    parser.add_argument("--logs", nargs="+", required=True, help="budget session logs of the tile and of each partition alone")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="corners that must be present")
    parser.add_argument("--table", help="file for the table")
    arguments = parser.parse_args()

    problems = []
    sdcs = {}
    for entry in arguments.sdc:
        level, _, path = entry.partition("=")
        if not path:
            problems.append(f"--sdc {entry} is not LEVEL=FILE")
            continue
        try:
            sdcs[level] = read_sdc(path)
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
        except BudgetError as error:
            problems.append(str(error))

    sessions = []
    for path in arguments.logs:
        try:
            session = read_log(path)
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        problems += session["problems"]
        if "corner" in session:
            sessions.append(session)
    for corner in arguments.corners:
        for top in [None] + list(sdcs):
            count = sum(1 for session in sessions if session["corner"] == corner
                        and (session.get("top") == top if top else session.get("top") not in sdcs))
            if count != 1:
                problems.append(f"{count} sessions of {top or 'the tile'} at corner {corner}, where one is needed")

    if not problems:
        results, rows, problems = evaluate(sessions, sdcs)
        text = table(sessions, sdcs, results, rows)
        if not problems:
            problems = below_zero(sessions, sdcs, results, rows)
            if arguments.table:
                with open(arguments.table, "w", encoding="utf-8") as out:
                    out.write(text)
        sys.stdout.write(text)
    for problem in problems:
        print(f"BUDGET-FAIL {problem}")
    print(f"BUDGET {'FAIL' if problems else 'PASS'}: {len(arguments.logs)} sessions, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
