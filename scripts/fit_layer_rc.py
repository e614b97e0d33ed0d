#!/usr/bin/env python3
"""Fit wire resistance and capacitance per unit length of M1-M7 to the extraction of a routed block.

Run under OpenROAD's Python: openroad -python -exit scripts/fit_layer_rc.py --odb FILE --spef FILE --out layer_rc.tcl
"""

import argparse
import os
import re
import sys
from pathlib import Path

import numpy
from openroad import Design, Tech

LAYERS = [f"M{index}" for index in range(1, 8)]
VIAS = [f"V{index}" for index in range(1, 8)]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def plain(name):
    return name.replace("\\", "")


def net_lengths(design):
    """Global-route wire per layer (um), vias per cut layer and routed length (um) of every routed net."""
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    if design.evalTclString("grt::have_routes") != "1":
        sys.exit("fit_layer_rc: FAIL, the database holds no global routes")
    names = [layer.getName() for layer in block.getTech().getLayers()]
    layer_index = [names.index(name) for name in LAYERS]
    via_index = [names.index(name) for name in VIAS]
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        found = design.evalTclString(f"grt::route_layer_lengths [[ord::get_db_block] findNet {{{net.getName()}}}]").split()
        values = numpy.array([float(value) for value in found])
        nets[plain(net.getName())] = (values[layer_index] / units, values[via_index], net.getWire().getLength() / units, net.getSigType())
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of each net."""
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                cap_unit = float(fields[1]) * scale[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                res_unit = float(fields[1]) * scale[fields[2].upper()]
            elif section == "map" and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = plain(fields[1])
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                current = names.get(fields[1], plain(fields[1]))
                nets[current] = [float(fields[2]) * cap_unit, 0.0]
                section = None
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0] in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "res" and len(fields) == 4:
                nets[current][1] += float(fields[3]) * res_unit
    return nets


def platform_rc(path):
    """The platform's set_layer_rc values, by layer or via."""
    values = {}
    for match in re.finditer(r"^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", Path(path).read_text(), re.M):
        name, resistance, capacitance = match.groups()
        values[name] = (float(resistance), float(capacitance) if capacitance else None)
    return values


