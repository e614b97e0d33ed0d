bench-2: request port stalls, deep queues and five more review cases
=====================================================================

This record covers the bench of commit bbde6cf and later, run with
Verilator on the RTL of commit ab0299d (before) and of the commit that adds
this record (after). Each run was built and run on its own as signoff
builds it; the full ``signoff run --only lock,design,bench,coverage,mutants``
is given at the end.

==================================== ===================== ==================
Run or figure                        RTL of ab0299d        after
==================================== ===================== ==================
``workload``                         fail, latency 707     pass
``lane_bytes_per_cycle``             not printed           22.54
``request_interval_cycles``          13                    13
``report_latency_cycles``            not printed           36
credit edge (``workload``)           USERS beats held 400+ held 0, latency 36
``reset_reg``                        fail, latency 53      pass, latency 37
``random +seed=2``                   fail, latency 90      pass
``burst``, deep sustained phase      fail, 27-cycle        pass, 16-cycle
                                     headers, latency 77   headers, 36
``refit``, lane map change           pass, overlap 267     pass, overlap 267
``error_data``, short MPDU data      pass                  pass
``malformed``, late descriptor       pass                  pass
``make deep-burst``                  fail, latency 142     fail, latency 93
==================================== ===================== ==================

The 707-cycle miss of bench-1 was not caused by the subframe list, as that
record supposed. With the list check disabled and only the request-port fix
in, ``workload`` passes with the same figures. The cause was the header
admission: it also held the USERS beats of a request whose header had been
taken, so a request that took the last credits waited halfway until a lane
drained. The port now admits whole requests and applies its conditions at
request boundaries only. The same rule fixed the register-reset case, where
the resent configuration held the last three beats of a request for 16
cycles. Random seed 2 then showed slot credits coming back when the packer
finished rather than when the PHY took the last beat; the crossbar now
reports PSDUs taken per slot. The list check stays, because a directed case
that fills a list with picks of 12 reported after 303 cycles without it (28
with it).

A request whose last users picked 12 entries reported after 42 cycles: pass 2
waited until every committed length had been pushed to the packer, one a
cycle. The packer waits for its lengths anyway, so that wait and the marks
that carried it are gone (36 cycles).

With queues deeper than the windows, each descriptor cost a write and later a
refill read of the single-port descriptor SRAM, 22 accesses for the eleven
descriptors of an interval. The SRAM now holds two lengths a word, written
together, and each slot fetches its next word ahead of its window. The deep
sustained phase then keeps 16-cycle headers. The burst after picks of 12 from
eight full queues still needs 96 entries back and reports after 93 cycles, so
it stays listed in ``signoff/pending`` and runs as ``make deep-burst``,
outside the twelve runs: a failing phase stops its run and would hide every
phase after it.

A scratch test outside the repository ran random deep-queue traffic with a
queue fault and a flush while the MAC model went on sending the slot's DMA
data. In 6 of 16 seeds, before and after the SRAM change, the slot's lane
later carried EOF padding where MPDU data was due. The MAC model there kept
sending an MPDU across the flush, which the interface now forbids; the case
was not analysed further and no bench run covers a flush under traffic on
the same slot.

``signoff run --only lock,design,bench,coverage,mutants`` on commit 90113bc
passed lock, design, bench (16 of 16) and coverage, and failed mutants: 20 of
30 caught over all modules, against 26, and the control draw passed. New
bench phases at the ports then caught eight of the ten survivors, and the run
on the bench of commit c91a05c gave 28 of 30 and 20 of 20. One survivor left,
a refill-source condition in the descriptor queue, needs a state that cannot
occur; the other, a lost reset in the core-up synchronizer, only starts the
configuration resend earlier, which the specification leaves open. The same
work found report latencies of 41 to 43 cycles when user fields arrive faster
than pass 1 takes them, and a first ``STATUS`` read after a register-only
reset that shows the core as down; neither is fixed or covered by a check. The twelve runs take 3.4 seconds
of simulation together.
