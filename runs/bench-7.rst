bench-7: packer data length faults before the pick and before the report
=========================================================================

This record covers an addition to the ``error_data`` run on the unchanged RTL
of commit 08a01c9. Run bench-6 placed the packer's data length fault at the
last edge of the window between a user's decode and the start of its pick, and
after a report. The run now has three more rounds of the same eight-user
request, in which the last user's slot faults at the window's earlier edges,
once with data that runs past its descriptor, and the first user's slot faults
between its pick and its report beat. The bench was built with Verilator 5.046
on two threads at the RTL's FIT_DEPTH of 12, and ``scripts/bench_runs.py`` ran
the twelve runs of ``design.json`` on it.

================ ====== ============== ==============
Run              Result Wall time (s)  Simulated (us)
================ ====== ============== ==============
workload         pass   3.60           18.8
reset_core       pass   0.84           4.3
reset_reg        pass   2.45           12.3
error_queue      pass   1.05           4.7
error_data       pass   5.30           25.0
txop             pass   3.33           16.7
refit            pass   2.55           12.6
burst            pass   1.88           9.0
malformed        pass   2.35           11.4
registers        pass   3.53           16.7
random, seed 1   pass   1.08           5.0
random, seed 2   pass   1.05           4.7
================ ====== ============== ==============

Simulated times are the runs' core cycles at 1.25 ns, and wall times the
medians of three passes over all twelve runs. ``error_data`` ran 17,878 core
cycles (22.3 us) before the addition and 20,022 (25.0 us) after it, so each
round costs about 715 cycles and the run stays 5 us under the bench's 30 us
watchdog. The other eleven runs simulate exactly the cycles they did before.
The machine was shared with flow runs, which spread single runs of
``error_data`` from 4.6 to 5.9 s. Over eight runs of each bench, taken in
turn on one thread, its median went from 4.76 s to 5.08 s, and the twelve runs
together from 28.0 s to 29.0 s (medians of three passes).

The rounds
----------

Each round repeats the setup of bench-6. Slots 2 and 5 each get a PSDU of one
faulty MPDU at T = 15, then an eight-user request names slot 2 first and slot
5 last, with P the edge at which the port takes its fifth beat. The faulty MPDU
has data that ends after 200 of its 300 octets (short), or 300 octets of data
for a descriptor of 200 (long). Either way its 13th beat carries the wrong
end-of-MPDU marker. The MAC holds that beat and every later beat of the slot,
and sends the held beat alone at an edge chosen from P, while the packer waits
for it with its ring empty. The rest of both slots' data goes out once the
report is out, and the block takes and discards it.

===== =============================== ===================================
Round Slot 5 (decoded P+1, pick P+5)  Slot 2 (pick P-2, report beat P+25)
===== =============================== ===================================
1     short, faults at P+1            short, faults at P+23
2     long, faults at P+2             long, faults at P
3     short, faults at P+3            long, faults at P+23
===== =============================== ===================================

P+1 is the edge that decodes slot 5's field. A fault at P on slot 2 comes two
edges after its pick, the earliest that a held beat can follow the header.
P+23 is the last edge before slot 2's report beat is on the pins. The report
beat is taken at P+25 because the specification reports an eight-user request
on its own 36 cycles after its first beat, and the bench fails the round if
the fault does not come before it.

::

  [18104] tag 7: the PSDU on lane 5 turned to EOF padding at octet 196, edge P+3
  [18104] tag 8: slot 5, data ending after 200 of 300 octets, held beat taken at P-2, faults at P+1, between its decode at P+1 and its pick at P+5; phy_len_error 1, 0 MPDUs
  [18104] tag 8: slot 2, data ending after 200 of 300 octets, held beat taken at P+20, faults at P+23, between its pick at P-2 and its report beat at P+25; phy_len_error 0, 2 MPDUs, EOF padding from octet 0
  [18709] tag 11: slot 5, 300 octets of data for 200, held beat taken at P-1, faults at P+2, between its decode at P+1 and its pick at P+5; phy_len_error 1, 0 MPDUs
  [18709] tag 11: slot 2, 300 octets of data for 200, held beat taken at P-3, faults at P, between its pick at P-2 and its report beat at P+25; phy_len_error 0, 2 MPDUs, EOF padding from octet 0
  [19296] tag 14: slot 5, data ending after 200 of 300 octets, held beat taken at P, faults at P+3, between its decode at P+1 and its pick at P+5; phy_len_error 1, 0 MPDUs
  [19296] tag 14: slot 2, 300 octets of data for 200, held beat taken at P+20, faults at P+23, between its pick at P-2 and its report beat at P+25; phy_len_error 0, 2 MPDUs, EOF padding from octet 0

