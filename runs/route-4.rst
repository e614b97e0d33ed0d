route-4: the fixed tree stage, from route-3's placement
=======================================================

This run took route-3's placed database (RTL 90113bc) through the clock-tree
stage and global routing, on twelve threads, with the flow of commit
ed0ae65. Against route-3 the tree stage has three changes: each SRAM gets a
clock buffer of its own (run cts-1), the scan reorder keeps buffers that
drive functional loads (run cts-2), and the layer RC is the table fitted to
route-3's extraction.

=============================== ====================== ======================
Item                            route-3                route-4
=============================== ====================== ======================
SRAM clock against target, fast +20 to +85 ps          -5.4 to +0.3 ps
setup after the tree's repair   +1.1 ps                +0.6 ps
hold before repair              -115.0 ps, 7,490       -71.1 ps, 7,731
                                endpoints              endpoints
hold after the tree's repair    +7.0 ps, 4,152         -19.2 ps, 5,529
                                buffers                buffers (cap of 4%
                                                       reached)
own clock skew, clk_core slow   135.8 ps, fails        103.7 ps, passes
and fast (limit 125)            106.1 ps               73.5 ps
sign-off equiv on 4_cts.odb     (fails on the final    passes, 6 of 6 items
                                database)
=============================== ====================== ======================

``signoff run -D stage=4_cts --only equiv,structure`` judged the tree
database and passed both checks, so the scan-reorder fix removes the
equivalence failure of route-3 at the stage where it arose.

With the fitted layer RC the wires are faster, and the hold repair after the
tree met more failing endpoints than in cts-1 (7,731 against 7,421) and ran
into its cap at -19.2 ps. Global routing's own hold repair took 2,750 more
buffers and ended with hold at -0.5 ps, at the fast corner on a DMA data
input (``mac_dma_data[75]``).

=============================== ====================== ======================
Global route                    route-3                route-4
=============================== ====================== ======================
overflow                        0                      0
setup, slow                     +0.5 ps                +0.2 ps
hold                            -5.7 ps, scan inputs   -0.5 ps, a DMA input
hold buffers, tree and global   4,152 and 121          5,529 and 2,750
route
cell area, utilization          27,427 um2, 61%        27,272 um2, 60%
demand M2 / M3 / M4             337,650 / 478,534 /    334,930 / 474,431 /
                                395,540                391,356
=============================== ====================== ======================

Detailed routing was not started, since it takes three and a half hours at
this size, so nothing after global route has a figure from this run. The hold
repair after the tree now reaches its cap, and global route has to finish
the job with many more buffers. Before the next run the cap and the hold
margin need to be set again for the fitted layer RC.
