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

ROUTE6_DRT

What was not run
----------------

No complete ``signoff run`` was made on route-6, so its extracted timing,
slew, IR drop, DRC, LVS, antenna and clock checks, the stage-margin and RC
correlation checks and the hand-off views do not exist yet.
