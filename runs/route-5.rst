route-5: the RTL of 733cf14 from synthesis to GDS
==================================================

This run took the RTL of 733cf14 (the freeze plus the two fixes for failing
bench checks) from an empty build folder to the GDS, on twelve threads, with
the flow of 9bd982f. It is the first routed run with the scan-reorder fix,
the SRAM clock buffers and the fitted layer RC. The hold cap after the tree
was raised from 4% to 6% of the instances, since route-4 ran into 4%.

Stages
------

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
synthesis           2 min 30 s 132,849 cells, 23,463 um2 with the macros
floorplan           2 min      core 262.7 x 175.2 um, die 267.0 x 179.6 um
placement           13 min     25,715 um2, 56%; WNS -53.4 ps, TNS -3,919.8 ps
                               (slow, ideal clocks, platform RC)
clock tree          14 min     hold -68.5 ps at 7,727 endpoints before repair,
                               +9.4 ps after it (8,268 hold buffers); setup +0.1
global route        20 min     0 overflow; setup 0.0 ps, hold +7.5 ps after 458
                               more hold buffers; 27,669 um2, 60%
detailed route      3 h 19 min pin access 7 min; passes 0 to 5: 45,583 / 5,720 /
                               3,905 / 127 / 1 / 0 markers; peak 47.7 GB and
                               2 GB of swap
fill and GDS        10 min     flow's own drop 2.56% on VDD, 2.17% on VSS
=================== ========== ==================================================

The placed WNS comes from ``make timing-place`` on ``3_place.odb``. The worst
path runs from the request intake's slot register into the descriptor queue's
queue count, through 31 cells.

Against route-4, which took route-3's placement through the same tree stage
with a 4% cap, the tree's hold repair now finishes inside its margin, and
global route adds 458 buffers where route-4 added 2,750. The total of hold
buffers is about the same (8,726 against 8,279). Most of them sit on the
SRAM inputs and the scan shift paths.

The project's clock-skew check on the global-route database gives 94.5 ps at
the slow corner and 62.5 ps at the fast corner for ``clk_core`` (limit 125),
and 14.2 and 9.6 ps for ``clk_reg``. ``signoff run -D stage=5_1_grt --only
equiv,structure,crossings`` passed equivalence, structure and crossings on the
global-route database; equivalence failed only on the stale pending row of
route-3.

=============== ============ ============ ============
Global route    route-3      route-4      route-5
=============== ============ ============ ============
overflow        0            0            0
setup, slow     +0.5 ps      +0.2 ps      0.0 ps
hold            -5.7 ps      -0.5 ps      +7.5 ps
demand M2       337,650      334,930      342,013
demand M3       478,534      474,431      493,594
demand M4       395,540      391,356      393,856
cell area       27,427 um2   27,272 um2   27,669 um2
=============== ============ ============ ============

The flow's congestion picture after detailed routing is
``runs/excerpts/route-5-congestion-map.jpg``; the densest areas lie in the
band between the two ring banks and in a few spots of the west part, with no
overflow at global route.

Detailed routing converged in six passes, as route-3 did in five, and took
3 h 19 min on twelve threads. Memory peaked at 47.7 GB with about 2 GB in
swap, so twelve threads is the most that this machine carries at this size.

Sign-off
--------

``signoff run signoff/ampdu_aggregator.toml -j 10 --record`` ran from commit
6dd808b on route-5's database in 48 minutes (``runs/signoff.csv``). It ends in
SIGNOFF FAIL with 23 checks passing, among them equiv, gatesim, power, drc,
lvs, routing and clocks. Clocks failed only because its route-3 row was still
pending, so the row is gone.

================ ================================= =================================
Check            route-3 (90113bc)                 route-5 (733cf14)
================ ================================= =================================
equiv            fails (scan reorder)              passes
gatesim          fails on the final netlist        passes, both netlists
rtl              fails, 3,329 registers            fails, 3,238 registers, 190
                                                   unpaired on each side
setup, slow      +4.2 ps                           -20.5 ps, 66 endpoints
hold, slow       -10.1 ps, 2 endpoints             -12.6 ps, 1 endpoint (scan_in[8])
slew             1 pin                             114 pins, worst 481 ps
clock slew       2 pins over 60 ps                 passes
power            no figure                         74.1 mW
IR drop          no figure                         VDD 2.44%, VSS 4.36% (fails)
================ ================================= =================================

The setup misses sit in the lane crossbar, from ``lane_read`` to
``slot_done``, about 33 cells and 1.17 ns of data path
(``runs/excerpts/route-5-worst-setup.txt``). Global route read 0.0 ps there,
and the repair at global route stops at zero, so detailed routing's 20 ps
came with no margin to absorb it. The slew misses are mostly scan inputs of
the packers' length registers (``runs/excerpts/route-5-slew.txt``); the flow's
repair did not see them as over the limit with the fitted layer RC.

The ``rtl`` check fails as on route-3, although equiv and gatesim now pass.
Its failure therefore lies between the RTL and the synthesized netlist or in
its pairing of registers, and is not caused by the layout. It has not been
traced further.

VSS drops 4.36% at a clock buffer under the south ring bank, and its average
drop is three times that of VDD. Why the two nets differ has not been found.

Own checks
----------

================== ====================================== ==========
Check              Figure                                  Verdict
================== ====================================== ==========
scan shift         72 chains of 271 to 372 flops           pass
clock skew         clk_core 94.5 / 62.5 ps, clk_reg        pass
                   14.2 / 9.6 ps (slow / fast)
stage margins      933 of 1,000 within 30 ps, median 9.6   pass
RC correlation     11.2% median, 35.2% at the 95th         fail
                   percentile
floorplan          55.3% placed, 72 chains, longest 372    pass
SLVT share         0.5% of 143,267 cells                   pass
================== ====================================== ==========

Against route-3 the stage margins now pass (4.3% within 30 ps before), since
the fitted layer RC centres the global-route estimate; the per-net error of
the RC correlation is unchanged. The clock-skew check reads the global-route
estimate, so it gives the same figures on the final database.

The first run of the RC correlation rewrote ``flow/layer_rc.tcl`` with a fit
to route-5, since the make rule of its extraction wrote the fit over the
flow's table. The rule now writes the fit beside the SPEF, the committed
table was restored, and the check and the stage margins were run again
against it; the figures above are from that second run.

``make handoff`` wrote the views from the final database, each corner in a
session of its own: ``phy_lane_valid[0]`` has 816 ps of clock-to-output at the
slow corner and 502 ps at the fast corner.

Not run
-------

The ECO stage was not run on route-5, so the timing and slew misses stand as
routed.
