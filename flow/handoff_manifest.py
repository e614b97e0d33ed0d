#!/usr/bin/env python3
"""Write the manifest of the hand-off folder: each view with its source, commit, stage, corner and SDC."""

import argparse
import hashlib
import subprocess
from pathlib import Path

CORNERS = {"slow": "slow (SS, 0.63 V, 100 C)", "fast": "fast (FF, 0.77 V, 0 C)"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    handoff = Path(args.handoff)
    results = Path(args.results)
    design = args.design
    head = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True).stdout.strip()
    view_sdc = f"{design}_view.sdc"
    spef_note = "6_final.spef (the kit has one extraction rule set, so both corners hold the same extraction)"

    # view, source, corner, SDC
    views = [
        (f"{design}.gds", "6_final.gds", "--", "--"),
        (f"{design}.lef", "6_final.odb", "--", "--"),
        (f"{design}_slow.lib", "6_final.odb, 6_final.spef", CORNERS["slow"], view_sdc),
        (f"{design}_fast.lib", "6_final.odb, 6_final.spef", CORNERS["fast"], view_sdc),
        (f"{design}.v", "6_final.v", "--", "--"),
        (f"{design}_slow.spef", spef_note, CORNERS["slow"], "--"),
        (f"{design}_fast.spef", spef_note, CORNERS["fast"], "--"),
        (view_sdc, "6_final.sdc without set_driving_cell", "--", "flow SDC (both modes, scan_en free)"),
        (f"{design}_func.sdc", "constraints/func.sdc on 6_final.odb, 6_final.spef", "slow and fast", "func"),
        (f"{design}_shift.sdc", "constraints/shift.sdc on 6_final.odb, 6_final.spef", "slow and fast", "shift"),
        ("func.sdc", "constraints/func.sdc as committed", "--", "func"),
        ("shift.sdc", "constraints/shift.sdc as committed", "--", "shift"),
        ("scan_chains.txt", "6_final.odb, traced from each scan_in port", "--", "--"),
    ]
    missing = [name for name, *_ in views if not (handoff / name).exists()]
    if missing:
        raise SystemExit(f"handoff_manifest: FAIL, missing {' '.join(missing)}")

    lines = [
        f"# {design} hand-off views",
        f"run         {args.run}",
        f"commit      {args.commit}",
        f"written at  {head}",
        "stage       6_final (finish)",
    ]
    for name in ("6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc", "6_final.spef"):
        lines.append(f"source      {name} sha256 {digest(results / name)}")
    lines.append("")
    widths = [max(len(row[column]) for row in views) for column in range(4)]
    header = ("view", "source", "corner", "sdc")
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  sha256")
    for row in views:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + digest(handoff / row[0]))
    lines += [
        "",
        "The SRAM macros have a typical Liberty view only, in both corners, so every arc through them is an estimate.",
        "Each Liberty view was written in a session with its corner alone, from the view SDC.",
    ]
    (handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
