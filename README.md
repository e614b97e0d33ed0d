# ampdu_aggregator

The downlink multi-user A-MPDU aggregation engine of a Wi-Fi 7 access point.
It takes PPDU requests and MPDU descriptors from the MAC, decides how many
MPDUs each of up to eight users carries, reports every user's PSDU length to
the PHY, and streams each user's A-MPDU onto one of eight 64-bit PHY lanes.
The block is hardened flat in ASAP7 with a core clock of 800 MHz and nine SRAM
macros (one 256x32 descriptor SRAM and eight 256x64 staging rings).

![Placed block, run place-2](doc/images/placement.png)

The picture is the placed database of run place-2 (rings in two banks of four
against the north and south edges, descriptor SRAM in the north-west corner),
made by `make placement-image`.

## Status

The block is **not signed off**. Figures below come from the runs named in the
last column, on the RTL commit given there. RTL commit ab0299d is the one that
run route-2 took to routing; the bench figures are from the current RTL.

| Target | Specification | Measured | Run (RTL commit) |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 | bench-2 (90113bc) |
| Coverage | 90% of lines and branches | passes; 19 lines or branches not reached | bench-2 (90113bc) |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 | bench-2 (bench c91a05c, RTL 90113bc) |
| Lane throughput | at least 16 bytes per cycle | 22.54 | bench-2 (90113bc) |
| Request interval | at most 16 cycles | 13; 16 with queues deeper than the windows | bench-2 (90113bc) |
| Request-to-report latency | at most 40 cycles | 36; **93 after picks of 12 from eight full queues (open)** | bench-2, `make deep-burst` (90113bc) |
| Size | about 50,000 cells | 129,529 synthesized (2.6 times the plan) | synthesis of 90113bc |
| Outline | 1.5:1 at 56% starting utilization | 258.3 x 172.3 um, 55.4% placed | route-2 (ab0299d) |
| Setup, slow corner | 0 ps | +1.9 ps at global route (estimated parasitics) | route-2 (ab0299d) |
| Hold | 0 ps | -5.0 ps at global route, one scan input (estimated parasitics) | route-2 (ab0299d) |
| Clock skew (own script, 125 ps) | | clk_core 124.5 ps slow, 102.6 fast; clk_reg 11.9 and 8.6 | route-2 after the tree (ab0299d) |
| SLVT share | at most 25% of cells | 0.5% after the tree | route-2 (ab0299d) |
| Routing | no overflow, no DRC | 0 overflow at global route; detailed routing at 7,084 markers after its second pass and 4,958 during its third, not finished | route-2 (ab0299d) |
| IR drop, DRC, LVS, RC correlation, stage margins, full `signoff run` | see the specification | not measured yet: they need the routed database | -- |

## RTL freeze

The RTL is frozen at commit 90113bc. Its synthesis gives 129,529 cells and
17,081 um2 of standard cells (23,050 um2 with the nine macros, 5,969 um2).
At 56% starting utilization and 1.5:1, with scan-flop growth and the hold
buffers of the macro inputs counted as `flow/floorplan.py` does, the core is
260.4 x 173.6 um (45,206 um2) and the die 264.7 x 177.9 um. Later RTL
changes need a reason from a report, a review or a failing test; the open
deep-queue burst is such a test. Run route-2 was started before the freeze,
on the RTL of ab0299d, whose outline is 258.3 x 172.3 um.

## Open items

Listed misses are in `signoff/pending`.

- `deep_burst`: after picks of 12 from eight full queues, the next request
  reports 93 cycles after its first beat, against 40. The windows take back
  at most two entries a cycle. Meeting 40 there needs the queues' lengths in
  flip-flops behind each window (about 2,300 flops), which takes the
  descriptor SRAM off the refill path; this is an architecture change that
  has not been made.
- The design is 2.6 times the planned cell count; the packers alone are about
  60,000 cells.
- Mutants pass with two survivors: `descriptor_queue.sv:82`, which no
  reachable state can show, and a lost reset in the core-up synchronizer,
  which only moves the configuration resend earlier.
- Found by the mutant work, not fixed: the first `STATUS` read after a
  register-only reset shows the core as down; and the report latency reaches
  41 to 43 cycles when user fields arrive faster than pass 1 takes them (an
  eight-user header one cycle after a request on one of its slots, or two
  eight-user headers 5 cycles apart). No bench check covers the second yet.
- Routing: route-2 reached detailed routing (7,084 markers after its second
  pass and 4,958 during its third, on eight threads in 44 GB); there is no
  GDS and no complete `signoff run` yet. On the global-route database,
  `signoff run --only` passes placement, size, structure, grid, macros and
  crossings.
- The four-state reset simulation and the scan shift pass on the CI netlists;
  the layer RC fit, RC correlation and stage-margin scripts have only been
  seen to fail on their bad cases, since they need a routed database.
- `make handoff` is written but has not been run.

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
| `make deep-burst` | the deep-queue burst case, which fails (see above) |

The build folder is `build/`. CI runs `.ci/run`, which installs pytest and
calls `make -j3 test`. A run of the same targets from a fresh clone of
commit 023ad30, at `-j2` with four flow threads on a machine busy
with detailed routing, took 27 minutes and passed.
