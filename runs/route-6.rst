route-6: the re-frozen RTL through the flow of place-4
======================================================

Route-6 takes the RTL of commit 08a01c9 (the deep-queue change, the long
path changes, synthesis that keeps every RTL register, 80 scan chains) from
an empty build folder through the flow of the same commit, which carries
place-3's spread placement, place-4's chains in clock-tree order and tree
settings, the stage margins in every repair, and ir-1's grid. Synthesis to
global route ran on eight threads and detailed routing on twelve.

Synthesis and placement
-----------------------

Synthesis gives 152,344 cells and 30,211 registers, against 132,840 and
26,621 for route-5. The first attempt stopped at scan stitching::

    Error: global_place.tcl, 78 scan_chains: 29936 flops on clk_core do not fit 71 chains of 400

so the block now has 80 scan ports, 79 chains on ``clk_core`` and one on
``clk_reg``. In the fixed core the cells place at 61.4% (route-5: 56%)::

    check_floorplan: core 262.71 x 175.23 um, utilization 61.4%
    check_floorplan: 80 scan chains, 30207 flops, longest 381
    slvt_share: 0 SLVT of 146894 cells (0.0%), LVT 145499, RVT 1395

``make timing-place`` reads no negative setup slack at the slow corner with
ideal clocks (route-5: -53.4 ps, TNS -3,919.8 ps). The worst path, +3.7 ps,
runs inside the descriptor queue from ``fetched`` to ``reserved``. Hold
before repair is -14.6 ps, at the descriptor SRAM's data inputs.

A partial sign-off on the placed database (``--only
rtl,equiv,structure,crossings,size,ir,grid,macros,placement -D
stage=3_place``) passed rtl, equiv, structure, crossings, size, grid, macros
and placement. The ``rtl`` check, which failed on route-5 with 3,238
registers, passes. Its only item left was the stale pending row. The ir
check needs routed nets and could not run on this database. ``signoff run
--early`` on the global placement passed sdc, constrained, exceptions and
placement.

``excerpts/route-6-density.png`` shows the placed density in 10 um bins,
route-5 on the left and route-6 on the right, blue for empty and red for 70%
and over, macros in grey (``make density-map``). Route-6 fills the corners
that route-5 left empty, the screened packer columns stay lighter, and the
band between the ring banks is denser than route-5's, at 61% overall.

Clock tree and global route
---------------------------

::

    scan_reorder: 80 chains in clock-tree order, 27379 scan inputs moved, 3457 hops between clock leaves, 127546 um between flops
    [INFO RSZ-0032] Inserted 950 hold buffers.
    worst slack max 29.3
    worst slack min 8.3

Global route had no overflow. Its repair took setup from -13.9 ps to +21.0
ps against the 20 ps margin and added 112 hold buffers::

    M2              645919        382596           59.23%             0 /  0 /  0
    M3             1110660        556903           50.14%             0 /  0 /  0
    M4             1122825        491788           43.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1359854 um
    worst slack max 19.9
    worst slack min 10.0

================================= ================= =================
Global route, slow corner setup   route-5           route-6
================================= ================= =================
RTL                               733cf14           08a01c9
Synthesized cells                 132,840           152,344
Utilization, placed / global      56% / 60%         61.4% / 66%
route
Setup worst                       0.0 ps            +19.9 ps
Hold worst                        +7.5 ps           +10.0 ps
Hold buffers, tree / global route 8,268 / 458       950 / 112
clk_core skew, slow / fast        94.5 / 62.5 ps    78.7 / 49.6 ps
(tree, placement estimate)        (global route)    (tree)
Overflow                          0                 0
Wire length                       1,129,326 um      1,359,854 um
Routing demand (M1 to M7)         1,507,212         1,843,299
================================= ================= =================

The own checks on this run: the four-state reset simulation of the
synthesized netlist passes (8 control outputs known 300 core and 75
register cycles after release), and the scan shift simulation of the tree
database shifts every one of the 80 chains (271 to 379 flops) with the
right length and polarity. The SLVT share and the floorplan check pass (0.0%,
61.4%).

``signoff run --only gatesim -D stage=5_1_grt`` passed all 24 items: every
bench run on the synthesized netlist and on the global-route netlist, with
its scan chains and repair buffers, from three random starts and from all
ones (852 s on two jobs).

Detailed routing
----------------

Detailed routing started from the global-route database on twelve threads.
Pin access and the first pass took as long as route-5's, and left more
violations, most of them on M2::

    [INFO DRT-0199]   Number of violations = 58089.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      203      0   1238      0   3274      0   1941      0    410
    Short                0      2   3373    114   1051     50   1303     57    304
    eolKeepOut           0      0  16965      0   1482      0   2194      0    204
    [INFO DRT-0267] cpu time = 11:13:57, elapsed time = 00:58:47, memory = 44535.69 (MB), peak = 46989.12 (MB)

================================= ================= =================
Detailed routing                  route-5           route-6
================================= ================= =================
First pass, time                  47 min 37 s       58 min 47 s
First pass, violations            45,583            58,089
First pass, M2 eolKeepOut         13,236            16,965
Peak memory in the first pass     45.0 GB           47.0 GB
Second pass                       70 min, 5,720     stopped at 40%,
                                  violations left   43,716 violations
                                                    left at 30%
================================= ================= =================

The second pass ran at the machine's memory limit (47 GB, with swap in use)
and went about half as fast as route-5's. It reached 40% of its regions in 48 minutes (route-5: 31), and it was
stopped there, because its end lay beyond the time available for the run. The flow's
settings were not changed for this run, so the cause of the slower routing
is the design's: 22% more routing demand at 66% utilization in the same
outline, most of it on M2, where the scan flops' pin bars and the denser band
between the ring banks meet. What to try next, judged at global route before
routing again: fewer threads for detailed routing so that it stays in
memory, global-route adjustments that move demand from M2 to M3 and M4, and
the density screens widened over the band's hottest bins.

What was not run
----------------

Detailed routing was stopped in its second pass, so route-6 has no routed
database. No complete ``signoff run`` was made on it, and its extracted
timing, slew, IR drop, DRC, LVS, antenna and clock checks, the stage-margin
and RC correlation checks, the ECO and the hand-off views do not exist yet.
