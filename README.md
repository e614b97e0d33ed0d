# ampdu_aggregator

The downlink multi-user A-MPDU aggregation engine of a Wi-Fi 7 access point.
It takes PPDU requests and MPDU descriptors from the MAC, decides how many
MPDUs each of up to eight users carries, reports every user's PSDU length to
the PHY, and streams each user's A-MPDU onto one of eight 64-bit PHY lanes.
The block is hardened flat in ASAP7 with a core clock of 800 MHz and nine SRAM
macros (one 256x32 descriptor SRAM and eight 256x64 staging rings).

![Routed block, run release-5](doc/images/layout.png)

The picture is the final GDS of run release-5 (RTL d4ce847) with only the
signal layers M2 (blue), M3 (red) and M4 (green) shown, made by
`make layout-image`. The rings stand in two banks of four against the north
and south edges and the descriptor SRAM in the north-west corner.

## Status

The block is **not signed off**. Run release-5 lays out the frozen RTL of
d4ce847 from a clean checkout: detailed routing converged to no marker, and
after its ECO of 29 threshold-voltage swaps the ECO's extraction reads setup
+2.4 ps, hold +1.0 ps and two slew pins over the limit (`signoff/pending`).
Its `signoff run` had not ended at this commit, so the layout figures of the
table below are still release-3's, on the RTL of 08a01c9, and the bench
figures bench-10's, on the RTL of d4ce847.

Release-3 is `make signoff NUM_CORES=8
ROUTE_CORES=14` from a clean checkout into an empty build folder, which on
its machine (AMD EPYC, 15 cores, 47 GB) reached the finished block in
3 h 25 min and its final database after a 10 min ECO of threshold-voltage
swaps (`ECO_WIRE_REPAIRS=0`, the default). It started at commit 11c7960 and
went on from the finished block at da61c5d, whose changes touch only the
ECO, with every earlier stage kept. Its `signoff run`
ends in SIGNOFF OPEN with 27 checks passing and one open, electrical, and
the misses are the ones listed in `signoff/pending`:

- 5 pins over the 320 ps slew limit at the slow corner (worst 340.5 ps, a
  scan input in the DMA intake), 7 pins over it at the fast corner (worst
  322.6 ps, the loads of one inverter), and one output 2 fF over its
  capacitance limit;
- the RC correlation (own script): 10.3% at the median and 34.9% at the
  95th percentile, against 5% and 15%.

Setup and hold are met in both modes at every corner (setup 0.0 ps at the
slow corner, hold +4.1 ps at the fast corner), detailed routing ended with
no marker, and the stage margins pass (94.4%). Release 1.0 is the tag
`v1.0` on commit 360fb08; it is not signed off, for the reasons above. The
commits after it change only the ECO's setup margin, which has not run on
the block. Every figure below
names its run, made with the flow of the commit that the record names; the
records are in `runs/`, and `runs/signoff.csv` is release-3's.

