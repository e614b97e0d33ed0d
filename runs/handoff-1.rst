handoff-1: views of route-5 for chip integration
================================================

``make handoff`` ran on route-5's final database (RTL 733cf14, flow 9bd982f)
with the hand-off target of commit 5d6f353, and ``make handoff-figures``
read the results back. The manifest that the target writes is kept in
``excerpts/handoff-1-manifest.txt``: every view, the stage and corner it was
written from, its SDC, and the checksums of the sources, which match the
files that route-5's sign-off read.

What was checked
----------------

================= ==========================================================
View              Result
================= ==========================================================
LEF               267.030 x 179.550 um, the die. All 1,062 signal pins lie on
                  the edge and layer of the specification: west 211 on M4,
                  east 618 on M4, south 85 on M5 between x 2.2 and 33.1 um,
                  north 148 on M5. The supply pins are 12 VDD and 13 VSS
                  straps on M9.
Liberty           Clock-to-output of ``phy_lane_valid[0]``,
                  ``phy_len_valid``, ``mac_req_ready``, ``reg_ack`` and
                  ``scan_out[0]`` against the earliest and latest arrival in
                  the same session, whose slack at those ports is within 5 ps
                  of sign-off's at both corners.
Netlist           143,276 instances (nine SRAMs and 143,267 cells), equal to
                  sign-off's placed cell count.
SPEF              142,200 nets, identical to sign-off's SS and FF extraction
                  but for the date line. The kit has one extraction rule set,
                  so both corners carry the same file.
Mode SDC          The reference registers of the resolved budgets lie within
                  0.7 ps (func) and 4.8 ps (shift) of sign-off's mean clock
                  arrival.
Scan chains       72 chains, 26,617 flops, 271 to 372 a chain, as the own scan
                  check found.
================= ==========================================================

Findings
--------

``write_timing_model`` gives one arc an output, from the latest path. On the
ready and valid outputs that path is the reset gating, so the view's
clock-to-output at the fast corner is 507 ps for ``phy_lane_valid[0]`` while
its earliest real arrival is 312 ps, and a top that checks hold against the
view reads up to about 195 ps too much hold slack. The integration notes
therefore ask for hold at the block's outputs to be checked flat, with the
netlist and the SPEF. The views carry no derate, which the top applies
itself. A timing report run in the session before ``write_timing_model``
moved its arcs by 12 ps, so the target now reports first and writes after.

Not checked: the input setup and hold arcs, the arcs from ``scan_en``, the
LEF's obstructions against the GDS, and antenna data, which the abstract does
not carry. The views rest on the SRAMs' typical-only Liberty, so every arc
through a macro is an estimate. They are route-5's and do not carry the RTL
of 08a01c9.
