#!/usr/bin/env python3
"""Per-net error of the global-route capacitance estimate against extraction, broken down by net.

Run under OpenROAD's Python: openroad -python -exit scripts/rc_breakdown.py --odb FILE --table FILE --spef FILE --out FILE
"""

import argparse
import sys
from pathlib import Path

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fit_layer_rc import LAYERS, PLATFORM, VIAS, fit, net_lengths, plain, platform_rc, read_spef

SCAN_FLOP_PREFIX = "SDFH"
SCAN_ENABLE_PIN = "SE"


def fail(message):
    sys.exit(f"rc_breakdown: FAIL, {message}")


def read_table(path, min_length):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path} line {number} is not 'net length estimated extracted'")
        length, estimated, extracted = map(float, fields[1:])
        if length > min_length:
            rows[fields[0]] = (length, estimated, extracted)
    return rows


def coupling_shares(path, wanted):
    """Coupling share of each wanted net's *CAP section (lines with two nodes are coupling)."""
    names = {}
    shares = {}
    section = None
    current = None
    ground = coupling = 0.0

    def close():
        if current in wanted:
            total = ground + coupling
            shares[current] = coupling / total if total > 0 else 0.0

    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section == "map" and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = plain(fields[1])
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                close()
                current = names.get(fields[1], plain(fields[1]))
                ground = coupling = 0.0
                section = None
            elif fields[0] == "*CAP":
                section = "cap"
            elif fields[0].startswith("*") and not fields[0][1:2].isdigit():
                section = None
            elif section == "cap" and len(fields) == 3:
                ground += float(fields[2])
            elif section == "cap" and len(fields) == 4:
                coupling += float(fields[3])
    close()
    return shares


