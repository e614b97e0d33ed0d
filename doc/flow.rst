Implementation flow
===================

The block is built by OpenROAD-flow-scripts on the ASAP7 platform as
installed. The project's ``Makefile`` and ``flow/flow.mk`` call the flow's own
Makefile once a stage, with ``flow/config.mk`` as the design configuration and
``build/ampdu_aggregator`` as its work folder. Everything that the project
adds to the stock flow is either a setting in ``flow/config.mk``, a hook
script in ``flow/`` that the flow sources at a fixed point, a file that a
project script writes into the build folder before the stage that reads it,
or a session of its own in the flow's environment (the ECO and the
hand-off).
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

The whole flow is long. In release-5, on a 15-core AMD EPYC with 47 GB,
eight threads before routing and fourteen for it, the stages took:

=================== ============ =============================================
Stage               Time         Note
=================== ============ =============================================
synthesis           2 min 53 s
floorplan           1 min 11 s
placement           11 min 37 s  global placement alone 7 min 7 s
clock tree          12 min 29 s
global route        18 min 22 s  repairs included
detailed route      3 h 14 min   eight passes to no marker, peak 48.5 GB
finish              7 min        fill, final report, GDS
ECO                 10 min       threshold-voltage swaps, no routing
``signoff run``     43 min       eight jobs, with the own checks and the
                                 hand-off views beside it
=================== ============ =============================================

So ``make signoff`` takes about 5 h there. Release-1's and
release-2's machines of the same size needed about twice the processor time
(release-1: first pass 1 h 57 min, detailed routing over 5 h), and on such a
machine ``make signoff`` must be run in steps that each end with a saved
database, since an interrupted stage leaves nothing behind (see
``ROUTE_STEP_PASSES`` under detailed routing). Each later step begins with
an incremental pass over the whole die, so steps cost time; release-3 and
release-5 routed in one go.

A stage is redone when the content of its inputs changes, not their dates. The
flow's Makefile compares dates, so before each stage ``flow/stage_stamp.py``
hashes the stage's inputs (its hook scripts, the RTL for synthesis, the files
that every stage reads, the thread counts and the stamp of the stage before)
and compares the hash with the one stored when the stage last completed
(``build/.../stamps``). Equal, the stage's results keep their content and get
new dates in their old order, so the flow's Makefile finds them current;
different or missing, the results of that stage and every later one are
removed and redone. A fresh checkout over a kept build folder therefore redoes
nothing, and a change to ``flow/global_route.tcl`` redoes global routing and
what follows it, not placement. The files that every stage reads are
``flow/config.mk``, ``flow/tech_setup.py``, ``flow/layer_rc.tcl`` and
``flow/flow.sdc``, so a change to any of them redoes the flow from synthesis.
A file that the stage lists do not name (a new hook) must be added to
``STAGES`` in that script. The stamps do not see the installed kit,
OpenROAD-flow-scripts or the tools, nor the content of a parasitics file given
to the ECO by its path, so after an update of any of them the build folder
must be emptied.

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
``make own-checks``   the project's own checks (on the placed, tree and routed
                      databases unless ``make signoff`` names the final files)
``make signoff``      the flow to GDS, the ECO, ``signoff run`` and the own checks
===================== ============================================================

Every stage up to the final one writes its database into
``build/ampdu_aggregator/results/asap7/ampdu_aggregator/base``, and its
reports and logs next to it. The ECO writes into ``eco`` beside it. Run
records name the run and the commits of its RTL and flow.

The other targets read what a stage has written, or run apart from the flow.

======================== =========================================================
Target                   What it does
======================== =========================================================
``make test``            CI's command, run as ``make -j3 test``: the flow through
                         the skip-IO global placement and pin placement, the
                         chains stitched there by ``flow/ci_stitch.tcl``, its
                         screens, placement checks, early sign-off and scan and
                         reset simulations, beside the bench with coverage and
                         mutants, the model tests, the store and ring proofs and
                         every check's negative case
``make early``           ``signoff run --early`` on the globally placed database
                         (``EARLY_ODB``; CI gives its stitched database)
``make timing-place``    functional timing of ``3_place.odb`` at both corners
                         with the platform's RC
``make supply-bumps``    the SoC's bump points over the final stage's database,
                         as sign-off's IR-drop sources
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

``make setup`` runs ``flow/tech_setup.py`` on the installed platform. It
reads the ``DONT_USE_CELLS`` lines of the platform's ``config.mk`` and the
slow-corner NLDM Liberty files of the LVT, RVT and SLVT libraries, and writes
three files into ``build/ampdu_aggregator/tech``: ``tech.mk`` with the
settings below, ``routing.tcl`` with the routing layers and the capacity that
placement sees, and ``dont_use.txt`` with the reason for each pattern that the
project adds to the platform's don't-use list. ``flow/config.mk`` includes
``tech.mk`` and stops when it is missing, so ``make setup`` comes first.

The script only restricts the kit. It copies no kit file and adds no cell or
rule, and it chooses only among what the installed kit offers. It selects all
three of the kit's flavours (the platform loads RVT alone when none is chosen)
and then narrows them: one flavour for synthesis, more cells on the don't-use
list, fixed buffer lists, and signals kept to M2 to M7, as the platform's own
defaults have it. It stops when the platform's ``config.mk`` has no don't-use
list, when a flavour has no slow-corner Liberty file, or when one of the
buffers that it names is missing from those files in its flavour, so a kit
that renames a buffer is caught before the flow starts. It also stops when
the platform's don't-use list matches a clock buffer, hold buffer or port
driver that it picks (``make tech-setup-bad`` shows that stop on a list that
bars ``BUFx2``). Note that make runs the script again
only when the script changes, so after a kit update
``build/ampdu_aggregator/tech`` must be removed for the check to run.

