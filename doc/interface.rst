Ports and registers
===================

This is what the block shows at its pins. Every input of the MAC, PHY and
register ports is sampled at a rising edge of its clock and every output
comes from a register, so each output changes only just after a rising edge.
The one exception is the reset gating of the handshake outputs, described
under `Resets`_. Bit 0 is the least significant bit of every field, and bytes
travel little endian (byte 0 of a 64-bit word is bits 7:0). Each port name
carries the prefix of its interface (``mac_req_``, ``mac_dma_``,
``phy_lane_``, ``phy_len_`` or ``reg_``), and only the clocks, resets, scan
and test pins go without one.

In the port tables, Clock names the clock whose rising edge samples an input
or launches an output. Reset gives an output's value while its domain is in
reset. "0 at once" means that the output falls as soon as the reset pin falls,
without waiting for an edge, "0" means that it is cleared at the first edge of
its clock in reset, and "none" means that it keeps what it held and is unknown
after power-on. The inputs of the MAC, PHY and register ports are ignored
while their domain is in reset, so they need no particular value then.

Clocks, resets and test
-----------------------

================== === ===== ============ ===== ============================================
Port               Dir Width Clock        Reset Description
================== === ===== ============ ===== ============================================
``clk_core``       in  1                        Core clock, 800 MHz (1.25 ns)
``rst_core_n``     in  1     async              Core reset, active low
``clk_reg``        in  1                        Register port clock, 200 MHz (5.0 ns),
                                                asynchronous to ``clk_core``
``rst_reg_n``      in  1     async              Register reset, active low
``scan_en``        in  1     ``clk_core``       Scan shift enable, 0 in functional operation
``test_mode``      in  1     ``clk_core``       Bypasses the reset synchronizers, 0 in
                                                functional operation
``scan_in[78:0]``  in  79    ``clk_core``       Inputs of scan chains 0 to 78
``scan_in[79]``    in  1     ``clk_reg``        Input of scan chain 79
``scan_out[78:0]`` out 79    ``clk_core`` none  Outputs of scan chains 0 to 78
``scan_out[79]``   out 1     ``clk_reg``  none  Output of scan chain 79
================== === ===== ============ ===== ============================================

Both resets are asserted asynchronously and released synchronously inside the
block, two ``clk_core`` (or ``clk_reg``) edges after the pin rises, so even a
short pulse resets its domain for at least two edges. Behind the
synchronizers the registers use synchronous resets, so each clock must run
while its reset is low and for the release. The two domains can be reset
alone and in either order. A core release also needs ``clk_reg``, because
``mac_req_ready`` waits for the configuration that the register domain sends
after it. What each edge of a reset does at the ports is given under
`Resets`_.

There are 80 scan chains. Chains 0 to 78 hold the ``clk_core`` flops and
chain 79 the ``clk_reg`` flops, and ``scan_in[n]`` and ``scan_out[n]`` are
the ends of chain n, timed to that chain's clock. A chain holds at most 400
flops and inverts when it holds an odd number of them, because the kit's scan
flop has only an inverted output. The SRAM macros and the four flops of the
two reset synchronizers are on no chain. The chains are stitched by the
flow, so the RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread, and
only the netlist shifts. The flow lists each chain's flops in shift order
with its length and whether it inverts. In the netlist ``scan_out[n]``
follows the last flop of chain n in every mode, so a checker must ignore it
outside test.

============ ============= =========== ==================================================
Mode         ``test_mode`` ``scan_en`` Behaviour
============ ============= =========== ==================================================
Functional   0             0           Both held at 0 throughout, and ``scan_in`` is
                                       ignored.
Shift        1             1           Both clocks at 10 ns. Every clock gate is held
                                       open and each chain shifts one flop per edge of
                                       its clock. The reset pins change only while
                                       the clocks are stopped.
Capture      1             0           The flops load their functional inputs. The
                                       reset pins reach the registers directly, without
                                       the two-edge release.
============ ============= =========== ==================================================

The fit window depth FIT_DEPTH, a parameter of the RTL, is 12 in the
hardened block.

MAC request port (``mac_req_``)
-------------------------------

================= === ===== ============ ========= =============================================
Port              Dir Width Clock        Reset     Description
================= === ===== ============ ========= =============================================
``mac_req_valid`` in  1     ``clk_core``           A beat is offered on ``mac_req_data``
``mac_req_ready`` out 1     ``clk_core`` 0 at once The block takes the offered beat at this edge
``mac_req_data``  in  64    ``clk_core``           Request or descriptor beat
================= === ===== ============ ========= =============================================

