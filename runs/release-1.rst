release-1: make signoff from a clean checkout
=============================================

Release-1 is the release run: ``make signoff NUM_CORES=8 ROUTE_CORES=14``
from a fresh clone of commit b4dc06a (RTL 08a01c9) into an empty build
folder, with jemalloc preloaded for detailed routing and the ECO. Nothing
was copied in from earlier runs, so every stage ran from the committed
files alone.

Stages
------

=================== =========== ================================================
Stage               Time        Result
=================== =========== ================================================
synthesis           6 min 23 s  152,353 cells, 26,040 um2 with the macros
floorplan           2 min 54 s  the fixed outline, 267.0 x 179.6 um die
placement           25 min 26 s 28,555 um2, 62%; 25 slew misses repaired
                                (51 buffers), setup +46.3 ps against the 30 ps
                                margin
clock tree          25 min 13 s 3,205 hold endpoints before repair, 950 hold
                                buffers; setup +29.3 ps, hold +8.3 ps
global route        34 min 31 s 0 overflow; 20 slew misses (34 buffers), setup
                                from 30 endpoints under the 20 ps margin to
                                +20.5 ps (37 buffers, 12 cells resized), 158
                                hold buffers for 178 endpoints, hold +8.9 ps;
                                30,315 um2, 66%
=================== =========== ================================================

Synthesis gave 152,353 cells, nine more than route-6's 152,344 from the
same RTL and synthesis script, so the stages after it do not repeat route-6
and route-7 exactly. They come close: the tree added the same 950 hold
buffers, and global route's demand is within 0.2% of route-7's on every
layer::

    M2              301616        207222           68.70%             0 /  0 /  0
    M3              962660        516665           53.67%             0 /  0 /  0
    M4             1122825        588029           52.37%             0 /  0 /  0
    M5             1145060        276930           24.18%             0 /  0 /  0
    M6              885933        247583           27.95%             0 /  0 /  0
    M7              897532         24364            2.71%             0 /  0 /  0
    [INFO GRT-0111] Final number of vias: 1781889
    [INFO GRT-0018] Total wirelength: 1370855 um

The setup repair at global route ended inside its 20 ps margin, and after
the hold repair and the second incremental global route the worst setup
slack was +20.5 ps against route-7's +10.9 ps. The hold repair ended at
+10.0 ps on its own estimate, and routing its 158 buffers again left
+8.9 ps, 1.1 ps inside the 10 ps margin, which detailed routing and the ECO
are left to absorb.

The placed density in 10 um bins (``make density-map``,
``excerpts/release-1-density.png``) is even across the standard-cell area,
at a median of 62% over the bins that hold cells at 40% or more. The
highest bins, 69% to 71%, form the column next to the east edge, where the
618 PHY pins are. The channels between the rings stay at 20% to 36%.

Detailed routing
----------------

Detailed routing ran on fourteen threads with jemalloc. Pin access took
8 min 54 s, and the first pass 1 h 56 min 33 s::

    [INFO DRT-0199]   Number of violations = 50672.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1027      0    546      0     48      0     15      0
    EOL                  0      0   1456      0    247      0    463      0     42      0      5      0      1
    Metal Spacing      235      0    751      0   2533      0   1969      0    454      0     85      0      6
    Recheck             45      0   8336      0   7033      0   2800      0    378      0     53      0      7
    Short                0      1   1484     56    728     46   1429     78    351      7    109      9     11
    eolKeepOut           0      0  14064      0    994      0   2548      0    186      0     30      0      6
    [INFO DRT-0267] cpu time = 23:59:28, elapsed time = 01:56:33, memory = 5108.41 (MB), peak = 45798.11 (MB)

The markers are route-7's within 1% in total and by class, and so is the
45.8 GB peak. The time is not: route-7's first pass took 54 min 47 s and
11 h 48 min of processor time on the machine of that session, this one
23 h 59 min on this session's (an Intel Xeon at 2.0 GHz, 15 cores, 47 GB),
so every core here did the same work at about half the speed. The stages
before detailed routing took 1 h 34 min against about 52 min on route-5's
twelve threads.

