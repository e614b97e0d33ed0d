handoff-3: views of release-5 for chip integration
==================================================

``make -j2 handoff HANDOFF_RUN=release-5`` ran on release-5's final
database (RTL d4ce847, flow variant ``eco``, stage ``6_final``) in the
release run's build folder, beside its ``signoff run``, and
``make handoff-figures`` read the results back. The manifest that the target
writes is kept in ``excerpts/handoff-3-manifest.txt``: every view, the stage
and corner it was written from, its SDC, and the checksums of the sources.
Each Liberty view was written in a session with its corner alone.

================= ==========================================================
View              Result
================= ==========================================================
LEF               267.030 x 179.550 um, the die. All 1,078 signal pins lie on
                  the edge and layer of the specification: west 211 on M4,
                  east 618 on M4, south 85 on M5 between x 2.2 and 41.8 um,
                  north 164 on M5. The supply pins are 12 VDD and 12 VSS
                  straps on M9.
Liberty           Clock-to-output at 5 fF, rise and fall, slow and fast:
                  ``phy_lane_valid[0]`` 919.4/942.4 and 554.5/555.5 ps,
                  ``phy_len_valid`` 855.6/869.5 and 539.0/534.0 ps,
                  ``mac_req_ready`` 821.6/838.8 and 504.4/507.4 ps,
                  ``reg_ack`` 368.4/401.8 and 210.6/223.0 ps,
                  ``scan_out[0]`` 683.2/685.8 and 411.8/414.6 ps.
Netlist           171,321 instances, nine of them SRAMs.
SPEF              170,059 nets in each file. The kit has one extraction rule
                  set, so both corners carry the same file.
Scan chains       80 chains, 30,371 flops, 271 to 382 a chain, 79 of them
                  inverted.
================= ==========================================================

The fast views' clock-to-output lies about 40% under the slow views', so
the corners are apart. Each output has one arc, from the latest path, so
hold at the block's outputs must be checked flat at the top.

Not checked: the input setup and hold arcs, the arcs from ``scan_en``, the
LEF's obstructions against the GDS, the mode SDC files' reference registers
against sign-off's clock arrivals, and antenna data, which the abstract
does not carry. The views rest on the SRAMs' typical-only Liberty, so every
arc through a macro is an estimate.