A beat is transferred at a rising edge of ``clk_core`` where both
``mac_req_valid`` and ``mac_req_ready`` are 1, and beats are decoded in the
order in which they are taken. ``mac_req_ready`` is a register output, so it
never depends on ``mac_req_valid`` or ``mac_req_data`` in the same cycle. A
beat that is not taken is not seen, so the MAC may lower ``mac_req_valid`` or
change the data while ``mac_req_ready`` is 0, and the data need only be valid
at the edge that takes it. The beat kind is in bits 63:62.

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
61:54     ``tag``          PPDU tag, returned on every report beat. The block
                           does not interpret it, so tags need not be unique.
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
decoder's four-beat input buffer is full. It falls at the edge that fills the
buffer, so every beat taken while it is 1 has room. Once a header
has been taken, nothing else holds the port until the USERS beats that the
header announces have been taken. At a request boundary, where no USERS beat
is due, ``mac_req_ready`` is also 0 while the configuration sent after a reset
release has not yet landed in the core, while a slot flush is pending, while
some slot or lane is short of credits, while some slot's subframe list is
short of room, and while the users already taken would leave an eight-user
request too little time in the latency bound. The specification gives the
credit, list and backlog rules under "Admission and credits".

MAC DMA port (``mac_dma_``)
---------------------------

================= === ===== ============ ========= ==============================================
Port              Dir Width Clock        Reset     Description
================= === ===== ============ ========= ==============================================
``mac_dma_valid`` in  1     ``clk_core``           A data beat is offered
``mac_dma_ready`` out 8     ``clk_core`` 0 at once Bit u: staging ring u takes a beat
``mac_dma_user``  in  3     ``clk_core``           Slot whose ring the beat is for
``mac_dma_data``  in  128   ``clk_core``           MPDU bytes, byte 0 in bits 7:0
``mac_dma_bytes`` in  4     ``clk_core``           Valid bytes in the beat modulo 16 (0 means 16)
``mac_dma_last``  in  1     ``clk_core``           The beat holds the last byte of its MPDU
================= === ===== ============ ========= ==============================================

A beat is transferred at a rising edge of ``clk_core`` where
``mac_dma_valid`` is 1 and ``mac_dma_ready[mac_dma_user]`` is 1. Every MPDU
starts on a fresh beat. Every beat except the last of an MPDU must carry 16
bytes (``mac_dma_bytes`` of 0). A last beat carries the rest, with unused
bytes in the high end. The MAC sends the MPDUs of a slot in the order of its
descriptors, and each MPDU's data must end where its descriptor's length says
(the beat marked last is beat ceil(mpdu_length / 16) of the MPDU). If it does
not, the slot enters its error state when the packer reaches that MPDU. A
non-last beat with ``mac_dma_bytes`` other than 0 is discarded and puts the
slot into its error state at once, two edges after it is taken. Both faults
set the data length cause bit of ``ERROR``.

``mac_dma_ready[u]`` is 0 while the core is in reset, while slot u's fill
buffer is full (unless the slot is in its error state or has a flush
pending), and for two edges while a flush of slot u empties it. The fill buffer
fills when the ring is full, and it can also fill for a while when the ring
has room, for example while the packer's reads take the ring's single port
(see `Where requests meet`_). It is a register output, so it never depends on
the other DMA inputs in the same cycle. It can fall one edge after the fill buffer fills, and the block keeps
room for the beat taken at that edge. Beats for a slot in its error state
or with a flush pending are taken and discarded. The MAC need not hold a
beat that is not taken, and ``mac_dma_user``, ``mac_dma_data``,
``mac_dma_bytes`` and ``mac_dma_last`` need only be valid at an edge where ``mac_dma_valid`` is 1. At every edge
the beat on the port is taken when the ready bit of its slot is 1, so the MAC
may offer another slot's beat in the next cycle. The beats of one slot must
still arrive in order.

The packer takes each MPDU's length from its descriptor, and the
``mac_dma_bytes`` of a last beat is not checked against it. A last beat must
still carry ((mpdu_length - 1) mod 16) + 1 bytes. When it gives 1 to 8 bytes
where the descriptor needs 9 to 16, bytes 8 to 15 of that beat are undefined
in the PSDU, and no fault is raised.

