bench-8: packer data length faults at every edge around the picks
=================================================================

This record covers an addition to the ``error_data`` run and to the bench's
reference model, on the unchanged RTL of commit 08a01c9. Run bench-7 left
three cases of the packer's data length fault untested: a fault between the
last user's pick and its report beat, a fault one edge after the first user's
pick, and both kinds of fault at each edge of the last user's window between
its decode and its pick. The run now has three more rounds, each of two
eight-user requests, which place all of them. The bench's model used to accept
a flagged or a standing report for any fault found between a header and its
report. It now decides the flag from the fault's edge against the edge at
which the user's pick starts, as the specification states, and a mismatch ends
the run at once. The bench was built with Verilator 5.046 on two threads at
the RTL's FIT_DEPTH of 12, and ``scripts/bench_runs.py`` ran the twelve runs
of ``design.json`` on it.

================ ====== ============== ==============
Run              Result Wall time (s)  Simulated (us)
================ ====== ============== ==============
workload         pass   3.59           18.8
reset_core       pass   0.85           4.3
reset_reg        pass   3.22           12.3
error_queue      pass   0.95           4.7
error_data       pass   6.04           28.0
txop             pass   3.20           16.7
refit            pass   2.79           12.6
burst            pass   1.77           9.0
malformed        pass   2.17           11.4
registers        pass   3.17           16.7
random, seed 1   pass   1.01           5.0
random, seed 2   pass   0.91           4.7
================ ====== ============== ==============

Simulated times are the runs' core cycles at 1.25 ns, and wall times the
medians of three passes over all twelve runs, taken in turn with three passes
of the bench of bench-7. ``error_data`` ran 20,022 core cycles (25.0 us)
before the addition and 22,406 (28.0 us) after it, about 795 cycles for each
round of two requests, so the run stays 2.0 us under the bench's 30 us
watchdog. The other eleven runs simulate exactly the cycles they did before.
A new run would have needed a line in ``design.json``, so the rounds went into
``error_data``. The machine was shared with a detailed routing run on 14 of
its 15 cores, which spread single runs of ``error_data`` from 4.97 to 6.41 s.
Its median went from 4.86 s to 6.04 s, and the twelve runs together from
27.6 s to 30.3 s.

The rounds
----------

Each round repeats the setup of bench-7. Every faulted slot gets a PSDU of one
faulty MPDU at T = 15, and an eight-user request then names one faulted slot
first and another last, with P the edge at which the port takes its fifth
beat. The first user picks at P-2 and its report beat is taken at P+25. The
last user is decoded at P+1, picks at P+5 and its report beat is taken at
P+32. The faulty MPDU has data that ends after 200 of its 300 octets (ends
early), or 300 octets of data for a descriptor of 200 (runs past), and the MAC
holds its 13th beat and sends it alone three edges before the fault is due.
In the rounds of two requests the second request comes once the first is
reported, names slot 1 first and slot 6 last, and has the first request's
faulted slots among its middle users.

========= ========================== ===========================
Round     First user                 Last user
========= ========================== ===========================
1         slot 2, ends early, P+23   slot 5, ends early, P+1
2         slot 2, runs past, P       slot 5, runs past, P+2
3         slot 2, runs past, P+23    slot 5, ends early, P+3
4, first  slot 2, ends early, P-1    slot 5, runs past, P+1
4, second slot 1, runs past, P-1     slot 6, ends early, P+2
5, first  slot 2, ends early, P      slot 5, runs past, P+3
5, second slot 1, runs past, P+12    slot 6, runs past, P+4
6, first  slot 2, ends early, P+12   slot 5, ends early, P+6
6, second slot 1, runs past, P+6     slot 6, runs past, P+30
========= ========================== ===========================

