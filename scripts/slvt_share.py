#!/usr/bin/env python3
"""SLVT share of the standard cells in a database, DEF or Verilog netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_odb(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return Counter(inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts())


def masters_from_text(path):
    counts = Counter()
    text = Path(path).read_text()
    if path.suffix == ".def":
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        counts.update(re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M))
    else:
        counts.update(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help=".odb (under openroad -python), .def or .v")
    parser.add_argument("--limit", type=float, help="largest SLVT share allowed, as a fraction")
    parser.add_argument("--limit-from", help="tech.mk written by flow/tech_setup.py, for SLVT_MAX_SHARE")
    args = parser.parse_args()

    limit = args.limit
    if args.limit_from:
        match = re.search(r"^export SLVT_MAX_SHARE = (\S+)", Path(args.limit_from).read_text(), re.M)
        if not match:
            sys.exit(f"slvt_share: FAIL, no SLVT_MAX_SHARE in {args.limit_from}")
        limit = float(match.group(1))
    if limit is None:
        sys.exit("slvt_share: FAIL, no limit given")

    path = Path(args.design)
    masters = masters_from_odb(path) if path.suffix == ".odb" else masters_from_text(path)

    flavours = Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += count
    total = sum(flavours.values())
    if not total:
        sys.exit(f"slvt_share: no standard cells found in {path}")
    share = flavours["SL"] / total
    print(f"slvt_share: {flavours['SL']} SLVT of {total} cells ({100 * share:.1f}%), "
          f"LVT {flavours['L']}, RVT {flavours['R']}")
    if share > limit:
        sys.exit(f"slvt_share: FAIL, SLVT share {100 * share:.1f}% is over the {100 * limit:.0f}% cap")


if __name__ == "__main__":
    main()
