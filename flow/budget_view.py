#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# budget_view.py : a partition's timing view tightened to its port budgets
# -----------------------------------------------------------------------------
"""A partition's slow or fast timing view tightened to its port budgets.

The tile is built on the partitions' timing views, whose setup check at an
input pin asks only what the partition's own paths from that pin need. A pin
whose paths inside are short accepts a late arrival, so the tile's repair
leaves its path as it is, and the tile may take more of the cycle than the
partition's budget gives it (flat budget table: 1,081 ps on slice 0's data
inputs against a budget of 950 ps). The same holds for an output: the view's
clock to output delay is the partition's own, often far below its share, so
the tile may take more after the pin than the output's budget. This script
writes a copy of the slow view in which every input's setup check and every
output's clock to output delay ask for the budget.

With T the period, U the tile's setup uncertainty at the partition's clock pin
in the stages that read the copy, I the partition's insertion delay from its
clock pin (the mean of the view's minimum and maximum clock tree path, rise),
D the input's maximum budget and d the delay of the SDC's driving cell into
the pin's load as the view gives it (the budget starts at the driving cell's
input, so the partition's own timing accepts D + d at the pin), the check at
the pin reads arrival <= T + clock pin arrival - U - setup, so a setup of

    T - U - I - D - d

asks arrival <= clock pin arrival + I + D + d. d is the larger of the driving
cell's rise and fall delay at its table's smallest input slew (the SDC gives
the driving cell no input slew), interpolated linearly in the load. Each setup
value of the view is raised to that figure where it lies below it.

An output's budget D is what the tile takes after the pin: the partition's
share ends at its mean clock arrival plus T - Us - D, with Us the setup
uncertainty of the partition's SDC. The tile's check at its own register then
starts from an arrival at the pin of clock pin arrival plus

    I + T - Us - D,

and each entry of the output's clock to output delay tables (cell_rise and
cell_fall of its rising_edge arc, at every load) is raised to that figure
where it lies below it. The view has one table for the earliest and the latest
arrival, so the raise also lifts the output's earliest arrival in this slow
copy; hold at the tile is judged on the fast views, which stay unchanged.

Hold is tightened the same way, since the views' hold checks ask only what
the partition's own paths need as well. In the release run's budget table the
tile met hold on the partitions' real clock to output delays but left the
outputs' minimum budget of 0 ps short by up to 97.4 ps at SS and 75.6 ps at FF
(results into the south band's late clocked registers), and the inputs'
minimum budget short by up to 33.7 ps at FF. With Dmin an input's minimum
budget, e the driving cell's smaller delay into the pin's load (rise or fall,
at the smallest input slew) and Uh the tile's hold uncertainty in the stages,
the budget asks arrival >= clock pin arrival + I + Dmin + e at the pin, and the
tile's check reads arrival >= clock pin arrival + Uh + hold, so each value of
the input's hold check is raised to

    I + Dmin + e - Uh

where it lies below it, in the slow and the fast copy alike. An output may
change from the partition's mean clock arrival plus Uhs - Dmin on, with Uhs the
hold uncertainty of the partition's SDC, so in the fast copy (--corner fast)
each entry of the output's clock to output delay tables is lowered to

    I + Uhs - Dmin

where it lies above it, and the tile's hold repair at FF delays what follows
the pin against the budget. The fast copy keeps every setup check as it is;
its lowered output delays also serve the tile's setup at FF, which the stages
do not repair and sign-off times on the partitions' own views. The slow copy
keeps its raised output delays, so the tile's hold at SS after an output is
repaired at FF only.

A pin named with --keep-hold keeps the view's own hold check: one whose
budget window the tile cannot meet at both ends, so that hold repair would
only take the setup that the pin needs (the drain engine's drn_ready, fed
from the tile's port whose own budget leaves the wire no time).

The transitions and every other arc are copied unchanged. The budgets are
those of the partition's SDC, read as flow/flat_budget.py reads them; a port
with no budget or with two fails the script, as do a view that it cannot
parse, a setup or hold arc in a form other than a scalar and an output table
whose values are not one line of numbers.

Only the tile's flow reads the copies, in the stages that repair timing;
sign-off and the views handed off are the partition's own.
"""
import argparse
import gzip
import re
import sys

from flat_budget import BudgetError, matches, read_sdc

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;\s*$")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([0-9.]+)\s*;\s*$")
VALUES = re.compile(r'^(\s*values\(")(-?[0-9.]+)("\);\s*)$')
LIST = re.compile(r'^(\s*values\(")([-0-9., ]+)("\);\s*)$')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")
TREE = r'timing_type : {}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\("(-?[0-9.]+)"\)'