The DMA data of a slot does not wait for its descriptors. The MAC may send an
MPDU's beats before or after the descriptor and the request that carry it,
and the slot's fill buffer, ring and prefetch buffer hold them. The packer
reads them only for MPDUs of committed picks, so ``mac_dma_ready[u]`` can
stay 0 while slot u has no committed pick to serve, or while the PHY holds
back the lane that serves it. A MAC that waits for a DMA beat to be taken before it
sends the descriptors and requests of that slot can therefore stop the slot
for good. No bound on how long ``mac_dma_ready[u]`` stays 0 is given.

PHY user lanes (``phy_lane_``)
------------------------------

================== === ===== ============ ========= ===============================================
Port               Dir Width Clock        Reset     Description
================== === ===== ============ ========= ===============================================
``phy_lane_valid`` out 8     ``clk_core`` 0 at once Bit n: lane n offers a beat
``phy_lane_ready`` in  8     ``clk_core``           Bit n: the PHY takes lane n's beat at this edge
``phy_lane_data``  out 512   ``clk_core`` none      Lane n in bits 64n+63:64n
``phy_lane_last``  out 8     ``clk_core`` 0         Bit n: the beat ends lane n's PSDU
================== === ===== ============ ========= ===============================================

Lane n transfers a beat at a rising edge where ``phy_lane_valid[n]`` and
``phy_lane_ready[n]`` are both 1. Lane n carries exactly the PSDUs whose
report beats name it (``phy_len_lane`` of n), whole and in report order, and
``phy_lane_valid`` rises for the first beat of a PSDU no earlier than two
cycles after its report beat.
Each beat carries eight PSDU bytes in order, so a PSDU takes
ceil(psdu_length / 8) beats. The beat marked last carries
((psdu_length - 1) mod 8) + 1 bytes in its low end and zeros above. A PSDU of
length 0 has no beat at all. ``phy_lane_data`` and ``phy_lane_last`` of a
lane are meaningful only while its valid bit is 1.

A lane never waits for ready before raising valid. Once ``phy_lane_valid[n]``
is 1, it stays 1 with lane n's data and last bit unchanged until the edge at
which ``phy_lane_ready[n]`` is 1, and it falls without a transfer only when
the core reset asserts. The PHY may hold a ready bit at 1 or change it in any
cycle. ``phy_lane_ready`` reaches only registers (the lane's output and skid
registers and the counts of PSDUs taken), so it has no path to an output in
the same cycle.

Apart from waiting for DMA data taken at most 4 cycles before, a lane
can pause inside a PSDU (``phy_lane_valid`` low before its last beat) only
when the MPDU lengths of its subframes arrive too slowly. The descriptor SRAM returns two lengths a
cycle for all slots together, and at least one a cycle while descriptors
arrive on every cycle. A lane that bursts at 8 octets a cycle needs 8 / S
lengths a cycle for subframes of S octets, so n lanes bursting at once can
pause only for subframes shorter than 4n octets (8n while descriptors arrive
on every cycle), for example shorter than 32 octets on all eight lanes. One
slot gets at least four lengths in five cycles, so a lane on its own pauses
only for subframes of 8 octets (MPDUs of 1 to 4 octets). A stalled lane
stops another only for a slot whose earlier PSDU waits on the stalled lane.

Length report (``phy_len_``)
----------------------------

There is no ready. The PHY takes every beat on which ``phy_len_valid`` is 1.

======================= === ===== ============ ========= ============================================
Port                    Dir Width Clock        Reset     Description
======================= === ===== ============ ========= ============================================
``phy_len_valid``       out 1     ``clk_core`` 0 at once One report beat, for one user of one PPDU
``phy_len_tag``         out 8     ``clk_core`` see text  Tag of the request
``phy_len_last``        out 1     ``clk_core`` 0         Last user of that PPDU
``phy_len_slot``        out 3     ``clk_core`` see text  User slot
``phy_len_lane``        out 3     ``clk_core`` see text  Lane that carries the PSDU
``phy_len_psdu_length`` out 24    ``clk_core`` see text  PSDU length in octets
``phy_len_eof_pad``     out 24    ``clk_core`` see text  EOF padding in octets (PSDU length less
                                                         A-MPDU length)
``phy_len_mpdu_count``  out 5     ``clk_core`` see text  MPDUs that the PSDU carries (k, 0 to
                                                         FIT_DEPTH)
