#!/usr/bin/env python3
"""Broken layout copies"""

import argparse
import collections
import sys

import odb

PHYSICAL_NAMES = ("FILLER", "DECAP", "TAPCELL")


def logic_cells(block):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith(PHYSICAL_NAMES)]
    return sorted(cells, key=lambda inst: inst.getName())


def remove_cells(db, block):
    """Remove every second logic cell, which reads as a core sized twice too large."""
    removed = logic_cells(block)[::2]
    for inst in removed:
        odb.dbInst_destroy(inst)
    print(f"Removed {len(removed)} logic cells")


def swap_slvt(db, block):
    """Swap every LVT cell that has an SLVT twin to that twin."""
    swapped = 0
    for inst in logic_cells(block):
        name = inst.getMaster().getName()
        if not name.endswith("_ASAP7_75t_L"):
            continue
        twin = db.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped == 0:
        sys.exit("no LVT cell has an SLVT twin in this database")
    print(f"Swapped {swapped} cells to SLVT")


def slow_clock(db, block):
    """Swap the buffer that feeds the busiest clock leaf to a hold buffer, keeping nets and parasitics."""
    loads = collections.Counter()
    for net in block.getNets():
        clock_pins = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "CLK"
                      and iterm.getInst().getMaster().getName().startswith("SDFH")]
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if clock_pins and driver is not None and driver.getMaster().getName().startswith("BUF"):
            loads[driver.getName()] = len(clock_pins)
    if not loads:
        sys.exit("no buffer drives register clock pins in this database")
    name, count = loads.most_common(1)[0]
    leaf = block.findInst(name)

    # Take the buffer that feeds the leaf, so that a whole branch of the tree arrives late
    feed = leaf.findITerm("A").getNet()
    parent = next((iterm.getInst() for iterm in feed.getITerms() if iterm.isOutputSignal()), None)
    if parent is None or not parent.getMaster().getName().startswith("BUF"):
        sys.exit(f"{name} is not fed by a buffer")
    slow = db.findMaster("HB1xp67_ASAP7_75t_L")
    print(f"Swapped {parent.getName()} ({parent.getMaster().getName()}, feeding {name} with {count} registers) "
          f"to {slow.getName()}")
    if not parent.swapMaster(slow):
        sys.exit(f"{parent.getName()} could not be swapped")


def shift_pin(block, bterm):
    """Move one pin along its edge by two tracks."""
    step = int(0.144 * block.getDbUnitsPerMicron())
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for pin in bterm.getBPins() for box in pin.getBoxes()]
    die = block.getDieArea()
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    for layer, x1, y1, x2, y2 in shapes:
        along_x = y1 == die.yMin() or y2 == die.yMax()
        dx, dy = (step, 0) if along_x else (0, step)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        pin.setPlacementStatus("PLACED")
    print(f"Moved pin {bterm.getName()} by 0.144 um")


def move_pin(db, block):
    """Move the first signal pin in name order along its edge by two tracks."""
    bterm = sorted((bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")),
                   key=lambda bterm: bterm.getName())[0]
    shift_pin(block, bterm)


def move_flag(db, block):
    """Move the first PMA flag along the north edge by two tracks."""
    bterm = block.findBTerm("pma_flag[0]")
    if bterm is None:
        sys.exit("no pma_flag[0] pin in this database")
    shift_pin(block, bterm)


EDITS = {"remove-cells": remove_cells, "swap-slvt": swap_slvt, "slow-clock": slow_clock, "move-pin": move_pin,
         "move-flag": move_flag}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=sorted(EDITS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the source, edit and write the copy
    print(f"Writing {args.output} from {args.source} with edit {args.edit}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.source) is None or db.getChip() is None:
        sys.exit(f"{args.source} holds no design")
    EDITS[args.edit](db, db.getChip().getBlock())
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
