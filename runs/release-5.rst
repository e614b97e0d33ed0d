release-5: make signoff from a clean checkout of the frozen RTL
===============================================================

Release-5 is ``make signoff NUM_CORES=8 ROUTE_CORES=14`` from a fresh clone
of commit 08f06d5 (RTL d4ce847) into an empty build folder, on a newly
installed machine of the same kind as release-3's and release-4's (AMD EPYC,
15 cores, 47 GB, with a 24 GB swap file). It is the first layout of the
admission bound of d4ce847 and the layout that the RTL repairs since
08a01c9 answer to. The flow ran as ``make eco``, and ``signoff run`` and
the own checks followed on its final files at commit 9a56404,
whose changes after 08f06d5 touch only the bench, the documents and
``signoff/pending``, so no stage was made again.

Stages before detailed routing
------------------------------

=================== =========== ==============================================
Stage               Time        Result
=================== =========== ==============================================
synthesis           2 min 53 s  162,168 cells (synthesis report), 9,900 more
                                than release-4's 2eec5bc
floorplan           1 min 11 s  the fixed outline
placement           11 min 37 s 30 slew misses repaired (59 buffers), setup
                                +31.1 ps against the 30 ps margin
clock tree          12 min 29 s 3,203 hold endpoints; setup +30.0 ps, hold
                                +8.0 ps
global route        18 min 22 s 0 overflow; 9 slew misses (16 buffers), one
                                buffer for setup, 88 hold buffers for 501
                                endpoints; setup +10.2 ps, hold +7.6 ps;
                                31,375 um2, 68%
=================== =========== ==============================================

The stages to the end of global route took 52 min, beside CI at the lowest
priority (run ci-5). The admission bound of d4ce847 takes its terms from
registers in one level of maxima, and synthesis gives 6.5% more cells than
for the chained form of 2eec5bc; placement still meets its 30 ps margin,
where the chained form of f6b5e5e started the floorplan's repair at
-132.6 ps (run bench-10). The demand per layer at global route is up to two
points over release-4's::

    M2              301703        212518           70.44%             0 /  0 /  0
    M3              962660        528964           54.95%             0 /  0 /  0
    M4             1122825        605054           53.89%             0 /  0 /  0
    M5             1145060        299346           26.14%             0 /  0 /  0
    M6              885933        260150           29.36%             0 /  0 /  0
    M7              897532         24548            2.74%             0 /  0 /  0

Hold at global route ended at +7.6 ps, under the repair's 10 ps margin and
over 0.

Detailed routing
----------------

Detailed routing ran in one go on fourteen threads with jemalloc and took
3 h 14 min, pin access included, with 42 h of processor time and a peak of
48.5 GB, some of it in swap. It converged to no marker in eight passes::

    pass 0   54,010 markers
    pass 1    7,428 markers
    pass 2    5,795 markers
    pass 3      218 markers
    pass 4       12 markers
    pass 5        1 marker     (guide tiles)
    pass 6        1 marker     (guide tiles)
    pass 7        0 markers    (stubborn tiles)

The routed block has 1,105,692 um of wire (M2 129,923, M3 317,489, M4
334,849, M5 162,083, M6 147,355, M7 13,991) and 1,857,314 vias, 3.8% and
6.2% more than release-4's. The antenna check found no violation.

Finish
------

Fill, the final report with extraction at both corners, and the GDS took
7 min 10 s. The flow's own drop analysis reads 15.4 mV on VDD (2.44% of
0.63 V) and 16.2 mV on VSS (2.57%).

The ECO
-------

The ECO (``ECO_WIRE_REPAIRS=0``, the default, with the setup margin of
2 ps) read the final stage's extraction at both corners and took 10 min
with its final report:

================================ ============== ==========================
                                 Before         After the swaps
================================ ============== ==========================
Setup WNS, slow                  -26.8 ps       +2.4 ps
Setup TNS                        -597.9 ps      0.0 ps
Setup endpoints under zero       58             0
Hold WNS, fast                   +1.0 ps        +1.0 ps
Slew and capacitance pins over   2              2
================================ ============== ==========================

