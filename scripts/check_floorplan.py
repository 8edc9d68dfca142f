#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys

import odb

# Targets of the specification for each block
TARGETS = {
    "decoder": {
        "utilization": 0.51,
        "utilization_b": 0.55,
        "max_layer": "M5",
        "supply_layer": "M5",
        "halo_setting": "macro_halo",
        "pin_sides": [(r".*", "bottom")],
        "chains": {"clk": [0, 1, 2, 3]},
        "facing_out": ["fakeregfile_128x64"],
    },
    "highland": {
        "utilization": 0.50,
        "utilization_b": 0.54,
        "max_layer": "M7",
        "supply_layer": "M9",
        "halo_setting": "partition_halo",
        "pin_sides": [(r"llr_", "left"), (r"dec_", "right"), (r"pma_flag", "top"), (r".*", "bottom")],
        "chains": {"clk": [16, 17, 18], "ring_clk": [19]},
        # Chain links between the end columns cross the die through a dozen repeaters
        "chain_repeaters": 16,
        "aspect": (2.5, 3.5),
        "channel_max": 10.0,
    },
}

# Growth still to come between placement and routing, in utilization points
PLACED_ALLOWANCE = 0.10

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_cell(master):
    name = master.getName()
    return master.getType() == "CORE" and not name.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_settings(settings, targets):
    print("Settings")
    check(settings.get("utilization") == targets["utilization"],
          f"utilization target {settings.get('utilization')} is {targets['utilization']}")
    check(settings.get("utilization_b") == targets["utilization_b"],
          f"revision B target {settings.get('utilization_b')} is {targets['utilization_b']}")
    check(settings.get("max_layer") == targets["max_layer"],
          f"top signal layer {settings.get('max_layer')} is {targets['max_layer']}")
    check(settings.get("min_layer") == "M2", f"bottom signal layer {settings.get('min_layer')} is M2")
    domains = str(settings.get("scan_domains", "")).split()
    chains = {domains[i]: list(range(int(domains[i + 2]), int(domains[i + 2]) + int(domains[i + 1])))
              for i in range(0, len(domains) - 2, 3)}
    check(chains == targets["chains"], f"scan chains {chains} are {targets['chains']}")


def check_layers(block, targets):
    print("Layers")
    top = LAYER_ORDER.index(targets["max_layer"])
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if LAYER_ORDER.index(box.getTechLayer().getName()) > top]
    check(not high, f"no signal pin above {targets['max_layer']} {high[:3]}")
    layer = block.getMaxRoutingLayer()
    name = block.getTech().findRoutingLayer(layer).getName() if layer > 0 else "unset"
    check(name == targets["max_layer"], f"routing stops at {name}, expected {targets['max_layer']}")
    supply = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(supply == {targets["supply_layer"]}, f"supply pins on {sorted(supply)}, expected {targets['supply_layer']}")


def check_utilization(block, settings, targets, stage):
    print("Utilization")
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                for i in block.getInsts() if is_cell(i.getMaster()))
    partitions = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                     for i in block.getInsts() if i.getMaster().getName() == "decoder")
    macros = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                 for i in block.getInsts() if i.getMaster().isBlock() and i.getMaster().getName() != "decoder")
    utilization = (cells + macros) / (core_area - partitions)
    target = targets["utilization"]
    print(f"      cells {cells:.0f} um2, macros {macros:.0f} um2, area {core_area - partitions:.0f} um2")
    check(utilization <= target + 0.01, f"utilization {100 * utilization:.1f}% is not over {100 * target:.0f}%")
    check(utilization >= target - PLACED_ALLOWANCE,
          f"utilization {100 * utilization:.1f}% is within {100 * PLACED_ALLOWANCE:.0f} points of {100 * target:.0f}%")
    die = block.getDieArea()
    if "aspect" in targets:
        aspect = die.dx() / die.dy()
        low, high = targets["aspect"]
        check(low <= aspect <= high, f"outline {aspect:.2f}:1 is about 3:1")


