#!/usr/bin/env python3
"""Hand-off views against the layout"""

import argparse
import json
import os
import re
import sys

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")


def first(items):
    return f", first {', '.join(items[:3])}" if items else ""


def rect_text(rect):
    return " ".join(f"{value:.3f}" for value in rect)


def as_shapes(pins):
    """{name: sorted list of (layer, x1, y1, x2, y2) in nm} from {name: [[layer, x1, y1, x2, y2], ...]}."""
    return {name: sorted((shape[0], *(round(value) for value in shape[1:])) for shape in shapes)
            for name, shapes in pins.items()}


def odb_pins(args):
    """Write the routed database's pins: signal pins' shapes, and the supply nets' pins and straps."""
    import odb

    need(args.database)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        stop(f"{args.database} holds no design")
    block = db.getChip().getBlock()
    scale = 1000.0 / block.getDbUnitsPerMicron()
    pins = {}
    for bterm in block.getBTerms():
        shapes = [[box.getTechLayer().getName(), box.xMin() * scale, box.yMin() * scale,
                   box.xMax() * scale, box.yMax() * scale]
                  for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            shapes = [shape for shape in shapes if shape[0] not in args.strap_layers]
            for swire in bterm.getNet().getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() in args.strap_layers:
                        shapes.append([box.getTechLayer().getName(), box.xMin() * scale, box.yMin() * scale,
                                       box.xMax() * scale, box.yMax() * scale])
        if not shapes:
            stop(f"pin {bterm.getName()} has no shape in {args.database}")
        pins[bterm.getName()] = shapes
    die = block.getDieArea()
    with open(args.output, "w") as file:
        json.dump({"design": block.getName(), "die": [die.xMin() * scale, die.yMin() * scale,
                                                      die.xMax() * scale, die.yMax() * scale],
                   "pins": pins}, file)
    print(f"Database {args.database}: {len(pins)} pins written to {args.output}")


def lef_pins(path, macro):
    """The macro's pins and blockage layers from an abstract LEF, in nm."""
    need(path)
    pins = {}
    blockages = set()
    size = None
    found = False
    section = None
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = words[1] == macro
                continue
            if not found:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]) * 1000, float(words[3]) * 1000)
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    blockages.add(layer)
            elif words[0] == "RECT" and section == "pin":
                pins[pin].append([layer] + [float(value) * 1000 for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if not found or size is None:
        stop(f"{path} has no macro {macro} with a size")
    return size, pins, blockages


def gds_pins(path, cell_name, layer_map):
    """Pin shapes of the top cell by net, with the straps of the strap layers, and the text labels, in nm."""
    import klayout.db as kdb

    need(path)
    need(layer_map)
    with open(layer_map) as file:
        entries = re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", file.read())
    names = {}
    for name, kind, number, datatype in entries:
        if name.startswith("M"):
            names[(int(number), int(datatype))] = (name, kind or ".DRAWN")
    if not names:
        stop(f"no metal layers in the layer map of {layer_map}")
    options = kdb.LoadLayoutOptions()
    wanted = kdb.LayerMap()
    for index, (number, datatype) in enumerate(sorted(names)):
        wanted.map(kdb.LayerInfo(number, datatype), index)
    options.layer_map = wanted
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(path, options)
    cell = layout.cell(cell_name)
    if cell is None:
        stop(f"{path} has no cell {cell_name}")
    scale = layout.dbu * 1000
    pins = {}
    straps = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer, kind = names[(info.layer, info.datatype)]
        for shape in cell.shapes(index).each():
            if kind == ".LABEL" and shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x * scale,
                                                                  shape.text_pos.y * scale))
                continue
            net = shape.property(1)
            if net is None or not (shape.is_box() or shape.is_path() or shape.is_polygon()):
                continue
            box = shape.bbox()
            rect = [layer, box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]
            if kind == ".PIN":
                pins.setdefault(net, []).append(rect)
            elif kind == ".DRAWN":
                straps.setdefault(net, []).append(rect)
    return pins, straps, labels


