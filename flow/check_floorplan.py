# -----------------------------------------------------------------------------
# check_floorplan.py : placed design and flow settings against floorplan targets
# -----------------------------------------------------------------------------
# Runs inside OpenROAD's Python (openroad -python -exit check_floorplan.py ...)
# to measure a level, or in any Python to judge measurements kept in a file.
import argparse
import json
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Ports by die edge. Each entry is a port name or a bus name.
PORT_SIDES = {
    "gab_slice": {
        "north": ["clk", "rst_n", "scan_en", "scan_in", "scan_out",
                  "in_valid", "in_op", "in_addr", "in_data", "ready"],
        "south": ["ret_valid", "ret_data", "cmt_valid", "cmt_addr"],
    },
    "gab_drain": {
        "north": ["clk", "rst_n", "scan_en", "scan_in", "scan_out"]
                 + [f"drq{n}_{field}" for n in range(4) for field in ("valid", "ready", "addr")],
        "south": ["ret_valid", "ret_slice", "ret_data"]
                 + [f"cmt{n}_{field}" for n in range(4) for field in ("valid", "addr")]
                 + ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_wstrb",
                    "reg_ack", "reg_err", "reg_rdata"],
        "east": ["drn_valid", "drn_ready", "drn_header", "drn_data"],
    },
    "gab_tile": {
        "north": [f"acc{q}_{field}" for q in range(4) for field in ("valid", "ready", "addr", "data")],
        "east": ["drn_valid", "drn_ready", "drn_header", "drn_data"],
        "south": [f"s_axi_{name}" for name in (
            "awvalid", "awready", "awaddr", "wvalid", "wready", "wdata", "wstrb",
            "bvalid", "bready", "bresp", "arvalid", "arready", "araddr",
            "rvalid", "rready", "rdata", "rresp")],
        "west": ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out"],
    },
}

UTILIZATION_PCT = {"gab_slice": 54.0, "gab_drain": 52.0}
UTILIZATION_TOLERANCE_PCT = 1.0
SCAN_CHAINS = 4
ROUTING_LAYERS = {"gab_slice": ("M2", "M6"), "gab_drain": ("M2", "M6"), "gab_tile": ("M2", "M7")}
SUPPLY_PIN_LAYER = "M6"
KEEPOUT_SIZE_UM = 25.0
KEEPOUT_TOP_BELOW_NORTH_UM = 10.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
CHANNEL_MAX_UM = 12.0
PARTITION_ORDER = ["gab_slice", "gab_slice", "gab_slice", "gab_slice", "gab_drain"]
ACCUMULATE_CENTRE_TOLERANCE_UM = 10.0
POSITION_TOLERANCE_UM = 0.5


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------
def bus_name(port):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def edge_of(die, box):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def measure_utilization(block):
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = box_um(block, block.getCoreArea())
    return 100.0 * cell_area / ((core[2] - core[0]) * (core[3] - core[1]))


def measure_ports(block, die):
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            buses.setdefault(bus_name(bterm.getName())[0], {"unplaced": True})
            continue
        box = box_um(block, pins[0].getBoxes()[0])
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        base, index = bus_name(bterm.getName())
        entry = buses.setdefault(base, {"sides": [], "layers": [], "bits": []})
        side = edge_of(die, box)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        entry["sides"].append(side)
        entry["layers"].append(layer)
        entry["bits"].append([index if index is not None else 0, round(along, 3)])
    ports = {}
    for base, entry in buses.items():
        if entry.get("unplaced"):
            ports[base] = {"side": "unplaced"}
            continue
        bits = sorted(entry["bits"])
        positions = [position for _, position in bits]
        ascending = all(a < b for a, b in zip(positions, positions[1:]))
        descending = all(a > b for a, b in zip(positions, positions[1:]))
        ports[base] = {
            "side": entry["sides"][0] if len(set(entry["sides"])) == 1 else "mixed",
            "layers": sorted(set(entry["layers"])),
            "bits": len(bits),
            "in_bit_order": ascending or descending,
            "span": [min(positions), max(positions)],
        }
    return ports


