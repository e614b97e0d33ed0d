Design review
=============

The architecture was reviewed before any RTL was written, by engineers who
had only the requirements and the plan. Each finding below came with a case
that fails on the plan as it then stood. The plan was fixed, and each finding
is held by a test or a run. Bench runs are named by their ``+test=`` argument,
and model tests by their function in the model's test file.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Pass 2 refit a window that pass 1 had already shifted. A user with
       running sums 1,004, 1,308 and 2,512 picks 2. After the shift the refit
       at a PSDU length of 1,900 saw 1,204 and 1,708 and gave 192 octets of
       EOF padding instead of 592. A pick cut by the A-MPDU limit could also
       grow at the refit, and the packer had no PSDU length at commit.
     - high
     - A commit record for each user (k, S(k), S(k+1) with the A-MPDU limit
       folded in, N_DBPS, N_DBPS,short). Pass 2 works from the record and an
       assertion checks S(k) <= PSDU length < S(k+1). Subframe lengths go to
       the packer at commit, the PSDU length after pass 2, in order.
     - bench ``refit`` (back-to-back PPDUs where users leave entries behind, one
       user cut by its A-MPDU limit under a longer common length); the refit
       assertion in every run; model test of the finding's numbers.
   * - 2
     - Single-port rings carried every byte twice, so a lane sustained 4
       octets a cycle. Two users gave 8 octets a cycle, four users on 484,
       484, 242 and 242 tones gave 12.
     - high
     - Cut-through from the fill buffer to the packer's prefetch buffer while
       the ring holds no unread data. The ring only absorbs backlog.
     - bench ``workload``: ``lane_bytes_per_cycle`` over two-user PPDUs and
       users of unequal rates.
   * - 3
     - The LDPC extra symbol segment took a PPDU past the TXOP limit. Cut at
       (170, 4), a 26-tone MCS 0 user needs the segment and the PPDU gets 171
       symbols.
     - high
     - TXOP capacity and the cut common point at the limit with a factor of
       3. The report carries N_SYM,init and a,init, and the PHY's encoder
       adds the segment, which ends no later than (limit, 4).
     - bench ``txop`` (the 26-tone MCS 0 case at T = 170); model test
       that the common point never exceeds (T, 3).
   * - 4
     - A discarded 33rd descriptor, or MPDU data longer than its descriptor,
       put a ring out of step for good, and every later MPDU of the slot was
       sent from the wrong place under a valid delimiter.
     - high
     - Slot error state with empty, flagged picks, sticky error bit and
       counter until a slot flush. One end-of-MPDU marker for every 128-bit
       ring beat, checked on every beat read.
     - bench ``error_queue`` (33rd descriptor in mid-traffic, flush and normal
       traffic after) and ``error_data`` (an MPDU 16 octets longer than its
       descriptor, a short non-last beat).
   * - 5
     - An eight-user request (nine beats) and one descriptor per user (eight)
       needed 17 beats in 16 cycles, and each descriptor used the single SRAM
       port twice. A request that emptied every window left the next
       request's windows short.
     - high
     - Requests packed two users a beat (five beats for eight users). Each
       descriptor is written to the SRAM once and copied straight into the
       window when there is room. Pass 1 waits for a settled window. The
       remaining refill limit is stated in the specification.
     - bench ``workload`` (``request_interval_cycles``); bench ``burst`` (from
       full queues, interval printed).
   * - 6
     - Latency counted from the last request beat hid the request's own
       beats. From the header the plan's own figures gave 41 cycles.
     - medium
     - Latency counts from the first request beat to the last report beat.
       Pass 1 starts on each user as its field arrives.
     - latency assertion on every PPDU of every run; ``report_latency_cycles``
       from ``workload``.
   * - 7
     - The report could not be matched to its PPDU. Two two-user PPDUs cut at
       the same limit looked like one four-user PPDU.
     - medium
     - Every report beat carries the PPDU tag, a last-user flag and the
       common N_SYM,init and a,init.
     - bench ``workload`` and ``refit`` (three PPDUs in flight, beats matched by
       tag).
   * - 8
     - Port flops with a synchronous reset still showed ready or valid at the
       first edge after reset asserted, so a beat was taken and lost.
     - medium
     - Port ready and valid outputs and ``reg_ack`` are gated by the
       asynchronously asserted reset of their domain.
     - bench ``reset_core`` and ``reset_reg`` (reset asserted between edges
       with valid and ready high on every port).
   * - 9
     - A core reset alone returned the core's configuration to defaults
       while the registers read back programmed values. A register reset alone
       did the reverse.
     - medium
     - On release of either reset the register domain sends the whole
       configuration again, and the core holds ``mac_req_ready`` low until it
       lands.
     - bench ``reset_core`` and ``reset_reg`` (non-default configuration, a
       request in the first cycle after the reset ends).
   * - 10
     - Area and floorplan did not add up. 19,000 scan flops alone take
       6,900 um2, the macro inputs need about 3,200 hold buffers, and four
       macros were wider than a third of a 200 um core.
     - medium
     - Outline derived from scan flop area and hold buffers, ring banks in a
       middle band. Recomputed from the first synthesis.
     - first placement's utilization and the floorplan check script.

