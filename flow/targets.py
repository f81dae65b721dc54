# -----------------------------------------------------------------------------
# targets.py : targets that sign-off does not measure, per level
# -----------------------------------------------------------------------------
# Runs inside OpenROAD's Python (openroad -python -exit targets.py ...) to
# measure a level, or in any Python to judge measurements kept in a file.
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import (CHANNEL_MAX_UM, KEEPOUT_LAYERS, KEEPOUT_SIZE_UM, KEEPOUT_TOP_BELOW_NORTH_UM,
                             POSITION_TOLERANCE_UM, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT,
                             box_um, measure_utilization, microns, overlaps, read_block)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
PARTITIONS              = ("gab_slice", "gab_drain")
TOP                     = "gab_tile"
LEVELS                  = PARTITIONS + (TOP,)
RAILS                   = ("VDD", "VSS")
IR_TOTAL_PCT            = 3.0
OUTLINE_RATIO           = 1.6
# "About 1.6:1" is stated to one decimal, so any ratio that rounds to 1.6 meets it.
OUTLINE_RATIO_TOLERANCE = 0.05
LATENCY_MAX_CYCLES      = 10
# A beat granted in stage G is written at the end of stage A, two cycles later.
GRANT_TO_WRITE_CYCLES   = 2
GRANT_FIGURE            = "bench_max_longest_grant_cycles"
VT_SUFFIX               = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


# -----------------------------------------------------------------------------
# Layout measurement
# -----------------------------------------------------------------------------
def measure_final(block):
    cell_area = 0.0
    macro_area = 0.0
    by_vt = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() == "CORE_SPACER":
            continue
        cell_area += area
        if master.getType() == "CORE_WELLTAP":
            continue
        match = VT_SUFFIX.search(master.getName())
        flavour = match.group(1) if match else "other"
        by_vt[flavour] = by_vt.get(flavour, 0) + 1
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(by_vt.values())
    return {
        "utilization_pct": round(100.0 * (cell_area + macro_area) / core_area, 2),
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(core_area, 1),
        "cells": cells,
        "cells_by_vt": by_vt,
        "slvt_pct": round(100.0 * by_vt.get("SL", 0) / cells, 2) if cells else None,
    }


def measure_partitions(block):
    partitions = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS],
                        key=lambda inst: inst.getBBox().xMin())
    channels = []
    for west, east in zip(partitions, partitions[1:]):
        west_box = box_um(block, west.getBBox())
        east_box = box_um(block, east.getBBox())
        channels.append({"west": west.getName(), "east": east.getName(),
                         "width_um": round(east_box[0] - west_box[2], 3)})
    return {"partitions": [inst.getName() for inst in partitions], "channels": channels}


def planned_keepout(block):
    die = box_um(block, block.getDieArea())
    x0 = die[0] + (die[2] - die[0]) / 3.0 - KEEPOUT_SIZE_UM / 2
    y1 = die[3] - KEEPOUT_TOP_BELOW_NORTH_UM
    return [x0, y1 - KEEPOUT_SIZE_UM, x0 + KEEPOUT_SIZE_UM, y1]


def via_boxes(block, via, origin):
    boxes = []
    for box in via.getBoxes():
        if box.getTechLayer() is None:
            continue
        area = box_um(block, box)
        boxes.append((box.getTechLayer().getName(),
                      [area[0] + origin[0], area[1] + origin[1], area[2] + origin[0], area[3] + origin[1]]))
    return boxes


def measure_keepout(block):
    import odb
    area = planned_keepout(block)

    # Where the flow's blockage lies at the planned place, its own corners are
    # used, so that cells abutting it after rounding are not counted.
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    matching = [box for box in blockages
                if all(abs(box[index] - area[index]) < POSITION_TOLERANCE_UM for index in range(4))]
    if matching:
        area = matching[0]

    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), area)]

    # Signal wires and vias
    hits = {}

    def count(kind, layer, box):
        if layer in KEEPOUT_LAYERS and overlaps(box, area):
            key = f"{kind} {layer}"
            hits[key] = hits.get(key, 0) + 1

    signal_nets = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        signal_nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    if not overlaps(box_um(block, shape), area):
                        continue
                    origin = [microns(block, value) for value in shape.getViaXY()]
                    for layer, box in via_boxes(block, shape.getTechVia(), origin):
                        count("via", layer, box)
                else:
                    count("wire", shape.getTechLayer().getName(), box_um(block, shape))

    # Grid wires and vias
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    if not overlaps(box_um(block, shape), area):
                        continue
                    via = shape.getTechVia() or shape.getBlockVia()
                    origin = [microns(block, value) for value in shape.getViaXY()]
                    for layer, box in via_boxes(block, via, origin):
                        count("grid via", layer, box)
                else:
                    count("grid wire", shape.getTechLayer().getName(), box_um(block, shape))

    # Port pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count("pin", box.getTechLayer().getName(), box_um(block, box))

    return {
        "box_um": [round(value, 3) for value in area],
        "blockage_found": bool(matching),
        "cells_inside": len(cells),
        "cells_inside_names": cells[:5],
        "routed_nets": signal_nets,
        "shapes_inside": hits,
    }


