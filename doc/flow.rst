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
``-j1``, and ``NUM_CORES`` (4 by default) sets its thread count. A run from
an empty build folder to the GDS is ``make finish``. ``make signoff`` adds
the complete ``signoff run`` and every own check.

===================== ============================================================
Target                Stage
===================== ============================================================
``make setup``        kit restrictions into ``build/.../tech``
``make synth``        synthesis with clock gates
``make floorplan``    outline from the synthesized netlist, macros, pins, grid,
                      scan flop swap
``make place``        global placement, scan stitching, resizing, detailed
                      placement, floorplan check and SLVT share
``make cts``          clock tree, SRAM clock buffers, scan reorder, setup and
                      hold repair
``make global-route`` global route with its own repair
``make route``        detailed route and fill
``make finish``       final report and GDS
``make eco``          timing ECO on the routed block (flow variant ``eco``)
``make handoff``      hand-off views and their manifest
``make own-checks``   the project's own checks on the final database
``make signoff``      the flow to GDS, ``signoff run`` and the own checks
===================== ============================================================

Every stage writes its database into
``build/ampdu_aggregator/results/asap7/ampdu_aggregator/base``, and its
reports and logs next to it. Run records name the run and the commits of its
RTL and flow.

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
``MIN_CLK_ROUTING_LAYER`` M4                           The tree is routed from M4 up, and its wire is
                                                       estimated on M5.
``POWER_ONLY_LAYERS``     M8, M9                       The grid's 1.6 um straps, on which the SoC's
                                                       supply bumps land, take both.
``CTS_BUF_LIST``          ``BUFx12f``, ``BUFx8``,      Strong buffers for a tree of 26,000 sinks; the
                          ``BUFx4f`` (LVT)             smallest one also drives each SRAM's own clock.
``HOLD_BUF_CELLS``        ``BUFx2`` and ``HB1xp67`` to The kit bars its delay cells, but each gives the hold
                          ``HB4xp67`` (LVT)            delay of three or four ``BUFx2``. They are freed only
                                                       inside hold repair, where the SRAM inputs alone need
                                                       some 50 ps each.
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
``SYNTH_SCRIPT``           ``flow/synth.tcl`` Own script, for clock gates and the Vt choice
``SYNTH_ARGS``, ABC        ``-noabc``,        With the stock adder map and RVT first, arithmetic
                           ``ABC_AREA = 1``,  on this kit falls well short of 800 MHz. Yosys maps
                           no adder map       it itself, and ABC's area script maps for delay.
``ABC_CLOCK_PERIOD_IN_PS`` 1250               the core clock
``SYNTH_HIERARCHICAL``     0                  flat, as sign-off reads it
``CLOCK_GATE_CELL``        ``ICGx1`` (RVT)    The flow infers no clock gates.
``CLOCK_GATE_MIN_FLOPS``   4                  No gate for fewer registers.
``SCAN_ENABLE_PORT``       ``scan_en``        The SE pin of every inserted gate, so that shift
                                              opens every gate, as in the RTL's ``clock_gate``.
``SDC_FILE``               ``flow/flow.sdc``  ``func.sdc`` with ``scan_en`` left free
========================== ================== ===================================================

``flow/flow.sdc`` is the one SDC of the flow. It sources ``func.sdc`` and
then frees ``scan_en``, so that repair sees the shift paths too (hold on them
matters), with a bound of one shift period on the scan enable's fan-out.
Sign-off judges the two modes on their own. Note that the flow copies the SDC
only when it synthesizes, so ``make synth`` copies a changed constraint file
by a rule of its own.

