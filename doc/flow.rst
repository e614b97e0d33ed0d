Implementation flow
===================

The block is built by OpenROAD-flow-scripts on the ASAP7 platform as
installed. The project's ``Makefile`` and ``flow/flow.mk`` call the flow's own
Makefile once a stage, with ``flow/config.mk`` as the design configuration and
``build/ampdu_aggregator`` as its work folder. Everything that the project
adds to the stock flow is either a setting in ``flow/config.mk``, a hook
script in ``flow/`` that the flow sources at a fixed point, or a file that a
project script writes into the build folder before the stage that reads it.
This guide is meant for the next block that takes the flow over. It gives the
stages, the settings and hooks, and what we would change for another outline,
memory set or clock.

Running it
----------

Each stage has a make target, and each target runs the ones before it. The
flow's Makefile is not safe under parallel make, so it always runs with
``-j1``. ``NUM_CORES`` (4 by default) sets the thread count of synthesis to
the clock tree, and ``ROUTE_CORES`` (``NUM_CORES`` unless given) that of
global and detailed routing, the final stage and the ECO. Results repeat
exactly only at the same counts, so a run's record names both. A run from an
empty build folder to the GDS is ``make finish``. ``make signoff`` adds the
timing ECO, the complete ``signoff run`` and every own check.

A stage is redone when the content of its inputs changes, not their dates.
The flow's Makefile compares dates, so before each stage
``flow/stage_stamp.py`` hashes the stage's inputs (its hook scripts, the
settings that every stage reads, the thread counts and the stamp of the
stage before) and compares the hash with the one stored when the stage last
completed (``build/.../stamps``). Equal, the stage's results keep their
content and get new dates in their old order, so the flow's Makefile finds
them current; different or missing, the results of that stage and every later
one are removed and redone. A fresh checkout over a kept build folder
therefore redoes nothing, and a change to ``flow/global_route.tcl`` redoes
global routing and what follows it, not placement. A file that the stage
lists do not name (a new hook) must be added to ``STAGES`` in that script.

===================== ============================================================
Target                Stage
===================== ============================================================
``make setup``        kit restrictions into ``build/.../tech``
``make synth``        synthesis with clock gates
``make floorplan``    fixed outline, macros, placement screens, pins, grid, scan
                      flop swap
``make place``        global placement, scan stitching, resizing, setup repair to
                      the placement margin, detailed placement, floorplan check
                      and SLVT share
``make cts``          clock tree, delay pass for early clock gates and leaves,
                      SRAM clock buffers, chains restitched in clock-tree order,
                      setup and hold repair
``make global-route`` global route with its own repair
``make route``        detailed route and fill
``make finish``       final report and GDS
``make eco``          timing ECO on the routed block (flow variant ``eco``),
                      whose ``6_final`` files are the block's final files
``make handoff``      hand-off views and their manifest
``make own-checks``   the project's own checks on the final database
``make signoff``      the flow to GDS, ``signoff run`` and the own checks
===================== ============================================================

Every stage writes its database into
``build/ampdu_aggregator/results/asap7/ampdu_aggregator/base``, and its
reports and logs next to it. Run records name the run and the commits of its
RTL and flow.

The other targets read what a stage has written, or run apart from the flow.

======================== =========================================================
Target                   What it does
======================== =========================================================
``make test``            CI's command, run as ``make -j3 test``: the flow through
                         global placement with its screens, placement checks,
                         early sign-off and scan and reset simulations, beside the
                         bench with coverage and mutants, the model tests, the
                         store proof and every check's negative case
``make early``           ``signoff run --early`` on the globally placed database
``make timing-place``    functional timing of ``3_place.odb`` at both corners
                         with the platform's RC
``make supply-bumps``    the SoC's bump points over the final database, as
                         sign-off's IR-drop sources
``make store-proof``     induction proof of a fit window's store bounds
                         (``store-proof-bad`` must fail)
``make ring-proof``      induction proof of the descriptor ring bound
                         (``ring-proof-bad`` must fail)
``make bench-depths``    the bench at other fit-window depths (see below)
``make rc-fit``,         layer RC fitted to a routed block (see "Layer RC")
``make rc-refit``
``make placement-image`` the placed block as ``doc/images/placement.png``
======================== =========================================================

Technology set-up
-----------------

``flow/tech_setup.py`` reads the installed platform (its ``config.mk`` and the
slow-corner Liberty files) and writes ``tech.mk``, ``routing.tcl`` and
``dont_use.txt`` into ``build/ampdu_aggregator/tech``. ``flow/config.mk``
stops when ``tech.mk`` is missing, so ``make setup`` comes first. The script
only restricts the kit. It copies nothing from it, adds no cell and no rule,
and stops when a cell that it names is not in the kit's Liberty, so a kit
update that renames a cell is caught here and not halfway through a run.