========================= ================================ =====================================================
Setting                   Value                            Rule
========================= ================================ =====================================================
``ASAP7_USE_VT``          LVT RVT SLVT                     All three flavours are loaded. The platform takes the
                                                           first as its primary flavour (tie, tap and fill
                                                           cells, the synthesis buffer, the cell LEF and GDS),
                                                           and the script names every cell that it picks in LVT.
``TECH_DONT_USE_CELLS``   the platform's list (``*x1p*``,  The platform bars the fractional drives to ease
                          ``*xp*``, ``SDF*``, ``ICG*``),   congestion, and the scan flops and clock gates. The
                          then ``DFFHQx4`` and ``DFFLQx4`` two flops with a Q output are added, because the scan
                          in every flavour                 flops come only with QN and the scan swap could not
                                                           replace them. Yosys would map every flop to
                                                           ``DFFHQx4`` otherwise. ``flow/config.mk`` sets
                                                           ``DONT_USE_CELLS`` from it as an override, since the
                                                           platform assigns its own list later.
``SYNTH_DONT_USE_CELLS``  ``*_ASAP7_75t_R``,               Synthesis maps to LVT alone, so RVT and SLVT enter
                          ``*_ASAP7_75t_SL``               only through timing repair.
``MIN/MAX_ROUTING_LAYER`` M2, M7                           Signals route on M2 to M7. M1 carries the rails and
                                                           the cells' pins.
``MIN_CLK_ROUTING_LAYER`` M4                               Clock nets route on M4 to M7.
``POWER_ONLY_LAYERS``     M8 M9                            The grid's 1.6 um straps, on which the SoC's supply
                                                           bumps land, take both. The flow does not read this
                                                           setting (``MAX_ROUTING_LAYER`` keeps signals off
                                                           them), and the floorplan check confirms it.
``CTS_BUF_LIST``          ``BUFx12f``, ``BUFx8``,          The tree builder chooses among these three
                          ``BUFx4f`` (LVT)                 (``CTS_ARGS`` passes the list). ``cts_post.tcl``
                                                           takes the narrowest, ``BUFx4f``, for the delay pass
                                                           and the SRAM clock buffers.
``HOLD_BUF_CELL``,        ``BUFx2`` in RVT, then in LVT    The platform bars the delay cells (``HB*xp67``, by
``HOLD_BUF_CELLS``                                         ``*xp*``), so hold is repaired with plain buffers.
                                                           The RVT buffer gives the more delay a cell and comes
                                                           first. ``hold_repair.tcl`` bars every other buffer,
                                                           frees these two, repairs hold and restores the
                                                           don't-use list.
``PORT_DRIVER_CELL``      ``BUFx4`` (LVT)                  Input and output buffers that scan stitching places
                                                           at the scan ports, the same cell that the SDC gives
                                                           as each input's driver.
``SLVT_MAX_SHARE``        0.25                             The project's cap on SLVT cells as a share of all
                                                           cells. Repair is not bounded by it. The SLVT share
                                                           check reads it after placement (``make place``) and
                                                           on the final database (``make signoff``).
``FASTROUTE_TCL``         ``tech/routing.tcl``             Routing layers and a capacity adjustment of 0.25 on
                                                           M2 to M7. The floorplan stage sources it, so
                                                           placement's routability estimate sees 0.25. Global
                                                           routing sets its own adjustments (see below).
========================= ================================ =====================================================

Note that scan flops and ICGs stay on the don't-use list, because the scan
swap and the clock-gate pass place them by name and no repair step may add
more.

Hooks
-----

The project's scripts enter the flow at the hook points of
OpenROAD-flow-scripts, each named by a variable of ``flow/config.mk`` or of a
file that a project script writes (``floorplan/`` and ``tech/`` are in
``build/ampdu_aggregator``). The hooks share a few scripts of their
own: ``stage_margins.tcl``, ``hold_repair.tcl``, ``scan_ports.tcl`` and
``global_connect.tcl``, which joins the cells added by a step to the
supplies.

========================= ======================================= ============== ==============================================
Variable                  File                                    Stage          Purpose
========================= ======================================= ============== ==============================================
``SYNTH_SCRIPT``          ``flow/synth.tcl``                      synthesis      replaces the flow's script: every RTL register
                                                                                 kept, clock gates, LVT mapping
``SDC_FILE``              ``flow/flow.sdc``                       synthesis      the flow's one SDC
``IO_CONSTRAINTS``        ``floorplan/pins.tcl``                  floorplan      pin edges by interface
                          (``flow/floorplan.py``)
``POST_FLOORPLAN_TCL``    ``flow/scan_flops.tcl``                 floorplan      scan flop swap
``MACRO_PLACEMENT_TCL``   ``floorplan/macros.tcl``                floorplan      SRAM places, keep-outs, placement screens
                          (``flow/floorplan.py``)
