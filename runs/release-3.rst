release-3: make signoff from a clean checkout, in one session
=============================================================

Release-3 is ``make signoff NUM_CORES=8 ROUTE_CORES=14`` from a fresh clone
of commit 11c7960 (RTL 08a01c9) into an empty build folder, on a new machine
(AMD EPYC, 15 cores, 47 GB, with a 24 GB swap file). Detailed routing ran in
one go (``ROUTE_STEP_PASSES=0``). While it ran, the ECO's repairs that
change wires were made to work (run eco-5, commit da61c5d), and they changed
only the ECO's scripts and documents. So once the finish stage was stamped,
the run was stopped ahead of its ECO, and the finished block was taken on
at commit da61c5d in two build folders:

* the release run itself, ``make signoff NUM_CORES=8 ROUTE_CORES=14
  ECO_WIRE_REPAIRS=0`` in a copy of the build folder, whose ECO makes the
  threshold-voltage swaps and routes nothing, as release-2's did;
* ``make eco`` with the new default, the repairs that change wires, in the
  first build folder (run eco-6).

Every stamped stage through finish was kept in both, since no input of
those stages differs between 11c7960 and da61c5d. The figures below are
the release run's unless a line names eco-6.

Stages before detailed routing
------------------------------

=================== =========== ==============================================
Stage               Time        Result
=================== =========== ==============================================
synthesis           2 min 23 s  152,353 cells
floorplan           1 min 14 s  the fixed outline, 267.0 x 179.6 um die
placement           10 min 51 s 62%; 25 slew misses repaired (51 buffers),
                                setup +46.3 ps against the 30 ps margin
clock tree          10 min 19 s 3,205 hold endpoints, 950 hold buffers;
                                setup +29.3 ps, hold +8.3 ps
global route        11 min 22 s 0 overflow; 17 slew misses (32 buffers), setup
                                repaired to the 10 ps margin by 26 buffers,
                                9 swaps to a faster threshold voltage and one
                                pin swap, 151 hold buffers for 174 endpoints;
                                setup +7.0 ps, hold +7.9 ps; 30,313 um2, 66%
=================== =========== ==============================================

The machine does the same work in about 45% of release-2's time: the
stages to the end of global route took 36 min against 1 h 19 min.
Placement and the tree repeat release-1's and release-2's figures exactly.
Global route does not: from the same clock-tree database, settings and
thread count it made 17 slew repairs instead of 16, ended setup at +7.0 ps
instead of +10.9 ps, and its wire differs by 95 um (1,370,798 um against
1,370,703 um). The installed tools report the same version (OpenROAD 26Q2),
so global route's repairs at fourteen threads do not repeat exactly on
another machine, and a run's figures from global route on belong to that
run. The demand per layer is within 0.1% of release-2's::

    M2              301616        207149           68.68%             0 /  0 /  0
    M3              962660        517039           53.71%             0 /  0 /  0
    M4             1122825        587230           52.30%             0 /  0 /  0
    M5             1145060        277116           24.20%             0 /  0 /  0
    M6              885933        248454           28.04%             0 /  0 /  0
    M7              897532         23862            2.66%             0 /  0 /  0

Detailed routing
----------------

Detailed routing ran in one go on fourteen threads with jemalloc and took
2 h 41 min, pin access (3 min 33 s) included, with 34 h of processor time
and a peak of 47.9 GB, a little of it in swap. It converged to no marker
in eight passes::

    pass 0   50,832 markers   30 min 54 s
    pass 1    6,897 markers   48 min 42 s   peak 46.8 GB
    pass 2    5,261 markers   42 min 11 s
    pass 3      217 markers   22 min 33 s
    pass 4       15 markers    4 min 26 s
    pass 5        2 markers    1 min 13 s   (guide tiles)
    pass 6        2 markers       49 s      (guide tiles)
    pass 7        0 markers    5 min  8 s   (stubborn tiles)

Release-2's saved steps took 2 h 47 min and 2 h 51 min on a machine that
needed about twice the processor time, and left 8 markers, since each
later step starts with an incremental pass over the whole die. In one go
the router's own schedule ends with no marker, as route-5's did. The
routed block has 1,068,627 um of wire (M2 129,276, M3 311,655, M4 323,502,
M5 149,891, M6 140,692, M7 13,608) and 1,738,304 vias, within 0.4% of
release-2's.

Finish
------

Fill, the final report with extraction at both corners, and the GDS took
7 min. The flow's own drop analysis reads 14.3 mV on VDD (2.27%) and
15.8 mV on VSS (2.51%), as in release-2.

The ECO
-------

The ECO read the final stage's extraction at both corners:

================================ ============== ==========================
                                 Before         After the swaps
================================ ============== ==========================
Setup WNS, slow                  -40.3 ps       +0.1 ps
Setup TNS                        -299.6 ps      0.0 ps
Setup endpoints under zero       12             0
Hold WNS, fast                   +4.1 ps        +4.1 ps
Slew and capacitance pins over   24 on the nets 13
                                 of 4 drivers
================================ ============== ==========================

