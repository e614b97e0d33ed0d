Ports and registers
===================

This is what the block shows at its pins. Every port is registered inside the
block, so each input is sampled at the rising edge of its clock and each
output changes only just after a rising edge. Bit 0 is the least significant
bit of every field, and bytes travel little endian (byte 0 of a 64-bit word is
bits 7:0).

Clocks, resets and test
-----------------------

============== ===== ======================================================
Port           Dir   Description
============== ===== ======================================================
``clk_core``   in    Core clock, 800 MHz (1.25 ns)
``rst_core_n`` in    Core reset, active low, asserted asynchronously
``clk_reg``    in    Register port clock, 200 MHz, asynchronous to the core
``rst_reg_n``  in    Register reset, active low, asserted asynchronously
``scan_en``    in    Scan shift enable; 0 in functional operation
``test_mode``  in    Bypasses the reset synchronizers for scan; 0 in use
``scan_in``    in    ``[79:0]`` scan chain inputs
``scan_out``   out   ``[79:0]`` scan chain outputs
============== ===== ======================================================

Both resets are released synchronously inside the block, two ``clk_core``
(or ``clk_reg``) edges after the pin rises. The first transfer that the block
accepts after a release is described under `Resets`_.

There are 80 scan chains. Chains 0 to 78 hold the ``clk_core`` flops and
chain 79 the ``clk_reg`` flops, and ``scan_in[n]`` and ``scan_out[n]`` are
the ends of chain n. The chains are stitched by the flow, so the RTL ties
``scan_out`` to 0 and only the netlist shifts. The flow lists each chain's
flops in shift order with its length and whether it inverts.

The fit window depth FIT_DEPTH, a parameter of the RTL, is 12 in the
hardened block.

MAC request port (``mac_req_``)
-------------------------------

================== ===== ==================================================
Port               Dir   Description
================== ===== ==================================================
``mac_req_valid``  in    A beat is offered on ``mac_req_data``
``mac_req_ready``  out   The block takes the offered beat at this edge
``mac_req_data``   in    ``[63:0]`` request or descriptor beat
================== ===== ==================================================

A beat is transferred at a rising edge of ``clk_core`` where both
``mac_req_valid`` and ``mac_req_ready`` are 1. The beat kind is in bits 63:62.

=========== ======= ==========================================================
Bits 63:62  Kind    Content
=========== ======= ==========================================================
``2'b00``   DESC    One MPDU descriptor for one user slot
``2'b01``   HEAD    Request header, carrying the first user field
``2'b10``   USERS   Two more user fields of the request in progress
``2'b11``   --      Reserved; the beat is dropped and counted as malformed
=========== ======= ==========================================================

Request header (HEAD):

========= ================ =================================================
Bits      Field            Meaning
========= ================ =================================================
61:54     ``tag``          PPDU tag, returned on every report beat
53:51     ``user_count``   Number of users less one (1 to 8 users)
50:42     ``txop_symbols`` TXOP limit as a count of data symbols (2 to 511)
41:24     reserved         Must be zero; ignored
23:0      user field 0     First user of the PPDU
========= ================ =================================================

Each USERS beat that follows carries user fields 2n-1 in bits 23:0 and 2n in
bits 47:24 (n = 1, 2, 3, 4), so a request of U users takes
1 + ceil((U - 1) / 2) beats, and eight users take five. Bits 61:48 are
ignored. When the last USERS beat carries one user, bits 47:24 are ignored.
The beats of one request must follow each other without any other beat
between them. A HEAD or DESC beat that arrives while USERS beats are still
due ends the request in progress as malformed and is then taken as itself. A
reserved beat in that place also ends the request as malformed and is then
dropped. A USERS beat outside a request is dropped as malformed.

User field (24 bits):

====== ============= ========================================================
Bits   Field         Meaning
====== ============= ========================================================
2:0    ``slot``      User slot 0 to 7 (descriptor queue, ring and packer)
5:3    ``lane``      PHY user lane that carries this user's PSDU
9:6    ``ru``        RU or MRU size code, see the specification
13:10  ``mcs``       EHT-MCS 0 to 13
15:14  ``nss``       Number of spatial streams less one (1 to 4 streams)
16     ``ldpc``      Must be 1; the block implements LDPC coding only
19:17  ``ampdu_exp`` A-MPDU length limit of 2^(13+ampdu_exp) - 1 octets
23:20  reserved      Ignored
====== ============= ========================================================

