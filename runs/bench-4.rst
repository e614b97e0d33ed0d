bench-4: the deep-queue change and the review's cases
=====================================================

This record covers the bench on the RTL of commit 08a01c9, which carries the
deep-queue change (per-slot backlogs and window rings, windows that compare
2 x FIT_DEPTH entries, push buffers fed from the descriptor SRAM), the long
path changes in the request intake, lane crossbar, equalizer and packer, and
80 scan ports. The signed-off figures come from ``signoff run --only
design,bench,coverage,mutants -j 3`` on that commit, and the depth sweep
from ``make bench-depths BENCH_DEPTHS="16 24"``. Before is the RTL of 733cf14
with the same bench (the deep phases folded into ``workload``, every PPDU
held to 40 cycles with no allowance).

================================== ============== ==============
Figure (limit)                     733cf14        08a01c9
================================== ============== ==============
``deep_burst_latency_cycles`` (40) 94, fail       36
``deep_pair_latency_cycles`` (40)  47, fail       40
``held_pair_latency_cycles`` (40)  106, fail      40
``worst_report_latency_cycles``    94             40
(40, workload run)
``burst`` run                      fail (76 to    pass
                                   106 cycles)
``malformed`` run                  fail (41, 63)  pass
``lane_bytes_per_cycle`` (16)      22.54          22.54
short MPDU lane bytes per cycle     16.00          16.00
(16)
``request_interval_cycles`` (16)   13             13
``report_latency_cycles`` (40)     36             36
Runs passing, FIT_DEPTH 12         9 of 12        12 of 12
Runs passing, FIT_DEPTH 16 and 24  9 of 12 each   12 of 12 each
Coverage, lines and branches       98.9%, 97.2%   99.2%, 98.1%
Mutants (all, control)             29/30, 20/20   30/30, 20/20
================================== ============== ==============

The bench figures on 733cf14 were measured with the same bench on the
testbench branch before the RTL was merged. Its coverage and mutant figures
come from route-5's sign-off, with the older bench.

The deep cases and the review's ``held_pair`` all failed for one reason. A
window took back at most two entries a cycle from the single-port descriptor
SRAM, so after a pick of 12 from a full queue the slot's next pick waited for
its refill. Now every queued descriptor of a slot is held in flip-flops as a
running sum, the window refills four entries a cycle from its own backlog,
and a pick two cycles behind its slot's previous pick finds both picks'
entries among the 2 x FIT_DEPTH that it compares. The SRAM holds the exact
MPDU lengths for the packers' push buffers. ``flush_push`` (a flush with a
push read chosen two, one and no cycle before it) and ``short_mpdu`` (two
users of 12-octet MPDUs) pass on both RTLs, because on 733cf14 a flush could
not meet a waiting length and each slot pushed one length a cycle.

The cost is in cells. Synthesis gives 152,648 cells against 132,849 on
733cf14, and the fit windows grow from 24,896 to 36,264 cells by the flow's
unit count. The placed and routed figures are in route-6.

Not run here: the bench on the netlists (gatesim), which the complete
sign-off run covers.
