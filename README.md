# ampdu_aggregator

The downlink multi-user A-MPDU aggregation engine of a Wi-Fi 7 access point.
It takes PPDU requests and MPDU descriptors from the MAC, decides how many
MPDUs each of up to eight users carries, reports every user's PSDU length to
the PHY, and streams each user's A-MPDU onto one of eight 64-bit PHY lanes.
The block is hardened flat in ASAP7 with a core clock of 800 MHz and nine SRAM
macros (one 256x32 descriptor SRAM and eight 256x64 staging rings).

![Routed block, run route-5](doc/images/layout.png)

The picture is the GDS of run route-5 (RTL 733cf14) with only the signal
layers M2 (blue), M3 (red) and M4 (green) shown, made by `make layout-image`.
The rings stand in two banks of four against the north and south edges and
the descriptor SRAM in the north-west corner. `doc/images/placement.png` is
the placed database of the earlier run place-2 (`make placement-image`).
`doc/images/release-2-step1.png` is release-2's first routing step of the
current RTL, drawn the same way from its database (`make routed-image`).

## Status

The block is **not signed off**, and the RTL frozen at commit 08a01c9 (see
"RTL freeze" below) has no complete routed database. The machine of
release-1 was replaced between sessions, and release-1's build folder went
with it: its two saved routing steps, its finish stage and its ECO's
repaired database are gone, and none of them reached a final database.
Release-2 is `make signoff` from a clean checkout of commit 868eb99 into an
empty build folder on the new machine, with `ROUTE_STEP_PASSES=1
ROUTE_STEP_REPAIRS=3 ROUTE_STEP_LIMIT=2`. It reached global route in 1 h 19 min
(setup +10.9 ps against the new 10 ps margin, hold +10.0 ps, no overflow)
and saved its first routing step (passes 0 and 1, 6,668 router markers)
2 h 47 min after pin access began.
The second step could not end within the session, so the run was stopped
after the first. What the first step's wires show about slew, the stage
margins and the RC correlation is in run release-2. No final database,
complete `signoff run`, hand-off views or picture of a finished layout of
this RTL exist yet (see "Open items"). The last complete `signoff run` is route-5's, on the
RTL of 733cf14 (SIGNOFF FAIL, 23 checks passing, `runs/signoff.csv`), and its
rows below are marked as such. Figures come from the runs named in the last
column, made with the flow of the commit that the record names; the records
are in `runs/`.

