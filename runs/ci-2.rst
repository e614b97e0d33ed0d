ci-2: CI's command on the machine of release-1
==============================================

``.ci/run`` ran from a fresh clone of commit b023bed with an empty ``HOME``
on the machine of release-1, with nothing else running, so the ring proof
and its negative case were in. It passed in 2,096 s (34.9 minutes). The last
landing's CI had taken 1,404 s on CI's own machine, so this machine took
1.5 times as long (it ran the router at half route-7's speed in
release-1).

================================= ===================== ==========
Part                              seconds from start    length
================================= ===================== ==========
bench, coverage, mutants          0 to 502              502 s
synthesis                         0 to 492              492 s
floorplan                         492 to 680            188 s
placement to global placement     680 to 1,778          1,098 s
``signoff --early``               1,779 to 2,095        316 s
screens and placement checks      1,778 to 2,010        232 s
total                             2,096
================================= ===================== ==========

Global placement alone took 881 s. The critical path is the flow: synthesis,
floorplan, placement up to global placement and then the early sign-off,
whose ``sdc``, ``constrained`` and ``exceptions`` checks took about 315 s
each, side by side. The bench part and the two proofs finish long before.

The early sign-off reads the globally placed database because the scan
chains are stitched there. On the floorplan's database it would run beside
placement and save its 316 s, but the chains would be unstitched, so it
would not judge the scan inputs and outputs or whether the exceptions match
a path (sign-off's early help). That trade was not made. Nothing else on the
path can be cut without changing the product flow that CI checks, so CI
stays over its 20-minute aim on a machine of this speed; CI's own machine
was not measured.