def insertion(text):
    """Mean of the minimum and maximum clock tree path, rise, in ps."""
    figures = []
    for side in ("min", "max"):
        match = re.search(TREE.format(side), text)
        if not match:
            raise BudgetError(f"the view has no {side}_clock_tree_path")
        figures.append(float(match.group(1)))
    return sum(figures) / 2


def driver_delay(libs, cell):
    """The driving cell's delay table: loads and worst delays at the smallest slew."""
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8") as lib:
            text = lib.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        body = text[start:text.find("\n  cell (", start + 1)]
        tables = []
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                              r'\s*values\s*\(\s*\\?\s*"([^"]*)"', body)
            if not match:
                raise BudgetError(f"no {kind} table of {cell} in {path}")
            loads = [float(value) for value in match.group(2).split(",")]
            delays = [float(value) for value in match.group(3).split(",")]
            if len(loads) != len(delays) or len(loads) < 2:
                raise BudgetError(f"{kind} table of {cell} in {path} does not parse")
            tables.append((loads, delays))
        return tables
    raise BudgetError(f"no cell {cell} in the driver's libraries")


def interpolate(table, load):
    loads, delays = table
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    x0, x1, y0, y1 = loads[index - 1], loads[index], delays[index - 1], delays[index]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def budget(sdc, port, direction="input", side="max"):
    """Maximum or minimum budget of a port in ps."""
    found = [group for group in sdc["groups"]
             if group["direction"] == direction and any(matches(port, p) for p in group["patterns"])]
    if len(found) != 1:
        raise BudgetError(f"{direction} {port} has {len(found)} budget lines in {sdc['path']}")
    return found[0][side]