A request is malformed, dropped whole and counted when ``txop_symbols`` is 0 or 1,
when an ``mcs`` is above 13, when ``ldpc`` is 0, or when two of its users name
the same slot or the same lane. A dropped request gives no report and moves
no descriptor.

Descriptor (DESC):

======= =============== ======================================================
Bits    Field           Meaning
======= =============== ======================================================
61:35   reserved        Ignored
34:32   ``slot``        User slot whose queue takes the descriptor
31:14   flags           Ignored; the block keeps only the MPDU length
13:0    ``mpdu_length`` MPDU length in octets, 1 to 16,383
======= =============== ======================================================

Each slot queues up to 32 descriptors whose pick has not committed yet. A
descriptor sent to a full queue, or one with ``mpdu_length`` of 0, is
discarded and puts the slot into its error state (see the specification).
A pick commits in pass 1, before the first report beat of its PPDU, so a MAC
that counts a descriptor's place as free only once that report beat has
been seen never overflows a queue. A descriptor sent earlier can meet the
commit that frees its place, and `Where requests meet`_ gives the outcome.
While a slot is in its error state, every descriptor sent to it is discarded.
The port never holds a beat back because of the slot it names.

``mac_req_ready`` is 0 while the core is in reset and while the request
decoder's input buffer is full. Because it is registered, it can fall one edge
after the buffer fills, and the block keeps room for that beat. Once a header
has been taken, nothing else holds the port until the USERS beats that the
header announces have been taken. At a request boundary, where no USERS beat
is due, ``mac_req_ready`` is also 0 while the configuration sent after a reset
release has not yet landed in the core, while a slot flush is pending, while
some slot or lane is short of credits, and while some slot's subframe list is
short of room. The specification gives the credit and list rules under
"Admission and credits".

MAC DMA port (``mac_dma_``)
---------------------------

================== ===== ==================================================
Port               Dir   Description
================== ===== ==================================================
``mac_dma_valid``  in    A data beat is offered
``mac_dma_ready``  out   ``[7:0]`` bit u: staging ring u takes a beat
``mac_dma_user``   in    ``[2:0]`` slot whose ring the beat is for
``mac_dma_data``   in    ``[127:0]`` MPDU bytes, byte 0 in bits 7:0
``mac_dma_bytes``  in    ``[3:0]`` valid bytes in the beat modulo 16 (0 means 16)
``mac_dma_last``   in    The beat holds the last byte of its MPDU
================== ===== ==================================================

A beat is transferred at a rising edge of ``clk_core`` where
``mac_dma_valid`` is 1 and ``mac_dma_ready[mac_dma_user]`` is 1. Every MPDU
starts on a fresh beat. Every beat except the last of an MPDU must carry 16
bytes (``mac_dma_bytes`` of 0). A last beat carries the rest, with unused
bytes in the high end. The MAC sends the MPDUs of a slot in the order of its
descriptors, and each MPDU's data must end where its descriptor's length says
(the beat marked last is beat ceil(mpdu_length / 16) of the MPDU). If it does
not, the slot enters its error state when the packer reaches that MPDU. A
non-last beat with ``mac_dma_bytes`` other than 0 also puts the slot into its
error state at once.

``mac_dma_ready[u]`` is 0 while the core is in reset, while the ring and its
fill buffer are full, and while a flush of slot u is in progress. It is
registered, so it can fall one edge after the fill buffer fills, and the
block keeps room for the beat taken at that edge. Beats for a slot in its
error state are taken and discarded. The MAC need not hold a beat that is
not taken. At every edge the beat on the port is taken when the ready bit of
its slot is 1, so the MAC may offer another slot's beat in the next cycle.
The beats of one slot must still arrive in order.

PHY user lanes (``phy_lane_``)
------------------------------

================== ===== ==================================================
Port               Dir   Description
================== ===== ==================================================
``phy_lane_valid`` out   ``[7:0]`` lane n offers a beat
``phy_lane_ready`` in    ``[7:0]`` the PHY takes lane n's beat at this edge
``phy_lane_data``  out   ``[511:0]`` lane n in bits 64n+63:64n
``phy_lane_last``  out   ``[7:0]`` the beat ends lane n's PSDU
================== ===== ==================================================

Lane n transfers a beat at a rising edge where ``phy_lane_valid[n]`` and
``phy_lane_ready[n]`` are both 1. A lane carries whole PSDUs one after
another, in the order of the requests that assigned them. Each beat carries
eight PSDU bytes in order. The beat marked last carries
((psdu_length - 1) mod 8) + 1 bytes in its low end and zeros above. A PSDU of
length 0 has no beat at all. A lane
never waits for ready before raising valid, and once valid is raised the beat
and its data hold until it is taken. ``phy_lane_ready`` drives only the load
enables of each lane's output and skid registers, so no input reaches deeper
logic in the same cycle.

