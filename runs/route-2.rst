route-2: clock tree, global and detailed routing on eight threads
=================================================================

This run took the RTL of commit ab0299d from an empty build folder through
synthesis, placement, the clock tree, global routing and detailed routing,
on eight threads, with the flow settings of commit 90113bc. Against route-1,
hold is repaired right after the clock tree with placement parasitics, once
the scan chains follow the clock leaves; the kit's delay cells (HB1xp67 to
HB4xp67) are freed for hold repair only; and the tree builder balances levels
across the clock gates.

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
synthesis           4 min      126,611 cells, 22,657 um2
placement           14 min     258.3 x 172.3 um core, 55.4% utilization; 72
                               chains, the longest 362 flops; floorplan check
                               passes
clock tree          13 min     setup -72.0 ps before repair, +1.9 after; hold
                               -92.8 ps at a ring's ``wd_in`` with 7,326
                               endpoints failing, +9.3 after 4,225 hold buffers
                               (3.7% area)
global route        25 min     0 overflow (M2 44.7%, M3 37.8%, M4 28.8%, M7
                               0.2%); setup +1.9 ps after repair of 625
                               endpoints; hold -5.0 ps after 440 more buffers;
                               two pins at 356 ps of slew against 320; 26,971
                               um2 of cells, 61% utilization
detailed route      running    pin access 12 min; pass 0 71 min, 50,259
                               markers, 839 mm of wire (M2 202, M3 322, M4 214
                               mm); pass 1 96 min, 7,084 markers; pass 2
                               at 80% with 4,958 markers at the stop
=================== ========== ==================================================

Hold was the problem of route-1, and it is fixed at the tree now. At the
fast corner the tree gives ungated registers their clock at about 300 ps and
registers behind clock gates at about 234 ps: seven balancing buffers (140
ps) sit in front of the ungated tree, and the gap that is left is 66 ps
against 50 to 110 before. The SRAM clock pins, hung on the nearest register
leaf, arrive late (341 ps at the fast corner for ring 6, 42 ps of it on the
leaf wire), so the write data from gated fill-buffer registers at 234 ps
needed up to three HB4xp67 cells per bit. A dedicated clock buffer for each
SRAM, fed from a trunk above the leaves, would remove most of those.

The remaining hold miss after global route is a scan input in functional
mode (``scan_in[15]`` into the first flop of its chain, -5.0 ps at the slow
corner), because the port's minimum input delay of 0 counts from the mean
clock arrival and that flop's clock is 75 ps later.

The worst setup path after global route ends on the enable of a clock gate in
packer 6 (``excerpts/route-2-grt-worst-setup.txt``): a clock gate's clock pin
sees the clock 167 ps before the registers that start the path, and a hold
buffer put in at the tree sits on the same path.

Detailed routing ran in 42 GB at its peak on this 47 GB machine, with a 40 GB
swap file added as a guard; route-1 had been stopped at 25 GB on four threads.

The markers of pass 1 are mostly end-of-line keep-out and spacing on M2 and
M3 (2,499 and 1,115), the usual mix of the passes before the router
converges.

A partial ``signoff run -D stage=5_1_grt --only
size,structure,crossings,placement,macros,grid`` judged the global-route
database (``excerpts/route-2-signoff-grt.txt``). All six checks pass: the
supply pins of tree and repair buffers are now connected, and the unread
``reg_addr[1:0]`` are listed with their reason.

=================== ============================ ============================
Check               route-1                      route-2
=================== ============================ ============================
hold after repair   -73.6 ps, 4,034 buffers       -5.0 ps, 4,665 buffers
                    (cap reached)                 (4,225 after the tree)
grid                20,572 supply pins unconnected pass
structure           2 unread inputs               pass
crossings           6 of 6                        6 of 6
detailed route      stopped at 25 GB, 20% of      pass 2 running, 42 GB
                    pass 0
=================== ============================ ============================

Not reached at this commit: the end of detailed routing, fill, the GDS, the
final report and the complete ``signoff run``. At the pace of passes 0 to 2,
detailed routing of this block takes four hours or more on eight threads, so
the next run starts it first and runs nothing memory-heavy beside it.
