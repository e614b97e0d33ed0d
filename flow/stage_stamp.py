#!/usr/bin/env python3
"""Redo a flow stage when the content of its inputs changes, not their dates.

The installed flow's Makefile compares dates, so a fresh checkout or a copied build folder makes it
redo every stage. Before each stage, ``check`` hashes the stage's inputs (its scripts, the settings
that every stage reads, the thread count, and the previous stage's stamp) and compares the hash
with the one that ``record`` stored when the stage last completed:

* equal, and every result of the stage present: the stage's results and logs are given new dates,
  in their old order, so that the flow's Makefile finds them up to date;
* otherwise: the results and logs of this stage and of every later stage are removed, with their
  stamps, so that the flow redoes them.

Since each stamp takes in the previous stage's, a change to a stage's inputs redoes that stage and
every stage after it, and nothing before it. ``digest`` prints the hash without acting on it, as the
key of a part of a stage that is saved apart from its results.
"""
import argparse
import hashlib
import os
import sys
import time

# inputs that every stage reads
COMMON = ["flow/config.mk", "flow/tech_setup.py", "flow/layer_rc.tcl", "flow/flow.sdc"]

# stage: (file name prefixes of its results and logs, its own inputs[, flow variant])
STAGES = {
    "synth": (["1_", "clock_period.txt"],
              ["flow/synth.tcl", "constraints/func.sdc", "design.json"]),
    "floorplan": (["2_"],
                  ["flow/floorplan.py", "flow/floorplan.toml", "flow/scan_flops.tcl", "flow/pdn.tcl"]),
    "place": (["3_", "scan_chains.txt"],
              ["flow/scan_chains.tcl", "flow/scan_ports.tcl", "flow/place_repair.tcl",
               "flow/stage_margins.tcl", "flow/global_connect.tcl"]),
    "cts": (["4_", "scan_chains_leaf_order.txt"],
            ["flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/scan_reorder.tcl", "flow/scan_ports.tcl",
             "flow/stage_margins.tcl", "flow/hold_repair.tcl", "flow/global_connect.tcl"]),
    "grt": (["5_1_", "route.guide"],
            ["flow/global_route_pre.tcl", "flow/global_route.tcl", "flow/stage_margins.tcl",
             "flow/hold_repair.tcl", "flow/global_connect.tcl"]),
    "route": (["5_2_", "5_3_", "5_route", "maze.log"], ["flow/route_step.tcl", "flow/drt_continue.tcl"]),
    "finish": (["6_"], ["flow/final_report.tcl"]),
    "eco": (["6_"], ["flow/eco.tcl", "flow/eco_route.tcl", "flow/drt_continue.tcl", "flow/hold_repair.tcl",
                     "flow/global_connect.tcl", "flow/final_report.tcl"], "eco"),
}
ORDER = list(STAGES)


def sha_file(path, h):
    h.update(path.encode() + b"\0")
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    h.update(b"\0")


def stamp_path(build, stage):
    return os.path.join(build, "stamps", stage + ".sha256")


def stored(build, stage):
    try:
        with open(stamp_path(build, stage)) as f:
            return f.read().strip()
    except FileNotFoundError:
        return None


def digest(build, stage, extra_files, settings):
    idx = ORDER.index(stage)
    h = hashlib.sha256()
    if idx > 0:
        prev = stored(build, ORDER[idx - 1])
        if prev is None:
            sys.exit(f"stage_stamp: {ORDER[idx - 1]} has no stamp, so {stage} cannot be judged")
        h.update(prev.encode())
    files = COMMON + STAGES[stage][1] + (extra_files if stage == "synth" else [])
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stage_stamp: input {path} of {stage} is missing")
        sha_file(path, h)
    for item in settings:
        h.update(item.encode() + b"\0")
    return h.hexdigest()


def stage_dirs(build, design, stage):
    variant = STAGES[stage][2] if len(STAGES[stage]) > 2 else "base"
    sub = os.path.join("asap7", design, variant)
    return [os.path.join(build, "results", sub), os.path.join(build, "logs", sub),
            os.path.join(build, "reports", sub)]


def stage_files(build, design, stage):
    prefixes = STAGES[stage][0]
    found = []
    for d in stage_dirs(build, design, stage):
        if not os.path.isdir(d):
            continue
        for name in os.listdir(d):
            if any(name.startswith(p) for p in prefixes):
                found.append(os.path.join(d, name))
    return found


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("action", choices=["check", "record", "digest"])
    ap.add_argument("stage", choices=ORDER)
    ap.add_argument("--build", required=True, help="the flow's work folder (WORK_HOME)")
    ap.add_argument("--design", default="ampdu_aggregator")
    ap.add_argument("--rtl", nargs="*", default=[], help="RTL files, inputs of synthesis")
    ap.add_argument("--setting", action="append", default=[],
                    help="NAME=VALUE that changes results, such as the thread count")
    args = ap.parse_args()

    new = digest(args.build, args.stage, args.rtl, args.setting)

    # the key of a stage's saved part (the ECO's repaired database)
    if args.action == "digest":
        print(new)
        return

    if args.action == "record":
        os.makedirs(os.path.join(args.build, "stamps"), exist_ok=True)
        with open(stamp_path(args.build, args.stage), "w") as f:
            f.write(new + "\n")
        print(f"stage_stamp: {args.stage} recorded {new[:12]}")
        return

    files = stage_files(args.build, args.design, args.stage)
    if new == stored(args.build, args.stage) and files:
        # same inputs: new dates in the old order, a microsecond apart, after every earlier stage
        files.sort(key=lambda p: os.stat(p).st_mtime_ns)
        now = time.time_ns()
        for i, path in enumerate(files):
            t = now + i * 1000
            os.utime(path, ns=(t, t))
        print(f"stage_stamp: {args.stage} inputs unchanged ({new[:12]}), {len(files)} files kept")
        return

    reason = "no stamp" if stored(args.build, args.stage) is None else "inputs changed"
    removed = 0
    for later in ORDER[ORDER.index(args.stage):]:
        for path in stage_files(args.build, args.design, later):
            os.remove(path)
            removed += 1
        try:
            os.remove(stamp_path(args.build, later))
        except FileNotFoundError:
            pass
    print(f"stage_stamp: {args.stage} {reason}, {removed} files of it and later stages removed")


if __name__ == "__main__":
    main()
