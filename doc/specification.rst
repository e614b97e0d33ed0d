A-MPDU aggregation engine
=========================

``ampdu_aggregator`` builds the downlink multi-user A-MPDUs of a Wi-Fi 7
access point. The MAC sends it PPDU requests and MPDU descriptors, and the
block decides how many MPDUs each user of the PPDU carries, reports every
user's PSDU length to the PHY, and then streams each user's A-MPDU onto one of
the PHY's eight user lanes. It is hardened once, flat, in ASAP7 at 800 MHz,
and the SoC places it three times, once for each radio. The ports and
registers are given in the interface description that goes with this
document.

There are exactly eight user slots. Slot u owns descriptor queue u, fit
window u, staging ring u and packer u for the life of the block. A PPDU names
a subset of the slots, and the lane crossbar maps packer u onto the lane that
the PPDU assigns to that user.

Data flow
---------

Requests and descriptors share the 64-bit ``mac_req`` port. A slot queues up
to 32 descriptors that no pick has committed, and every one of them is held in
flip-flops as its running subframe sum, so a pick never waits for the SRAM.
The first 2 x FIT_DEPTH of them (all 32 from FIT_DEPTH 16 on) sit in the
slot's fit window, which has a comparator on each entry, so the window holds
the entries of two picks in a row. The rest wait in the slot's backlog (eight
entries at FIT_DEPTH 12). A new descriptor goes to the backlog, and each slot
moves up to four entries a cycle from its backlog into its window while the
window has room, all slots at once. Where the window holds the whole queue
there is no backlog, and a new descriptor goes straight to the window.

The exact MPDU length goes to the 256x32 descriptor SRAM, which only feeds
the packers' subframe lists. Slot u owns words 32u to 32u+31, a ring of
64 entries, and a word holds two lengths: the even entry in bits 15:0 and the
odd entry in bits 31:16, each with the length in bits 13:0 and zeros above.
A word is written when its odd entry arrives, and until then the even entry
waits in a register of its slot. Committed lengths are read back into a
two-word push buffer of the slot, which hands them to the packer.

For each PPDU the block makes two passes over its users.

1. Pass 1 runs one user per cycle through the shared length pipeline, in the
   order of the user fields, starting on each user as its field arrives and
   its window is settled. The pipeline gives the user's N_DBPS and
   N_DBPS,short, and the PSDU capacity at the TXOP limit with a pre-FEC
   padding factor of 3. The fit window compares every running sum against
   that capacity and against the A-MPDU length limit at once, and picks the
   last entry that fits. The pick is committed at once: the picked
   descriptors leave the window, their lengths are read from the SRAM into
   the packer's subframe list, and the backlog refills the window. The pipeline then gives N_SYM,init and a,init for the
   picked A-MPDU.
2. The duration equalizer takes the largest (N_SYM,init, a,init) over the
   users, or the TXOP limit with a factor of 3 when the limit cut any user's
   pick. Pass 2 gives every user's PSDU length at that common point, and the
   length report sends it to the PHY with the EOF padding.

The MAC's DMA writes the MPDU bytes of slot u into staging ring u (a 256x64
SRAM, 2 KB). While ring u holds no unread data, beats pass straight from the
fill buffer to the packer's prefetch buffer, so the ring only absorbs
backlog. Packer u reads its MPDUs in descriptor order, puts a delimiter in
front of each, pads each subframe to 4 octets and fills to the exact PSDU
length with EOF padding. The crossbar routes the eight 64-bit packer streams
to the PHY lanes. It queues each report's slot on its lane and its lane on its
slot, in report order, and a packer feeds a lane only while each is at the
head of the other's queue. A lane therefore carries whole PSDUs in request
order, and a lane that a new PPDU maps to a free packer starts at once, while
other lanes still carry the previous PPDU.

Units
-----

