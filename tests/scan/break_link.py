#!/usr/bin/env python3
"""Broken scan link"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF[HL]x\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\S+?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop fed from its own output.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    with open(arguments.netlist) as file:
        text = file.read()

    # find the scan flops and the nets of their pins
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "SI" in pins and "QN" in pins:
            flops.append((match, pins))
    outputs = {pins["QN"] for _, pins in flops}
    print(f"break_link: {len(flops)} scan flops in {arguments.netlist}")

    # Cut the first link from one flop straight to the next, so that the fault sits inside a chain.
    for match, pins in flops:
        if pins["SI"] in outputs and pins["SI"] != pins["QN"]:
            break
    else:
        print("break_link: no flop is fed straight from another")
        return 1
    statement = match.group(0)
    rewired = re.sub(r"\.SI\(\s*\S+?\s*\)", lambda _: f".SI({pins['QN']} )", statement)
    with open(arguments.copy, "w") as file:
        file.write(text[:match.start()] + rewired + text[match.end():])
    print(f"break_link: {match.group(2)} now shifts from its own QN ({pins['QN']}) in place of {pins['SI']}")
    print(f"break_link: wrote {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
