# ampdu_aggregator

The downlink multi-user A-MPDU aggregation engine of a Wi-Fi 7 access point.
It takes PPDU requests and MPDU descriptors from the MAC, decides how many
MPDUs each of up to eight users carries, reports every user's PSDU length to
the PHY, and streams each user's A-MPDU onto one of eight 64-bit PHY lanes.
The block is hardened flat in ASAP7 with a core clock of 800 MHz and nine SRAM
macros (one 256x32 descriptor SRAM and eight 256x64 staging rings).

![Routed block, run route-3](doc/images/layout.png)

The picture is the GDS of run route-3 (RTL 90113bc) with only the signal
layers M2 (blue), M3 (red) and M4 (green) shown, made by `make layout-image`.
The rings stand in two banks of four against the north and south edges and
the descriptor SRAM in the north-west corner. `doc/images/placement.png` is
the placed database of the earlier run place-2 (`make placement-image`).

## Status

The block is **not signed off**. Figures below come from the runs named in the
last column, on the RTL commit given there. Run route-3 took the frozen RTL of
90113bc to a routed GDS, and its netlist there is **not equivalent** to the
synthesized one (see "Open items"). The RTL has changed once since the freeze, at
733cf14, to fix two faults that failing bench checks showed (see "RTL
freeze"); the bench figures are from that RTL, which has not been through
layout yet.

| Target | Specification | Measured | Run (RTL commit) |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 | bench-3 (733cf14) |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.2% of branches | bench-3 (733cf14) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | bench-3 (733cf14) |
| Lane throughput | at least 16 bytes per cycle | 22.54 | bench-3 (733cf14) |
| Request interval | at most 16 cycles | 13; 16 with queues deeper than the windows | bench-3 (733cf14) |
| Request-to-report latency | at most 40 cycles | 36; 40 for requests that follow with no gap; **93 after picks of 12 from eight full queues and 47 for back-to-back requests on queues deeper than a window (open)** | bench-3, `make deep-burst`, `make deep-pair` (733cf14) |
| Size | about 50,000 cells; sign-off's size check allows 150,000 | 129,529 synthesized at the freeze (size check passes), 132,849 at 733cf14 | route-3 (90113bc); bench-3 (733cf14) |
| Outline | 1.5:1 at 56% starting utilization | 260.4 x 173.6 um core, 55.5% placed | route-3 (90113bc) |
| Setup | 0 ps | +4.2 ps; passes in both modes at the slow, typical and fast corners (sign-off, extracted parasitics) | route-3 (90113bc) |
| Hold | 0 ps | -10.1 ps at 2 of 53,796 endpoints, from `scan_in[14]` (sign-off, slow corner) | route-3 (90113bc) |
| Clock skew (own script, 125 ps) | | clk_core 126.3 ps slow (**fails**), 87.2 fast on route-3's final database; 103.7 and 73.5 after route-4's tree, with a buffer for each SRAM | route-3, route-4 (90113bc) |
| SLVT share | at most 25% of cells | 0% placed | route-3 (90113bc) |
| Routing and DRC | no overflow, no DRC | 0 overflow at global route; 0 router markers after five passes of detailed routing (3 h 30 min on twelve threads); routing and the kit's DRC deck pass | route-3 (90113bc) |
| Equivalence of the final netlist | proved | **fails** on route-3: 73 of 26,205 registers and one ring address input differ, changed by the scan reorder in the clock-tree stage; with the fix, passes on route-4's tree database | route-3, route-4 (90113bc) |
| Slew | Liberty and SDC limits | one pin at 341 ps against 320 (`scan_out_45_buffer/A`); clock slew 140 ps against 60 at 2 clock pins (typical corner) | route-3 (90113bc) |
| LVS, crossings, structure, grid | pass | pass | route-3 (90113bc) |
| IR drop, power | 3% drop | not measured: the workload run fails on the final netlist, as the equivalence failure predicts | route-3 (90113bc) |
| Gate-level simulation | every run on both netlists | passes on the synthesized netlist, fails on the final one | route-3 (90113bc) |
| Complete `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: 20 pass; gatesim, equiv, rtl, power, ir, slack, clocks and electrical fail (all listed in `signoff/pending`) | route-3 (90113bc), `runs/signoff.csv` |
| RC correlation (own script) | 5% median, 15% at the 95th percentile | **fails**: 11.3% and 34.6% | route-3 (90113bc) |
| Stage margins (own script) | 90% of 1,000 endpoints within 30 ps | **fails**: 4.3%; global route 45 ps pessimistic at the median | route-3 (90113bc) |
| Scan shift (own script) | every chain | passes, 72 chains on the final database | route-3 (90113bc) |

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
3,320 cells (132,849 in all). Its timing has only been estimated on the
unplaced netlist, where the new paths in the fit window take up to 843 ps of
the 1,250.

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
- The design is 2.6 times the planned 50,000 cells; the packers alone are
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
- **The routed netlist of route-3 is not equivalent to the synthesized one.**
  Sign-off's equivalence check finds 73 registers and one ring address input
  that differ, and every bench run fails on the final netlist. Run cts-2
  found the cause: the scan reorder after the tree moved the input of a
  buffer that carried both a chain's exit and functional loads (three
  chains). The flow is fixed: on route-4's tree database, built with the fix,
  sign-off's equivalence check passes. Route-4 has not been routed, so there
  is no usable GDS yet.
- Route-3's other misses: hold at 2 endpoints behind `scan_in[14]` (-10.1
  ps) and one slew pin (341 ps against 320), which the ECO stage is meant
  for, and a clock slew of 140 ps at two pins on the leaf net that carries
  ring 6's SRAM clock, which the SRAM clock buffers of run cts-1 replace.
- The RTL of 733cf14 has not been through the flow. The SRAM clock buffers,
  the scan reorder fix and the fitted layer RC have been through global
  route only (route-4: 0 overflow, setup +0.2 ps, hold -0.5 ps), where hold
  repair after the tree now reaches its cap at -19.2 ps and global route adds
  2,750 more buffers.
- The own clock-skew check fails on route-3's tree (135.8 ps against 125);
  the SRAM clock buffers of cts-1 bring it to 124.2 ps.
- The timing ECO stage (`make eco`, `flow/eco.tcl`) ran once on route-3 and
  was stopped in its detailed routing, which went through the whole die on
  four threads (see the route-3 record). It has not produced a database.
- The RC correlation and stage margins fail on route-3 (11.3% median error;
  global route 45 ps pessimistic). The layer RC fitted to its extraction is
  now the flow's table and has not been through a run yet.
- `make handoff` is written but has not been run.
- CI took 1,482 s (24.7 minutes) on the landing of commit 43e4dce, over the
  20-minute aim. How the time splits between the bench with mutants and the
  flow has not been measured.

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
| `make handoff` | GDS, abstract LEF, Liberty for each corner (one session each), netlist, SPEF and SDC in `build/ampdu_aggregator/handoff` (first version, not yet run) |
| `make eco` | timing ECO on the routed block from sign-off's parasitics, as the flow variant `eco` (stopped in detailed routing on its one run) |
| `make deep-burst`, `make deep-pair` | the deep-queue burst and back-to-back cases, which fail (see above) |

The build folder is `build/`. CI runs `.ci/run`, which installs pytest and
calls `make -j3 test`. A run of the same targets from a fresh clone of
commit 023ad30, at `-j2` with four flow threads on a machine busy
with detailed routing, took 27 minutes and passed.
