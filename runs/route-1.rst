route-1: clock tree and global route, detailed route stopped on memory
======================================================================

This run took the RTL of commit 76d0505 through scan stitching, the clock
tree and global routing on four threads, in a build folder of its own. It is
the first run of the routing stages. Detailed routing did not finish.

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
synthesis           5 min      125,900 cells, 25,908 flops, 754 clock gates
placement           18 min     55.4% utilization; 71 core chains of 361 to 363
                               flops and one register-clock chain of 271
clock tree          10 min     setup WNS +2.0 ps (placement parasitics); hold
                               -89.5 ps, not repaired at this stage
global route        107 min    0 overflow, 23.3% routing usage, 1,045 mm of
                               wire; setup WNS -0.2 ps after repair (-81.3
                               before); hold -73.6 ps at a ring's ``wd_in`` after
                               4,034 hold buffers (the cap); 138,446 instances,
                               26,200 um2, 59% utilization; clock skew 256.5 ps
                               on ``clk_core``, 56.9 ps on ``clk_reg``
detailed route      stopped    pin access 33 min, then 25 GB at 20% of the
                               first iteration and still rising on a 47 GB
                               machine
=================== ========== ==================================================

Hold is the main timing problem. At the fast corner, registers behind clock
gates get their clock at 232 to 241 ps and ungated ones at 290 to 350 ps,
because the tree builder put six balancing buffers (76 ps) on the ungated
branch. A scan chain ordered by location alone then crosses between the two
on most hops. At the first try after the tree 17,009 endpoints missed hold,
14,798 of them scan inputs. Reordering each chain by clock leaf cut that to
7,604 at global route, at the cost of chain wire (34.6 mm to 73.6 mm). The
SRAM clock pins, hung on the leaf of the nearest register, add 58 ps of wire.

A partial sign-off run on the global-route database passed size and macros.
Crossings failed with 121 crossings that had no entry, and passed 6 of 6 once
the handshakes, flags and resets were listed in the configuration. Grid
failed with 20,572 supply pins of tree and repair buffers on no net, so
``global_connect`` now follows the tree and global route (not yet rerun).
Structure failed on two unread inputs, ``reg_addr[1:0]``, which the register
port ignores by design and which still need an entry with that reason.

Next, in one run: smaller design before detailed routing can fit this
machine; hold repair right after the tree with placement parasitics and the
chain reorder before it; balanced gated and ungated branches.
