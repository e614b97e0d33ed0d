Integration notes
=================

``ampdu_aggregator`` is hardened once and placed three times in the SoC, one
instance for each radio. This note gives what chip integration needs beyond
the ports and registers of the interface description. The block is not
signed off yet. Each figure below names its run. Most come from route-5 (RTL
733cf14, flow 9bd982f) and its sign-off run, and the grid's drop comes from
run ir-1, which rebuilt the present grid on route-5's database. Route-5
predates the present flow, grid and synthesis, the deep-queue RTL and the
80 scan chains, so every route-5 figure will be replaced by the release
run's. The current RTL (08a01c9) has been taken through global route
(release-1) but not yet through detailed routing, so no view of it exists
yet.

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

The counts are those of the ports. In route-5 the register port's pins lay
between x = 2.2 and 33.1 um. The flow places each scan chain's ``scan_in``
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
from sign-off's extracted parasitics, each the midpoint of its early and late
arrival (route-5 sign-off). The SRAM clock pins are not counted.

============ ====== =================== ============ =========
Clock        Corner Insertion delay     Mean         Skew
============ ====== =================== ============ =========
``clk_core`` slow   360 to 437 ps       409 ps       77 ps
``clk_core`` fast   223 to 279 ps       252 ps       56 ps
``clk_reg``  slow   81 to 88 ps         85 ps        7.5 ps
``clk_reg``  fast   47 to 55 ps         52 ps        7.3 ps
============ ====== =================== ============ =========

The top gives each of the three instances its own branch and balances its
own registers on the block's ports to the block's mean insertion delay at
both corners. The timing views carry no source latency, so the top's tree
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
same current and adds to it. Route-5's sign-off, on the grid
before the pairs were centred on the bumps, found 2.44% on VDD and 4.36% on
VSS. The present grid, rebuilt on route-5's database with route-5's power,
drops 2.21% on VDD and 2.12% on VSS (run ir-1). With 2.2% in the block, a
top grid that drops 2% at the bumps leaves the cells 4.2% from the supply.
The top therefore budgets its own grid as its total static budget less the
block's 3%. The workload power of route-5 is 74.1 mW for each instance, of
which 54.6 mW is in the SRAMs.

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
Route-5 was stitched before the chain count went to 80. It had 72 chains
(0 to 70 on ``clk_core``, 71 on ``clk_reg``) of 26,617 flops, from 271 to
372 a chain, and 67 of them inverted.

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

The views of route-5 were written from a copy of its final database
(``6_final.odb``, whose checksum equals the one that sign-off recorded), run
route-5, RTL 733cf14, flow 9bd982f, stage ``6_final``.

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

What was checked on the views of route-5 (``make handoff-figures`` prints the
figures):

================== =================================================================================
View               Checked
================== =================================================================================
LEF                Size 267.030 x 179.550 um, the die of the final database. All 1,062 signal pins
                   lie on their edge and layer as in the table above. It is byte for byte the LEF
                   that the earlier target wrote from the same database.
Liberty            Clock-to-output at 5 fF of ``phy_lane_valid[0]``, ``phy_len_valid``,
                   ``mac_req_ready``, ``reg_ack`` and ``scan_out[0]``, against the latest and
                   earliest arrival in the same session. That session's slack at those ports is
                   within 5 ps of sign-off's at the same corner, from the same start points (the
                   view SDC has no input drivers, and each session picks its own reference
                   register).
netlist            143,276 instances. Nine are the SRAMs, and the other 143,267 equal sign-off's
                   count of placed cells.
SPEF               142,200 nets in each file, the same file as sign-off's SS and FF extraction
                   apart from its date line.
mode SDC           The reference registers lie within 0.7 ps (func) and 4.8 ps (shift) of sign-off's
                   mean arrival at both corners.
scan chains        72 chains, 26,617 flops, 271 to 372 a chain, as the own scan check found.
================== =================================================================================

