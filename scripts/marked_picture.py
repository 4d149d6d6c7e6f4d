#!/usr/bin/env python3
# =============================================================================
# marked_picture.py: picture of a layout with its added cells marked
# =============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    die = None
    cells = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None or not cells:
        sys.exit(f"marked_picture: {path} has no die area or no placed components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", required=True, help="layout the cells were added to")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, cells = read_def(args.def_path)
    start = {cell[0] for cell in read_def(args.start_def)[2]}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("marked")
    layers = {kind: layout.layer(index, 0) for index, kind in
              enumerate(["die", "macro", "cell", "change", "spare", "fill"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    counts = {"change": 0, "spare": 0, "fill": 0}
    missing = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            kind = "fill" if name not in start else None
        elif name in start:
            kind = "macro" if master.startswith("fakeram") else "cell"
        elif fnmatch.fnmatchcase(name, args.spares):
            kind = "spare"
        else:
            kind = "change"
        if kind is None:
            continue
        top.shapes(layers[kind]).insert(box)
        if kind in counts:
            counts[kind] += 1
    if missing:
        sys.exit(f"marked_picture: no LEF size for {sorted(missing)[:5]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "marked"
    # dither pattern 0 is solid and 1 hollow
    styles = {"die": ("#000000", 1, 1), "macro": ("#b8c2cc", 0, 1), "cell": ("#e4e8ec", 0, 0),
              "fill": ("#f2c14e", 0, 1), "spare": ("#1f6fd1", 0, 3), "change": ("#d62828", 0, 3)}
    for kind in ["die", "macro", "cell", "fill", "spare", "change"]:
        color, dither, frame = styles[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = dither
        properties.width = frame
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"marked_picture: {counts['change']} added cells of the change, {counts['spare']} spares, "
          f"{counts['fill']} new fill cells marked in {args.out}")


if __name__ == "__main__":
    main()