def measure_layout(level, floorplan_odb, final_odb, stage, facts):
    if level in PARTITIONS:
        if not floorplan_odb or not os.path.isfile(floorplan_odb):
            facts["errors"].append(f"floorplan database {floorplan_odb} is missing")
        else:
            floorplan = read_block(floorplan_odb)
            facts["starting_utilization_pct"] = round(measure_utilization(floorplan), 2)
    if not final_odb or not os.path.isfile(final_odb):
        facts["errors"].append(f"{stage} database {final_odb} is missing")
        return
    block = read_block(final_odb)
    die = box_um(block, block.getDieArea())
    facts["die_um"] = [round(value, 3) for value in die]
    facts["final"] = measure_final(block)
    if level == TOP:
        facts.update(measure_partitions(block))
        facts["keepout"] = measure_keepout(block)


# -----------------------------------------------------------------------------
# Sign-off reports
# -----------------------------------------------------------------------------
def load_report(path, level, errors):
    if not path:
        errors.append(f"no sign-off report is given for {level}")
        return None
    if not os.path.isfile(path):
        errors.append(f"sign-off report {path} for {level} is missing")
        return None
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        errors.append(f"sign-off report {path} cannot be read: {error}")
        return None
    if report.get("name") != level:
        errors.append(f"sign-off report {path} is of {report.get('name')}, not {level}")
        return None

    # A figure counts only while every file that the run read is unchanged.
    if not report.get("inputs"):
        errors.append(f"sign-off report {path} lists no inputs")
        return None
    stale = []
    for name, digest in sorted(report["inputs"].items()):
        if not os.path.isfile(name):
            stale.append(f"{name} (now missing)")
            continue
        with open(name, "rb") as handle:
            if hashlib.file_digest(handle, "sha256").hexdigest() != digest:
                stale.append(name)
    if stale:
        errors.append(f"sign-off report {path} was made on other files: {', '.join(stale[:3])}"
                      + (f" and {len(stale) - 3} more" if len(stale) > 3 else ""))
    return report


def read_ir(path, level, errors):
    report = load_report(path, level, errors)
    if report is None:
        return None
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {"report": path, "verdict": report.get("verdict")}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            errors.append(f"{level}: report {path} has no ir item drop/{rail}")
            continue
        match = re.match(r"^\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not match:
            errors.append(f"{level}: ir drop/{rail} has no figure: {item.get('text', '')!r}")
            continue
        drops[rail] = float(match.group(1))
    return drops


def read_grant(path, errors):
    report = load_report(path, TOP, errors)
    if report is None:
        return None
    bench = report.get("checks", {}).get("bench", {})
    grant = {"report": path, "bench_status": bench.get("status"),
             "longest_grant_cycles": report.get("figures", {}).get(GRANT_FIGURE)}
    if bench.get("status") != "pass":
        errors.append(f"the tile bench did not pass in {path} (status {bench.get('status')})")
    if not isinstance(grant["longest_grant_cycles"], (int, float)) or grant["longest_grant_cycles"] <= 0:
        errors.append(f"report {path} has no measured {GRANT_FIGURE}")
        grant["longest_grant_cycles"] = None
    return grant


def read_ir_shares(limits_dir):
    shares = {}
    for level in LEVELS:
        with open(os.path.join(limits_dir, f"{level}.limits.toml"), "rb") as handle:
            shares[level] = tomllib.load(handle)["limits"]["ir_drop_pct"]
    return shares


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
# Each row: target, measured, limit, verdict (pass, fail or report)
def judge(facts, slvt_max_pct, ir_shares):
    level = facts["level"]
    rows = []
    misses = [f"cannot check: {error}" for error in facts["errors"]]

    def row(target, measured, limit, passed):
        rows.append([target, measured, limit, "report" if passed is None else ("pass" if passed else "FAIL")])
        if passed is False:
            misses.append(f"{target} {measured}, limit {limit}")

    # Utilization
    if level in UTILIZATION_PCT:
        target = UTILIZATION_PCT[level]
        measured = facts.get("starting_utilization_pct")
        if measured is not None:
            row("starting utilization", f"{measured:.1f}%", f"{target:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%",
                abs(measured - target) <= UTILIZATION_TOLERANCE_PCT)
    final = facts.get("final")
    if final:
        row(f"utilization at {facts['stage']}", f"{final['utilization_pct']:.1f}%", "none", None)
        if final["slvt_pct"] is None:
            misses.append("cannot check: no standard cells counted for the SLVT share")
        else:
            row("SLVT share of cells", f"{final['slvt_pct']:.1f}% of {final['cells']}", f"<= {slvt_max_pct:.0f}%",
                final["slvt_pct"] <= slvt_max_pct)

    # Outline, channels and keep-out
    if level == TOP and "die_um" in facts:
        die = facts["die_um"]
        width = die[2] - die[0]
        height = die[3] - die[1]
        ratio = width / height
        row("outline", f"{width:.1f} x {height:.1f} um, {ratio:.3f}:1",
            f"{OUTLINE_RATIO} +- {OUTLINE_RATIO_TOLERANCE}:1", abs(ratio - OUTLINE_RATIO) <= OUTLINE_RATIO_TOLERANCE)
        if len(facts.get("channels", [])) != 4:
            misses.append(f"cannot check: {len(facts.get('partitions', []))} partitions found, planned 5")
        for channel in facts.get("channels", []):
            row(f"channel {channel['west']} to {channel['east']}", f"{channel['width_um']:.3f} um",
                f"0 to {CHANNEL_MAX_UM:.0f} um", 0.0 < channel["width_um"] <= CHANNEL_MAX_UM)
        keepout = facts.get("keepout")
        if keepout is None:
            misses.append("cannot check: keep-out not measured")
        else:
            shapes = sum(keepout["shapes_inside"].values())
            kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(keepout["shapes_inside"].items()))
            detail = f" ({kinds})" if shapes else f" of {keepout['routed_nets']} routed nets"
            row("cells in keep-out", f"{keepout['cells_inside']}", "0", keepout["cells_inside"] == 0)
            row(f"{KEEPOUT_LAYERS[0]}-{KEEPOUT_LAYERS[-1]} shapes in keep-out", f"{shapes}{detail}", "0", shapes == 0)

    # Latency bound
    if level == TOP and facts.get("grant"):
        grant = facts["grant"]["longest_grant_cycles"]
        if grant is not None:
            latency = grant + GRANT_TO_WRITE_CYCLES
            row("port to memory write", f"{latency:.0f} cycles (granted in cycle {grant:.0f} in P)",
                f"<= {LATENCY_MAX_CYCLES} cycles", latency <= LATENCY_MAX_CYCLES)

    # Static IR drop shares
    drops = facts.get("ir", {})
    for rail in RAILS:
        own = (drops.get(level) or {}).get(rail)
        if own is not None:
            row(f"IR drop {rail} ({level})", f"{own:.3f}%", f"<= {ir_shares[level]:.1f}%", own <= ir_shares[level])
        if level != TOP:
            continue
        for partition in PARTITIONS:
            share = (drops.get(partition) or {}).get(rail)
            if share is None:
                continue
            row(f"IR drop {rail} ({partition})", f"{share:.3f}%", f"<= {ir_shares[partition]:.1f}%",
                share <= ir_shares[partition])
            if own is not None:
                row(f"IR drop {rail} ({partition} + {level})", f"{share + own:.3f}%", f"<= {IR_TOTAL_PCT:.1f}%",
                    share + own <= IR_TOTAL_PCT)
    return rows, misses


