#!/usr/bin/env python3
"""Layout picture of a placed or routed database."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

RENDER = """
import pya
lefs = LEFS.split(",")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
view = pya.LayoutView()
view.load_layout(DEF, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(OUT, int(WIDTH), int(HEIGHT))
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block in the layout")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"] + sorted(
        path for path in platform.glob("*.lef") if "tech" not in path.name) + [Path(lef).resolve() for lef in args.lef]

    with tempfile.TemporaryDirectory() as folder:
        # write the DEF
        def_file = Path(folder) / "layout.def"
        script = Path(folder) / "def.tcl"
        script.write_text(f"read_db {args.odb}\nwrite_def {def_file}\nexit\n")
        print(f"layout_image: writing {def_file.name} from {args.odb}")
        subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True, capture_output=True)

        # render it at the die's aspect ratio
        die = next(line for line in def_file.read_text().splitlines() if line.startswith("DIEAREA"))
        numbers = [int(word) for word in die.replace("(", " ").replace(")", " ").split()[1:-1]]
        height = max(1, round(args.width * (numbers[3] - numbers[1]) / (numbers[2] - numbers[0])))
        render = Path(folder) / "render.py"
        render.write_text(RENDER)
        command = ["klayout", "-zz", "-rd", f"DEF={def_file}", "-rd", f"OUT={args.png}",
                   "-rd", f"LEFS={','.join(str(path) for path in lefs)}",
                   "-rd", f"WIDTH={args.width}", "-rd", f"HEIGHT={height}", "-r", str(render)]
        subprocess.run(command, check=True)
    if not Path(args.png).is_file():
        sys.exit(f"layout_image: {args.png} was not written")
    print(f"layout_image: wrote {args.png}")


if __name__ == "__main__":
    main()