========================= ============================ =====================================================
Setting                   Value                        Why
========================= ============================ =====================================================
``ASAP7_USE_VT``          LVT RVT SLVT                 The first flavour gives the flops and clock buffers,
                                                       so the clock tree and the registers are LVT.
``TECH_DONT_USE_CELLS``   the platform's list, then    The platform bars ``*x1p*`` and ``*xp*`` cells,
                          ``DFFHQx4`` and ``DFFLQx4``  scan flops and ICGs. Synthesis maps every flop to
                                                       ``DFFHQx4`` unless told otherwise, and no scan flop
                                                       has its Q output, so the scan swap could not take it.
``SYNTH_DONT_USE_CELLS``  every RVT and SLVT cell      Synthesis maps to LVT alone, and only timing repair
                                                       may pick RVT or SLVT later.
``MIN/MAX_ROUTING_LAYER`` M2 to M7                     M1 carries the rails and the cells' pins.
``MIN_CLK_ROUTING_LAYER`` M4                           The tree is routed from M4 up.
``POWER_ONLY_LAYERS``     M8, M9                       The grid's 1.6 um straps, on which the SoC's
                                                       supply bumps land, take both.
``CTS_BUF_LIST``          ``BUFx12f``, ``BUFx8``,      Strong buffers for the large core tree. The
                          ``BUFx4f`` (LVT)             smallest one also drives each SRAM's own clock and
                                                       the delay pass.
``HOLD_BUF_CELLS``        ``BUFx2`` and ``HB1xp67`` to The kit bars its delay cells, but each gives the hold
                          ``HB4xp67`` (LVT)            delay of three or four ``BUFx2``. They are freed only
                                                       inside hold repair, where the SRAM inputs need the
                                                       most delay.
``PORT_DRIVER_CELL``      ``BUFx4`` (LVT)              Input and output buffers that scan stitching places
                                                       at the scan ports, the same cell that the SDC gives
                                                       as each input's driver.
``SLVT_MAX_SHARE``        0.25                         The project's cap on the SLVT share of the cells,
                                                       read by the SLVT share check.
``FASTROUTE_TCL``         ``tech/routing.tcl``         Routing layers and a capacity adjustment of 0.25 on
                                                       M2 to M7, which placement reads. Global routing
                                                       sets its own adjustments (see below).
========================= ============================ =====================================================

``dont_use.txt`` keeps the reason for each pattern that the project adds to
the platform's list. Note that scan flops and ICGs stay on the list, because
the scan swap and the clock-gate pass place them by name and no repair step
may add more.

Stages and settings
-------------------

Synthesis
~~~~~~~~~

========================== ================== ===================================================
Setting                    Value              Why
========================== ================== ===================================================
``CORNER``                 WC                 The platform's default corner is the fast one.
``SYNTH_HDL_FRONTEND``     slang              SystemVerilog front end
``SYNTH_SCRIPT``           ``flow/synth.tcl`` Own script, which keeps every RTL register and
                                              adds the clock gates
``ADDER_MAP_FILE``,        empty, 1           With the stock adder map and RVT first, arithmetic
``ABC_AREA``                                  on this kit falls well short of 800 MHz. Yosys maps
                                              it itself, and ABC runs its area script with the
                                              clock period as its delay target.
``ABC_CLOCK_PERIOD_IN_PS`` 1250               the core clock
``SYNTH_HIERARCHICAL``     0                  flat, as sign-off reads it
``CLOCK_GATE_CELL``        ``ICGx1`` (RVT)    The flow infers no clock gates.
``CLOCK_GATE_MIN_FLOPS``   4                  No gate for fewer registers.
``SCAN_ENABLE_PORT``       ``scan_en``        The SE pin of every inserted gate, so that shift
                                              opens every gate, as in the RTL's ``clock_gate``.
``SDC_FILE``               ``flow/flow.sdc``  ``func.sdc`` with ``scan_en`` left free
========================== ================== ===================================================