In every round the bench checks, for both slots, that the PSDU being packed
turns to EOF padding and ends at its exact length with zeros above it in the
last lane beat, that ``ERROR`` reads both slots' bits and data length bits and
``ERROR_COUNT`` rose by two, and that the next request on both slots is
flagged and empty while its descriptors are discarded. For slot 5 it checks
that the report beat is flagged with an empty pick. For slot 2 it checks that
the report stands with its two MPDUs and that the PSDU that it reports is EOF
padding from its first octet. After the third round both slots carry a normal
two-user request.

The specification leaves one reading to us here. It flags a report for a
fault found before the user's pick starts, and says that a fault found later
does not change a report already made, but it does not say in so many words
when a report counts as made. We take it as made when the pick starts, where
the specification draws the line for the flag, so a fault between the pick and
the report beat leaves the beat unflagged, and the RTL agrees: it fixes the
flag when it issues the user to pass 1. The
description of ``phy_len_error`` in the interface ("the slot is in its error
state") can be read the other way, and it should say which.

Edges taken from the RTL
------------------------

The pins show when the MAC sent a beat but not when the packer found it, when
a field was decoded, or when a pick started, other than the last user's, which
the run's short-beat rounds find at P+5 (run bench-5). The bench takes three figures from the
RTL: the packer's three-edge latency for a beat that passes straight through,
the decode of the last user at P+1, and the pick of the first user at P-2,
seven edges before the last. A probe build with references into
``request_intake`` and the packers, made once and not part of the bench,
shows all three in every round (round 2, P = 18648):

::

  PROBE field of slot 2 tag 11 decoded at edge 18645, error bit 0
  PROBE user of slot 2 tag 11 issued to pass 1 at edge 18646, error 0
  PROBE marker_fault of packer 2 set at edge 18647 (read from the ring 0)
  PROBE field of slot 5 tag 11 decoded at edge 18649, error bit 0
  PROBE slot_error 00000100 error_cause_data 00000100 from edge 18648
  PROBE marker_fault of packer 5 set at edge 18649 (read from the ring 0)
  PROBE slot_error 00100100 error_cause_data 00100100 from edge 18650
  PROBE user of slot 5 tag 11 issued to pass 1 at edge 18653, error 1
  PROBE report beat of slot 2 tag 11 on the pins from edge 18672, error 0, 2 MPDUs
  PROBE report beat of slot 5 tag 11 on the pins from edge 18679, error 1, 0 MPDUs

In round 1 slot 5's fault lands on the edge of its decode (18041): the field
is written with its error bit clear and the user is issued with the error set.
In rounds 1 and 3 slot 2's slot error rises at 18063 and 19255, one edge
before its report beat is on the pins (18064 and 19256).

Checks failing on bad input
---------------------------

Copies of the RTL in the build folder, each with one file changed, were built
with the bench and run once with ``+verilator+error+limit+100000``:

* ``packer.sv`` with the marker fault reaching the slot's error state four
  edges late: slot 5's report stands in all three rounds, and the run fails
  on "slot 5 faulted at P+1, after the decode of its field and before its
  pick, but its report has phy_len_error 0 and 2 MPDUs", and on the same line
  for P+2 and P+3.
* ``packer.sv`` sending zero octets in place of EOF padding once the engine
  has met a fault: every round fails on "the PSDU of tag 7 on lane 2 did not
  turn to EOF padding after its faulty MPDU" (and lane 5), and on "the PSDU of
  tag 8 on lane 2, picked before slot 2 faulted at P+23, was not EOF padding
  from its first octet", beside the lane monitor's own lines (2,782 failures
  in all). A first copy zeroed the padding only from the cycle after the
  fault, so the EOF delimiter of that cycle still met the turn check, and only
  the check from the first octet failed.
