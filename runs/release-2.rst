release-2: make signoff from a clean checkout, on a new machine
===============================================================

The machine of release-1 was replaced between sessions, and its build
folder with it, so release-1's saved routing steps and its ECO's repaired
database were lost. Release-2 started again from a fresh clone of commit
868eb99 (RTL 08a01c9) into an empty build folder::

    make signoff NUM_CORES=8 ROUTE_CORES=14 ROUTE_STEP_PASSES=1 ROUTE_STEP_REPAIRS=3 ROUTE_STEP_LIMIT=2

The flow differs from release-1's in two places. Repair at global route
aims at a 10 ps setup margin instead of 20 ps, derived from release-1's
stage margins (the specification, "Stage margins"). The first routing step
runs the router's passes 0 and 1 only, so that it is saved within the
session, and later steps take three repair passes each
(``ROUTE_STEP_REPAIRS``). The machine is an AMD EPYC with 15 cores and 47 GB,
with a 24 GB swap file, and place-5 ran beside this run through global route
on six threads.

Stages before detailed routing
------------------------------

=================== =========== ==============================================
Stage               Time        Result
=================== =========== ==============================================
synthesis           5 min 23 s  152,353 cells, as in release-1
floorplan           3 min 29 s  the fixed outline, 267.0 x 179.6 um die
placement           24 min 31 s 62%; 25 slew misses repaired (51 buffers),
                                setup +46.3 ps against the 30 ps margin
clock tree          20 min 22 s 3,205 hold endpoints, 950 hold buffers;
                                setup +29.3 ps, hold +8.3 ps
global route        24 min 28 s 0 overflow; 16 slew misses (29 buffers), setup
                                repaired to the 10 ps margin by 20 buffers and
                                39 swaps to a faster threshold voltage, 140
                                hold buffers for 159 endpoints; setup +10.9 ps,
                                hold +10.0 ps; 30,311 um2, 66%
=================== =========== ==============================================

The stages took 1 h 19 min from the start to the end of global route,
against 1 h 34 min in release-1. Placement and the tree repeat release-1's
figures exactly (the same repairs, the same 3,205 hold endpoints and 950
hold buffers), as they should from the same netlist and thread count. Global
route differs only by its margin: it ended at +10.9 ps where release-1 ended
at +20.5 ps, with 20 buffers and 39 swaps instead of 37 buffers and 12 sized
cells, and its demand is within 0.5% of release-1's on every layer::

    M2              301616        207011           68.63%             0 /  0 /  0
    M3              962660        517154           53.72%             0 /  0 /  0
    M4             1122825        587163           52.29%             0 /  0 /  0
    M5             1145060        277505           24.23%             0 /  0 /  0
    M6              885933        248719           28.07%             0 /  0 /  0
    M7              897532         23135            2.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1370703 um

The worst slew net of release-1's routed block, ``net13420`` (a BUFx10
from placement's repair driving 110 AO21 and OA21 inputs within a box of
23 x 12 um), reads 194 ps at its worst load on global route's estimate, with
24.9 fF of wire, where release-1's extraction read 397 ps. The repair keeps
slew to 80% of the 320 ps limit, so it does not touch this net. Of the nets
with 40 loads or more, the highest estimate is 246 ps (``net14169``, 120
loads).

First routing step
------------------

Pin access took 7 min 59 s. The first step ran the router's passes 0 and 1
on fourteen threads with jemalloc and saved ``route_step1.odb`` 2 h 47 min
after pin access began::

    pass 0   50,212 markers   1 h  9 min 25 s   processor 14 h 19 min   peak 45.2 GB
    pass 1    6,668 markers   1 h 37 min 53 s   processor 21 h 52 min   peak 46.2 GB

Release-1's same passes left 50,672 and 6,776 markers in 1 h 33 min and
2 h 13 min (20 h 34 min and 29 h 47 min of processor time), so this machine
does the router's work in about 0.72 of release-1's processor time, and the
markers differ by 1% to 2%, as the global routes do. After pass 1, 2,187 of
the markers are end-of-line keep-outs on M2 and 922 spacing markers on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    267      0    115      0     10      0      1
    EOL                  0    405      0     36      0    106      0     10      0      0      0
    Metal Spacing       85    136      0    922      0    243      0     55      0      3      0
    Recheck             19    572      0    390      0     45      0      5      0      1      0
    Short                0    165      1    135      1     96      0      4      0      0      0
    eolKeepOut           0   2187      0    177      0    441      0     33      0      0      0