def check_macros(block, settings, targets):
    print("Macros")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    halo = settings[targets["halo_setting"]]
    cells = [i for i in block.getInsts() if is_cell(i.getMaster()) and i.isPlaced()]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        check(inst.isFixed(), f"{inst.getName()} is fixed")
        if master.getName() == "decoder":
            check(inst.getOrient() == "R0", f"{inst.getName()} stands upright, pins south")
            continue
        sides = {"left": 0, "right": 0}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            x = (pin.xMin() + pin.xMax()) / 2
            sides["left" if x - box.xMin() < box.xMax() - x else "right"] += 1
        side = max(sides, key=sides.get)
        # The check-message halves stand back to back in the middle, pins facing the row units on either side
        inward = "right" if (box.xMin() + box.xMax()) / 2 < middle else "left"
        outward = "left" if inward == "right" else "right"
        if master.getName() in targets.get("facing_out", []):
            check(side == outward, f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side}, facing outward")
        else:
            check(side == inward, f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side}, facing the interior")
        keep = int(halo * block.getDbUnitsPerMicron()) - 1
        near = [c.getName() for c in cells
                if c.getBBox().xMin() < box.xMax() + keep and c.getBBox().xMax() > box.xMin() - keep
                and c.getBBox().yMin() < box.yMax() + keep and c.getBBox().yMax() > box.yMin() - keep]
        check(not near, f"{inst.getName()} keeps cells {halo} um away {near[:2]}")
    if "channel_max" in targets:
        partitions = sorted((i for i in block.getInsts() if i.getMaster().getName() == "decoder"),
                            key=lambda i: i.getBBox().xMin())
        gaps = [microns(block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(partitions, partitions[1:])]
        check(all(0 <= gap <= targets["channel_max"] for gap in gaps),
              f"channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um are at most {targets['channel_max']} um")


def check_pins(block, targets):
    print("Pins")
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next(side for pattern, side in targets["pin_sides"] if re.match(pattern, bterm.getName()))
        box = bterm.getBBox()
        edges = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                 "bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax()}
        if not edges[expected]:
            wrong.append(bterm.getName())
    check(not wrong, f"every pin on its edge {wrong[:4]}")


def clock_of(block, inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(20):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        pin = "CLK" if source.findITerm("CLK") else "A"
        net = source.findITerm(pin).getNet()
    return None


def through_buffers(net, depth=6):
    """Nets that a net reaches through buffers and inverters, itself first."""
    nets = [net]
    for reached in nets:
        if len(nets) > 64 or depth == 0:
            break
        for iterm in reached.getITerms():
            cell = iterm.getInst()
            if iterm.isInputSignal() and cell.getMaster().getName().startswith(("BUF", "INV")):
                output = cell.findITerm("Y").getNet()
                if output is not None and output not in nets:
                    nets.append(output)
        depth -= 1
    return nets


def next_in_chain(net, depth):
    for reached in through_buffers(net, depth):
        for iterm in reached.getITerms():
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
    return None


def check_chains(block, targets):
    print("Scan chains")
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    seen = set()
    for clock, chains in targets["chains"].items():
        for chain in chains:
            net = block.findBTerm(f"scan_in[{chain}]").getNet()
            out = block.findBTerm(f"scan_out[{chain}]").getNet()
            length = 0
            last = None
            clocks = set()
            while net is not None and length <= len(flops):
                nxt = next_in_chain(net, targets.get("chain_repeaters", 6))
                if nxt is None:
                    break
                seen.add(nxt.getName())
                clocks.add(clock_of(block, nxt))
                last = nxt
                length += 1
                net = nxt.findITerm("QN").getNet()
            reaches_out = net is not None and out in through_buffers(net, targets.get("chain_repeaters", 6))
            check(length > 0 and reaches_out, f"chain {chain} runs from scan_in to scan_out through {length} flops")
            check(clocks <= {clock}, f"chain {chain} holds only {clock} flops {sorted(map(str, clocks))}")
            check(last is None or not re.search(r"\.first(\[\d+\])?_reg$", last.getName()),
                  f"chain {chain} does not end on a synchronizer's first stage")
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops are on chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="place", choices=["floorplan", "global", "place"])
    parser.add_argument("--settings")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    block_name = args.level.rsplit("_", 1)[0]
    targets = TARGETS[block_name]
    settings_path = args.settings or f"flow/{block_name}/setup.tcl"
    database = {"floorplan": "2_floorplan.odb", "global": "3_1_global.odb", "place": "3_place.odb"}[args.stage]
    print(f"Checking {args.level} at {args.stage} against {settings_path}")

    settings = read_settings(settings_path)
    check_settings(settings, targets)

    db = odb.dbDatabase.create()
    odb.read_db(db, f"{args.build}/{args.level}/{database}")
    block = db.getChip().getBlock()
    check_layers(block, targets)
    check_utilization(block, settings, targets, args.stage)
    check_macros(block, settings, targets)
    check_pins(block, targets)
    if args.stage != "floorplan":
        check_chains(block, targets)

    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