def tighten(text, sdc, uncertainty, hold_uncertainty, driver, corner="slow", keep_hold=()):
    """The view's text with tightened checks and output delays, and a line per port and kind.

    Each report entry is [pin, bound, values, kind], kind one of input
    (setup), hold, output (raised delays) and early (lowered delays)."""
    period = sdc["clock"]["period"]
    inside = insertion(text)
    lines = text.split("\n")
    out = []
    report = []
    pin = None
    direction = None
    timing = None
    table = None
    load = None
    kept = 0
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin, direction, timing, table, load = match.group(2), None, None, None, None
            out.append(line)
            continue
        match = DIRECTION.match(line)
        if match and pin:
            direction = match.group(1)
        match = CAPACITANCE.match(line)
        if match and pin and timing is None:
            load = float(match.group(1))
        match = TIMING_TYPE.match(line)
        if match:
            timing, table = match.group(1), None
            if timing in ("setup_rising", "hold_rising") and pin and direction == "input" and load is None:
                raise BudgetError(f"line {number}: input {pin} has no capacitance")
            if timing == "setup_rising" and pin and direction == "input" and corner == "slow":
                drive = max(interpolate(curve, load) for curve in driver)
                floor = period - uncertainty - inside - budget(sdc, pin) - drive
                report.append([pin, floor, [], "input"])
            elif timing == "hold_rising" and pin and direction == "input" and pin in keep_hold:
                kept += 1
            elif timing == "hold_rising" and pin and direction == "input":
                drive = min(interpolate(curve, load) for curve in driver)
                floor = inside + budget(sdc, pin, "input", "min") + drive - hold_uncertainty
                report.append([pin, floor, [], "hold"])
            elif timing == "rising_edge" and pin and direction == "output" and corner == "slow":
                floor = inside + period - sdc["uncertainty"]["setup"] - budget(sdc, pin, "output")
                report.append([pin, floor, [], "output"])
            elif timing == "rising_edge" and pin and direction == "output":
                ceiling = inside + sdc["uncertainty"]["hold"] - budget(sdc, pin, "output", "min")
                report.append([pin, ceiling, [], "early"])
        kind = report[-1][3] if report and report[-1][0] == pin else None
        checked = kind is not None and direction == "input" \
            and {"setup_rising": "input", "hold_rising": "hold"}.get(timing) == kind
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        if "constraint(" in line and checked and "scalar" not in line:
            raise BudgetError(f"line {number}: {timing.split('_')[0]} of {pin} is not a scalar")
        match = VALUES.match(line)
        if match and checked:
            value = float(match.group(2))
            floor = report[-1][1]
            report[-1][2].append(value)
            if value < floor:
                line = f"{match.group(1)}{floor:.5f}{match.group(3)}"
        if "values(" in line and timing == "rising_edge" and direction == "output" \
                and kind in ("output", "early") and table in ("cell_rise", "cell_fall"):
            match = LIST.match(line)
            if not match:
                raise BudgetError(f"line {number}: delay table of {pin} is not one line of numbers")
            values = [float(value) for value in match.group(2).split(",")]
            bound = report[-1][1]
            report[-1][2].extend(values)
            pick = max if kind == "output" else min
            line = match.group(1) + ",".join(f"{pick(value, bound):.5f}" for value in values) + match.group(3)
        out.append(line)
    if corner == "slow" and not any(entry[3] == "input" for entry in report):
        raise BudgetError("the view has no setup check at an input")
    if not kept and not any(entry[3] == "hold" for entry in report):
        raise BudgetError("the view has no hold check at an input")
    if not any(entry[3] in ("output", "early") for entry in report):
        raise BudgetError("the view has no clock to output arc")
    for name in keep_hold:
        if f'pin("{name}")' not in text:
            raise BudgetError(f"--keep-hold {name}: no such pin in the view")
    for entry in report:
        if not entry[2]:
            raise BudgetError(f"{entry[3]} {entry[0]} has no values")
    return "\n".join(out), inside, report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--view", required=True, help="the partition's slow or fast timing view")
    parser.add_argument("--corner", required=True, choices=("slow", "fast"),
                        help="slow: setup, hold and raised output delays; fast: hold and lowered output delays")
    parser.add_argument("--sdc", required=True, help="the partition's functional SDC with its budgets")
    parser.add_argument("--uncertainty", required=True, type=float,
                        help="the tile's setup uncertainty at the partition's clock pin, ps")
    parser.add_argument("--hold-uncertainty", required=True, type=float,
                        help="the tile's hold uncertainty at the partition's clock pin, ps")
    parser.add_argument("--driver", required=True, help="the SDC's driving cell")
    parser.add_argument("--driver-libs", required=True, nargs="+",
                        help="libraries of the view's corner, one holding the driver")
    parser.add_argument("--keep-hold", nargs="*", default=[],
                        help="input pins whose hold check stays the view's own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.view, encoding="utf-8") as view:
            text = view.read()
        sdc = read_sdc(args.sdc)
        driver = driver_delay(args.driver_libs, args.driver)
        tightened, inside, report = tighten(text, sdc, args.uncertainty, args.hold_uncertainty, driver,
                                            args.corner, args.keep_hold)
    except (OSError, BudgetError) as error:
        print(f"BUDGET-VIEW-ERROR {error}")
        return 1
    with open(args.out, "w", encoding="utf-8") as out:
        out.write(f"/* Generated by flow/budget_view.py from {args.view} and {args.sdc}:\n"
                  f"   {'input setup and hold checks and output delays raised' if args.corner == 'slow' else 'input hold checks raised and output delays lowered'}"
                  f" to the budgets ({args.corner} copy), for the tile's flow only. */\n")
        out.write(tightened)
    if args.keep_hold:
        print(f"BUDGET-VIEW {args.view}: hold checks kept as the view gives them: {' '.join(args.keep_hold)}")
    kinds = (("input", "setup", "inputs' setup", "raised"), ("hold", "hold", "inputs' hold", "raised"),
             ("output", "delay", "outputs", "raised"), ("early", "delay", "outputs", "lowered"))
    for kind, figure, noun, verb in kinds:
        entries = [entry for entry in report if entry[3] == kind]
        if not entries:
            continue
        lowered = kind == "early"
        changed = [entry for entry in entries
                   if any((value > entry[1]) if lowered else (value < entry[1]) for value in entry[2])]
        print(f"BUDGET-VIEW {args.view}: insertion {inside:.1f} ps, uncertainty {args.uncertainty:.1f} ps setup, "
              f"{args.hold_uncertainty:.1f} ps hold, {len(changed)} of {len(entries)} {noun} {verb}")
        if lowered:
            worst = sorted(entries, key=lambda entry: entry[1] - max(entry[2]))[:5]
        else:
            worst = sorted(entries, key=lambda entry: min(entry[2]) - entry[1])[:5]
        for pin, bound, values, _ in worst:
            shown = max(values) if lowered else min(values)
            print(f"BUDGET-VIEW   {pin}: {figure} {shown:.1f} ps, budget asks {bound:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