Apart from waiting for the MAC's DMA data, a lane can pause inside a PSDU
(``phy_lane_valid`` low before its last beat) only when the MPDU lengths of
its subframes arrive too slowly. The descriptor SRAM returns two lengths a
cycle for all slots together, and at least one a cycle while descriptors
arrive on every cycle. A lane that bursts at 8 octets
a cycle needs 8 / S lengths a cycle for subframes of S octets, so n lanes
bursting at once can pause only for subframes shorter than 4n octets (8n
while descriptors arrive on every cycle), for example shorter than 32 octets
on all eight lanes. One slot gets at least four lengths in five cycles, so a
lane on its own pauses only for subframes of 8 octets (MPDUs of 1 to 4
octets). ``phy_lane_valid`` is 0 while the core is
in reset. The lanes are independent: a stalled lane never stops another.

Length report (``phy_len_``)
----------------------------

There is no ready. The PHY takes every beat on which ``phy_len_valid`` is 1.

======================= ===== ===============================================
Port                    Dir   Description
======================= ===== ===============================================
``phy_len_valid``       out   One report beat, for one user of one PPDU
``phy_len_tag``         out   ``[7:0]`` tag of the request
``phy_len_last``        out   Last user of that PPDU
``phy_len_slot``        out   ``[2:0]`` user slot
``phy_len_lane``        out   ``[2:0]`` lane that carries the PSDU
``phy_len_psdu_length`` out   ``[23:0]`` PSDU length in octets
``phy_len_eof_pad``     out   ``[23:0]`` EOF padding in octets (PSDU length less A-MPDU length)
``phy_len_mpdu_count``  out   ``[4:0]`` MPDUs that the PSDU carries
``phy_len_error``       out   The slot is in its error state; the PSDU is all EOF padding
``phy_len_nsym``        out   ``[8:0]`` common N_SYM,init of the PPDU
``phy_len_ainit``       out   ``[2:0]`` common a,init of the PPDU (1 to 4)
======================= ===== ===============================================

A PPDU of U users gives U beats, in the order of the user fields in the
request, on consecutive cycles. PPDUs are reported in the order in which their
headers were accepted, and the first beat of a PPDU can follow the last beat of
the one before it in the next cycle. ``phy_len_valid`` is 0 while the core is in reset.
Every field other than ``phy_len_valid`` is undefined between beats, except
that ``phy_len_last`` and ``phy_len_error`` are 0 from a reset until the first
beat.

Register port (``reg_``)
------------------------

================== ===== ==================================================
Port               Dir   Description
================== ===== ==================================================
``reg_req``        in    Access request, held until ``reg_ack`` is 1
``reg_write``      in    1 for a write, 0 for a read
``reg_addr``       in    ``[15:0]`` byte address; bits 1:0 are ignored
``reg_wdata``      in    ``[31:0]`` write data
``reg_ack``        out   The access is done; read data is valid while it is 1
``reg_rdata``      out   ``[31:0]`` read data
================== ===== ==================================================

The port is synchronous to ``clk_reg`` and uses a four-phase handshake. The
host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable. The block raises ``reg_ack`` at the second rising edge at which it
samples ``reg_req`` as 1, and holds it while ``reg_req`` stays 1. A write
takes effect at that same edge, and read data is taken from the register at
that edge. The host then lowers ``reg_req``, and the block lowers
``reg_ack`` at the next edge. A new request may start once ``reg_ack`` is
seen low. ``reg_ack`` is 0 while the register domain is in reset. Every
address is acknowledged. Unlisted addresses read as 0 and ignore writes.
``reg_rdata`` keeps the data of the last read during a write, and is 0 after
a register reset until the first read.

Registers
---------

======= ================= ==== ============ =====================================================
Address Name              Kind Reset        Content
======= ================= ==== ============ =====================================================
0x0000  ``ID``            RO   0x4147_0001  Block identity and revision
0x0004  ``CONFIG``        RW   0x0000_0100  [4:0] ``max_mpdus``, [8] ``single_eof``
0x0008  ``FLUSH``         RW1S 0            [7:0] write 1 to flush slot u; reads 1 until done
0x000C  ``ERROR``         RO   0            [7:0] slot in error state, [15:8] cause queue,
                                            [23:16] cause data length