def table(facts, rows, misses):
    widths = [max(len(str(entry[column])) for entry in rows + [["target", "measured", "limit", "result"]])
              for column in range(4)]
    lines = [f"{facts['level']}: {facts['stage']} database {facts['final_odb']}", ""]
    for entry in [["target", "measured", "limit", "result"]] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)).rstrip())
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"targets {facts['level']}: {'FAIL' if misses else 'PASS'}")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--floorplan-odb")
    parser.add_argument("--final-odb")
    parser.add_argument("--stage", default="6_final", help="name of the stage that --final-odb comes from")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="report.json of a whole sign-off run, once for each level that is judged")
    parser.add_argument("--bench-report", help="report.json whose tile bench gives the grant figure")
    parser.add_argument("--limits-dir", default="signoff")
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--facts", help="judge measurements from this file instead of databases and reports")
    parser.add_argument("--write-json")
    parser.add_argument("--write-table")
    args = parser.parse_args()

    if args.facts:
        with open(args.facts) as handle:
            facts = json.load(handle)
        facts.setdefault("errors", [])
    else:
        if not args.level:
            sys.exit("targets: --level is needed")
        facts = {"level": args.level, "stage": args.stage, "floorplan_odb": args.floorplan_odb,
                 "final_odb": args.final_odb, "errors": []}
        measure_layout(args.level, args.floorplan_odb, args.final_odb, args.stage, facts)
        reports = dict(entry.split("=", 1) for entry in args.report)
        judged = (args.level,) + (PARTITIONS if args.level == TOP else ())
        facts["ir"] = {level: read_ir(reports.get(level), level, facts["errors"]) for level in judged}
        if args.level == TOP:
            facts["grant"] = read_grant(args.bench_report or reports.get(TOP), facts["errors"])

    rows, misses = judge(facts, args.slvt_max_pct, read_ir_shares(args.limits_dir))
    facts["misses"] = misses
    facts["verdict"] = "FAIL" if misses else "PASS"
    text = table(facts, rows, misses)
    if args.write_json:
        os.makedirs(os.path.dirname(os.path.abspath(args.write_json)), exist_ok=True)
        with open(args.write_json, "w") as handle:
            json.dump(facts, handle, indent=1, sort_keys=True)
    if args.write_table:
        os.makedirs(os.path.dirname(os.path.abspath(args.write_table)), exist_ok=True)
        with open(args.write_table, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
