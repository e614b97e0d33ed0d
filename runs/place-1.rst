place-1: first placement of the full RTL
========================================

The first synthesis of the whole RTL (commit 4e30e61, FIT_DEPTH 16) gave
125,912 cells, 25,281 flops and 754 clock gates, against about 55,000 cells
and 19,000 flops in the plan. The floorplan generator sized the core from that
netlist at 56% and 1.5:1, which gave 257.4 um by 171.7 um (44,204 um2)
instead of the plan's 209 um by 139 um.

======================= ============ ==========
Item                    Plan         place-1
======================= ============ ==========
cells                   about 55,000 125,912
flops                   about 19,000 25,281
standard-cell area      --           16,685 um2
core                    29,000 um2   44,204 um2
placed utilization      56%          55.4%
======================= ============ ==========

Timing-driven global placement took 12.3 minutes and the whole run 27.8
minutes on four threads. With ideal clocks the worst setup path at the slow
corner had 21.7 ps of slack: a descriptor's slot decode in the request intake
fanning out to the running-sum adders of one fit window
(``excerpts/place-1-worst-setup.txt``). Hold at the fast corner was 12.5 ps
short on the descriptor SRAM's data inputs before any hold repair, as
expected for a macro with 50 ps of hold.

The cell count is the finding. The packers take 57,000 cells (14,500 flops),
mostly storage that the rates and the error handling need: the subframe list,
the fill buffer, the prefetch buffer and the end-of-MPDU markers. The fit
windows take 28,000. FIT_DEPTH was then set to 12, its smallest legal value,
which is the nearest to 50,000 cells, and the design stays well above it.

Not checked in this run: clock tree, routing, hold repair, IR drop.
