eco-2: threshold-voltage swaps that keep the routed wires
=========================================================

On release-1 the ECO's routing cost more than the repairs it routed. The
repairs took setup from -26.3 to +1.7 ps in 9 min, 33 of them threshold-voltage
swaps, and the routing session then spent about 1 h 10 min on each try of
its incremental pass over the whole die before it stopped with DRT-1231.
The kit's threshold-voltage variants of a cell have the same outline and pin
shapes (their LEF macros differ only in the implant layers), so a swap
needs no wire to change. The ECO now tries setup with swaps alone first and
ends without routing when they leave no setup, hold, slew or capacitance
miss.

This run tried it on the installed flow's ``gcd`` example, routed to the
final stage with the block's two corners and all three threshold voltages
loaded, at a 260 ps clock. Its ``6_final.odb`` had every cell set to the low
threshold voltage (541 swaps), and the ECO's SDC set the clock to 660 and
670 ps, so that the swaps had work to do. The ECO read the final stage's
extraction at both corners.

What failed on the way
----------------------

The first try swapped with the incremental global route closed and crashed::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

With it open, the swaps ran, but the database that the ECO saved had 80
nets without wires, where the final database had none. Counting after each
step showed that the resizer's swaps destroy the wires of every net on a
swapped cell, and that closing the incremental global route does the same
for every net that it marked (10 nets after five plain ``swapMaster`` calls,
0 before it closed). So the repairs session now saves only the list of
swaps (``eco_repaired.swaps``, one Tcl list a line, since names carry
backslashes), and the routing session makes them with ``swapMaster`` on the
routed database that it loads, where no global route is open.

Result
------

================================= =============== ===============
Clock in the ECO's SDC            660 ps          670 ps
================================= =============== ===============
Setup before                      -142.6 ps       -132.6 ps
Setup after the swaps             -6.7 ps         +1.7 ps
Cells swapped                     38              32
Repairs that change wires         ran, stopped    skipped
                                  at RSZ-0074
Nets without wires at the end     --              0
Router's checker                  --              0 markers
Setup, extracted, final database  --              +3.5 ps
================================= =============== ===============

At 660 ps the swaps left -6.7 ps, so the ECO went on to the repairs that
change wires and stopped in ``repair_design`` with RSZ-0074, as it did on
``gcd`` before this change (release-1, "The ECO"). At 670 ps it ended with
the swaps: the routing session skipped detailed routing, the final database
had every net wired and no marker in the router's checker
(``drt::check_drc`` over the die), and setup read +3.5 ps with the same
extraction, against +1.7 ps in the repairs session, which timed the swapped
cells' nets on estimates. Hold stayed at +9.2 ps. The block has not run this
path yet.