0x0010  ``ERROR_COUNT``   RO   0            [15:0] slot errors entered (saturating)
0x0014  ``REQUEST_COUNT`` RO   0            [31:0] requests decoded whole and found good (wrapping)
0x0018  ``MALFORMED``     RO   0            [15:0] dropped beats and malformed requests (saturating)
0x001C  ``SCRATCH``       RW   0            [31:0] no effect on the block
0x0020  ``STATUS``        RO   --           [0] configuration landed in the core,
                                            [1] core out of reset
======= ================= ==== ============ =====================================================

Bits that the table does not list read 0 and ignore writes, and writes to
RO registers are ignored.

``max_mpdus`` caps the MPDUs of each pick; 0, or a value above FIT_DEPTH,
means FIT_DEPTH. ``single_eof`` sets the EOF bit in the delimiter of an
A-MPDU that carries exactly one MPDU (an S-MPDU). ``CONFIG`` takes effect in
the core at the next request header, never inside a PPDU.

Writing 0 to a ``FLUSH`` bit has no effect. Writing 1 to a bit that already
reads 1 asks for another flush of the slot. If the core has not yet carried
out the flush asked for before, the two are merged and the slot is flushed
once. If it has, the slot is flushed a second time. Either way the slot is
emptied at least once after the later write has reached the core, and the bit
reads 1 until then. The pins cannot tell the two cases apart, because
``FLUSH`` reads 1 and ``mac_req_ready`` stays 0 at request boundaries in both,
so the procedure under `Where requests meet`_ does not change.

A cause bit of ``ERROR`` is set by a fault of its kind and cleared only by
the slot's flush, like the error bit, and both cause bits of a slot can read
1. Descriptors and DMA beats that arrive for a slot in its error state are
discarded unchecked, so they set no cause bit. The packer still checks the
data that it took before the error state began, for the MPDUs of users decoded
before it. A data length fault found there sets the data length bit even
though the slot is already in its error state. For example, when the MAC sends
slot 0 a descriptor of 100 octets and DMA data that ends after two beats, then
a one-user request on slot 0 followed at once by a descriptor of length 0,
``ERROR`` reads 0x0001_0101 and ``ERROR_COUNT`` reads 1. ``ERROR_COUNT``
counts entries into the error state, not faults.

``REQUEST_COUNT`` counts the requests that will be reported, once all their
user fields have been decoded. ``MALFORMED`` counts dropped beats and dropped
requests separately. It adds 1 for every beat that is dropped (a reserved
beat, or a USERS beat outside a request) and 1 for every request dropped as
malformed. A request is counted once, when it ends, however many of its fields
are bad. It ends with its last user field, or early with the HEAD, DESC or
reserved beat that cuts it short. One beat therefore adds 0, 1 or 2:

======================================================= ===================
Beat taken at the port                                  ``MALFORMED``
======================================================= ===================
Reserved beat, or USERS beat, outside a request         +1
Last beat of a malformed request (a one-user HEAD, or   +1
the last USERS beat)
DESC beat that cuts a request short                     +1
HEAD beat that cuts a request short                     +1, or +2 when it
                                                        is itself a
                                                        malformed one-user
                                                        request
Reserved beat that cuts a request short                 +2
Any other beat                                          0
======================================================= ===================

A DESC beat that cuts a request short is still queued, and a HEAD beat that
cuts one short starts its own request.

The RO counters, ``ERROR`` and the pending part of ``FLUSH`` are copies of
core state, refreshed by a status transfer about every 16 ``clk_reg``
cycles, so a read can lag the core by that much. Every register of one read
comes from one transfer, but two reads can come from different transfers.
After a core reset they read 0 once the first transfer lands. A flush that
is pending when the core is reset is either dropped or carried out after the
release, and either way the slot comes back empty.

``STATUS`` bit 1 is the core's reset state seen through a two-flop
synchronizer that the register reset does not clear. It lags the core by two
``clk_reg`` edges and is right from the first access after a register reset.
Bit 0 reads 0 from a reset of either domain until the configuration sent after
the release has landed in the core.

A read after a register reset alone, with the core running, returns:

======================== =======================================================
Register                 Value read
======================== =======================================================
``ID``                   0x4147_0001
``CONFIG``               0x0000_0100, the reset value
``FLUSH``                0 until the first status transfer after the release has
                         landed, then 1 for every slot whose flush is still
                         pending in the core
``SCRATCH``              0
``STATUS``               0x0000_0002 until the resent configuration has landed,
                         then 0x0000_0003