======================== ====================== ==========================================================
Unit                     Module                 Content
======================== ====================== ==========================================================
Request intake           ``request_intake``     port buffer, beat decode, request checks, user issue, flush sequencing
Descriptor queues        ``descriptor_queue``   accept, queue tails, SRAM wrapper, write combining, push engine and buffers
Fit windows (8)          ``fit_window``         backlog, window entries, refill, comparators, priority pick, commit record
Length pipeline          ``length_calculator``  N_DBPS tables and multiply, capacity, divider, a,init
Equalizer                ``duration_equalizer`` common point, TXOP cut, pass 2 PSDU lengths, refit check
Length report            ``length_report``      report queue and output registers
DMA intake               ``dma_intake``         port registers, routing of beats to the eight rings
Packers (8)              ``packer``             ring, fill buffer, cut-through, markers, prefetch, delimiter, aligner, EOF padding
Crossbar                 ``lane_crossbar``      8x8 by 64-bit mux, lane order queues, output skid buffers
Registers                ``register_file``      register port, configuration and status transfers
======================== ====================== ==========================================================

The wrappers ``sram_256x32`` (``fakeram7_256x32``), ``sram_256x64``
(``fakeram_256x64``, eight of them), ``clock_gate``, ``sync_cell`` and
``reset_sync`` hold every macro, clock gate and synchronizer.

Subframes and the fit
---------------------

An MPDU of L octets takes a subframe of ``4 + 4 * ceil(L / 4)`` octets: the
4-octet delimiter, the MPDU and 0 to 3 pad octets. For the entries of a
window, ``S(j)`` is the sum of the first j subframe lengths, with ``S(0) = 0``.
A pick of k entries is an A-MPDU of ``S(k)`` octets.

The pick k is the largest j for which all of these hold:

