bench-6: a data length fault found by the packer
================================================

This record covers an addition to the ``error_data`` run on the unchanged RTL
of commit 08a01c9. Run bench-5 placed a short DMA beat between a user's decode
and the start of its pick. The run now also places the other data length
fault there, an MPDU whose data ends off its descriptor's length, which only
the packer can find when it reads the beat with the wrong end-of-MPDU marker.
A second slot finds the same fault on a beat read back from its staging ring
after its report is out. The bench was built with Verilator 5.046 on one
thread at the RTL's FIT_DEPTH of 12, and ``scripts/bench_runs.py`` ran the
twelve runs of ``design.json`` on it.

================ ====== ============== ==============
Run              Result Wall time (s)  Simulated (us)
================ ====== ============== ==============
workload         pass   2.88           19
reset_core       pass   0.60           4
reset_reg        pass   1.99           12
error_queue      pass   0.74           5
error_data       pass   3.18           22
txop             pass   2.56           17
refit            pass   1.91           13
burst            pass   1.27           9
malformed        pass   1.71           11
registers        pass   2.58           17
random, seed 1   pass   0.80           5
random, seed 2   pass   0.79           5
================ ====== ============== ==============

``error_data`` ran 17,206 core cycles (21.5 us) before the addition and
17,878 (22.3 us) after it, still under the bench's 30 us watchdog. Its wall
time was 3.55 s before and 3.58 s after, the medians of five runs of each
bench taken in turn on one thread while a flow run used most of the machine,
which spread single runs from 3.0 to 4.1 s. The other eleven runs simulate
exactly the cycles they did before.

The fault in the window
-----------------------

Slots 2 and 5 each get a PSDU of one MPDU of 300 octets whose data ends after
200, so the 13th beat is marked last where the descriptor gives 19 beats. An
eight-user request then names slot 2 first and slot 5 last, with P the edge
at which the port takes its fifth beat. The MAC holds slot 5's 13th beat back
until P+1, the edge that decodes slot 5's field, so its packer waits for it in
the middle of the earlier PSDU. Lane 2 is stalled from the start of its PSDU
and let go once the report is out, so slot 2's packer reads its 13th beat back
from the ring.

::

  [17128] tag 3: the PSDU on lane 2 turned to EOF padding at octet 196, edge P+58
  [17128] tag 3: the PSDU on lane 5 turned to EOF padding at octet 196, edge P+6
  [17128] tag 4: field of slot 5 taken at edge 17022 (P), decoded at P+1, pick from P+5; held beat taken at P+1, faults at P+4; phy_len_error 1, 0 MPDUs
  [17128] tag 4: field of slot 2 taken with the header at P-4, pick from P-2, report out at P+32; lane 2 let go at P+32; phy_len_error 0, 2 MPDUs, EOF padding from octet 0

For slot 5 the run checks that the report beat is flagged with an empty pick,
that ``ERROR`` reads the slot's bit and its data length bit and
``ERROR_COUNT`` rose by one, and that the next request on the slot is flagged
and empty while its descriptor is discarded. For slot 2 it checks that the
report stands with its two MPDUs, that the PSDU being packed ends in EOF
padding and that the reported PSDU behind it is EOF padding from its first
octet. The lane monitor checks on both lanes that every PSDU ends at exactly
its reported length, with zeros above it in the last beat. After the flush
both slots carry a normal two-user request.

The pins show when the MAC sent the beat but not when the packer found it.
The bench takes the packer's latency from the RTL: a beat that passes
straight through is checked at the second edge after the port takes it, and
the slot is in its error state from the third. A probe build with references
into ``request_intake`` and the packers, made once and not part of the bench,
shows it:

::

  PROBE field of slot 2 tag 4 decoded at edge 17019, error bit 0
  PROBE user of slot 2 tag 4 issued to pass 1 at edge 17020, error 0
  PROBE field of slot 5 tag 4 decoded at edge 17023, error bit 0
  PROBE marker_fault of packer 5 set at edge 17025 (read from the ring 0)
  PROBE slot_error 00100000 error_cause_data 00100000 from edge 17026
  PROBE user of slot 5 tag 4 issued to pass 1 at edge 17027, error 1
  PROBE marker_fault of packer 2 set at edge 17075 (read from the ring 1)
  PROBE slot_error 00100100 error_cause_data 00100100 from edge 17076

Slot 5 is decoded at P+1, faults at P+4 and starts its pick at P+5 with the
error set, so the fault lies inside the window, at its last edge. Slot 2
starts its pick at P-2 and faults at P+54, 22 edges after its report.

The reference model used to open a packer's data length fault when the
faulty MPDU was picked. It now opens it when the MAC sends the beat whose
marker is wrong, if that comes later, and from then on lets every PSDU that
the slot still owes turn to EOF padding after the octets already checked.
Without that, a descriptor sent to slot 5 between its first report and the
held beat counted as one that might meet the error state.

Checks failing on bad input
---------------------------

A copy of the bench in the build folder took a plusarg that changed one
input or expectation of the new phase, and each variant was run once with
``+verilator+error+limit+1000``:

* slot 5's beat sent at P+2: the slot faults at P+5, its report stands with
  two MPDUs, and the run fails on "slot 5 faulted after the decode of its
  field and before its pick, but its report has phy_len_error 0 and 2 MPDUs";
* both expectations flipped: the run fails on both slots;
* data of the full 300 octets on both slots, with slot 5's remaining beats
  released after the report: no fault is found, and every new check fails
  (neither earlier PSDU turns to EOF padding, slot 5's report stands, the
  PSDU behind slot 2's is not padding, the model counts no error, ``ERROR``
  reads 0 and ``ERROR_COUNT`` 15 against 17, and the next requests carry
  one MPDU each).

The first variant also shows the window's end with the packer's fault. A beat
taken one edge later leaves the report alone, as a short beat at the pick's
start did in bench-5.

The same bench at FIT_DEPTH 16 and 24, built as ``make bench-depths`` builds
it but on one thread in a folder outside ``build/``, passed 12 of 12 runs at
each depth (21.7 s and 21.3 s for all twelve), with the same edges in the new
phase.

Not tested
----------

* The packer's fault at the window's earlier edges. With its latency of
  three edges, a fault at P+1 to P+3 needs a beat taken before the decode,
  which the pins cannot tell from a fault before the decode.
* Data that runs past its descriptor, in the window. Only data that ends
  early is placed there. Data that runs 16 octets past its descriptor is in
  the run's earlier cases, where later PSDUs may turn to EOF padding at any
  word.
* A packer fault found between a pick and its report.
* The bench on the netlists, and coverage and mutants with the new phase
  (``signoff`` was not run).
