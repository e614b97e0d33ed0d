eco-6: the ECO's repairs that change wires on release-3's block
================================================================

This run took release-3's finished block (RTL 08a01c9) through ``make eco
NUM_CORES=8 ROUTE_CORES=14 ECO_WIRE_REPAIRS=1`` at commit da61c5d, in the
build folder where release-3's stages through finish were made, to try the
wire path of run eco-5 on the block. The release itself ran the swaps alone
in a copy of that folder.

The swaps session was the release's: setup -40.3 to +0.1 ps with 13 swaps,
and one inverter swapped for slew, which left 13 slew and capacitance
pins. The wires session then made the same swaps and repaired on the
extracted parasitics, with placement estimates on the nets that it
changed, without RSZ-0074:

=============================== ================ ========================
                                After the swaps  After the repairs (the
                                                 ECO's own estimates)
=============================== ================ ========================
Setup WNS, slow                 +0.1 ps          +0.1 ps
Hold WNS, fast                  +4.1 ps          +4.1 ps
Slew pins over 320 ps           12 (worst        7 (worst 322.6 ps, the
                                340.5 ps)        loads of ``_157717_``)
Capacitance pins                1                0
=============================== ================ ========================

The repairs added 12 buffers, sized the DMA intake's flop
``beat_bytes[2]`` from SDFHx1 to SDFHx2, and legalized 13 cells with a
largest move of 2 um; 62 nets were listed for routing. The loads of the
inverter ``_157717_`` stay over the limit, because ``repair_design`` judges
a net that it does not change by its placement estimate, which lies under
that net's extraction.

The routing session continued from the routed wires. Its incremental pass
over the whole die found 4,199 markers in 39 min 38 s (peak 46.3 GB), as
the second routing step of release-2 found thousands after a reload, and
the first repair pass took them to 256 in 1 h 14 min, with release-3's
sign-off run beside it for most of that time::

    drt_continue: incremental pass, 4199 markers
    [INFO DRT-0199]   Number of violations = 256.

The later repair passes took the markers to 13, 4, 4 and 0 in 8 min
6 s, 2 min 37 s, 2 min 37 s and 4 min 51 s, the check that every signal net
is wired passed, and the final report and GDS took 8 min. The ECO took
2 h 33 min in all, 2 h 15 min of it in routing::

    drt_continue: repair pass 4 (7 -4 8 8 32 8 0.95 0 0), 0 markers
    eco: every signal net wired

``signoff run --only electrical,slack`` then judged the ECO's final files
with its own output folder (``build/signoff/eco6``, 24 min on eight jobs):

=============================== ================= =========================
Sign-off                        Release-3 (swaps  eco-6 (wire repairs)
                                alone)
=============================== ================= =========================
Setup, slow, func               0.0 ps            **-0.4 ps**, one endpoint
                                                  (``g_slot[7]``'s
                                                  ``stage0_threshold[13]``)
Hold, fast                      +4.1 ps           +3.7 ps
Slew pins over 320 ps           5 slow, 7 fast    none (worst 297.1 ps)
Capacitance pins over the limit 1                 none
=============================== ================= =========================

The electrical check failed only on the pending row, which no longer had
a miss under it::

    fail pending/*: nothing fails under the pending row ampdu_aggregator:electrical: remove the row
    fail setup/func/SS: -0.000426 ns (at least 0), g_slot[7].u_fit_window.stage1_head[0]$_DFF_P_/QN to g_slot[7].u_fit_window.stage0_threshold[13]$_DFFE_PP_/D; 1 of 61974 endpoints miss, by 0.000426 ns in all

So the wire path clears every slew and capacitance miss of the block. The
loads of ``_157717_``, which the repairs did not change, extract at
297.1 ps after their net was routed again (the swap of its driver destroys
its wires), where the ECO's estimate put them at 322.6 ps. Setup, which
the ECO's estimate put at +0.1 ps, lost 0.5 ps to extraction at one
endpoint: the ECO's setup repair aims at no margin, so the last fraction of
a picosecond depends on the rerouted wires. The repairs need a small setup
margin of their own for the routed result to meet (not yet tried), and the
2 h 15 min of ECO routing is more than the whole detailed route's last
passes.

Not run on these final files: the rest of ``signoff run``, the own checks
and the hand-off. The release keeps the swaps alone (release-3).

Follow-up: a setup margin
-------------------------

The swaps and the repairs now aim at ``ECO_SETUP_MARGIN`` (2 ps, four
times the loss seen here). On ``gcd``, case F of run eco-5 (every miss
class, 75 ps slew limit), the final files read back::

    readback: setup 2.3 ps, tns 0.0 ps, hold 2.8 ps, slew misses 0, capacitance misses 0, signal nets 507, without wires 0, checker markers 12

against +0.1 ps setup without the margin, with 0 router markers after one
repair pass. The checker's 12 markers are of the kind that eco-5 found on
the routed database before the ECO (6 there), which the router does not
count. Case E (swaps alone) ran with the margin as before (-1.2 ps, which
no swap reaches on ``gcd``). The margin has not run on the block, and the
release (release-3) was made before it.