* entry j is in the window (j is at most the window's count),
* ``S(j) <= capacity``, the PSDU capacity at the TXOP limit (below),
* ``S(j) <= 2^(13 + ampdu_exp) - 1``, the user's A-MPDU length limit,
* j is at most ``max_mpdus`` (FIT_DEPTH when the register holds 0 or a value
  above FIT_DEPTH).

k can be 0, and the user then gets a PSDU of EOF padding alone. Because the
sums grow with j, the entries that fit are always a run from the first.

A pick sees exactly the descriptors of its slot that were taken at the port
before its request's header, and none that arrive later, even if they reach
the window first. A window is settled when it holds ``min(visible count,
FIT_DEPTH)`` uncommitted entries. Pass 1 waits for a settled window and for
the commit of the slot's previous pick, so a pick never depends on refill
timing. When the previous pick is the slot's only uncommitted one and the
window already holds every entry that the two picks may take together
(``min(visible count, 2 x FIT_DEPTH)`` entries), no refill can change the
pick, and it does not wait for the commit. It enters
two cycles behind the slot's previous pick, starts from the sum that pick has
found and skips its entries. A pick of a request that is dropped cannot hand
over its sum, so the next pick of its slot waits for the commit.

The window is a ring. Committed entries leave it at the commit, when its head
pointer moves past them, and the backlog refills the free places from the
next cycle on. The running sums are kept as absolute sums modulo 2^18 in
4-octet words, written once when the descriptor arrives, so neither a refill
nor a commit changes a stored sum. The threshold of a pick is the committed
sum plus the smaller of the capacity and the A-MPDU limit. Because a commit
can move the head while the slot's next pick is in its stages, each pick
takes its skip count afresh in every cycle of stage 1 and carries the head of
that cycle into stage 2.

The pick was cut by the TXOP limit when entry k+1 is in the window, meets the
A-MPDU limit and the ``max_mpdus`` cap, and only the capacity stops it.

At the commit the window records, for each user of the PPDU, k, ``S(k)``,
``S(k+1)``, N_DBPS and N_DBPS,short. ``S(k+1)`` is taken as unbounded when
entry k+1 is not in the window or would break the A-MPDU limit or the
``max_mpdus`` cap. Pass 2 works from this record alone, because the window has
moved on by then.

Length equations
----------------

The block implements the transmit length equations of an EHT MU PPDU with
LDPC coding, as given in IEEE Std 802.11be-2024, clause "Extremely high
throughput (EHT) PHY specification", subclauses "Pre-FEC padding process" and
"Encoding process for an EHT MU PPDU". There is no STBC (m_STBC = 1), N_tail
is 0 for LDPC and N_service is 16.

Data bits per symbol
~~~~~~~~~~~~~~~~~~~~

For a user with N_SS streams on an RU or MRU of N_SD data subcarriers, at an
MCS of N_BPSCS coded bits per subcarrier and code rate R::

    N_DBPS       = floor(N_SD       * N_BPSCS * N_SS * R)
    N_DBPS,short = floor(N_SD,short * N_BPSCS * N_SS * R)

The floor matters only where the product is not whole (N_SD of 980 at rate
5/6 with 256-QAM, for example). There it follows the standard's rate tables,
which give the whole number of bits.

==== =========== ====== ============ ==== =========== ====== ============
Code RU or MRU   N_SD   N_SD,short   Code RU or MRU   N_SD   N_SD,short
==== =========== ====== ============ ==== =========== ====== ============
0    26          24     6            8    996         980    240
1    52          48     12           9    996+484     1448   360
2    52+26       72     18           10   996+484+242 1682   420
3    106         102    24           11   2x996       1960   492
4    106+26      126    30           12   2x996+484   2428   612
5    242         234    60           13   3x996       2940   732
6    484         468    120          14   3x996+484   3408   852
7    484+242     702    180          15   4x996       3920   984
==== =========== ====== ============ ==== =========== ====== ============

=== ============ ======= ====== === ============ ======= ======
MCS Modulation   N_BPSCS R      MCS Modulation   N_BPSCS R
=== ============ ======= ====== === ============ ======= ======
0   BPSK         1       1/2    7   64-QAM       6       5/6
1   QPSK         2       1/2    8   256-QAM      8       3/4
2   QPSK         2       3/4    9   256-QAM      8       5/6
3   16-QAM       4       1/2    10  1024-QAM     10      3/4
4   16-QAM       4       3/4    11  1024-QAM     10      5/6
5   64-QAM       6       2/3    12  4096-QAM     12      3/4
6   64-QAM       6       3/4    13  4096-QAM     12      5/6
=== ============ ======= ====== === ============ ======= ======

Capacity at the TXOP limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

With T the request's ``txop_symbols``, a user's capacity is the PSDU length
at the point (T, 3)::

    capacity = floor(((T - 1) * N_DBPS + 3 * N_DBPS,short - 16) / 8)

T must be at least 2, because at T = 1 a 26-tone MCS 0 user with one stream
has no room for the service field (its capacity would be negative), so a
request with T below 2 is malformed.

The cap at a factor of 3 leaves room for the LDPC extra symbol segment that
the PHY's encoder may add. With it the PPDU ends no later than the point
(T, 4).

Symbols that a pick needs
~~~~~~~~~~~~~~~~~~~~~~~~~

For a pick of ``S(k)`` octets (APEP_LENGTH in the standard)::

    N_excess    = (8 * S(k) + 16) mod N_DBPS
    N_SYM,init  = ceil((8 * S(k) + 16) / N_DBPS)
    a,init      = 4                                   if N_excess = 0
                = min(ceil(N_excess / N_DBPS,short), 4) otherwise

Common point
~~~~~~~~~~~~

The equalizer orders the points (N_SYM,init, a,init) by N_SYM,init first and
a,init second, and takes the largest over the PPDU's users. When the TXOP
limit cut any user's pick, the common point is (T, 3) instead. Every user's
point is at most (T, 3), because its pick fits its capacity, so the common
point is never beyond (T, 3).

PSDU length
~~~~~~~~~~~

At the common point (N, a) each user's PSDU length is::

    N_DBPS,last = a * N_DBPS,short    if a < 4
                = N_DBPS              if a = 4
    psdu_length = floor(((N - 1) * N_DBPS + N_DBPS,last - 16) / 8)
    eof_pad     = psdu_length - S(k)

A PSDU length of 0 can occur, for a user with k = 0 at a short common point
(RU 26, MCS 0, one stream at (2, 2), for example). Such a PSDU has no beat on
its lane, and the lane goes straight on to its next PSDU.

The refit must find ``S(k) <= psdu_length < S(k+1)``. The lower bound holds
because the common point is at least the user's own, and the upper bound
because the common point is at most (T, 3), where ``S(k+1)`` did not fit.
An assertion checks both in every simulation.

Example: one user, RU 26 (code 0), MCS 0, one stream, T = 170, with 20
queued MPDUs of 100 octets (subframes of 104). N_DBPS is 12 and N_DBPS,short
is 3, so the capacity is floor((169 * 12 + 9 - 16) / 8) = 252 octets. Two
subframes (208) fit and three (312) do not, so k = 2 and the pick was cut by
the TXOP limit. The common point is (170, 3), and the PSDU length is 252 with
44 octets of EOF padding. The point (170, 3) leaves room for the extra
segment; at (170, 4) the PPDU would need a 171st symbol.

Packer byte stream
------------------

The PSDU of a user with k MPDUs is, in order:

1. for each MPDU: its delimiter, the MPDU's octets, and zero octets up to a
   multiple of 4;
2. EOF padding delimiters while 4 or more octets of the PSDU remain;
3. 0 to 3 zero octets up to the PSDU length.

A delimiter is 4 octets. Bits are numbered B0 to B31 from bit 0 of its first
octet.

======= ====================== ================================================
Bits    Field                  Value
======= ====================== ================================================
B0      EOF                    1 in EOF padding delimiters, and in the one
                               delimiter of an A-MPDU with k = 1 when
                               ``single_eof`` is set; 0 otherwise
B1      reserved               0
B2-B3   MPDU length, high bits bits 13:12 of the length
B4-B15  MPDU length            bits 11:0 of the length (0 in EOF padding)
B16-B23 CRC                    CRC-8 of B0 to B15
B24-B31 signature              0x4E
======= ====================== ================================================

The CRC is the one of the HT, VHT and HE delimiters: generator
x^8 + x^2 + x + 1, register preset to all ones, B0 to B15 shifted in from B0,
and the register's ones complement sent with its highest-order bit in B16.
As octets, a zero-length delimiter with EOF 0 is 0x00 0x00 0x14 0x4E, the
value known from HT aggregation, and an EOF padding delimiter is 0x01 0x00
0x79 0x4E. A delimiter for a 100-octet MPDU is 0x40 0x06 0xA4 0x4E.

Each subframe starts on a multiple of 4 octets and each MPDU starts on a fresh
16-octet ring beat, so the packer's aligner only shifts by 0 or 4 octets.

Rates and latency
-----------------

=========================== ================================================== ===========
Figure                      Definition (workload run)                          Target
=========================== ================================================== ===========
``lane_bytes_per_cycle``    PSDU octets taken on all lanes over the cycles of  at least 16
                            the window, MAC and PHY never stalling
``request_interval_cycles`` longest gap between accepted request headers in    at most 16
                            steady state, one descriptor per user per PPDU
``report_latency_cycles``   from the first beat of a request to the last       at most 40
                            report beat of its PPDU, the largest in the run
=========================== ================================================== ===========

A request of eight users takes five beats and one descriptor per user takes
eight more, so a PPDU every 16 cycles leaves three spare beats. Pass 1 takes
one pipeline slot per user, eight in sixteen.

The port can bring two user fields a cycle, while pass 1 and the report take
one, so a request that follows closely on another waits behind it. A pick
starts two cycles after the previous pick of its slot when that pick is the
slot's only uncommitted one (see "Subframes and the fit"), on shallow and deep
queues alike (see "Deep queues" below). The equalizer keeps
the records of 16 users and 8 PPDUs, enough for two PPDUs of eight users or a
run of single-user PPDUs in the divider. Pass 2 starts on the next complete
PPDU in the cycle of the last user of the one before, so the report gives one
user a cycle even for PPDUs of one user. For example, an eight-user request
whose header comes right after the last beat of another eight-user request is
reported at most 40 cycles after its first beat in any order of its slots,
where a request on its own takes 36. Single-user requests that come one a
cycle over the eight slots are each reported 22 cycles after their header.

A single slot takes at most 8 octets a cycle, one lane's worth, so the DMA's
16 octets a cycle need PPDUs of two or more users, with the MAC spreading its
beats over them. Cut-through keeps a streaming lane at 8 octets a cycle
without touching the ring.

Admission and credits
~~~~~~~~~~~~~~~~~~~~~

The port admits whole requests. When a header is taken, the port counts the
USERS beats that it announces (ceil((U - 1) / 2) of them, U from bits 53:51
of the header) and takes them with nothing but buffer room, so a request never
stalls halfway. The admission conditions apply only at a request boundary,
where no USERS beat is due. There a header is taken only while the
configuration has landed in the core, no slot flush is pending, and the
credits and the subframe lists have room for it, as described below. The port
does not know the kind of a beat before it takes it, so a descriptor waits at
a boundary just as a header does.

Every user takes a credit of its slot and one of its lane when its user field
is decoded. It gives both back when the PHY has taken the PSDU's last beat
(for a PSDU of length 0, when the crossbar passes over it), or when its
request is dropped. Each slot and each lane has eight credits, the depth of
the packer's PPDU queue and of the crossbar's order queues. A header is taken
only while every slot and every lane has a free credit for it and for each
request taken ahead of it whose user fields are not all decoded yet.

Credits bound PSDUs but not MPDU lengths, and each packer's subframe list
holds only LIST_DEPTH = 32 of them. When the list is full, committed lengths
wait in the SRAM and the push buffer, and the slot's ring of 64 entries has
room for them only while the list check below holds. A header is therefore
taken only when every slot u satisfies::

    in_use(u) + unpushed(u) + min(queued(u), FIT_DEPTH * (pending(u) + 1)) <= LIST_DEPTH

=============== ==============================================================
Term            Meaning
=============== ==============================================================
``in_use``      Entries that the subframe list still holds, until both the
                tracker and the engine of the packer have read them. The pins
                do not show these reads, so the cycle at which this check
                holds the port is free within the rules above.
``unpushed``    Committed lengths not yet in the list, in the SRAM or the
                push buffer
``queued``      Descriptors of the slot that no pick has committed, including
                those still in the port buffer
``pending``     Users on the slot of requests that were decoded whole and found
                good, whose pick has not committed, plus one for every request
                taken at the port but not yet decoded whole
=============== ==============================================================

A request that is not decoded whole counts for every slot, because its slots
are not known yet. The picks of taken requests can commit only descriptors
that were taken before their headers, so ``queued`` bounds them, and each pick
commits at most FIT_DEPTH entries. Once a header has been taken, nothing but
a later beat taken at the port can raise the left side, since a commit moves
at most FIT_DEPTH entries from ``queued`` to ``unpushed`` and removes one
pick. The list therefore has room for every length that a taken request
commits, and the SRAM ring never holds more than 64 entries of a slot.
For example, with
FIT_DEPTH 12, 16 queued descriptors on a slot and no pick pending there, a
header is taken only while that slot's list and window hold at most 20
lengths.

Pass 1 and the report take one user a cycle, while the port brings up to 1.6
user fields a cycle, so requests of five or more users sent back to back pile
up ahead of the report. A pick can also wait for the picks of its slot ahead
of it (see "Deep queues" below). The port therefore keeps bounds over every
user field that it has taken: Q, the edge at which the pick of the last field
enters the window stages, V, the same edge if no pick had waited for its
slot, N(u), the earliest edge at which the next pick of slot u can enter,
L(u), the edge of the last pick of slot u, and R, the edge of the last report
beat. A field of slot s taken at edge t, the second of its beat when p = 1
and else p = 0, updates them in turn::

    f    = t + 6 + p
    b    = min(max(f - V - 1, 0), 4)
    q    = max(Q + 1 + b, f, N(s))
    N(s) = max(q + 2, L(s) + 8)      (q + 6 once its request is malformed)
    L(s) = q
    Q    = q
    V    = max(V + 1, f)
    R    = max(R, q + 15 + U + k)

Here U is the user count of the field's request and k the number of its
fields still to come. A header also sets R to max(R, t) + U before its own
field. When the port finds a request malformed, N(u) is raised to at least
L(u) + 6 for every slot u of its fields taken before. The fields of the beat
that ends a malformed request are dropped before pass 1, so they update Q, V
and R but leave N and L alone. The port finds a request malformed by the
rules of the decode: a user field with an MCS above 13 or without LDPC, a
header with a TXOP limit below 2, a slot or lane that repeats, or a beat
other than USERS while user fields are due. The second of
two fields of one beat on the same slot counts as q + 6 behind the first.
Every bound is capped 64 edges ahead. The block keeps R as the larger of
its own count and the last entry's count plus an offset, which can stand
up to 93 edges ahead after headers that cut requests short, and so only
holds the port longer.

The bounds hold because each term is a rule of pass 1. Users enter the
window stages in order, one an edge, and the sixth edge after a field is
taken is the first at which it can. A pick that waits at the entry holds the
five stages in front of it, so the users behind it keep the gaps b that they
had between them, up to four edges, where a user still in the issue queue
would close its gap. A pick can enter two edges after the previous pick of
its slot, but only while that pick is the only one of the slot in flight, so a third pick waits for the first to commit four edges
after its entry and then for the window to refill, which takes up to two
more edges at FIT_DEPTH 12 and none from FIT_DEPTH 16 on. A pick behind one
that will be dropped waits for that commit, six edges after its entry. The
report of a request ends at most 15 + U edges after its last pick, and its
beats follow those of the request ahead.

At a request boundary a header is taken at edge e only while the bounds over
every beat taken before e meet::

    Q <= e + 8,   Q + 1 + min(max(e + 5 - V, 0), 4) <= e + 10,
    N(u) <= e + 10 for every slot u,   R <= e + 32

These are the limits at which a header of eight users taken at e is still
reported by e + 40 whatever its slots, because the port cannot see the user
count and the slots before it takes the beat. Its users are on eight
different slots, so the last of them enters by
max(Q + 8 + b, e + 13, N(u) + 7) for the worst slot u, with b the gap of its
first field, which is at most e + 17, and its report ends by the larger of
e + 17 + 23 and R + 8. The limit on Q is one edge below the one
that these give because the last field before the header leaves
N = Q + 2 on its own slot. The block forms the check from registers one
cycle behind the port, charging the fields of the last two beats through
their slot bits, and it holds a header while the beat just taken repeats a
slot of the beat before, so a header can wait a cycle longer than the rule
needs. For example, of three eight-user requests on rotating slots sent back
to back to an idle block with the first header at edge h, the second is
taken at h + 5 (Q = h + 13), the third waits until h + 13 (Q = h + 21) and
both are reported 39 cycles after their headers.

The credit and list checks are made from the counts of the cycle before, with
the headers and descriptors taken since added, so a header can wait one cycle
longer than those rules need. With these rules a request that has been taken
never waits for a credit or for the list, and the latency limit holds for
every PPDU, even while the lanes are backed up. When the PHY drains the lanes
more slowly than the MAC requests PPDUs, ``mac_req_ready`` stays low at the
boundary instead.

The configuration in force when a header is taken at the port is the one
that its PPDU uses. A configuration that lands while the USERS beats of a
request are still arriving does not change that request.

A HEAD or DESC beat that arrives while USERS beats are due ends the request
in progress as malformed. Such a beat is taken without the admission check.
A header taken this way gets no latency guarantee and uses whatever
configuration is in force in the core at that point, landed or not. It cannot
overflow a credit or a subframe list, because the request that it ends
reserved the same room, sees the same descriptors and never reports. The
users of the ended request keep their credits until they are dropped, so the
credit counts can briefly exceed eight, and later headers wait for that.

A descriptor costs half an SRAM write and half a push read, so the eleven
descriptors that the port brings per PPDU interval need at most eleven of the
sixteen SRAM cycles, however deep the queues are. Writes go first. Reads go
first to the slots whose subframe list and push buffer hold fewer than four
lengths between them, round robin within each class.

Deep queues
~~~~~~~~~~~

Because a window holds two picks' worth of entries, the early start works on
queues of any depth. A pick that comes two cycles behind its slot's previous
pick skips that pick's entries (at most FIT_DEPTH) and still finds its own
FIT_DEPTH entries in the window. After a commit of k entries the window still
holds at least FIT_DEPTH, so the slot's next pick is settled at once, and the
backlog takes back the ``min(k, backlog)`` places in up to two cycles at
FIT_DEPTH 12. No pick of a taken request waits for a refill, and a request
whose header comes right after another's last beat is reported within the 40
cycles of the shallow case, on full queues too. Requests are never held at
the port for queue depth, so ``request_interval_cycles`` is not affected.

Error state and slot flush
--------------------------

A slot enters its error state when a descriptor arrives for a full queue or
with a length of 0 (cause queue), when a non-last DMA beat does not carry 16
bytes, or when the packer finds that an MPDU's data does not end where its
descriptor says (cause data length). Each ring keeps one end-of-MPDU marker
for every 128-bit beat, and the packer checks it on every beat that it reads.

The error flag of a report beat is the slot's state when the user field was
decoded, including a fault caused by the descriptor just before it. A data
length fault found on the slot after the decode but before the user's pick
starts also sets the flag, and the pick is then empty (k = 0). The report
is fixed once the pick has started. A data length fault found after that
does not change it, even while its beat has not yet been sent, but the
packer then sends that PSDU, and every later PSDU of the slot until the
flush, as EOF padding after the octets it has already sent.

In the error state the intake discards every descriptor for the slot, the
slot's picks are empty (k = 0) and reported with ``phy_len_error``, its
DMA beats are taken and discarded, and ``ERROR`` shows the slot and its cause.
A queue fault after a user's decode leaves that user's pick as it is.
A PSDU that is being packed when a data length fault is found is finished
with EOF padding, so the lane still gets exactly its PSDU length. The state
holds until software writes the slot's bit in ``FLUSH``. The flush waits
until no PPDU in flight uses the slot, then empties its queue, window, ring
and packer, including the packer's subframe list, and leaves the error state.
The MAC then starts the slot afresh, with new descriptors and the data of
their MPDUs from each MPDU's first beat. ``ERROR_COUNT`` counts every entry
into the error state.

While a flush is pending, the DMA intake handles a healthy slot as one in its
error state. It discards the slot's beats and sends the packer its fault beat,
so the PSDUs still owed are finished with EOF padding and the flush does not
wait for data that the MAC has stopped. The interface description gives the
outcome on the lanes under "Where requests meet".

Clocks, resets and modes
------------------------

========== ============ ============================================ ==================================
Clock      Port         Period                                       Content
========== ============ ============================================ ==================================
core       ``clk_core`` 1.25 ns (800 MHz)                            everything but the register file
register   ``clk_reg``  5.0 ns (200 MHz), asynchronous to the core   register port and register file
========== ============ ============================================ ==================================

Each domain has its own reset, asserted asynchronously and released through a
``reset_sync``. The datapath uses synchronous resets, because no ASAP7 scan
flop has an asynchronous one. Port ready and valid outputs and ``reg_ack`` are
gated by the asynchronously asserted reset of their domain, so no transfer
completes at the first edge after a reset asserts.

The configuration crosses from the register domain to the core by a
request and acknowledge handshake through two-stage synchronizers, and takes
effect at a request boundary. Status and counters cross back the same way. A
reset of either domain brings both handshakes back to idle. When either reset
is released, the register domain sends the whole configuration again, and the
core holds ``mac_req_ready`` low at the next request boundary until it has
landed, so readback and behaviour always agree. A request whose header was
taken before the release is received in full and keeps the configuration that
it was taken with. A core reset alone loses the core's queues, rings,
counters and PPDUs in flight and leaves the register domain working. A
register reset alone returns the registers to their reset values, which then
reach the core at the next request boundary, while traffic goes on.

======== ============== ============================================
Mode     Name           Clocks
======== ============== ============================================
function ``func``       ``clk_core`` 1.25 ns, ``clk_reg`` 5.0 ns
shift    ``shift``      both clocks at 10 ns, ``scan_en`` held at 1
======== ============== ============================================

Each clock tree is built for a skew of at most 125 ps between its registers, a
tenth of the core period, at both corners. ``make clock-skew`` measures the
skew and insertion delay of both trees after the tree is built.

Scan is full scan with 80 chains of at most 400 flops, 79 on the core clock
and one on the register clock, each chain in one clock domain, and a muxed
bypass of the reset synchronizers under ``test_mode``. Clock gates are the
kit's ICG with its SE pin on ``scan_en``.

Stage margins
-------------

Timing repair at placement, after the clock tree and after global route must
keep a setup margin at the slow corner, so that what the later stages and
extraction take does not end as a miss at sign-off. The tree and placement
margins come from route-5, whose repairs all aimed at zero slack; the
global-route margin comes from release-1, the first routed run that carried
the margins.

============ ====== ===========================================================
Stage        Margin Derivation
============ ====== ===========================================================
global route 10 ps  Release-1: over the 1,000 worst endpoints of its routed
                    block before the ECO, global route's slack lay 3.4 ps
                    above the extracted slack on median, where the 20 ps
                    margin taken from route-5 expected about 20 ps, so only
                    83.7% of the endpoints lay within the window below. On
                    the same endpoints a margin of 0, 5, 10 and 15 ps puts
                    95.6%, 97.3%, 95.9% and 90.6% within it. 10 ps is the
                    largest of these with more than 95% within, so that the
                    repair keeps the most in hand for the endpoints that lose
                    more than the median (up to 54 ps, which the ECO
                    repairs). Route-5 (20 ps): global route read 0.0 ps and
                    sign-off -20.5 ps at the worst endpoints.
clock tree   30 ps  Route-5: the tree ended at +0.1 ps and global route read
                    -56.9 ps before its repair, so global routing took up to
                    57 ps on a few endpoints. Its repair is also the slowest
                    of the three, so the tree kept 10 ps more than the 20 ps
                    global-route margin of that time, and keeps it.
placement    30 ps  Route-5: the tree took only 8 ps from the placed worst
                    path, so placement aims at the tree's margin.
============ ====== ===========================================================

Each stage's setup repair aims at its margin, and the hold repairs of the
tree and global route keep it, so that a hold buffer may not take a path
below it. The flow's later repairs aim at zero.

The global-route margin stands for what detailed routing and extraction
take, and it is checked against them. On at least 90% of the 1,000 endpoints
with the worst setup slack at the slow corner after global route, the
global-route slack less the margin must lie within 30 ps of the slack with
extracted parasitics, both taken on the same routed database. For example,
an endpoint that global route repairs to +10 ps and that extraction reads at
0 ps is exactly on target.

``make stage-margins`` runs ``scripts/stage_margins.tcl``. It reads the
routed database with its global routes and the flow's layer RC, takes the
worst endpoints, times the same endpoints again with the kit's extraction
(as sign-off extracts), and fails when too few of them lie within the
window. Its negative case is a table whose global-route slack lies 50 to
70 ps off the extracted slack, which the check must reject.

Route-5 passed the check with every margin at 0 (933 of 1,000 endpoints
within 30 ps), and route-3, with the platform's layer RC, failed it (43 of
1,000). Release-1, routed with a 20 ps global-route margin, failed it
(837 of 1,000), which set the margin of 10 ps above. No routed run has been
made with the 10 ps margin.