Why it was stopped
------------------

At route-7's rates scaled by the same factor, the second and third passes
alone would take about 2 h 40 min and 1 h 50 min here, and the finish, ECO
and sign-off another 2 h 30 min, so the run could not end inside the session's
eight hours, and a session's end stops every run. It was stopped after its
first pass, 3 h 58 min after its start, so that the machine could measure CI (run ci-2)
and the stop could come between runs. Nothing after global route was
saved: the flow writes the routed database only when detailed routing ends.

What it decided
---------------

On a machine of this speed the complete ``make signoff`` takes about 11 to
12 hours, so it cannot be made in one session. The flow saves a database
only at the end of each stage, and detailed routing is one stage of five
hours or more. Run drt-resume-1 shows that the router continues from a
saved, partly routed database, so the next attempt splits detailed routing
into steps that each save their database, and a run continues across
sessions from the last saved step (the stage stamps already redo nothing
that is complete).

Detailed routing in saved steps
-------------------------------

In the next session the same build, whose stamps through global route were
unchanged, ran ``make route NUM_CORES=8 ROUTE_CORES=14 ROUTE_STEP_PASSES=2``
with the flow of commit 40239b5. Its first step ran the router's passes 0
to 2 from release-1's global route on fourteen threads with jemalloc and
saved ``route_step1.odb`` 5 h 27 min after pin access began::

    pass 0   50,672 markers   1 h 32 min 32 s   processor 20 h 34 min   peak 45.2 GB
    pass 1    6,776 markers   2 h 13 min  3 s   processor 29 h 47 min
    pass 2    5,268 markers   1 h 40 min 58 s   processor 22 h  3 min

Pass 0 left the same markers as release-1's first pass, class by class, in
1 h 33 min against 1 h 57 min (20 h 34 min of processor time against
24 h), so the machine's speed differed by about a sixth between the two
sessions. Passes 1 and 2 left 6,776 and 5,268 markers against route-7's
6,814 and 5,080, and 2,883 of the last lie on M2, 1,878 of them end-of-line
keep-outs::

    [INFO DRT-0199]   Number of violations = 5268.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    182      0     68      0      7      0      2
    EOL                  0    336      0     33      0     62      0     11      0      0      0
    Metal Spacing       75     99      0    712      0    168      0     32      0      3      0
    Recheck             16    426      0    281      0     36      0      3      0      1      0
    Short                0    144      1    122      1     69      1      8      0      0      0
    eolKeepOut           0   1878      0    161      0    279      0     51      0      0      0

The run was
stopped once the step was saved, because the step driver of that commit
would have started the router's schedule again in its second step; later
steps now continue from the saved wires with repair passes (run
drt-resume-2).

Second step
-----------

The session after that ran ``make signoff NUM_CORES=8 ROUTE_CORES=14
ROUTE_STEP_PASSES=2`` on the same build with the flow of commit 18b4619.
The stamps through global route and the first step's key were unchanged, so
the run went on from ``route_step1.odb``. The second step loaded it, did pin
access (8 min 33 s), and continued from its wires with one incremental pass
and two repair passes (``flow/drt_continue.tcl``), and saved
``route_step2.odb`` about 3 h 50 min after its start::

    incremental pass   7,622 markers   1 h 35 min 15 s   processor 21 h 31 min   peak 46.3 GB
    repair pass 0        280 markers   1 h 46 min 22 s   processor 24 h  0 min
    repair pass 1         38 markers      18 min 42 s    processor  2 h 42 min

The incremental pass changed no wire (1,063,973 um and 1,738,833 vias
before and after) and checked every clip, and found 7,622 markers where the
first step's last pass had counted 5,268. The excess is on M1 and M2, with
794 and 2,565 spacing markers against 75 and 99, while the first step's
count held 763 recheck markers, regions that its pass had not yet checked.
The gcd trials showed the same (9 counted, 13 found, run drt-resume-2). A
repair pass rips up only the nets at a marker, but its time follows the
clips that hold one, so the first repair pass, with markers in most clips,
took as long as a full pass, and the second, with 280, a sixth of that. The
38 markers left are spacing, cut spacing and end-of-line markers on M2 to
V6, with one short on M5::

    Viol/Layer          M2     M3     V3     M4     M5     V6
    CutSpcTbl            0      0      3      0      0      1
    EOL                  0      1      0      0      0      0
    Metal Spacing        6     12      0      6      2      0
    Recheck              1      0      0      0      0      0
    Short                0      0      0      0      1      0
    eolKeepOut           0      4      0      1      0      0