Rounds 1 to 3 are bench-7's. With the fault at P+4 with data that ends early
(run bench-6), each edge of the last user's window, P+1 to P+4, now has both
kinds. P+6 is one edge after the last user's pick and P+30 the last edge
before its report beat is on the pins. For a fault at P-1 the held beat must
be taken with the header, before the pins show P. The bench offers the beat
at the falling edge at which it offers the header to a port whose
``mac_req_ready`` is 1. That output changes only at a rising edge, so the port
takes both at the same edge, and the bench fails the round if the held beat
was taken at any other edge.

::

  [19855] tag 17: slot 2, data ending after 200 of 300 octets, held beat taken at P-4, faults at P-1, between its pick at P-2 and its report beat at P+25; phy_len_error 0, 2 MPDUs, EOF padding from octet 0
  [19855] tag 17: slot 5, 300 octets of data for 200, held beat taken at P-2, faults at P+1, between its decode at P+1 and its pick at P+5; phy_len_error 1, 0 MPDUs
  [20060] tag 18: slot 1, 300 octets of data for 200, held beat taken at P-4, faults at P-1, between its pick at P-2 and its report beat at P+25; phy_len_error 0, 2 MPDUs, EOF padding from octet 0
  [20060] tag 18: slot 6, data ending after 200 of 300 octets, held beat taken at P-1, faults at P+2, between its decode at P+1 and its pick at P+5; phy_len_error 1, 0 MPDUs
  [20843] tag 22: slot 6, 300 octets of data for 200, held beat taken at P+1, faults at P+4, between its decode at P+1 and its pick at P+5; phy_len_error 1, 0 MPDUs
  [21392] tag 25: slot 5, data ending after 200 of 300 octets, held beat taken at P+3, faults at P+6, between its pick at P+5 and its report beat at P+32; phy_len_error 0, 2 MPDUs, EOF padding from octet 0
  [21620] tag 26: slot 6, 300 octets of data for 200, held beat taken at P+27, faults at P+30, between its pick at P+5 and its report beat at P+32; phy_len_error 0, 2 MPDUs, EOF padding from octet 0

The RTL does what the specification states in every case. Inside the window
the report beat is flagged with an empty pick. From the pick on the report
stands with its two MPDUs and the PSDU that it reports is EOF padding from its
first octet, for the last user as for the first. In the rounds of two requests
the bench also checks that the first request's PSDU on slots 1 and 6, reported
long before their fault, is EOF padding from its first octet, and that the
second request reports the first request's faulted slots flagged and empty.
The checks of bench-7 on ``ERROR``, ``ERROR_COUNT``, the PSDU ahead and the
next request run once a round, for all its faulted slots.

The model's decision
--------------------

A user's pick starts no sooner than two edges after the edge that takes its
field, and one edge after the user ahead of it. When the request is taken
with nothing in flight and no beat on the request port for 16 edges, the pick
starts exactly there. Otherwise it can start as late as the edge before the
user's report beat. A slot's data length fault is found two edges after a
short beat is taken, and no sooner than three edges after the faulty beat of
an MPDU that is being packed. When the lane of that MPDU's PSDU has starved
for 16 edges with ready high and the slot took no other beat meanwhile, the
packer waits with its ring empty and the fault is found exactly three edges
after the beat. A flagged report must have a fault that can come before the
pick starts, and a standing report a fault that can come at or after it. With
both edges known, as in every round above and in the short-beat rounds of
bench-5, exactly one outcome is accepted. A slot read back from its ring, as
in bench-6's second slot, still accepts either, because the pins cannot show
when the packer reads the beat.

A report that matches no configuration used to leave its request pending, so
the bench stopped only at its next wait, up to 3,000 cycles later. The model
now names the report, the fault's edge and the pick's edge, and ends the run
at that edge. The Python model in ``model/`` states the same rule
(``Engine.flagged``), and ``make model-test`` passes 46 tests, 14 of them new.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first build of the rounds failed in the last one:

::

  BENCH FAIL lane 6 tag 26 slot 6 PSDU octet 0 of 208 (delimiter of MPDU 0) expected 0x40 seen 0x01 [cycle 21595, 26993125]

