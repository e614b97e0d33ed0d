bench-3: user fields faster than pass 1, and STATUS after a register reset
==========================================================================

This record covers two bench checks added after the RTL freeze and the RTL
change of commit 733cf14 that makes them pass. Each check was first run on
the frozen RTL of 90113bc, where it failed, and then on 733cf14. The bench
was built with Verilator as signoff builds it. The signed-off figures come
from ``signoff run --only lock,design,bench,coverage`` on 733cf14.

=========================================== ============== ==============
Case (cycles from first request beat to     RTL of 90113bc 733cf14
last report beat, limit 40)
=========================================== ============== ==============
1 user, then 8 users sharing its slot       41, 37, 36     37, 36, 36
(shared slot first, fifth, last)
3 users, then 8 users sharing a slot        42, 38, 37     38, 37, 37
8 + 8 users, no gap (same, reversed,        43, 44, 43     39, 40, 39
rotated slot order)
24 single-user requests, one a cycle        22 to 45       22 each
``field_burst_latency_cycles``              45, fail       40, pass
``STATUS`` read held across a register      0x0, fail      0x2, pass
reset release (expected 0x2)
``make deep-pair`` (8 + 8 users, queues of  --             40, 47, 41,
14 descriptors)                                            fail
``make deep-burst``                         93, fail       93, fail
=========================================== ============== ==============

Three limits each broke 40 on their own. A pick could enter the window
stages only after its slot's previous pick had committed, six cycles later,
and every user behind it waited. The equalizer reserved room for 12 users and
4 PPDUs, and two eight-user PPDUs in flight need about 15 places. Pass 2 left
an idle cycle between PPDUs, so single-user requests went through at one
every two cycles and each came a cycle later than the one before. Now a pick
whose window already holds every entry that its request may see enters two
cycles behind the previous pick and starts from that pick's sum, the
equalizer keeps 16 users and 8 PPDUs, and pass 2 starts the next PPDU in the
cycle of the last user of the one before.

The early start needs every visible entry in the window. With 14 short
descriptors on every queue it cannot apply, and the back-to-back pair in
reversed slot order reports after 47 cycles. That case is the new test
``deep_pair``, kept out of the twelve signed-off runs like ``deep_burst`` and
listed in ``signoff/pending``.

The ``STATUS`` fault came from the core-up synchronizer, which the register
reset cleared, so the core read as down for two register-clock edges. The
synchronizer now has no reset. It still starts known because it samples the
core reset during every power-on reset. The four-state reset simulation on
the synthesized netlist of this RTL passes (8 control outputs known 300 core
and 75 register cycles after release).

================================= ==========================================
signoff check (733cf14)           result
================================= ==========================================
lock, design                      pass
bench                             16 of 16 items, 661 s at two jobs
coverage                          98.9% of lines (1,558 of 1,575), 97.2% of
                                  branches (628 of 646)
workload figures                  22.54 bytes per cycle, interval 13,
                                  latency 36 (unchanged)
================================= ==========================================

The change adds 3,320 cells (132,849 synthesized, +2.6%), a third of them in
the deeper equalizer queues. Its timing was estimated only with OpenSTA on the
unplaced netlist at the slow corner: the worst core-clock slack went from 259
to 254 ps, and the new fit-window paths take up to 843 ps. The flow and
sign-off of the layout have not been run on this RTL.

``signoff run --only lock,design,bench,mutants`` on 733cf14 caught 29 of 30
mutants over all modules and 20 of 20 in control logic. The survivor of the
core-up synchronizer's lost reset is gone, since that reset was removed on
purpose. The one survivor left is ``descriptor_queue.sv:82``
(``spare_count[u] == 2'd0`` stuck at 1), as on the frozen RTL.
