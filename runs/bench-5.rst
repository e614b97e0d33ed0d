bench-5: a data length fault before the pick, and the register timings
=======================================================================

This record covers two additions to the bench on the unchanged RTL of commit
08a01c9. The ``error_data`` run now puts a data length fault between a user's
decode and the start of its pick, and the ``registers`` run measures the
crossing and refresh timings of the interface description at the pins. The
bench was built with Verilator 5.046 on one thread at the RTL's FIT_DEPTH of
12, and ``scripts/bench_runs.py`` ran the twelve runs of ``design.json`` on it.

================ ====== ============== ==============
Run              Result Wall time (s)  Simulated (us)
================ ====== ============== ==============
workload         pass   2.96           19
reset_core       pass   0.73           4
reset_reg        pass   2.24           12
error_queue      pass   0.85           5
error_data       pass   3.60           22
txop             pass   2.64           17
refit            pass   2.93           13
burst            pass   1.45           9
malformed        pass   2.29           11
registers        pass   3.03           17
random, seed 1   pass   0.83           5
random, seed 2   pass   0.73           5
================ ====== ============== ==============

Before the additions ``error_data`` simulated 17 us in 2.9 s and
``registers`` 6 us in 1.0 s. Every run stays well inside the 40 s limit and
the bench's 30 us watchdog.
The workload's figures are those of bench-4 (22.54 octets a cycle, interval
13, latency 36, worst 40).

Fault between the decode and the pick
-------------------------------------

The user on slot 5 is the last of an eight-user request whose five beats
cross the port back to back. A short DMA beat (non-last, 8 bytes) for slot 5
is taken one edge later in each round, and the slot enters its error state
two edges after that. With P the edge at which the port took the fifth beat:

::

  [14163] tag 249: field of slot 5 taken at edge 14131, short beat at 14130, error state from 14132, phy_len_error 1, 0 MPDUs
  [14719] tag 251: field of slot 5 taken at edge 14687, short beat at 14687, error state from 14689, phy_len_error 1, 0 MPDUs
  [15295] tag 253: field of slot 5 taken at edge 15263, short beat at 15264, error state from 15266, phy_len_error 1, 0 MPDUs
  [15871] tag 255: field of slot 5 taken at edge 15839, short beat at 15841, error state from 15843, phy_len_error 1, 0 MPDUs
  [16447] tag 1: field of slot 5 taken at edge 16415, short beat at 16418, error state from 16420, phy_len_error 0, 3 MPDUs
  late data length fault, slot 5 as the last of eight users with its field taken at edge P and decoded at P+1: error state from P+1 to P+4 flags the report with an empty pick, from P+5 (pick start) the report stands

In the first four rounds the bench also checks that the PSDU is EOF padding
throughout, that ``ERROR`` reads the slot's bit and its data length bit, that
``ERROR_COUNT`` rose by one, and that a request sent next on the slot is
flagged and empty while its descriptor is discarded. The bench fails when the
pick's start is not at P+5, where pass 1, taking one user a cycle, puts the
eighth user. The pins cannot tell an error state that begins at the decode
from one that begins earlier, so a probe build with references into
``request_intake`` was made once. It is not part of the bench, which must
also run on the netlists. It showed the field decoded at P+1 with its error
bit clear in every round, and the user issued to pass 1 at P+5 with the data
length cause set in the first four rounds and clear in the fifth.

Register timings
----------------

::

  register domain: a SCRATCH write is read back by the next access, acknowledged 3 clk_reg cycles later
  status age: 40 reads of MALFORMED show the core 3.45 to 18.70 clk_reg cycles before their acknowledge, stated 3 to 19
  status reads: acknowledged 4 to 19 clk_reg edges after their transfer started, stated from the fourth edge
  status transfer starts: at clk_reg edge 18 + 16n after rst_reg_n rose for n from 77 to 89, 0 starts elsewhere, stated 18 and every 16th
  configuration transfer: 10 FLUSH writes start 1 to 7 clk_reg cycles after their acknowledging edge, stated at most 7
  configuration transfer: 10 of 10 land at the third clk_core edge after the start, 1.55 to 7.55 clk_reg cycles after the acknowledge
  CONFIG write, transfer started at once: headers taken up to 7 clk_core cycles after the acknowledge used the old value, from 8 the new, stated either value up to eight clk_reg cycles (32)
  CONFIG write, transfer waiting for the next transfer: headers taken up to 31 clk_core cycles after the acknowledge used the old value, from 32 the new, stated either value up to eight clk_reg cycles (32)
  register reset: STATUS bit 0 reads 0 up to edge 5 and 1 from edge 6, stated 1 at the sixth edge
  register reset: REQUEST_COUNT reads 0 up to edge 21 and the core's value from edge 22, stated from the 22nd edge
  STATUS bit 1: the old reset state up to clk_reg edge 2 and the new one from edge 3 when the core enters reset, 2 and 3 when it leaves, stated two edges late
  core release: mac_req_ready rises 4.00 to 4.75 clk_reg cycles after the core leaves reset, stated about five

Every timing lies within its stated bound, and the start delay of seven
cycles and the first status values at edge 22 are met exactly. The figures
went into the interface description, section "Registers", and the release
time of ``mac_req_ready`` into its "Resets" section, where it read about five
cycles. The clocks of the bench keep one phase to each other, so the
fractions of a cycle are those of that phase. The core release was placed at
each of the four core edges in a ``clk_reg`` cycle.

Checks failing on bad input
---------------------------

Bench copies in the build folder, with expected values or bounds edited,
were built and run once, with ``+verilator+error+limit+1000`` so that a run
goes on past its first failure. The first copy had 16 edits, and every
edited check but two failed:

* ``error_data``: the first fault at P+5 (the report was not flagged), the
  pick's start expected at P+4, the next request expected unflagged, and
  ``ERROR`` expected with the queue cause;
* ``registers``: the age bound 3.5 to 18.5, the first read from the fifth
  edge, the start grid 17 + 16n, the landing at the second core edge,
  ``STATUS`` bit 0 from edge 5, the first status values from edge 21,
  ``STATUS`` bit 1 from edge 2, the readback value off by one, and ``FLUSH``
  expected to read 0 at the access after a write.

The edit of the start delay to at most 6 was hidden behind the landing edit,
whose failure skips the delay, and a header bound of one core cycle after
each ``CONFIG`` write met no header in that copy, which had no ``CONFIG``
rounds yet. The second copy carried both edits again, with the rounds. Both
failed ("started 7 clk_reg cycles later", and "mpdu_count expected 1 seen 3"
for a header that used the old value before the write had landed), and the
run stopped on the header that no configuration explained. A third copy carried only an
explicit header limit of four core cycles in the ``CONFIG`` rounds, and it
failed on the ten headers taken 5 to 7 and 25 to 31 core cycles after their
write that used the old value.

``make bench-depths`` then ran the same bench on one thread at FIT_DEPTH 16
and 24: 12 of 12 runs pass at each depth (19.6 s and 20.0 s for all twelve).

``signoff run --only design,bench,coverage,mutants -j 1`` on commit bc1b75b
then passed: 16 of 16 bench items, 99.23% of lines and 98.23% of branches
covered (bench-4: 99.2% and 98.1%), and 30 of 30 mutants and 20 of 20
control mutants caught. It took 19 minutes for the bench and coverage and
37 for the mutants on one thread.

Not run here: the bench on the netlists.