class RoutedWire:
    """Decodes dbWire paths into wire per layer, vias per cut layer and wire per density tile."""

    def __init__(self, block, tile_um):
        self.units = block.getDbUnitsPerMicron()
        self.tile = int(round(tile_um * self.units))
        die = block.getDieArea()
        self.origin = (die.xMin(), die.yMin())
        self.tiles = {}
        decoder = odb.dbWireDecoder
        self.path_codes = {decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE}
        self.via_codes = {decoder.TECH_VIA, decoder.VIA}

    def tile_of(self, x, y):
        return ((x - self.origin[0]) // self.tile, (y - self.origin[1]) // self.tile)

    def add_to_tiles(self, start, end):
        # Wire is split at tile edges, so a long segment counts in every tile that it crosses.
        axis = 0 if start[1] == end[1] else 1
        low, high = sorted((start[axis], end[axis]))
        fixed = start[1 - axis]
        first = (low - self.origin[axis]) // self.tile
        last = (high - self.origin[axis]) // self.tile
        for index in range(first, last + 1):
            edge = self.origin[axis] + index * self.tile
            overlap = min(high, edge + self.tile) - max(low, edge)
            if overlap <= 0:
                continue
            other = (fixed - self.origin[1 - axis]) // self.tile
            key = (index, other) if axis == 0 else (other, index)
            self.tiles[key] = self.tiles.get(key, 0) + overlap

    def decode(self, wire):
        decoder = odb.dbWireDecoder
        wire_um = numpy.zeros(len(LAYERS))
        vias = numpy.zeros(len(VIAS))
        other_um = 0.0
        reader = decoder()
        reader.begin(wire)
        previous = None
        while True:
            code = reader.next()
            if code == decoder.END_DECODE:
                break
            if code in self.path_codes:
                previous = None
            elif code in (decoder.POINT, decoder.POINT_EXT):
                point = reader.getPoint() if code == decoder.POINT else reader.getPoint_ext()
                here = (point[0], point[1], reader.getLayer().getName())
                if previous is not None and previous[2] == here[2]:
                    length = abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                    if here[2] in LAYERS:
                        wire_um[LAYERS.index(here[2])] += length / self.units
                    else:
                        other_um += length / self.units
                    if length:
                        self.add_to_tiles(previous, here)
                previous = here
            elif code in self.via_codes:
                via = reader.getTechVia() if code == decoder.TECH_VIA else reader.getVia()
                cut = "V" + via.getBottomLayer().getName()[1:]
                if cut in VIAS:
                    vias[VIAS.index(cut)] += 1
                if previous is not None:
                    previous = (previous[0], previous[1], reader.getLayer().getName())
        return wire_um, vias, other_um


def pin_centre(net):
    points = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not points:
        return None
    return (sum(box.xCenter() for box in points) // len(points), sum(box.yCenter() for box in points) // len(points))


def loads(net):
    """Cell input pins and output ports of the net."""
    pins = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("INPUT", "INOUT")]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
    return pins, len(pins) + len(ports)


def percent(value, signed=False):
    return "-" if value is None else (f"{100 * value:+.1f}%" if signed else f"{100 * value:.1f}%")


def ratio(numerator, denominator, digits=2):
    return f"{numerator / denominator:.{digits}f}" if denominator > 0 else "-"


def statistics_of(errors):
    if len(errors) == 0:
        return None, None, None, None
    absolute = numpy.abs(errors)
    return numpy.median(errors), numpy.median(absolute), numpy.percentile(absolute, 95), absolute.mean()


def table_text(headers, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in headers + [None] + rows + [None]:
        lines.append(rule if row is None else "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    return lines


def refit(lengths, capacitance, platform, min_share, absolute=False):
    """Least-squares table as fit_layer_rc has it, or its least-absolute form by reweighting."""
    share = lengths.sum(axis=0) / lengths.sum()
    fixed = {column: platform[LAYERS[column]][1] for column, value in enumerate(share) if value < min_share}
    values = fit(lengths, capacitance, capacitance, fixed)
    if absolute:
        # Weights of 1/|relative error| turn the squared error into the absolute one; the floor keeps
        # nets that the table already meets from taking all the weight.
        for _ in range(200):
            error = numpy.abs(lengths @ values / capacitance - 1)
            update = fit(lengths, capacitance, capacitance * numpy.sqrt(numpy.maximum(error, 1e-6)), fixed)
            change = numpy.abs(update - values).max()
            values = update
            if change < 1e-9:
                break
    return values, set(fixed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database that holds its global routes")
    parser.add_argument("--table", required=True, help="per-net table written by rc_correlation.py")
    parser.add_argument("--spef", required=True, help="extraction that the table was judged against")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tile", type=float, default=15.0, help="um, side of the density tiles")
    parser.add_argument("--platform-rc", default=str(PLATFORM / "setRC.tcl"))
    parser.add_argument("--min-share", type=float, default=0.005, help="share of the wire a layer needs to be refitted")
    args = parser.parse_args()

    for option in ("odb", "table", "spef", "platform_rc"):
        if not Path(getattr(args, option)).is_file():
            fail(f"no {option.replace('_', '-')} file {getattr(args, option)}")
    table = read_table(Path(args.table), args.min_length)
    if not table:
        fail(f"no nets over {args.min_length:g} um in {args.table}")

    # database and global routes
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    by_name = {plain(net.getName()): net for net in block.getNets()}
    missing = sorted(name for name in table if name not in by_name)
    if missing:
        fail(f"{len(missing)} of the table's nets are not in {args.odb}, first {missing[0]}")
    unrouted = sorted(name for name in table if by_name[name].getWire() is None)
    if unrouted:
        fail(f"{len(unrouted)} of the table's nets have no routed wire in {args.odb}, first {unrouted[0]}")
    # table from this database, lengths to the nanometre
    units = block.getDbUnitsPerMicron()
    for name, (length, _, _) in table.items():
        if abs(by_name[name].getWire().getLength() / units - length) > 0.0015:
            fail(f"net {name} has {by_name[name].getWire().getLength() / units:.3f} um of routed wire in {args.odb} "
                 f"but {length:.3f} um in the table, so the table was written from another database")
    if design.evalTclString("grt::have_routes") != "1":
        fail(f"{args.odb} holds no global routes")
    global_routes = net_lengths(design)

    # extraction
    extracted = read_spef(args.spef)
    missing = sorted(name for name in table if name not in extracted)
    if missing:
        fail(f"{len(missing)} of the table's nets are not in {args.spef}, first {missing[0]}")
    for name, (_, _, extracted_ff) in table.items():
        if extracted_ff <= 0:
            fail(f"net {name} has no extracted capacitance in {args.table}")
        if abs(extracted[name][0] - extracted_ff) > 1e-4 + 1e-4 * extracted_ff:
            fail(f"net {name} has {extracted[name][0]:.5f} fF in {args.spef} but {extracted_ff:.5f} fF in the table, "
                 "so the table was judged against another extraction")
    shares = coupling_shares(args.spef, set(table))

    # per-net figures
    names = sorted(table)
    decoder = RoutedWire(block, args.tile)
    routed = []
    routed_vias = []
    other_wire = 0.0
    fanout = []
    scan_enable = []
    clock = []
    centres = []
    for name in names:
        net = by_name[name]
        wire_um, vias, other_um = decoder.decode(net.getWire())
        routed.append(wire_um)
        routed_vias.append(vias)
        other_wire += other_um
        pins, count = loads(net)
        fanout.append(count)
        scan_enable.append(any(pin.getMTerm().getName() == SCAN_ENABLE_PIN
                               and pin.getInst().getMaster().getName().startswith(SCAN_FLOP_PREFIX) for pin in pins))
        clock.append(net.getSigType() == "CLOCK")
        centres.append(pin_centre(net))
    routed = numpy.array(routed)
    routed_vias = numpy.array(routed_vias)
    global_wire = numpy.array([global_routes[name][0] for name in names])
    global_vias = numpy.array([global_routes[name][1] for name in names])
    length = numpy.array([table[name][0] for name in names])
    estimated = numpy.array([table[name][1] for name in names])
    capacitance = numpy.array([table[name][2] for name in names])
    error = estimated / capacitance - 1
    fanout = numpy.array(fanout)
    scan_enable = numpy.array(scan_enable)
    clock = numpy.array(clock)
    share = numpy.array([shares.get(name, 0.0) for name in names])
    tile_area = (decoder.tile / decoder.units) ** 2
    density = numpy.array([decoder.tiles.get(decoder.tile_of(*centre), 0) / decoder.units / tile_area
                           if centre else 0.0 for centre in centres])
    decoded = routed.sum() + other_wire
    listed = sum(by_name[name].getWire().getLength() for name in names) / units

    # groups
    groups = [("all", numpy.ones(len(names), bool))]
    main_layer = numpy.argmax(routed, axis=1)
    layer_groups = [("mostly M1 or M7, routed", numpy.isin(main_layer, [0, 6]), True),
                    ("mostly M2, routed", main_layer == 1, False),
                    ("mostly M3, routed", main_layer == 2, False),
                    ("mostly M4, routed", main_layer == 3, False),
                    ("mostly M5 or M6, routed", numpy.isin(main_layer, [4, 5]), False)]
    bands = [(args.min_length, 20.0, True), (20.0, 30.0, False), (30.0, 50.0, False), (50.0, 100.0, False)]
    length_groups = [(f"{low:g} to {high:g} um", (length > low) & (length <= high), optional)
                     for low, high, optional in bands if high > args.min_length]
    length_groups.append(("over 100 um", length > 100.0, False))
    fanout_groups = [("fanout 0", fanout == 0, True), ("fanout 1", fanout == 1, False),
                     ("fanout 2 to 3", (fanout >= 2) & (fanout <= 3), False),
                     ("fanout 4 to 15", (fanout >= 4) & (fanout <= 15), False),
                     ("fanout 16 to 39", (fanout >= 16) & (fanout <= 39), False),
                     ("fanout 40 and more", fanout >= 40, False)]
    kind_groups = [("scan-enable nets", scan_enable, False), ("clock nets", clock, False),
                   ("other nets", ~scan_enable & ~clock, False)]
    edges = numpy.percentile(density, [25, 50, 75])
    bounds = [-numpy.inf, *edges, numpy.inf]
    density_groups = [(f"density quartile {index + 1} ({label})", (density > bounds[index]) & (density <= bounds[index + 1]), False)
                      for index, label in enumerate(["sparsest", "second", "third", "densest"])]
    coupling_groups = [("coupling under 40% of total", share < 0.4, False),
                       ("coupling 40 to 50% of total", (share >= 0.4) & (share < 0.5), False),
                       ("coupling 50 to 60% of total", (share >= 0.5) & (share < 0.6), False),
                       ("coupling 60 to 70% of total", (share >= 0.6) & (share < 0.7), False),
                       ("coupling over 70% of total", share >= 0.7, False)]
    for label, mask, optional in layer_groups + length_groups + fanout_groups + kind_groups + density_groups + coupling_groups:
        if mask.any() or not optional:
            groups.append((label, mask))

    rows = []
    for label, mask in groups:
        signed, absolute, p95, _ = statistics_of(error[mask])
        global_sum = global_wire[mask].sum()
        routed_sum = routed[mask].sum()
        rows.append([label, f"{mask.sum():,}", percent(signed, signed=True), percent(absolute), percent(p95),
                     ratio(global_sum, routed_sum), ratio(global_wire[mask, 1].sum(), routed[mask, 1].sum()),
                     ratio(global_vias[mask].sum(), global_sum), ratio(routed_vias[mask].sum(), routed_sum)])

    report = [f"RC breakdown of {args.table}",
              f"database {args.odb}",
              f"extraction {args.spef}",
              f"{len(names):,} nets over {args.min_length:g} um of routed wire",
              "",
              "Error is the table's estimate over the extracted total, minus one. Ratios are sums over the group:",
              "global-route wire over routed wire on M1 to M7, the same on M2, and vias per um of each.",
              "The layer rows take the layer with most of the net's routed wire. Fanout counts cell inputs and",
              f"output ports. Scan-enable nets load the {SCAN_ENABLE_PIN} pin of an {SCAN_FLOP_PREFIX}* flop; clock nets have sig type CLOCK.",
              f"Density is the routed wire of the table's nets in the {args.tile:g} um tile (grid from the die's",
              "lower-left corner) that holds the net's pin centre, per um2 of tile; quartile edges "
              + ", ".join(f"{value:.2f}" for value in edges) + " um/um2.",
              "Coupling share is the coupling part of the net's *CAP section in the extraction.",
              "Routed wire is the centre line of the detailed route's paths. It leaves out the patches and",
              f"line-end extensions that dbWire's length counts ({decoded:,.1f} um against {listed:,.1f} um here"
              + (f", {other_wire:,.1f} um of it outside M1 to M7)." if other_wire else ")."),
              ""]
    report += table_text([["Nets", "count", "signed", "absolute", "95th", "length", "M2", "vias/um", "vias/um"],
                          ["", "", "median", "median", "pct.", "ratio", "ratio", "global", "routed"]], rows,
                         [30, 6, 8, 8, 6, 6, 6, 7, 7])
    report.append("")

    # per layer
    layer_rows = []
    for column, layer in enumerate(LAYERS):
        layer_rows.append([layer, f"{global_wire[:, column].sum():,.1f}", f"{routed[:, column].sum():,.1f}",
                           ratio(global_wire[:, column].sum(), routed[:, column].sum()), VIAS[column],
                           f"{global_vias[:, column].sum():,.0f}", f"{routed_vias[:, column].sum():,.0f}"])
    layer_rows.append(["all", f"{global_wire.sum():,.1f}", f"{routed.sum():,.1f}", ratio(global_wire.sum(), routed.sum()),
                       "all", f"{global_vias.sum():,.0f}", f"{routed_vias.sum():,.0f}"])
    report += table_text([["Layer", "global route", "routed", "ratio", "cut", "global-route", "routed"],
                          ["", "(um)", "(um)", "", "", "vias", "vias"]], layer_rows, [5, 12, 12, 5, 3, 12, 8])
    report.append("")

    # what if
    platform = platform_rc(args.platform_rc)
    fits = [("(a) least squares, global-route lengths", global_wire, False),
            ("(b) least squares, routed lengths", routed, False),
            ("(c) least absolute error, global-route lengths", global_wire, True)]
    what_if = []
    fitted = []
    _, absolute, p95, mean = statistics_of(error)
    what_if.append(["table's estimate as judged", percent(absolute), percent(p95), percent(mean)])
    for label, lengths, least_absolute in fits:
        values, kept = refit(lengths, capacitance, platform, args.min_share, least_absolute)
        _, absolute, p95, mean = statistics_of(lengths @ values / capacitance - 1)
        what_if.append([label, percent(absolute), percent(p95), percent(mean)])
        fitted.append([label[:3]] + [f"{value:.4f}" + ("*" if column in kept else "") for column, value in enumerate(values)])
    report += table_text([["Estimate, absolute error", "median", "95th", "mean"], ["", "", "pct.", ""]], what_if, [46, 6, 6, 6])
    report.append("")
    report += table_text([["Fit"] + LAYERS], fitted, [3] + [7] * len(LAYERS))
    report.append(f"Values in fF/um. A * marks a layer with under {100 * args.min_share:g}% of the wire, which keeps the platform's value.")

    out = Path(args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"rc_breakdown: wrote {out}")


if __name__ == "__main__":
    main()