Second review
-------------

A second review read the plan and the requirements again and worked five
more cases through them. Each case below held for the plan. The bench phase
named in the last column shows it, and was run on the design before and
after the fix. Figures are cycles from the first request beat to the last
report beat unless stated.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Deep queues. While a queue is longer than its window, every
       descriptor costs one SRAM write and later one refill read, so eleven
       descriptors in a 16-cycle interval need 22 accesses. With queues kept
       14 deep the headers fell to one every 27 cycles and a report took 77.
       After picks of 12 from eight full queues, the next request also waits
       for 96 refills and reported after 142. Separately, a request whose
       last users picked 12 reported after 42, because pass 2 waited until
       every committed length had been pushed to the packer.
     - high
     - Pass 2 no longer waits for the pushes; the packer waits for its lengths
       instead (42 became 36). The SRAM keeps two lengths a word, written
       together, and each slot fetches its next word ahead of its window, so
       a descriptor costs about one access and the windows take up to two
       entries a cycle (sustained: 16-cycle headers, 36 cycles). The burst
       fell from 142 to 93 cycles and is still open: meeting 40 there needs
       the queue's lengths in flip-flops behind each window, about 2,300
       flops, with the SRAM then off the refill path.
     - bench ``burst`` (sustained phase); bench ``workload`` (deep burst
       phase), which is listed in ``signoff/pending``.
   * - 12
     - A request stalled halfway. Beats after the header waited while the
       configuration resent after a register reset had not landed, while a
       flush was pending, and while credits were short, although the request
       already held its credits. After a register reset the USERS beats were
       held 16 cycles and the report took 53. With the lanes stalled and room
       for one more request, its USERS beats waited until a lane drained
       (over 400 cycles).
     - high
     - The port admits whole requests: once a header is taken, its USERS
       beats need only buffer room, and the admission conditions apply at
       request boundaries (37 and 36 after the fix).
     - bench ``reset_reg`` (release after two of five beats, with and without
       a programmed configuration); bench ``workload`` (credit edge).
   * - 13
     - A new lane map could put two packers on one lane, or, read the other
       way, hold every lane until the whole previous PPDU had finished.
     - medium
     - None needed. The crossbar keeps an order queue for each lane and for
       each slot, and a packer feeds a lane only while each is at the head of
       the other's queue, so a lane takes whole PSDUs in request order and a
       free lane starts at once (267 cycles of overlap in the case).
     - bench ``refit`` (lane map change).
   * - 14
     - An MPDU whose data ends early after its PSDU was reported could leave
       the lane short, block the shared DMA port, or leave old lengths in the
       packer after the flush.
     - high
     - None needed. The packer finishes the PSDU with EOF padding, the slot's
       DMA beats are taken and dropped, and the flush empties the subframe
       list with the queue, window and ring.
     - bench ``error_data`` (three MPDUs of 1,500 octets, the first ending at
       1,000; partner slot on the DMA port; flush and new lengths).
   * - 15
     - A descriptor sent right after a request could join that PPDU or not,
       depending on pass 1 timing.
     - medium
     - None needed. Each user carries its slot's queue tail from the decode
       of its field, which follows the port order, so a pick sees only
       descriptors taken before its header.
     - bench ``malformed`` (descriptor right after the request for the last
       user's slot, the first user's slot, and while pass 1 is held).

Found in verification
---------------------

