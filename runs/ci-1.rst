ci-1: where the CI time goes, and the flow's checks side by side
=================================================================

CI took 1,274 s and 1,396 s on the last two landings, against an aim of 20
minutes. We measured its parts from a fresh clone with an empty ``HOME``,
running the steps of ``.ci/run`` (``pip install pytest``, then
``make -j3 test``) with three flow threads and three sign-off jobs. A
wrapper shell timed every recipe line. The machine was shared with other
work, at a load average of 16 to 22 on 15 cores, so every step ran slower
than in CI. Before is commit 8775759. After is commit f67c2aa, with one
change in the clone: the bench's latency limit was raised from 40 to 1000
cycles. Three runs fail on the current RTL (the deep-queue phases of
``workload``, and ``burst`` and ``malformed``), and with a failing run
the coverage and mutant checks stop at once, so an unchanged clone would have
measured a bench part that does almost nothing.

The flow was the longest chain, at 2,055 s. Synthesis, floorplan and
placement up to global placement took 1,331 s, of which global placement
took 856 s at 97% of one core. After it the three screens, the placement
checks, ``signoff --early`` and the scan simulation ran one after another
(718 s). The bench part, one ``signoff run`` of bench, coverage and
mutants, took 1,531 s. Sign-off builds the bench three times there, and
each build spent 4.5 to 9 minutes compiling. The C++ of the bench module
alone was 41 MB (531,000 lines), because Verilator had unrolled its loops
with each task and function call copied in.

Two changes cut this. The screens, the placement checks, the early sign-off
and the scan simulation only read the placed database, so they now run side
by side once it is written, and the reset simulation starts as soon as
synthesis is done. The bench's loops that call tasks carry
``unroll_disable``, and three much-used routines (``fail``, the end of a
run and the register transfers) each run in one process, which brings the
bench module's C++ to 17 MB. The three builds then took 1.5 to 4 minutes.

=============================== ==================== ====================
Part (seconds from the start)   before (8775759)     after (f67c2aa)
=============================== ==================== ====================
model tests                     0 to 1               0 to 2
bench, coverage, mutants        0 to 1,531           0 to 906
synthesis                       6 to 228             10 to 326
floorplan                       231 to 348           332 to 497
placement to global placement   352 to 1,337         505 to 1,310
screens (three)                 1,338 to 1,561       1,311 to 1,372
placement checks                1,561 to 1,579       1,354 to 1,368
``signoff --early``             1,579 to 1,943       1,368 to 1,680
reset simulation                1,579 to 1,633       327 to 368
scan simulation                 1,943 to 2,055       1,372 to 1,475
own checks' bad cases           25 s, done by 1,581  33 s, done by 43
spare proof and its bad case    5 s                  8 s
total                           2,057                1,682
=============================== ==================== ====================

Sign-off's own times in the bench part were 560 s (bench), 564 s
(coverage) and 1,529 s (mutants) before, and 273 s, 281 s and 904 s after.
Coverage (98.9% of lines, 97.2% of branches) and the mutants (29 of 30 and
20 of 20, the survivor being the equivalent ``descriptor_queue.sv:82``) came
out the same on both. Global placement took
856 s before and 632 s after, at 142% of a core, because fewer compilers ran
beside it.

The total fell by 18%, from 34.3 to 28.0 minutes, which is still over 20
minutes on this machine. Synthesis, floorplan and placement now make up
1,310 of the 1,682 s. We did not measure CI's own machine. If its time falls
in the same ratio, the last two landings would have taken about 1,040 s and
1,140 s, but that is an estimate. After the measurement the early sign-off
was moved to the head of the flow's checks, because in the after run it
waited 58 s for a job while the screens ran. That order has not been timed.
``.ci/run`` now passes three flow threads and three sign-off jobs, as
measured here, in place of eight and six.
