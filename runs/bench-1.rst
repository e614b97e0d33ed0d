bench-1: report latency while the lanes back up
===============================================

The bench was run on the RTL of commit c71dbb8 in two versions. In the
version of commit 7dfb095 the MAC model held back a request while its lanes
had a backlog, and every run but ``burst`` passed. The later version keeps a
header every 16 cycles in the second phase of ``workload`` and lets the
block's credits do the throttling, which is what the specification promises.

================================ ================= =================
Figure or run                    bench of 7dfb095  current bench
================================ ================= =================
``lane_bytes_per_cycle``         19.47             not printed
``request_interval_cycles``      13                13
``report_latency_cycles``        36                not printed
``workload``                     pass              fail, tag 56
``random +seed=2``               not in the list   fail, tag 14
``burst``                        fail (111 / 88)   fail (111 / 96)
other nine runs                  pass              pass
================================ ================= =================

The bench's own line for the first failure::

    BENCH FAIL tag 56 latency 707 cycles from its header (cycle 1373) to its last report beat, limit 40

Tag 56 is a four-user PPDU at T = 5 whose users follow PSDUs of 1.1 to
2.6 KB on the same lanes. No slot or lane owed eight PSDUs when its header
was taken, so the admission check let it in. Its picks then waited: committed
MPDU lengths stay at the head of the fit window until the packer's subframe
list (32 entries) has room for them, and a pick waits while they take up the
window. The lists were full of lengths for PSDUs still queued behind the
stalled lanes. The credits bound PSDUs, not MPDU lengths.

A trial that let pass 2 start without waiting for the pushes (not kept) left
the figure at 707 cycles, which confirmed that the stall is in pass 1. The fix
is to count free subframe-list entries in the admission check, so that a
header is taken only while each slot's list has room for the picks of every
request ahead of it, or to keep the lengths of committed picks out of the
window.

The ``burst`` run measures the refill limit. After eight picks of 8 from full
windows, the 64 refills start only when those picks commit, and the next
request's last user waits for all of them. Refilling the window that pass 1
waits on first (commit c71dbb8) brought its report from 136 to 111 cycles
after the header, still above the bench's allowance of 96.
