#!/usr/bin/env python3
"""Metal revision layer record"""

import argparse
import re
import sys
from collections import defaultdict


def layer_rank(layer):
    """Height of a routing or cut layer: M5 is 5, V5 (M5 to M6) is 5.5."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return None
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0.0)


def read_lef_vias(lef_file):
    vias = {}
    name = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("V"):
                vias[name] = words[1]
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return vias


def sections(def_file):
    """Yield (section, statement) for every statement of COMPONENTS, VIAS, NETS and SPECIALNETS."""
    section = None
    statement = []
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def parse_points(words, start):
    """Read one routing statement from words[start]; return its shapes and where it ends."""
    layer = words[start]
    shapes = []
    last = None
    index = start + 1
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                a, b = sorted([last, (x, y)])
                if a != b:
                    shapes.append(("wire", layer, a, b))
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:end])
            shapes.append(("rect", layer, (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)))
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif re.fullmatch(r"-?\d+", word) and last is None:
            index += 1
        else:
            shapes.append(("via", word, last))
            index += 1
    return shapes, index


def read_def(def_file):
    components = {}
    via_layers = {}
    nets = {}
    special = []
    for section, words in sections(def_file):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (status, words[at + 2], words[at + 3], words[at + 5])
            components[name] = (master, place)
        elif section == "VIAS":
            if "LAYERS" in words:
                at = words.index("LAYERS")
                via_layers[words[1]] = words[at + 2]
            else:
                cuts = [word for word in words if re.fullmatch(r"V\d+", word)]
                if cuts:
                    via_layers[words[1]] = cuts[0]
        elif section == "NETS":
            name = words[1]
            pins = set()
            shapes = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                pins.add(" ".join(words[index + 1:end]))
                index = end + 1
            while index < len(words):
                if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
                    found, index = parse_points(words, index + 1)
                    shapes.extend(found)
                else:
                    index += 1
            nets[name] = (pins, shapes)
        elif section == "SPECIALNETS":
            special.append(" ".join(words))
    return components, via_layers, nets, special


def shape_layer(shape, via_layers):
    if shape[0] == "via":
        return via_layers.get(shape[1], shape[1])
    return shape[1]


def shape_length(shape):
    if shape[0] != "wire":
        return 0
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return abs(x2 - x1) + abs(y2 - y1)


def main():
    parser = argparse.ArgumentParser(description="Record the layers that changed between two routed DEFs")
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("revision", help="the revision's final DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut layer of each via")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--figures", required=True, help="figure list to write")
    parser.add_argument("--top-layer", default=None, help="list the wires and vias that changed above this layer")
    parser.add_argument("--fail-above", action="store_true", help="fail if any wire or via above --top-layer changed")
    parser.add_argument("--dbu", type=int, default=1000, help="DEF units per micron")
    args = parser.parse_args()

    print(f"metal layers: reading {args.base}")
    base_components, base_vias, base_nets, base_special = read_def(args.base)
    print(f"metal layers: reading {args.revision}")
    components, vias, nets, special = read_def(args.revision)
    via_layers = read_lef_vias(args.lef)
    via_layers.update(base_vias)
    via_layers.update(vias)
    if not base_nets or not nets or not base_components or not components:
        sys.exit("metal layers: FAIL, a DEF has no COMPONENTS or NETS section")

    # Cells, fill included
    cells_changed = []
    for name in sorted(set(base_components) | set(components)):
        if base_components.get(name) != components.get(name):
            cells_changed.append((name, base_components.get(name), components.get(name)))

    # Connections and wires of each net
    added = defaultdict(int)
    removed = defaultdict(int)
    length_added = defaultdict(int)
    length_removed = defaultdict(int)
    layer_nets = defaultdict(set)
    connected = []
    rerouted = []
    for name in sorted(set(base_nets) | set(nets)):
        base_pins, base_shapes = base_nets.get(name, (set(), []))
        pins, shapes = nets.get(name, (set(), []))
        if base_pins != pins:
            connected.append(name)
        old = defaultdict(int)
        new = defaultdict(int)
        for shape in base_shapes:
            old[shape] += 1
        for shape in shapes:
            new[shape] += 1
        if old == new:
            continue
        rerouted.append(name)
        for shape in set(old) | set(new):
            difference = new[shape] - old[shape]
            if difference == 0:
                continue
            layer = shape_layer(shape, via_layers)
            layer_nets[layer].add(name)
            if difference > 0:
                added[layer] += difference
                length_added[layer] += difference * shape_length(shape)
            else:
                removed[layer] -= difference
                length_removed[layer] -= difference * shape_length(shape)

    # Spare cells whose pins moved to other nets
    def pin_nets(net_table):
        table = {}
        for net_name, (pins, _) in net_table.items():
            for pin in pins:
                table[pin] = net_name
        return table

    base_pin_nets = pin_nets(base_nets)
    pin_table = pin_nets(nets)
    spares = sorted({pin.split()[0] for pin in set(base_pin_nets) | set(pin_table)
                     if pin.startswith("spare_") and base_pin_nets.get(pin) != pin_table.get(pin)})
    moved_by_router = [name for name in rerouted if name not in connected]

    layers = sorted(set(added) | set(removed), key=lambda layer: (layer_rank(layer) or 99, layer))
    top_rank = layer_rank(args.top_layer) if args.top_layer else None
    above = [layer for layer in layers if top_rank is not None and (layer_rank(layer) or 99) > top_rank]
    special_changed = base_special != special

    um = float(args.dbu)
    lines = [
        f"# Layer record written by eco/metal_layers.py from {args.base} and {args.revision}",
        "",
        f"{'layer':<6} {'removed':>8} {'added':>8} {'um removed':>11} {'um added':>9} {'nets':>5}",
    ]
    for layer in layers:
        lines.append(f"{layer:<6} {removed[layer]:>8} {added[layer]:>8} {length_removed[layer] / um:>11.2f} "
                     f"{length_added[layer] / um:>9.2f} {len(layer_nets[layer]):>5}")
    lines += [
        "",
        f"Cells added, removed, moved or resized, fill included: {len(cells_changed)}",
        f"Special nets changed: {'yes' if special_changed else 'no'}",
        f"Layers changed above {args.top_layer}: {' '.join(above) if above else 'none'}" if args.top_layer else "",
        f"Nets changed above {args.top_layer}: {' '.join(sorted(set().union(*(layer_nets[layer] for layer in above)))) or 'none'}"
        if args.top_layer else "",
        f"Spare cells used: {len(spares)}",
        f"Nets with new connections: {len(connected)}",
        f"Nets with changed wires: {len(rerouted)}, of which {len(moved_by_router)} only moved by the router",
        "",
        "Spare cells used:",
    ]
    lines += [f"  {name}" for name in spares]
    lines += ["", "Nets with new connections:"]
    lines += [f"  {name}" for name in connected]
    lines += ["", "Nets moved by the router without a new connection, with their changed layers:"]
    for name in moved_by_router:
        changed = sorted({layer for layer in layers if name in layer_nets[layer]}, key=lambda layer: layer_rank(layer) or 99)
        lines.append(f"  {name} {' '.join(changed)}")
    if cells_changed:
        lines += ["", "Cells changed:"]
        lines += [f"  {name} {before} -> {after}" for name, before, after in cells_changed[:50]]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    figures = {
        "spare_cells_used": len(spares),
        "nets_connected": len(connected),
        "nets_rerouted": len(rerouted),
        "nets_moved_by_router": len(moved_by_router),
        "cells_changed": len(cells_changed),
        "layers_changed": " ".join(layers) if layers else "none",
        "top_layer_changed": layers[-1] if layers else "none",
        "layers_changed_above_top": " ".join(above) if above else "none",
    }
    with open(args.figures, "w") as handle:
        handle.write(f"# Figures written by eco/metal_layers.py from {args.base} and {args.revision}\n")
        for key, value in figures.items():
            handle.write(f"{key} {value}\n")

    print("\n".join(lines[2:3 + len(layers)]))
    print(f"metal layers: {len(spares)} spare cells used, {len(connected)} nets with new connections, "
          f"{len(rerouted)} with changed wires ({len(moved_by_router)} moved by the router), report {args.report}")
    failed = []
    if cells_changed:
        failed.append(f"{len(cells_changed)} cells added, removed, moved or resized, first {cells_changed[0][0]}")
    if special_changed:
        failed.append("the supply wiring changed")
    if above and args.fail_above:
        failed.append(f"wires or vias changed above {args.top_layer}: {' '.join(above)}")
    if failed:
        for reason in failed:
            print(f"metal layers: FAIL, {reason}")
        sys.exit(1)
    if above:
        print(f"metal layers: wires or vias changed above {args.top_layer}: {' '.join(above)}")
    print("metal layers: PASS, cells and supply wiring unchanged")


if __name__ == "__main__":
    main()
