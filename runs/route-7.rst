route-7: route-6's tree database routed with M2 left to pin access
===================================================================

Route-7 takes route-6's databases up to the clock tree (RTL 08a01c9, flow of
the same commit, eight threads) and redoes global and detailed routing with
the flow of commit 33914b1 on fourteen threads (``ROUTE_CORES=14``). The
stages before global routing were not run again: their inputs are unchanged
in content since 08a01c9, and their stamps (``flow/stage_stamp.py``) were
recorded for them at the start of this run. Two things changed, each for a
cause that route-6 showed.

Causes and changes
------------------

* Route-6's first detailed-routing pass left 58,089 markers, 16,965 of them
  end-of-line keep-outs on M2, where the scan flops' pin bars meet the wires
  that global routing had put on M2 (59% of its derated tracks). A scratch
  global route of route-6's tree database, without pin access, compared the
  adjustments::

      adjustment M2 / M3     M2 demand  M3 demand  M4 demand  overflow  wire
      0.50 / 0.40 (route-6)  365,207    526,015    499,720    0         1,353,856 um
      0.65 / 0.45            260,218    492,742    556,737    0         1,360,126 um
      0.75 / 0.50            199,657    487,246    591,173    0         1,366,022 um

  The flow now sets 0.75 on M2 and 0.50 on M3. In rc-1 the same M2 setting
  with a table fitted to it also read closer (10.5% and 32.4% against 11.8%
  and 34.9%).
* Route-6's router held 45 GB after its first pass on twelve threads, and
  its second pass swapped at the machine's 47 GB and went at half speed. A
  scratch detailed route of route-6's global-route database with jemalloc
  preloaded held 10.6 GB at 30% of the first pass against 36.2 GB with the C
  library's allocator, with a peak of 33 GB, and took 3 min 48 s from
  20% to 30% against 3 min 12 s. Detailed routing and the ECO now preload it
  (``DRT_MALLOC`` in ``flow/flow.mk``).

Global route
------------

With pin access, global route had no overflow::

    M2              301616        207179           68.69%             0 /  0 /  0
    M3              962660        517262           53.73%             0 /  0 /  0
    M4             1122825        586969           52.28%             0 /  0 /  0
    M5             1145060        276936           24.19%             0 /  0 /  0
    M6              885933        248892           28.09%             0 /  0 /  0
    [INFO GRT-0111] Final number of vias: 1782195
    [INFO GRT-0018] Total wirelength: 1370448 um

The repair found 14 slew misses (27 buffers), took setup from -16.0 ps at 30
endpoints to +20.3 ps against the 20 ps margin (11 cells resized, 32
buffers), and then added 133 hold buffers for 149 endpoints, which left::

    worst slack max 10.9
    worst slack min 8.4

================================= ================= =================
Global route                      route-6           route-7
================================= ================= =================
M2 / M3 adjustment                0.50 / 0.40       0.75 / 0.50
M2 demand (share of its tracks)   382,596 (59.2%)   207,179 (68.7%)
Wire length                       1,359,854 um      1,370,448 um
Vias                              1,577,582         1,782,195
Setup worst, after all repairs    +19.9 ps          +10.9 ps
Hold worst                        +10.0 ps          +8.4 ps
Hold buffers at global route      112               133
================================= ================= =================

The hold repair took 9.4 ps of the setup margin back. The worst setup path
runs from a packer's ``engine_fetch[0]`` (fan-out 88 after its inverter) to
``one_word0`` in the same packer, 23 cells, with the launch clock 82 ps later
than the capture clock (518 against 436 ps of insertion). Detailed routing
started from this database: no overflow, and no negative slack.

Detailed routing
----------------

Detailed routing ran on fourteen threads with jemalloc. Its first pass took
54 min 47 s and left 50,159 markers::

    [INFO DRT-0199]   Number of violations = 50159.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1002      0    544      0     56      0     19      0
    EOL                  0   1437      0    208      0    482      0     42      0      7      0      2
    Metal Spacing      244    711      0   2419      0   1929      0    434      0     88      0      7
    Recheck             47   8201      0   7018      0   2719      0    424      0     92      0     12
    Short                0   1499     47    690     54   1422     73    366     14    110     15     10
    eolKeepOut           0  13950      0    860      0   2677      0    186      0     33      0      9
    [INFO DRT-0267] cpu time = 11:47:46, elapsed time = 00:54:47, memory = 5140.39 (MB), peak = 45789.32 (MB)

The resident size fell to 5.1 GB at the end of the pass (route-6: 44.5 GB),
but the peak within it was 45.8 GB, since the router holds every region of a
batch at once; fourteen threads is therefore the most for this block on this
machine.

The second pass took 77 min 14 s and left 6,814 markers (route-5: 70 min,
5,720), 2,415 of them end-of-line keep-outs on M2; its peak was 46.4 GB with
0.4 GB of swap in use, and the resident size between batches stayed under
27 GB.

The third pass took 52 min 26 s and left 5,080 markers. The fourth pass had
reached 30% of its regions with 3,659 markers after 5 min 55 s when the
machine was shut down, about 4 h 5 min after the start of global route.
Every process ended with it, and the build folder was lost with the
machine, so route-7 has no routed database and no figures after that point.

================================= ================= ================= =================
Detailed routing                  route-5 (12 thr.) route-6 (12 thr.) route-7 (14 thr.)
================================= ================= ================= =================
Markers after pass 1 / 2 / 3      45,583 / 5,720 /  58,089 / -- / --  50,159 / 6,814 /
                                  3,905                               5,080
First pass                        47 min 37 s       58 min 47 s       54 min 47 s
Second pass                       70 min            stopped at 40%    77 min 14 s
Peak memory                       47.7 GB           47.0 GB           46.4 GB
Resident after the first pass     --                44.5 GB           5.1 GB
================================= ================= ================= =================

What it decided
---------------

The M2 and M3 adjustments and jemalloc let the current RTL route within the
machine's memory on fourteen threads, with markers falling at about
route-5's rate. The next run is the whole flow from an empty build folder
at the same settings (``make signoff NUM_CORES=8 ROUTE_CORES=14``), which
also shows whether the stages repeat exactly: its placement and tree
should match route-6's and its global route and first three passes route-7's.
Not checked in route-7: anything after the fourth pass, the ECO, sign-off
and the own checks.
