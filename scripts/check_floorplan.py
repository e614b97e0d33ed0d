#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --odb FILE --settings tech.mk
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

EDGE_TOLERANCE_UM = 0.5
PASS_PINS = {"A": "Y", "CLK": "GCLK"}


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def check(self, ok, message):
        if not ok:
            self.failures.append(message)
        return ok

    def note(self, message):
        self.notes.append(message)


def load(args, platform):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        lef_dir = platform / "lef"
        odb.read_lef(db, str(lef_dir / "asap7_tech_1x_201209.lef"))
        for lef in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + [lef_dir / "fakeram7_256x32.lef", lef_dir / "fakeram_256x64.lef"]:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), args.def_file)
    return db.getChip().getBlock()


def make_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def slot_of(name):
    match = re.search(r"g_slot\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_outline(block, outline, report):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    low, high = outline["utilization_band"]
    report.check(low <= utilization <= high,
                 f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}-{100 * high:.0f}%")
    width, height = outline["core_um"]
    report.check(abs(microns(block, core.dx()) - width) < 1e-3 and abs(microns(block, core.dy()) - height) < 1e-3,
                 f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, fixed at {width} x {height} um")
    report.note(f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, utilization {100 * utilization:.1f}%")


def check_macros(block, plan, report):
    core = block.getCoreArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    descriptor = [inst for inst in block.getInsts() if inst.getMaster().getName() == plan["descriptor_macro"]]
    rings = {slot_of(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().getName() == plan["ring_macro"]}
    expected = 2 * plan["rings_per_bank"]
    if not report.check(len(descriptor) == 1, f"{len(descriptor)} {plan['descriptor_macro']} macros, expected 1"):
        return None
    if not report.check(sorted(rings) == list(range(expected)), f"ring macros by slot {sorted(rings, key=str)}, expected 0-{expected - 1}"):
        return None
    macros = descriptor + [rings[slot] for slot in range(expected)]

    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if not report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed ({inst.getPlacementStatus()})"):
            continue
        report.check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                     f"{name} lies outside the core")

        # pins must face east, into the packer column or toward the fit windows
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        west = [pin for pin in pins if pin.xMax() - box.xMin() <= tolerance]
        east = [pin for pin in pins if box.xMax() - pin.xMin() <= tolerance]
        report.check(len(east) == len(pins) and not west,
                     f"{name} ({inst.getOrient()}) has {len(west)} of {len(pins)} signal pins on its west edge, expected all on the east edge")

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            report.check(not overlap, f"{first.getName()} overlaps {second.getName()}")

    # banks: slots 0-3 against the north edge, 4-7 against the south edge, west to east
    per_bank = plan["rings_per_bank"]
    for bank, slots in (("north", range(per_bank)), ("south", range(per_bank, expected))):
        for slot in slots:
            box = rings[slot].getBBox()
            if bank == "north":
                report.check(core.yMax() - box.yMax() <= tolerance, f"ring {slot} is not against the north edge")
            else:
                report.check(box.yMin() - core.yMin() <= tolerance, f"ring {slot} is not against the south edge")
        columns = [rings[slot].getBBox().xMin() for slot in slots]
        report.check(columns == sorted(columns), f"{bank} bank rings are not in slot order from west to east")
    band_west = min(rings[slot].getBBox().xMin() for slot in rings)
    report.check(descriptor[0].getBBox().xMax() < band_west, "the descriptor SRAM is not west of the ring band")
    return macros, band_west


def overlaps(box, fence, margin):
    return (box.xMin() < fence.xMax() + margin and fence.xMin() - margin < box.xMax()
            and box.yMin() < fence.yMax() + margin and fence.yMin() - margin < box.yMax())


def check_keepouts(block, macros, halo_um, legal, report):
    halo = int(round(halo_um * block.getDbUnitsPerMicron()))
    fences = [(inst.getName(), inst.getBBox()) for inst in macros]

    # the keep-out itself, as a placement blockage over the halo
    for name, fence in fences:
        covered = any(blockage.getBBox().xMin() <= fence.xMin() - halo and blockage.getBBox().yMin() <= fence.yMin() - halo
                      and blockage.getBBox().xMax() >= fence.xMax() + halo and blockage.getBBox().yMax() >= fence.yMax() + halo
                      for blockage in block.getBlockages())
        report.check(covered, f"no placement blockage covers the {halo_um} um keep-out of {name}")
    if not legal:
        report.note("cells are not legalized yet, so only the keep-out objects were checked")
        return

    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, fence in fences:
            if overlaps(box, fence, halo):
                intruders.setdefault(name, []).append(inst.getName())
    for name, cells in intruders.items():
        report.check(False, f"{len(cells)} cells inside the {halo_um} um keep-out of {name}, first {cells[0]}")


def check_pins(block, pins, band_west, report):
    die = block.getDieArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        groups = [group for group, patterns in pins.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not report.check(len(groups) == 1, f"port {name} matches {len(groups)} pin groups"):
            continue
        box = bterm.getBBox()
        if not report.check(bterm.getFirstPinPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"), f"port {name} is not placed"):
            continue
        sides = {
            "west": box.xMin() - die.xMin() <= tolerance,
            "east": die.xMax() - box.xMax() <= tolerance,
            "south_west": box.yMin() - die.yMin() <= tolerance and box.xMax() <= band_west,
            "north": die.yMax() - box.yMax() <= tolerance,
        }
        report.check(sides[groups[0]], f"port {name} is not on its {groups[0].replace('_', ' ')} edge")


def source_port(net, depth=0):
    while net is not None and depth < 64:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        for into, out in PASS_PINS.items():
            if drivers[0].getMTerm().getName() == out and inst.findITerm(into) is not None:
                net = inst.findITerm(into).getNet()
                break
        else:
            return None
        depth += 1
    return None


# Repair and hold buffers can sit anywhere on a chain, so a hop follows buffers to the next SI.
def next_scan_flop(net, depth=0):
    if net is None or depth > 8:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        pin = iterm.getMTerm().getName()
        master = iterm.getInst().getMaster().getName()
        if pin == "SI":
            return iterm.getInst()
        if re.match(r"(BUF|HB)", master):
            found = next_scan_flop(iterm.getInst().findITerm("Y").getNet(), depth + 1)
            if found is not None:
                return found
    return None


def check_scan(block, scan, report):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFH?Q", inst.getMaster().getName())]
    report.check(not plain, f"{len(plain)} flops without scan, first {plain[0] if plain else ''}")
    for inst in scan_flops + [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]:
        if not report.check(source_port(inst.findITerm("SE").getNet()) == "scan_en",
                            f"{inst.getName()} SE is not driven from scan_en"):
            break

    chains = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        chain = []
        net = bterm.getNet()
        while True:
            inst = next_scan_flop(net)
            if inst is None or inst in chain:
                break
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        if chain:
            chains.append((int(match.group(1)), chain))
    if not report.check(chains, f"no scan chain starts at a scan_in port; {len(scan_flops)} scan flops"):
        return
    for index, chain in sorted(chains):
        report.check(len(chain) <= scan["max_chain_flops"], f"chain {index} has {len(chain)} flops, over {scan['max_chain_flops']}")
        domains = {source_port(inst.findITerm("CLK").getNet()) for inst in chain}
        report.check(len(domains) == 1, f"chain {index} mixes clock domains {sorted(map(str, domains))}")
    stitched = sum(len(chain) for _, chain in chains)
    report.note(f"{len(chains)} scan chains, {stitched} flops, longest {max(len(chain) for _, chain in chains)}")
    report.check(stitched == len(scan_flops), f"{stitched} of {len(scan_flops)} scan flops are on a chain")


def check_layers(block, settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check(top == "M7", f"MAX_ROUTING_LAYER is {top}, signals must stay on M1-M7")
    report.check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    report.check(settings.get("POWER_ONLY_LAYERS", "").split() == ["M8", "M9"], "M8 and M9 are not kept for power")
    power_only = {"M8", "M9"}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                report.check(box.getTechLayer().getName() not in power_only, f"port {bterm.getName()} has a pin on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            report.check(False, f"signal net {net.getName()} has special wiring")
            break
    supply_layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    supply_layers.setdefault(net.getName(), set()).add(shape.getTechLayer().getName())
    for name in ("VDD", "VSS"):
        report.check(power_only <= supply_layers.get(name, set()), f"{name} has no straps on M8 and M9")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True, help="tech.mk written by flow/tech_setup.py")
    parser.add_argument("--plan", default="flow/floorplan.toml")
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    plan = tomllib.loads(Path(args.plan).read_text())
    settings = make_settings(args.settings)
    block = load(args, Path(args.platform))
    report = Report()

    check_outline(block, plan["outline"], report)
    placed = check_macros(block, plan["plan"], report)
    if placed:
        macros, band_west = placed
        check_keepouts(block, macros, plan["plan"]["macro_halo_um"], not args.global_placement, report)
        check_pins(block, plan["pins"], band_west, report)
    check_scan(block, plan["scan"], report)
    check_layers(block, settings, report)

    for note in report.notes:
        print(f"check_floorplan: {note}")
    for failure in report.failures:
        print(f"check_floorplan: FAIL {failure}")
    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
