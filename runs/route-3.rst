route-3: the frozen RTL to detailed routing on twelve threads
==============================================================

This run took the frozen RTL (commit 90113bc) from an empty build folder
through synthesis, placement, the clock tree, global routing and detailed
routing to the GDS, on twelve threads, with the flow of commit a3252ac. Against route-2
it has two flow changes. Global routing now gives M2 and M3 less capacity
(adjustments of 0.50 and 0.40, against 0.20 on M4 to M7, set before global
routing only, so placement still sees the kit's 0.25). The V6 power vias
between M6 and M7 are spaced for the deck (cut pitch 0.34 by 0.08 um).

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
synthesis           3 min      129,529 cells, 23,050 um2 with the macros
floorplan and       15 min     260.4 x 173.6 um core, 55.5% utilization; 72
placement                      chains of 26,201 flops, the longest 367;
                               floorplan check passes; no SLVT cell
clock tree          18 min     setup -120.9 ps before repair, +1.1 after; hold
                               -115.0 ps with 7,490 endpoints failing, +7.0
                               after 4,152 hold buffers (3.8% area)
global route        22 min     0 overflow; setup +0.5 ps; hold -5.7 ps on scan
                               inputs at the slow corner; 27,427 um2 of cells,
                               61% utilization
detailed route      3 h 30 min pin access 8 min; passes 0 to 4: 44,363, 6,415,
                               4,284, 120 and 0 markers (52, 78, 51, 27 and 2
                               min); 855,062 um of wire, 1,490,477 vias
fill, final report  11 min     fill cells, extraction and the GDS
and GDS
=================== ========== ==================================================

Less capacity on M2 and M3 moved wire up, as intended
(``excerpts/route-3-congestion.txt``). Global-route demand fell by 21% on M2
and 9% on M3 and rose on M4 to M6, for 3% more wire in all. Detailed routing
then started from fewer markers and went faster, even allowing for the
threads:

=================== ============================ ============================
Item                route-2 (eight threads)      route-3 (twelve threads)
=================== ============================ ============================
demand M2 / M3 / M4 428,024 / 527,046 / 307,353  337,650 / 478,534 / 395,540
global-route wire   1,080,649 um                 1,114,800 um
pass 0              71 min, 50,259 markers       52 min, 44,363 markers
pass 1              96 min, 7,084                78 min, 6,415
pass 2              stopped at 80%, 4,958        51 min, 4,284
passes 3 and 4      --                           27 and 2 min, 120 and 0
peak memory         44 GB                        46 GB and 3 GB of swap
=================== ============================ ============================

The markers after pass 2 were mostly M2 end-of-line keep-out (1,482) and M3
spacing (633); pass 3 cleared all but 120. The congestion map of the final
report (``excerpts/route-3-congestion-map.jpg``, the flow's own picture,
scaled down) shows the densest routing in the band between the ring banks
and east of them, where the packers meet the crossbar. The hold misses left after global route are scan inputs in
functional mode (``excerpts/route-3-grt-worst-hold.txt``): the port's
minimum input delay of 0 counts from the mean clock arrival, 418 ps, and the
first flop of the chain gets its clock at 486 ps. The worst setup path is
``excerpts/route-3-grt-worst-setup.txt``.

A partial ``signoff run -D stage=5_1_grt --only
placement,size,structure,grid,macros,crossings`` on the global-route database
passed placement, size, grid, macros and crossings. Structure failed on four
unread inputs, ``mac_req_data[23:20]``, which are reserved in every beat type
since the frozen RTL keeps only 14 bits of a descriptor; they are now listed
under ``[[allow]]`` with that reason.

The tree of this run fails the own clock-skew limit: 135.8 ps for
``clk_core`` at the slow corner against 125 (run cts-1, which repeated this
tree stage). Run cts-1 also gave each SRAM a clock buffer of its own; that
hook is committed but this run was built before it.

Sign-off
--------

A ``signoff run`` of the routed block with ``-D stage=5_route`` and the layout
and timing checks gave the first figures. The complete ``signoff run`` of the
final database then ran from a checkout of a6a42d5, whose RTL equals the
frozen RTL, with ``--record`` (``runs/signoff.csv``), in 52 minutes on ten
jobs. Its verdict is SIGNOFF FAIL: 20 checks pass, 6 are not applicable and 8
fail (``excerpts/route-3-signoff-full.txt``).

==================== ====================================================
Check                result
==================== ====================================================
lock, design, bench, pass; 29 of 30 and 20 of 20 mutants (frozen RTL and
coverage, mutants,   its bench)
goals
size, structure,     pass
crossings, sdc,
constrained,
exceptions
placement, grid,     pass; on 5_route.odb 320,970 supply pins of fill cells
macros               were on no net, since only the final report's
                     ``global_connect`` joins them
routing, drc, lvs    pass; the kit's deck finds nothing in the GDS
parasitics, corners  pass
slack                setup passes in both modes at all three corners
                     (+4.2 ps); hold misses at 2 of 53,796 endpoints,
                     -10.1 ps at the slow corner, from ``scan_in[14]`` into
                     the first flop of its chain
                     (``excerpts/route-3-signoff-hold.txt``)
electrical           one pin over the slew limit, ``scan_out_45_buffer/A``
                     at 341 ps against 320
clocks               clock slew of 140 ps against 60 at the typical corner
                     at 2 of 26,205 clock pins, on the leaf net that also
                     carries ring 6's SRAM clock pin
equiv                **fails**: 73 of 26,205 registers and one ring address
                     input differ from the synthesized netlist
rtl, gatesim         **fail**: every bench run passes on the synthesized
                     netlist and fails on the final one
power, ir            **fail**: the workload run fails on the final netlist,
                     so there is no activity and no drop figure
==================== ====================================================

The equivalence failure is a real change of function, and gate-level
simulation shows it. The netlist is right in ``3_place.odb`` and wrong in
``4_cts.odb``. In one traced case the input of buffer ``load_slew16112``,
which repeats ``ring_write_beat[4]`` of packer 2 to its ring address logic,
was moved in the clock-tree stage to the output net of
``g_prefetch[1].data[62]``. That stage runs only the tree builder and the
project's hooks: the SRAM clock hookup, the scan reorder, setup repair, hold
repair and detailed placement. Run cts-2 found the cause in the scan reorder,
which moved the input of a buffer that carried both the chain's exit and
functional loads; it is fixed in the flow. This GDS keeps the fault, and the
stage and everything after it must run again.

The project's own checks on the final database:

=========================== =================================================
Check                       result
=========================== =================================================
scan shift                  passes: 72 chains of 271 to 367 flops
clock skew (limit 125 ps)   **fails**: ``clk_core`` 126.3 ps at the slow
                            corner (insertion 391 to 518 ps), 87.2 at the
                            fast; ``clk_reg`` 15.3 and 10.0
layer RC fit                10,624 routed nets over 20 um; M2 has half the
                            platform's capacitance (0.096 against 0.185
                            fF/um), M5 0.130 against 0.172
