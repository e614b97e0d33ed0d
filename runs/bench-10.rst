bench-10: report latency on shared slots
=========================================

A probe of commit 2eec5bc broke the 40-cycle report bound with traffic that
the bench of bench-9 did not send. The probe was a copy of the bench with
its model, scoreboard and latency check, and a phase that sends same-slot
request patterns on full queues (32 descriptors of 1 to 40 octets on every
slot, every user on RU 5, MCS 4, one stream), back to back and with one idle
cycle before each header, plus a random search of such traffic. It found no
assertion and no wrong report, but reports up to 8 cycles late.

Cause
-----

The admission bound of 2eec5bc charged one extra pass-1 edge only where a
header's first user shares the slot of the user field just before it. Pass 1
does more than that. Since 2eec5bc a third pick of one slot in flight waits
for the first pick's commit and the window's refill (8 edges at FIT_DEPTH
12), a pick behind one that will be dropped waits 6 edges, and a pick that
waits at the entry holds the five stages in front of it, so the users behind
it keep their gaps of up to four edges. For example, an eight-user request
ending on slot 0, a one-user request on slot 0 and an eight-user request
starting on slot 0 sent back to back put the third slot-0 pick at edge 844
instead of 838, and the last request was reported 44 cycles after its
header.

Fix
---

``request_intake`` now keeps its bounds over every user field taken: the
entry of the last field's pick, the same edge had no pick waited, for each
slot the earliest next entry and the last pick, and the last report beat. A
header is taken at a boundary only while an unseen header of eight users on
any slots would still be reported within 40 cycles. The port finds a
malformed request by the decode's rules, because its picks delay the next
pick of their slots. The specification states the rule and its derivation
under "Admission and credits", and the bench's model check applies it at
every boundary header. The change is commits 727bb4d, ed30703 and 8051f9b,
merged at f6b5e5e; the test of the held pick's gaps is 52e55cf.

Results
-------

Worst latency in cycles at FIT_DEPTH 12 (24 in the last column), with no
idle cycle and with one idle cycle before each header:

===================================================== ============ ========= =========
Case (full queues, back to back)                      2eec5bc      4124c4e   4124c4e
===================================================== ============ ========= =========
8 users ending on slot 0, 1 user on 0, 8 users from 0 44 / 43      40 / 40   38 / 38
the same with 1 user on 1 and 8 users from 1 after it 46 / 46      40 / 40   38 / 38
8 users ending on 0, 8 from 0 reversed, 1 on 1, 8     42 / 42      40 / 39   40 / 39
ten single users alternating slots 0 and 1, two 8     46 / 39      37 / 39   37 / 39
8 users, two 2-user requests sharing the join, two 8  42 / 42      40 / 40   38 / 38
a malformed 3-user request, then 8, 1, 8 and 8 users  46 / 46      40 / 40   39 / 38
five single users on slot 0, then two 8 from 0        46 / 44      38 / 38   36 / 36
the probe's 48-cycle random case                      48 / 48      40 / 40   37 / 37
probe random search (8 seeds at 12, 4 at 24)          48           40        40
===================================================== ============ ========= =========

Every case is in the burst run's ``same_slot_phase``, with every PPDU held
to 40 cycles. On 2eec5bc the phase fails with::

    BENCH FAIL header of tag 46 taken at a request boundary with the last entry
    due at edge 1175, a slot free at edge 1181 and the report until edge 1191
    (edge 1170, limits +8, +10 and +32)

and with the model check switched off in a copy with::

    BENCH FAIL same_slot_latency_cycles 48: tag 15 reported 48 cycles after its first request beat, limit 40

The held pick's gap term came from the probe's random search after the
first commit of the fix (41 cycles on 727bb4d: an eight-user request, three
single-user requests of which two on one slot, then two eight-user
requests). That sequence is case 8 of the phase, and on 727bb4d, with the
bench's model check as it stood there, it fails with::

    BENCH FAIL same_slot_latency_cycles 41: tag 25 reported 41 cycles after its first request beat, limit 40

The burst run grew to 23,386 cycles (29.2 us) at FIT_DEPTH 12 and 24,226
(30.3 us) at 24, past the bench's watchdog of 30 us, which is now 40 us. All
twelve runs pass at FIT_DEPTH 12 and 24 at commit 4124c4e (24.1 s and
17.1 s, on a machine shared with detailed routing). The workload's figures
are unchanged (13 cycles between headers, 22.54 octets a cycle, latency 36,
worst 40), and so are the burst run's (``backlog_latency_cycles`` 39,
single-user requests one a cycle in 22). ``make ring-proof`` passes and
``make ring-proof-bad`` fails as it must.

``make bench`` on 4124c4e (three jobs, 26 min, beside detailed routing)
passed every check: the bench 16 of 16 items, 99.3% of lines and 98.1% of
branches covered, and 30 of 30 and 20 of 20 mutants caught::

    PASS  bench        16 of 16 items passed, 581 s
    PASS  coverage     3 of 3 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 940 s

Not run or not covered
----------------------

* The new bound is too deep for the clock. ``make floorplan`` on
  f6b5e5e (two threads, no wires yet) starts its repair at -132.6 ps, at
  ``u_request_intake.report_left[0]``, where 2eec5bc had nothing to repair,
  and sizing and pin swaps bring it to +0.05 ps. The worst path after that
  repair runs from ``slot_third[8]`` to ``slot_next[42]`` through 48 cells
  in 1,209 ps at the slow corner, so with placed wires it will miss by far
  more than placement's repair can take back. The update must be split over
  more register stages before this RTL is laid out. Release-4 lays out
  2eec5bc, not this RTL.
* Commit d4ce847 rewrites each bound as the largest of up to eight terms
  taken straight from registers, with a new register that holds the report
  bound's offset from the last entry. A comparison of the old and the new
  bounds in every cycle of the twelve runs at FIT_DEPTH 12 (a temporary
  check, not committed) found them equal. ``make floorplan`` on it reports
  no setup violation for the repair (``RSZ-0098``), the twelve runs pass at
  FIT_DEPTH 12 and 24 with the same figures, ``make ring-proof`` passes and
  ``make ring-proof-bad`` fails. It has not been placed or routed.
  ``make bench`` on it (twelve jobs, 9 min) passed every check: the bench
  16 of 16 items, 98.7% of lines and 97.8% of branches covered, and 30 of
  30 and 20 of 20 mutants caught.
* The 8-edge charge of a third pick and the 6-edge charge behind a dropped
  pick are what FIT_DEPTH 12 needs. From 16 up they are conservative, so a
  header can wait a few cycles more than it must.
* The random same-slot search is the probe's and is not in the bench.