``phy_len_error``       out 1     ``clk_core`` 0         The slot was in its error state when the
                                                         user field was decoded, or found a data
                                                         length fault before the user's pick
                                                         started, and the PSDU is all EOF padding
``phy_len_nsym``        out 9     ``clk_core`` see text  N of the PPDU's common point (N, a), which
                                                         is ``txop_symbols`` when the TXOP limit cut
                                                         a pick
``phy_len_ainit``       out 3     ``clk_core`` see text  a of the common point (1 to 4), which is 3
                                                         when the TXOP limit cut a pick
======================= === ===== ============ ========= ============================================

Every cycle in which ``phy_len_valid`` is 1 is one beat. A PPDU of U users
gives U beats, in the order of the user fields in the request, on consecutive
cycles. PPDUs are reported in the order in which their headers were accepted,
and the first beat of a PPDU can follow the last beat of the one before it in
the next cycle. Between beats every other field holds the values of the last
beat. From a reset until the first beat ``phy_len_last`` and
``phy_len_error`` are 0. The other fields keep what they held (unknown after
power-on), except that a core reset can change them once.

The values follow the length equations of the specification.
``phy_len_nsym`` and ``phy_len_ainit`` are the same on every beat of a PPDU,
``phy_len_psdu_length`` is the user's PSDU length at that common point, and
``phy_len_eof_pad`` is that length less the A-MPDU length S(k). A beat with
``phy_len_error`` at 1 has ``phy_len_mpdu_count`` of 0, and its lane carries
EOF padding from the first octet. A beat with ``phy_len_error`` at 0 can
still be finished with EOF padding on its lane, when a data length fault is
found in its data or its slot enters the error state before all of its data
has been taken, or when a flush of its slot is pending (see `Where requests
meet`_ and "Error state and slot flush" in the specification).

Latency
-------

The report of a PPDU has a bound in time. When the header of a request is
taken at a request boundary at edge h, the last report beat of its PPDU is
sampled at an edge no later than h + 40 of ``clk_core``. The cycles that a
header waits at the port with ``mac_req_ready`` at 0 are not counted, and
each cycle in which the MAC holds back a USERS beat that is due is added to
the bound. The bound holds for every FIT_DEPTH from 12 to 24, on queues of
any depth and while the lanes are stalled, because a header taken at a
boundary already holds the credits and subframe-list room that its request
needs. A header taken without the admission check, because it cuts a request
short, has no bound.

For example, an eight-user request on its own is reported 36 cycles after
its header, and one whose header comes right after the last beat of another
eight-user request within 40. Single-user requests sent one a cycle over the
eight slots are reported 22 cycles after their headers.

The lane data of a PSDU has no upper bound in time, because it waits for the
MAC's DMA data and for ``phy_lane_ready``. The throughput targets (at least
16 PSDU octets a cycle over all lanes, and headers at most 16 cycles apart)
are defined on the workload of "Rates and latency" in the specification, with
MAC and PHY never stalling, and hold only for traffic of that kind. A single
slot carries at most 8 octets a cycle.

Register port (``reg_``)
------------------------

============= === ===== =========== ========= ===========================================
Port          Dir Width Clock       Reset     Description
============= === ===== =========== ========= ===========================================
``reg_req``   in  1     ``clk_reg``           Access request, held until ``reg_ack`` is 1
``reg_write`` in  1     ``clk_reg``           1 for a write, 0 for a read
``reg_addr``  in  16    ``clk_reg``           Byte address, bits 1:0 ignored
``reg_wdata`` in  32    ``clk_reg``           Write data
``reg_ack``   out 1     ``clk_reg`` 0 at once The access is done, and read data is valid
``reg_rdata`` out 32    ``clk_reg`` 0         Read data
============= === ===== =========== ========= ===========================================

The port is synchronous to ``clk_reg`` and uses a four-phase handshake:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all four until it sees ``reg_ack`` at 1.
   The block samples the access at the first edge at which ``reg_req`` is 1.
2. The block raises ``reg_ack`` at the next edge, the second at which it
   samples ``reg_req`` as 1. A write takes effect at that edge, and a read
   loads ``reg_rdata`` at that edge with the value that the register held
   just before it.
3. The host lowers ``reg_req``. The block holds ``reg_ack`` at 1 until the
   first edge that samples ``reg_req`` as 0, and lowers it there.
