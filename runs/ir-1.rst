ir-1: VSS bumps between their straps
====================================

Sign-off of route-5 found VSS dropping 4.36% (30.5 mV at
``clkbuf_leaf_218_clk_core_regs``, under the south ring bank) against VDD's
2.44%, with an average drop of 9.4 mV on VSS and 3.2 mV on VDD. This run
traced the difference on route-5's final database. The grid was ripped up
and built again in a scratch OpenROAD session, and sign-off's own ``ir``
scripts were run on it, copied with only the database and the sources
changed (one thread for each net). With the grid of 9bd982f rebuilt this way,
the copies give route-5's figures to the last digit.

Cause
-----

The two nets' grids are alike. Every layer has the same straps for both,
the via arrays from M9 down to the rails have the same cut counts (VSS has a
few more V7 and V8 arrays), and the rings' M4 supply bars reach the M5
straps through 1,430 vias on each net. The difference lies in where the
bumps meet the grid.

The bump stand-in put each net's bumps on a 43.2 um grid from 10.8 um into
the core, VSS half a pitch off, and then moved every column to the nearest
M9 strap of its net. With the M8 and M9 pairs at an offset of 2.0 um, VSS
straps ran at x = 4.16 + 21.6k and VDD straps 2 um east of them. A VDD column
moved 6.8 um, to a strap still under its 16 um pad. A VSS column moved
8.8 um, from 34.56 to 25.76, onto a strap that the real bump does not reach.
Rows were not moved. The M8 straps had the same offsets, so the lowest of
each VDD bump's three feed points (y = 5.96 + 43.2j) lay on a VDD M8 strap and
fed its via stack directly, while all three feed points of every VSS bump
(y = 27.56, 34.56 and 41.56 + 43.2j) lay between the VSS M8 straps at 25.76
and 47.36. The feed points short the strap between them, so the middle one
carries nothing and the upper one sends its share through 5 um of M9 to the
next crossing. From the solver's segment currents on VSS, column 25.76:

::

    M9,25.7600,34.5510,M9,25.7600,35.3510,0.000e+00
    M9,25.7600,41.5600,M9,25.7600,42.5510,2.564e-03
    M9,25.7600,45.7510,M9,25.7600,46.5510,2.564e-03

That piece of a 1.6 um strap is 1.25 ohm, so the bump's current loses 3.2 mV
before it reaches M8. Every VSS bump does the same, and VSS sits about 4 mV
higher than VDD over the whole block. Average drops at the cells' and macros'
supply pins, in mV:

================================== ======= ======= ======= =======
Area                               VDD     VSS     VDD     VSS
                                   before  before  after   after
================================== ======= ======= ======= =======
x 30 to 90 um, y 60 to 120 um      1.6     5.7     1.8     1.7
south ring bank                    8.2     26.0    9.3     9.8
north ring bank                    12.4    15.7    11.4    7.5
================================== ======= ======= ======= =======

The worst VSS point is under the south ring bank because the rings draw most
of the current and the bank's south edge lies 30 um from the first VSS bump
row (y 34.56), as the north bank's edge lies from the last VDD row
(y 142.56). Once the offset is gone, the two nets mirror each other.

Fix
---

The M8 and M9 pairs now start with VDD at an offset of 9.8 um, which centres
each pair on a bump row or column: VDD straps at 11.96 + 21.6k and VSS straps
at 13.96 + 21.6k on both layers. Every bump now covers a crossing of its own
net's M8 and M9 straps, 1 um off its centre each way. Widths, pitches, via
arrays and the layers below M8 are unchanged, so signal routing is not
touched. The bump generator no longer moves a bump to a strap beyond its pad.
It takes the net's strap under the pad and stops when there is none, as it
now does on route-5's database:

::

    supply_bumps: FAIL, no M9 strap of VSS under the bump column at x 34.560 um

The ``[power]`` sources were written again from the rebuilt grid.

================================ ================== ================== ==================
Figure                           route-5 sign-off   rebuilt, old grid  rebuilt, new grid
================================ ================== ================== ==================
VDD worst drop                   17.1 mV, 2.44%     17.1 mV, 2.44%     15.5 mV, 2.21%
VDD average drop                 3.24 mV            3.24 mV            3.28 mV
VSS worst drop                   30.5 mV, 4.36%     30.5 mV, 4.36%     14.9 mV, 2.12%
VSS average drop                 9.37 mV            9.37 mV            2.85 mV
largest segment current, VDD     5.02 mA            5.02 mA            5.25 mA
largest segment current, VSS     9.40 mA            9.40 mA            2.69 mA
================================ ================== ================== ==================

Sign-off's own check, run with ``--only ir -D stage=6_final_pdn`` on the
rebuilt database with the new sources, agrees:

::

    drop/VDD  2.211 % (at most 3), 15.5 mV at g_slot[1].u_packer.u_ring.u_macro (169.07, 156.528)
    drop/VSS  2.1247 % (at most 3), 14.9 mV at g_slot[6].u_packer.u_ring.u_macro (193.79, 22.944)
    pending/* nothing fails under the pending row ampdu_aggregator:ir: remove the row

The pending row for ``ir`` can go once a routed run carries the new grid.

Checks on the new grid
----------------------

The rebuilt database was streamed to GDS as the flow does, and sign-off's
``drc`` check (``--only drc -D stage=6_final_pdn``) passes on it: no wire,
via or pin of the database is missing from the GDS, and the deck finds
nothing that it judges in its 98 sampled windows. Of the markers in rules
that it does not judge, ``V7.M8.AUX.2`` rose from 11,348 to 12,656, as on
route-5 a stock marker of the kit's V7 arrays; every other rule is unchanged.
Sign-off's ``grid``, ``lvs`` and ``macros`` checks pass on the same database
and GDS (on this kit the LVS check traces metal and vias to the cells'
pins).

Not checked
-----------

The new grid has not been through a flow run, so the router has not seen it.
The edges of the core now have 9.8 um (west and south) and 12 to 13 um (east and
north) without an M8 or M9 strap, where the old grid had one VSS strap at the
edge. The abstract's M9 pins move with the straps. The figures are static
and use route-5's power; current density was not judged beyond the largest
segment currents above.
