#!/usr/bin/env python3
"""Every run of design.json's bench on a built bench binary, judged as sign-off judges a run."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path


def judge(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    if any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return False
    return bool(lines) and lines[-1].strip() == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = 0
    total = 0.0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [args.bench] + plusargs.split() + [f"+period_ns={period}"]
        start = time.monotonic()
        run = subprocess.run(command, capture_output=True, text=True)
        seconds = time.monotonic() - start
        total += seconds
        log = run.stdout + run.stderr
        (out / f"{name}.log").write_text(log)

        # a crash leaves no verdict line, so the exit code counts too
        passed = judge(log) and run.returncode == 0
        failed += not passed
        reasons = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
        print(f"{'PASS' if passed else 'FAIL'} {name:<24} {seconds:6.2f} s  {reasons[0][:100] if reasons else ''}".rstrip())

    runs = len(design["bench"]["plusargs"])
    print(f"{runs - failed} of {runs} runs pass, {total:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
