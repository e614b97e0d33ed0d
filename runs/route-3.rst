route-3: the frozen RTL to detailed routing on twelve threads
==============================================================

This run took the frozen RTL (commit 90113bc) from an empty build folder
through synthesis, placement, the clock tree, global routing and detailed
routing, on twelve threads, with the flow of commit a3252ac. Against route-2
it has two flow changes. Global routing now gives M2 and M3 less capacity
(adjustments of 0.50 and 0.40, against 0.20 on M4 to M7, set before global
routing only, so placement still sees the kit's 0.25). The V6 power vias
between M6 and M7 are spaced for the deck (cut pitch 0.34 by 0.08 um).

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
synthesis           3 min      129,529 cells, 23,050 um2 with the macros
floorplan and       15 min     260.4 x 173.6 um core, 55.5% utilization; 72
placement                      chains of 26,201 flops, the longest 367;
                               floorplan check passes; no SLVT cell
clock tree          18 min     setup -120.9 ps before repair, +1.1 after; hold
                               -115.0 ps with 7,490 endpoints failing, +7.0
                               after 4,152 hold buffers (3.8% area)
global route        22 min     0 overflow; setup +0.5 ps; hold -5.7 ps on scan
                               inputs at the slow corner; 27,427 um2 of cells,
                               61% utilization
detailed route      running    pin access 7 min; pass 0 52 min, 44,363 markers;
                               pass 1 85 min, 6,415; pass 2 54 min, 4,284
=================== ========== ==================================================

Less capacity on M2 and M3 moved wire up, as intended
(``excerpts/route-3-congestion.txt``). Global-route demand fell by 21% on M2
and 9% on M3 and rose on M4 to M6, for 3% more wire in all. Detailed routing
then started from fewer markers and went faster, even allowing for the
threads:

=================== ============================ ============================
Item                route-2 (eight threads)      route-3 (twelve threads)
=================== ============================ ============================
demand M2 / M3 / M4 428,024 / 527,046 / 307,353  337,650 / 478,534 / 395,540
global-route wire   1,080,649 um                 1,114,800 um
pass 0              71 min, 50,259 markers       52 min, 44,363 markers
pass 1              96 min, 7,084                85 min, 6,415
pass 2              stopped at 80%, 4,958        54 min, 4,284
peak memory         44 GB                        46 GB and 3 GB of swap
=================== ============================ ============================

The markers after pass 2 are mostly M2 end-of-line keep-out (1,482) and M3
spacing (633). The hold misses left after global route are scan inputs in
functional mode (``excerpts/route-3-grt-worst-hold.txt``): the port's
minimum input delay of 0 counts from the mean clock arrival, 418 ps, and the
first flop of the chain gets its clock at 486 ps. The worst setup path is
``excerpts/route-3-grt-worst-setup.txt``.

A partial ``signoff run -D stage=5_1_grt --only
placement,size,structure,grid,macros,crossings`` on the global-route database
passed placement, size, grid, macros and crossings. Structure failed on four
unread inputs, ``mac_req_data[23:20]``, which are reserved in every beat type
since the frozen RTL keeps only 14 bits of a descriptor; they are now listed
under ``[[allow]]`` with that reason.

The tree of this run fails the own clock-skew limit: 135.8 ps for
``clk_core`` at the slow corner against 125 (run cts-1, which repeated this
tree stage). Run cts-1 also gave each SRAM a clock buffer of its own; that
hook is committed but this run was built before it.