In route-5 the router's own schedule went from 3,905 markers after its
pass 2 to 127, 1 and 0 in passes 3 to 5. The repair passes here went from
7,622 to 280 and 38.

Third step
----------

The same run went on to the third step from ``route_step2.odb``. Its
incremental pass had found 751 markers after 30% of the clips, where the
second step had ended with 38, and it stopped 46 min into the pass (the
second step had then reached 50% in 47 min)::

    [ERROR DRT-1231] Pin g_slot\[2\].u_packer.g_list\[3\].length\[0\]$_DFF_P_/SE does not have access point
    Error: route_step.tcl, 24 DRT-1231

The pin is the scan enable of a packer flop on net ``net14879``. A probe
session loaded ``route_step2.odb`` and ran pin access as the step does
(11 min 36 s): that pin has one preferred access point in the database both
before and after pin access, so the access point is not missing from the
database. The only signal pins without one are 1,187 SRAM pins, whose
access the router handles apart. Why the router finds no access point for
it in the pass is not known. The failure is the one that the tool notes
for an ECO on a routed block, where destroying the wires of the failing
nets and routing again served. The step driver of that commit did not do
that, so the run stopped with ``route_step2.odb`` as its last saved step.
The driver now does (``flow/route_steps.sh``), not yet tried on the block.

That the third step's incremental pass finds hundreds of markers again
after the second step ended with 38 suggests that each reload shows
markers that the session before did not count, as the second step's did
(7,622 against 5,268). Whether these are real spacing errors that
sign-off's DRC would see, or the router's view of loaded wires, is not
known until a routed database reaches sign-off.

A second try of the third step, from the flow of 73980f8, was stopped by
hand 15 min into its incremental pass (0 markers at 10% of the clips), once
the cause of the markers after a reload was found (below).

Markers after a reload
----------------------

The same thing happens on gcd, routed in steps with the flow's scripts on
one thread. Each database was loaded and given the router's incremental pass
and, apart, the router's own checker (``drt::check_drc``) over the whole die:

======================================== ======= =========== ============
Database                                 Router  Incremental Checker
                                         at end  pass        (all nets)
======================================== ======= =========== ============
step 1 (passes 0 to 2)                   8       12          13
step 2                                   0       6           5
step 2 routed again to 0 and saved       0       4           5
======================================== ======= =========== ============

Every marker that the incremental pass finds on a database that its own
session left clean is an M1 spacing marker between the clock root net
``clknet_0_clk`` and the clock buffers that it drives. That net carries the
tree's non-default rule (``CTS_NDR_0``, double spacing). Routed again to 0
markers, written and loaded again, the net shows the same markers at the
same buffers. The checker never reports them. Its five markers on step 2
(corner spacing on M2 and end-of-line keep-out on one M3 net) are the same
before and after the second repair, because the router does not see them.

So the markers that each reload adds are the router's view of the
non-default rule on loaded clock wires, and another routing step only
chases them. Sign-off's routing check holds these nets to the LEF's spacing
and says so. It was run on ``route_step2.odb`` on its own (``signoff run
--only routing -D variant=base -D stage=route_step2``, 48 min) and found 16
markers at six places and one short, against the router's 38::

    fail rules/Lef58CutSpacingTable/V3: 3 ... VSS and clknet_0_g_slot[5].u_fit_window.g_entry[6].entry_clk at 67.290 30.222 um, ...
    fail rules/Lef58EolKeepOut/M3: 4 ...
    fail rules/Metal_Spacing/M3: 4 ... VSS and _083935_ at 72.713 103.156 um, VSS and _116641_ at 223.912 91.260 um, ...
    fail rules/Short/M5: 1 ... _129793_ and clknet_0_g_slot[6].u_fit_window.g_entry[14].entry_clk at 72.444 103.653 um
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The run therefore went on with ``ROUTE_STEP_LIMIT=2``. The ECO's own
routing continues from the routed wires with up to 20 repair passes, so it
also serves as the last routing step for the markers that remain.