* ``packer.sv`` with marker faults kept out of the error state (the packer
  still pads): slot 5's report stands ("slot 5 faulted at P+1 ... phy_len_error
  0 and 2 MPDUs"), ``ERROR`` reads 0x0000_0000 against 0x0024_0024 and
  ``ERROR_COUNT`` 0 against 2, and the next request on slot 2 fails in the
  model ("slot 2 is in its error state but was reported without
  phy_len_error (mpdu_count 1)").
* ``ampdu_aggregator.sv`` with the report flag taken from the slot's error
  state at the report as well: slot 2's report in round 1 carries the flag
  with its two MPDUs, and the model fails on "slot 2 reported with
  phy_len_error and mpdu_count 2".
* ``ampdu_aggregator.sv`` flagging and emptying the report of a slot that is
  in its error state at the report: the model accepts it, and every round
  fails on "slot 2 faulted at P+23, after its pick and before its report, but
  the report has phy_len_error 1 and 0 MPDUs, not 0 and 2" (P in round 2).
  The check from the first octet fails with it, because a PSDU reported empty
  is expected as EOF padding throughout and shows no turn.

The third and fourth copies fail earlier phases of ``error_data`` and stop
before the new rounds, so they and the fifth ran on a bench copy whose
``error_data`` run goes straight to the new rounds after reset, with the pick
of the last user taken at P+5. That copy passes on the unchanged RTL in 2,438
cycles, with the same edges as the full run. After a failure in the model the
bench leaves the request pending and stops on its next wait ("not reported
within 3000 cycles"), so in the third and fourth copies the rest of the round
did not run. The fifth copy also shows that the reference model accepts a
flagged, empty report as readily as one that stands for a fault found between
the header and the report, so only the rounds' own checks decide it.

Sign-off and other depths
-------------------------

``make bench SIGNOFF_JOBS=2`` on commit 36c36ca passed its bench, coverage
and mutants checks (SIGNOFF PARTIAL, as ``--only`` gives). The lock check had
nothing to compare in the working tree (N/A).

============ ======================================================= ========
Check        Result                                                  Time (s)
============ ======================================================= ========
design       14 of 14 items                                          9
bench        16 of 16 items, every run BENCH PASS                    751
coverage     99.23% of lines (1,680 of 1,693), 98.23% of branches    768
             (666 of 678)
mutants      30 of 30 and 20 of 20 caught                            1,291
============ ======================================================= ========

The checks ran side by side and took 1,295 s in all, while two global-route
runs took 20 threads of the machine's 15 cores, so these times do not compare
with bench-5's on one thread, and ``make bench`` was not timed before the
addition. Coverage is that of bench-5 to the line, so the new rounds reach no
line or branch that the run did not reach before. They cost one run of
``error_data`` about 0.3 s, and sign-off repeats that run once for the bench,
once for coverage and at most once for each of the 50 mutants, which is at
most 52 runs, some 20 s of work spread over CI's six sign-off jobs.

``make bench-depths NUM_CORES=2`` then passed 12 of 12 runs at FIT_DEPTH 16
(27.8 s for all twelve) and at 24 (23.2 s), with the same edges and outcomes
in the new rounds, in 684 s including both builds.

Not tested
----------

* A fault between the pick and the report of the last user, whose pick the
  bench measures. Only the first user's slot faults there, and its pick at
  P-2 is the RTL's.
* A fault one edge after the first user's pick (P-1). The held beat would
  have to be taken at the header's edge, before the bench knows P.
* Data that runs past its descriptor at the window's first, third and last
  edges, and data that ends early at the window's second edge. Each edge has
  one of the two kinds.
* The bench on the netlists.