def fit(lengths, targets, scale, fixed):
    """Least squares on the error relative to scale; columns in fixed keep their given value."""
    free = [column for column in range(lengths.shape[1]) if column not in fixed]
    offset = sum(lengths[:, column] * value for column, value in fixed.items()) if fixed else 0.0
    weights = 1.0 / scale
    solution, *_ = numpy.linalg.lstsq(lengths[:, free] * weights[:, None], (targets - offset) * weights, rcond=None)
    values = dict(fixed)
    values.update(zip(free, solution))
    return numpy.array([values[column] for column in range(lengths.shape[1])])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database (or DEF)")
    parser.add_argument("--spef", required=True, help="extraction, written here")
    parser.add_argument("--rules", default=str(PLATFORM / "rcx_patterns.rules"))
    parser.add_argument("--platform-rc", default=str(PLATFORM / "setRC.tcl"))
    parser.add_argument("--out", required=True, help="Tcl file of set_layer_rc commands")
    parser.add_argument("--min-length", type=float, default=20.0, help="um of routed wire for a net to count")
    parser.add_argument("--min-nets", type=int, default=100, help="fewest such nets to fit")
    parser.add_argument("--min-share", type=float, default=0.005, help="share of the wire a layer needs to be fitted")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    tech = Tech()
    design = Design(tech)
    if args.odb.endswith(".def"):
        tech.readLef(str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for lef in sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
            tech.readLef(str(lef))
        design.readDef(args.odb)
    else:
        design.readDb(args.odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    routed = sum(1 for net in block.getNets() if net.getWire() is not None and net.getWire().getLength() > args.min_length * units)
    if routed < args.min_nets:
        sys.exit(f"fit_layer_rc: FAIL, {routed} routed nets over {args.min_length:g} um in {args.odb}, too few to fit")

    # The fit is made on the global routes, because the table serves the flow's estimates.
    nets = net_lengths(design)
    long_nets = sorted(name for name, (_, _, length, _) in nets.items() if length > args.min_length)

    # extraction, from the SPEF's directory because it leaves a .totCap file behind
    spef = Path(args.spef).resolve()
    spef.parent.mkdir(parents=True, exist_ok=True)
    rules = Path(args.rules).resolve()
    os.chdir(spef.parent)
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
    design.evalTclString(f"write_spef {spef}")
    extracted = read_spef(spef)
    missing = [name for name in long_nets if name not in extracted]
    if missing:
        sys.exit(f"fit_layer_rc: FAIL, {len(missing)} routed nets have no parasitics in {spef}, first {missing[0]}")

    lengths = numpy.array([nets[name][0] for name in long_nets])
    vias = numpy.array([nets[name][1] for name in long_nets])
    capacitance = numpy.array([extracted[name][0] for name in long_nets])
    resistance = numpy.array([extracted[name][1] for name in long_nets])

    # Layers with too little wire keep the platform's value, because their fit would be noise.
    platform = platform_rc(args.platform_rc)
    share = lengths.sum(axis=0) / lengths.sum()
    sparse = [column for column, value in enumerate(share) if value < args.min_share]
    cap_per_um = fit(lengths, capacitance, capacitance, {column: platform[LAYERS[column]][1] for column in sparse})

    # Vias keep the platform's resistance, so only the wire's share of the extracted resistance is fitted.
    via_resistance = vias @ numpy.array([platform[name][0] for name in VIAS])
    res_per_um = fit(lengths, resistance - via_resistance, resistance, {column: platform[LAYERS[column]][0] for column in sparse})
    bad = [LAYERS[column] for column in range(len(LAYERS))
           if not (cap_per_um[column] > 0 and res_per_um[column] > 0 and numpy.isfinite(cap_per_um[column] + res_per_um[column]))]
    if bad:
        sys.exit(f"fit_layer_rc: FAIL, no positive fit on {' '.join(bad)}")

    # fit quality on wire capacitance
    error = numpy.abs(lengths @ cap_per_um / capacitance - 1)
    print(f"fit_layer_rc: {len(long_nets)} nets over {args.min_length:g} um, capacitance error median "
          f"{100 * numpy.median(error):.1f}%, 95th percentile {100 * numpy.percentile(error, 95):.1f}%")

    # signal and clock averages, weighted by each kind's own wire
    averages = {}
    for kind in ("SIGNAL", "CLOCK"):
        wire = sum((nets[name][0] for name in long_nets if nets[name][3] == kind), numpy.zeros(len(LAYERS)))
        if wire.sum() > 0:
            averages[kind.lower()] = (wire @ res_per_um / wire.sum(), wire @ cap_per_um / wire.sum())

    lines = [f"# Layer RC fitted by scripts/fit_layer_rc.py to the extraction of {args.odb}",
             f"# {len(long_nets)} routed nets over {args.min_length:g} um, values in kohm/um and fF/um"]
    for column, layer in enumerate(LAYERS):
        note = f"  ;# platform value, {100 * share[column]:.2f}% of the wire" if column in sparse else ""
        lines.append(f"set_layer_rc -layer {layer} -resistance {res_per_um[column]:.5e} -capacitance {cap_per_um[column]:.5e}{note}")
    lines.append("")
    lines.append("# the rest as the platform has it")
    for name, (resistance_value, capacitance_value) in platform.items():
        if name not in LAYERS:
            kind = "via" if name.startswith("V") else "layer"
            cap_text = f" -capacitance {capacitance_value:.5e}" if capacitance_value is not None else ""
            lines.append(f"set_layer_rc -{kind} {name} -resistance {resistance_value:.5e}{cap_text}")
    lines.append("")
    for kind, (resistance_value, capacitance_value) in averages.items():
        lines.append(f"set_wire_rc -{kind} -resistance {resistance_value:.5e} -capacitance {capacitance_value:.5e}")
    out.write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("set_layer_rc -layer"):
            print(f"fit_layer_rc: {line}")
    print(f"fit_layer_rc: wrote {out}")


if __name__ == "__main__":
    main()
