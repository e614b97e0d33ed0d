Integration notes
=================

``ampdu_aggregator`` is hardened once and placed three times in the SoC, one
instance for each radio. This note gives what chip integration needs beyond
the ports and registers of the interface description. The block is not
signed off: its listed misses and their effect on integration are at the
end. Each figure below names its run. They come from release-5 (RTL d4ce847)
and its sign-off run, and the views from run handoff-3 on release-5's final
database.

Outline and pins
----------------

The die is 267.03 x 179.55 um with the core 2.16 um inside it on every side.
The flow derived this outline for route-5's netlist and now holds it fixed,
so every later run keeps it. More cells raise the placed utilization
instead, which the flow's floorplan check holds between 52% and 66%.
Sign-off's goals cap the die area at 47,950 um2.

=============== ===== ========================================================= =====
Edge            Layer Pins                                                      Count
=============== ===== ========================================================= =====
west            M4    ``mac_*``, below the descriptor SRAM                      211
east            M4    ``phy_*``                                                 618
south, west end M5    ``reg_*``, ``clk_reg``, ``rst_reg_n``                     85
north           M5    ``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``   164
=============== ===== ========================================================= =====

The counts are those of the ports. In release-5 the south pins lie between
x = 2.2 and 41.8 um. The flow places each scan chain's ``scan_in``
and ``scan_out`` on the north edge right above the chain's two ends, after
it restitches the chains in clock-tree order, so the scan pins move along
that edge from run to run.

The block routes signals on M2 to M7. M8 and M9 carry the supply straps
only, and the top routes no signal over the block on them.

Clocks
------

``clk_core`` runs at 1.25 ns and ``clk_reg`` at 5.0 ns, asynchronous to each
other. Each enters on its own pin and drives its own tree inside the block.
The insertion delay below is the clock arrival at the registers' clock pins
on the extracted clock wires of the final database, from the own clock-skew
check (release-5). The SRAM clock pins are not counted.

============ ====== =================== =========
Clock        Corner Insertion delay     Skew
============ ====== =================== =========
``clk_core`` slow   408.2 to 490.3 ps   82.1 ps
``clk_core`` fast   248.9 to 300.2 ps   51.4 ps
``clk_reg``  slow   120.7 to 148.8 ps   28.1 ps
``clk_reg``  fast   72.8 to 91.5 ps     18.7 ps
============ ====== =================== =========

The top gives each of the three instances its own branch and balances its
own registers on the block's ports to the block's insertion delay at both
corners. The mode SDC files of the hand-off name the reference register of
each port budget, whose arrival is the one to balance to. The timing views carry no source latency, so the top's tree
sees the block's insertion delay inside each arc.

Port budgets
------------

Every port is registered inside the block. Each budget is the time that the
block leaves to the top, counted from the clock edge at the block's mean
register arrival. The block met its side with the minimum external delay at
0 ps, so the top must also meet the minimum of 0 ps.

================================== ============= ============ ================
Ports                              Clock         Budget, func Budget, shift
================================== ============= ============ ================
``mac_req_*``, ``mac_dma_*``       ``clk_core``  625 ps       2.0 ns (held)
``phy_lane_*``, ``phy_len_*``      ``clk_core``  500 ps       2.0 ns (held)
``reg_*``                          ``clk_reg``   2.5 ns       2.0 ns (held)
``scan_in``, ``scan_out`` 0 to 78,  ``clk_core``  625 ps       2.0 ns
``scan_en``, ``test_mode``
``scan_in[79]``, ``scan_out[79]``  ``clk_reg``   2.5 ns       2.0 ns
================================== ============= ============ ================

For an input, the top's data must reach the pin no later than the budget
after that edge (setup) and no earlier than the edge (hold). For an output,
the top has the budget from the pin to the setup of its capturing register,
and its capture must not need the data before the edge. For example, with a
top register on ``phy_lane_data`` clocked at the block's mean arrival, the
wire and buffers from the pin to that register may take 500 ps less the
register's setup and the top's uncertainty. The reset pins are bounded by
one period of their clock and have no hold check.
Outputs are timed into 5 fF and inputs are driven by a ``BUFx4``, so a
longer wire at the top needs its own buffer next to the pin.

Reset
-----

Each domain has its own reset pin, asserted asynchronously and released
through a ``reset_sync`` two edges of its clock after the pin rises, so
each clock must run for its release. A core release also needs ``clk_reg``,
because ``mac_req_ready`` waits for the configuration that the register
domain sends again. The two domains can be reset alone.

================= =============================================================================
Reset             Behaviour
================= =============================================================================
``rst_core_n``    The core's port handshakes fall at once and the core loses its queues,
alone             rings, counters and PPDUs in flight. The register port keeps working.
                  After the release the register domain sends the whole configuration
                  again, and ``mac_req_ready`` rises once it has landed.
``rst_reg_n``     ``reg_ack`` falls at once and the registers return to their reset
alone             values. The core keeps its traffic, and takes the reset configuration at
                  the next request boundary after the release. Software must write
                  ``CONFIG`` again if it held other values.