The second step (an incremental pass over the whole die and three repair
passes) takes about 3 h on this machine at release-1's rates, and finish,
the ECO and ``signoff run`` about 2 h more, so it could not end within the
session. The run was stopped once the first step was saved, during the
second step's pin access.

Second step
-----------

In the next session, on the same machine and build, ``make signoff
NUM_CORES=8 ROUTE_CORES=14 ROUTE_STEP_PASSES=1 ROUTE_STEP_REPAIRS=3
ROUTE_STEP_LIMIT=2`` from commit 8c108a7 kept every stamped stage and the
first step's key, and went on from ``route_step1.odb``. The commits after
868eb99 changed only the ECO's scripts and documents, so no stage input
through routing differs from the run's start. Pin access took 8 min 54 s,
and ``route_step2.odb`` was saved 2 h 51 min after the step began::

    incremental pass   8,745 markers   1 h 13 min 51 s   processor 16 h 12 min   peak 46.3 GB
    repair pass 0        358 markers   1 h 13 min  7 s   processor 15 h 32 min
    repair pass 1         19 markers       9 min 51 s    processor  1 h 44 min
    repair pass 2          8 markers       2 min 52 s    processor     5 min

As in release-1, the incremental pass found more markers than the step
before had counted (8,745 against 6,668), and the repair passes took them to
8, against release-1's 38 after its second step::

    Viol/Layer          M3     M4     V5
    CutSpcTbl            0      0      1
    EOL                  0      1      0
    Metal Spacing        1      2      0
    eolKeepOut           0      3      0

The routed block has 1,064,792 um of wire (M2 126,779, M3 309,919, M4
323,080, M5 150,174, M6 141,615, M7 13,223) and 1,743,020 vias. The antenna
step found no violation (the kit has no antenna rules) and left the 8
markers. Fill, the final report with extraction at both corners, and the
GDS took about 20 min. The flow's own drop analysis in the final report
reads 2.27% on VDD and 2.51% on VSS.

Checks on the first step
------------------------

The own checks ran on ``route_step1.odb`` as ``make signoff`` runs them on a
final database, with the kit's extraction of its wires, into a folder of
their own. The wires still hold 6,668 markers and will change in the later
steps, so these figures describe the first step only::

    rc_correlation: 13615 nets over 20 um, estimate/extracted median ratio 0.953
    rc_correlation: absolute error median 10.4% (limit 5%), 95th percentile 34.9% (limit 15%)
    stage_margins: global-route slack less margin minus extracted slack: median -4.9 ps, from -41.0 to 43.2 ps
    stage_margins: 958 of 1000 (95.8%) within 30 ps, 90% needed

================= ===================== ==================== ==============
Check             Release-1, finished   Release-2, first     Limit
                  block (20 ps margin)  step (10 ps margin)
================= ===================== ==================== ==============
Stage margins     83.7%                 95.8%                90%
RC correlation    10.2% / 35.2%         10.4% / 34.9%        5% / 15%
Setup, extracted  -26.3 ps, 9           -33.1 ps, 13         0
(1,000 worst)     endpoints             endpoints
Slew over 320 ps  114 pins              3 pins on one net    none
                                        (327.9 ps)
================= ===================== ==================== ==============

The 10 ps margin passes the stage-margin check on this step, as release-1's
data predicted (95.9%), and the RC correlation is where it was. The worst
extracted endpoint, a packer's ``one_word0`` register, read +10.9 ps at
global route. The slew table (global-route estimate and extraction of every
net's worst load, made with a diagnostic script that is not committed) puts
release-1's worst slew net, ``net13420``, at 194 ps estimated and 243 ps
extracted on this step, where release-1's finished block read 397 ps. Only
one net exceeds the limit here, a scan input of ``u_dma_intake`` at
327.9 ps, and 62 nets exceed 256 ps, the flow's repair target. What raised
the slew of ``net13420`` between release-1's first step and its finished
block, two routing steps later, is not known; the later steps of this run
will show whether it happens again.

``make routed-image IMAGE_ODB=.../route_step1.odb`` drew
``doc/images/release-2-step1.png`` from this step (M2 blue, M3 red, M4
green).

The ECO
-------

The ECO read the final stage's extraction at both corners (timing from the
ECO's own session; signoff's figures follow below):

================================ ============== ==========================
                                 Before         After the swaps
