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

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through detailed placement are in place, and the clock tree and
routing stages are written but have not finished a run. Figures below come
from the runs named in the last column, on the commit given there.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Lane throughput | at least 16 bytes per cycle | 19.47 with the MAC pacing its requests; not printed by the current bench, whose workload fails first | bench-1 (bench 7dfb095, RTL c71dbb8) |
| Request interval | at most 16 cycles | 13 | bench-1 (c71dbb8) |
| Request-to-report latency | at most 40 cycles | 36 with the MAC pacing; 707 while the lanes back up (fail) | bench-1 (c71dbb8) |
| Bench runs | all pass | 9 of 12 pass | bench-1 (c71dbb8) |
| Setup at the slow corner, placed, ideal clocks | within 5% of 1.25 ns (-62 ps) | -28.9 ps WNS | place-2 (76d0505) |
| Size | about 50,000 cells | 125,900 synthesized; 118,493 by unit at FIT_DEPTH 12 | place-2, `scripts/cells_by_unit.py` (76d0505) |
| Outline | 1.5:1 at 56% starting utilization | 258.1 x 172.3 um, 55.4% placed | place-2 (76d0505) |
| SLVT share | at most 25% of cells | 0% | place-2 (76d0505) |
| Constraints and taps (`signoff run --early`) | pass | lock, placement, exceptions, constrained and sdc pass | CI flow on 01094ec |
| Hold at the fast corner, IR drop, DRC, LVS, RC correlation, stage margins | see the specification | not measured yet | -- |

Placement figures come from RTL commit 76d0505. The two RTL changes since
(refill order and the window-stage slot) touch the descriptor queue only and
have not been placed yet.

The design is about 2.4 times the planned 50,000 cells even at FIT_DEPTH 12,
the smallest legal depth. The packers alone take about 60,000 cells, mostly
storage that the rates and the error handling need. `runs/place-1.rst` has
the breakdown.

## Open items

- `tb/pending`: `workload` and `random +seed=2` exceed 40 cycles of report
  latency while the lanes back up, because the packers' subframe lists fill
  and committed lengths then hold up pass 1 (`runs/bench-1.rst`); `burst`
  exceeds its refill allowance. Mutants cannot run until every bench run passes.
- Clock tree and global route ran once (`runs/route-1.rst`): 0 overflow,
  setup -0.2 ps, hold -73.6 ps after 4,034 hold buffers. Detailed routing
  was stopped at 25 GB of memory at 20% of its first pass, so there is no GDS
  and no full `signoff run` yet.
- Coverage, gate-level simulation, equivalence, crossings, IR drop, DRC and
  LVS have no figure yet.
- The four-state reset simulation, scan flush, clock skew, RC correlation and
  stage-margin scripts are not written yet.
- The worst placed path (descriptor slot decode into every fit window's
  append adder) is to be cut by registering per-slot strobes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ampdu_aggregator` is the top |
| `tb/` | self-checking top-level testbench and corrected SRAM models |
| `model/` | Python reference model of the length equations, fit, equalizer and packer |
| `doc/` | specification, ports and registers, design review |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, Tcl hooks, technology set-up and floorplan generator |
| `scripts/` | the project's own checks (floorplan, SLVT share, cells by unit) |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the block off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform as installed, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and Python 3.11 with
pytest.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, the bench with mutants, the flow through global placement with its screens, the floorplan check's negative case, and `signoff run --early` |
| `make model-test` | the reference model's tests |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan and placement, with the floorplan check and the SLVT share |
| `make timing-place` | worst paths of the placed database |
| `make route`, `make finish` | clock tree, global and detailed routing, and the GDS (written, not yet run to the end) |
| `make signoff` | placement and a complete `signoff run`, which fails until the routed database exists |

The build folder is `build/`. CI runs `.ci/run`, which installs pytest and
calls `make test`.
