bench-9: four RTL faults and their tests
=========================================

This record covers four faults of the RTL of commit 08a01c9 and the tests
that now hold them, each placed in an existing run because the bench keeps
to twelve runs. Every new test was run on the old RTL first and failed there.
The mends landed together at commit 2eec5bc, which is the RTL of run
release-4. The bench was built with Verilator 5.046 on two threads and
``scripts/bench_runs.py`` ran the twelve runs of ``design.json``
(``make bench-depth-12`` and ``make bench-depth-24``).

The faults
----------

Report latency at the port. Three eight-user requests sent back to back were
admitted at once, and the third was reported 42 cycles after its header
(47 for sixteen back-to-back requests of eight users). Pass 1 and the report
take one user a cycle while the port brings up to 1.6, and the admission at a
request boundary did not look at the users queued ahead. ``request_intake``
now keeps two countdowns, the edge by which pass 1 and the report of every
taken user are due, and holds ``mac_req_ready`` at a boundary while an
unseen header of eight users on a shared slot could not be reported within
40 cycles. The rule is stated in the specification under "Admission and
credits".

Pass-1 early start. The entry check of ``length_calculator`` kept one bit per
slot for an uncommitted pick, cleared by any commit of the slot. A third pick
could enter while two were uncommitted and skip both in a window that no
longer held its own entries (deep queues at FIT_DEPTH 12), and a pick could
enter behind a pick of a dropped request. The check now looks at every pick
stage from the window stages to the commit and allows the early entry only
while exactly one pick of the slot, of a kept request, is in flight.

Flush of a healthy slot. A flush fires only once every credit of the slot is
back, while the packer of a healthy slot waited for DMA data that the MAC had
stopped as the procedure says, so ``FLUSH`` stayed 1 and the port stayed
closed. ``dma_intake`` now treats a slot with a flush pending as it treats a
slot in its error state: its beats are taken and dropped, and every reported
PSDU is finished at its reported length with EOF padding.

Crossing bundles at a reset. A core reset could reload the status snapshot
from cleared counters while the register domain copied it, and a register
reset cleared the configuration bundle while the core could still capture
it. The status request synchronizer now stays out of the core reset, no
snapshot is loaded during a core reset and the acknowledge holds until the
request falls. The configuration bundle has no reset and loads only when a
transfer starts, and the core takes it only while the register domain is up.

The tests
---------

=================== ============ ================================================================================
Fault               Run          Failing line on the RTL of 08a01c9
=================== ============ ================================================================================
Report latency      burst        ``BENCH FAIL backlog_latency_cycles 46: tag 71 reported 46 cycles after its
                                 first request beat, limit 40``
Early start, deep   burst        ``BENCH FAIL model: report of tag 46 (1 users, T 200, header at cycle 1170)
queues                           does not match: common point expected (3, 2) (largest own point) seen (0, 4)``
                                 (assertions off; with them on, ``commit_check`` fires first)
Early start,        malformed    ``BENCH FAIL model: report of tag 24 (1 users, T 9, header at cycle 905) does
dropped pick                     not match: slot 2 lane 3 mpdu_count expected 0/.../0 seen 3`` (assertions off;
                                 with them on, ``refit_check`` fires first)
Healthy flush       error_queue  ``BENCH FAIL FLUSH bits 0x08 still set after 201 reads``
Status at a core    reset_core   ``BENCH FAIL MALFORMED reads 0x00000000 during a core reset asserted at core
reset                            edge 0 of clk_reg edge 1 of the status period, expected 4 from the last
                                 transfer before it`` (7 of the 64 reset points fail)
Configuration at a  reset_reg    ``Assertion failed in ...u_register_file.bundle_check: bundle changed while the
register reset                   core holds it: sent 0 and 1, taken 3 and 0`` (reset delays 1 to 3 fail)
=================== ============ ================================================================================

The latency test sends three eight-user requests back to back on empty
queues, then sixteen back-to-back requests each of 5, 6, 7 and 8 users on
empty and on full queues, holds every PPDU to 40 cycles from the edge that
took its header, and requires the second eight-user header to be taken at
once. A model check at every boundary header applies the same admission
bound as the block. The early-start tests drive three one-user requests on
one slot over queues of 29 to 32 descriptors with header gaps of 0 and 1
cycle, and the dropped-pick case of a two-user request cut short by a HEAD
beat and by DESC beats. The flush test writes ``FLUSH`` for a slot whose
reported PSDU waits for data that is never sent, expects the first
delimiter and EOF padding octet by octet, ``FLUSH`` back at 0 and a request
on another slot taken and reported, then repeats with the slot's beats sent
while the flush is pending and requires them all taken and none on the lane.
The status test resets the core at each of the 64 core edges of the status
period. The configuration check is an RTL assertion in ``register_file``,
because the bench does not reach inside the design, and the register reset
falls before each of the six ``clk_reg`` edges after a ``CONFIG`` write's
acknowledge.

Results
-------

=================== ====== ============== ============== ==============
Run                 Result Simulated (us) Wall time, 12  Wall time, 24
=================== ====== ============== ============== ==============
workload            pass   18.8           1.84           1.74
reset_core          pass   20.1           2.30           1.90
reset_reg           pass   14.8           2.10           1.55
error_queue         pass   7.1            1.01           0.77
error_data          pass   28.0           3.38           3.31
txop                pass   16.7           1.82           2.06
refit               pass   12.6           1.23           1.65
burst               pass   13.9           1.65           1.89
malformed           pass   13.7           1.93           1.73
registers           pass   16.7           1.96           1.59
random, seed 1      pass   5.0            0.59           0.51
random, seed 2      pass   4.7            0.70           0.44
=================== ====== ============== ============== ==============

Wall times are single passes in seconds at FIT_DEPTH 12 and 24, on a machine
shared with a placement run on eight threads, and add up to 20.5 s and
19.1 s. The workload prints the same figures as before: 13 cycles between
headers, 22.54 octets a cycle, a latency of 36 and a worst of 40 over the
deep-queue pairs. The new ``backlog_latency_cycles`` reads 39, because the
third eight-user header now waits three edges at the port. Single-user
requests sent one a cycle still report in 22 cycles.

``make bench`` (``signoff run --only lock,design,bench,coverage,mutants`` on
four jobs, 26 min) passed every check on 2eec5bc: the bench 16 of 16 items,
99.2% of lines and 98.0% of branches covered, and 30 of 30 and 20 of 20
mutants caught::

    PASS  bench        16 of 16 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 769 s

What was not run or is not covered
----------------------------------

* The admission bound allows one extra pass-1 edge where a user shares its
  slot with the user before it. It does not model a pick that waits for a
  commit or a refill, or the pick after a dropped one, and no test drives
  those against the bound.
* A request whose header was taken before a flush write and that is
  reported after it is also finished with EOF padding. No test covers it,
  nor a flush that cuts a PSDU after part of its data was taken.
* The dropped-pick test's DESC variant fails on the old RTL with k 3, as the
  HEAD variant does, not in the other form that the fault can take (k 0 with
  the EOF padding of k 1).
* A core reset too short for the register domain to see, during a status
  transfer, has no test.
* The bench's model of the flush outcome pads from the first octet whose
  data was not taken, and only the case with no data taken is run.