``flow/synth.tcl`` runs the generic steps of ``synth -noabc`` one by one,
because sign-off's ``rtl`` check must pair every register of the netlist
with a register of the RTL. Arrays are mapped to registers word by word
(``memory -nowiden -nordff``) before those steps. Left to them, an array of
eight words came out as two words of four, so that registers took other
words' names (``u_lane_crossbar.out_slot[1][0]`` held lane 4), and a table's
address register was folded into its read port and came out behind the
table. Every optimization then runs with ``-keepdc``. A register without
reset starts from any value, so two equal ones must not be merged
(``phy_len_psdu_length[1:0]`` and ``phy_len_eof_pad[1:0]``), and one that
always loads a constant must not be replaced by it. These were the causes of
route-5's ``rtl`` miss of 3,238 registers. Flops and logic are mapped after
the clock-gate pass, with the LVT cells alone.

``flow/flow.sdc`` is the one SDC of the flow. It sources ``func.sdc`` and
then frees ``scan_en``, so that repair sees the shift paths too (hold on them
matters), with a bound of one shift period on the scan enable's fan-out.
Sign-off judges the two modes on their own. Note that the flow copies the SDC
only when it synthesizes, so ``make synth`` copies a changed constraint file
by a rule of its own.

Floorplan, macros and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` writes ``floorplan.mk``, ``macros.tcl`` and
``pins.tcl`` into ``build/ampdu_aggregator/floorplan``, which
``flow/config.mk`` includes. It reads its targets from
``flow/floorplan.toml`` and checks the synthesized netlist for one
descriptor SRAM and eight rings. The outline is fixed in ``[outline]``. It is
the outline that the flow derived for route-5's netlist at 56% starting
utilization and 1.5:1, and place-3 was the first run on it. The netlist now
only feeds an area estimate, which the script prints with the utilization
that it implies (``summary.txt``).

========================= ========================= ==============================================
Setting                   Value                     Why
========================= ========================= ==============================================
core, die                 262.71 x 175.23 um,       fixed outline, on the site grid
                          267.03 x 179.55 um
core margin               2.16 um                   eight rows between die and core
utilization band          52% to 66%                placed utilization that the floorplan check
                                                    accepts
area estimate             cells, scan flop growth,  Scan flops are swapped in after the floorplan
                          five hold buffers per     and the SRAM inputs need hold buffers, so the
                          SRAM input                estimate counts both.
descriptor SRAM           north-west corner         pins east, toward the fit windows
staging rings             two banks of four, north  pins east into a packer column of 8 um each,
                          and south edges           with a channel of at least 15 um between banks
east strip                30 um                     logic between the ring band and the ``phy_*``
                                                    pins
macro halo                1 um                      placement blockage and row halo around every
                                                    macro
placement screens         50% density, packer       soft blockages for the fan-out of the ring pins
                          columns and a 12 um mouth
                          in front of each ring
pin edges                 by interface              ``mac_*`` west, ``phy_*`` east, register port
                                                    south-west, clocks, resets and test north
``POST_FLOORPLAN_TCL``    ``flow/scan_flops.tcl``   scan flop swap
``PDN_TCL``               ``flow/pdn.tcl``          the grid (see below)
========================= ========================= ==============================================

Because the outline no longer follows synthesis, an RTL change that adds
area raises the utilization and leaves the die alone. The floorplan check
holds placed utilization to the band, on the globally placed database in CI
and after placement in every run. ``floorplan.py`` also stops when the core
leaves less than 20 um of logic beside the descriptor SRAM west of the ring
band, or a channel under 15 um between the banks.

Each ring's pins fan out east through its packer column and then into the
band between the banks. ``macros.tcl`` puts a soft blockage at 50% density
over each packer column and over a mouth 12 um deep in front of each ring,
which reaches half a ring's width to either side of the column. Soft
blockages bound only the density of global placement, and detailed placement
ignores them. With the density setting of the next section they brought the
highest 10 um bin of M2 to M4 demand from 71% (route-5) to 67% (place-3).

``flow/scan_flops.tcl`` swaps every ``DFFHQNx1`` to ``x3`` for the ``SDFH``
of the same drive and flavour by odb, because the flow's own scan insertion
crashes on this kit. SE joins ``scan_en``, and until stitching each SI is
held on the flop's own QN, so no tie net spans the block.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds rails on M1 and M2, straps on M5 (5.4 um pitch), M6
(5.4 um) and M7 (10.8 um) with signal tracks between them, and straps of
1.6 um on M8 and M9 over the whole core, the macros included. On M8 and M9
the straps come in VDD and VSS pairs 0.4 um apart at a 21.6 um pitch, VDD
first, at an offset of 9.8 um. The SoC's bumps start 10.8 um into the core
and alternate between VDD and VSS every 21.6 um, so each pair is centred on
a bump row or column, and every bump lies on a crossing of its own net's M8
and M9 straps, 1 um off its centre each way, and feeds their via stack
directly. The SRAMs' M4 supply bars join the M5 straps that cross them.

The pairs used to start 2.0 um into the core, and route-5's sign-off found
4.36% drop on VSS against 2.44% on VDD. Run ir-1 traced the difference to
the bumps. Every VSS bump fed M9 between two VSS M8 straps and lost some
3 mV in the strap before its current reached M8. Rebuilt with the present
grid on route-5's database, the drop is 2.21% on VDD and 2.12% on VSS
(ir-1). Widths, pitches, via arrays and the layers below M8 are as before,
so signal routing sees no change. Note that the outermost M8 and M9 straps
now leave 9.8 um of core on the west and south and 12 to 13 um on the east
and north without either layer.

The via pitches between M6 and M7, M7 and M8, and M8 and M9 are set, because
the generator's default arrays break the deck's V6 spacing and the GDS wire
check. ``flow/supply_bumps.tcl`` (``make supply-bumps``) prints the SoC's
bump points over the block, which sign-off takes as its IR-drop sources. A
bump feeds three points 7 um apart on the M9 strap of its net under its
16 um pad. The script stops when no strap of the net lies under a pad,
because the real bump could not reach a strap further off.

Placement with scan stitching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ============================ =============================================
Setting                    Value                        Why
========================== ============================ =============================================
``PLACE_DENSITY_LB_ADDON`` 0.05                         target density just over the placer's lower
                                                        bound (see below)
``GPL_TIMING_DRIVEN``,     1, 1
``GPL_ROUTABILITY_DRIVEN``
``POST_GLOBAL_PLACE_TCL``  ``flow/scan_chains.tcl``     stitching by location
``SCAN_MAX_CHAIN_FLOPS``   400                          chain length limit
``SCAN_CLOCK_PORTS``       ``clk_reg:79 clk_core:0-78`` one clock domain a chain, and both SDC
                                                        files name chain 79 as the register clock's
``POST_RESIZE_TCL``        ``flow/place_repair.tcl``    setup repair to the placement margin, then
                                                        supplies for the cells added since the grid
``SLEW_MARGIN``            20                           Repair aims at 80% of the slew limit.
========================== ============================ =============================================

The global placer counts the soft screens as fixed area, so its lower bound
rose to 0.57 and the addon of 0.05 gives a target of 0.60 (place-3). Route-5
placed with an addon of 0.20 at 0.64 over a bound of 0.54, and left the
south-west corner and the corners east of the ring banks empty. The spread
costs wire. Place-3's global route was 3.6% longer than route-5's.

``flow/scan_chains.tcl`` traces each scan flop's clock to its port through
clock gates and buffers, splits each domain into equal strips from west to
east, and runs each chain down the west half of its strip and back up the
east half, so that both ends lie near the north edge. A synchronizer's second
stage always follows its first, so no chain ends on a first stage. Each
chain's ``scan_in`` and ``scan_out`` are then placed on the north edge right
above its two ends, at least four M5 tracks from any other pin, and their
port buffers (``PORT_DRIVER_CELL``) move to the pins. The pin placer runs
before stitching and saw no loads on these ports, so in route-5 it put them
in the two northern corners, and entry and exit wires of up to 260 um gave
route-5's sign-off its slew misses. The script writes ``scan_chains.txt``
next to the database. The chains only hold until the tree is built, when
they are stitched again (see "Clock tree").

The deep-queue change brought the core clock's flops past what 71 chains of
400 hold, so the block now has 80 chains, 79 on ``clk_core`` and one on
``clk_reg``.

``SLEW_MARGIN`` applies to every ``repair_design`` of the flow. In route-5
the flow read some long scan nets 40% under extraction (270 ps against
481 ps at sign-off), and its repair saw no slew miss there.

Clock tree
~~~~~~~~~~

=========================== ==================================== ================================================
Setting                     Value                                Why
=========================== ==================================== ================================================
``CTS_ARGS``                sink clustering, clock net repair,   Without level balancing, gated registers got
                            ``-balance_levels``, the buffer list their clock well before ungated ones at the
                                                                 fast corner. ``CTS_ARGS`` replaces the flow's
                                                                 own arguments.
``PRE_CTS_TCL``             ``flow/cts_pre.tcl``                 SRAM clock pins off
``POST_CTS_TCL``            ``flow/cts_post.tcl``                delay pass, SRAM clock buffers, restitching,
                                                                 repair
``SKIP_CTS_REPAIR_TIMING``  1                                    The repair runs in ``cts_post.tcl`` once the
                                                                 port budgets count from the built tree.
``BLOCK_SDC_FILE``          ``flow/flow.sdc``                    The flow unsets ``SDC_FILE`` by then.
``HOLD_SLACK_MARGIN``       10 ps                                Hold inside a block reads a few ps worse in
                                                                 flat timing of a top than alone on this kit.
``CTS_HOLD_BUFFER_PERCENT`` 6                                    cap on hold buffers, percent of instances
``SKIP_LAST_GASP``          1                                    It ran hundreds of passes without gain here.
=========================== ==================================== ================================================

Clock wires are estimated with the clock values of the fitted layer RC (see
"Layer RC") in the tree builder, the delay pass and the repairs of this
stage. Estimated on M5, as before the fit, route-5's tree came 35 ps earlier
than at global route, where it lies on M4 to M7, and was balanced for wires
faster than it got. The fitted values matched route-5's global route within
5 ps (place-3).

The tree builder would put the SRAMs on a macro tree of their own, clocked
well ahead of the registers, so ``cts_pre.tcl`` takes their clock pins off.
``cts_post.tcl`` then works in four steps.

1. The delay pass. The tree builder treats the clock gates as macros (780 of
   them in place-3), builds one tree to the gates and one to the ungated
   registers, and balances the two with delay buffers. That left route-5's
   core clock 78 ps apart at its registers. The pass finds, for every clock
   gate and every ungated leaf buffer, the arrival at the fast corner at one
   of its registers. Each one that lies early gets a clock buffer ahead of
   its clock input, one a pass and at most six passes, until it lies within
   half a buffer of the arrival that 80% of the core clock's registers
   reach. In place-4 it added 1,196 buffers, and the core clock's skew at
   global route came to 89.5 ps at the slow corner (route-5: 94.5 ps). The
   pass judges each gate by one of its registers, so a gate whose net covers
   a wide area keeps the spread within it.
2. The SRAM clocks. Each SRAM gets a buffer of its own next to its clock
   pin, hung on the tree net whose arrival comes closest to the mean arrival
   at the registers that write and read it. A late clock counts three times
   an early one, since it costs hold buffers on every data bit. A clock
   ahead of the registers would save more of them, but the skew check takes
   the SRAMs as sinks, and in place-3 a lead of 25 ps made them its earliest.
3. The chains in clock-tree order (``flow/scan_reorder.tcl``). A walk of each
   clock tree, depth first from its port, lists the domain's flops leaf by
   leaf, nearest first. The walk is cut into equal pieces, one for each of
   the domain's chains and never between a synchronizer's two stages, and
   the pieces go onto the ports from west to east. Each chain's ports and
   their buffers then move above its new ends, and ``repair_design``
   follows at once for the scan nets' slew. Two flops next to each other on
   a chain then share their clock path down to a common buffer or gate. The
   chains of placement ran from one gate's subtree into another's, where the
   5% derates on the part of the clock path that two flops do not share
   came to some 20 ps, and route-5's tree put 5,809 hold buffers on scan
   inputs. Place-4's tree put 217 there. The new order is written to
   ``scan_chains_leaf_order.txt``.
4. The repair. The SDC is sourced again with ``::clock_tree_built`` set, so
   that the port budgets count from the built tree, and setup is repaired to
   the tree's margin. Hold is then repaired with the capped buffers of
   ``flow/hold_repair.tcl`` while that margin holds, and cells are
   legalized.

``flow/hold_repair.tcl`` is shared by the tree, global route and ECO steps.
It restricts repair to the hold buffer list and catches the cap's stop
(RSZ-0060), because on this block hold repair stalls after several thousand
buffers and adds more for almost no gain.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ================================ =============================================
Setting                              Value                            Why
==================================== ================================ =============================================
``PRE_GLOBAL_ROUTE_TCL``             ``flow/global_route_pre.tcl``    capacity M2 0.75, M3 0.50, M4 to M7 0.20
``POST_GLOBAL_ROUTE_TCL``            ``flow/global_route.tcl``        repair with global-route parasitics
``SKIP_INCREMENTAL_REPAIR``          1                                The stock step's hold repair is unbounded
                                                                      and stalled on this block.
``GLOBAL_ROUTE_HOLD_BUFFER_PERCENT`` 3                                cap on the hold buffers of this step
``LAYER_PARASITICS_FILE``            ``flow/layer_rc.tcl``            fitted layer RC (see below)
``DETAILED_ROUTE_END_ITERATION``     20                               A run that does not converge ends with its
                                                                      markers reported.
``DRT_MALLOC`` (``flow/flow.mk``)    jemalloc (apt ``libjemalloc2``)  preloaded for detailed routing and the ECO;
                                                                      see below
==================================== ================================ =============================================

The capacity adjustments are set only for global routing, since placement
would read them too and spread cells. With 0.25 on every layer, route-2 put
44.7% of the M2 tracks and 37.8% of M3 to use and under 30% above, and
detailed routing's markers were end-of-line and spacing on M2 and M3.
``global_route.tcl`` repairs slew and capacitance, then setup to the global
route's margin, then hold (capped) while that margin holds, with incremental
global routing after each. In place-4 the setup repair started from -7.4 ps
and took 357 seconds to reach +20.1 ps.

Route-6 kept 0.50 on M2 and 0.40 on M3 and left 58,089 markers after
detailed routing's first pass, 16,965 of them end-of-line keep-outs on M2,
where the scan flops' pin bars meet the wires that global routing put there.
On route-6's tree database 0.75 on M2 and 0.50 on M3 take M2's global-route
demand from 365,207 to 199,657 (M3 from 526,015 to 487,246, M4 up to 52.7%)
with no overflow and 0.9% more wire, which leaves M2 to pin access. The rule
for another block: raise M2's adjustment until M4 nears the usage of M3, and
stop at the first overflow.

Detailed routing of this block needs more memory than the machine's 47 GB
with the C library's allocator: the router's resident size grows through
each pass (45 GB after route-6's first pass on twelve threads) and the
second pass swapped. With jemalloc preloaded (``DRT_MALLOC``), the same first
pass held 10.6 GB at 30% against 36.2 GB, with the same peak of 33 GB, and
took 3 min 48 s from 20% to 30% of the pass against 3 min 12 s. The targets stop if the library is missing.

Finish and ECO
~~~~~~~~~~~~~~

``flow/final_report.tcl`` (``PRE_FINAL_REPORT_TCL``) gives M8 and M9 the
resistance of the extraction rules, because the platform has none for them
and the flow's drop analysis stops without it (PSM-0021). The final stage's
extraction uses sign-off's rule file, the kit's only one: on route-5 the
first 400,000 lines of ``6_final.spef`` and of sign-off's slow-corner
parasitics were equal.

``make eco`` is the last stage of the flow and ``make signoff`` runs it. It
copies the final database into the flow variant ``eco`` and runs
``flow/eco.tcl`` with the final stage's extraction at both corners
(``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST`` take sign-off's parasitics instead).
It reads the final SDC alone, since that already carries the port budgets
counted from the built tree; sourcing the flow's SDC on top of it gave each
port a second input delay with another reference pin, and the timer crashed.
It repairs slew and capacitance to a 5% margin (``ECO_SLEW_MARGIN``), setup,
hold (``ECO_HOLD_SLACK_MARGIN`` 3 ps, ``ECO_HOLD_BUFFER_PERCENT`` 1) and slew
once more, locks every cell that it did not add or resize during
legalization, routes again only the nets with a new, moved or resized pin
(none: no detailed routing), and writes ``6_1_fill.odb`` for the variant's
final report and GDS. ``reports/.../eco/6_eco_changes.txt`` lists each cell
that it added, resized or removed. Its ``6_final`` files are the block's
final files: sign-off, the own checks on the final database and the hand-off
read them. The RC correlation and the stage margins judge the routed block
before the ECO, since they compare the flow's own estimates with extraction.

On route-5's final database (with its own SDC), the ECO read -20.5 ps setup,
-8.8 ps hold and 123 slew misses before, as sign-off had read -20.5 ps, and
+0.1 ps, +6.8 ps and 8 slew misses (at most 327 ps) after, with 36 cells
added, 25 resized and 140 nets to route again. That run was stopped in its
detailed routing to leave the machine to route-7; the second slew repair and
the 5% margin come from its figures.

Hand-off
~~~~~~~~

``make handoff`` (best as ``make -j2 handoff``) reads only the files of the
final stage and writes into ``build/ampdu_aggregator/handoff``: the GDS, the
abstract LEF, a Liberty view for each corner written in a session with that
corner alone, the netlist, a SPEF for each corner, the SDC the views were
written from, each mode's SDC with the port budgets resolved on the routed
tree, the SDC files as committed, the scan chains traced in the routed block,
and ``manifest.txt``. ``HANDOFF_RUN`` and ``HANDOFF_COMMIT`` name the run and
commits for the manifest. ``make handoff-figures`` prints the figures that
the integration notes compare against sign-off. The views are written from
the final SDC without ``set_driving_cell``, because ``write_timing_model``
adds the input driver's delay to every arc.

Own checks and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``flow/checks.mk`` holds the checks of targets that sign-off does not
measure, each with a case that it must reject (``make checks-bad``): the
floorplan, the SLVT share, a four-state reset simulation, scan shift through
every chain, clock skew at both corners, the layer RC fit and its
correlation, and the stage margins. ``make signoff`` runs the flow to the
GDS, then ``signoff run``, then every own check, and keeps going when one
fails. Only ``SIGNOFF PASS`` signs the block off. Misses that are known
stand in ``signoff/pending``.

``make store-proof`` proves by induction, on the fit window at FIT_DEPTH 12,
that window and backlog together hold exactly the slot's uncommitted
entries, that neither overflows, and that the slot never holds more than 32.
Its negative case breaks the refill so that it ignores the window's room,
and the proof must fail on it. Both run in CI.

``make ring-proof`` proves by induction that no slot's descriptor ring holds
more than its 64 entries, counting the entries written and not yet handed
to the packer. The request intake and the descriptor queues are the RTL,
with the MAC port left free, malformed requests included. The fit windows,
the commit stage and the packers' subframe lists are replaced by the counts
that the list check reads, and their outputs are constrained only by what
the specification states: a queue holds at most 32 uncommitted descriptors
behind a registered full flag, a pick commits at most FIT_DEPTH entries of
its window and only descriptors taken before its header, a kept commit
removes one pending pick, the list grows only by the lengths that the push
buffer hands over, and a flush or reset empties it. The credit check, the
issue queue room and the push buffer fill are left free, which only widens
what the port and the push buffer may do.

The bound needs more than the ring's own counters, so the wrapper
(``formal/descriptor_ring.sv``) also proves that the list check's
registered terms match the state they were taken from, that nothing but a
beat at the port raises them, that a ready port at a request boundary
leaves room for one more header, and that the list always has room for
every length that the picks still to commit may take. Requests that a HEAD,
DESC or reserved beat cuts short are counted from the port buffer, because
they never commit. The script proves each group of assertions on its own,
from all of them at the cycle before and from the groups it names at the
same cycle, so that every solver call stays small. A check that fails or
reaches its time limit fails the proof. The negative case drops the pick
of the header being taken from the check, and the proof must fail there.
It is not part of ``make test``.

Sign-off simulates the bench at the default FIT_DEPTH of 12 only, because a
signed-off bench may not override parameters. ``make bench-depths`` builds
the bench on copies of the RTL whose top has another FIT_DEPTH default (16
and 24, or the list in ``BENCH_DEPTHS``), runs every bench run on each, and
fails unless every run of every depth passes. It lists each failing run's
first miss.

Repair margins
--------------

Repair at each stage keeps some slack in hand for what the later stages
take. ``flow/stage_margins.tcl`` holds a setup margin for each stage, which
the specification derives under "Stage margins".

============== ========== ============================================================
Stage          Margin     Read by
============== ========== ============================================================
placement      30 ps      ``place_repair.tcl``, setup repair after the resizer step,
                          ideal clocks
clock tree     30 ps      ``cts_post.tcl``, setup repair and hold repair
global route   20 ps      ``global_route.tcl``, setup repair and hold repair, and the
                          stage-margin check
============== ========== ============================================================

Each hook sets ``SETUP_SLACK_MARGIN`` to its stage's margin for its repairs
and back to 0 after them, so the flow's other repairs and the ECO aim at
zero slack.
The hold repairs run while the margin is set, so that a hold buffer may not
take a path below it. In place-3 the tree's hold repair ran without it and
took setup from +30.5 to +3.2 ps. In place-4, with it, the tree stage ended
at +29.9 ps and global route at +20.1 ps. ``make stage-margins`` judges the
global-route margin against the extraction of a routed database, as the
specification requires. No routed run has carried the margins yet.

The hold and slew margins (``HOLD_SLACK_MARGIN`` and ``SLEW_MARGIN``) are
set with the tree and placement settings above.

Layer RC
--------

The flow estimates wire parasitics from a table of resistance and
capacitance per micron for each layer, at placement and at global route. The
platform's table is a correlation over other designs, and it gave M2 about
twice the capacitance that extraction finds on this block, so global route
read setup 45 ps worse than the extracted block at the median (route-3).

``make rc-fit`` fits our own table. ``scripts/fit_layer_rc.py`` reads a
routed database, takes every signal and clock net with more than 20 um of
routed wire, and gets each net's global-route length on M1 to M7 and its via
count. It extracts the database with the kit's rules, as the flow's final
stage and sign-off do, and solves two least-squares problems over those
nets, one for capacitance and one for wire resistance (extracted resistance
less the platform's via resistance), each weighted by the net's own total so
that the error is relative. A layer that carries less than 0.5% of the wire
keeps the platform's value, since its fit would be noise. The script writes
``set_layer_rc`` for each layer, the platform's via values, and
``set_wire_rc`` averages for signal and clock nets, into
``flow/layer_rc.tcl``, which the flow sources in place of the platform's
table (``LAYER_PARASITICS_FILE``). Note that the fit is made on the global
routes and not the detailed ones, because the table serves the flow's
estimates.

The committed table was fitted to route-3's final database (10,624 nets),
and route-5 was the first run built with it. The fit's figures by run:

============================= =============================== =================================
Figure                        route-3                         route-5
============================= =============================== =================================
table in force during the run platform's                      fitted to route-3
M2 and M5 capacitance (fF/um) 0.185 and 0.172 (platform's);   0.096 and 0.130 (fitted to
                              the fit gave 0.096 and 0.130    route-3)
per-net capacitance error of  11.3% median, 34.6% at the 95th 11.2% median, 35.2% at the 95th
the estimate, fitted table    percentile (its own fit)        percentile
global-route slack against    45 ps pessimistic at the median 9.6 ps apart at the median,
extracted slack, 1,000 worst  (platform's table), 43 within   933 within 30 ps (all margins
endpoints                     30 ps                           at 0)
============================= =============================== =================================

The fit centres the estimate, but it does not make each net right. Per net
the error on route-5 is about what the fit left on its own run, because a
single value a layer cannot follow how crowded each net's neighbourhood is.
The table holds for this block at the utilization of route-3 and route-5
(61% and 60% at global route) with its own mix of wire on M2 to M6. A
denser block sees more coupling on M2 and M3 than the table has, a sparser
one less, and a block with another layer mix weights the layers
differently, so the table should not be carried over. It also
fails the RC correlation check (5% median, 15% at the 95th percentile),
which is listed as open. Run rc-1 found that no table of one value a layer
reaches those limits on route-5. Global route lays the scan-enable trees at
1.7 times their routed length, mostly on M2, and coupling makes up 29% to
70% of a net's extracted capacitance for most nets, so even the best table
for the routed lengths gives 7.2% and 27.6%.

For a new block, ``make rc-refit`` routes the block to its GDS with the table
in force (if it is not routed yet), fits a new table to it into
``flow/layer_rc.tcl``, and runs the RC correlation and the stage margins
against the new table. The flow must then run again from placement, since
every estimate up to global route used the old table. ``ROUTED_ODB`` and
``LAYER_RC`` select another database or output file.

Another outline, memory set or clock
------------------------------------

For another outline, change ``[outline]`` and ``[pins]`` in
``flow/floorplan.toml``, and check the utilization band against the new
core. The macro plan in ``flow/floorplan.py`` is written for one descriptor
SRAM and two banks of rings, and it stops when the synthesized netlist holds
another set. It has to be rewritten for another arrangement, together with
the plan's sizes and the placement screens in ``[plan]``. The M8 and M9
offset in ``flow/pdn.tcl`` and the bump pattern in
``flow/supply_bumps.tcl`` follow the SoC's bumps from the core's lower-left
corner, so a new outline or bump map needs both set again.

For another memory set, change ``MACRO_NAMES`` in ``flow/config.mk``, the
macro names in ``[plan]`` and the macro plan, the ``-cells`` list of the
macro grid in ``flow/pdn.tcl``, the 10% derates on each SRAM's Liberty cell
in both SDC files, the SRAM models in ``flow/checks.mk`` and the sign-off
configuration, and the picture LEFs in the ``Makefile``. ``cts_pre.tcl``
and ``cts_post.tcl`` take every block master with a pin named ``clk``, so a
memory whose clock pin has another name is missed there. Note that the
kit's SRAMs have a typical Liberty view only, which both corners load.

For another clock, change ``create_clock`` and the port budgets in both SDC
files, the bounds of one period on the resets and crossings in
``constraints/func.sdc``, ``ABC_CLOCK_PERIOD_IN_PS``, the skew limits in
``flow/checks.mk`` (a tenth of the core period) and the clocks in the
sign-off limits. A new clock domain also needs its scan ports in
``SCAN_CLOCK_PORTS`` and in both SDC files.

When the flops outgrow the chains, the chain count changes in the RTL top
(``SCAN_CHAINS``), in ``SCAN_CLOCK_PORTS``, in the chain loops of both SDC
files and in the sign-off configuration, as it did when the block went from
72 to 80 chains.
