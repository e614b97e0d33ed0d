place-3: spread placement, scan ports at the chain ends, stage margins
======================================================================

This run took route-5's synthesized netlist (RTL 733cf14) from the
floorplan to global route on six threads, with the flow of commits 6931966
and ac964a6. The global-route stage also read the hold-repair change of
b69dc1e, which was in the working tree when that stage started. The outline
is now fixed in ``flow/floorplan.toml`` (core 262.71 x 175.23 um, die
267.03 x 179.55 um) and no longer follows the netlist.

Placement density
-----------------

Route-5 placed at a target density well over the average, and left the
south-west corner and the corners east of the ring banks empty::

    route-5  Placement density is 0.6420000171661377, computed from PLACE_DENSITY_LB_ADDON  0.20 and lower bound 0.5400000214576721
    place-3  Placement density is 0.6014999932050705, computed from PLACE_DENSITY_LB_ADDON  0.05 and lower bound 0.5699999928474426

We lowered the addon to 0.05 and put soft blockages at 50% density over
each packer column and over a 12 um mouth in front of each bank, where the
ring pins fan out into the band between the banks. The global placer counts
the screens as fixed area, which raises its lower bound to 0.57. The
placement now reaches every corner, and the peak density and the routing
demand in the band came down. The figures below are taken in 10 um bins:
placed density as ``make density-map`` computes it, and global-route demand
on M2 to M4 from the route guides, by a one-off script that is not kept.

========================================== ================ ================
10 um bins                                 route-5          place-3
========================================== ================ ================
placed density, 10th / 50th / 90th pct.    1 / 56 / 61%     15 / 53 / 57%
placed density, highest bin                68%              64%
M2-M4 demand, 50th / 90th / 98th pct.      43 / 56 / 64%    43 / 53 / 62%
M2-M4 demand, highest bin                  71%              67%
========================================== ================ ================

The spread costs wire: the legalized HPWL rose from 634,007 to 663,650 um
and the global route from 1,129,326 to 1,170,504 um, although the scan
port wires of up to 260 um a chain went away (next section). The hottest spot is still the
lane crossbar, west of the south-east corner of the band.

Scan ports
----------

The pin placer runs before the chains are stitched and saw no loads on the
scan ports, so route-5 had every ``scan_in`` between x = 259 and 266 um and
every ``scan_out`` between x = 2 and 17 um, on the north edge. Each chain
thus had an entry and an exit wire of up to 260 um, and these were the
slew misses of route-5's sign-off: ``scan_in_47_buffer`` at x = 262 um drove
``g_slot[0].u_packer.g_list[23].length[7]`` at x = 60 um (481 ps at
sign-off, 270 ps in the flow). ``flow/scan_chains.tcl`` now places both
ports of a chain right above its ends and moves their buffers there::

    [INFO PPL-0070] Pin scan_in[67] placed at (251.82um, 179.51um) instead of (251.80um, 179.55um).

Repair also aims at 80% of the slew limit now (``SLEW_MARGIN``), and the
tree stage runs ``repair_design`` right after the scan reorder, with the
fitted layer RC. The flow found no slew miss at global route.

Stage margins
-------------

``flow/stage_margins.tcl`` now gives 30 ps for placement and the tree and
20 ps for global route (derived there from route-5), and the setup repair of
each stage aims at its margin. Placement had no setup repair before; it now
runs after the resizer step::

    repair_timing -setup_margin 30 -repair_tns 100 -setup -verbose
        0* | ... |    6.137 | ... |      8 | u_lane_crossbar.slot_done\[6\]$_SDFF_PN0_/D
     final | ... |   30.330 | ... |      0 | u_lane_crossbar.slot_done\[26\]$_SDFF_PN0_/D

At global route the repair started from -19.8 ps (route-5: -56.9 ps) and
reached +20.2 ps in 177 seconds. At the tree stage the setup repair reached
+30.5 ps, but the hold repair that followed, with no setup margin, took it
back to +3.2 ps.

Clock tree
----------

The tree builder takes the 780 clock gates as macros::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 780 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4360 sinks.
    [INFO CTS-0036]  inserted 126 delay buffers

It builds one tree to the gates and one to the 4,360 ungated registers, and
balances them with delay buffers. The chain of six on the register tree's
root (``delaybuf_120`` to ``delaybuf_125``) delays the ungated registers by
the gate and its subtree, about 85 ps. The gates themselves came 284 to
390 ps after the root at the slow corner in route-5, with no relation to
the delay of their subtrees, so the gated registers spread over 78 ps.

