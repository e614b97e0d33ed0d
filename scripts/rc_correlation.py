#!/usr/bin/env python3
"""Global-route estimate of wire capacitance against extraction, on routed nets over 20 um.

Run under OpenROAD's Python to measure (--odb), or under either Python to judge a table written before.
"""

import argparse
import statistics
import sys
from pathlib import Path


def measure(args, table):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from fit_layer_rc import net_lengths, read_spef
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)

    # One Liberty file sets the units that the layer table is read in.
    design.evalTclString(f"read_liberty {args.liberty}")
    design.evalTclString(f"source {args.layer_rc}")
    estimate_file = table.with_suffix(".estimate.spef")
    design.evalTclString(f"estimate_parasitics -global_routing -spef_file {estimate_file}")
    estimated = read_spef(estimate_file)
    extracted = read_spef(args.spef)

    rows = []
    missing = 0
    for name, (_, _, length, _) in sorted(net_lengths(design).items()):
        if length <= args.min_length:
            continue
        if name not in estimated or name not in extracted:
            missing += 1
            continue
        rows.append(f"{name} {length:.3f} {estimated[name][0]:.5f} {extracted[name][0]:.5f}")
    if missing:
        sys.exit(f"rc_correlation: FAIL, {missing} routed nets are missing from the estimate or the extraction")
    table.write_text("# net length_um estimated_ff extracted_ff\n" + "\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="per-net table, written when --odb is given and read otherwise")
    parser.add_argument("--odb", help="routed database with its global routes")
    parser.add_argument("--layer-rc", help="fitted set_layer_rc commands")
    parser.add_argument("--spef", help="extraction of the routed database")
    parser.add_argument("--liberty", help="a Liberty file of the kit")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--median-limit", type=float, default=5.0, help="percent")
    parser.add_argument("--p95-limit", type=float, default=15.0, help="percent")
    args = parser.parse_args()

    table = Path(args.table).resolve()
    if args.odb:
        if not (args.layer_rc and args.spef and args.liberty):
            sys.exit("rc_correlation: FAIL, measuring needs --layer-rc, --spef and --liberty")
        table.parent.mkdir(parents=True, exist_ok=True)
        measure(args, table)

    if not table.exists():
        sys.exit(f"rc_correlation: FAIL, no table {table}")
    errors = []
    ratios = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"rc_correlation: FAIL, {table} line {number} is not 'net length estimated extracted'")
        length, estimated, extracted = map(float, fields[1:])
        if length <= args.min_length:
            continue
        ratio = estimated / extracted if extracted > 0 else float("inf")
        ratios.append(ratio)
        errors.append(abs(ratio - 1))
    if not errors:
        sys.exit(f"rc_correlation: FAIL, no routed nets over {args.min_length:g} um in {table}")

    median = 100 * statistics.median(errors)
    p95 = 100 * statistics.quantiles(errors, n=20, method="inclusive")[-1] if len(errors) > 1 else median
    print(f"rc_correlation: {len(errors)} nets over {args.min_length:g} um, estimate/extracted median ratio {statistics.median(ratios):.3f}")
    print(f"rc_correlation: absolute error median {median:.1f}% (limit {args.median_limit:g}%), "
          f"95th percentile {p95:.1f}% (limit {args.p95_limit:g}%)")
    if median > args.median_limit or p95 > args.p95_limit:
        sys.exit("rc_correlation: FAIL, the global-route estimate is outside the limits")
    print("rc_correlation: pass")


if __name__ == "__main__":
    main()