================= =============================================================================

``test_mode`` bypasses both synchronizers, so that the tester drives the
resets from their pins.

Power
-----

The grid has rails on M1 and M2, straps on M5 to M7 with signal tracks
between them, and straps of 1.6 um on M8 and M9 over the whole core, the
macros included. The block expects the SoC's supply bumps over it on a
43.2 um grid for each net, with the first VDD bump at (12.96, 12.96) um from
the die's lower-left corner and VSS offset by half a pitch in both
directions. Each bump is a 16 um pad. On M8 and M9 the straps come in VDD
and VSS pairs at a 21.6 um pitch, each pair centred on a bump row or column,
so every bump sits on a crossing of its own net's straps, 1 um off its
centre each way, and feeds their via stack directly. If the SoC moves its
bump grid, the strap offset in the flow's grid must move with it. The
sign-off configuration gives the bump points as the sources of the IR-drop
analysis.

The outermost M8 and M9 straps leave 9.8 um of core on the west and south
edges and 12 to 13 um on the east and north edges without either layer. The
abstract's M9 pins are the straps, so they lie where the pairs lie and not
at the old positions of route-5's views.

Sign-off's limit of 3% static drop is the block's own share, measured from
ideal bumps. The SoC grid's drop from its supply to the bumps carries the
same current and adds to it. Release-5's sign-off finds 2.22% on VDD and
2.12% on VSS with the 72 bump points of each net as the sources (route-5,
on the grid before the pairs were centred on the bumps, found 2.44% and
4.36%). With 2.22% in the block, a top grid that drops 2% at the bumps
leaves the cells 4.22% from the supply. The top therefore budgets its own
grid as its total static budget less the block's 3%.

Test
----

Scan is full scan with 80 chains: chains 0 to 78 on ``clk_core`` and chain
79 on ``clk_reg``. ``scan_in[n]`` and ``scan_out[n]`` are the ends of chain
n. Once the clock tree is built, the flow stitches the chains again in
clock-tree order, so that neighbouring flops share their clock path, and
each chain holds at most 400 flops. A chain inverts when it holds an odd
number of flops, because the kit's scan flop has only an inverted output.
``make handoff`` traces every chain in the final database and writes its
flops in shift order, with its length and parity, into ``scan_chains.txt``.
In release-5's final database the 80 chains hold 30,371 flops, from 271 to
382 a chain, and 79 of them invert.

``scan_en`` selects shift and also holds every clock gate open.
``test_mode`` bypasses the two reset synchronizers. In shift mode both
clocks run at 10 ns. Note that the RTL ties ``scan_out`` to 0, since the
chains are stitched by the flow, so only the netlist shifts.

The SRAM models
---------------

The kit's SRAMs (``fakeram7_256x32`` and ``fakeram_256x64``) have a typical
Liberty view only (0.7 V, 25 C), which both corners load. Paths through them
carry a derate of 10% either way in both SDC files. Every port of the block
is registered, so no arc of the timing views runs through an SRAM, but the
internal timing on which the views rest, the power and the IR drop all
depend on the SRAM models. Each of them is an estimate until the SRAMs have
corner views.

Views
-----

``make handoff`` writes the views into ``build/ampdu_aggregator/handoff``
from the files of the final stage alone, with ``manifest.txt`` naming each
view's source, run, commits, stage, corner and SDC. Each Liberty view is
written in a session with its corner alone, from the final SDC without
``set_driving_cell``, because with several corners loaded the fast view
would take the slow clock-to-output, and because ``write_timing_model`` adds
the input driver's delay to every arc.

The views of release-5 were written by ``make handoff`` from its final
database (run release-5, stage ``6_final`` of the flow variant ``eco``),
whose checksums the manifest records (run handoff-3).

================================ ============ ============================== ================================
View                             Corner       SDC                            Content
================================ ============ ============================== ================================
``ampdu_aggregator.gds``                                                     layout, M1 to M9
``ampdu_aggregator.lef``                                                     outline, pins, obstructions,
                                                                             supply straps on M9
``ampdu_aggregator_slow.lib``    SS, 0.63 V,  ``ampdu_aggregator_view.sdc``  timing model
                                 100 C
``ampdu_aggregator_fast.lib``    FF, 0.77 V,  ``ampdu_aggregator_view.sdc``  timing model
                                 0 C
``ampdu_aggregator.v``                                                       netlist with scan stitched
``ampdu_aggregator_slow.spef``,  slow, fast                                  the final extraction; the kit
``ampdu_aggregator_fast.spef``                                               has one rule set, so both hold
                                                                             the same extraction
``ampdu_aggregator_view.sdc``                 the final SDC                  both modes at once, without
                                                                             the input drivers
