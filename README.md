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

## Status

The block is **not signed off**. Run route-5 took the RTL of 733cf14 from
synthesis to a routed GDS with the flow of 9bd982f, and the complete
`signoff run` on it (from commit 6dd808b, recorded in `runs/signoff.csv`)
ends in SIGNOFF FAIL with 23 checks passing. Figures below come from the runs
named in the last column.

| Target | Specification | Measured | Run (RTL commit) |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 on the RTL; every run passes on the synthesized and the final netlist | route-5 sign-off (733cf14) |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.2% of branches | bench-3 (733cf14); sign-off's coverage passes on route-5 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor is equivalent by an induction proof | route-5 sign-off (733cf14), `make spare-proof` |
| Lane throughput | at least 16 bytes per cycle | 22.54 | route-5 sign-off (733cf14) |
| Request interval | at most 16 cycles | 13; 16 with queues deeper than the windows | route-5 sign-off (733cf14) |
| Request-to-report latency | at most 40 cycles | 36; 40 for requests that follow with no gap; **93 after picks of 12 from eight full queues and 47 for back-to-back requests on queues deeper than a window (open)** | route-5 sign-off, `make deep-burst`, `make deep-pair` (733cf14) |
| Size | about 50,000 cells; sign-off's size check allows 150,000 | 132,840 synthesized (size check passes) | route-5 (733cf14) |
| Outline | 1.5:1 at 56% starting utilization | 262.7 x 175.2 um core, 267.0 x 179.6 um die; 56% placed, 60% at global route | route-5 (733cf14) |
| Placed setup (slow, ideal clocks) | within about 5% of the period (-62 ps) | -53.4 ps, TNS -3,919.8 ps | route-5, `make timing-place` (733cf14) |
| Setup | 0 ps | **-20.5 ps** at 66 of 54,638 endpoints (slow corner, a lane crossbar path); 0.0 ps at global route | route-5 sign-off (733cf14) |
| Hold | 0 ps | **-12.6 ps** at 1 endpoint from `scan_in[8]` (slow corner); +7.5 ps at global route | route-5 sign-off (733cf14) |
| Slew | Liberty and SDC limits | **114 pins over 320 ps** at the slow corner, worst 481 ps, on scan inputs in packers 0 and 1; clock slew passes | route-5 sign-off (733cf14) |
| Clock skew (own script, 125 ps) | | clk_core 94.5 ps slow, 62.5 fast; clk_reg 14.2 and 9.6 | route-5 (733cf14) |
| SLVT share | at most 25% of cells | 0.5% on the final database | route-5 (733cf14) |
| Routing and DRC | no overflow, no DRC | 0 overflow; 0 router markers after six passes (3 h 19 min on twelve threads); routing and the kit's DRC deck pass | route-5 (733cf14) |
| Equivalence of the final netlist | proved | passes | route-5 sign-off (733cf14) |
| Final netlist against the RTL | proved | **fails**: 2 outputs and 3,238 registers differ, 190 registers unpaired on each side; cause not found | route-5 sign-off (733cf14) |
| LVS, crossings, structure, grid, power | pass | pass; 74.1 mW in the workload | route-5 sign-off (733cf14) |
| IR drop | 3% | **VSS 4.36%** (fails), VDD 2.44% | route-5 sign-off (733cf14) |
| Complete `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: 23 pass; rtl and ir fail, slack and electrical are open, clocks failed only on a stale pending row | route-5 (733cf14), `runs/signoff.csv` |
| RC correlation (own script) | 5% median, 15% at the 95th percentile | **fails**: 11.2% and 35.2% | route-5 (733cf14) |
| Stage margins (own script) | 90% of 1,000 endpoints within 30 ps | passes: 93.3%; global route 9.6 ps pessimistic at the median | route-5 (733cf14) |
| Scan shift (own script) | every chain | passes, 72 chains on the final database | route-5 (733cf14) |
| Hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC | written by `make handoff`; phy_lane_valid[0] clock-to-output 816 ps slow and 502 ps fast | route-5 (733cf14) |

## RTL freeze

The RTL was frozen at commit 90113bc. Its synthesis gives 129,529 cells and
17,081 um2 of standard cells (23,050 um2 with the nine macros, 5,969 um2).
At 56% starting utilization and 1.5:1, with scan-flop growth and the hold
buffers of the macro inputs counted as `flow/floorplan.py` does, the core is
260.4 x 173.6 um (45,206 um2) and the die 264.7 x 177.9 um. Later RTL
changes need a reason from a report, a review or a failing test.

One change has been made since, at 733cf14, for two bench checks that failed
on the frozen RTL (design review findings 16 and 17). Requests whose user
fields came faster than pass 1 took them reported after up to 45 cycles; a
pick now starts two cycles behind its slot's previous pick when its window
holds every entry that it may see, and the equalizer's queues are deeper. The
first `STATUS` read after a register reset alone showed the core as down; the
core-up synchronizer is now kept out of the register reset. The change adds
3,320 cells (132,849 in all). Placed at the slow corner with ideal clocks,
its worst path misses by 53.4 ps (route-5), within the 62 ps that the
placement target allows.

## Open items

Listed misses are in `signoff/pending`.

- `deep_burst`: after picks of 12 from eight full queues, the next request
  reports 93 cycles after its first beat, against 40. The windows take back
  at most two entries a cycle. Meeting 40 there needs the queues' lengths in
  flip-flops behind each window (about 2,300 flops), which takes the
  descriptor SRAM off the refill path; this is an architecture change that
  has not been made.
- `deep_pair`: two eight-user requests with no gap, on queues of 14
  descriptors, report the second after up to 47 cycles. A pick can start
  before its slot's previous pick commits only when its window holds every
  entry it may see, so this has the same cause as `deep_burst`.
- The design is 2.7 times the planned 50,000 cells; the packers alone are
  about 60,000 cells.
- Mutants: 29 of 30 and 20 of 20 on 733cf14. The one survivor,
  `descriptor_queue.sv:82` stuck at 1, differs only when a slot's spare pair
  holds entries while its one queued entry is the unpaired newest. An
  induction proof (`make spare-proof`, in CI) shows that this state is never
  reached, so the mutant is equivalent. The proof assumes that the length
  calculator commits only entries already sent to the window and clears its
  count with the queue. That assumption is neither proved nor checked: the
  bench may not reach inside the design (sign-off's design check refused a
  bound checker), and no top-level proof has been written.
- Route-5's timing misses: setup -20.5 ps at 66 endpoints, on lane crossbar
  paths of about 33 cells, and hold -12.6 ps at one scan input. Global route
  read setup 0.0 ps and hold +7.5 ps, so detailed routing took about 20 ps of
  setup. The ECO stage (`make eco`) is meant for these and has not been run
  on route-5; its one earlier run, on route-3, was stopped in detailed
  routing, which went through the whole die. It now locks every cell that
  it does not add or resize, which has not been tried.
- Route-5's slew misses: 114 pins over 320 ps at the slow corner, mostly
  scan inputs of the packers' length registers, whose nets the flow's repair
  at global route did not see as over the limit.
- The final netlist against the RTL fails in sign-off's `rtl` check (2
  outputs, 3,238 registers, 190 registers unpaired on each side), as it did
  on route-3. Equivalence of the final netlist to the synthesized one passes,
  and every bench run passes on both netlists, so the difference lies
  between the RTL and synthesis, or in how registers are paired. The cause
  has not been found.
- IR drop on VSS is 4.36% against 3%, under the south ring bank, while VDD
  drops 2.44%. The average drop on VSS is three times that on VDD; why the
  nets differ has not been found.
- The RC correlation fails on route-5 (11.2% median error, 35.2% at the
  95th percentile). The fitted layer RC brought the stage margins within
  their limit (93.3% of endpoints within 30 ps), so the per-net error is
  spread around a centred estimate.
- The own clock-skew check reads the global-route estimate, also on the
  final database, so it has no figure from extracted clock wires.
- CI took 1,274 s on the last landing, over the 20-minute aim. How the time
  splits between the bench with mutants and the flow has not been measured.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ampdu_aggregator` is the top |
