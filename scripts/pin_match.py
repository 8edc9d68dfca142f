#!/usr/bin/env python3
"""Revision B pin match"""

import argparse
import os
import sys

import odb

DATABASE_HEADER = b"EHTABDAN"

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")

    # Check the header first, since the reader aborts on a file that is not a database
    with open(path, "rb") as file:
        if file.read(8) != DATABASE_HEADER:
            stop(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{path} holds no design")
    return db, db.getChip().getBlock()


def first(names):
    return f", first {', '.join(names[:4])}" if names else ""


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def signal_pins(block):
    """Each signal pin's shapes as sorted (layer, x1, y1, x2, y2) in database units."""
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for pin in bterm.getBPins() for box in pin.getBoxes())
        if not shapes:
            stop(f"{block.getName()} pin {bterm.getName()} has no shape")
        pins[bterm.getName()] = shapes
    if not pins:
        stop(f"{block.getName()} has no signal pins")
    return pins


def edge_of(die, shapes):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        touching = [edge for edge, on in (("west", x1 == die.xMin()), ("east", x2 == die.xMax()),
                                          ("south", y1 == die.yMin()), ("north", y2 == die.yMax())) if on]
        if len(touching) != 1:
            return None
        edges.add(touching[0])
    return edges.pop() if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision-a", required=True, help="revision A's final database")
    parser.add_argument("--revision-b", required=True, help="revision B's final database")
    args = parser.parse_args()

    # Read both revisions
    print(f"Pin match of {args.revision_b} against {args.revision_a}")
    db_a, block_a = read_block(args.revision_a)
    db_b, block_b = read_block(args.revision_b)
    if block_a.getName() != block_b.getName():
        stop(f"revision A holds {block_a.getName()} and revision B {block_b.getName()}")
    if block_a.getDbUnitsPerMicron() != block_b.getDbUnitsPerMicron():
        stop("the revisions use different database units")
    die_a = block_a.getDieArea()
    die_b = block_b.getDieArea()
    print(f"      {block_a.getName()}: A {microns(block_a, die_a.dx()):.3f} x {microns(block_a, die_a.dy()):.3f} um, "
          f"B {microns(block_b, die_b.dx()):.3f} x {microns(block_b, die_b.dy()):.3f} um")

    # Compare the outlines' kept edges
    print("Outline")
    check(die_a.xMin() == die_b.xMin() and die_a.xMax() == die_b.xMax() and die_a.yMin() == die_b.yMin(),
          "west, south and east edges are where revision A has them")
    check(die_b.yMax() <= die_a.yMax(),
          f"north edge is cut by {microns(block_a, die_a.yMax() - die_b.yMax()):.3f} um")

    # Compare the pin lists
    print("Pins")
    pins_a = signal_pins(block_a)
    pins_b = signal_pins(block_b)
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    check(not missing, f"every pin of revision A is in revision B{first(missing)}")
    check(not extra, f"revision B adds no pin{first(extra)}")

    # Sort revision A's pins by edge
    by_edge = {"west": [], "south": [], "east": [], "north": []}
    stray = []
    for name, shapes in sorted(pins_a.items()):
        edge = edge_of(die_a, shapes)
        if edge is None:
            stray.append(name)
        else:
            by_edge[edge].append(name)
    check(not stray, f"every pin of revision A lies on one edge{first(stray)}")

    # Hold the kept edges' pins to revision A's shapes
    for edge in ("west", "south", "east"):
        names = [name for name in by_edge[edge] if name in pins_b]
        moved = [name for name in names if pins_b[name] != pins_a[name]]
        check(not moved, f"{len(names) - len(moved)} of {len(names)} {edge} pins keep layer and coordinates"
                         f"{first(moved)}")
        for name in moved[:4]:
            print(f"      {name}: A {pins_a[name]}, B {pins_b[name]}")

    # Follow the north pins to revision B's north edge, where they keep their layer and x
    names = [name for name in by_edge["north"] if name in pins_b]
    if not names:
        print("      no north pins")
    else:
        off_edge = [name for name in names if edge_of(die_b, pins_b[name]) != "north"]
        check(not off_edge, f"{len(names) - len(off_edge)} of {len(names)} north pins lie on revision B's north edge"
                            f"{first(off_edge)}")
        moved = [name for name in names if [shape[:2] + shape[3:4] for shape in pins_b[name]]
                 != [shape[:2] + shape[3:4] for shape in pins_a[name]]]
        check(not moved, f"{len(names) - len(moved)} of {len(names)} north pins keep layer and x{first(moved)}")
        for name in names:
            layer_a, x_a, y_a = pins_a[name][0][:3]
            layer_b, x_b, y_b = pins_b[name][0][:3]
            print(f"      {name}: A {layer_a} at x {microns(block_a, x_a):.3f} um, B {layer_b} at x "
                  f"{microns(block_a, x_b):.3f} um, {microns(block_a, y_a - y_b):.3f} um lower")

    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
