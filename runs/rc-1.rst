rc-1: scan-enable trees and coupling in the RC correlation
==========================================================

The RC correlation of route-5 fails with an absolute error of 11.2% at the
median and 35.2% at the 95th percentile, against 5% and 15%. This run broke
the error down net by net on route-5's final database, with the committed
layer table and the extraction that ``make rc-correlation`` writes, and
repeated the global route of ``5_1_grt.odb`` in scratch sessions (one
thread) to see what the layer settings change.

What the check compares
-----------------------

The comparison is of like with like. The estimate of each net is exactly the
table's capacitance per layer times the net's global-route length on that
layer (to 1e-5 on every net), and the global routes in the final database
are those of ``5_1_grt.odb`` on all 10,407 nets. The extracted figure is the
SPEF's total for the net, ground and coupling capacitance together, without
pin capacitance. Sign-off extracts with the same rules and settings and gets
the same 145.43 pF of wire capacitance. Its timing reads the SPEF with
coupling counted in full, and the table is fitted to these totals, so
coupling belongs in the comparison.

One slip was in the table that the check writes and then judges. Lengths
were written to 10 nm, so three nets of 20.003 um were read back as 20.00 um
and dropped (10,404 nets). They are now written to the nanometre, and the
check judges all 10,407 nets with the same 11.2% and 35.2%.

Breakdown
---------

Errors are estimate over extraction, minus one, on the 10,407 routed nets
over 20 um. The length ratio is global-route wire over routed wire. Local
density is the routed wire of these nets in the 15 um tile of each net's pin
centre.

============================== ====== ======== ======== ====== ======== ========
Nets                           count  signed   absolute 95th   length   M2
                                      median   median   pct.   ratio    ratio
============================== ====== ======== ======== ====== ======== ========
all                            10,407 -5.3%    11.2%    35.2%  1.08     2.05
mostly M3, routed              4,112  -6.7%    12.3%    37.1%  1.17     2.26
mostly M4, routed              3,452  -3.0%    8.2%     27.5%  1.03     1.98
mostly M5 or M6, routed        2,301  -4.3%    13.4%    37.0%  1.02     2.62
20 to 30 um                    3,523  -5.2%    10.7%    34.9%  1.09     1.88
over 100 um                    1,016  -7.0%    10.7%    32.3%  1.02     1.71
fanout 1                       1,466  -0.1%    11.9%    42.3%  1.01     1.12
fanout 4 to 15                 4,169  -5.6%    9.7%     29.0%  1.04     1.78
fanout 40 and more             988    -7.3%    18.1%    43.8%  1.27     2.57
scan-enable nets               623    +24.3%   24.3%    58.6%  1.68     4.26
other nets                     9,784  -6.3%    10.7%    32.6%  1.04     1.75
sparsest quarter of tiles      2,562  -0.4%    11.9%    44.5%  1.12     2.01
densest quarter of tiles       2,725  -9.5%    11.6%    31.6%  1.05     1.95
coupling under 40% of total    1,443  +14.3%   16.3%    53.0%  1.08     2.06
coupling 50 to 60% of total    4,053  -7.7%    10.1%    28.7%  1.07     1.99
coupling over 70% of total     549    -18.6%   18.6%    41.3%  1.02     1.18
============================== ====== ======== ======== ====== ======== ========

Two causes stand out, and length, layer and local density matter mostly
through them.

Global route lays twice the routed wire on M2 (135,800 um against 66,400 um
on these nets), and a third of the excess is on the 623 scan-enable nets.
Their loads are the SE pins of the scan flops, which have a 1 um bar on M2.
The detailed router drops onto those bars with a V2 from short M3 trunks
(``net13410``, 45 loads: 3 V1 and 70 V2, 29 um of wire). Global route joins
the pins' M1 access points instead, which pin access puts at either end of
the bar, and does it mostly along M2 (70 um, 53 of them on M2). The
least-squares fit pays for this by giving M2 about half its capacitance:
0.096 fF/um in the committed table, against 0.176 in a fit to the routed
lengths and 0.185 in the platform's table. Scan-enable nets then come out
24% high and every other net 6% low at the median. Fitted without them, M2
would take 0.153 fF/um.

Coupling is 54% of the extracted capacitance of these nets, and its share
runs from 29% to 70% between the 5th and 95th percentiles, depending on how
many neighbours a wire has. Wires in parallel buses on M5 and M6, such as the
rings' data, reach 0.25 to 0.28 fF/um in all, while lone wires near the
edges and macros have almost no coupling. A table per layer cannot follow
that. Even with each net's routed lengths in place of its global route, the
best table gives 7.2% and 27.6%:

======================================== ======== ==========
Estimate                                 median   95th pct.
======================================== ======== ==========
committed table, route-5's global route  11.2%    35.2%
best table for route-5's global route    11.3%    34.9%
best table for the routed lengths        7.2%     27.6%
======================================== ======== ==========

Global route's settings
-----------------------

The scratch global route of ``5_1_grt.odb`` with the flow's settings
reproduces route-5's (best table 11.8% and 34.9%). With the best table
fitted to each route:

================== ======== ======= ======= ========= ============
M2 adjustment      M2 ratio median  95th    M2 fit    scan-enable
                                    pct.    (fF/um)   length ratio
================== ======== ======= ======= ========= ============
0.50 (flow)        2.01     11.8%   34.9%   0.097     1.68
0.75               1.32     10.5%   32.4%   0.064     1.69
0.90               1.00     9.9%    30.1%   0.038     1.69
none on any layer  2.85     13.5%   38.2%   0.123     1.68
================== ======== ======= ======= ========= ============

Raising M2's adjustment moves wire off M2 but leaves the scan-enable trees
1.7 times their routed length, and the fitted M2 capacitance falls further,
so the adjustment treats the symptom. These figures compare new global
routes with route-5's extraction; the detailed route would follow the new
guides, which has not been tried. Without pin access points global route
still gives the scan-enable trees 1.59 times their routed length.

Result
------

The table and the fit are unchanged, and so are the global-route settings.
The committed table is as good as any table for route-5's global route, and the specification's limits
lie below what a table per layer can give on this block even with routed
lengths. Reaching them needs a global-route model of pins with bars on M2
and an estimate that sees its neighbours, neither of which the flow's
estimate has. The check keeps failing on route-5 (11.2%, 35.2%), and its
negative case still fails as it must.

Vias are undercounted as well: global route has 0.64 vias per um of wire on
these nets and the detailed route 1.14, so the estimate's resistance is low.
The check does not judge resistance.