Two more faults came up while the bench was extended for surviving mutants.
Each has a bench check that failed on the frozen RTL and passes on the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - User fields that come faster than pass 1 takes them. An eight-user
       header right after a request that used one of its slots reported after
       41 cycles, two eight-user requests with no gap after 43 or 44, and a
       run of single-user requests one a cycle after up to 45. A pick waited
       six cycles for the commit of its slot's previous pick, the equalizer's
       queues of 12 users and 4 PPDUs filled, and pass 2 left a cycle between
       PPDUs.
     - high
     - A pick whose window already holds every entry its request may see
       enters two cycles behind the previous pick of its slot and starts from
       that pick's sum. The equalizer keeps 16 users and 8 PPDUs, and pass 2
       starts the next PPDU without a gap (40 at most, single-user runs 22).
       With queues deeper than a window the early start cannot apply, and two
       back-to-back eight-user requests still report after up to 47; this is
       listed as open with the deep burst.
     - bench ``burst`` (field-burst phase); bench ``workload`` (deep pair
       phase), listed in ``signoff/pending``.
   * - 17
     - The first ``STATUS`` read after a register reset alone showed the core
       as down, because the core-up synchronizer was cleared by the register
       reset.
     - low
     - The synchronizer is kept out of the register reset. It samples the
       core reset during every power-on reset, so it still starts known.
     - bench ``reset_reg`` (a ``STATUS`` read held across the release).

Review of the deep-queue change
-------------------------------

The change that moves every queued descriptor into flip-flops, to meet the
latency limit on deep queues (findings 11 and 16), was reviewed the same way,
from the requirements, the specification and the changed plan alone. Cycle
figures are counted as in the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A pick that enters two cycles behind its slot's previous pick waited
       for that pick's refill. Two eight-user requests with no gap on full
       queues, picks of 12 in reversed slot order, reported the second after
       45 cycles (46 at FIT_DEPTH 16, 44 at 24), and rotations by two and
       three slots after 41.
     - high
     - Each window compares 2 x FIT_DEPTH entries (all 32 from FIT_DEPTH 16
       on), so a pick two cycles behind its slot's previous pick finds its
       own entries beside that pick's, and the early start needs only a
       window that holds both. A hold of the next header at the request
       boundary was tried first. It also holds the descriptors at the port,
       because the port cannot tell a beat's kind before it takes it, and
       queues kept 14 deep then took headers 27 cycles apart instead of 16.
     - bench ``held_pair`` (same, reversed and rotated by two and three on
       full queues, latency at most 40), run at FIT_DEPTH 12, 16 and 24
       (``make bench-depths``); the deep pair phase of bench ``workload``.
   * - 19
     - A commit moved the window head while the slot's next pick was in
       stage 1. A pick searched from the live head with a skip count taken
       against the old one, and got k = 0 instead of 1.
     - high
     - Each pick carries the head that its fit vector was taken against into
       stage 2, and the skip count is taken afresh in every cycle of stage 1.
       An assertion at each commit checks that S(k) is the sum of the k-th
       entry from the head.
     - the commit assertion in every run; the deep pair phase of bench
       ``workload`` (reversed and rotated); bench ``held_pair``.
   * - 20
     - Pushes from the shared SRAM port gave one slot 0.4 lengths a cycle, so
       two users of 12-octet MPDUs reached 12.8 octets a cycle, and eight
       bursting lanes of 16-octet MPDUs ran dry inside their second PSDU.
     - medium
     - A two-word push buffer for each slot with two reads in flight, and
       reads go first to the slots whose list and buffer hold fewer than four
       lengths, round robin within each class. The interface description
       states when a lane can pause inside a PSDU.
     - bench ``short_mpdu`` (``lane_bytes_per_cycle`` at least 16); the lane
       pause watch in ``held_pair`` and ``short_mpdu``.
   * - 21
     - Placed utilization rises from 56% to about 58.5% in the fixed core.
     - medium
     - None. The outline was fixed at RTL freeze and stays. Placed in the
       frozen core, the change reaches 61.5%, above the review's figure,
       because each window now compares 2 x FIT_DEPTH entries (finding 18).
     - floorplan check (utilization window 52% to 66%); the placement run of
       the change.
   * - 22
     - A flush could meet a push read at the same edge. A word read before
       the flush reached the cleared push buffer afterwards, and two old
       lengths went to the restarted slot.
     - medium
     - The flush wins. In its cycle the slot's push choice and buffer load
       are blocked, and every read carries the slot's flush epoch, so a word
       from before the flush is dropped.
     - bench ``flush_push`` (read chosen two cycles, one cycle and no cycle
       before the flush, then new descriptors and a PPDU on the slot).