Verification
------------

The self-checking testbench drives the block at its ports and checks every
report beat and every lane octet against a reference model of this
specification. It has twelve runs, named by their ``+test=`` argument. Every
PPDU of every run is held to the 40-cycle limit, from its first request beat
to its last report beat. In directed phases the cycles in which the MAC
itself held back a beat of the request are taken off. A run reports its
latency misses when it ends, so that a slow PPDU hides no later phase.

The deep-queue cases are phases of the workload run, after its measurement
window and its credit-edge phase. They are the burst after picks of 12 from
eight full queues and the back-to-back eight-user pairs on queues of 14
descriptors. We put them there because sign-off takes its figures from the
workload run, and only that run prints ``worst_report_latency_cycles``, the
largest latency over all its PPDUs. The goal on that figure therefore covers
both deep cases along with the workload itself, and every other run fails on
any PPDU over 40 cycles. Note that sign-off reads no figure from a run that
fails, so while a deep phase misses the limit it has none of the workload's
figures. The workload's throughput,
interval and ``report_latency_cycles`` are measured before the deep phases
start, and so is its power (the window ends at ``deep_start_ns``).

==================================== ========= ===============================================
Figure                               Run       Definition
==================================== ========= ===============================================
``worst_report_latency_cycles``      workload  the largest latency over the run's PPDUs
``deep_burst_latency_cycles``        workload  the largest latency of the two requests after
                                               picks of 12 from eight full queues
``deep_pair_latency_cycles``         workload  the largest latency of three back-to-back pairs
                                               (same, reversed and rotated slot order)
``deep_start_ns``                    workload  the time at which the deep-queue phases start
==================================== ========= ===============================================

Throughput and latency must hold for every FIT_DEPTH from 12 to 24. The
bench accepts any depth in that range that explains the picks it sees, but
sign-off simulates only the default of 12, because a bench may not override
parameters. ``make bench-depths`` therefore builds the bench on copies of the
RTL whose top has a FIT_DEPTH default of 16 and of 24, and runs all twelve
runs on each.
