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

The block is **not signed off**. Run release-5 is `make signoff
NUM_CORES=8 ROUTE_CORES=14` from a clean checkout of the frozen RTL
(d4ce847) into an empty build folder, on a 15-core, 47 GB machine. Its flow
reached the finished block in 4 h 11 min (detailed routing 3 h 14 min in
one go, to no marker), its ECO of 29 threshold-voltage swaps took 10 min,
and its `signoff run` on the ECO's final files ends in SIGNOFF OPEN, with
27 checks passing and one open, electrical. The misses are the ones listed
in `signoff/pending`:

- two pins over the 320 ps slew limit at the slow corner, the inputs of
  the output buffers of `scan_out[57]` (326.5 ps) and `scan_out[50]`
  (325.0 ps), and one output 0.2 to 1.0 fF over its 23.04 fF capacitance
  limit at every corner (`_173037_/Y`);
- the RC correlation (own script): 11.2% at the median and 34.5% at the
  95th percentile, against 5% and 15%.

Setup and hold are met in both modes at every corner (setup +2.4 ps at the
slow corner, hold +1.3 ps at the fast corner), and every other own script
passes. Release 1.0 is the tag `v1.0` on commit 360fb08, an earlier RTL; it
is not signed off either. Every figure below names its run, made with the
flow of the commit that the record names; the records are in `runs/`, and
`runs/signoff.csv` is release-5's.

