release-4: the RTL of 2eec5bc from a clean checkout, to detailed routing
=========================================================================

Release-4 is ``make eco NUM_CORES=8 ROUTE_CORES=14`` from a fresh clone of
commit 2eec5bc into an empty build folder, on the same kind of machine as
release-3 (AMD EPYC, 15 cores, 47 GB, with a 24 GB swap file). It is the
first layout of the RTL mends of bench-9 and of the technology set-up that
repairs hold with ``BUFx2`` in RVT and LVT (run hold-1). It started at
21:36 and shared the machine with bench and probe builds on two to six
threads, so its stage times are longer than release-3's. The RTL changed
again after it (f6b5e5e, run bench-10), so this run checks the flow and the
set-up on the new units but is not the layout of the frozen RTL, and it was
ended with its ECO. ``signoff run`` was not started, because it would have
ended after the session.

Stages before detailed routing
------------------------------

=================== =========== ==============================================
Stage               Time        Result
=================== =========== ==============================================
synthesis           3 min 16 s  152,266 cells (synthesis report)
floorplan           41 s        the fixed outline; nothing for the floorplan
                                repair to do
placement           11 min 14 s 30 slew misses repaired (56 buffers), setup
                                +41.4 ps against the 30 ps margin
clock tree          13 min 18 s 3,100 hold endpoints, 2,103 hold buffers;
                                setup +30.1 ps, hold +7.4 ps
global route        15 min 45 s 0 overflow; 22 slew misses (36 buffers),
                                23 buffers for setup, 253 hold buffers for
                                296 endpoints; setup +12.3 ps, hold +10.0 ps;
                                30,341 um2, 66%
=================== =========== ==============================================

The tree's hold repair needs 2,103 plain buffers on this RTL, where hold-1
needed 1,014 on the RTL of 08a01c9 with the same set-up and release-3 950
with the delay cells, and hold is met at the tree and at global route with
the same margins. The demand per layer at global route is within 1% of
release-3's::

    M2              301676        206705           68.52%             0 /  0 /  0
    M3              962660        521429           54.17%             0 /  0 /  0
    M4             1122825        585820           52.17%             0 /  0 /  0
    M5             1145060        279602           24.42%             0 /  0 /  0
    M6              885933        250466           28.27%             0 /  0 /  0
    M7              897532         19057            2.12%             0 /  0 /  0

Detailed routing
----------------

Detailed routing ran in one go on fourteen threads with jemalloc, beside
the other builds, and took 3 h 0 min, pin access included, with 37 h of
processor time and a peak of 47.8 GB, some of it in swap. It converged to
no marker in six passes::

    pass 0   49,662 markers   40 min     peak 46.1 GB
    pass 1    7,208 markers   59 min     peak 46.7 GB
    pass 2    5,602 markers   45 min
    pass 3      249 markers   26 min
    pass 4        4 markers    5 min
    pass 5        0 markers    9 s      (guide tiles)

Release-3's router needed eight passes and 2 h 41 min on an unshared
machine. The routed block has 1,064,974 um of wire (M2 126,218, M3 312,093,
M4 322,079, M5 151,225, M6 142,478, M7 10,879) and 1,748,153 vias, within
0.6% of release-3's.

Finish
------

Fill, the final report and the GDS took 7 min. The flow's own drop
analysis reads 13.5 mV on VDD and 11.9 mV on VSS.

The ECO
-------

The ECO (``ECO_WIRE_REPAIRS=0``, the default, with the setup margin of
2 ps) read the final stage's extraction at both corners and took 10 min:

================================ ============== ==========================
                                 Before         After the swaps
================================ ============== ==========================
Setup WNS, slow                  -31.0 ps       +2.1 ps
Setup TNS                        -89.5 ps       0.0 ps
Hold WNS, fast                   +1.5 ps        +1.5 ps
Slew and capacitance pins over   65 on the nets 47
                                 of 4 drivers
================================ ============== ==========================

It swapped 64 cells to a faster threshold voltage for setup and slew
(among them ``place13406``, BUFx10, and ``place12737``, BUFx5, which took
the slew misses from 65 to 47) and routed nothing. The misses that stay are
slews of up to 348.3 ps on the loads of a few buffers and one output at
24.1 fF against 23.04 fF (``_157851_/Y``), more than release-3 left (13), so
the electrical check would fail as it did there. The repairs that change
wires (``ECO_WIRE_REPAIRS=1``) cleared such misses on release-3's block
(run eco-6) but add more than two hours of routing. Hold at +1.5 ps is
thinner than release-3's +4.1 ps.

What this run decided
---------------------

* The technology set-up without the barred delay cells closes hold through
  the whole flow to the ECO on the new RTL (hold +1.5 ps at the ECO's
  extraction, against 0 ps required), with twice the hold buffers of
  release-3 after the tree.
* The RTL of 2eec5bc routes to no marker in the fixed outline, with the same
  demand per layer as release-3.

Not run: ``signoff run``, the own checks on the final files, and the
hand-off views. The figures above are the flow's and the ECO's estimates,
not sign-off's.