| Target | Specification | Measured | Run (RTL commit) |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 at FIT_DEPTH 12 and 24, with tests of the report latency of back-to-back requests, picks of one slot in flight together, requests that share slots, the flush of a healthy slot and both crossings at a reset | bench-10 (d4ce847) |
| Bench on the netlists | every run on both | 24 of 24: every run on the synthesized and on the final netlist | release-3 (08a01c9) |
| Coverage | 90% of lines and branches | sign-off's coverage passes (3 of 3 items): 98.7% of lines and 97.8% of branches | bench-10 (d4ce847) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants pass (2 of 2 items): 30 of 30 and 20 of 20 | bench-10 (d4ce847) |
| Lane throughput | at least 16 bytes per cycle | 22.54 in the workload; 16.00 for two users of 12-octet MPDUs | bench-10 (d4ce847) |
| Request interval | at most 16 cycles | 13; 16 with queues deeper than the windows | bench-10 (d4ce847) |
| Request-to-report latency | at most 40 cycles | 36 in the workload; worst over every run 40 (no-gap pairs on full queues); 36 after picks of 12 from eight full queues; 39 for the third of three eight-user requests sent back to back; at most 40 for requests that share slots on full queues, where 2eec5bc reached 48 | bench-10 (d4ce847) |
| Size | planned about 133,000 cells; sign-off's size check allows 202,500 | 152,344 synthesized (sign-off's count), 159,270 cells in the final database without fill; size check passes | release-3 (08a01c9) |
| Outline | fixed: die at most 47,950 um2 | 262.7 x 175.2 um core, 267.0 x 179.6 um die (47,945 um2); 62% placed, 66% at global route | release-3 (08a01c9) |
| Placed setup (slow) | project target: no path worse than -25 ps | +46.3 ps after the placement repair, which aims at a 30 ps margin | release-3 (08a01c9) |
| Setup and hold at global route | margins of 10 ps | setup +7.0 ps, hold +7.9 ps after every repair, 0 overflow | release-3 (08a01c9) |
| Setup and hold, extracted | 0 ps at every corner, both modes | setup **0.0 ps** (slow, func: `phy_lane_ready[1]` to the crossbar's `slot_done[4]`), hold +4.1 ps (fast); before the ECO -40.3 ps at 12 endpoints, taken to 0 by 14 threshold-voltage swaps | release-3 (08a01c9) |
| Slew and capacitance | Liberty and SDC limits | **fails**: 5 pins over 320 ps at the slow corner (worst 340.5 ps), 7 at the fast corner (worst 322.6 ps), one output at 25.0 fF against 23.04 fF; 24 pins before the ECO | release-3 (08a01c9) |
| Clock skew (own script, 125 ps) | | clk_core 85.1 ps slow (insertion 404.7 to 489.8 ps), 48.7 ps fast; clk_reg 15.0 and 11.5 ps, on the extracted tree | release-3 (08a01c9) |
| SLVT share | at most 25% of cells | 0.4% (641 of 159,270 cells) | release-3 (08a01c9) |
| Routing and DRC | no overflow, no DRC | 0 overflow; detailed routing converged to 0 markers in eight passes (2 h 41 min); sign-off's drc and routing: pass (drc 3 of 3 items, routing 6 of 6) | release-3 (08a01c9) |
| Final netlist against the RTL | proved | passes (6 of 6), and the final netlist is equivalent to the synthesized one | release-3 (08a01c9) |
| Structure, crossings, grid, macros, placement, LVS, power | pass | pass | release-3 (08a01c9) |
| IR drop | 3% per rail | 2.25% VDD, 2.12% VSS (sign-off's ir check, bumps as the sources) | release-3 (08a01c9) |
| Complete `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, electrical open (listed), the rest not applicable | release-3 (08a01c9), `runs/signoff.csv` |
| RC correlation (own script) | 5% median, 15% at the 95th percentile | **fails**: 10.3% and 34.9% (13,603 nets); a refitted table gives at best 9.7% and 30.0%, exact routed lengths 7.5% and 26.5% (release-1) | release-3 (08a01c9) |
| Stage margins (own script) | 90% of 1,000 endpoints within 30 ps of global-route slack less its 10 ps margin | 944 of 1,000 (94.4%); median -2.9 ps | release-3 (08a01c9) |
| Scan shift (own script) | every chain | passes: 80 chains of 271 to 379 flops in the final database | release-3 (08a01c9) |
| Reset simulation (own script) | no control output unknown after reset | passes: 8 control outputs known 300 core and 75 register cycles after release | release-3 (08a01c9) |
| Hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC | built from release-3's final database and read back (run handoff-2) | handoff-2 (08a01c9) |

## RTL freeze

The RTL is frozen at commit d4ce847. The outline stays as it was fixed at the
first freeze (90113bc): a 262.7 x 175.2 um core in a 267.0 x 179.6 um die,
fixed numbers in `flow/floorplan.toml`. The block has 80 scan chains (79 on
`clk_core`, one on `clk_reg`).

The changes since 08a01c9 each answer a test that failed on the old RTL
(runs bench-9 and bench-10), and none changes a stated figure:

- Report latency. Three eight-user requests sent back to back were admitted
  at once, and the third was reported 42 cycles after its header.
  `mac_req_ready` is now held at a request boundary while the users queued
  ahead of pass 1 and the report would leave an eight-user header too little
  of the 40-cycle bound. The third header now waits three edges and is
  reported in 39 cycles. The bound first charged only a shared slot where
  two requests meet, and a probe still found reports up to 48 cycles late
  on full queues. From f6b5e5e it follows each user field's slot, the
  picks that wait for their slot's commit and the gaps behind a held pick
  (run bench-10), and from d4ce847 each bound is the largest of terms taken
  straight from registers, with the same values in every cycle of the
  bench, so that the floorplan's repair finds no setup miss.
- Pass-1 early start. A pick entered ahead of its slot's commit while two
  picks of the slot were uncommitted, or behind a pick of a dropped request,
  and reported wrong lengths. A pick now starts early only while exactly one
  pick of its slot, of a kept request, is in flight.
- Flush of a healthy slot. The documented flush waited for DMA data that the
  procedure stops, and hung the port. A slot with a flush pending is now
  handled as a slot in its error state, so its reported PSDUs are finished
  at their lengths with EOF padding and the flush completes.
- Crossings at a reset. A core reset could reload the status snapshot while
  the register domain copied it, and a register reset could change the
  configuration bundle while the core captured it. Both bundles now hold
  from the start of a transfer until its acknowledge.

The technology set-up changed with it: hold repair uses `BUFx2` in RVT and
LVT, since the platform bars the delay cells that it used before (run
hold-1).

## Open items

Listed misses are in `signoff/pending`.

- Slew and capacitance. Release-3's routed block had 23 slew pins and one
  capacitance pin over their limits before the ECO. The ECO's
  threshold-voltage swaps took them to 13, and the rest stand in the
  release: the scan input of `u_dma_intake.beat_data[14]` at 340.5 ps and
  three other loads of its driver, the loads of one inverter (`_157717_`)
  at up to 322.6 ps at the fast corner, and `_162314_/Y` at 25.0 fF against
  23.04 fF. The ECO's repairs that change wires, run on the same finished
  block (run eco-6), cleared every one of them in sign-off's extraction
  (worst slew 297.1 ps) but left setup at -0.4 ps at one endpoint, because
  their setup repair aims at no margin, and their routing took 2 h 15 min
  from an incremental pass over the whole die. The repairs now aim at a
  setup margin of 2 ps (`ECO_SETUP_MARGIN`, tried on gcd only), with which
  the block may close; that has not been run on the block.
- The RC correlation fails: 10.3% and 34.9% on release-3 (10.2% and 35.2%
  on release-1, 11.2% and 35.2% on route-5, run rc-1). Global route
  reaches the scan flops' enable pins through M2 and gives scan-enable nets
  1.7 times their routed length, and coupling makes up 29% to 70% of a
  net's capacitance, which a per-layer table cannot follow. Three attempts
  missed: a table fitted to route-3 and then to route-5, the best
  least-squares table for route-5's global route (11.3% and 34.9%), and
  global-route M2 adjustments of 0.75 and 0.90 (best 9.9% and 30.1%). Even
  the exact routed lengths with the best table give 7.2% and 27.6%, so the
  specification's limits lie below what a table per layer can give on this
  block.
- Run time. On release-3's machine the flow from a clean checkout to the
  finished block took 3 h 25 min (detailed routing 2 h 41 min in one go, to
  no marker), and the ECO and `signoff run` add about 1 h 15 min, so
  `make signoff` fits in a working session there. Release-2's machine
  needed about twice the processor time for the same work. A run that is
  stopped loses its build folder when the machine is replaced, and the
  routing steps (`ROUTE_STEP_PASSES`) cost an extra pass over the die each.
- Global route does not repeat exactly across machines: from the same
  clock-tree database, settings and thread count, release-3 ended at setup
  +7.0 ps where release-2 ended at +10.9 ps (run release-3).
- The design is three times the 50,000 cells first planned and 14% over the
  corrected 133,000; the packers are about 60,000 cells and the fit windows
  about 36,000. The outline holds it at 66% at global route.
- The hand-off views carry one Liberty arc an output, from the latest path,
  so hold at the block's outputs must be checked flat at the top
  (integration notes).
- The lane pause bound (a lane may pause inside a PSDU only when all eight
  lanes burst on subframes shorter than 32 octets) is derived by hand.
- The descriptor ring's occupancy bound of 64 is proved by induction on the
  request intake and the descriptor queues (`make ring-proof`). The fit
  windows, the commit stage and the subframe lists enter that proof only
  through the rules that the specification states for them. It runs in CI
  (about 100 s on one thread, beside the flow; not yet timed in CI).
- A register reset that falls within a few `clk_reg` edges of a `FLUSH`
  write's acknowledge can lose that flush, and no status bit tells software
  when the first status transfer after a reset has landed (`ERROR`, the
  counters and the `FLUSH` bits not written since a register reset read 0
  until its 22nd `clk_reg` edge, and the core's values are read from the
  24th edge after a core reset). The interface description states both,
  with the waits and rewrites that software must make.
- The `error_data` run puts data length faults at known edges around the
  picks of an eight-user request whose five beats cross the port back to
  back. With P the edge that takes the fifth beat, the first user picks at
  P-2, and the last user is decoded at P+1 and picks at P+5. A short DMA beat
  faults the last user's slot at each edge of that window and at its start
  (run bench-5). The packer's fault, on data that ends before its
  descriptor's length or runs past it, is placed with both kinds at every
  edge of the window (runs bench-6 to bench-8), at five edges from one edge
  after the first user's pick (the faulty beat sent with the header) to the
  last edge before its report beat, and one edge after the last user's pick
  and at the last edge before its report beat (runs bench-7 and bench-8).
  Inside the window the report beat is flagged with an empty pick.
  From the pick on the report stands, and the PSDU that it reports is EOF
  padding from its first octet. `ERROR` and `ERROR_COUNT` show every entry
  with the data length cause, and the next request on the slot is flagged
  until the flush. A second slot finds the fault on a beat read back from
  its ring after its report. The pins cannot show the decode, the pick or
  the packer's three-edge latency, so the bench takes them from the RTL,
  each confirmed with a probe build. The bench's model decides the flag
  from the edge of the fault and the edge of the pick, as the specification
  states, and a mismatch ends the run at once.
- Not tested in `error_data`: the rounds of bench-7 and bench-8 on the
  netlists; the packer's fault at the edge on which the last user's pick
  starts (only a short beat is placed there); faults between the decode and
  the pick of users other than the last; and the exact outcome for a
  request that follows others closely, where the pick can wait and the
  model accepts either outcome while the fault lies between the earliest
  and the latest edge at which the pick can start. The run takes 28.0 us of
  simulated time (run bench-8), and the burst run 30.3 us at FIT_DEPTH 24,
  against the bench's watchdog of 40 us (run bench-10).
- The admission bound of f6b5e5e was too deep for 800 MHz: at the
  floorplan, before any wire, its worst path ran through 48 cells in
  1,209 ps (`slot_third[8]` to `slot_next[42]`) and the repair there
  started at -132.6 ps (run bench-10). At d4ce847 the floorplan's repair
  finds no setup miss, but the new form has not been placed or routed. Its charges for a third pick of one slot and for a pick behind
  a dropped one are what FIT_DEPTH 12 needs, and are conservative from 16
  up. Its random search of same-slot traffic ran on a probe, not in the
  bench.
- Flushes that meet a PSDU still owed and short core resets are tested at
  a few points each (run bench-11). The `error_queue` run cuts a reported
  PSDU after 3, 7 or 10 of its DMA beats and writes `FLUSH` at 11 edges
  between a request's header and its report. The `reset_core` run pulls
  `rst_core_n` low for one or two `clk_core` cycles at 20 of the 128 points
  and widths of the status period. A flush reaches the core about six edges
  after its acknowledge, so no test lands one before the pick of a request
  already taken, and `STATUS` bit 1 is not checked during such short resets,
  since the interface description states only that it may miss them.
- The `registers` run measures the crossing and refresh timings of the
  interface description at the pins, and every one lies within its stated
  bound (run bench-5). A status read, for example, shows the core 3.45 to
  18.70 `clk_reg` cycles old against the stated 3 to 19. The bench's clocks
  keep one phase to each other. Not measured are the extra edge that a
  synchronizer can take in silicon and the loss of a `FLUSH` write at a
  register reset within seven cycles of its acknowledge.
- CI took 1,080 s on CI's machine at the landing of 73980f8 and 1,187 s at
  that of 18b4619, against an aim of 1,200 s (1,924 s at the landing before).
  `.ci/run` took 721 s on release-3's machine for commit 153f1b9, beside the
  ECO's router on fourteen threads (run ci-4). CI now stops at the skip-IO
  global placement and stitches the chains there with the flow's stitch
  script (run ci-3), which took the 907 s timing- and routability-driven
  global placement off its critical path. The margin is 13 to 120 s
  between landings, so a longer bench or a slower CI machine can put it over
  the aim again; the `error_data` run grew by 0.8 us of simulated time in
  bench-6, 2.7 us in bench-7 and 3.0 us in bench-8.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ampdu_aggregator` is the top |
| `tb/` | self-checking top-level testbench and corrected SRAM models |
| `model/` | Python reference model of the length equations, fit, equalizer and packer, and of the report flag after a data length fault |
| `doc/` | specification, ports and registers, design review |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, Tcl hooks, technology set-up, floorplan generator, own-check targets |
| `scripts/` | the project's own checks: floorplan, SLVT share, reset and scan simulations, clock skew, layer RC fit and correlation, stage margins; the density map and the bench runner |
| `tests/cases/` | inputs that each own check must reject |
| `signoff/` | sign-off configuration, the specification's limits, and the open items |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the block off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform as installed, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 with pytest, and jemalloc (apt package `libjemalloc2`), which
detailed routing and the ECO preload in place of the C library's allocator
(see `doc/flow.rst`).

## Commands

| Command | What it does |
|---|---|
| `make -j3 test` | the CI test: model tests, the bench with coverage and mutants, the flow through the skip-IO global placement with the scan chains stitched there and its screens, the reset and scan simulations on the CI netlists, every own check's bad case, the two induction proofs, and `signoff run --early` |
| `make model-test` | the reference model's tests |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan and placement, with the floorplan check and the SLVT share |
| `make cts`, `make global-route`, `make route`, `make finish` | clock tree, global and detailed routing, and the GDS; `ROUTE_CORES` sets the routing stages' thread count apart from `NUM_CORES`, and `ROUTE_STEP_PASSES` routes in saved steps (see `doc/flow.rst`) |
| `make eco` | timing ECO on the routed block from the final stage's extraction, as the flow variant `eco`, whose files are the block's final files |
| `make signoff` | the flow to GDS and the ECO from a clean checkout, a complete `signoff run` that records its figures in `runs/signoff.csv`, and every own check |
| `make routed-image` | the same picture of a routed database that has no GDS yet, such as a saved routing step (`IMAGE_ODB`) |
| `make handoff` | after `make finish`: GDS, abstract LEF, Liberty for each corner (one session each, from the final SDC without the input driving cell), netlist, SPEF and SDC in `build/ampdu_aggregator/handoff` |
| `make store-proof` | induction proof of the fit window's store bounds; `make store-proof-bad` shows it failing on a refill that ignores its room |
| `make ring-proof` | induction proof that no slot's descriptor ring holds more than 64 entries; `make ring-proof-bad` shows it failing on a list check that leaves out the header being taken |
| `make bench-depths` | all twelve bench runs at FIT_DEPTH 16 and 24, on RTL copies in the build folder |
| `make density-map` | placed density in 10 um bins of the databases in `DENSITY_ODBS`, side by side in one picture |
| `make handoff-figures`, `make rc-refit` | the checks of the hand-off views; a new layer RC fit and its correlation for a new block |

The build folder is `build/`, which is best a link to a folder outside the
checkout. A stage is redone when the content of its inputs changes, not
their dates (`flow/stage_stamp.py`), so a fresh checkout over a kept build
folder redoes nothing. CI runs `.ci/run`, which installs pytest and calls
`make -j3 test` with eight flow threads and six sign-off jobs; the flow
through global placement starts first, and the checks that read its results
run side by side (run ci-1).