RC correlation (5% median,  **fails**: with the fitted table, 11.3% median
15% at the 95th percentile) and 34.6% at the 95th percentile
stage margins (90% of 1,000 **fails**: 43 within 30 ps; global-route slack is
within 30 ps)               45 ps below the extracted slack at the median
                            (12 to 70 ps), with the platform's layer RC
=========================== =================================================

Global route was pessimistic by about 45 ps, mostly because the platform's
layer table overstates M2 capacitance. The fitted table
(``flow/layer_rc.tcl``, written by ``make rc-fit``) is now the flow's layer
RC, so the next run starts from it.
The clock slew miss comes from the same hook that hangs each SRAM on a
register leaf; run cts-1's buffer for each SRAM replaces it.

ECO stage
---------

``make eco`` ran once on route-3's final database with the parasitics of the
``-D stage=5_route`` sign-off run, on four threads, while the scan-reorder
fault was still in the netlist. With those parasitics OpenROAD read setup
+7.6 ps and hold -13.0 ps. The stage inserted 1 buffer for the slew miss and
201 hold buffers (214 endpoints under the flow's 10 ps hold margin, against 2
under 0 in sign-off), and 1,384 nets had to be routed again after detailed
placement moved cells. Detailed routing then went through every region in
its first pass, at 13 minutes for each tenth of the die on four threads, and
used 36 GB, so the run was stopped at 20% of that pass. Next time the stage
needs a hold margin near sign-off's, placement that moves only the new
buffers, and the full thread count.