The RTL was right: slot 6 faulted at P+30 and sent its standing PSDU as EOF
padding. The bench lists a PSDU when the PPDU's last report beat is taken, and
it allowed a turn to EOF padding only for a fault that could come before the
PPDU's first report beat. Slot 6's held beat came at P+27, between the first
beat and the last, so the PSDU was listed as exact after the beat had cleared
the slot's listed PSDUs. A fault that can come before the last report beat now
lets the PSDU turn anywhere. The first wording of the model's message said
"after its pick started" for a fault at the same edge as the pick, and now
says "no sooner than".

Edges taken from the RTL
------------------------

A probe build with references into ``request_intake`` and the packers, made
once and not part of the bench, shows the picks, the faults and the report
beats of every new round. Round 4's first request (P = 19794) and round 6's
second (P = 21523):

::

  PROBE user of slot 2 tag 17 issued to pass 1 at edge 19792, error 0
  PROBE marker_fault of packer 2 set at edge 19792
  PROBE slot_error 00000100 error_cause_data 00000100 from edge 19793
  PROBE marker_fault of packer 5 set at edge 19794
  PROBE slot_error 00100100 error_cause_data 00100100 from edge 19795
  PROBE field of slot 5 tag 17 decoded at edge 19795, error bit 0
  PROBE user of slot 5 tag 17 issued to pass 1 at edge 19799, error 1
  PROBE report beat of slot 2 tag 17 on the pins from edge 19818, error 0, 2 MPDUs
  PROBE report beat of slot 5 tag 17 on the pins from edge 19825, error 1, 0 MPDUs

  PROBE user of slot 1 tag 26 issued to pass 1 at edge 21521, error 0
  PROBE user of slot 2 tag 26 issued to pass 1 at edge 21523, error 1
  PROBE user of slot 5 tag 26 issued to pass 1 at edge 21526, error 1
  PROBE user of slot 6 tag 26 issued to pass 1 at edge 21528, error 0
  PROBE slot_error 00100110 error_cause_data 00100110 from edge 21529
  PROBE slot_error 01100110 error_cause_data 01100110 from edge 21553
  PROBE report beat of slot 6 tag 26 on the pins from edge 21554, error 0, 2 MPDUs

Slot 2's beat, taken with the header at P-4, is checked at P-2, the edge at
which slot 2 is issued with its error clear, and the slot is in its error
state from P-1. In the second requests the flagged users in the middle take
one pass 1 cycle each, as any other user, so the last user still picks at
P+5. Slot 6 is in its error state from P+30, one edge before its report beat
is on the pins, and the beat is not flagged, because the RTL fixes the flag
when it issues the user to pass 1.

Checks failing on bad input
---------------------------

Copies in the build folder, each with one change, were built with the bench
and run once with ``+verilator+error+limit+100000``. The new model ends the
run at its first mismatch, so most RTL copies also ran on a bench copy whose
``error_data`` run goes straight to the six rounds after reset and whose model
accepts either flag for a data length fault. That copy passes on the unchanged
RTL in 4,614 cycles.

* ``length_calculator.sv`` and ``ampdu_aggregator.sv`` taking the flag and
  the empty pick from the slot's data length bit four stages after the issue
  as well: the full bench ends at the first short-beat round that the report
  should survive, on "model: report of tag 1 (8 users, T 20, header at cycle
  16411) does not match: slot 5 reported with phy_len_error, but its data
  length fault was found at edge 16420, after its pick started at edge 16420,
  and a report is fixed once its pick has started" (the wording before the
  change above), with the run's last cycle 16,447, the edge of that report.
  On the straight copy every fault within four edges after a pick fails (P-1
  and P on the first users, P+6 on the last), for example "slot 2 faulted at
  P-1, after its pick and before its report, but the report has
  phy_len_error 1 and 0 MPDUs, not 0 and 2", each beside a line such as "the
  PSDU of tag 18 on lane 5, picked before slot 5 faulted at P+6, was not EOF
  padding from its first octet".
