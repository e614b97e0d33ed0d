Integration notes
=================

``ampdu_aggregator`` is hardened once and placed three times in the SoC, one
instance for each radio. This note gives what chip integration needs beyond
the ports and registers of the interface description: the views, the
outline and pins, clocks and timing budgets, power, test and the figures
that still rest on estimates. Run figures are from the run records in
``runs/``.

Views
-----

``make handoff`` writes the views into ``build/ampdu_aggregator/handoff``
from the final database of the flow.

============================== ==============================================
View                           Content
============================== ==============================================
``6_final.gds``                layout, ASAP7 layers, M1 to M9
``ampdu_aggregator.lef``       abstract: outline, pins, obstructions on the
                               signal layers, supply pins on M9
``ampdu_aggregator_slow.lib``  timing model at the slow corner (SS, 0.63 V,
                               100 C), written in a session of its own
``ampdu_aggregator_fast.lib``  timing model at the fast corner, in a session
                               of its own
``6_final.v``                  gate-level netlist with scan stitched
``6_final.spef``               extracted parasitics
``func.sdc``, ``shift.sdc``    the block's constraints by mode
============================== ==============================================

Each Liberty view is written with one corner loaded. With several corners
loaded, the fast view would take the slow clock-to-output and hide hold
misses at the top.

Outline and pins
----------------

The outline is a rectangle of 1.5:1, fixed at RTL freeze (see the README).
The MAC ports (``mac_*``) are on the west edge, the PHY lanes and the length
report (``phy_*``) on the east edge, the register port with ``clk_reg`` and
``rst_reg_n`` on the west part of the south edge, and ``clk_core``,
``rst_core_n``, ``scan_*`` and ``test_mode`` on the north edge. Pins on the
east and west edges are on M4, those on the north and south edges on M5. M8
and M9 carry power only, so the top routes no signal over the block on them.

Clocks and timing budgets
-------------------------

``clk_core`` runs at 1.25 ns and ``clk_reg`` at 5.0 ns, asynchronous to each
other. Every port is registered inside the block, and the port budgets count
from the mean clock arrival at the block's registers:

================================ ========= ===========================
Ports                            Clock     Budget outside the block
================================ ========= ===========================
``mac_req_*``, ``mac_dma_*``     clk_core  625 ps in and out
``phy_lane_*``, ``phy_len_*``    clk_core  500 ps in and out
``reg_*``                        clk_reg   2.5 ns in and out
================================ ========= ===========================

After the clock tree of run route-2 the insertion delay of ``clk_core`` was
441 to 566 ps at the slow corner and 294 to 397 ps at the fast corner, and
that of ``clk_reg`` 84 to 96 ps and 50 to 59 ps (placement parasitics). The
top balances its own registers on these ports to those figures. Flat timing
of a block inside a top was seen 4 to 6 ps worse in hold than the block alone
on this kit, so the block keeps a hold margin of 10 ps.

The descriptor SRAM and the staging rings have a typical Liberty view only.
Paths through them carry a derate of 10% either way, and every figure that
depends on them is an estimate.

Power
-----

The grid has rails on M1 and M2, straps on M5 to M7 with signal tracks
between them, and straps of 1.6 um on M8 and M9 at a 21.6 um pitch, over the
macros too. The block expects the SoC's supply bumps over it on a 43.2 um
grid for each net, with the first VDD bump at (12.96, 12.96) um from the
die's lower-left corner and VSS offset by half a pitch in both directions.
Each bump is a 16 um pad. The M8 and M9 straps come in VDD and VSS pairs
centred on the bump rows and columns, so every bump sits on a crossing of its
own net's straps, 1 um off its centre each way. If the SoC moves its bump
grid, the strap offsets must move with it. ``signoff/ampdu_aggregator.toml``
gives the bump points as the sources of the IR-drop analysis.

The specification's limit of 3% static drop is the block's own share,
measured from ideal bumps. The SoC grid's drop from its supply to the bumps
carries the same current and adds to it: with 2.2% in the block (run ir-1),
a top grid that drops 2% at the bumps leaves the cells 4.2% from the supply.
The top therefore budgets its own grid as its total static budget less the
block's 3%.

Test
----

Scan is full scan with 72 chains of at most 400 flops: chains 0 to 70 on
``clk_core`` and chain 71 on ``clk_reg``. Chains invert, because the kit's
scan flop has only an inverted output; the chain list with the parity of each
chain is written by the flow next to the database. ``scan_en`` also holds
every clock gate open. ``test_mode`` bypasses the two reset synchronizers so
that the resets are controlled from their ports during test. In shift mode
both clocks run at 10 ns.