``flow/cts_post.tcl`` now delays every clock gate, and every ungated leaf
buffer, whose registers see the clock early at the fast corner, by one
clock buffer a pass, until it lies within half a buffer of the arrival that
80% of the registers reach. In place-3 this took 1,001 buffers and narrowed
the gates and leaves from 235-295 to 274-295 ps, as estimated in the tree
stage. At global route the skew came down only from 94.5 to 91.2 ps at the
slow corner. The tree stage estimated its clock wires on M5, and in route-5
that estimate came 35 ps under the global route, while the fitted clock RC of
``flow/layer_rc.tcl`` came within 5 ps (385 to 478 ps at the tree against
389.6 to 484.1 ps at global route). The balance was therefore made for the
wrong wires, which is left for place-4.

The SRAM clocks were set 25 ps ahead of their registers' mean, which
removed all 347 hold buffers at SRAM inputs. The SRAMs then were the
earliest sinks of the skew check.

Hold buffers
------------

The leaf order of the scan chains now goes from each leaf to the nearest
leaf whose clock comes at most 5 ps later, and only 53 hops went into a
later leaf. The scan inputs still took 7,226 hold buffers (route-5: 5,809
after the tree). The cause is not the skew between leaves but the 5%
derates on the part of the clock path that two flops do not share. On a hop
between two clock gates' subtrees the shared path gives back only 15.9 ps,
and the capturing flop's clock counts 43 ps after the launching one. From
route-5's global route::

    Startpoint: g_slot[4].u_packer.g_list[22].length[8]$_DFF_P_
    Endpoint: g_slot[4].u_packer.g_list[17].length[8]$_DFF_P_
                   246.2  246.2   clock network delay (propagated)
                   305.3  305.3   clock network delay (propagated)
                   -15.9  297.3   clock reconvergence pessimism

Results
-------

Timing is at the slow corner for setup and the given corner for hold, with
the flow's SDC (``scan_en`` free) and the fitted layer RC, in one session a
database, so the figures differ from the flow's logs by a few ps. Skew is
that of the project's clock-skew check (no derates). The placed row "func,
platform RC" is ``make timing-place``.

=============================== ====================== ======================
Placement (ideal clocks)        route-5                place-3
=============================== ====================== ======================
setup WNS / TNS                 -23.3 / -86.6 ps       +28.0 / 0 ps
setup, func, platform RC        -53.4 / -3,919.8 ps    -15.8 / -44.9 ps
hold fast / slow, no repair     -0.4 / +11.2 ps        -0.3 / +11.3 ps
utilization                     55% (25,467 um2)       55% (25,484 um2)
legalized HPWL                  634,007 um             663,650 um
slew misses                     0                      0
=============================== ====================== ======================

=============================== ====================== ======================
Tree (4_cts.odb)                route-5                place-3
=============================== ====================== ======================
setup WNS / TNS                 -5.5 / -39.7 ps        -4.3 / -4.3 ps
hold fast / slow                -1.0 / +9.6 ps         -5.5 / +19.5 ps
hold endpoints before repair    7,727, worst -68.5 ps  8,800, worst -69.4 ps
hold buffers                    8,268                  8,541 (and 1,001 clock
                                                       buffers)
of these at scan / SRAM inputs  5,809 / 347            7,067 / 0
clk_core skew slow / fast       93.0 / 64.7 ps         93.7 / 61.9 ps
=============================== ====================== ======================

=============================== ====================== ======================
Global route (5_1_grt.odb)      route-5                place-3
=============================== ====================== ======================
overflow                        0                      0
setup WNS / TNS                 0.0 / 0 ps             +19.1 / 0 ps
hold fast / slow                +7.5 / +10.8 ps        +10.0 / +21.4 ps
hold buffers                    8,726                  8,881
clk_core skew slow / fast       94.5 / 62.5 ps         91.2 / 54.2 ps
clk_reg skew slow / fast        14.2 / 9.6 ps          13.1 / 8.8 ps
slew misses                     0                      0
utilization                     60% (27,669 um2)       60% (27,835 um2)
wire length                     1,129,326 um           1,170,504 um
demand M2 / M3 / M4             342,013 / 493,594 /    357,980 / 523,666 /
                                393,856                409,885
=============================== ====================== ======================

The floorplan check passed (55.4% placed, 72 chains, longest 372) and the
SLVT share is 0.0%. Stage times on six threads: global placement 12 min,
the tree 24 min, global route 31 min, of which pin access took 18 min.

Not checked
-----------

Detailed routing and sign-off were not run, so the slew fix, the setup
margin and the input-port hold of route-5 (``scan_in[8]``) have no figure
after extraction. The stage-margin check needs an extracted database and was
not run with the new global-route margin. The databases are in
``build/place-3`` of this run's build folder, not in the repository.