* ``packer.sv`` with the marker fault reaching the slot's error state four
  edges late: the full bench ends at bench-6's fault at P+4 on "slot 5
  reported without phy_len_error (mpdu_count 2), but its data length fault was
  found at edge 17026, before its pick started at edge 17027", cycle 17,054.
  On the straight copy every window fault fails, both kinds at P+1 to P+3 and
  data running past at P+4, for example "slot 6 faulted at P+4, after the
  decode of its field and before its pick, but its report has phy_len_error 0
  and 2 MPDUs".
* ``packer.sv`` sending zero octets in place of EOF padding once the engine
  has met a fault (straight copy): beside the lane monitor's lines, the new
  checks fail for every faulted slot, among them "the PSDU of tag 10 on lane
  1, reported before slot 1 faulted at P-1, was not EOF padding from its
  first octet" and "the PSDU of tag 19 on lane 6, picked before slot 6
  faulted at P+30, was not EOF padding from its first octet".
* ``request_intake.sv`` with the error bit left out of the decoded field and
  of the issue (straight copy): the slots still discard their descriptors, so
  every flagged user comes back standing and empty, and "the next request on
  slot 2 was reported with phy_len_error 0 and 0 MPDUs" fails nine times on
  each of slots 2 and 5, three of them in the second requests, and three
  times on each of slots 1 and 6. Every window fault fails as in the second
  copy. A first copy that kept marker faults out of the error state ended at
  the first round's next request, where the model found one MPDU in a queue
  that it had emptied.
* The bench's driver without the held beat at the header's edge, on the
  unchanged RTL: "slot 2's held beat was due at P-4 and taken at P+34". A
  first user's fault at P-2 fails on "slot 2's fault at P-2 comes before its
  decode or its header", and a last user's fault at P+31 on "slot 5 faults at
  P+31, but its report beat is on the pins from P+31".

Copies of ``model/`` in the build folder fail the new tests: a flag for any
fault before the report fails 7 of them, a flag for a fault at the pick's own
edge 2, no flag for a data length fault 6, no flag for a queue fault 2 (one of
them an earlier test), zeros in place of EOF padding after the octets sent 1,
and a flush that keeps the error state 1.

Sign-off and other depths
-------------------------

``make bench SIGNOFF_JOBS=2`` on commit 32f7936 passed its bench, coverage
and mutants checks (SIGNOFF PARTIAL, as ``--only`` gives). The lock check had
nothing to compare in the working tree (N/A).

============ ======================================================= ========
Check        Result                                                  Time (s)
============ ======================================================= ========
design       14 of 14 items                                          9
bench        16 of 16 items, every run BENCH PASS                    584
coverage     99.23% of lines (1,680 of 1,693), 98.23% of branches    601
             (666 of 678)
mutants      30 of 30 and 20 of 20 caught                            1,517
============ ======================================================= ========

The checks ran side by side and took 1,520 s in all, beside the detailed
router, so the times do not compare with bench-7's. Coverage has bench-7's
counts, so the new rounds reach no line or branch of the RTL that the run did
not reach before. They cost one run of
``error_data`` about 1.2 s of wall time on this machine, and sign-off
repeats that run at most 52 times, some 60 s of work spread over CI's six
sign-off jobs.

``make bench-depths BENCH_DEPTHS="12 16 24" NUM_CORES=2`` passed 12 of 12
runs at FIT_DEPTH 12 (28.0 s for all twelve), 16 (27.4 s) and 24 (27.9 s) in
954 s including the three builds. ``error_data`` ran 22,406 cycles at each
depth with the same edges and outcomes in every round.

Not tested
----------

* The rounds of bench-7 and bench-8 on the netlists.
* The packer's fault at P+5, the edge on which the last user's pick starts.
  Only a short beat is placed there (run bench-5).
* Faults between the decode and the pick of users other than the last, whose
  windows the bench has not measured.
* The exact outcome for a request that follows others closely, where the pick
  can wait for the pipeline or a window. There the model accepts either flag
  while the fault can lie on both sides of the pick.
* The run has 2.0 us left under the watchdog, so further rounds need a run
  of their own.