| `tb/` | self-checking top-level testbench and corrected SRAM models |
| `model/` | Python reference model of the length equations, fit, equalizer and packer |
| `doc/` | specification, ports and registers, design review |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, Tcl hooks, technology set-up, floorplan generator, own-check targets |
| `scripts/` | the project's own checks: floorplan, SLVT share, reset and scan simulations, clock skew, layer RC fit and correlation, stage margins |
| `tests/cases/` | inputs that each own check must reject |
| `signoff/` | sign-off configuration, the specification's limits, and the open items |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the block off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform as installed, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3.11 with pytest.

## Commands

| Command | What it does |
|---|---|
| `make -j3 test` | the CI test: model tests, the bench with coverage and mutants, the flow through global placement with its screens, the reset and scan simulations on the CI netlists, every own check's bad case, and `signoff run --early` |
| `make model-test` | the reference model's tests |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan and placement, with the floorplan check and the SLVT share |
| `make cts`, `make global-route`, `make route`, `make finish` | clock tree, global and detailed routing, and the GDS |
| `make signoff` | the flow to GDS from a clean checkout, a complete `signoff run`, and every own check |
| `make handoff` | after `make finish`: GDS, abstract LEF, Liberty for each corner (one session each, from the final SDC without the input driving cell), netlist, SPEF and SDC in `build/ampdu_aggregator/handoff` |
| `make eco` | timing ECO on the routed block from sign-off's parasitics, as the flow variant `eco` (not yet run to completion) |
| `make spare-proof` | induction proof of the descriptor queue's spare-pair invariant; `make spare-proof-bad` shows it failing on a broken queue |
| `make deep-burst`, `make deep-pair` | the deep-queue burst and back-to-back cases, which fail (see above) |

The build folder is `build/`. CI runs `.ci/run`, which installs pytest and
calls `make -j3 test`. A run of the same targets from a fresh clone of
commit 023ad30, at `-j2` with four flow threads on a machine busy
with detailed routing, took 27 minutes and passed.