The worst endpoint before the ECO was ``u_request_intake.slot_next[40]``, a
register of the admission bound, and after it a fit window's
``stage0_threshold`` register (``g_slot[6]``), as in release-3. The ECO
swapped 29 cells to the super-low threshold voltage (``eco_changes.txt``:
11 ``INVx1``, 6 ``NAND2x1``, one ``SDFHx1`` and 11 other gates) and routed
nothing. The two slew misses are the inputs of the output buffers of
``scan_out[57]`` (326.5 ps) and ``scan_out[50]`` (325.0 ps). Each is driven
by the inverted output of the last scan flop of its chain, a packer flop
(``g_slot[7].u_packer.g_ppdu[4].units[3]`` and
``g_slot[5].u_packer.g_fill[1].data[61]``) that also drives its own logic,
over the long net to the buffer at the die's edge, and ``SDFHx1`` has no
variant of its footprint that clears them. Release-4's ECO left 47 such
pins and release-3's 13.

The final netlist holds 5,970 hold buffers (``BUFx2``, all RVT) and
806 SLVT cells of 171,312.

Sign-off
--------

``signoff run`` read the ECO's final files with eight jobs, beside the own
checks and the hand-off views (run handoff-3), and took 43 min, of which
the routing check took 40. It ends::

    SIGNOFF OPEN ampdu_aggregator (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ====================================================
Check                       Result
=========================== ====================================================
lock, size, design,         pass
structure, placement, grid,
equiv, lvs, crossings,
parasitics, corners,
macros,
power, exceptions, clocks,
constrained, sdc, goals
bench                       pass, 16 of 16 items, with the tests of bench-11
rtl                         pass, 6 of 6 (the final netlist against the RTL)
gatesim                     pass, 24 of 24
coverage                    pass: 98.7% of lines, 97.8% of branches
mutants                     pass: 30 of 30 and 20 of 20
slack                       pass, 42 of 42: setup +2.4 ps at the slow corner
                            (a fit window's ``stage1_head[0]`` to
                            ``stage0_threshold[13]``, ``g_slot[6]``,
                            ``excerpts/release-5-worst-setup.txt``), hold
                            +1.3 ps at the fast corner (a packer's fill
                            register to its ring's write data,
                            ``excerpts/release-5-worst-hold.txt``), in both
                            modes
ir                          pass: 2.22% on VDD, 2.12% on VSS
drc                         pass, on the die's 98 windows
routing                     pass, 6 of 6: no open, short or rule violation
electrical                  open (listed): 5 of 13 items pass
=========================== ====================================================

The electrical items that fail are the two slew pins of the ECO's count at
the slow corner, in both modes, and one capacitance pin at every corner,
``_173037_/Y`` (an ``AOI21x1``) at 23.25, 23.55 and 24.02 fF against
23.04 fF, which the ECO's own count of misses did not show. The size check
counts 162,159 synthesized cells, 150,685 of them logic, and 30,375
registers. The workload's power is 79.9 mW, 54.6 mW of it in the macros.

The own checks on the same files:

=========================== ====================================================
Check                       Result
=========================== ====================================================
floorplan, SLVT share       pass; 806 SLVT of 171,312 cells (0.5%)
clock skew                  pass: ``clk_core`` 82.1 ps slow (insertion 408.2 to
                            490.3 ps), 51.4 ps fast; ``clk_reg`` 28.1 and
                            18.7 ps
scan shift                  pass: 80 chains of 271 to 382 flops
reset simulation            pass
stage margins               pass: 950 of 1,000 (95.0%) within 30 ps, median
                            -3.8 ps
RC correlation              **fails** (listed): 11.2% at the median and 34.5%
                            at the 95th percentile over 13,919 nets
every bad case              fails as it must
=========================== ====================================================

What this run decided
---------------------

* The frozen RTL routes to no marker in the fixed outline, and its
  admission bound closes timing at sign-off after 29 threshold-voltage
  swaps.
* Hold repair from ``BUFx2`` alone meets hold at every corner in both
  modes, with 1.3 ps to spare at the fast corner.
* Slew and capacitance are left at three pins, which the ECO's swaps cannot
  clear, so the block stays open on electrical.

Not run: the ECO's repairs that change wires, which add about 2 h 15 min of
routing.
