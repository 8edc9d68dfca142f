#!/usr/bin/env python3
"""Broken netlist copies"""

import argparse
import re
import sys

GATE = re.compile(r"^ AND2x2_ASAP7_75t_(L|SL|R) (\S+)")
REGISTER = re.compile(r"^ (SDFH\S+) (\\\S+|\S+)")


def change_gate(lines):
    """Turn the first AND2x2 into an OR2x2 with the same pins and nets."""
    for number, line in enumerate(lines):
        match = GATE.match(line)
        if match:
            lines[number] = line.replace("AND2x2_", "OR2x2_", 1)
            print(f"Changed {match.group(2)} from AND2 to OR2")
            return
    sys.exit("no AND2x2 cell in this netlist")


def rename_register(lines):
    """Rename the first register, as if the flow had not kept its name."""
    for number, line in enumerate(lines):
        match = REGISTER.match(line)
        if match:
            name = match.group(2)
            renamed = name + "_renamed"
            lines[number] = line.replace(f" {name} ", f" {renamed} ", 1)
            print(f"Renamed register {name} to {renamed}")
            return
    sys.exit("no SDFH register in this netlist")


def change_register(lines):
    """Turn the first rising-edge scan register into a falling-edge one with the same pins and nets."""
    for number, line in enumerate(lines):
        match = REGISTER.match(line)
        if match:
            lines[number] = line.replace("SDFH", "SDFL", 1)
            print(f"Changed {match.group(2)} from {match.group(1)} to {match.group(1).replace('SDFH', 'SDFL', 1)}")
            return
    sys.exit("no SDFH register in this netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=("change-gate", "rename-register", "change-register"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as file:
        lines = file.readlines()
    {"change-gate": change_gate, "rename-register": rename_register, "change-register": change_register}[args.edit](lines)
    with open(args.output, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()