The Liberty comparison found three things that the top must allow for
(route-5, arrivals at 5 fF with the block's derates):

===================== ====== ============== ============== ================
Port                  Corner View, rise and Latest arrival Earliest arrival
                             fall
===================== ====== ============== ============== ================
``phy_lane_valid[0]`` slow   841 / 851 ps   906 ps         520 ps
``phy_lane_valid[0]`` fast   514 / 507 ps   547 ps         312 ps
``phy_len_valid``     slow   914 / 922 ps   958 ps         584 ps
``mac_req_ready``     slow   779 / 791 ps   818 ps         519 ps
``reg_ack``           slow   309 / 323 ps   327 ps         180 ps
``scan_out[0]``       slow   643 / 635 ps   671 ps         574 ps
===================== ====== ============== ============== ================

First, each view gives one clock-to-output, from the latest path, at both
corners. On the ready and valid outputs that path is the reset gating from
the reset synchronizer, while the earliest comes from the port's own
register. The top reads the same arc for hold, so hold on these outputs
reads up to some 200 ps better there than it is (``phy_lane_valid[0]`` at
the fast corner: 507 ps in the view, 312 ps at the earliest). Hold at the top
on the block's outputs must therefore be checked flat, with the netlist and
the SPEF of each instance, or against the earliest arrivals. Second, the
arcs lie 1 to 6% below the latest arrival. A view written with the SDC's
derates removed was byte for byte the same, so the views leave out the
block's late derate of 5%, and the top must apply its own derate to the
block's arcs. Third, ``write_timing_model`` depends on the session before
it. With a timing report ahead of it the arcs came out 12 ps later on
``phy_lane_valid[0]`` than without one, from the same database and SDC. The
target now reports first, and the figures above are from that order.

Not checked: the input setup and hold arcs of the views against sign-off,
the arcs from ``scan_en``, the LEF's obstructions against the GDS, antenna
data (the abstract has none, so nets that cross the block's edge need their
antenna check at the top), the netlist against the GDS beyond sign-off's LVS
of the same database, and the SPEF's net count against the database.

Listed misses
-------------

These stand in the open items of sign-off for route-5 and will be judged
again at the release run.

=================== ======================================== ===========================================
Miss                Route-5                                  Effect on integration
=================== ======================================== ===========================================
setup               -20.5 ps at 66 endpoints, slow corner,   The block meets a period of 1.27 ns at the
                    lane crossbar paths inside the block     slow corner, not 1.25 ns. The views assume
                                                             the internal paths meet.
hold                -12.6 ps at ``scan_in[8]`` into the      With route-5's netlist the top must hold
                    first flop of its chain, slow corner     ``scan_in[8]`` at least 13 ps past the edge,
                                                             or the ECO must fix it. The chains have been
                                                             restitched since, so the port will differ.
slew                114 pins over 320 ps at the slow         Shift timing on those pins is extrapolated
                    corner, scan inputs of packers 0 and 1   beyond the Liberty limit, also at the
                    and the inputs of two scan-out buffers   buffers of ``scan_out[13]`` and ``[48]``.
final netlist       2 outputs (``phy_len_psdu_length[1:0]``) Simulation of the top with the block's RTL
against the RTL     and 3,238 registers differ from the RTL  may not match the netlist. Gate-level runs
                                                             of the top are needed until it passes.
IR drop             VSS 4.36% against 3%                     The present grid drops 2.12% on VSS on
                                                             route-5's database (run ir-1). The row stays
                                                             until a routed run carries that grid.
deep queues         latency of 93 and 47 cycles against 40   With route-5's RTL the PHY cannot count on
                    after deep picks and back-to-back        40 cycles from a request to its report when
                    requests on deep queues                  a slot queues more descriptors than its
                                                             window holds.
=================== ======================================== ===========================================

Changes merged since route-5 address most of these, and none of them has a
routed figure on a final database yet. The scan ports sit above their
chains' ends, and slew is repaired to 80% of its limit. Synthesis keeps
every register of the RTL under its own name. The M8 and M9 pairs are
centred on the bumps. The fit windows hold every queued descriptor as a
running sum and compare two picks' worth of entries, so the early start of a
pick works on deep queues too. Release-1 routed the current RTL and read,
before its ECO, setup -26.3 ps at nine endpoints and 114 pins over the slew
limit at the loads of a few nets of high fanout. The worst of them, a net of
110 loads, read 397 ps extracted, where the flow's estimate at release-2's
global route, from the same placement, puts it at 194 ps and the extraction
of release-2's first routing step at 243 ps. Release-1's ECO repairs were
not routed. Repair at global route now
keeps a setup margin of 10 ps, derived from release-1, and release-2 reads
setup +10.9 ps and hold +10.0 ps at global route with the flow's estimates.