``PDN_TCL``               ``flow/pdn.tcl``                        floorplan      power grid
``FASTROUTE_TCL``         ``tech/routing.tcl``                    floorplan      routing layers, capacity seen by placement
                          (``flow/tech_setup.py``)
``LAYER_PARASITICS_FILE`` ``flow/layer_rc.tcl``                   every step     fitted layer RC, in place of the platform's
                                                                  from the       ``setRC.tcl`` (see "Layer RC")
                                                                  floorplan on
``POST_GLOBAL_PLACE_TCL`` ``flow/scan_chains.tcl``                placement      chains stitched by location, scan pins and
                                                                                 their buffers
``POST_RESIZE_TCL``       ``flow/place_repair.tcl``               placement      setup repair to the placement margin
``PRE_CTS_TCL``           ``flow/cts_pre.tcl``                    clock tree     SRAM clock pins off the clock nets
``POST_CTS_TCL``          ``flow/cts_post.tcl``                   clock tree     delay pass, SRAM clock buffers, chains in
                                                                                 clock-tree order (``scan_reorder.tcl``),
                                                                                 setup and hold repair
``BLOCK_SDC_FILE``        ``flow/flow.sdc``                       clock tree     sourced again by ``cts_post.tcl`` once the
                                                                                 tree is built, since the flow drops
                                                                                 ``SDC_FILE`` after synthesis
``PRE_GLOBAL_ROUTE_TCL``  ``flow/global_route_pre.tcl``           global route   capacity M2 0.75, M3 0.50, M4 to M7 0.20
``POST_GLOBAL_ROUTE_TCL`` ``flow/global_route.tcl``               global route   repair with global-route parasitics
``PRE_FINAL_REPORT_TCL``  ``flow/final_report.tcl``               final report,  M8 and M9 resistance for the drop analysis
                                                                  also the ECO's
``RUN_SCRIPT``            ``flow/eco.tcl``                        ECO            the timing ECO, a session of its own
``RUN_SCRIPT``            ``flow/abstract.tcl``,                  hand-off       timing views, abstract and mode SDC files
                          ``flow/mode_sdc.tcl``
========================= ======================================= ============== ==============================================

``make timing-place`` and CI's screens read the platform's table instead of
the fitted one, so their slack is not the flow's own estimate.

Stages and settings
-------------------

Synthesis
~~~~~~~~~

========================== ================== ===================================================
Setting                    Value              Why
========================== ================== ===================================================
``CORNER``                 WC                 The platform's default corner is the fast one.
``CORNERS``                slow, fast         Every timing step after synthesis reads both. The
                                              SRAMs' one Liberty view serves both corners.
``SYNTH_HDL_FRONTEND``     slang              SystemVerilog front end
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
========================== ================== ===================================================

``flow/synth.tcl`` runs the generic steps of ``synth -noabc`` one by one,
because sign-off's ``rtl`` check must pair every register of the netlist with
a register of the RTL. Arrays are mapped to registers word by word (``memory
-nowiden -nordff``) before those steps. Left to them, an array of eight words
came out as two words of four, so that registers took other words' names
(``u_lane_crossbar.out_slot[1][0]`` held lane 4), and a table's address
register was folded into its read port and came out behind the table. Every
optimization of the generic steps then runs with ``-keepdc``. A register
without reset starts from any value, so two equal ones must not be merged
(``phy_len_psdu_length[1:0]`` and ``phy_len_eof_pad[1:0]``), and one that
always loads a constant must not be replaced by it. These were the causes of
route-5's ``rtl`` miss of 3,238 registers. Flops and logic are mapped after
the clock-gate pass, with the LVT cells alone.

``flow/flow.sdc`` is the one SDC of the flow. It sources ``func.sdc`` and
then frees ``scan_en``, so that repair sees the shift paths too (hold on them
matters), with a bound of one shift period on the scan enable's fan-out.
Sign-off judges the two modes on their own. Both ``flow/flow.sdc`` and
``constraints/func.sdc`` are inputs of the synthesis stamp, so a change to
either redoes synthesis and every later stage.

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
                                                    with its clock and reset south-west, core
                                                    clock, core reset, scan and test north
========================= ========================= ==============================================

Because the outline no longer follows synthesis, an RTL change that adds
area raises the utilization and leaves the die alone. The floorplan check
holds placed utilization to the band, on the database that CI stitches after
the skip-IO global placement and after placement in every run. ``floorplan.py`` also stops when the core
is not on the site grid (0.054 by 0.270 um), leaves less than 20 um of logic
beside the descriptor SRAM west of the ring band, or leaves a channel under
15 um between the banks.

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
``SCAN_MAX_CHAIN_FLOPS``   400                          chain length limit
``SCAN_CLOCK_PORTS``       ``clk_reg:79 clk_core:0-78`` one clock domain a chain, and both SDC
                                                        files name chain 79 as the register clock's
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

``SLEW_MARGIN`` applies to every ``repair_design`` up to global route (the
ECO has its own margin). In route-5 the flow read some long scan nets 40%
under extraction (270 ps against 481 ps at sign-off), and its repair saw no
slew miss there.

Clock tree
~~~~~~~~~~

=========================== ==================================== ================================================
Setting                     Value                                Why
=========================== ==================================== ================================================
``CTS_ARGS``                sink clustering, clock net repair,   Without level balancing, gated registers got
                            ``-balance_levels``, the buffer list their clock well before ungated ones at the
                                                                 fast corner. ``CTS_ARGS`` replaces the flow's
                                                                 own arguments.