| Target | Specification | Measured | Run (RTL commit) |
|---|---|---|---|
| Bench runs | all pass | 12 of 12, with the packer's data length fault of both kinds at every edge of the window before the last user's pick and from one edge after a pick to the last edge before its report beat; 12 of 12 at FIT_DEPTH 16 and 24; sign-off's bench, coverage and mutants pass (`make bench` on 32f7936) | bench-8 (08a01c9) |
| Bench on the netlists | every run on both | 24 of 24: every run on the synthesized netlist and on the global-route netlist with scan and repair buffers | route-6 `--only gatesim -D stage=5_1_grt` (08a01c9) |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | bench-8 (08a01c9) |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | bench-8 (08a01c9) |
| Lane throughput | at least 16 bytes per cycle | 22.54 in the workload; 16.00 for two users of 12-octet MPDUs | bench-4 (08a01c9) |
| Request interval | at most 16 cycles | 13; 16 with queues deeper than the windows | bench-4 (08a01c9) |
| Request-to-report latency | at most 40 cycles | 36 in the workload; worst over every run 40 (no-gap pairs on full queues); 36 after picks of 12 from eight full queues | bench-4 (08a01c9) |
| Size | planned about 133,000 cells; sign-off's size check allows 202,500 | 152,353 synthesized (route-6: 152,344; size check passes on route-6) | release-1 (08a01c9) |
| Outline | fixed: die at most 47,950 um2 | 262.7 x 175.2 um core, 267.0 x 179.6 um die (47,945 um2); 62% placed, 66% at global route | release-1 (08a01c9) |
| Placed setup (slow, ideal clocks) | project target: no path worse than -25 ps | +3.7 ps worst, no negative slack (placement repair aims at a 30 ps margin); hold -14.6 ps before repair | route-6, `make timing-place` (08a01c9) |
| Setup at global route | margin 10 ps (20 ps until 868eb99) | +10.9 ps worst after every repair; release-1 at the 20 ps margin: +20.5 ps | release-2 (08a01c9) |
| Hold at global route | margin 10 ps | +10.0 ps after the repair and the routing of its buffers; 950 hold buffers at the tree and 140 at global route (route-5: 8,268 and 458) | release-2 (08a01c9) |
| Setup and hold, extracted | 0 ps at both corners | release-1 routed block before the ECO: **-26.3 ps** setup (9 endpoints, TNS -110.1 ps), hold +5.3 ps; release-2's first routing step, not final: **-33.1 ps** setup at 13 of the 1,000 worst endpoints | release-1 finish (08a01c9); release-2 `route_step1` |
| Slew | Liberty and SDC limits | release-1 routed block before the ECO: **114 pins over 320 ps** (worst 397 ps, loads of a 110-input net that the flow estimates at 194 ps); release-2's first routing step: **3 pins** on one net, worst 327.9 ps | release-1 finish (08a01c9); release-2 `route_step1` |
| Clock skew (own script, 125 ps) | | clk_core 78.7 ps slow, 49.6 fast; clk_reg 14.2 and 10.3 (placement estimate after the tree); route-5 extracted: 99.5 and 66.2 | route-6 tree (08a01c9); route-5 final (733cf14) |
| SLVT share | at most 25% of cells | 0.0% placed | route-6 (08a01c9) |
| Routing and DRC | no overflow, no DRC | 0 overflow at global route; release-2's first routing step (passes 0 and 1): 6,668 router markers; release-1's second step, now lost: 38 router markers, and sign-off's routing check found **16 markers at six places and one short on M5** | release-2, release-1 (08a01c9) |
| Final netlist against the RTL | proved | passes on route-6's placed database (equivalence to the synthesized netlist passes too); synthesis keeps every RTL register | route-6 `--only rtl,equiv -D stage=3_place` (08a01c9) |
| Structure, crossings, grid, macros, placement, size | pass | pass on route-6's placed database | route-6 partial sign-off (08a01c9) |
| IR drop | 3% per rail | 2.21% VDD, 2.12% VSS with the grid of M8 and M9 pairs centred on the bumps, on route-5's rebuilt database (sign-off's ir check); route-5 as built: **VSS 4.36%** | ir-1 (733cf14) |
| Complete `signoff run` | SIGNOFF PASS | not run on 08a01c9 (release-1 stopped in detailed routing); route-5: SIGNOFF FAIL, 23 pass | route-5 (733cf14), `runs/signoff.csv` |
| RC correlation (own script) | 5% median, 15% at the 95th percentile | **fails**: 10.2% and 35.2% on release-1's routed block, 10.4% and 34.9% on release-2's first routing step; a refitted table gives at best 9.7% and 30.0%, exact routed lengths 7.5% and 26.5% | release-1 base `6_final` (08a01c9) |
| Stage margins (own script) | 90% of 1,000 endpoints within 30 ps of global-route slack less its margin (10 ps since 868eb99) | **fails** on release-1's routed block at its 20 ps margin: 83.7%, extraction losing 3.4 ps on median; the same data put 95.9% within at 10 ps, from which the margin comes; release-2's first routing step, at the 10 ps margin: 95.8% (not a final database) | release-1 base `6_final`, release-2 `route_step1` (08a01c9) |
| Scan shift (own script) | every chain | passes: 80 chains of 271 to 379 flops after the tree's restitching | route-6 tree (08a01c9) |
| Reset simulation (own script) | no control output unknown after reset | passes: 8 control outputs known 300 core and 75 register cycles after release | route-6 synthesis (08a01c9) |
| Hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC | none exist now: route-5's views (handoff-1) went with the replaced machine, and no final database of the current RTL exists | handoff-1 on route-5 (733cf14) |

## RTL freeze

The RTL is frozen again at commit 08a01c9. The outline stays as it was fixed
at the first freeze (90113bc): a 262.7 x 175.2 um core in a 267.0 x 179.6 um
die, now fixed numbers in `flow/floorplan.toml` rather than derived from the
netlist. Synthesis gives 152,344 cells (30,211 registers), which place at
61.4% of the core and reach 66% at global route (route-6).

The changes since 733cf14 each answer a failing test or report:

- Deep queues. After picks of 12 from eight full queues the next request
  reported after 93 cycles, and two eight-user requests with no gap after 47,
  because the windows refilled from the single-port descriptor SRAM. Every
  queued descriptor of a slot is now held in flip-flops as a running sum (a
  window ring and a backlog), a window refills four entries a cycle, and each
  window compares 2 x FIT_DEPTH entries so that a pick two cycles behind its
  slot's previous pick finds its own entries. The descriptor SRAM holds the
  exact MPDU lengths that the packers' push buffers read. The change was
  reviewed before its RTL (design review findings 18 to 22). It costs about
  11,400 cells in the fit windows.
- Long paths. The descriptor's slot is decoded to one-hot ahead of the intake
  register, the lane crossbar keeps its queue heads in registers, the
  equalizer keeps the head record's N_DBPS in a register, and the packer forms
  its skip sums ahead of the start decision.
