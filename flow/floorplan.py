#!/usr/bin/env python3
"""Write the floorplan scripts for ORFS on the fixed outline, with an area estimate from the synthesized netlist."""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# The macro pins are on M4, whose tracks place_macro snaps them to.
PIN_TRACK = 0.048
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def lef_sizes(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = 0
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and macro and pin != "clk":
                inputs[macro] += 1
    return sizes, inputs


def netlist_cells(path):
    counts = Counter()
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_$][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def write_if_changed(path, lines):
    text = "\n".join(lines) + "\n"
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    outline, estimate, plan, pins = settings["outline"], settings["estimate"], settings["plan"], settings["pins"]
    lef_dir = Path(args.platform) / "lef"
    sizes, macro_inputs = lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
                                    + [lef_dir / f"{plan['descriptor_macro']}.lef", lef_dir / f"{plan['ring_macro']}.lef"])

    counts = netlist_cells(args.netlist)
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {' '.join(missing)}")

    def area(name):
        width, height = sizes[name]
        return width * height

    macros = {name: count for name, count in counts.items() if name in (plan["descriptor_macro"], plan["ring_macro"])}
    if macros.get(plan["descriptor_macro"]) != 1 or macros.get(plan["ring_macro"]) != 2 * plan["rings_per_bank"]:
        sys.exit(f"floorplan: expected one {plan['descriptor_macro']} and {2 * plan['rings_per_bank']} {plan['ring_macro']}, found {macros}")

    # area estimate
    macro_area = sum(area(name) * count for name, count in macros.items())
    cell_area = sum(area(name) * count for name, count in counts.items() if name not in macros)
    scan_growth = 0.0
    flops = 0
    for name, count in counts.items():
        stem, _, flavour = name.partition("_ASAP7_75t_")
        if stem in estimate["scan_flops"]:
            flops += count
            scan_growth += (area(f"{estimate['scan_flops'][stem]}_ASAP7_75t_{flavour}") - area(name)) * count
    hold_inputs = sum(macro_inputs[name] * count for name, count in macros.items())
    hold_area = hold_inputs * estimate["hold_buffers_per_macro_input"] * area(estimate["hold_buffer"])
    placed_area = cell_area + scan_growth + hold_area + macro_area

    # outline
    core_width, core_height = outline["core_um"]
    if abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6 or abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
        sys.exit(f"floorplan: core {core_width} x {core_height} um is not on the site grid")
    margin = outline["core_margin_um"]
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    utilization = placed_area / (core_width * core_height)

    # bands from west to east
    descriptor_width, descriptor_height = sizes[plan["descriptor_macro"]]
    ring_width, ring_height = sizes[plan["ring_macro"]]
    ring_pitch = ring_width + plan["packer_column_um"]
    band_width = plan["rings_per_bank"] * ring_pitch
    west_width = core_width - band_width - plan["east_strip_um"]
    channel = core_height - 2 * ring_height
    if west_width < descriptor_width + plan["min_west_logic_um"]:
        sys.exit(f"floorplan: core {core_width:.2f} um wide leaves {west_width:.2f} um west of the ring band")
    if channel < plan["min_channel_um"]:
        sys.exit(f"floorplan: core {core_height:.2f} um high leaves a {channel:.2f} um channel between the ring banks")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    left, bottom = margin, margin
    top = margin + core_height
    halo = plan["macro_halo_um"]

    macro_lines = [
        "# Macro placement, written by flow/floorplan.py",
        "",
        "proc find_macro {master {slot {}}} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] ne $master} continue",
        "    if {$slot ne {} && ![regexp [format {g_slot\\\\?\\[%d\\\\?\\]} $slot] [$inst getName]]} continue",
        "    lappend found [$inst getName]",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"floorplan: expected one $master for slot '$slot', found [llength $found]\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "# descriptor SRAM in the north-west corner, pins east toward the fit windows",
        f"place_macro -macro_name [find_macro {plan['descriptor_macro']}] "
        f"-location {{{left:.3f} {snap_down(top - descriptor_height, PIN_TRACK):.3f}}} -orientation MY",
        "",
        "# staging rings against the north and south edges of the middle band, pins east into each packer column",
    ]
    for bank, y in (("north", snap_down(top - ring_height, PIN_TRACK)), ("south", snap(bottom, PIN_TRACK))):
        for column in range(plan["rings_per_bank"]):
            slot = column if bank == "north" else column + plan["rings_per_bank"]
            x = left + west_width + column * ring_pitch
            macro_lines.append(f"place_macro -macro_name [find_macro {plan['ring_macro']} {slot}] "
                               f"-location {{{x:.3f} {y:.3f}}} -orientation MY")
    macro_lines += [
        "",
        "# keep-outs, so that global placement leaves the halos empty as well",
        f"set halo [ord::microns_to_dbu {halo}]",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {![[$inst getMaster] isBlock]} continue",
        "  set box [$inst getBBox]",
        "  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \\",
        "    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]",
        "}",
    ]

    # Soft blockages hold the density of global placement only; detailed placement ignores them.
    macro_lines += ["", "# packer columns and their mouths at a lower density, for the fan-out of the ring pins"]
    depth = plan["channel_depth_um"]
    column = plan["packer_column_um"]
    for bank in ("north", "south"):
        for column_index in range(plan["rings_per_bank"]):
            east = left + west_width + column_index * ring_pitch + ring_width
            if bank == "north":
                face = top - ring_height
                boxes = [(east, face, east + column, top), (east - ring_width / 2, face - depth, east + column + ring_width / 2, face)]
            else:
                face = bottom + ring_height
                boxes = [(east, bottom, east + column, face), (east - ring_width / 2, face, east + column + ring_width / 2, face + depth)]
            for x0, y0, x1, y1 in boxes:
                macro_lines += [
                    f"set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu {x0:.3f}] [ord::microns_to_dbu {y0:.3f}] "
                    f"[ord::microns_to_dbu {x1:.3f}] [ord::microns_to_dbu {y1:.3f}]]",
                    f"$blockage setMaxDensity {100 * plan['channel_density']:.0f}",
                    "$blockage setSoft",
                ]
    write_if_changed(out / "macros.tcl", macro_lines)

    west_pin_top = core_height - descriptor_height - halo
    south_west_end = west_width
    pin_lines = [
        "# Pin edges by interface, written by flow/floorplan.py",
        f"set_io_pin_constraint -region left:{margin:.3f}-{margin + west_pin_top:.3f} -pin_names {{{' '.join(pins['west'])}}}",
        f"set_io_pin_constraint -region right:* -pin_names {{{' '.join(pins['east'])}}}",
        f"set_io_pin_constraint -region bottom:{margin:.3f}-{margin + south_west_end:.3f} -pin_names {{{' '.join(pins['south_west'])}}}",
        f"set_io_pin_constraint -region top:* -pin_names {{{' '.join(pins['north'])}}}",
    ]
    write_if_changed(out / "pins.tcl", pin_lines)

    settings_lines = [
        "# Fixed outline, written by flow/floorplan.py",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {left:.3f} {bottom:.3f} {left + core_width:.3f} {top:.3f}",
        f"export MACRO_PLACEMENT_TCL = {out / 'macros.tcl'}",
        f"export IO_CONSTRAINTS = {out / 'pins.tcl'}",
        f"export MACRO_ROWS_HALO_X = {halo}",
        f"export MACRO_ROWS_HALO_Y = {halo}",
        f"export FLOORPLAN_WEST_UM = {west_width:.3f}",
    ]
    write_if_changed(out / "floorplan.mk", settings_lines)

    summary = [
        f"cells                 {sum(c for n, c in counts.items() if n not in macros)}",
        f"flops to scan         {flops}",
        f"cell area             {cell_area:10.1f} um2",
        f"scan flop growth      {scan_growth:10.1f} um2",
        f"hold buffers          {hold_area:10.1f} um2 ({hold_inputs} macro inputs)",
        f"macros                {macro_area:10.1f} um2",
        f"core                  {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.1f} um2)",
        f"utilization           {utilization:.3f} (estimate)",
        f"west part             {west_width:.3f} um",
        f"ring band             {band_width:.3f} um, channel {channel:.3f} um",
        f"east strip            {plan['east_strip_um']:.3f} um",
    ]
    write_if_changed(out / "summary.txt", summary)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