Floorplan, macros and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` sizes the outline from the synthesized netlist and
writes ``floorplan.mk``, ``macros.tcl`` and ``pins.tcl`` into
``build/ampdu_aggregator/floorplan``, which ``flow/config.mk`` includes. The
targets are in ``flow/floorplan.toml``.

========================= ======================= ==============================================
Setting                   Value                   Why
========================= ======================= ==============================================
utilization, aspect ratio 0.56, 1.5               starting density, outline of the plan
core margin               2.16 um                 eight rows between die and core
area estimate             cells, scan flop        Scan flops are swapped in after the floorplan
                          growth, five hold       and the SRAM inputs need hold buffers, so
                          buffers per SRAM input  both are counted before the core is sized.
descriptor SRAM           north-west corner       pins east, toward the fit windows
staging rings             two banks of four,      pins east into a packer column of 8 um each,
                          north and south edges   with a channel of at least 15 um between banks
macro halo                1 um                    placement blockage around every macro
pin edges                 by interface            ``mac_*`` west, ``phy_*`` east, register port
                                                  south-west, clocks, resets and test north
``POST_FLOORPLAN_TCL``    ``flow/scan_flops.tcl`` scan flop swap
``PDN_TCL``               ``flow/pdn.tcl``        the grid (see below)
========================= ======================= ==============================================

Note that the outline follows every synthesis, so an RTL change that adds
area moves the die. Sign-off's goals cap the die area at that of the fixed
outline (267.0 x 179.6 um), and a larger die fails there.

``flow/scan_flops.tcl`` swaps every ``DFFHQNx1`` to ``x3`` for the ``SDFH``
of the same drive and flavour by odb, because the flow's own scan insertion
crashes on this kit. SE joins ``scan_en``, and until stitching each SI is
held on the flop's own QN, so no tie net spans the block.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds rails on M1 and M2, straps on M5 (5.4 um pitch), M6
(5.4 um) and M7 (10.8 um) with signal tracks between them, and straps of
1.6 um on M8 and M9 at a 21.6 um pitch over the whole core, the macros
included. The SRAMs' M4 supply bars join the M5 straps that cross them. The
via pitches between M6 and M7, M7 and M8, and M8 and M9 are set, because
the generator's default arrays break the deck's V6 spacing and the GDS wire
check. ``flow/supply_bumps.tcl`` (``make supply-bumps``) prints the SoC's
bump points over the block, which sign-off takes as its IR-drop sources.

Placement with scan stitching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ============================ =============================================
Setting                    Value                        Why
========================== ============================ =============================================
``PLACE_DENSITY_LB_ADDON`` 0.20                         spread above the placer's lowest density
``GPL_TIMING_DRIVEN``,     1, 1
``GPL_ROUTABILITY_DRIVEN``
``POST_GLOBAL_PLACE_TCL``  ``flow/scan_chains.tcl``     stitching by location
``SCAN_MAX_CHAIN_FLOPS``   400                          chain length limit
``SCAN_CLOCK_PORTS``       ``clk_reg:79 clk_core:0-78`` one clock domain a chain; both SDC files
                                                        name chain 79 as the register clock's
``POST_RESIZE_TCL``        ``flow/global_connect.tcl``  supplies for cells added since the grid
========================== ============================ =============================================

``flow/scan_chains.tcl`` traces each scan flop's clock to its port through
clock gates and buffers, splits each domain into equal strips from west to
east, and runs each chain down the west half of its strip and back up the
east half, so that both ends lie near the scan pins on the north edge. A
synchronizer's second stage always follows its first, so no chain ends on a
first stage. It writes ``scan_chains.txt`` next to the database.

Clock tree
~~~~~~~~~~

=========================== ==================================== ================================================
Setting                     Value                                Why
=========================== ==================================== ================================================
``CTS_ARGS``                sink clustering, clock net repair,   Without level balancing, gated registers got
                            ``-balance_levels``, the buffer list their clock 50 to 110 ps before ungated ones at
                                                                 the fast corner. ``CTS_ARGS`` replaces the
                                                                 flow's own arguments.
``PRE_CTS_TCL``             ``flow/cts_pre.tcl``                 clock wire estimate on M5, SRAM clock pins off
``POST_CTS_TCL``            ``flow/cts_post.tcl``                SRAM clock buffers, scan reorder, repair
``SKIP_CTS_REPAIR_TIMING``  1                                    The repair runs in ``cts_post.tcl`` once the
                                                                 port budgets count from the built tree.
``BLOCK_SDC_FILE``          ``flow/flow.sdc``                    The flow unsets ``SDC_FILE`` by then.
``HOLD_SLACK_MARGIN``       10 ps                                Hold inside a block read 4 to 6 ps worse in
                                                                 flat timing of a top than alone on this kit.
``CTS_HOLD_BUFFER_PERCENT`` 6                                    cap on hold buffers, percent of instances
``SKIP_LAST_GASP``          1                                    It ran hundreds of passes without gain here.
=========================== ==================================== ================================================

The tree builder would put the SRAMs on a macro tree of their own, clocked
well ahead of the registers, so ``cts_pre.tcl`` takes their clock pins off.
``cts_post.tcl`` then gives each SRAM a buffer of its own next to its clock
pin, hung on the tree net whose arrival comes closest to the mean arrival at
the registers that write and read it (a late clock counts three times an
early one, since it costs hold buffers on every data bit). It then reorders
each chain by clock leaf (``flow/scan_reorder.tcl``), so that a shift from
one flop to the next crosses between subtrees only where the leaf changes,
and writes ``scan_chains_leaf_order.txt``. Last it sources the SDC again with
``::clock_tree_built`` set, repairs setup, repairs hold with the capped
buffers of ``flow/hold_repair.tcl``, and legalizes.

``flow/hold_repair.tcl`` is shared by the tree, global route and ECO steps.
It restricts repair to the hold buffer list and catches the cap's stop
(RSZ-0060), because on this block hold repair stalls after some 6,000
buffers and adds more for almost no gain.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ================================ =============================================
Setting                              Value                            Why
==================================== ================================ =============================================
``PRE_GLOBAL_ROUTE_TCL``             ``flow/global_route_pre.tcl``    capacity M2 0.50, M3 0.40, M4 to M7 0.20
``POST_GLOBAL_ROUTE_TCL``            ``flow/global_route.tcl``        repair with global-route parasitics
``SKIP_INCREMENTAL_REPAIR``          1                                The stock step's hold repair is unbounded
                                                                      and stalled on this block.
``GLOBAL_ROUTE_HOLD_BUFFER_PERCENT`` 3                            cap on the hold buffers of this step
``LAYER_PARASITICS_FILE``            ``flow/layer_rc.tcl``            fitted layer RC (see below)
``DETAILED_ROUTE_END_ITERATION``     20                               A run that does not converge ends with its
                                                                      markers reported.
==================================== ================================ =============================================

The capacity adjustments are set only for global routing, since placement
would read them too and spread cells. With 0.25 on every layer, route-2 put
44.7% of the M2 tracks and 37.8% of M3 to use and under 30% above, and
detailed routing's markers were end-of-line and spacing on M2 and M3.
``global_route.tcl`` repairs slew and capacitance, then setup, then hold
(capped), with incremental global routing after each.

Finish and ECO
~~~~~~~~~~~~~~

``flow/final_report.tcl`` (``PRE_FINAL_REPORT_TCL``) gives M8 and M9 the
resistance of the extraction rules, because the platform has none for them
and the flow's drop analysis stops without it (PSM-0021). ``make eco`` copies
the final database into the flow variant ``eco`` and runs ``flow/eco.tcl``
with sign-off's SS and FF parasitics. It repairs slew, setup and hold
(``ECO_HOLD_SLACK_MARGIN`` 3 ps, ``ECO_HOLD_BUFFER_PERCENT`` 1), locks every
cell that it did not add or resize during legalization, routes again only
the nets with a new, moved or resized pin, and writes ``6_1_fill.odb`` for
the variant's report and GDS. It has not yet run to completion.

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

Layer RC and stage margins
--------------------------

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
global-route slack less       45 ps pessimistic at the median 9.6 ps pessimistic at the median,
extracted slack, 1,000 worst  (platform's table), 43 within   933 within 30 ps
endpoints                     30 ps
============================= =============================== =================================

The stage margins are the setup slack that repair at each stage would keep
in hand for what later stages take. They are in ``flow/stage_margins.tcl``
and are all 0, because the fitted table centres the global-route estimate
on extraction. ``make stage-margins`` judges the global-route margin: global
route slack less the margin must be within 30 ps of extracted slack at 90%
of the 1,000 worst endpoints. Note that no flow step reads the margins yet,
so repair at global route stops at zero slack, and detailed routing then took
about 20 ps of setup on route-5's lane crossbar paths.

The fit centres the estimate, but it does not make each net right. Per net
the error on route-5 is about what the fit left on its own run, because a single value a
layer cannot follow how crowded each net's neighbourhood is. The table holds
for this block at about 60% utilization with its own mix of wire on M2 to
M6. A denser block sees more coupling on M2 and M3 than the table has, a
sparser one less, and a block with another layer mix weights the layers
differently, so the table should not be carried over. It also fails the
RC correlation check (5% median, 15% at the 95th percentile), which is
listed as open.

For a new block, ``make rc-refit`` routes the block to its GDS with the table
in force (if it is not routed yet), fits a new table to it into
``flow/layer_rc.tcl``, and runs the RC correlation and the stage margins
against the new table. The flow must then run again from placement, since
every estimate up to global route used the old table. ``ROUTED_ODB`` and
``LAYER_RC`` select another database or output file.

Another outline, memory set or clock
------------------------------------

For another outline, change ``[outline]`` and ``[pins]`` in
``flow/floorplan.toml``. The macro plan in ``flow/floorplan.py`` is written
for one descriptor SRAM and two banks of rings, and it stops when the
synthesized netlist holds another set. It has to be rewritten for another
arrangement, together with the plan's sizes in ``[plan]``.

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