| Target | Specification | Measured | Run (RTL commit) |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 at FIT_DEPTH 12 and 24; sign-off's bench 16 of 16 items | bench-11, release-5 (d4ce847) |
| Bench on the netlists | every run on both | 24 of 24: every run on the synthesized and on the final netlist | release-5 (d4ce847) |
| Coverage | 90% of lines and branches | sign-off's coverage passes (3 of 3 items): 98.7% of lines and 97.8% of branches | release-5 (d4ce847) |
| Mutants | 26 of 30 and 14 of 20 caught | sign-off's mutants pass (2 of 2 items): 30 of 30 and 20 of 20 | release-5 (d4ce847) |
| Lane throughput | at least 16 bytes per cycle | 22.54 in the workload; 16.00 for two users of 12-octet MPDUs | release-5 (d4ce847) |
| Request interval | at most 16 cycles | 13; 16 with queues deeper than the windows | release-5 (d4ce847) |
| Request-to-report latency | at most 40 cycles | 36 in the workload; worst over every run 40; 39 for the third of three eight-user requests sent back to back; at most 40 for requests that share slots on full queues | release-5 (d4ce847) |
| Size | planned about 133,000 cells; sign-off's size check allows 202,500 | 162,159 synthesized (sign-off's count), 171,312 cells in the final database without fill; size check passes | release-5 (d4ce847) |
| Outline | fixed: die at most 47,950 um2 | 262.7 x 175.2 um core, 267.0 x 179.6 um die (47,945 um2); 63.5% placed, 68% at global route | release-5 (d4ce847) |
| Placed setup (slow) | project target: no path worse than -25 ps | +31.1 ps after the placement repair, which aims at a 30 ps margin | release-5 (d4ce847) |
| Setup and hold at global route | margins of 10 ps | setup +10.2 ps, hold +7.6 ps after every repair, 0 overflow | release-5 (d4ce847) |
| Setup and hold, extracted | 0 ps at every corner, both modes | setup +2.4 ps (slow, func: a fit window's `stage1_head[0]` to `stage0_threshold[13]`), hold +1.3 ps (fast: a packer's fill register to its ring's write data); before the ECO -26.8 ps at 58 endpoints | release-5 (d4ce847) |
| Slew and capacitance | Liberty and SDC limits | **fails**: 2 pins over 320 ps at the slow corner (worst 326.5 ps), one output at 23.25 to 24.02 fF against 23.04 fF; no fanout limit is set | release-5 (d4ce847) |
| Clock skew (own script, 125 ps) | | clk_core 82.1 ps slow (insertion 408.2 to 490.3 ps), 51.4 ps fast; clk_reg 28.1 and 18.7 ps, on the extracted tree | release-5 (d4ce847) |
| SLVT share | at most 25% of cells | 0.5% (806 of 171,312 cells) | release-5 (d4ce847) |
| Routing and DRC | no overflow, no DRC | 0 overflow; detailed routing converged to 0 markers in eight passes; sign-off's drc and routing: pass (drc 3 of 3 items on 98 windows, routing 6 of 6) | release-5 (d4ce847) |
| Final netlist against the RTL | proved | passes (6 of 6), and the final netlist is equivalent to the synthesized one | release-5 (d4ce847) |
| Structure, crossings, grid, macros, placement, LVS, power | pass | pass | release-5 (d4ce847) |
| IR drop | 3% per rail | 2.22% VDD, 2.12% VSS (sign-off's ir check, bumps as the sources) | release-5 (d4ce847) |
| Complete `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, electrical open (listed), the rest not applicable | release-5 (d4ce847), `runs/signoff.csv` |
| RC correlation (own script) | 5% median, 15% at the 95th percentile | **fails**: 11.2% and 34.5% (13,919 nets); a refitted table gives at best 9.7% and 30.0%, exact routed lengths 7.5% and 26.5% (release-1) | release-5 (d4ce847) |
| Stage margins (own script) | 90% of 1,000 endpoints within 30 ps of global-route slack less its 10 ps margin | 950 of 1,000 (95.0%); median -3.8 ps | release-5 (d4ce847) |
| Scan shift (own script) | every chain | passes: 80 chains of 271 to 382 flops in the final database | release-5 (d4ce847) |
| Reset simulation (own script) | no control output unknown after reset | passes: 8 control outputs known 300 core and 75 register cycles after release | release-5 (d4ce847) |
| Hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC | built from release-5's final database and read back | handoff-3 (d4ce847) |

## RTL freeze

The RTL is frozen at commit d4ce847, and release-5 is its layout. The outline
is the one fixed at the first freeze (90113bc): a 262.7 x 175.2 um core in a
267.0 x 179.6 um die, fixed numbers in `flow/floorplan.toml`. The block has
80 scan chains (79 on `clk_core`, one on `clk_reg`). It behaves as the
specification ("A-MPDU aggregation engine") and the interface description
("Ports and registers") state, with the figures of the table above.

## Open items

Listed misses are in `signoff/pending`.

- Slew and capacitance. Release-5's final block has two pins over the
  320 ps slew limit, the inputs of the output buffers of `scan_out[57]` and
  `scan_out[50]` (326.5 and 325.0 ps at the slow corner), and one AOI21x1
  output, `_173037_/Y`, at 23.25 to 24.02 fF against 23.04 fF, which the
  ECO's own count did not show. The two slew pins are each driven by the
  inverted output of the last scan flop of its chain, a packer flop that
  also drives its own logic, over a long net to the die's edge. Repair at
  placement and global route aims at 80% of the limit, but the estimate of
  such nets falls short of extraction (see the RC correlation), and neither
  `SDFHx1` nor the AOI21x1 has a variant of its footprint that the ECO's
  swaps could use. The ECO's repairs that change wires
  (`ECO_WIRE_REPAIRS=1`) cleared every such miss on release-3's block (run
  eco-6) but left setup at -0.4 ps and took 2 h 15 min of routing; they now
  aim at a setup margin of 2 ps and have not run on this block.
- The RC correlation fails: 11.2% and 34.5% on release-5 (10.3% and 34.9% on
  release-3). Global route reaches the scan flops' enable pins through M2
  and gives scan-enable nets 1.7 times their routed length, and coupling
  makes up 29% to 70% of a net's capacitance, which a per-layer table cannot
  follow. Three attempts missed (run rc-1): tables fitted to route-3 and
  route-5, the best least-squares table for route-5's global route (11.3%
  and 34.9%), and global-route M2 adjustments of 0.75 and 0.90 (best 9.9%
  and 30.1%). Even the exact routed lengths with the best table give 7.2%
  and 27.6%.
- Hold is met with little margin: +1.3 ps at the fast corner in sign-off,
  with 5,970 hold buffers (`BUFx2`, all RVT) in the final netlist.
- Size. Synthesis gives 162,168 cells at d4ce847, three times the 50,000
  first planned and 22% over the corrected 133,000; the admission bound's
  parallel terms added 9,900 over 2eec5bc. The outline holds it at 68% at
  global route.
- Run time. `make signoff` from a clean checkout took 5 h 4 min on
  release-5's machine: 4 h 11 min to the finished block, of which detailed
  routing took 3 h 14 min in one go, 10 min of ECO and 43 min of
  `signoff run` beside the own checks.
  Global route does not repeat exactly across machines from the same
  database and thread count (run release-3).
- The hand-off views carry one Liberty arc an output, from the latest path,
  so hold at the block's outputs must be checked flat at the top
  (integration notes).
- The lane pause bound (a lane may pause inside a PSDU only when all eight
  lanes burst on subframes shorter than 32 octets) is derived by hand.
- The descriptor ring's occupancy bound of 64 is proved by induction on the
  request intake and the descriptor queues (`make ring-proof`); the fit
  windows, the commit stage and the subframe lists enter it only through
  the rules that the specification states for them.
- The admission bound's charges for a third pick of one slot and for a
  pick behind a dropped one are what FIT_DEPTH 12 needs, and are
  conservative from 16 up. Its random search of same-slot traffic ran on a
  probe, not in the bench (run bench-10).
- A register reset within a few `clk_reg` edges of a `FLUSH` write's
  acknowledge can lose that flush, and no status bit tells software when
  the first status transfer after a reset has landed. The interface
  description states both, with the waits and rewrites that software must
  make.
- Bench gaps. The `error_data` run places data length faults at known edges
  around the picks of an eight-user request (runs bench-5 to bench-8); not
  tested are its later rounds on the netlists, faults between the decode and
  the pick of users other than the last, and the exact outcome for a
  request that follows others closely, where the model accepts either
  outcome. Flushes that meet a PSDU still owed and core reset pulses of one
  or two cycles are tested at a few points each (run bench-11); no test
  lands a flush before the pick of a request already taken, and `STATUS`
  bit 1 is not checked during such pulses. The `registers` run measures the
  crossing timings at one phase of the two clocks only (run bench-5).
- CI took 1,187 s on CI's machine at its last measured landing (run ci-3),
  against an aim of 1,200 s, and 585 s for `.ci/run` on release-5's machine
  beside the layout (run ci-5). The longest bench runs take 30.3 us of
  simulated time against the watchdog's 40 us.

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
