#!/usr/bin/env python3
"""Cell and flop count of each unit, from a synthesis that keeps the hierarchy."""
import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_FILES = [
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
]
BLACKBOXES = """
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK); endmodule
"""
FLOP = re.compile(r"DFF|SDF|ICG")


def unit_of(module):
    # Yosys names a kept module after its first instance path
    if "$" not in module:
        return module
    path = module.split("$", 1)[1].split(".")
    if len(path) < 2:
        return module.split("$", 1)[0]
    if path[1].startswith("g_slot") and len(path) > 2:
        return path[2].removeprefix("u_")
    return path[1].removeprefix("u_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fit-depth", type=int, default=None)
    parser.add_argument("--out", default="build/cells_by_unit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # run-time copies of the kit's Liberty, unzipped
    libs = []
    for name in LIB_FILES:
        target = os.path.join(args.out, name.removesuffix(".gz"))
        if not os.path.exists(target):
            opener = gzip.open if name.endswith(".gz") else open
            with opener(os.path.join(KIT_LIB, name), "rb") as source, open(target, "wb") as copy:
                copy.write(source.read())
        libs.append(target)

    design = json.load(open("design.json"))
    blackboxes = os.path.join(args.out, "blackboxes.v")
    open(blackboxes, "w").write(BLACKBOXES)
    liberty = " ".join(f"-liberty {lib}" for lib in libs)
    parameter = f"-G FIT_DEPTH={args.fit_depth}" if args.fit_depth else ""
    script = (
        f"read_verilog -lib {blackboxes}\n"
        f"read_slang --keep-hierarchy --ignore-assertions {parameter} {' '.join(design['files'])} --top {design['top']}\n"
        f"hierarchy -top {design['top']}\n"
        f"synth -top {design['top']}\n"
        f"dfflibmap -liberty {libs[0]}\n"
        f"abc {liberty}\n"
        f"opt_clean\n"
        f"tee -o {args.out}/stat.txt stat {liberty}\n"
    )
    script_file = os.path.join(args.out, "cells.ys")
    open(script_file, "w").write(script)
    env = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(args.out, "yosys.log"), "w") as log:
        subprocess.run(["yosys", "-q", "-s", script_file], check=True, stdout=log, stderr=subprocess.STDOUT, env=env)

    # sum each kept module into its unit
    text = open(os.path.join(args.out, "stat.txt")).read()
    blocks = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    units = collections.OrderedDict()
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            continue
        counts = units.setdefault(unit_of(name), [0, 0])
        for match in re.finditer(r"^\s+(\d+)\s+[\d.E+-]+\s+(\S+_ASAP7_\S+|fakeram\S*)$", body, re.M):
            counts[0] += int(match.group(1))
            if FLOP.search(match.group(2)) and not match.group(2).startswith("ICG"):
                counts[1] += int(match.group(1))
    if not units:
        sys.exit("no module statistics found in stat.txt")

    total = [0, 0]
    print(f"{'unit':22s} {'cells':>8s} {'flops':>7s}")
    for unit, (cells, flops) in units.items():
        print(f"{unit:22s} {cells:8d} {flops:7d}")
        total[0] += cells
        total[1] += flops
    print(f"{'total':22s} {total[0]:8d} {total[1]:7d}")


if __name__ == "__main__":
    main()
