bench-11: flushes that meet a PSDU still owed, and short core resets
====================================================================

Bench-9 left three cases of the flush and reset repairs without a test: a
request taken before a ``FLUSH`` write and reported after it, a flush that
cuts a PSDU after part of its data was taken, and a core reset too short
for the register domain to see during a status transfer. This run adds
them to the bench on the frozen RTL of d4ce847 (commit 280f0ea, merged at
5f9df1a). No RTL changed.

Cases
-----

``error_queue`` run:

* ``flush_part_phase`` reports a PSDU of three MPDUs (102, 90 and 70
  octets) on a slot whose DMA is held. The MAC sends 3, 7 or 10 beats and
  then stops and writes ``FLUSH``. Three beats cut inside MPDU 0, seven on
  the boundary (the lane still carries MPDU 0's two pad octets and MPDU 1's
  delimiter) and ten inside MPDU 1. The lane must carry the data taken and
  then EOF padding to exactly the reported length, the flush must complete,
  and ``ERROR`` must read 0 afterwards.
* ``flush_early_phase`` writes ``FLUSH`` 0 to 20 edges after a one-user
  header, in steps of two, before the report beat at edge 22, with and
  without MPDU 0's data taken first. The report must keep its flag at 0 and
  its three MPDUs, the PSDU its reported length, the flush must complete, a
  request on another slot offered during it must be taken afterwards, and a
  new request on the slot must be served.

The bench's flush model now stays armed from the write until the flush
completes, so a PSDU reported in that time turns to EOF padding at the
first octet whose data the MAC did not send, as one open at the write does.

``reset_core`` run:

* ``status_pulse_phase`` makes ``MALFORMED`` 6, then pulls ``rst_core_n``
  low for one or two ``clk_core`` cycles at 20 points of the 16-edge status
  period (every core edge of its first four ``clk_reg`` edges, where a
  transfer is in flight, and one point on edges 5, 8, 11 and 14). It reads
  ``MALFORMED`` every three ``clk_reg`` cycles from just before the pulse
  to the 24th edge after it. A read must be 6 or 0, never 6 after a 0, 6
  until a snapshot taken after the reset can be three cycles old, and 0
  from the 24th edge. A request sent during the pulse must be served.

Each case was seen to fail on a broken copy of the RTL in the build
folder:

=============================================== ======= ==============================================
Break                                           Case    Failure
=============================================== ======= ==============================================
DMA intake without the flush-pending handling   both    FLUSH bits still set after 201 reads
flush fires only once the slot's credits are    part    no progress within 6,000 cycles of the flush
back (the fault before 2eec5bc)                         after 3 beats
the same                                        early   report of tag 0 seen with 0 MPDUs, not 3
status snapshot loaded in a core reset          pulse   3 of 20 points, for example ``MALFORMED``
(before 518a49d)                                        reads 0 at ``clk_reg`` edge 4, not 6
=============================================== ======= ==============================================

Results
-------

``make bench-depth-12`` and ``make bench-depth-24``: 12 of 12 runs pass at
each depth. ``make bench`` (sign-off's bench on two jobs, beside detailed
routing)::

    PASS  bench        16 of 16 items passed, 771 s

Its coverage and mutants were stopped to leave memory to the router, and
ran in release-5's ``signoff run`` instead, on the same bench: coverage
98.7% of lines and 97.8% of branches, mutants 30 of 30 and 20 of 20.

================ ====================== ======================
Run              Before                 Now
================ ====================== ======================
``error_queue``  5,658 cycles, 7.1 us   9,830 cycles, 12.3 us
``reset_core``   16,046 cycles, 20.1 us 20,510 cycles, 25.6 us
================ ====================== ======================

The other runs and every stated figure are unchanged.

What is not covered
-------------------

* A flush reaches the core about six edges after its acknowledge, so the
  pins cannot land one before the pick of a request already taken, and the
  report flag is never tested in that order.
* ``status_pulse_phase`` runs 20 of the 128 points and widths of the status
  period. ``STATUS`` bit 1 is not checked during the pulses, because a reset
  shorter than a ``clk_reg`` cycle may not show in it.
* The rule that a read stays 6 until three cycles after the core leaves
  reset is derived from the stated age of 3 to 19 cycles and from the core
  taking no snapshot in reset. It is not stated in those words.
