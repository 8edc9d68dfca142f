#!/usr/bin/env python3
"""Utilization check"""

import argparse
import os
import sys

import odb

# Utilization targets of each level
TARGETS = {"decoder_a": 0.51, "decoder_b": 0.55, "highland_a": 0.50, "highland_b": 0.54}

# Hardened partitions whose outlines are taken out of a level's area
PARTITIONS = {"decoder"}

# Allow one point either way. The signed-off outlines are sized from a routed trial's cell area and rounded to four
# rows, which moves the figure by 0.3 point at most, so a larger miss means the outline no longer fits the netlist.
TOLERANCE = 0.01

# Fill, decap and tap cells do not count
PHYSICAL_CLASSES = {"CORE_SPACER", "CORE_WELLTAP"}
PHYSICAL_NAMES = ("FILLER", "DECAP", "TAPCELL")

DATABASE_HEADER = b"EHTABDAN"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def area(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--database", help="default: build/LEVEL/7_eco.odb")
    args = parser.parse_args()
    database = args.database or f"build/{args.level}/7_eco.odb"
    target = TARGETS[args.level]

    # Read the database
    print(f"Utilization of {args.level}: reading {database}")
    if not os.path.isfile(database):
        fail(f"{database} does not exist")

    # Check the header first, since the reader aborts on a file that is not a database
    with open(database, "rb") as file:
        if file.read(8) != DATABASE_HEADER:
            fail(f"{database} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{database} holds no design")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # Sum the instances by kind
    cells = 0.0
    cell_count = 0
    macros = 0.0
    partitions = 0.0
    partition_names = []
    unplaced = []
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = master.getName()
        if kind in PHYSICAL_CLASSES or name.startswith(PHYSICAL_NAMES):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        if kind == "BLOCK" and name in PARTITIONS:
            partitions += area(block, master)
            partition_names.append(inst.getName())
        elif kind == "BLOCK":
            macros += area(block, master)
        elif kind.startswith("CORE"):
            cells += area(block, master)
            cell_count += 1
        else:
            unknown.add(f"{name} ({kind})")
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, first {unplaced[:3]}")
    if unknown:
        fail(f"masters of a class that the check does not know: {sorted(unknown)[:5]}")
    if cell_count == 0:
        fail("the database holds no standard cells")

    # Take the partitions out of the core
    core = block.getCoreArea()
    core_area = core.dx() / scale * core.dy() / scale
    available = core_area - partitions
    if available <= 0:
        fail(f"core of {core_area:.0f} um2 leaves no room beside {partitions:.0f} um2 of partitions")
    print(f"      core {core.dx() / scale:.2f} x {core.dy() / scale:.2f} um, {core_area:.0f} um2")
    if partition_names:
        print(f"      partitions {', '.join(sorted(partition_names))}: {partitions:.0f} um2 left out")
    print(f"      standard cells {cell_count}, {cells:.0f} um2 without fill, decap and taps")
    print(f"      macros {macros:.0f} um2")

    # Compare with the target
    utilization = (cells + macros) / available
    off = utilization - target
    print(f"      utilization {100 * utilization:.1f}%, target {100 * target:.0f}%, "
          f"{round(100 * off, 1) + 0.0:+.1f} points, tolerance {100 * TOLERANCE:.0f} point")
    if abs(off) > TOLERANCE + 1e-9:
        fail(f"{args.level} utilization {100 * utilization:.1f}% is more than {100 * TOLERANCE:.0f} point "
             f"from {100 * target:.0f}%")
    print(f"pass  {args.level} utilization {100 * utilization:.1f}% within {100 * TOLERANCE:.0f} point "
          f"of {100 * target:.0f}%")


if __name__ == "__main__":
    main()
