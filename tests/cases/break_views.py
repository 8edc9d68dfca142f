#!/usr/bin/env python3
"""Broken copies of the hand-off views"""

import argparse
import re
import sys


def move_pin(text):
    """Move the first signal pin's first rectangle along its edge by two M4 tracks (0.144 um)."""
    match = re.search(r"  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;.*?(RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;)",
                      text, re.S)
    if match is None:
        sys.exit("no signal pin with a rectangle")
    x1, y1, x2, y2 = (float(value) for value in match.groups()[3:])
    horizontal = y1 == 0 or x2 - x1 < y2 - y1
    dx, dy = (0.144, 0) if horizontal else (0, 0.144)
    moved = f"RECT {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
    print(f"Moved pin {match.group(1)} by {dx:.3f}, {dy:.3f} um")
    return text[:match.start(3)] + moved + text[match.end(3):]


def shift_arc(text):
    """Add 20 ps to the first setup arc of an input port."""
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', pin.group(2))
        if arc is None:
            continue
        start = pin.start(2) + arc.start(1)
        value = float(arc.group(1)) + 20
        print(f"Shifted the setup arc of {pin.group(1)} to {value:.3f} ps")
        return text[:start] + f"{value:.5f}" + text[start + len(arc.group(1)):]
    sys.exit("no input with a setup arc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["move-pin", "shift-arc"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.source) as file:
        text = file.read()
    text = move_pin(text) if args.fault == "move-pin" else shift_arc(text)
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
