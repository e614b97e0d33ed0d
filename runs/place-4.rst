place-4: scan chains in clock-tree order, tree at the fitted clock RC
=====================================================================

This run took place-3's placed database through the tree stage and global
route again, on six threads, with the flow of commit 8f5987d. It answers
the two things that place-3 left: the scan inputs' hold buffers and the
skew at global route.

Scan chains
-----------

Place-3 showed that the scan inputs' hold misses come from the derates on
the clock paths that two neighbouring flops of a chain do not share, and
not from the order of leaves. The chains kept the strips of placement, so
they ran from one clock gate's subtree into the next. ``flow/scan_reorder.tcl``
now walks each clock tree depth first from its port, takes the flops leaf
by leaf (nearest first within a leaf and among the subtrees below a net),
and cuts the walk into as many chains as the domain has ports. A
synchronizer's second stage stays behind its first, and no cut falls
between them. Each chain's ports move above its two ends, and their
buffers with them, and ``repair_design`` follows at once::

    scan_reorder: 72 chains in clock-tree order, 24097 scan inputs moved, 3091 hops between clock leaves, 110923 um between flops
    [INFO RSZ-0034] Found 44 slew violations.
    [INFO RSZ-0038] Inserted 101 buffers in 44 nets.

Tried first on route-5's tree with its hold buffers taken out, the scan
inputs under the 10 ps hold margin went from 5,700 to 166. In this run the
tree's hold repair met 2,534 endpoints (place-3: 8,800) and put 217 hold
buffers on scan inputs (7,067). The wire between flops grew from 76,533 to
110,923 um, because a chain now covers a subtree's area instead of a strip.

``signoff run signoff/ampdu_aggregator.toml --only equiv,structure,crossings
-D stage=4_cts`` passed all three checks on this run's tree database, so
the restitched chains leave the function and the crossings as they were.
The floorplan check also passes on the global-route database (59.4%, 72
chains of at most 372 flops, every port on its edge).

Clock tree
----------

``flow/cts_pre.tcl`` no longer estimates clock wires on M5. The tree
builder, the balancing pass of ``flow/cts_post.tcl`` and the repairs of the
tree stage now use the clock values of the fitted layer RC, which route-5's
global route matched within 5 ps. The balancing pass delayed 1,196 clock
gates and leaves::

    cts_post: pass 0, core clock at the fast corner from 267.2 to 328.3 ps over 1052 clock inputs, target 309.6 ps, buffer 12.0 ps
    cts_post: pass 5, core clock at the fast corner from 305.0 to 328.3 ps over 1052 clock inputs, target 309.6 ps, buffer 8.2 ps

The SRAM clocks are back at their registers' mean, so that they are not
the earliest sinks of the skew check, and the SRAM inputs took 292 hold
buffers again. The hold repair now keeps the stage's setup margin, and the
tree stage ended at +29.9 ps (place-3: +3.2 ps).

The skew at the tree came down less than the balancing pass suggests
(85.6 ps slow, 48.8 ps fast). The pass judges each clock gate by one of its
registers, and the largest gated nets cover a wide area: the DMA intake's
``port_clk`` reaches its earliest registers at 416 ps at the slow corner,
while the latest register of the block sees 501.6 ps.

Results
-------

Figures as in place-3: one session a database, the flow's SDC, the fitted
layer RC, skew without derates.

=============================== ================= ================= =================
Tree (4_cts.odb)                route-5           place-3           place-4
=============================== ================= ================= =================
setup WNS / TNS                 -5.5 / -39.7 ps   -4.3 / -4.3 ps    +29.9 / 0 ps
hold fast / slow                -1.0 / +9.6 ps    -5.5 / +19.5 ps   +8.6 / +11.1 ps
hold endpoints before repair    7,727             8,800             2,534
hold buffers                    8,268             8,541             3,503
at scan / SRAM / other inputs   5,809 / 347 /     7,067 / 0 /       217 / 292 /
                                2,112             1,474             2,994
clock buffers of the pass       0                 1,001             1,196
clk_core skew slow / fast       93.0 / 64.7 ps    93.7 / 61.9 ps    85.6 / 48.8 ps
clk_reg skew slow / fast        13.1 / 8.7 ps     11.4 / 7.6 ps     10.8 / 7.2 ps
=============================== ================= ================= =================

=============================== ================= ================= =================
Global route (5_1_grt.odb)      route-5           place-3           place-4
=============================== ================= ================= =================
overflow                        0                 0                 0
setup before repair             -56.9 ps          -19.8 ps          -7.4 ps
setup WNS / TNS                 0.0 / 0 ps        +19.1 / 0 ps      +20.1 / 0 ps
hold fast / slow                +7.5 / +10.8 ps   +10.0 / +21.4 ps  +10.0 / +22.2 ps
hold buffers                    8,726             8,881             3,672
at scan / SRAM / other inputs   6,017 / 348 /     7,226 / 0 /       246 / 292 /
                                2,361             1,655             3,134
clk_core skew slow / fast       94.5 / 62.5 ps    91.2 / 54.2 ps    89.5 / 51.1 ps
clk_reg skew slow / fast        14.2 / 9.6 ps     13.1 / 8.8 ps     14.0 / 9.1 ps
slew misses                     0                 0                 0
utilization                     60% (27,669 um2)  60% (27,835 um2)  59% (27,334 um2)
wire length                     1,129,326 um      1,170,504 um      1,203,052 um
demand M2 / M3 / M4             342,013 /         357,980 /         371,007 /
                                493,594 /         523,666 /         519,605 /
                                393,856           409,885           439,676
=============================== ================= ================= =================

At global route the slow corner's skew runs from the clock pin of ring 2
(417.6 ps), whose buffer came 15 ps ahead of its target in the tree stage,
to ``g_slot[3].u_packer.u_ring.held_rdata[20]`` (507.1 ps). The setup
repair started from -7.4 ps and took 357 seconds to reach +20.1 ps. The
global route took 27 minutes, 13 of them in pin access.

The wire grew by 2.8% over place-3, most of it the 34 mm of longer scan
chains. Against that the block has 5,054 fewer hold buffers than route-5
and 501 um2 less cell area than place-3.

Not checked
-----------

Detailed routing and sign-off timing were not run, so the input-port hold of
route-5 (``scan_in[8]``, -12.6 ps at sign-off) and the setup that detailed
routing takes have no figure from this run. The stage-margin check needs an
extracted database. The databases are in this run's build folder
(``results/asap7/ampdu_aggregator/base``), not in the repository.