Antenna step and finish
-----------------------

``make signoff NUM_CORES=8 ROUTE_CORES=14 ROUTE_STEP_PASSES=2
ROUTE_STEP_LIMIT=2`` from commit 03ea4ae on the same build kept every
stamped stage and both saved steps. The antenna step took 2 min (the kit
has no antenna rules, so nothing was repaired) and left the second step's
38 markers. Fill cells, the final report with extraction at both corners
(11 min 34 s, peak 5.3 GB) and the GDS took 15 min.

The ECO
-------

The ECO read the final stage's extraction at both corners:

=============================== ============ ============
                                Before       After repair
=============================== ============ ============
Setup WNS, slow                 -26.3 ps     +1.7 ps
Setup TNS                       -110.1 ps    0.0 ps
Hold WNS, fast                  +5.3 ps      +5.3 ps
Slew and capacitance violators  114 pins     0
=============================== ============ ============

The setup repair found nine endpoints under zero, the worst on a fit
window's ``stage0_threshold`` register. The slew misses were the
loads of a few high-fanout nets, the worst a BUFx10 from placement's repair
driving 110 AO21 inputs at 397 ps. The repairs took 9 min: 6 buffers, 2
cells sized up and 33 swapped to a faster threshold voltage, with 93 nets
to route again. The changed nets were timed with wire-load estimates
(EST-0027), so the "after" column is not an extracted figure.

The ECO's routing session stopped in its incremental pass, 66 min after it
started, with DRT-1231 on the same scan-enable pin as the third step,
``g_slot[2].u_packer.g_list[3].length[0]$_DFF_P_/SE``. The retry destroyed
the wires of its net (``net14879``) and routed again from the saved
``eco_repaired.odb``, without repeating the repairs. The second try stopped
the same way on another packer scan-enable pin,
``g_slot[0].u_packer.g_list[28].length[0]$_DFF_P_/SE`` (``net14896``),
after passing the first pin's place. The third try, with both nets
destroyed, had reached 60% of its incremental pass (1,594 markers, 1 h 12 min)
when the session ended, so the ECO's routing, its final report and GDS,
sign-off and the hand-off have not run.

Own checks on the routed block
------------------------------

These were run on the routed block before the ECO (base ``6_final.odb``), as
``make signoff`` runs them, into a folder of their own:

================= =============================== =========================
Check             Result                          Limit
================= =============================== =========================
RC correlation    10.2% median, 35.2% 95th pct.   5% and 15%: fails
                  (13,567 nets over 20 um)
Stage margins     837 of 1,000 (83.7%) within     90%: fails
                  30 ps; median -16.6 ps, range
                  -44.5 to +47.3 ps
Clock skew        clk_core 78.7 ps slow, 49.6     125 ps: passes
(tree's estimate) fast; clk_reg 14.2 and 10.3
================= =============================== =========================

The breakdown (``make rc-breakdown``) finds the same causes as on route-5.
Global route lays 2.39 times the routed M2 wire (98,705 um against
41,336 um), scan-enable nets are estimated 35.2% high on median with 1.66
times their routed length, and the error follows the coupling share of a
net's capacitance, from +12.9% on median below 40% to -26.6% above 70%.
Refitted tables do little: least squares on the global-route lengths gives
9.7% and 30.0%, and on the exact routed lengths 7.5% and 26.5%, so a
per-layer table cannot meet the limits on this block.

Extraction loses less than route-5 did. On median, global route's slack is
3.4 ps above the extracted one, where the 20 ps margin expects about 20 ps,
while single endpoints lose up to 54 ps (the fit windows' ``stage0_threshold``
registers, +27.6 ps at global route, -26.3 ps extracted).