# Where an edge of the master lands after each orientation
ORIENTED_SIDE = {
    "R0":    {"west": "west", "east": "east", "south": "south", "north": "north"},
    "MY":    {"west": "east", "east": "west", "south": "south", "north": "north"},
    "MX":    {"west": "west", "east": "east", "south": "north", "north": "south"},
    "R180":  {"west": "east", "east": "west", "south": "north", "north": "south"},
    "R90":   {"west": "south", "east": "north", "south": "east", "north": "west"},
    "R270":  {"west": "north", "east": "south", "south": "west", "north": "east"},
    "MXR90": {"west": "north", "east": "south", "south": "east", "north": "west"},
    "MYR90": {"west": "south", "east": "north", "south": "west", "north": "east"},
}


def pin_side_of_macro(block, inst):
    # Side of the instance on which its signal pins lie, after orientation.
    master = inst.getMaster()
    outline = [0, 0, master.getWidth(), master.getHeight()]
    sides = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                shape = [geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()]
                sides.append(ORIENTED_SIDE[inst.getOrient()][edge_of(outline, shape)])
    return max(set(sides), key=sides.count) if sides else "none"


def measure_macros(block):
    core = box_um(block, block.getCoreArea())
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = box_um(block, inst.getBBox())
        pin_side = pin_side_of_macro(block, inst)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        normal = {"east": (1, 0), "west": (-1, 0), "north": (0, 1), "south": (0, -1)}.get(pin_side, (0, 0))
        facing = normal[0] * (centre[0] - middle[0]) + normal[1] * (centre[1] - middle[1]) > 0
        macros.append({
            "name": inst.getName(),
            "master": master.getName(),
            "bbox": [round(value, 3) for value in box],
            "orient": inst.getOrient(),
            "pin_side": pin_side,
            "pins_face_core_centre": facing,
            "fixed": inst.isFixed(),
        })
    return macros


def measure_keepouts(block):
    blockages = []
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        blockages.append([round(value, 3) for value in box_um(block, blockage.getBBox())])
    keepouts = []
    for area in blockages:
        layers = sorted({obstruction.getBBox().getTechLayer().getName()
                         for obstruction in block.getObstructions()
                         if obstruction.getBBox().getTechLayer() is not None
                         and [round(value, 3) for value in box_um(block, obstruction.getBBox())] == area})
        cells = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), area)]
        wires = 0
        for net in block.getNets():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getName() in KEEPOUT_LAYERS \
                            and overlaps(box_um(block, shape), area):
                        wires += 1
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        if via is not None and via.getBottomLayer().getName() in KEEPOUT_LAYERS \
                                and overlaps(box_um(block, shape), area):
                            wires += 1
        keepouts.append({"bbox": area, "obstruction_layers": layers,
                         "cells_inside": len(cells), "supply_shapes_inside": wires})
    return keepouts


