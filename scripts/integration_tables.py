#!/usr/bin/env python3
"""Integration tables"""

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib

import odb

EDGES = ("west", "south", "east", "north")


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def table(header, rows):
    """An reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def wrapped_table(header, rows, width=72):
    """A two-column simple table whose second column wraps onto continuation lines."""
    first = max(len(cell) for cell in [header[0]] + [row[0] for row in rows])
    rule = f"{'=' * first}  {'=' * width}"
    lines = [rule, f"{header[0]:<{first}}  {header[1]}", rule]
    for key, text in rows:
        for index, part in enumerate(textwrap.wrap(text, width)):
            lines.append(f"{key if index == 0 else '':<{first}}  {part}")
    return lines + [rule, ""]


def pending(path):
    if not os.path.isfile(path):
        stop(f"missing pending list {path}")
    lines = heading("Open items", "~")
    lines += ["Every miss that stands between the design and sign-off, as the pending list of the sign-off "
              "configurations gives it, with the run that measured it.", ""]
    rows = []
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                key, text = line.split(None, 1)
                text = re.sub(r"(?<=\w)_(?!\w)", r"\\_", text.strip()).replace("*", r"\*")
                rows.append((f"``{key}``", text))
    return lines + wrapped_table(("Item", "Figure and cause"), rows)


def heading(text, mark):
    return [text, mark * len(text), ""]


def read_pins(path):
    """Die size in um and each signal pin as (edge, layer, x1, y1, x2, y2) in um."""
    if not os.path.isfile(path):
        stop(f"missing database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        stop(f"{path} holds no design")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / units, die.yMax() / units
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            stop(f"pin {bterm.getName()} has {len(boxes)} shapes")
        box = boxes[0]
        x1, y1, x2, y2 = (value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        edge = "west" if x1 == 0 else "east" if x2 == width else "south" if y1 == 0 else "north" if y2 == height else ""
        if not edge:
            stop(f"pin {bterm.getName()} is on no edge")
        pins[bterm.getName()] = (edge, box.getTechLayer().getName(), x1, y1, x2, y2)
    print(f"Read {len(pins)} signal pins of {block.getName()} from {path}")
    return (width, height), pins


def along(pin):
    """Centre of a pin along its edge."""
    edge, layer, x1, y1, x2, y2 = pin
    return (x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2


def pin_key(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_map(revision, run, die, pins, reference=None):
    lines = heading(f"Pins of revision {revision}", "~")
    lines += [f"Run {run}. The die is {die[0]:.3f} by {die[1]:.3f} um with its origin at the south-west corner."]
    sizes = sorted({(pin[1], round(pin[4] - pin[2], 3), round(pin[5] - pin[3], 3)) for pin in pins.values()})
    lines += ["Every pin is one rectangle on the die's edge: " +
              ", ".join(f"{width:.3f} by {height:.3f} um on {layer}" for layer, width, height in sizes) + "."]
    if reference is not None:
        moved = sorted((name for name in pins if name not in reference[1] or pins[name] != reference[1][name]),
                       key=pin_key)
        kept = len(pins) - len(moved)
        lines += [f"{kept} pins have exactly the rectangles of revision {reference[0]}; the table gives the other "
                  f"{len(moved)}.", ""]
        rows = [(name, pins[name][0], pins[name][1], f"{pins[name][2]:.3f}, {pins[name][3]:.3f}")
                for name in moved]
        return lines + table(("Pin", "Edge", "Layer", "Lower-left corner (um)"), rows)
    lines += ["The position is the centre of the pin along its edge (x on the south and north edges, y on the west "
              "and east edges), in um, and each edge is listed in order of position.", ""]
    for edge in EDGES:
        on_edge = sorted((name for name, pin in pins.items() if pin[0] == edge), key=lambda name: along(pins[name]))
        if not on_edge:
            continue
        layers = sorted({pins[name][1] for name in on_edge})
        lines += [f"{edge.capitalize()} edge, {len(on_edge)} pins on {', '.join(layers)}:", ""]
        columns = 3
        depth = -(-len(on_edge) // columns)
        rows = []
        for row in range(depth):
            cells = []
            for column in range(columns):
                index = column * depth + row
                if index < len(on_edge):
                    cells += [on_edge[index], f"{along(pins[on_edge[index]]):.3f}"]
                else:
                    cells += ["", ""]
            rows.append(cells)
        lines += table(("Pin", "Position") * columns, rows)
    return lines


def chain_steps(net, partition_lengths):
    """Ways on from a net along a chain, scan inputs first: (flops passed, next net)."""
    steps = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        inner = re.match(r"scan_in\[(\d+)\]$", pin)
        if re.match(r"SDF\w+_ASAP7", master) and pin == "SI":
            output = inst.findITerm("QN")
            rank, flops = 0, 1
        elif partition_lengths is not None and inner:
            output = inst.findITerm(f"scan_out[{inner.group(1)}]")
            rank, flops = 0, partition_lengths[int(inner.group(1))]
        elif re.match(r"(BUF|HB|INV)\w+_ASAP7", master):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            rank, flops = 1, 0
        else:
            continue
        if output is not None and output.getNet() is not None:
            steps.append((rank, flops, output.getNet()))
    return [(flops, net) for rank, flops, net in sorted(steps, key=lambda step: step[0])]


def trace_chain(start, port, partition_lengths):
    """Flops from a scan input's net to the scan output port, or None where no way leads there."""
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, flops = stack.pop()
        if any(term.getName() == port for term in net.getBTerms()):
            return flops
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for passed, following in reversed(chain_steps(net, partition_lengths)):
            stack.append((following, flops + passed))
    return None


