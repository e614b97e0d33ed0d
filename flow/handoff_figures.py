#!/usr/bin/env python3
"""Figures of the hand-off views to set beside the final database and sign-off: outline and pin
edges of the abstract, clock-to-output of a few ports, netlist cells and SPEF nets."""

import argparse
import fnmatch
import re
import tomllib
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def lef_pins(path):
    size = None
    pins = {}
    pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[pin].append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
    return size, pins


def edge(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def interpolate(index, values, load):
    position = min(max(bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def clock_to_output(path, ports, load):
    text = Path(path).read_text()
    found = {}
    for port in ports:
        start = text.find(f'pin("{port}")')
        if start < 0:
            found[port] = None
            continue
        block = text[start:text.find("pin(", start + 5)]
        arcs = {}
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block)
            if match:
                index = [float(value) for value in match.group(1).split(",")]
                values = [float(value) for value in match.group(2).split(",")]
                arcs[kind] = interpolate(index, values, load)
        related = re.search(r'related_pin\s*:\s*"(\w+)"', block)
        found[port] = (related.group(1) if related else "?", arcs)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--design", default="ampdu_aggregator")
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--ports", nargs="+", default=["phy_lane_valid[0]", "phy_len_valid", "mac_req_ready", "reg_ack", "scan_out[0]"])
    parser.add_argument("--load", type=float, default=5.0, help="fF, as the SDC sets on every output")
    args = parser.parse_args()
    handoff = Path(args.handoff)

    # abstract: outline, and every signal pin on its edge and layer
    (width, height), pins = lef_pins(handoff / f"{args.design}.lef")
    print(f"lef: size {width:.3f} x {height:.3f} um, {len(pins)} pins")
    rules = tomllib.loads(Path(args.settings).read_text())["pins"]
    expected = {}
    for side, patterns in rules.items():
        for pattern in patterns:
            expected[pattern] = "south" if side == "south_west" else side
    counts = Counter()
    wrong = []
    supply = defaultdict(Counter)
    south_x = []
    for name, shapes in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            for layer, _, _ in shapes:
                supply[name][layer] += 1
            continue
        layer, x, y = shapes[0]
        side = edge(x, y, width, height)
        want = next((value for pattern, value in expected.items() if fnmatch.fnmatchcase(name, pattern)), None)
        counts[side, layer] += 1
        if side == "south":
            south_x.append(x)
        if want != side or EDGE_LAYERS[side] != layer:
            wrong.append(f"{name} on the {side} edge ({layer}), expected {want} ({EDGE_LAYERS.get(want)})")
    for (side, layer), count in sorted(counts.items()):
        print(f"lef: {count} pins on the {side} edge, {layer}")
    if south_x:
        print(f"lef: south pins from x {min(south_x):.3f} to {max(south_x):.3f} um")
    for name, layers in supply.items():
        print(f"lef: {name} shapes by layer {dict(layers)}")
    print(f"lef: {len(wrong)} pins off their edge or layer")
    for line in wrong[:20]:
        print(f"lef:   {line}")

    # timing views: clock-to-output at the SDC's load
    for corner in ("slow", "fast"):
        for port, arc in clock_to_output(handoff / f"{args.design}_{corner}.lib", args.ports, args.load).items():
            if arc is None:
                print(f"lib {corner}: {port} not found")
                continue
            related, arcs = arc
            values = ", ".join(f"{kind} {value:.1f}" for kind, value in arcs.items())
            print(f"lib {corner}: {port} from {related} at {args.load:g} fF: {values} ps")

    # netlist and parasitics
    cells = Counter()
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_$][\w$]*)\s*\(")
    with open(handoff / f"{args.design}.v") as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] += 1
    macros = sum(count for name, count in cells.items() if name.startswith("fakeram"))
    print(f"netlist: {sum(cells.values())} cells, {macros} of them SRAM macros")
    for corner in ("slow", "fast"):
        nets = 0
        with open(handoff / f"{args.design}_{corner}.spef") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
        print(f"spef {corner}: {nets} nets")


if __name__ == "__main__":
    main()