4. The host may raise ``reg_req`` again once it sees ``reg_ack`` at 0.

An access therefore takes at least three ``clk_reg`` cycles. A host must not
lower ``reg_req`` before ``reg_ack`` rises. If it does so after one edge, the
access still takes effect at the next edge but is never acknowledged.
``reg_ack`` is 0 while the register domain is in reset. Every address is
acknowledged. Unlisted addresses read as 0 and ignore writes. ``reg_rdata``
keeps the data of the last read during a write, and is 0 after a register
reset until the first read.

Registers
---------

======= ================= ===== =============== ====== =========== ========================================
Address Register          Bits  Field           Access Reset       Meaning
======= ================= ===== =============== ====== =========== ========================================
0x0000  ``ID``            31:0                  RO     0x4147_0001 Block identity and revision
0x0004  ``CONFIG``        4:0   ``max_mpdus``   RW     0           Cap on the MPDUs of each pick
                          8     ``single_eof``  RW     1           EOF bit in the delimiter of an S-MPDU
0x0008  ``FLUSH``         7:0   ``flush``       RW1S   0           Bit u: write 1 to flush slot u, reads 1
                                                                   until the flush is done
0x000C  ``ERROR``         7:0   ``slot_error``  RO     0           Bit u: slot u is in its error state
                          15:8  ``cause_queue`` RO     0           Bit 8+u: queue fault on slot u (full
                                                                   queue or length 0)
                          23:16 ``cause_data``  RO     0           Bit 16+u: data length fault on slot u
0x0010  ``ERROR_COUNT``   15:0                  RO     0           Entries into the error state, saturating
0x0014  ``REQUEST_COUNT`` 31:0                  RO     0           Requests decoded whole and found good,
                                                                   wrapping
0x0018  ``MALFORMED``     15:0                  RO     0           Dropped beats and malformed requests,
                                                                   saturating
0x001C  ``SCRATCH``       31:0                  RW     0           No effect on the block
0x0020  ``STATUS``        0     ``landed``      RO     0           Configuration landed in the core
                          1     ``core_up``     RO     none        Core out of reset
======= ================= ===== =============== ====== =========== ========================================

An RW field reads back what was last written. An RO field ignores writes.
The RW1S field of ``FLUSH`` takes a 1 written to a bit as a request and
ignores a 0, and a read shows which requests are still outstanding. Bits that
the table does not list read 0 and ignore writes. The port has no byte
enables, so a write reaches every field of its register. ``CONFIG`` reads
0x0000_0100 after a register reset, and ``STATUS`` bit 1 has no reset value
(see below).

No read has a side effect, so no register clears on read. Only two writes
act beyond their own register. A write to ``CONFIG`` and a write of 1 to a
``FLUSH`` bit are both sent to the core by the next configuration transfer.
The bits of ``ERROR`` are cleared only by the flush of their slot and by a
core reset, and the three counters only by a core reset.

The Reset column gives the value after a register reset. For ``ERROR``, the
counters and the pending part of ``FLUSH`` that is the value of the copy held
in the register domain, and the core's own state shows after the next status
transfer, as described below.

Each register lives either in the register domain or in the core, and a
crossing sits between the two:

==================== ========================== ========================================
Register             Crossing                   Timing
==================== ========================== ========================================
``ID``, ``SCRATCH``, None, held in the register A write is read back by the next
``CONFIG`` read      domain                     access.
``CONFIG`` and       Configuration transfer to  Starts at most seven ``clk_reg`` cycles
``FLUSH`` writes     the core                   after the acknowledging edge while the
                                                core is out of reset, and lands at the
                                                third ``clk_core`` edge after it starts.
                                                A write made during a core reset is sent
                                                by the transfer after the release.
``ERROR``, the       Status transfer from the   Starts at the 18th ``clk_reg`` edge
counters and the     core                       after ``rst_reg_n`` rises and at
pending part of                                 every 16th edge after that, while the
``FLUSH``                                       core is out of reset. Reads acknowledged
                                                from the fourth edge after the start
                                                return its snapshot, which is then 3 to
                                                19 ``clk_reg`` cycles old.
``STATUS``           Two-flop synchronizer for  Follows the core two ``clk_reg`` edges
                     each bit                   late.
==================== ========================== ========================================