def pins(args):
    """Hold the LEF's pins to the GDS's and the routed database's, name by name with layer and rectangle."""
    with open(args.odb_pins) as file:
        database = json.load(file)
    size, lef, blockages = lef_pins(args.lef, database["design"])
    print(f"LEF {args.lef}: {len(lef)} pins, blockages on {', '.join(sorted(blockages))}")
    layout, drawn, labels = gds_pins(args.gds, database["design"], args.layer_map)
    print(f"GDS {args.gds}: {len(layout)} pinned nets, {sum(len(v) for v in labels.values())} labels")
    print(f"Database: {len(database['pins'])} pins")

    # Outline and layers
    die = database["die"]
    check(abs(size[0] - (die[2] - die[0])) < 0.5 and abs(size[1] - (die[3] - die[1])) < 0.5,
          f"LEF size {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um equals the die")
    expected = set(args.blockage_layers)
    check(blockages == expected, f"LEF blockages on exactly {', '.join(sorted(expected))}"
          f" (found {', '.join(sorted(blockages)) or 'none'})")

    # Pin names
    lef_shapes = as_shapes(lef)
    odb_shapes = as_shapes(database["pins"])
    supplies = {name for name, shapes in odb_shapes.items()
                if any(shape[0] in args.strap_layers for shape in shapes)}
    gds_shapes = as_shapes(layout)
    for name in supplies:
        gds_shapes[name] = sorted(set(gds_shapes.get(name, [])) |
                                  {shape for shape in as_shapes(drawn).get(name, []) if shape[0] in args.strap_layers})
    missing = sorted(set(odb_shapes) - set(lef_shapes))
    extra = sorted(set(lef_shapes) - set(odb_shapes))
    check(not missing and not extra, f"LEF and database name the same {len(odb_shapes)} pins"
          f" ({len(missing)} missing{first(missing)}, {len(extra)} extra{first(extra)})")
    missing = sorted(set(odb_shapes) - set(gds_shapes))
    extra = sorted(set(gds_shapes) - set(odb_shapes))
    check(not missing and not extra, f"GDS and database name the same {len(odb_shapes)} pins"
          f" ({len(missing)} missing{first(missing)}, {len(extra)} extra{first(extra)})")

    # Shapes, pin by pin
    for other, shapes in (("GDS", gds_shapes), ("database", odb_shapes)):
        differ = []
        for name in sorted(set(lef_shapes) & set(shapes)):
            if lef_shapes[name] != shapes[name]:
                only = sorted(set(lef_shapes[name]) - set(shapes[name]))
                detail = f"{only[0][0]} {rect_text([v / 1000 for v in only[0][1:]])}" if only else "shape count"
                differ.append(f"{name} (LEF {detail})")
        compared = len(set(lef_shapes) & set(shapes))
        check(not differ, f"LEF pins keep the {other}'s layer and rectangle, {compared} pins"
              f" ({len(differ)} differ{first(differ)})")

    # Labels on every signal pin
    unlabelled = []
    for name, shapes in sorted(gds_shapes.items()):
        if name in supplies:
            continue
        inside = [label for label in labels.get(name, []) for shape in shapes
                  if label[0] == shape[0] and shape[1] <= label[1] <= shape[3] and shape[2] <= label[2] <= shape[4]]
        if not inside:
            unlabelled.append(name)
    check(not unlabelled, f"every signal pin of the GDS has its text label on its shape"
          f" ({len(unlabelled)} without{first(unlabelled)})")
    for name in sorted(supplies):
        layers = [shape[0] for shape in lef_shapes.get(name, [])]
        print(f"Supply pin {name}: {', '.join(f'{layers.count(layer)} straps on {layer}' for layer in sorted(set(layers)))}")
    finish("pins of the LEF, GDS and database agree")


def port_figures(path):
    """{(port, check, clock): value in ps} from a port timing file."""
    need(path)
    figures = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            port, kind, clock, value = line.split()
            figures[(port, kind, clock)] = float(value)
    return figures


def timing(args):
    """Hold the model's port timing at SS, used as a parent would use it, to the flat timing of the same ports."""
    model = port_figures(args.model)
    flat = port_figures(args.flat)
    print(f"Model {args.model}: {len(model)} port figures; flat {args.flat}: {len(flat)} port figures")
    check(bool(model), "the model times its ports")
    missing = sorted(" ".join(key) for key in set(flat) - set(model))
    extra = sorted(" ".join(key) for key in set(model) - set(flat))
    check(not missing and not extra, f"model and flat timing time the same {len(flat)} port checks and delays"
          f" ({len(missing)} missing from the model{first(missing)}, {len(extra)} not in the flat timing{first(extra)})")
    for scan in (False, True):
        margin = args.scan_margin if scan else args.margin
        for kind, name in (("setup", "setup"), ("hold", "hold"), ("delay", "clock-to-output delay")):
            keys = sorted(key for key in set(model) & set(flat)
                          if key[1] == kind and key[0].startswith(tuple(args.scan_ports)) == scan)
            if not keys:
                continue
            errors = sorted(((abs(model[key] - flat[key]), key) for key in keys), reverse=True)
            worst, key = errors[0]
            over = [f"{k[0]} ({model[k]:.1f} against {flat[k]:.1f} ps)" for error, k in errors if error > margin]
            ports = "scan ports" if scan else "other ports"
            check(not over, f"{name} of {len(keys)} {ports} within {margin:g} ps of flat timing, worst"
                  f" {worst:.2f} ps at {key[0]} ({len(over)} over{first(over)})")
    finish("model agrees with flat timing")


def finish(summary):
    if failures:
        print(f"FAIL  {len(failures)} checks failed")
        sys.exit(1)
    print(f"pass  {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("odb-pins", help="write the routed database's pins")
    command.add_argument("--database", required=True)
    command.add_argument("--strap-layers", nargs="+", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("pins", help="check the LEF's pins against the GDS and the database")
    command.add_argument("--lef", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--layer-map", required=True)
    command.add_argument("--odb-pins", required=True)
    command.add_argument("--strap-layers", nargs="+", required=True)
    command.add_argument("--blockage-layers", nargs="+", required=True)

    command = commands.add_parser("timing", help="check the SS model's port timing against flat timing")
    command.add_argument("--model", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--margin", type=float, required=True)
    command.add_argument("--scan-ports", nargs="+", required=True, help="name prefixes of the scan ports")
    command.add_argument("--scan-margin", type=float, required=True)

    args = parser.parse_args()
    {"odb-pins": odb_pins, "pins": pins, "timing": timing}[args.command](args)


if __name__ == "__main__":
    main()