``ampdu_aggregator_func.sdc``,   both         ``func.sdc``, ``shift.sdc``    each mode with its port budgets
``ampdu_aggregator_shift.sdc``                                               resolved on the routed tree
``func.sdc``, ``shift.sdc``                                                  as committed; they need the
                                                                             sign-off SDC procedures
``scan_chains.txt``                                                          chains traced in the database
================================ ============ ============================== ================================

What was checked on the views of release-5 (``make handoff-figures`` prints
the figures):

================== =================================================================================
View               Checked
================== =================================================================================
LEF                Size 267.030 x 179.550 um, the die of the final database. All 1,078 signal pins
                   lie on their edge and layer as in the table above (west 211, east 618, south
                   85, north 164). The supply pins are 12 VDD and 12 VSS straps on M9.
Liberty            Clock-to-output at 5 fF of ``phy_lane_valid[0]``, ``phy_len_valid``,
                   ``mac_req_ready``, ``reg_ack`` and ``scan_out[0]`` at both corners
                   (run handoff-3).
netlist            171,321 instances, nine of them the SRAMs.
SPEF               170,059 nets in each file, the final extraction.
scan chains        80 chains, 30,371 flops, 271 to 382 a chain, as the own scan check found.
================== =================================================================================

The comparison of the views' arcs with the latest and earliest arrivals in
the same session was made on release-3's views (run handoff-2), and shows
what the top must allow for (arrivals at 5 fF with the block's derates).
Release-5's views give arcs of the same kind (``phy_lane_valid[0]`` 919 and
942 ps slow, 555 and 556 ps fast), but their arrivals were not compared:

===================== ====== ============== ============== ================
Port                  Corner View, rise and Latest arrival Earliest arrival
                             fall
===================== ====== ============== ============== ================
``phy_lane_valid[0]`` slow   925 / 934 ps   970 ps         631 ps
``phy_lane_valid[0]`` fast   529 / 530 ps   552 ps         365 ps
``phy_len_valid``     slow   799 / 806 ps   870 ps         636 ps
``mac_req_ready``     slow   881 / 891 ps   925 ps         558 ps
``reg_ack``           slow   281 / 305 ps   309 ps         182 ps
``scan_out[0]``       slow   613 / 610 ps   635 ps         546 ps
===================== ====== ============== ============== ================

First, each view gives one clock-to-output, from the latest path, at both
corners. On the ready and valid outputs that path is the reset gating from
the reset synchronizer, while the earliest comes from the port's own
register. The top reads the same arc for hold, so hold on these outputs
reads up to some 200 ps better there than it is (``phy_lane_valid[0]`` at
the fast corner: 529 ps in the view, 365 ps at the earliest). Hold at the
top on the block's outputs must therefore be checked flat, with the netlist
and the SPEF of each instance, or against the earliest arrivals. Second, the
arcs lie 1 to 9% below the latest arrival. Route-5's views, written once
with the derates removed, came out byte for byte the same, so the views
leave out the block's late derate of 5%, and the top must apply its own
derate to the block's arcs. The rest of the gap (``phy_len_valid``, 8%) was
not analysed. Third, ``write_timing_model`` depends on the
session before it (route-5: 12 ps on ``phy_lane_valid[0]`` with a timing
report ahead of it), so the target reports first.

Not checked: the input setup and hold arcs of the views against sign-off,
the arcs from ``scan_en``, the LEF's obstructions against the GDS, antenna
data (the abstract has none, so nets that cross the block's edge need their
antenna check at the top), the netlist against the GDS beyond sign-off's LVS
of the same database, the SPEF's net count against the database, and the
mode SDC files' reference registers against sign-off's clock arrivals
(route-5's lay within 5 ps).

Listed misses
-------------

These stand in ``signoff/pending`` after release-5's sign-off.

=================== ======================================== ===========================================
Miss                Release-5                                Effect on integration
=================== ======================================== ===========================================
slew                2 pins over 320 ps at the slow corner,   The inputs of the output buffers of
                    the inputs of the output buffers of      ``scan_out[57]`` and ``scan_out[50]``,
                    ``scan_out[57]`` (326.5 ps) and          2% over; the arcs of those two scan
                    ``scan_out[50]`` (325.0 ps)              outputs are extrapolated beyond the
                                                             Liberty tables. Shift runs at 10 ns with
                                                             about 7 ns of setup to spare.
capacitance         ``_173037_/Y`` at 23.25 to 24.02 fF      An internal net, up to 4% over; no port is
                    against 23.04 fF                         affected.
RC correlation      11.2% median and 34.5% at the 95th       None at the views, which rest on the
                    percentile against 5% and 15%            extraction. It bears on the flow's
                                                             estimates for the next block.
=================== ======================================== ===========================================

Setup and hold are met in both modes at every corner (setup +2.4 ps at the
slow corner, hold +1.3 ps at the fast corner), so the views assume internal
paths that meet. Inside the block hold is only 1.3 ps from its limit, and
flat timing at a top has read hold 4 to 6 ps worse than a block alone, so
the top's flat run must judge the block's hold as well and may find misses
there.