================================ ============== ==========================
Setup WNS, slow                  -35.0 ps       +2.1 ps
Setup TNS                        -218.8 ps      0.0 ps
Setup endpoints under zero       12             0
Hold WNS, fast                   +3.1 ps        +3.1 ps
Slew pins over 320 ps            6 (worst       4 on two nets (worst
                                 328.0 ps)      328.0 ps)
Capacitance pins over the limit  1 (24.35 fF    1
                                 against 23.04)
================================ ============== ==========================

The worst setup endpoint was a fit window's ``stage0_threshold`` register
(``g_slot[7]``), as in release-1. Ten cells, nine gates and one packer scan
flop, went to the super-low threshold voltage for setup, and one XOR2, the
driver of two of the slew pins, for slew (``eco_changes.txt``). The slew
misses that stay are the scan input of ``u_dma_intake.beat_data[14]``
(328.0 ps) and the output of its driver ``u_dma_intake.beat_bytes[2]``
(322.6 ps), and two gate inputs on another net at 322.7 ps; the capacitance
miss is on ``_162295_``. None of their drivers has a variant that helps.

Release-1's slew misses did not come back. Its finished block read 114
pins over the limit, the worst at 397 ps on the loads of ``net13420``;
here no pin of that net is over. The first step had put that net at 243 ps
extracted, so the later steps did not raise it. What raised it in release-1
is still not known.

The first try ran the ECO of commit 36019b7, which went on to the repairs
that change wires in the same session and stopped in the first
``repair_design`` with RSZ-0074 (run eco-4). Routing those repairs would
also have cost an incremental pass of the router over the die (1 h 14 min
in the second step) with the risk of DRT-1231 that stopped release-1's ECO
routing twice, and did not fit in the session. The second try, with the
flow of 8dd4b2a and ``ECO_WIRE_REPAIRS=0``, kept the swaps, left the five
electrical misses standing, and made the swaps on the routed database
without routing. The ECO's repairs session took about 10 min, the routing
session (swaps and fill) 2 min, and the final report and GDS 20 min.

Sign-off, cut short
-------------------

``signoff run`` started on the ECO's final files and had not ended when
the session stopped; the machine was then replaced, and the build folder,
the final database and the partial sign-off output went with it. The
verdict line was not reached and ``runs/signoff.csv`` was not written. Of
the checks that had reported, read from the run's output before the stop:

========================= ==================================================
Check                     Result
========================= ==================================================
lock, size, design,       pass
placement, structure,
grid, bench, coverage,
equiv, macros, crossings,
lvs, power, parasitics,
corners
rtl                       pass, 6 of 6 (the final netlist against the RTL)
gatesim                   pass, 24 of 24
slack                     fail, 42 of 43, only because nothing failed under
                          the pending row ``ampdu_aggregator:slack``: setup
                          and hold were met in both modes at both corners
electrical                open under its pending row: the 4 slew pins and
                          the capacitance pin of the ECO's table
drc, routing, ir,         had not reported
mutants, clock and the
rest
========================= ==================================================

The own checks on the final database, run beside it, had all reported:

================= ==================================================== =======
Check             Result                                               Verdict
================= ==================================================== =======
floorplan         the fixed outline, utilization held                  pass
SLVT share        669 of 159,253 cells (0.4%)                          pass
reset simulation  every control output known after reset               pass
scan shift        80 chains of 271 to 379 flops                        pass
clock skew        clk_core 403.9 to 493.0 ps (skew 89.1) slow, 248.3   pass
                  to 298.8 (50.5) fast; clk_reg 83.3 to 99.0 (15.7)
                  slow, 48.6 to 60.6 (11.9) fast
RC correlation    10.4% median, 34.7% 95th percentile, 13,619 nets     fail
stage margins     959 of 1,000 (95.9%) within 30 ps; median -5.0 ps,   pass
                  from -40.8 to +45.2 ps
checks-bad        every check failed on its bad input, as it must      pass
================= ==================================================== =======

Release-2 therefore showed the ECO's swaps closing setup on the routed
block, the stage margins passing at the 10 ps margin on a final database,
and the ``rtl`` check passing on the final netlist. The pending rows for
slack, IR and stage margins were taken out after it (the IR row because
the flow's own drop read 2.27% and 2.51%, and ir-1's grid read 2.21% and
2.12% in sign-off's own check; sign-off's ir check itself did not report on
release-2), and the ECO's default became ``ECO_WIRE_REPAIRS=0``. The release
run that follows repeats the whole flow from a clean checkout.
