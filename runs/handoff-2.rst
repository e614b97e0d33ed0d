handoff-2: views of release-3 for chip integration
==================================================

``make -j2 handoff HANDOFF_RUN=release-3`` ran on release-3's final
database (RTL 08a01c9, flow da61c5d, flow variant ``eco``, stage
``6_final``) in the release run's build folder, and ``make handoff-figures``
read the results back. The manifest that the target writes is kept in
``excerpts/handoff-2-manifest.txt``: every view, the stage and corner it was
written from, its SDC, and the checksums of the sources. Each Liberty view
was written in a session with its corner alone, so the fast view carries
the fast corner's clock-to-output.

What was checked
----------------

================= ==========================================================
View              Result
================= ==========================================================
LEF               267.030 x 179.550 um, the die. All 1,078 signal pins lie on
                  the edge and layer of the specification: west 211 on M4,
                  east 618 on M4, south 85 on M5 between x 2.2 and 115.9 um,
                  north 164 on M5. The supply pins are 12 VDD and 12 VSS
                  straps on M9.
Liberty           Clock-to-output of ``phy_lane_valid[0]``,
                  ``phy_len_valid``, ``mac_req_ready``, ``reg_ack`` and
                  ``scan_out[0]`` against the earliest and latest arrival in
                  the same session (integration notes, "Views").
Netlist           159,279 instances, nine of them SRAMs.
SPEF              158,069 nets in each file. The kit has one extraction rule
                  set, so both corners carry the same file.
Scan chains       80 chains, 30,207 flops, 271 to 379 a chain, 75 of them
                  inverted, as the own scan check found.
================= ==========================================================

The fast view's clock-to-output of ``phy_lane_valid[0]`` is 529 ps, against
925 ps in the slow view, so the corners are apart as they should be.
As with route-5's views, each output has one arc, from the latest path:
at the fast corner ``phy_lane_valid[0]``'s earliest arrival is 365 ps, so a
top that checks hold against the view reads about 165 ps too much hold
slack there, and hold at the block's outputs must be checked flat.

Not checked: the input setup and hold arcs, the arcs from ``scan_en``, the
LEF's obstructions against the GDS, the mode SDC files' reference registers
against sign-off's clock arrivals, and antenna data, which the abstract
does not carry. The views rest on the SRAMs' typical-only Liberty, so every
arc through a macro is an estimate.
