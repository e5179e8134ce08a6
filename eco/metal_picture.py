"""Metal revision picture"""

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_layers import read_def  # noqa: E402

# Drawing order and colors, from the back to the front
KINDS = [
    ("core", 0xF4F4F4),
    ("cell", 0xD8DEE8),
    ("macro", 0xF0D8A8),
    ("spare", 0x9AB89A),
    ("M2", 0x4A7FD0),
    ("M3", 0x30A060),
    ("M4", 0xD08020),
    ("M5", 0x9040B0),
    ("upper", 0x202020),
    ("used", 0xE02020),
]


def macro_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        with open(lef_file) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells and wires of the metal revision")
    parser.add_argument("def_file", help="the revision's final DEF")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--record", required=True, help="layer record of eco/metal_layers.py, which lists the cells and nets")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    sections = {}
    heading = None
    with open(args.record) as handle:
        for line in handle:
            if line.startswith("  ") and heading:
                sections.setdefault(heading, set()).add(line.split()[0])
            else:
                heading = line.strip().rstrip(":") if line.strip().endswith(":") else None
    used_cells = sections.get("Spare cells used", set())
    wanted_nets = sections.get("Nets with new connections", set())
    if not used_cells or not wanted_nets:
        sys.exit(f"metal picture: FAIL, {args.record} lists no spare cells or no nets")
    print(f"metal picture: {len(used_cells)} spare cells and {len(wanted_nets)} nets from {args.def_file}")
    components, _, nets, _ = read_def(args.def_file)
    missing = sorted(wanted_nets - set(nets)) + sorted(used_cells - set(components))
    if missing:
        sys.exit(f"metal picture: FAIL, {len(missing)} names not in {args.def_file}, first {missing[0]}")
    sizes = macro_sizes(args.lef_files)

    picture = db.Layout()
    picture.dbu = 1.0 / args.dbu
    cell = picture.create_cell("metal")
    layers = {name: picture.layer(index, 0) for index, (name, _) in enumerate(KINDS)}

    # Cell outlines, by kind
    corners = [[], []]
    upright = {"N", "S", "FN", "FS"}
    for name, (master, place) in components.items():
        if place is None or master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = (round(size * args.dbu) for size in sizes[master])
        if place[3] not in upright:
            width, height = height, width
        x, y = int(place[1]), int(place[2])
        corners[0].append(x)
        corners[1].append(y)
        if name in used_cells:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "cell"
        box = db.Box(x, y, x + width, y + height)
        cell.shapes(layers[kind]).insert(box.enlarged(400) if kind == "used" else box)
    cell.shapes(layers["core"]).insert(db.Box(min(corners[0]), min(corners[1]), max(corners[0]), max(corners[1])))

    # Wires of the changed nets, widened so that they show at this scale
    for name in wanted_nets:
        for shape in nets[name][1]:
            if shape[0] != "wire":
                continue
            layer = shape[1] if shape[1] in layers else "upper"
            (x1, y1), (x2, y2) = shape[2], shape[3]
            cell.shapes(layers[layer]).insert(db.Box(x1, y1, x2, y2).enlarged(150))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    for index, (name, color) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png_file, 900, 720)

    # Name this script in a tEXt chunk after the header
    with open(args.png_file, "rb") as png:
        data = png.read()
    text = b"Software\0eco/metal_picture.py"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
    header_end = 8 + 4 + 4 + 13 + 4
    with open(args.png_file, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])
    print(f"metal picture: wrote {args.png_file}")


if __name__ == "__main__":
    main()