``SKIP_CTS_REPAIR_TIMING``  1                                    The repair runs in ``cts_post.tcl`` once the
                                                                 port budgets count from the built tree.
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
   a wide area keeps the spread within it. In release-3 the tree to the
   gates has 949 sinks, exactly the block's 949 clock gates, and the
   ungated registers' tree (5,291 sinks) starts with a chain of seven delay
   buffers (``delaybuf_181`` to ``delaybuf_187``, about 120 ps at the slow
   corner), which is that balance.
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
``SKIP_INCREMENTAL_REPAIR``          1                                The stock step's hold repair is unbounded
                                                                      and stalled on this block.
``GLOBAL_ROUTE_HOLD_BUFFER_PERCENT`` 3                                cap on the hold buffers of this step
``DETAILED_ROUTE_END_ITERATION``     20                               A run that does not converge ends with its
                                                                      markers reported.
``DRT_MALLOC`` (``flow/flow.mk``)    jemalloc (apt ``libjemalloc2``)  preloaded for detailed routing and the ECO
                                                                      (see below)
==================================== ================================ =============================================

``global_route_pre.tcl`` sets the capacity adjustments (0.75 on M2, 0.50 on
M3 and 0.20 on M4 to M7) for global routing only, since placement would read
them too and spread cells. With 0.25 on every layer, route-2 put 44.7% of
the M2 tracks and 37.8% of M3 to use and under 30% above, and detailed
routing's markers were end-of-line and spacing on M2 and M3.
``global_route.tcl`` repairs slew and capacitance, then setup to the global
route's margin, then hold (capped) while that margin holds. Global routing is
redone incrementally after the slew repair and again after the timing
repairs. In place-4 the setup repair started from -7.4 ps and took 357
seconds to reach +20.1 ps.

