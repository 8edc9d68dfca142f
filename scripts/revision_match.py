#!/usr/bin/env python3
"""Revision B netlist match"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
FLAVOURS = ("L", "SL", "R")
LOGIC_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64")

# Scan data pins of registers and hardened blocks, left out because the chains are stitched by place
SCAN_INPUTS = ("SI", "scan_in")
SCAN_OUTPUTS = ("scan_out",)
SCAN_ENABLE = "scan_en"

INSTANCE = re.compile(r"^ (\S+) (\\\S+|\S+)\s*\((.*)$")
MODULE = re.compile(r"^module (\S+)\s*\(")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def stop(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def first(names):
    return f", first {', '.join(sorted(names)[:4])}" if names else ""


def logic_libraries():
    return [os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_{date}.lib.gz")
            for flavour in FLAVOURS for group, date in LOGIC_GROUPS]


def sequential_libraries():
    return [os.path.join(LIBERTY_DIR, f"asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib") for flavour in FLAVOURS]


def macro_libraries():
    return [os.path.join(LIBERTY_DIR, f"{macro}.lib") for macro in MACROS]


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return {match.group(1) for match in map(LIBERTY_CELL.match, file) if match}


def read_netlist(path):
    """Module name and every instance as name: (master, connected)."""
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    module = None
    instances = {}
    with open(path) as file:
        for line in file:
            match = MODULE.match(line)
            if match and module is not None:
                stop(f"{path} holds more than one module, where a flat netlist is expected")
            if match:
                module = match.group(1)
            if module is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire"):
                instances[match.group(2).lstrip("\\")] = (match.group(1), not match.group(3).startswith(");"))
    if module is None:
        stop(f"{path} holds no module")
    return module, instances


# A kit cell's function without its drive strength and threshold voltage: the last ECO stage sizes up some registers
# of one revision and not the other (SDFHx1 to SDFHx2), which leaves their logic as it was
DRIVE = re.compile(r"^(.*?)x\d+(p\d+)?(DC)?f?_ASAP7_75t_(L|SL|R)$")


def function_of(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def state_instances(instances, sequential, blocks):
    return {name: master for name, (master, connected) in instances.items()
            if connected and (master in sequential or master in blocks)}


def yosys_script(args, top, state_masters, physical_masters):
    # Read the logic cells with their functions, and the state elements as black boxes
    lines = [f"read_liberty -ignore_miss_func {path}" for path in logic_libraries()]
    lines += [f"read_liberty -lib {path}" for path in sequential_libraries() + macro_libraries()]
    lines += [f"read_verilog -lib {path}" for path in args.block]

    # Read both revisions as gold and gate
    lines += [f"read_verilog {args.revision_a}", f"rename {top} gold",
              f"read_verilog {args.revision_b}", f"rename {top} gate"]
    if physical_masters:
        lines.append("delete " + " ".join(f"t:{master}" for master in sorted(physical_masters)))
    lines += ["hierarchy -check", "flatten -noscopeinfo gold gate"]

    # Hold scan enable at 0 on both sides
    for side in ("gold", "gate"):
        lines += [f"cd {side}", f"delete -port {SCAN_ENABLE}", f"connect -set {SCAN_ENABLE} 1'b0", "cd"]

    # Cut at every register, clock gate, SRAM and block, so that their pins become ports named after them
    cut = " ".join(f"{side}/t:{master}" for side in ("gold", "gate") for master in sorted(state_masters))
    lines.append(f"expose -evert {cut}")
    scan = " ".join(f"{side}/w:*.{pin}" for side in ("gold", "gate") for pin in SCAN_INPUTS)
    scan += " " + " ".join(f"{side}/w:{port}" for side in ("gold", "gate") for port in SCAN_OUTPUTS)
    lines.append(f"delete -port {scan}")
    for side in ("gold", "gate"):
        lines.append(f"tee -q -o {os.path.join(args.out, side + '_ports.txt')} select -list {side}/x:*")

    # Match by port name only, since the repair buffers of the two revisions reuse net names
    lines += ["rename -hide gold/w:* gate/w:*", "opt_clean -purge", "stat gold gate"]
    lines += ["equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple", "equiv_status -assert"]
    return "\n".join(lines) + "\n"


def port_names(path):
    with open(path) as file:
        return {line.strip().split("/", 1)[1] for line in file if "/" in line}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision-a", required=True, help="revision A's final netlist")
    parser.add_argument("--revision-b", required=True, help="revision B's final netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, kept as a black box")
    parser.add_argument("--out", required=True, help="folder for the script and log")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before the proof counts as failed")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Sort the kit's cells into logic and state
    print(f"Netlist match of {args.revision_b} against {args.revision_a}", flush=True)
    logic = set()
    for path in logic_libraries():
        logic |= liberty_cells(path)
    sequential = set()
    for path in sequential_libraries():
        sequential |= liberty_cells(path)
    blocks = set(MACROS)
    for path in args.block:
        blocks.add(read_netlist(path)[0])

    # Read both netlists
    top_a, instances_a = read_netlist(args.revision_a)
    top_b, instances_b = read_netlist(args.revision_b)
    if top_a != top_b:
        stop(f"revision A holds {top_a} and revision B {top_b}")
    print(f"      {top_a}: A {len(instances_a)} instances, B {len(instances_b)}", flush=True)

    # Every master must be a kit cell, an SRAM or a block
    physical = set()
    for revision, instances in (("A", instances_a), ("B", instances_b)):
        physical |= {master for master, connected in instances.values() if not connected}
        unknown = {master for master, connected in instances.values()
                   if connected and master not in logic | sequential | blocks}
        check(not unknown, f"every connected cell of revision {revision} is a kit cell, an SRAM or a block"
                           f"{first(unknown)}")

    # Registers, clock gates, SRAMs and blocks correspond by instance name and by function
    print("State elements", flush=True)
    state_a = state_instances(instances_a, sequential, blocks)
    state_b = state_instances(instances_b, sequential, blocks)
    missing = set(state_a) - set(state_b)
    extra = set(state_b) - set(state_a)
    changed = {name for name in set(state_a) & set(state_b) if function_of(state_a[name]) != function_of(state_b[name])}
    resized = {name for name in set(state_a) & set(state_b) if state_a[name] != state_b[name]} - changed
    check(not missing, f"every state element of revision A is in revision B{first(missing)}")
    check(not extra, f"revision B adds no state element{first(extra)}")
    check(not changed, f"matched state elements keep their function{first(changed)}")
    if resized:
        print(f"      {len(resized)} matched state elements differ only in drive strength or threshold voltage"
              f"{first(resized)}", flush=True)
    counts = {}
    for name, master in state_a.items():
        if name in state_b:
            kind = "registers" if master.startswith(("SDF", "DFF")) else "clock gates" if master.startswith("ICG") \
                else "SRAMs" if master in MACROS else "blocks"
            counts[kind] = counts.get(kind, 0) + 1
    print("      matched by name: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())),
          flush=True)
    if failures:
        stop("the state elements do not correspond, so no proof was run")

    # Prove every cut point's logic equal with Yosys
    script = os.path.join(args.out, "revision_match.ys")
    log = os.path.join(args.out, "revision_match.log")
    for name in ("revision_match.log", "gold_ports.txt", "gate_ports.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    with open(script, "w") as file:
        file.write(yosys_script(args, top_a, set(state_a.values()) | set(state_b.values()), physical))
    print(f"Proof, scan_en at 0 (log {log})", flush=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    text = ""
    if os.path.isfile(log):
        with open(log) as file:
            text = file.read()

    # Both sides must expose the same cut points
    if os.path.isfile(os.path.join(args.out, "gold_ports.txt")):
        ports_a = port_names(os.path.join(args.out, "gold_ports.txt"))
        ports_b = port_names(os.path.join(args.out, "gate_ports.txt"))
        check(ports_a == ports_b, f"{len(ports_a)} ports and cut points on both sides{first(ports_a ^ ports_b)}")

    # Read the proof's figures
    found = re.search(r"Found (\d+) \$equiv cells", text)
    proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    elapsed = time.time() - started
    if returncode is None:
        check(False, f"proof finished within {args.timeout} s")
    elif found is None or proven is None:
        errors = [line for line in text.splitlines() if "ERROR" in line]
        check(False, f"proof ran to its status (yosys exit {returncode}){': ' + errors[0] if errors else ''}")
    else:
        unproven = int(proven.group(2))
        check(unproven == 0 and returncode == 0 and int(found.group(1)) > 0,
              f"{proven.group(1)} of {found.group(1)} compared points proven, {unproven} unproven")
        if unproven:
            points = re.findall(r"Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", text)
            for gold, gate in points[:8]:
                print(f"      unproven: {gold} against {gate}")
    print(f"      {elapsed:.0f} s")
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