def chain_lengths(path, partition_lengths=None):
    """{chain: flops} traced from each scan input through buffers, flops and partitions to its scan output."""
    if not os.path.isfile(path):
        stop(f"missing database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        stop(f"{path} holds no design")
    block = db.getChip().getBlock()
    lengths = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        chain = int(match.group(1))
        flops = trace_chain(bterm.getNet(), f"scan_out[{chain}]", partition_lengths)
        if flops is None:
            stop(f"chain {chain} of {path} does not reach scan_out[{chain}]")
        lengths[chain] = flops
    print(f"Traced {len(lengths)} scan chains of {block.getName()} from {path}")
    return lengths


def scan_chains(chains, revisions, partitions):
    lines = heading("Scan chains", "~")
    runs = ", ".join(f"{level[1]} and {partition[1]}" for level, partition in zip(revisions, partitions))
    lines += [f"Traced in the routed databases of runs {runs}, from each ``scan_in`` port through buffers, flops "
              "and partitions to its ``scan_out`` port.", ""]
    rows = []
    for chain in sorted(chains[0]):
        rows.append([f"``scan_in[{chain}]`` to ``scan_out[{chain}]``"] + [f"{lengths[chain]:,}" for lengths in chains])
    rows.append(["All chains"] + [f"{sum(lengths.values()):,}" for lengths in chains])
    return lines + table(["Chain"] + [f"Flops, revision {revision}" for revision in "AB"], rows)


def report_figures(path):
    if not os.path.isfile(path):
        stop(f"missing sign-off report {path}")
    with open(path) as file:
        report = json.load(file)
    return report.get("verdict", "no verdict"), report.get("figures", {})


def clock_tree(path):
    """{clock: (min, max)} insertion delay in ps from a model's clock tree paths."""
    if not os.path.isfile(path):
        stop(f"missing model {path}")
    with open(path) as file:
        text = file.read()
    delays = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        values = {kind: max(float(value) for value in re.findall(r'values\("([-\d.]+)"\)', body))
                  for kind, body in re.findall(r'timing_type : (min|max)_clock_tree_path;(.*?)\n      \}', pin.group(2),
                                               re.S)}
        if values:
            delays[pin.group(1)] = (values.get("min"), values.get("max"))
    return delays


def limit(level):
    path = os.path.join("signoff", f"{level}.limits.toml")
    if not os.path.isfile(path):
        stop(f"missing limits {path}")
    with open(path, "rb") as file:
        return tomllib.load(file)["limits"]["ir_drop_pct"]


def bumps(build, revisions):
    lines = heading("Bump model", "~")
    lines += ["The floorplan's drop analysis feeds each rail from pads of the size given, centred at every "
              "combination of the columns and rows below.", ""]
    rows = []
    for level, run, *_ in revisions:
        for net in ("VDD", "VSS"):
            path = os.path.join(build, level, f"2_ir_{net}.vsrc")
            if not os.path.isfile(path):
                stop(f"missing bump file {path}; run make {level}-ir")
            with open(path) as file:
                pads = [[float(value) for value in line.split(",")] for line in file if line.strip()]
            columns = sorted({pad[0] for pad in pads})
            rows_y = sorted({pad[1] for pad in pads})
            sizes = sorted({pad[2] for pad in pads})
            pitch = columns[1] - columns[0] if len(columns) > 1 else 0
            rows.append((level.split("_")[1].upper(), net, f"{columns[0]:.3f} + {pitch:g} k, k = 0 to {len(columns) - 1}",
                         ", ".join(f"{y:.3f}" for y in rows_y), " ".join(f"{size:g}" for size in sizes), len(pads)))
    return lines + table(("Revision", "Rail", "Columns, x (um)", "Rows, y (um)", "Pad (um)", "Pads"), rows)


def supply_drop(revisions, partitions):
    lines = heading("Supply drop", "~")
    lines += ["The drop of each level is the static drop of its own grid, from its bumps or pins, at the typical "
              "corner (0.7 V). The parent may drop what the two levels leave of their summed limit at the bumps.", ""]
    rows = []
    for (level, run, _, values, _), (partition, partition_run, partition_values) in zip(revisions, partitions):
        top = values.get("ir_drop_pct")
        inside = partition_values.get("ir_drop_pct")
        if top is None or inside is None:
            stop(f"the sign-off reports of {level} or {partition} give no drop")
        budget = limit(level) + limit(partition)
        left = budget - top - inside
        rows.append((level.split("_")[1].upper(), f"{inside:.2f}% ({partition_run})", f"{top:.2f}% ({run})",
                     f"{budget:.1f}%", f"{left:.2f}% ({left * 7:.1f} mV)"))
    return lines + table(("Revision", "Partition", "Top", "Limit of both", "Left to the parent"), rows)


def figures(revisions):
    lines = heading("Figures of the runs", "~")
    lines += ["Each column gives the sign-off report of the run named in its heading, and the clock tree paths "
              "of that run's Liberty models.", ""]
    header = ["Figure"] + [f"{name} ({run})" for name, run, _, _, _ in revisions]
    rows = [["Sign-off verdict"] + [verdict for _, _, verdict, _, _ in revisions]]
    items = [("Setup slack, func, SS (ps)", "setup_slack_func_SS_ns", 1000, "{:+.1f}"),
             ("Hold slack, func, SS (ps)", "hold_slack_func_SS_ns", 1000, "{:+.1f}"),
             ("Hold slack, func, FF (ps)", "hold_slack_func_FF_ns", 1000, "{:+.1f}"),
             ("Setup slack, shift, SS (ps)", "setup_slack_shift_SS_ns", 1000, "{:+.1f}"),
             ("Hold slack, shift, FF (ps)", "hold_slack_shift_FF_ns", 1000, "{:+.1f}"),
             ("Mean clk arrival at registers, SS (ps)", "clock_arrival_clk_func_SS_ns", 1000, "{:.1f}"),
             ("Mean clk arrival at registers, FF (ps)", "clock_arrival_clk_func_FF_ns", 1000, "{:.1f}"),
             ("Mean ring_clk arrival at registers, SS (ps)", "clock_arrival_ring_clk_func_SS_ns", 1000, "{:.1f}"),
             ("Mean ring_clk arrival at registers, FF (ps)", "clock_arrival_ring_clk_func_FF_ns", 1000, "{:.1f}"),
             ("Port registers against the mean, worst (ps)", "port_skew_ns", 1000, "{:.1f}"),
             ("Power, workload (mW)", "power_mw", 1, "{:.1f}"),
             ("Power of the SRAMs and partitions (mW)", "macro_power_mw", 1, "{:.1f}")]
    for label, key, scale, form in items:
        row = [label]
        for _, _, _, values, _ in revisions:
            row.append(form.format(values[key] * scale) if key in values else "not reported")
        rows.append(row)
    for corner in ("slow", "fast"):
        for clock in ("clk", "ring_clk"):
            row = [f"{clock} tree paths, {corner} model (ps)"]
            for _, _, _, _, trees in revisions:
                low, high = trees[corner].get(clock, (None, None))
                row.append(f"{low:.1f} to {high:.1f}" if low is not None and high is not None else "not in the model")
            rows.append(row)
    return lines + table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run-a", required=True)
    parser.add_argument("--run-b", required=True)
    parser.add_argument("--partition-run-a", required=True)
    parser.add_argument("--partition-run-b", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    revisions = []
    pins = {}
    for revision, run in (("a", args.run_a), ("b", args.run_b)):
        level = f"highland_{revision}"
        die, pins[revision] = read_pins(os.path.join(args.build, level, "7_eco.odb"))
        verdict, values = report_figures(os.path.join(args.build, "signoff", level, "report.json"))
        trees = {corner: clock_tree(os.path.join(args.build, level, "views", f"highland_{corner}.lib"))
                 for corner in ("slow", "fast")}
        revisions.append((level, run, verdict, values, trees))
        pins[revision] = (die, pins[revision])
    partitions = []
    for revision, run in (("a", args.partition_run_a), ("b", args.partition_run_b)):
        level = f"decoder_{revision}"
        verdict, values = report_figures(os.path.join(args.build, "signoff", level, "report.json"))
        partitions.append((level, run, values))
    print(f"Read the sign-off reports and models of {', '.join(name for name, *_ in revisions + partitions)}")

    lines = [".. Generated by scripts/integration_tables.py from the routed databases, sign-off reports and",
             f"   Liberty models of runs {args.run_a}, {args.run_b}, {args.partition_run_a} and",
             f"   {args.partition_run_b}; make integration-tables writes it again.", ""]
    lines += pin_map("A", args.run_a, *pins["a"])
    lines += pin_map("B", args.run_b, *pins["b"], reference=("A", pins["a"][1]))
    chains = []
    for (level, *_), (partition, *_) in zip(revisions, partitions):
        inner = chain_lengths(os.path.join(args.build, partition, "7_eco.odb"))
        chains.append(chain_lengths(os.path.join(args.build, level, "7_eco.odb"), inner))
    lines += scan_chains(chains, revisions, partitions)
    lines += bumps(args.build, revisions)
    lines += supply_drop(revisions, partitions)
    lines += figures(revisions)
    lines += pending(os.path.join("signoff", "pending"))
    with open(args.output, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    print(f"Wrote {args.output}")


if __name__ == "__main__":
    main()