The transfers are four-phase handshakes through two-flop synchronizers, and
the figures above assume that every synchronizer resolves at its first edge,
as it does in simulation. In silicon each crossing can take one edge more.
Each bundle (the configuration and flush bits, or the status snapshot)
therefore stays as it is from the start of its transfer until the receiving
side has acknowledged it, and a reset of either domain neither clears nor
reloads it. The core takes a configuration only while it sees the register
domain out of reset through a synchronizer, and it takes no status snapshot
while it is itself in reset.

The registers run of the bench measures these timings at the pins (run
bench-5). A MAC that sends a reserved beat in every cycle makes ``MALFORMED``
count in every core cycle, so each read of it tells which core edge took its
snapshot. A ``FLUSH`` write to an empty slot at a request boundary shows its
landing as a one-cycle low pulse of ``mac_req_ready``, one edge after the
flush lands. The bench's clocks keep one phase to each other, so the
fractions of a cycle hold for that phase only.

=========================================== ======================== ==================================
Timing                                      Stated                   Measured
=========================================== ======================== ==================================
Readback in the register domain             next access              next access, 3 cycles later
Configuration transfer, start after the     at most 7 cycles         1 to 7 cycles
acknowledging edge
Configuration transfer, landing             third ``clk_core`` edge  third edge for 10 writes of 10
                                            after the start
Header after a ``CONFIG`` write             either value up to 8     old value up to 7.55 cycles
                                            cycles                   after the acknowledge, new one
                                                                     from 7.80
Status transfer, start                      edge 18, then every 16th edge 18 + 16n for all 40 reads
Status read, acknowledge after the start    from the fourth edge     4 to 19 edges
Status read, age of the core state          3 to 19 cycles           3.45 to 18.70 cycles
``STATUS`` bit 1 after a core reset edge    two edges late           old at edge 2, new from edge 3
``STATUS`` bit 0 after a register reset     1 at the sixth edge      0 up to edge 5, 1 from edge 6
First status values after a register reset  from the 22nd edge       0 up to edge 21, the core's
                                                                     values from edge 22
=========================================== ======================== ==================================

The longest start, seven cycles, is that of a write acknowledged at the edge
where another transfer starts, here that of an earlier ``CONFIG`` write. The
write then waits for the next transfer and lands 7.55 cycles after its
acknowledge, and a header taken at the next core edge already sees it. A
write that starts its transfer at once lands 1.55 cycles after its
acknowledge. Every run of the bench requires a header taken more than eight
cycles after a ``CONFIG`` write to use the new value.

``max_mpdus`` caps the MPDUs of each pick, and 0 or a value above
FIT_DEPTH means FIT_DEPTH. The register reads back the value written.
``single_eof`` sets the EOF bit in the delimiter of an A-MPDU that carries
exactly one MPDU (an S-MPDU). A PPDU uses the configuration that is in the
core at the edge at which its header is taken at the port, so a ``CONFIG``
write never changes a PPDU in progress. A write does not hold the port, and
no pin shows when it lands, so a header taken up to eight ``clk_reg`` cycles
after the write can use either value. Every header taken later uses the new
one. Two writes that both wait for one transfer reach the core as the later
of the two.

Writing 0 to a ``FLUSH`` bit has no effect. Writing 1 to a bit that already
reads 1 asks for another flush of the slot. If the core has not yet carried
out the flush asked for before, the two are merged and the slot is flushed
once. If it has, the slot is flushed a second time. Either way the slot is
emptied at least once after the later write has reached the core, and the bit
reads 1 from the access after the write until a status transfer shows the
flush done. The pins cannot tell the two cases apart, because
``FLUSH`` reads 1 and ``mac_req_ready`` stays 0 at request boundaries in both,
so the procedure under `Where requests meet`_ does not change.

A cause bit of ``ERROR`` is set by a fault of its kind and cleared like the
error bit, and both cause bits of a slot can read 1. Descriptors and DMA beats
that arrive for a slot in its error state are discarded unchecked, so they set
no cause bit. The packer still checks the data that it took before the error
state began, for the MPDUs of users decoded before it. A data length fault
found there sets the data length bit even though the slot is already in its
error state. For example, when the MAC sends slot 0 a descriptor of 100 octets
and DMA data that ends after two beats, then a one-user request on slot 0
followed at once by a descriptor of length 0, ``ERROR`` reads 0x0001_0101 and
``ERROR_COUNT`` reads 1. ``ERROR_COUNT`` counts entries into the error state,
not faults.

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
core state that the status transfer refreshes. All fields of one read come
from one transfer, but two reads can come from different transfers. During a
core reset the copies keep the values of the last transfer before it. The core
takes no snapshot while it is in reset, and a transfer whose snapshot it took
just before the reset can still land in the first cycles of the reset, with
those earlier values. The copies read 0 once the first transfer after the
release lands, and a read acknowledged at the 24th rising edge of ``clk_reg``
after ``rst_core_n`` rises, or later, returns the core's values. A flush that
is pending when the core is reset is either dropped or carried out after the
release, and either way the slot comes back empty.