def trace_scan(block):
    # Follow each scan output back through buffers and scan flops to its input.
    def driver_of(net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return ("pin", iterm)
        return (None, None)

    chains = []
    on_chain = set()
    for bterm in block.getBTerms():
        base, index = bus_name(bterm.getName())
        if base != "scan_out" or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        flops = 0
        end = None
        for _ in range(200000):
            kind, source = driver_of(net)
            if kind == "port":
                end = source
                break
            if kind is None:
                end = "undriven"
                break
            inst = source.getInst()
            master = inst.getMaster()
            scan_input = inst.findITerm("SI")
            if master.isBlock():
                end = f"{inst.getName()}/{source.getMTerm().getName()}"
                break
            if scan_input is not None:
                flops += 1
                on_chain.add(inst.getName())
                net = scan_input.getNet()
            else:
                inputs = [iterm for iterm in inst.getITerms()
                          if iterm.isInputSignal() and iterm.getNet() is not None]
                if len(inputs) != 1:
                    end = f"logic {inst.getName()}"
                    break
                net = inputs[0].getNet()
            if net is None:
                end = "open"
                break
        chains.append({"out": bterm.getName(), "in": end, "flops": flops})
    scan_flops = [inst.getName() for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.findITerm("SI") is not None]
    return {
        "chains": sorted(chains, key=lambda chain: chain["out"]),
        "scan_flops": len(scan_flops),
        "flops_off_chains": len([name for name in scan_flops if name not in on_chain]),
    }


def measure_layers(block):
    tech = block.getDb().getTech()
    signal = [tech.findRoutingLayer(block.getMinRoutingLayer()).getName(),
              tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()]
    supply_pin_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_pin_layers.add(box.getTechLayer().getName())
    return {"signal": signal, "supply_pin_layers": sorted(supply_pin_layers)}


def measure_bumps(block, sources_file):
    # Feed points of the bump map, each on an M9 strap of its own net
    import tomllib
    with open(sources_file, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    bumps = {}
    for net_name, points in sources.items():
        straps = []
        for swire in block.findNet(net_name).getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                    straps.append(box_um(block, shape))
        on_strap = sum(1 for layer, x, y in points
                       if layer == "M9" and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps))
        bumps[net_name] = {"points": len(points), "off_strap": len(points) - on_strap}
    return bumps


def measure_settings(level, flow_dir):
    settings = {}
    with open(f"{flow_dir}/pnr.mk") as handle:
        match = re.search(r"^SCAN_CHAINS\s*:?=\s*(\d+)", handle.read(), re.M)
        settings["scan_chains"] = int(match.group(1)) if match else None
    with open(f"{flow_dir}/floorplan_{level}.tcl") as handle:
        match = re.search(r"^set utilization_target\s+([\d.]+)", handle.read(), re.M)
        settings["utilization_target_pct"] = float(match.group(1)) if match else None
    with open(f"{flow_dir}/4_place.tcl") as handle:
        text = handle.read()
        partition = re.search(r"if \{\$partition\} \{\s*set_routing_layers -signal (M\d)-(M\d)", text)
        top = re.search(r"\} else \{\s*set_routing_layers -signal (M\d)-(M\d)", text)
        settings["routing_layers"] = list((top if level == "gab_tile" else partition).groups()) \
            if (top if level == "gab_tile" else partition) else None
    return settings


def measure(level, floorplan_odb, placed_odb, flow_dir):
    floorplan = read_block(floorplan_odb)
    block = read_block(placed_odb)
    die = box_um(block, block.getDieArea())
    facts = {
        "level": level,
        "die": die,
        "core": box_um(block, block.getCoreArea()),
        "floorplan_utilization_pct": round(measure_utilization(floorplan), 2),
        "ports": measure_ports(block, die),
        "macros": measure_macros(block),
        "keepouts": measure_keepouts(block),
        "scan": trace_scan(block),
        "layers": measure_layers(block),
        "settings": measure_settings(level, flow_dir),
    }
    if level == "gab_tile":
        facts["bumps"] = measure_bumps(block, placed_odb.rsplit("/", 1)[0] + "/power_sources.toml")
    return facts


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def judge(facts):
    level = facts["level"]
    misses = []
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Starting utilization and its setting
    if level in UTILIZATION_PCT:
        target = UTILIZATION_PCT[level]
        measured = facts["floorplan_utilization_pct"]
        if abs(measured - target) > UTILIZATION_TOLERANCE_PCT:
            misses.append(f"starting utilization {measured:.1f}% against {target:.0f}% "
                          f"(tolerance {UTILIZATION_TOLERANCE_PCT:.0f} point)")
        if facts["settings"].get("utilization_target_pct") != target:
            misses.append(f"flow setting utilization_target {facts['settings'].get('utilization_target_pct')} "
                          f"is not {target:.0f}")

    # Pin sides and orders
    expected = {name: side for side, names in PORT_SIDES[level].items() for name in names}
    for name, port in sorted(facts["ports"].items()):
        if name not in expected:
            misses.append(f"port {name} has no planned side")
            continue
        if port["side"] != expected[name]:
            misses.append(f"port {name} on the {port['side']} edge, planned {expected[name]}")
        elif not port["in_bit_order"]:
            misses.append(f"bus {name} is not in bit order along the {port['side']} edge")
    for name in sorted(set(expected) - set(facts["ports"])):
        misses.append(f"planned port {name} is missing")
    low, high = ROUTING_LAYERS[level]
    allowed = [f"M{n}" for n in range(int(low[1:]), int(high[1:]) + 1)]
    for name, port in sorted(facts["ports"].items()):
        for layer in port.get("layers", []):
            if layer not in allowed:
                misses.append(f"port {name} on {layer}, outside {low}-{high}")

    # Macros: placed, fixed, pins facing the logic
    for macro in facts["macros"]:
        if not macro["fixed"]:
            misses.append(f"macro {macro['name']} is not fixed")
        if macro["master"].startswith("fake") and not macro["pins_face_core_centre"]:
            misses.append(f"memory {macro['name']} ({macro['orient']}) has its pins on the "
                          f"{macro['pin_side']} side, away from the logic")

    # Partition row, orientation and channels
    if level == "gab_tile":
        partitions = sorted([macro for macro in facts["macros"] if macro["master"].startswith("gab_")],
                            key=lambda macro: macro["bbox"][0])
        if [macro["master"] for macro in partitions] != PARTITION_ORDER:
            misses.append(f"partitions west to east are {[macro['master'] for macro in partitions]}")
        slices = [macro["name"] for macro in partitions if macro["master"] == "gab_slice"]
        if slices != sorted(slices):
            misses.append(f"slices west to east are {slices}")
        for macro in partitions:
            if macro["orient"] != "R0":
                misses.append(f"partition {macro['name']} is {macro['orient']}, its pins are planned for R0")
        for west, east in zip(partitions, partitions[1:]):
            channel = east["bbox"][0] - west["bbox"][2]
            if channel > CHANNEL_MAX_UM or channel < 0:
                misses.append(f"channel {west['name']} to {east['name']} is {channel:.2f} um")
        ratio = width / height
        if not 1.45 <= ratio <= 1.75:
            misses.append(f"outline {width:.1f} x {height:.1f} um is {ratio:.2f}:1, planned about 1.6:1")

        # Accumulate pins at the north centre in quadrant order
        groups = []
        for quadrant in range(4):
            spans = [facts["ports"][f"acc{quadrant}_{field}"]["span"]
                     for field in ("valid", "ready", "addr", "data")
                     if f"acc{quadrant}_{field}" in facts["ports"]]
            if spans:
                groups.append((min(span[0] for span in spans), max(span[1] for span in spans)))
        if len(groups) == 4:
            for quadrant in range(3):
                if groups[quadrant][1] >= groups[quadrant + 1][0]:
                    misses.append(f"accumulate port {quadrant} is not west of port {quadrant + 1}")
            centre = (groups[0][0] + groups[3][1]) / 2
            if abs(centre - width / 2) > ACCUMULATE_CENTRE_TOLERANCE_UM:
                misses.append(f"accumulate pins centred at {centre:.1f} um, die centre {width / 2:.1f} um")

        # Drain and AXI pins beside and below the drain engine
        drains = [macro for macro in partitions if macro["master"] == "gab_drain"]
        if drains:
            drain = drains[0]["bbox"]
            for name in PORT_SIDES[level]["east"]:
                span = facts["ports"].get(name, {}).get("span")
                if span and (span[0] < drain[1] or span[1] > drain[3]):
                    misses.append(f"port {name} is not beside the drain engine")
            for name in PORT_SIDES[level]["south"]:
                span = facts["ports"].get(name, {}).get("span")
                if span and (span[0] < drain[0] or span[1] > drain[2]):
                    misses.append(f"port {name} is not below the drain engine")

        # Keep-out
        keepouts = [keepout for keepout in facts["keepouts"]
                    if abs((keepout["bbox"][2] - keepout["bbox"][0]) - KEEPOUT_SIZE_UM) < POSITION_TOLERANCE_UM
                    and abs((keepout["bbox"][3] - keepout["bbox"][1]) - KEEPOUT_SIZE_UM) < POSITION_TOLERANCE_UM]
        if len(keepouts) != 1:
            misses.append(f"{len(keepouts)} placement blockages of 25 x 25 um, planned one keep-out")
        for keepout in keepouts:
            box = keepout["bbox"]
            if abs((box[0] + box[2]) / 2 - width / 3) > POSITION_TOLERANCE_UM:
                misses.append(f"keep-out centred at x = {(box[0] + box[2]) / 2:.2f} um, planned W/3 = {width / 3:.2f} um")
            if abs(die[3] - box[3] - KEEPOUT_TOP_BELOW_NORTH_UM) > POSITION_TOLERANCE_UM:
                misses.append(f"keep-out top edge {die[3] - box[3]:.2f} um below the north edge, planned 10")
            if keepout["obstruction_layers"] != KEEPOUT_LAYERS:
                misses.append(f"keep-out obstructs {keepout['obstruction_layers']}, planned {KEEPOUT_LAYERS}")
            if keepout["cells_inside"]:
                misses.append(f"{keepout['cells_inside']} cells inside the keep-out")
            if keepout["supply_shapes_inside"]:
                misses.append(f"{keepout['supply_shapes_inside']} grid shapes on M1-M4 inside the keep-out")

        # Bump map
        bumps = facts.get("bumps", {})
        for net_name in ("VDD", "VSS"):
            if not bumps.get(net_name, {}).get("points"):
                misses.append(f"no bump feed points for {net_name}")
            elif bumps[net_name]["off_strap"]:
                misses.append(f"{bumps[net_name]['off_strap']} {net_name} bump feed points are off its M9 straps")
    elif facts["keepouts"]:
        misses.append(f"{len(facts['keepouts'])} placement blockages in a partition, none planned")

    # Scan chains
    scan = facts["scan"]
    own = [chain for chain in scan["chains"] if chain["flops"] > 0]
    if facts["settings"].get("scan_chains") != SCAN_CHAINS:
        misses.append(f"flow setting SCAN_CHAINS is {facts['settings'].get('scan_chains')}, planned {SCAN_CHAINS}")
    if len(own) != SCAN_CHAINS:
        misses.append(f"{len(own)} scan chains through this level's flops, planned {SCAN_CHAINS}")
    for chain in own:
        out_base, out_index = bus_name(chain["out"])
        in_base, in_index = bus_name(chain["in"] or "")
        if in_base != "scan_in" or in_index != out_index:
            misses.append(f"chain to {chain['out']} starts at {chain['in']}")
    if level == "gab_tile":
        # Partition chains pass straight to the top's ports: the drain engine
        # on bits 7:4 and slice s on bits 11+4s:8+4s.
        for chain in scan["chains"]:
            if chain["flops"]:
                continue
            out_index = bus_name(chain["out"])[1]
            if out_index < 8:
                planned = f"u_drain/scan_out[{out_index - 4}]"
            else:
                planned = f"u_slice{(out_index - 8) // 4}/scan_out[{(out_index - 8) % 4}]"
            if (chain["in"] or "").replace("\\", "") != planned:
                misses.append(f"{chain['out']} is driven from {chain['in']}, planned {planned}")
    if scan["flops_off_chains"]:
        misses.append(f"{scan['flops_off_chains']} of {scan['scan_flops']} scan flops are on no chain")

    # Routing layers and supply pins
    if facts["layers"]["signal"] != [low, high]:
        misses.append(f"signal routing {facts['layers']['signal']}, planned {low}-{high}")
    if facts["settings"].get("routing_layers") != [low, high]:
        misses.append(f"flow setting routing layers {facts['settings'].get('routing_layers')}, planned {low}-{high}")
    if level != "gab_tile" and facts["layers"]["supply_pin_layers"] != [SUPPLY_PIN_LAYER]:
        misses.append(f"supply pins on {facts['layers']['supply_pin_layers']}, planned {SUPPLY_PIN_LAYER}")
    return misses


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(PORT_SIDES))
    parser.add_argument("--floorplan-odb")
    parser.add_argument("--placed-odb")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--facts", help="judge measurements from this file instead of a database")
    parser.add_argument("--write-facts", help="keep the measurements in this file")
    args = parser.parse_args()

    if args.facts:
        with open(args.facts) as handle:
            facts = json.load(handle)
    else:
        if not (args.level and args.floorplan_odb and args.placed_odb):
            sys.exit("check_floorplan: --level, --floorplan-odb and --placed-odb are needed")
        facts = measure(args.level, args.floorplan_odb, args.placed_odb, args.flow_dir)
    if args.write_facts:
        with open(args.write_facts, "w") as handle:
            json.dump(facts, handle, indent=1, sort_keys=True)

    misses = judge(facts)
    chains = ", ".join(f"{chain['flops']}" for chain in facts["scan"]["chains"] if chain["flops"])
    print(f"check_floorplan {facts['level']}: die {facts['die'][2] - facts['die'][0]:.2f} x "
          f"{facts['die'][3] - facts['die'][1]:.2f} um, starting utilization "
          f"{facts['floorplan_utilization_pct']:.1f}%, scan chains of {chains or 'no'} flops")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_floorplan {facts['level']}: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
