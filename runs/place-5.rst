place-5: one site of padding on each side of every cell
=======================================================

Detailed routing is the longest part of ``make signoff`` on this block. In
release-1 the router's first pass left 50,672 markers, most of them
end-of-line keep-outs and spacing on M2 and M3 around pin access, and each
of its next two passes took longer than the first because nearly every clip
held a marker. Padding each cell by a site on both sides in global and
detailed placement leaves room between neighbouring pins, which is the
usual remedy for pin access on this kit. This run measured what it costs
before routing.

It took the flow of commit 868eb99 with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
= 1`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` added to
``flow/config.mk`` (not committed) through global route on six threads,
beside release-2, which is the same flow without padding on eight threads.
Synthesis gave the same 152,353 cells in both.

======================================== ============== ==============
                                         Release-2      Place-5 (padded)
======================================== ============== ==============
Placement, setup after repair            +46.3 ps       +64.6 ps
Legalization, HPWL growth                5%             7%
Tree, hold endpoints before repair       3,205          2,657
Tree, hold buffers                       950            712
Tree, setup / hold                       +29.3 / +8.3   +30.7 / +1.9
Global route, wire                       1,370,703 um   1,422,663 um
Global route, M2 / M3 / M4 demand        68.6 / 53.7 /  71.7 / 56.3 /
                                         52.3%          53.6%
Global route, overflow                   0              0
Global route, hold buffers               140            183
Global route, setup / hold               +10.9 / +10.0  +10.1 / +8.7
Global route, cell area                  30,311 um2,    30,280 um2,
                                         66%            66%
======================================== ============== ==============

Padding costs 3.8% more wire and about 3 points more global-route demand on
M2 and M3, and it leaves the hold margin 1.3 ps short after global route.
What it gains in detailed routing, fewer markers at pin access and a
shorter second and third pass, was not measured: the router's first pass on
this block takes over an hour on fourteen threads and peaks at about 46 GB,
so it could not run beside release-2's. The padded database through global
route is kept in this session's build folder and was not routed. Padding
stays out of the flow until a routed comparison decides it.