Route-6 kept 0.50 on M2 and 0.40 on M3 and left 58,089 markers after
detailed routing's first pass, 16,965 of them end-of-line keep-outs on M2,
where the scan flops' pin bars meet the wires that global routing put there.
On route-6's tree database 0.75 on M2 and 0.50 on M3 take M2's global-route
demand from 365,207 to 199,657 (M3 from 526,015 to 487,246, M4 up to 52.7%)
with no overflow and 0.9% more wire, which leaves M2 to pin access (run
route-7, which then routed with them: 207,179 on M2 with pin access, and
6,814 markers after the second pass against route-5's 5,720). The rule for another block is to raise M2's adjustment
until M4 nears the usage of M3, and to stop at the first overflow.

Detailed routing of this block needs more memory than the machine's 47 GB
with the C library's allocator: the router's resident size grows through
each pass (45 GB after route-6's first pass on twelve threads) and the
second pass swapped. With jemalloc preloaded (``DRT_MALLOC``), a repeat of
the same first pass held 10.6 GB at 30% against 36.2 GB, with a peak of
33 GB, and took 3 min 48 s from 20% to 30% of the pass against 3 min 12 s
(run route-7). On fourteen threads the peak within a pass still reached
46.4 GB, so fourteen is the most for this block on a 47 GB machine. The
``route`` and ``eco`` targets stop if the library is missing.

Detailed routing is one stage, and the flow saves its database only when it
ends, so a run stopped in it loses everything since global route. With
``ROUTE_STEP_PASSES`` above 0, ``make route`` runs the router in steps
(``flow/route_steps.sh`` and ``flow/route_step.tcl``), at most
``ROUTE_STEP_LIMIT`` of them (6), each saved as ``route_step<N>.odb`` with
its marker count. The first step runs the router's own schedule from the
global route, passes 0 to ``ROUTE_STEP_PASSES`` (the router counts from 0
and runs its end iteration too). Each later step loads the last saved
step and continues from its wires in the router's single-step mode
(``flow/drt_continue.tcl``): one incremental pass routes any net without
wires and finds the markers that the wires have, and then up to
``ROUTE_STEP_REPAIRS`` repair passes (by default ``ROUTE_STEP_PASSES``) rip
up and route again only the nets at a marker (from the fifteenth repair pass on, also those near one), with the
clip grid moved by one gcell a pass and the marker cost doubled every seven
passes. Routing steps go on until one leaves no marker or the limit is
reached. An antenna step of its own then repairs antennas and routes the
repaired nets in the same way, so that a stop in it keeps the routed wires,
and routing steps follow again if it leaves markers (the limit counts only
routing steps). A step is complete once its key file is written, and the key names the
global route's stamp, ``ROUTE_STEP_PASSES`` and the thread count, so a later
``make route`` goes on from the last complete step and drops the steps of
another global route. ``ROUTE_STEP_REPAIRS`` may change between runs without
dropping a step. Since a later step's incremental pass costs about as much
as a full pass, later steps are best given more repair passes than the
first step has passes: a session that can give the router about 3 h 30 min
on this block runs passes 0 and 1 as the first step
(``ROUTE_STEP_PASSES=1``), and the next one continues with
``ROUTE_STEP_REPAIRS=3``.
Each step repeats pin access (about 9 minutes on this block on the machine
of release-1), and each later step an incremental pass over every clip. A
step that stops with DRT-1231 (a pin without an access point in the router,
as release-1's third step did) is run again with the wires of that pin's
net destroyed, up to three times (``flow/drt_retry.sh``). On the block the
ECO's routing session stopped so, at the same pin as the third step, and
was run again.

A new ``detailed_route`` on a saved database starts the router's schedule
again at its first pass over the whole die (run drt-resume-1), and a repair
pass alone after loading does nothing, since the router knows no markers
until a pass has checked the wires; hence the incremental pass first (run
drt-resume-2, on the installed ``gcd`` example). The repair schedule is the
flow's own, not the router's, whose later passes' settings are not
documented with the installed flow. On this block the second step's
incremental pass took 1 h 35 min and found 7,622 markers, and two repair
passes left 280 and 38 (release-1). A repair pass takes as long as a full
pass while most clips hold a marker, and much less once few do.

Each reload shows markers that the session before did not count (7,622
after 5,268 on the block, and 6 after 0 on ``gcd``). On ``gcd`` every one
of them is an M1 spacing marker between the clock root net, which carries
the tree's non-default rule of double spacing, and the buffers that it
drives. They come back at the same buffers after every repair and reload,
and the router's checker does not report them, nor does sign-off's routing
check, which holds such nets to the LEF's spacing (release-1, "Markers
after a reload"). Another routing step therefore mostly chases them.
Release-1 ran two routing steps (``ROUTE_STEP_LIMIT=2``), and the ECO's
routing, which continues from the routed wires with up to 20 repair
passes, repairs what remains. The limit keeps its default of 6 for blocks
whose steps leave real markers.

Finish and ECO
~~~~~~~~~~~~~~

``flow/final_report.tcl`` (``PRE_FINAL_REPORT_TCL``) gives M8 and M9 the
resistance of the extraction rules, because the platform has none for them
and the flow's drop analysis stops without it (PSM-0021). The final stage's
extraction uses sign-off's rule file, the kit's only one. Route-5's
``6_final.spef`` was identical to sign-off's extraction at both corners but
for the date line (handoff-1).

``make eco`` is the last stage of the flow, and ``make signoff`` runs it. It
copies the final database and SDC into the flow variant ``eco`` and runs
``flow/eco.tcl`` in a session of its own.

=========================== ====================== ================================================
Setting (``flow/flow.mk``)  Default                Use
=========================== ====================== ================================================
``ECO_SPEF_SLOW``,          ``6_final.spef`` of    parasitics of each corner, sign-off's when given
``ECO_SPEF_FAST``           the final stage
``ECO_SLEW_MARGIN``         5                      percent of the slew and capacitance limits kept
                                                   in hand
``ECO_SETUP_MARGIN``        2 ps                   setup margin of the swaps and of the repairs,
                                                   since rerouted wires extract a little apart
                                                   from the ECO's estimate
``ECO_HOLD_SLACK_MARGIN``   3 ps                   hold margin, smaller than the flow's 10 ps
                                                   because the parasitics are extracted
``ECO_HOLD_BUFFER_PERCENT`` 1                      cap on hold buffers, percent of instances
``ECO_WIRE_REPAIRS``        0                      0 keeps the swaps and lets the misses that they
                                                   leave stand, with no ECO routing; 1 makes the
                                                   repairs that change wires and routes them
``DRT_MALLOC``              jemalloc               preloaded, as for detailed routing
=========================== ====================== ================================================

The ECO reads the final SDC alone, because that already carries the port
budgets counted from the built tree. Sourcing the flow's SDC on top of it
gave each port a second input delay with another reference pin, and the
timer crashed.

It tries setup first with threshold-voltage swaps alone. The kit's
threshold-voltage variants of a cell differ only in their implant layers,
so a swapped cell keeps its pins and every routed wire stands. When the
swaps leave no setup, hold, slew or capacitance miss, the ECO ends there:
its routing session makes the swaps listed in ``eco_repaired.swaps`` on the
routed database itself and skips detailed routing, which on this block
would begin with an incremental pass over the whole die (1 h 35 min in
release-1). The swaps are made in the routing session because the resizer
destroys the wires of every net on a cell that it swaps, and closing the
incremental global route does the same for every net that it marked. On
``gcd`` with every cell set to the low threshold voltage and the clock set
to 670 ps, the swaps took setup from -132.6 to +1.7 ps with 32 cells, and
the final database had every net routed, no marker in the router's checker
and +3.5 ps setup with the extracted parasitics (run eco-2).

Slew and capacitance misses are tried by swaps too. The driver of each
net with a miss is tried at every threshold voltage of its footprint (the
kit's equivalent cells of the same outline and pin shapes, less the flow's
don't-use list), and the one that leaves the fewest misses in the block
stays; a stronger driver sharpens every load's edge without a wire changing.
On ``gcd`` with a 55 ps slew limit in the ECO's SDC, two such swaps took the
misses from 76 to 43, and at 60 ps from 43 to 21 (run eco-3). Setup and hold
are judged after these swaps with the rest, so a swap that costs hold sends
the ECO to the repairs that change wires.

When a miss remains and ``ECO_WIRE_REPAIRS`` is 1, a second session
(``ECO_PASS=wires``) loads the unchanged database again, makes the swaps
that the first session listed in ``eco_repaired.wires``, and then the
repairs that change wires: slew and capacitance, setup, hold, and slew once
more. The repairs build each net's tree and estimate every net that they
change from placement, that is from Steiner trees with the flow's layer RC,
while the unchanged nets keep their extracted parasitics. The session sets
this source itself and answers 0 to the routed test that ``repair_timing``
makes. Left to itself, ``repair_timing`` switches the source to detailed
routing whenever every net is wired, and the resizer then builds each tree
from the global routes, which in a session that loaded the routed database
reach the pins of no routed net. That was the RSZ-0074 stop of release-2
and run eco-4 ("found route to 1 pins, expected 2"). Before the first
switch, the source was unset, and the changed nets were timed with no wire
at all (EST-0027). On ``gcd`` with one setup endpoint, five hold endpoints,
30 slew pins and three capacitance pins over their limits in the ECO's SDC,
none of which the swaps cleared, the wire path left no miss in the final
files (setup +0.1 ps and hold +2.7 ps with the extraction of the final
stage), every net routed and no marker from the router (run eco-5).

With ``ECO_WIRE_REPAIRS=0``, the default, as release-2 and release-3 ran,
the ECO keeps the swaps even when misses remain and routes nothing. On this
block the wire path (run eco-6) cleared every slew and capacitance miss in
sign-off's extraction, but setup, which its estimate put at +0.1 ps, read
-0.4 ps at one endpoint, since the setup repair aims at no margin. Its
routing took 2 h 15 min from an incremental pass over the whole die
(4,199 markers). The release therefore keeps the swaps alone. Both repairs now aim at
``ECO_SETUP_MARGIN``, which has run on ``gcd`` but not yet on the block.

The wire-changing session locks every cell that it did not add or resize
during legalization. When a new cell finds no gap among the locked ones
(DPL-0036 on ``gcd`` for a BUFx16f of 22 sites), legalization runs again
with every cell free. The session then routes again the nets with a new,
moved or resized pin and every net left without wires, since the resizer's
swaps and the end of the incremental global route destroy the wires of nets
whose pins did not change (101 nets for 41 swaps on ``gcd``).
Detailed routing runs only when there is such a net, and continues from the
routed wires as a later routing step does, so that it touches only the nets
without wires and the markers. The routing session stops with an error if a
signal net is still without wires, and otherwise writes ``6_1_fill.odb`` for
the variant's final report and GDS. ``reports/.../eco/eco_changes.txt``
lists each cell that the ECO added, resized, swapped to the same footprint
or removed.

The repairs (``flow/eco.tcl``) and the routing (``flow/eco_route.tcl``) run
in two sessions. The repaired database, ``eco_repaired.odb``, is saved with
the hash of the ECO's inputs as its key, so a routing run that stops is made
again from it without repeating the repairs. As in the routing steps, a run
that stops at a pin without access point (DRT-1231) is made again with that
pin's net's wires destroyed (``flow/drt_retry.sh``), which is the tool's own
remedy for an ECO on a routed block. Its ``6_final`` files are the block's final files, which
sign-off, the own checks on the final database and the hand-off read. The RC
correlation and the stage margins judge the routed block before the ECO,
since they compare the flow's own estimates with extraction.

On route-5's final database (with its own SDC), the ECO read -20.5 ps setup,
-8.8 ps hold and 123 slew misses before, as sign-off had read -20.5 ps, and
+0.1 ps, +6.8 ps and 8 slew misses (at most 327 ps) after, with 36 cells
added, 25 resized and 140 nets to route again (run eco-1, stopped in its
detailed routing). The second slew repair and the 5% margin come from its figures.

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
measure, each with a case that it must reject (``make checks-bad``, which
also holds the technology set-up's stop on a barred cell): the
floorplan, the SLVT share, a four-state reset simulation, scan shift through
every chain, clock skew at both corners, the layer RC fit and its
correlation, and the stage margins. ``make signoff`` runs the flow to the
GDS and the ECO, then ``signoff run``, then every own check, and keeps going
when one fails. Only ``SIGNOFF PASS`` signs the block off. Misses that are
known stand in ``signoff/pending``.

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
Both run in CI, where each takes about 100 s on one thread beside the flow.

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
global route   10 ps      ``global_route.tcl``, setup repair and hold repair, and the
                          stage-margin check
============== ========== ============================================================

Each hook sets ``SETUP_SLACK_MARGIN`` to its stage's margin for its repairs
and back to 0 after them, so the flow's other repairs and the ECO aim at
zero slack.
The hold repairs run while the margin is set, so that a hold buffer may not
take a path below it. In place-3 the tree's hold repair ran without it and
took setup from +30.5 to +3.2 ps. In place-4, with it, the tree stage ended
at +29.9 ps and global route at +20.1 ps. ``make stage-margins`` judges the
global-route margin against the extraction of a routed database, by the
rule that the specification gives under "Stage margins". Release-1 carried
a 20 ps global-route margin and failed that check with 83.7%; the 10 ps
margin is derived from its data, and no routed run has carried it yet.

The margins hold as far as route-5 reaches, from which they were derived:
its netlist at 60% utilization at global route, 0.50 and 0.40 of capacity on
M2 and M3, the table fitted to route-3 and the 1,250 ps core clock. Route-6
reached 66% at global route, and the flow now gives M2 and M3 0.75 and 0.50,
so what detailed routing and extraction take from global route's slack may
differ. The first routed run with the present flow, and the first routed run
of a new block, must be judged with ``make stage-margins`` (``make
rc-refit`` runs it), and the margins derived again from that run if it
fails.

The hold and slew margins (``HOLD_SLACK_MARGIN`` and ``SLEW_MARGIN``) are
set with the tree and placement settings above.

Layer RC
--------

The flow estimates wire parasitics from a table of resistance and
capacitance per micron for each layer, at placement, in the tree stage and
at global route. The platform's table is a correlation over four other
designs, and it gave M2 about twice the capacitance that extraction finds on
this block, so global route read setup 45 ps worse than the extracted block
at the median (route-3).

``make rc-fit`` fits our own table. ``scripts/fit_layer_rc.py`` reads a
routed database, takes every net apart from the supplies with more than
20 um of routed wire (at least 100 of them, or it stops), and gets each
net's global-route length on M1 to M7 and its via count. It extracts the
database with the kit's rules, as the flow's final stage and sign-off do,
and solves two least-squares problems over those nets, one for capacitance
and one for wire resistance (extracted resistance less the platform's via
resistance), each weighted by the net's own total so that the error is
relative. A layer that carries less than 0.5% of the wire keeps the
platform's value, since its fit would be noise, and the script stops when a
fitted value is not positive. It writes ``set_layer_rc`` for each layer,
the platform's via values, and ``set_wire_rc`` averages for signal and clock
nets (weighted by each kind's own wire) into ``flow/layer_rc.tcl``. Note
that the fit is made on the global routes and not the detailed ones, because
the table serves the flow's estimates.

The committed table was fitted to route-3's final database, on its 10,624
routed nets over 20 um. Their global routes were made with 0.50 of capacity
on M2, 0.40 on M3 and 0.20 on M4 to M7. M1 and M7 carried too little wire
and keep the platform's values. Route-5 was the first run built with the
table. The fit's figures by run:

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

The fit centres the estimate, so global-route slack now tracks extracted
slack, but it does not make each net right. Per net the error on route-5 is
about what the fit left on its own run, and the table fails the RC correlation
check (5% median, 15% at the 95th percentile), which is listed as open. Run
rc-1 found that no table of one value a layer reaches those limits on route-5.
Global route lays the scan-enable trees at 1.7 times their routed length,
mostly on M2, and coupling makes up 29% to 70% of a net's extracted
capacitance for most nets, so even the best table for the routed lengths gives
7.2% and 27.6%.

``make rc-breakdown`` breaks the check's per-net error down. It reads the
table that ``make rc-correlation`` leaves in ``build/ampdu_aggregator/checks``,
with the same database and extraction, and prints the signed and absolute
median error and the 95th percentile of the absolute error for groups of nets:
by the layer that holds most of the routed wire, length, fanout, scan-enable,
clock or other nets, local density and the coupling share of the extracted
capacitance. Each group also gets the ratio of global-route to routed wire, on
all layers and on M2, and the vias per micron of both routes. A table of wire
and vias per layer follows, and last the error of three refitted tables with
their values: least squares on the global-route lengths (what ``make rc-fit``
gives on the same nets), least squares on the routed lengths, and the least
mean absolute error on the global-route lengths. The report is also written to
``rc_breakdown.txt`` beside the table. The target judges nothing, but it fails
when an input is missing, when a net of the table is not in the database or
the extraction, or when the table was written from another database or
extraction. Since a failing correlation is the case that needs the breakdown,
it does not run ``make rc-correlation`` itself.

The table stops holding outside the conditions that it was fitted in.

* Density. It holds for this block at the utilization of route-3 and
  route-5 (61% and 60% at global route). A denser block sees more coupling
  than the table has, and a sparser one less. In rc-1 the estimate was 9.5%
  low at the median in the densest quarter of tiles and 0.4% low in the
  sparsest. Route-6 reached 66% at global route.
* Global-route settings. The table pays for global route's excess of M2
  wire with a low M2 capacitance, so it belongs to the adjustments that it
  was fitted with. The flow now gives M2 0.75 and M3 0.50. In rc-1 a table
  fitted to a global route of route-5 at 0.75 on M2 gave M2 0.064 fF/um,
  against 0.097 at 0.50. No routed run has been made with the present
  settings, so the committed table has not been checked against them.
* Other blocks. A block with another mix of wire on M2 to M6, other pin
  shapes or other buses weights the layers differently, so the table should
  not be carried over.

``make rc-refit`` is the one command that refits the table for a new block
(or for this one after a change of the settings above). It first makes
``finish``, which routes the block to its GDS with the table in force, or
keeps the routed results when their stamps match. It then runs ``make
rc-fit``, which extracts ``6_final.odb`` of the base flow (the routed block
before the ECO) into ``build/ampdu_aggregator/checks/extracted`` and writes
the new table over ``flow/layer_rc.tcl``, and last ``make -k rc-correlation
stage-margins``, which judge the new table against the same extraction.
Since the table is an input of every stage's stamp, the next ``make`` of any
stage redoes the flow from synthesis with the new table, and the routed
results of the old one are removed. The new table must be committed with a
note of the run that it was fitted to. ``ROUTED_ODB`` selects another routed
database, and ``LAYER_RC`` another output file for the fit and the
correlation. Note that the stage-margin check always reads
``flow/layer_rc.tcl``, through ``LAYER_PARASITICS_FILE``.

Another outline, memory set or clock
------------------------------------

For another outline, change ``[outline]`` and ``[pins]`` in
``flow/floorplan.toml``, with the core on the site grid, and check the
utilization band against the new core. The macro plan in ``flow/floorplan.py``
is written for one descriptor SRAM and two banks of rings, and it stops when
the synthesized netlist holds another set. It has to be rewritten for another
arrangement, together with the plan's sizes and the placement screens in
``[plan]``. The M8 and M9 offset in ``flow/pdn.tcl`` and the bump pattern in
``flow/supply_bumps.tcl`` follow the SoC's bumps from the core's lower-left
corner, so a new outline or bump map needs both set again.

For another memory set, change ``MACRO_NAMES`` in ``flow/config.mk``, the
macro names in ``[plan]`` and the macro plan (which finds each ring by the
index of the RTL's ``g_slot`` loop), the ``-cells`` list of the macro grid
in ``flow/pdn.tcl``, the 10% derates on each SRAM's Liberty cell in both SDC
files, the SRAM models in ``flow/checks.mk`` and the sign-off
configuration, and the picture LEFs in the ``Makefile``. ``cts_pre.tcl``
takes the pin named ``clk`` off every block instance and stops the tree
stage on a block without one. ``cts_post.tcl`` finds the registers of each
SRAM through its other inputs and its ``rd_out*`` outputs, and stops when it
finds none. A memory with other pin names needs both hooks changed. Note
that the kit's SRAMs have a typical Liberty view only, which both corners
load.

For another clock, change ``create_clock``, the port budgets and the
bounds of one period on the resets and crossings in
``constraints/func.sdc`` (shift mode keeps both clocks at 10 ns),
``ABC_CLOCK_PERIOD_IN_PS``, the skew limits in ``flow/checks.mk`` (a tenth
of the core period), the clock periods of the reset simulation in
``scripts/reset_sim.py`` and the clocks in the sign-off limits. The stage
margins are in picoseconds and were derived at 1,250 ps, so they must be
derived again. The delay pass of ``cts_post.tcl`` balances the clock that
enters at ``clk_core`` alone, so a core clock port of another name must be
named there too. A new clock domain also needs its scan ports in
``SCAN_CLOCK_PORTS`` and in both SDC files.

When the flops outgrow the chains, the chain count changes in the RTL top
(``SCAN_CHAINS``), in ``SCAN_CLOCK_PORTS``, in the chain loops of both SDC
files and in the sign-off configuration, as it did when the block went from
72 to 80 chains.

Known weaknesses
----------------

These were found by reading the flow's code and have not been changed,
because the release run was made with the flow as it stands.

* ``flow/layer_rc.tcl``, ``flow/config.mk`` and ``flow/tech_setup.py`` are
  inputs of every stage's stamp, synthesis included. A refit therefore
  redoes the whole flow from synthesis and removes the routed and ECO
  results, although synthesis does not read the table.
* The committed layer RC table was fitted with 0.50 on M2 and 0.40 on M3 in
  global route, while the flow now uses 0.75 and 0.50. It has to be fitted
  again on the first routed run with these adjustments.
* The stamps do not hash the kit, the installed flow or the tools, and
  ``tech.mk`` is rebuilt only when its script changes, so a kit update is
  not noticed. The ECO's parasitics are stamped by their path, not their
  content.
* ``LAYER_RC`` moves the fit and the correlation to another table, but the
  stage-margin check always reads ``flow/layer_rc.tcl``.
* ``cts_pre.tcl`` does not check for a block instance without a ``clk``
  pin, and ``cts_post.tcl`` divides by zero when it finds no registers
  behind an SRAM. Both stop the tree stage rather than skip the macro.
* ``make timing-place`` and the CI screens use the platform's layer RC, so
  their slack is not comparable with the flow's own estimate.
* Repair does not hold the SLVT cap. It is checked on the placed database
  by ``make place`` and on the final database by ``make signoff`` only.
* ``hold_repair.tcl`` frees every ``BUF*`` cell after the hold repair,
  which would also drop any other restriction on buffers. None exists
  today.
* ``NUM_CORES`` is set with ``=`` in ``flow/flow.mk``, so only a value on
  the command line overrides the default of four, not the environment.
* The installed flow's final report reads the extraction once with both
  corners loaded, so its fast-corner figures may not use the extraction
  (elsewhere that left hold 6 ps off sign-off's). The ECO, the clock-skew
  check and the stage-margin check read it for each corner.
* CI stops at the skip-IO global placement and stitches the chains there
  (``flow/ci_stitch.tcl``), so it does not exercise the timing- and
  routability-driven global placement, the port buffers that it adds or the
  removal of the synthesized buffers ahead of it. Every ``make place`` and
  release run does.
* Global route's repairs do not repeat exactly on another machine. From
  the same clock-tree database, settings and thread count, release-3 ended
  at setup +7.0 ps and release-2 at +10.9 ps, with 17 and 16 slew repairs.
  Placement and the tree did repeat exactly.
* The ECO's repairs that change wires aimed at no setup margin in run
  eco-6, whose routed result missed by -0.4 ps at one endpoint where the
  estimate read +0.1 ps. ``ECO_SETUP_MARGIN`` (2 ps) now follows from it,
  tried on ``gcd`` only. They judge a net that
  they did not change by its placement estimate, which can lie under its
  extraction. Their routing starts with an incremental pass over the whole
  die (39 min on release-3's block, 4,199 markers), whatever the number of
  nets changed.