- The `rtl` check. Synthesis merged equal registers without reset (the low
  bits of `phy_len_psdu_length` and `phy_len_eof_pad`), removed constant ones
  and widened small arrays, so the netlist's registers could not be paired
  with the RTL's. `flow/synth.tcl` now maps arrays word by word and runs every
  optimization with `-keepdc`.
- Scan. The new registers bring the core clock's flops to 29,936, over 71
  chains of 400, so the block has 80 chains (79 on `clk_core`, one on
  `clk_reg`).

## Open items

Listed misses are in `signoff/pending`.

- Run time. `make signoff` does not fit in one working session of eight
  hours on this class of machine, and a run that spans sessions loses
  everything when the machine is replaced, as happened after release-1. On
  release-2's machine (AMD EPYC, 15 cores) the stages before detailed
  routing took 1 h 19 min, pin access 8 min, the router's first pass
  1 h 9 min (50,212 markers, 14 h 19 min of processor time, 45.2 GB peak) and
  its second 1 h 38 min (6,668 markers, 46.2 GB peak). From release-1, a later routing step costs about
  3 h 30 min (an incremental pass over the whole die, then repair passes),
  and finish, ECO and `signoff run` about 2 h more. Padding every cell by a
  site (run place-5) costs 3.8% more wire at global route; its effect on
  detailed routing was not measured. The ECO now tries threshold-voltage
  swaps first and routes only when they leave a miss (run eco-2 on gcd), so
  a block that closes by swaps no longer pays the ECO's incremental routing
  pass; release-1's ECO routing stopped twice with DRT-1231 on packer
  scan-enable pins (`net14879`, `net14896`), whose cause is not known.
- Slew. Release-1's routed block had 114 pins over the 320 ps limit at the
  loads of a few nets of high fanout; the worst net, 110 loads in a box of
  23 x 12 um, reads 194 ps on the flow's global-route estimate and read
  397 ps extracted on release-1's finished block. On release-2's first
  routing step the same net extracts at 243 ps and only 3 pins (one net)
  exceed the limit, at up to 327.9 ps (run release-2, "Checks on the first
  step"). What raised the slew between the first step and the finished
  block is not known.
- The RC correlation fails (10.2% and 35.2% on release-1's routed block,
  11.2% and 35.2% on route-5, run rc-1). Global
  route reaches the scan flops' enable pins through M2 and gives scan-enable
  nets 1.7 times their routed length, and coupling makes up 29% to 70% of a
  net's capacitance, which a per-layer table cannot follow. Three attempts
  missed: a table fitted to route-3 and then to route-5, the best
  least-squares table for route-5's global route (11.3% and 34.9%), and
  global-route M2 adjustments of 0.75 and 0.90 (best 9.9% and 30.1%). Even
  the exact routed lengths with the best table give 7.2% and 27.6%.
- The design is three times the 50,000 cells first planned and 14% over the
  corrected 133,000; the packers are about 60,000 cells and the fit windows
  about 36,000. The outline holds it at 66% at global route.
- No hand-off views exist: route-5's went with the replaced machine. Views
  built by `make handoff` carry one Liberty arc an output, from the latest
  path, so hold at the block's outputs must be checked flat at the top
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
  when the first status transfer after a register reset has landed
  (`FLUSH`, `ERROR` and the counters read 0 until the 22nd `clk_reg` edge).
  The interface description states both, with the waits and rewrites that
  software must make, and the RTL is unchanged.
- The ECO stage (`make eco`) has not been run to its end: on a copy of
  route-5's final database it took setup from -20.5 to +0.1 ps, hold from
  -8.8 to +6.8 ps and slew misses from 123 to 8, and was stopped in its
  detailed routing (run eco-1). Its handling of the variant's final files
  after detailed routing has not run on the block. Its path by
  threshold-voltage swaps alone, which skips routing, ran to its final
  database on gcd only (run eco-2).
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
  the bench's 30 us watchdog (run bench-8), so further rounds need a run of
  their own.
- A register reset that falls within a `clk_reg` cycle of the start of a
  configuration transfer resets the values being sent while the core may be
  capturing them. In simulation the core always captures them first; with a
  synchronizer that takes one edge more, the core could take reset or mixed
  `CONFIG` values. The RTL is unchanged.
- The `registers` run measures the crossing and refresh timings of the
  interface description at the pins, and every one lies within its stated
  bound (run bench-5). A status read, for example, shows the core 3.45 to
  18.70 `clk_reg` cycles old against the stated 3 to 19. The bench's clocks
  keep one phase to each other. Not measured are the extra edge that a
  synchronizer can take in silicon and the loss of a `FLUSH` write at a
  register reset within seven cycles of its acknowledge.
- CI took 1,080 s on CI's machine at the landing of 73980f8 and 1,187 s at
  that of 18b4619, against an aim of 1,200 s (1,924 s at the landing before). CI now stops at the skip-IO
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
