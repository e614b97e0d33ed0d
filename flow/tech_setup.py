#!/usr/bin/env python3
"""Restrict the installed ASAP7 kit for this block and write the result into a build folder."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

VT_ORDER = ["LVT", "RVT", "SLVT"]
VT_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
POWER_ONLY_LAYERS = ("M8", "M9")
LAYER_ADJUSTMENT = 0.25

# Flops without a scan twin: SDFH/SDFL only come as QN cells.
EXTRA_DONT_USE = {
    "DFFHQx4_ASAP7_75t_*": "Yosys maps every flop to it and there is no scan flop with Q",
    "DFFLQx4_ASAP7_75t_*": "no scan flop with Q",
}

CLOCK_BUFFERS = ["BUFx12f", "BUFx8", "BUFx4f"]
# The slower RVT twin gives more hold delay a cell, so it goes first.
HOLD_BUFFERS = {"RVT": ["BUFx2"], "LVT": ["BUFx2"]}
PORT_DRIVER = "BUFx4"

# Synthesis maps to LVT alone, so SLVT only enters through timing repair, which the cap then bounds.
SYNTH_VT = "LVT"
SLVT_MAX_SHARE = 0.25


def kit_dont_use(platform_dir):
    cells = []
    text = (platform_dir / "config.mk").read_text()
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$", text, re.M):
        operator, value = match.groups()
        if operator == "=":
            cells = []
        cells += value.split()
    if not cells:
        sys.exit("tech_setup: no DONT_USE_CELLS found in the platform's config.mk")
    return cells


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M))


def kit_cells(lib_dir, corner):
    cells = set()
    for vt in VT_ORDER:
        tag = VT_TAG[vt]
        files = sorted(lib_dir.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
        files = [path for path in files if "FAKE" not in path.name]
        if not files:
            sys.exit(f"tech_setup: no {vt} {corner} Liberty in {lib_dir}")
        for path in files:
            cells |= {name for name in liberty_cells(path) if name.endswith(f"_ASAP7_75t_{tag}")}
    return cells


def checked(names, cells, vt):
    full = [f"{name}_ASAP7_75t_{VT_TAG[vt]}" for name in names]
    missing = [name for name in full if name not in cells]
    if missing:
        sys.exit(f"tech_setup: the kit has no {' '.join(missing)}")
    return full


def barred(names, dont_use):
    hits = [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)]
    if hits:
        sys.exit(f"tech_setup: the kit bars {' '.join(hits)}, which the set-up would use")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform_dir = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = kit_cells(platform_dir / "lib" / "NLDM", "SS")
    primary = VT_ORDER[0]
    clock_buffers = checked(CLOCK_BUFFERS, cells, primary)
    hold_buffers = [cell for vt, names in HOLD_BUFFERS.items() for cell in checked(names, cells, vt)]
    driver = checked([PORT_DRIVER], cells, primary)[0]

    # the set-up may only narrow the kit's own list
    dont_use = kit_dont_use(platform_dir) + list(EXTRA_DONT_USE)
    barred(clock_buffers + hold_buffers + [driver], dont_use)
    synth_dont_use = [f"*_ASAP7_75t_{VT_TAG[vt]}" for vt in VT_ORDER if vt != SYNTH_VT]

    # make settings
    lines = [
        f"export ASAP7_USE_VT = {' '.join(VT_ORDER)}",
        f"export TECH_DONT_USE_CELLS = {' '.join(dont_use)}",
        f"export SYNTH_DONT_USE_CELLS = {' '.join(synth_dont_use)}",
        f"export MIN_ROUTING_LAYER = {SIGNAL_LAYERS[0]}",
        f"export MAX_ROUTING_LAYER = {SIGNAL_LAYERS[1]}",
        f"export MIN_CLK_ROUTING_LAYER = {CLOCK_LAYERS[0]}",
        f"export POWER_ONLY_LAYERS = {' '.join(POWER_ONLY_LAYERS)}",
        f"export CTS_BUF_LIST = {' '.join(clock_buffers)}",
        f"export HOLD_BUF_CELL = {hold_buffers[0]}",
        f"export HOLD_BUF_CELLS = {' '.join(hold_buffers)}",
        f"export PORT_DRIVER_CELL = {driver}",
        f"export SLVT_MAX_SHARE = {SLVT_MAX_SHARE}",
        f"export FASTROUTE_TCL = {out / 'routing.tcl'}",
    ]
    (out / "tech.mk").write_text("\n".join(lines) + "\n")

    # global routing and layer limits
    routing = [
        f"set_global_routing_layer_adjustment {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} {LAYER_ADJUSTMENT}",
        f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} -clock {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
    ]
    (out / "routing.tcl").write_text("\n".join(routing) + "\n")

    reasons = "\n".join(f"{pattern}\t{reason}" for pattern, reason in EXTRA_DONT_USE.items())
    (out / "dont_use.txt").write_text(reasons + "\n")
    print(f"tech_setup: {len(dont_use)} don't-use patterns, clock buffers {' '.join(clock_buffers)}, hold {' '.join(hold_buffers)}")


if __name__ == "__main__":
    main()
