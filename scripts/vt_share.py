#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import collections
import os
import re
import sys

import odb

# Largest share of SLVT cells
SLVT_MAX_SHARE = 0.32

# Fill, decap and tap cells do not count
PHYSICAL_CLASSES = {"CORE_SPACER", "CORE_WELLTAP"}
PHYSICAL_NAMES = ("FILLER", "DECAP", "TAPCELL")

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DATABASE_HEADER = b"EHTABDAN"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["decoder_a", "decoder_b", "highland_a", "highland_b"])
    parser.add_argument("--database", help="default: build/LEVEL/7_eco.odb")
    args = parser.parse_args()
    database = args.database or f"build/{args.level}/7_eco.odb"

    # Read the database
    print(f"SLVT share of {args.level}: reading {database}")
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

    # Count the standard cells by flavour
    flavours = collections.Counter()
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.getType().startswith("CORE"):
            continue
        if master.getType() in PHYSICAL_CLASSES or name.startswith(PHYSICAL_NAMES):
            continue
        match = FLAVOUR.search(name)
        if match is None:
            unknown.add(name)
            continue
        flavours[match.group(1)] += 1
    if unknown:
        fail(f"standard cells of no known flavour: {sorted(unknown)[:5]}")
    total = sum(flavours.values())
    if total == 0:
        fail("the database holds no standard cells")
    for flavour, count in sorted(flavours.items()):
        print(f"      {flavour:4s} {count:7d} cells, {100 * count / total:5.1f}%")

    # Compare with the limit
    share = flavours["SL"] / total
    print(f"      SLVT {flavours['SL']} of {total} cells, {100 * share:.1f}%, limit {100 * SLVT_MAX_SHARE:.0f}%")
    if share > SLVT_MAX_SHARE:
        fail(f"{args.level} SLVT share {100 * share:.1f}% is over {100 * SLVT_MAX_SHARE:.0f}%")
    print(f"pass  {args.level} SLVT share {100 * share:.1f}% is within {100 * SLVT_MAX_SHARE:.0f}%")


if __name__ == "__main__":
    main()