The worst setup endpoint was again a fit window's ``stage0_threshold``
register (``g_slot[7]``). The ECO swapped 13 cells to the super-low
threshold voltage for setup, among them a packer's scan flop and one hold
buffer, and one inverter (``_157717_``, INVx8) for slew, which took the slew
and capacitance pins from 24 to 13 (``eco_changes.txt``). The swaps session
took 10 min and wrote the final files without routing. The misses that stay
are on three nets, and none of their drivers has a threshold-voltage variant
that clears them:

* ``u_dma_intake.beat_bytes[2]``, a scan flop whose inverted output drives
  its own logic and the next flop's scan input (``beat_data[14]/SI`` at
  340.5 ps at the slow corner), as in release-2;
* the loads of ``_157717_`` at up to 322.6 ps at the fast corner;
* the output ``_162314_/Y`` at 25.0 fF against 23.04 fF.

Sign-off
--------

``signoff run`` read the ECO's final files with six jobs beside the own
checks and took 1 h 4 min, of which the routing check's last tiles took
the final 15 min. It ends::

    SIGNOFF OPEN ampdu_aggregator (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ====================================================
Check                       Result
=========================== ====================================================
lock, size, design,         pass
structure, placement, grid,
equiv, lvs, crossings,
parasitics, corners, macros,
power, exceptions, clocks,
constrained, sdc, goals
bench                       pass, 16 of 16 items
rtl                         pass, 6 of 6 (the final netlist against the RTL)
gatesim                     pass, 24 of 24
coverage, mutants           pass
slack                       pass, 42 of 42: setup 0.0 ps at the slow corner
                            (``phy_lane_ready[1]`` to the crossbar's
                            ``slot_done[4]``, ``excerpts/release-3-worst-setup.txt``),
                            hold +4.1 ps at the fast corner
ir                          pass: 2.25% on VDD, 2.12% on VSS
drc                         pass, on 98 of the die's 486 windows, as the check
                            draws them
routing                     pass, 6 of 6
electrical                  open under its pending row: slew 5 pins at the slow
                            corner (worst 340.5 ps), 7 at the fast corner
                            (worst 322.6 ps), capacitance one pin (25.0 fF
                            against 23.04 fF)
=========================== ====================================================

``runs/signoff.csv`` holds the recorded figures, among them a power of
79.3 mW, 125,418 timed endpoints and the bench's worst request-to-report
latency of 40 cycles.

The worst setup path starts at an input port, whose budget the SDC counts
from the register tree, and its capture clock passes the seven delay
buffers at the root of the ungated registers' tree (``delaybuf_181`` to
``delaybuf_187``, 120 ps). The tree builder put them there to balance the
5,291 ungated registers against the tree to the block's 949 clock gates,
which the clock tree's log lists as the core clock's macro sinks::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 949 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 5291 sinks.

Own checks
----------

The own checks ran on the final database (``make own-checks-final``), the
RC correlation and the stage margins on the routed block before the ECO,
as ``make signoff`` runs them:

================= ==================================================== =======
Check             Result                                               Verdict
================= ==================================================== =======
floorplan         the fixed outline, 61.4% placed, 80 chains, longest  pass
                  381 flops
SLVT share        641 of 159,270 cells (0.4%)                          pass
reset simulation  8 control outputs known 300 core and 75 register     pass
                  cycles after release
scan shift        80 chains of 271 to 379 flops, 443 shift cycles      pass
clock skew        clk_core 404.7 to 489.8 ps (85.1) slow, 249.8 to     pass
                  298.5 (48.7) fast; clk_reg 83.4 to 98.4 (15.0) slow,
                  48.6 to 60.1 (11.5) fast
RC correlation    10.3% median, 34.9% 95th percentile, 13,603 nets     fail
stage margins     944 of 1,000 (94.4%) within 30 ps; median -2.9 ps,   pass
                  from -35.3 to +50.6 ps
checks-bad        every check failed on its bad input, as it must      pass
================= ==================================================== =======

Hand-off and picture
--------------------

``make -j2 handoff HANDOFF_RUN=release-3`` and ``make handoff-figures`` ran
on the final database (run handoff-2), and ``make layout-image`` drew
``doc/images/layout.png`` from its GDS.

Against release-2
-----------------

================================ ===================== =====================
                                 Release-2             Release-3
================================ ===================== =====================
Detailed routing                 two steps, 5 h 38 min one go, 2 h 41 min,
                                 and two pin accesses, 0 markers
                                 8 markers
Setup before the ECO, slow       -35.0 ps, 12 endpoints -40.3 ps, 12 endpoints
Setup at sign-off                met                   0.0 ps
Hold at sign-off, fast           +3.1 ps (ECO)         +4.1 ps
Slew and capacitance pins        5 after the ECO       13 after the ECO
RC correlation                   10.4% / 34.7%         10.3% / 34.9%
Stage margins                    95.9%                 94.4%
================================ ===================== =====================

Release-3 has more slew pins than release-2, on the net of an inverter
whose loads the extraction reads at up to 329.6 ps before the ECO. Its
global route, which differs from release-2's as described above, is the
first place where the two runs part.

Not run: the ECO's repairs that change wires as part of the release (run
eco-6 tried them on the same finished block), and ``make -j3 test`` on the
release commit.
