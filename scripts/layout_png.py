#!/usr/bin/env python3
"""Small PNG of a placed database, cells coloured by unit, for the README and runs/."""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Unit by instance name prefix, with its colour
UNITS = [
    ("issue_queue", 0xd04040),
    ("load_queue", 0x3070d0),
    ("predictor", 0x30a050),
    ("regs", 0xc08020),
    ("reg_port", 0xc08020),
    ("dispatch", 0x8040b0),
]
OTHER = 0x909090
MACRO = 0x404040
# Cells named by --mark, drawn 2 um larger so that a single cell shows at this scale
MARK = 0xe000e0
MARK_GROW_UM = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="regular expression of instance names to mark")
    args = parser.parse_args()
    mark = re.compile(args.mark) if args.mark else None

    with tempfile.TemporaryDirectory() as folder:
        dump = pathlib.Path(folder) / "boxes.txt"
        script = pathlib.Path(__file__).with_name("layout_dump.tcl")
        env = dict(os.environ, ODB=args.odb, DUMP=str(dump))
        done = subprocess.run(["openroad", "-exit", "-no_init", str(script)], env=env,
                              capture_output=True, text=True)
        if done.returncode or not dump.exists():
            sys.exit(f"layout_png: openroad failed on {args.odb}\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
        lines = dump.read_text().splitlines()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {}
    for number, (_, colour) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", 0)]):
        layers[colour if number < len(UNITS) + 2 else "die"] = layout.layer(number + 1, 0)
    layers[MARK] = layout.layer(len(UNITS) + 4, 0)
    marked = 0

    counted = 0
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die = db.Region(db.Box(db.DBox(*map(float, fields[1:5])).to_itype(layout.dbu)))
            frame = die - die.sized(-500)
            top.shapes(layers["die"]).insert(frame)
            continue
        if len(fields) != 6:
            sys.exit(f"layout_png: unparsed line {line!r}")
        kind, name = fields[0], fields[1].replace("\\", "")
        box = db.DBox(*map(float, fields[2:6]))
        if kind == "macro":
            colour = MACRO
        elif mark and mark.search(name):
            colour = MARK
            box = box.enlarged(MARK_GROW_UM, MARK_GROW_UM)
            marked += 1
        else:
            colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        top.shapes(layers[colour]).insert(box)
        counted += 1
    if counted == 0:
        sys.exit(f"layout_png: no instances in {args.odb}")
    if mark and marked == 0:
        sys.exit(f"layout_png: no instance matches {args.mark}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for colour, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        if colour == "die":
            node.fill_color = 0x000000
            node.frame_color = 0x000000
            node.dither_pattern = 0
        else:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"layout_png: {args.png}, {counted} instances ({marked} marked), {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
