"""Placed layout picture."""

import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Drawing order and colors, from the back to the front
KINDS = [
    ("core", 0xF4F4F4),
    ("cell", 0x6A9BD8),
    ("flop", 0x2E5E9E),
    ("tap", 0xB0B0B0),
    ("macro", 0xE0A040),
    ("keepout", 0xD03030),
    ("pin", 0x20A020),
]


def classify(master):
    if "_ASAP7_" not in master and not master.startswith("fakeram"):
        return None
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    return "cell"


def macro_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        with open(lef_file) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def name_generator(png_file):
    """Add a tEXt chunk after the header that names this script."""
    with open(png_file, "rb") as png:
        data = png.read()
    text = b"Software\0flow/scripts/layout_image.py"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
    header_end = 8 + 4 + 4 + 13 + 4
    with open(png_file, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


def main():
    def_file, png_file, *lef_files = sys.argv[1:]
    print(f"Drawing {def_file} into {png_file}")

    # Read the placed design
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_cell_outlines = True
    config.produce_special_routing = False
    config.produce_regular_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_pins = True
    config.produce_blockages = True
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # Copy outlines into one layer per kind
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("place")
    layers = {name: picture.layer(index, 0) for index, (name, _) in enumerate(KINDS)}
    cell.shapes(layers["core"]).insert(top.bbox())
    sizes = macro_sizes(lef_files)
    counts = {}
    for inst in top.each_inst():
        kind = classify(inst.cell.name)
        if kind is None:
            continue
        counts[kind] = counts.get(kind, 0) + 1
        width, height = sizes[inst.cell.name]
        outline = db.DBox(0, 0, width, height).to_itype(source.dbu)
        cell.shapes(layers[kind]).insert(outline.transformed(inst.trans))
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name.endswith(".PIN") and not name.startswith(("M8", "M9")):
            kind = "pin"
        elif "BLK" in name.upper() or "BLOCKAGE" in name.upper():
            kind = "keepout"
        else:
            continue
        for shape in top.shapes(index).each():
            cell.shapes(layers[kind]).insert(shape.bbox().enlarged(300 if kind == "pin" else 0))
    print("Drew " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Render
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
    view.save_image(png_file, 900, 720)
    name_generator(png_file)


if __name__ == "__main__":
    main()