``STATUS`` bit 1 is the core's reset state seen through a synchronizer that
the register reset does not clear, so it is right from the first access after
a register reset. A core reset shorter than a ``clk_reg`` cycle may not show
in bit 1 at all, while bit 0 falls after every core reset. Bit 0 reads 0 from a reset of either domain until the configuration sent after
the release has landed in the core.

A read after a register reset alone, with the core running, returns:

======================== =======================================================
Register                 Value read
======================== =======================================================
``ID``                   0x4147_0001
``CONFIG``               0x0000_0100, the reset value
``FLUSH``                0 until the first status transfer after the release has
                         landed, except bits written with 1 since the release,
                         which read 1, then 1 for every slot whose flush is
                         still pending in the core
``SCRATCH``              0
``STATUS``               0x0000_0002 until the resent configuration has landed,
                         then 0x0000_0003
``ERROR`` and counters   0 until the first status transfer after the release has
                         landed, then the core's values
======================== =======================================================

The first status transfer after a register reset lands at a fixed point. A
read acknowledged at the 22nd rising edge of ``clk_reg`` after ``rst_reg_n``
rises, or later, returns the core's values, and a read acknowledged earlier
returns 0 from ``ERROR``, the counters and the ``FLUSH`` bits not written
since the release. No status bit marks this
point, because ``STATUS`` bit 0 rises long before it (a read acknowledged at
the sixth edge already sees it). Software must therefore wait for that edge,
22 ``clk_reg`` cycles after raising ``rst_reg_n``, before it trusts a read of
``FLUSH``, ``ERROR`` or the counters.

A ``FLUSH`` write waits in the register domain for the next configuration
transfer. A register reset drops a flush that the core has not taken yet, so a
``FLUSH`` write can be lost when ``rst_reg_n`` falls within seven cycles of
the edge that acknowledged it. A transfer that has started keeps its bundle
through the reset, so the core takes its configuration and flush bits whole
or not at all. Software that resets the register domain must write the bits
of its outstanding flushes again after the release. This is harmless when the
first write did reach the core, as described above.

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
Slot flush against PSDUs still owed by the slot  From the edge at which the flush reaches the core until it
                                                 is done, the slot's DMA beats are taken and discarded, and
                                                 every PSDU of the slot that is reported keeps its reported
                                                 length. It carries the data taken before that edge and EOF
                                                 padding from the first MPDU octet whose data was not taken.
                                                 Delimiters and subframe padding ahead of that octet are sent
                                                 as usual, so a PSDU that got none of its data carries its
                                                 first delimiter and then EOF padding. Every later PSDU of
                                                 the slot is EOF padding from its first octet. ``ERROR``
                                                 does not change.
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
``rst_core_n`` rises              Two edges later the core leaves reset. The reset cleared the core's
                                  landed flag, so the register domain sends the whole configuration again,
                                  also after a reset too short for its synchronizers to see.
                                  ``mac_req_ready`` rises once it has landed, 4 to 4.75 ``clk_reg`` cycles
                                  after the core left reset in the registers run of the bench (run bench-5).
                                  ``mac_dma_ready`` rises at the first edge after the core leaves reset.
                                  The register port works throughout.
``rst_reg_n`` falls               ``reg_ack`` falls at once. Registers return to their reset values, and a
                                  flush that the core has not taken is lost. A configuration transfer in
                                  progress keeps its bundle, so the core takes it whole or not at all. The
                                  core keeps its configuration and keeps working.
``rst_reg_n`` rises               The register domain sends the reset configuration to the core, and
                                  ``mac_req_ready`` is 0 from the next request boundary until it has landed.
                                  The core's traffic in flight is not disturbed. An access may start in the
                                  first ``clk_reg`` cycle after the release, and `Registers`_ gives what it
                                  reads.
================================= ==========================================================================
