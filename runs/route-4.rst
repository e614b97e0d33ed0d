route-4: the fixed tree stage, from route-3's placement
=======================================================

This run took route-3's placed database (RTL 90113bc) through the clock-tree
stage and into global routing, on twelve threads, with the flow of commit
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
into its cap at -19.2 ps. Global routing's own hold repair then brought the
worst hold to +7 ps against the flow's 10 ps margin, but was still adding
buffers (2,505 at +0.9% area) slowly when the session ended, and the run was
stopped there. Nothing after the tree stage has a figure from this run.