``ERROR`` and counters   0 until the first status transfer after the release has
                         landed, then the core's values
======================== =======================================================

The first status transfer after a register reset lands at a fixed point. A
read acknowledged at the 22nd rising edge of ``clk_reg`` after ``rst_reg_n``
rises, or later, returns the core's values, and a read acknowledged earlier
returns 0 from ``FLUSH``, ``ERROR`` and the counters. No status bit marks this
point, because ``STATUS`` bit 0 rises long before it (a read acknowledged at
the sixth edge already sees it). Software must therefore wait for that edge,
22 ``clk_reg`` cycles after raising ``rst_reg_n``, before it trusts a read of
``FLUSH``, ``ERROR`` or the counters.

A ``FLUSH`` write waits in the register domain for the next configuration
transfer, which starts at most seven ``clk_reg`` cycles after the write takes
effect. A register reset drops a flush that has not been sent yet, so a
``FLUSH`` write can be lost when ``rst_reg_n`` falls within seven cycles of
the edge that acknowledged it. Software that resets the register domain must
write the bits of its outstanding flushes again after the release. This is
harmless when the first write did reach the core, as described above.

Where requests meet
-------------------

================================================ ============================================================
Case                                             Outcome
================================================ ============================================================
Descriptor write against push read (SRAM)        The write wins, and the read waits one cycle. Pass 1 never
                                                 waits for the SRAM, only the subframe lists do.
DMA write against packer read on a ring          The packer's read wins while its prefetch buffer has room.
                                                 The write waits in the fill buffer, and ``mac_dma_ready[u]``
                                                 falls when the fill buffer is full.
Cut-through against ring data                    Beats pass straight to the packer only while the ring holds
                                                 no unread data. Otherwise they are written to the ring, so
                                                 the byte order of a slot is always the DMA order.
Register write against the configuration         A write during a transfer is sent by the next transfer. The
transfer                                         core applies whole transfers only, never half of one.
Two users of one request on one slot or lane     The request is malformed and dropped.
Descriptor against a commit on a full queue      The queue's full flag is registered, so a place that a
                                                 commit frees can be taken from the cycle after the commit.
                                                 A descriptor that reaches the queue in the cycle of the
                                                 commit is refused as on a full queue, and the slot enters
                                                 its error state. The commit cannot be seen at the pins, and
                                                 its distance from the port depends on the users ahead of it,
                                                 so the pins decide the outcome only after the first report
                                                 beat of the PPDU. From then on the ``phy_len_mpdu_count``
                                                 places that the pick freed are open to descriptors.
A slot flush against traffic on that slot        At request boundaries ``mac_req_ready`` is 0 while a flush
                                                 is pending. The flush waits until no PPDU uses the slot,
                                                 then empties its queue, window, ring and packer in one cycle
                                                 and clears its error state. Descriptors and DMA beats are
                                                 then taken again. The MAC stops sending the slot's
                                                 descriptors and DMA beats before it writes ``FLUSH`` and
                                                 starts again only once the bit reads 0, with new
                                                 descriptors and each MPDU from its first beat. A beat that
                                                 arrives after the flush is taken as new data, so an MPDU
                                                 whose DMA straddles the flush puts the slot back into its
                                                 error state.
Core reset against traffic                       See `Resets`_.
================================================ ============================================================

Resets
------

================================= ==========================================================================
Event                             Outcome
================================= ==========================================================================
``rst_core_n`` falls              ``mac_req_ready``, ``mac_dma_ready``, ``phy_lane_valid`` and
                                  ``phy_len_valid`` fall at once, without waiting for an edge, so no
                                  transfer completes on any core port. Queues, windows, rings, packers,
                                  reports and counters are cleared, and PPDUs in flight are lost.
``rst_core_n`` rises              Two edges later the core leaves reset. The register domain sees this and
                                  sends the whole configuration again. ``mac_req_ready`` rises once it has
                                  landed. ``mac_dma_ready`` rises at the first edge after the core leaves
                                  reset. The register port works throughout.
``rst_reg_n`` falls               ``reg_ack`` falls at once. Registers return to their reset values, and a
                                  flush not yet sent to the core is lost. The core keeps its configuration
                                  and keeps working.
``rst_reg_n`` rises               The register domain sends the reset configuration to the core, and
                                  ``mac_req_ready`` is 0 from the next request boundary until it has landed.
                                  The core's traffic in flight is not disturbed. An access may start in the
                                  first ``clk_reg`` cycle after the release, and `Registers`_ gives what it
                                  reads.
================================= ==========================================================================
