.. ============================================================================
.. interface.rst : ports, packets, registers and ordering rules
.. ============================================================================

======================================
Longforden-JBS interface specification
======================================

1. Description
==============

Longforden-JBS takes VITA-49-style signal-data packets on four ingress ports,
holds the samples of each flow in a reorder ring, plays every flow out at one
sample per rotation and sums the flows into four output ports. Configuration
arrives as packets on port 0 and is acknowledged on the status stream. The
architecture and floorplan are given in the specification.

Every port is synchronous to ``clk`` (``core_clk``, 8.70 ns). Numbers are
decimal unless written as ``0x``. Samples are 16-bit two's complement I and Q.

1.1 Parameters
--------------

The design has one sizing parameter, ``FLOWS``, and the depths follow from
it. The parameters are given in the following table.

================  ===================  ===================  =====================================
Name              FLOWS = 6 to 8       FLOWS = 9 or 10      Use
================  ===================  ===================  =====================================
``FLOWS``         6, 7 or 8            9 or 10              flows per partition, slots
``RING``          128                  64                   ring samples per flow
``DESCS``         32                   16                   descriptor slots per flow
``FLOW_BITS``     3                    4                    flow index width
``SPS``           115,000,000 / FLOWS  115,000,000 / FLOWS  samples per second of a channel,
                                                            rounded down
``READ_QUEUE``    8                    8                    read responses held
================  ===================  ===================  =====================================

The delivered configuration sets ``FLOWS`` = 6 in the package ``jbs_pkg``,
which gives ``SPS`` = 19,166,666 and channels of 19.17 Msps.

2. Top-level ports
==================

The top level ``jbs_top`` has the ports of the following table. Edges refer
to the die outline.

===================  =====  =====  ====  ============================================================
Port                 Dir    Width  Edge  Function
===================  =====  =====  ====  ============================================================
``clk``              in     1      W     core clock, 115 MHz
``rst_n``            in     1      W     reset, active low, asynchronous assertion
``in<p>_tdata``      in     64     W     ingress p = 0..3, words 2n and 2n+1 of a packet
``in<p>_tkeep``      in     8      W     byte enables, 0xFF or 0x0F on the last beat
``in<p>_tlast``      in     1      W     last beat of a packet
``in<p>_tvalid``     in     1      W     beat valid
``in<p>_tready``     out    1      W     beat accepted when tvalid and tready are high
``out<k>_tdata``     out    32     E     output k = 0..3, I in [15:0], Q in [31:16]
``out<k>_tuser``     out    8      E     visit tag {rotation[3:0], slot[3:0]}
``out<k>_tvalid``    out    1      E     high from the edge at which ``in<p>_tready`` rises after reset
``stat_tdata``       out    32     E     status stream
``stat_tlast``       out    1      E     last beat of a status message
``stat_tvalid``      out    1      E     status beat valid
``stat_tready``      in     1      E     status beat accepted
``scan_en``          in     1      W     scan shift enable, 0 in functional mode
``scan_in``          in     4      W     scan chain inputs
``scan_out``         out    4      E     scan chain outputs
===================  =====  =====  ====  ============================================================

The output ports carry no ready signal. Each output port presents one sample
in every cycle, so a channel of slot ``s`` runs at 115/``FLOWS`` Msps and
the port at 115 Msps.

3. Packets
==========

3.1 Beat and word order
-----------------------

A packet is a sequence of 32-bit words. Beat n carries word 2n in
``tdata[31:0]`` and word 2n+1 in ``tdata[63:32]``. A packet with an odd
number of words ends with ``tkeep`` = 0x0F, and every other beat has 0xFF.
``tlast`` is high on the beat that holds the last word.

3.2 Signal-data packet
----------------------

Every packet has a five-word header followed by N samples, one sample a
word. The words are given in the following table.

=======  ===========  ==========================================================
Word     Bits         Field
=======  ===========  ==========================================================
W0       [31:28]      packet type, must be 0x1 (signal data with stream ID)
W0       [27:16]      ignored (indicators, TSI, TSF, packet count)
W0       [15:0]       packet size in words, header included, N + 5
W1       [31:0]       stream ID
W2       [31:0]       integer timestamp, seconds
W3       [31:0]       fractional timestamp, upper word, ignored
W4       [31:0]       fractional timestamp, lower word, samples within the second
W5 ...   [15:0]       sample I
W5 ...   [31:16]      sample Q
=======  ===========  ==========================================================

N is 4 to ``RING`` samples, so the packet size is 9 to ``RING`` + 5 words.
A flow accepts a packet only while s + n - rp <= ``RING`` - 1 at its header
(section 5.4). A stream whose fill stands at ``TARGET_FILL[f]`` when each
packet arrives can therefore use packets of at most
``RING`` - 1 - ``TARGET_FILL[f]`` samples.
The minimum length of 4 samples keeps two packets that do not overlap in
different descriptor slots.

The front end forms one continuous sample time from the two timestamp
fields as follows::

    t = (W2 * SPS + W4) mod 2^28

The return of the fraction to 0 at a second boundary therefore continues the
count without a step. A second is ``SPS`` samples, which is 14,375,000 at
``FLOWS`` = 8. Every later comparison of sample times is a 28-bit two's
complement difference.

3.3 Packet checks in the front end
----------------------------------

The stream table of port p has ``FLOWS`` entries. Entry f holds a stream ID
(``STREAM_ID[p][f]``) and an enable bit (``STREAM_EN[p]`` bit f). A packet
whose stream ID equals that of an enabled entry goes to flow f of partition
p. Where several enabled entries match, the lowest f is taken. The stream
table is read in the cycle after beat 0 is taken.

The front end of port p accepts every beat that the port presents while
``in<p>_tready`` is high. It drops a packet in the cases of the following
table, and each drop increments one counter of the port (section 6.1).

================================================  =====================
Case                                              Counter
================================================  =====================
W0[31:28] is not 0x1                              ``DROP_FORMAT[p]``
size below 9 or above ``RING`` + 5                ``DROP_FORMAT[p]``
``tlast`` before the beat that the size implies   ``DROP_FORMAT[p]``
no ``tlast`` on the beat that the size implies    ``DROP_FORMAT[p]``
stream ID matches no enabled table entry          ``DROP_UNKNOWN[p]``
================================================  =====================

A dropped packet writes nothing into the partition. When ``tlast`` is
missing, the front end discards beats up to and including the next beat with
``tlast``. When ``tlast`` comes early, the packet ends there. A packet that
was already passed to the partition when the fault is found is ended with the
error flag, so that the partition sets no descriptor for it. A packet is
passed to the partition with its first sample (W5). A packet that ends before
it is counted in ``DROP_FORMAT`` alone.

3.4 Configuration packet
------------------------

On port 0 a packet with stream ID 0xFFFF_FFFF is a configuration packet. On
ports 1 to 3 that ID is an ordinary stream ID. A configuration packet has the
header of section 3.2 with W2[15:0] as its sequence number (W3 and W4 are
ignored), followed by commands of two words each. The command words are
given in the following table.

=========  ===========  ===================================================
Word       Bits         Field
=========  ===========  ===================================================
command    [31:30]      operation: 01 write, 10 read, 00 and 11 ignored
command    [29:16]      ignored
command    [15:0]       register address (section 6)
data       [31:0]       write data, ignored by a read
=========  ===========  ===================================================

The size is 5 + 2K words for K commands, K = 0 to 64. Commands execute in
packet order, at most one a cycle. In the cycle after the last beat of a
configuration packet, ``in0_tready`` can still be high, and a beat taken then
waits until every write of the packet has landed. From the next cycle,
``in0_tready`` stays low until every write of that packet has landed in its
register, and for at most 12 cycles. A packet that starts on any port after
``in0_tready`` rises again, or with the beat taken in that cycle, sees every
write.

A configuration packet with a size below 5, an even size or a size above 133
is dropped and counted in ``DROP_FORMAT[0]``. The size limits of section 3.3
apply to signal-data packets only. When a configuration packet ends early or
lacks its ``tlast``, the commands whose data word lies in a beat before the
faulty beat are executed.
The packet is then counted in ``DROP_FORMAT[0]`` and is not acknowledged.

4. Status stream
================

The status stream carries the two kinds of message in the following table.
Messages are never interleaved, and a message holds ``stat_tvalid`` until
each of its beats is accepted.

=================  ======  ==================================================================  =====
Message            Beat    ``stat_tdata``                                                      tlast
=================  ======  ==================================================================  =====
Acknowledgement    1       {4'h1, 12'h000, sequence[15:0]}                                     1
Read response      1       {4'h2, 12'h000, address[15:0] of the command, bits [1:0] included}  0
Read response      2       register value                                                      1
=================  ======  ==================================================================  =====

Writes are acknowledged cumulatively. When every write of a configuration
packet has landed, its sequence number becomes the pending acknowledgement
and replaces any older pending one. An acknowledgement of sequence n
therefore acknowledges every packet up to n. A configuration packet with no
write is acknowledged too.

Read responses leave in the order of the reads. Up to ``READ_QUEUE`` = 8
responses wait for ``stat_tready``. A read that finds 8 responses waiting is
dropped, and ``READ_DROPS`` increments. The order of an acknowledgement and a
read response is free.

The status stream never stalls ``in0``. With ``stat_tready`` held low, port 0
keeps accepting traffic and configuration packets, and writes still land.
Only the reads beyond the queue are lost.

A read of ``REF_TIME`` returns the reference time of the first cycle in
which its data beat is presented on ``stat_tdata``. A read of any other
register returns its value in the cycle in which the read executes, after
every earlier write to it has landed, however long the response then waits.

5. Playout and output
=====================

5.1 Reference time
------------------

The reference time ``ref_time[31:0]`` is {rotation[27:0], slot[3:0]}. Slot
counts 0 to ``FLOWS`` - 1, and rotation counts whole rotations in binary with
a wrap from 2^28 - 1 to 0. The counter in the top advances one slot every
cycle. Reset sets it to 0. A write to ``REF_TIME`` loads it (a slot field of
``FLOWS`` or above loads slot 0), and counting continues from the loaded
value.

The value of the counter reaches the reference-time register of every
partition exactly 2 cycles later, through one station in the band. A value
that the counter holds in cycle c is in the register of the partition in
cycle c + 2. Each partition returns the low byte of its register to the top
over a path with the same two registers. The top holds the loop delay of
partition p in ``REF_LOOP[p]``, in cycles (counter less returned value, in
rotations times ``FLOWS`` plus slots). ``REF_LOOP[p]`` reads 4, except in the
4 cycles after the internal reset ends or after a load reaches the counter,
where it follows the difference of the two values. A read samples it in the
cycle given for ``REF_TIME`` in section 4. The reference latency of a
partition is half its loop delay.

The scheduler takes up each visit (section 5.5) 5 cycles ahead of its grant.
When the reference-time register of a partition holds R in cycle c, the visit
taken up is that of R advanced by 5 slots. The advance adds 5 to the slot
field and, where the sum reaches ``FLOWS``, subtracts ``FLOWS`` with a carry
into the rotation. The flow of the visit is that slot, its tag is the low
byte of the advanced value, and its grant is the edge that ends cycle c + 5.
While the count runs on, the register holds the advanced value in cycle
c + 5. Every flow f is therefore granted in the cycles in which the register
holds slot f, and its tag is the low byte of the register.

A load that breaks the count changes only which visits are taken up from the
cycle in which it reaches the register. The five visits already taken up
complete as taken up, under their own tags, so the output tags run on for 5
cycles and then follow the loaded value. A visit of a flow that is taken up
less than 6 cycles after an earlier visit of the same flow that was not void
is void. A void visit plays silence under its tag, and it leaves every state
of the flow unchanged, namely ``rp``, the coverage interval, the valid flags,
the crossfade, the decided correction, the rate loop and the counters. A void
visit presents a read address to the ring SRAMs, and its data is not played.
A visit that is not void is carried out as section 5.5 gives. While the
count runs on, two visits of a flow are ``FLOWS`` cycles apart, so none is
void. Reset holds the counter and the register of the partition at 0. The
first take-ups after reset therefore repeat flow 5 (slot 0 advanced by 5
slots), and all but the first of them are void by the same rule.

The ``rp`` of a flow advances at each of its visits that is not void
(section 5.5), and a decided correction starts at its next visit that is not
void. The effect of a load on every flow follows from this. Let the register
hold slot s in one cycle and the loaded slot s + 1 + d (modulo ``FLOWS``,
0 <= d < ``FLOWS``) in the next, whatever the rotation. The following table
gives the flows that lose a visit.

==========================  ====================================================
Load                        Flows that lose a visit
==========================  ====================================================
d = 0                       none, and only the rotation of the tags follows the
                            loaded value
``FLOWS`` - d >= 6          the d flows whose take-ups are passed over, and the
                            next take-ups are not void
``FLOWS`` - d < 6           every flow, of which d are passed over, while the
                            next ``FLOWS`` - d take-ups follow the last visits
                            of those flows by ``FLOWS`` - d cycles and are void
==========================  ====================================================

A flow that loses a visit plays at its next visit the sample that it would
have played at the lost one. From then on each of its samples leaves one
visit later than without the load. A repeat of the last slot
(d = ``FLOWS`` - 1) thus makes one void visit, and at ``FLOWS`` = 6 every
load that breaks the count makes ``FLOWS`` - d void visits. Loads that follow
each other closely are judged take-up by take-up by the rule above. At most
5 take-ups after a load are void.

5.2 Ring and descriptors
------------------------

The ring of flow f holds ``RING`` samples. Sample time t is kept at ring
position ``t mod RING``. Even positions lie in the even ring SRAM and odd
positions in the odd one, at word address ``f * RING/2 + (position >> 1)``.
Each ring SRAM has its own address on both ports, so one ingress beat and one
playout read always cover two neighbouring positions, whatever the parity of
the first.

Each flow has ``DESCS`` descriptor slots. Slot ``(t mod RING) >> 2`` holds
the descriptor of a packet that starts at sample time t. The descriptor word
at address ``f * DESCS + slot`` in the descriptor SRAM holds
{8'h00, start time[15:0], length[7:0]}. Each slot has a valid flag in a
flip-flop. The full start time is recovered as
``rp + (start[15:0] - rp[15:0])`` with a 16-bit signed difference.

5.3 Per-flow state
------------------

Each flow has a read pointer ``rp`` (28 bits, the sample time of the next
sample of the new stream) and a head ``head`` (28 bits, one past the last
sample of any accepted packet). It also has an aligned flag, a coverage
interval ``[cover_start, cover_end)``, a crossfade step, a rate accumulator
and an integrator. Reset clears every valid flag and the aligned flags.

5.4 Accepting a packet
----------------------

For a packet of flow f with start time s and length n, the writer applies
the tests of the following table at the header, in order. Each failing test
drops the packet and increments one field of ``DROPS[f]``.

==================================================================  ===============
Test (28-bit signed differences)                                    Field
==================================================================  ===============
the flow is aligned and s - rp < 0                                  late
the flow is aligned and s + n - rp > ``RING`` - 1                   overflow
the flow is not aligned and n + ``TARGET_FILL[f]`` > ``RING`` - 1   overflow
the valid flag of slot ``(s mod RING) >> 2`` is set                 slot taken
==================================================================  ===============

A dropped packet writes neither ring nor descriptor. If the flow is not
aligned and the packet passes the tests, the packet aligns the flow.
``rp`` becomes s - ``TARGET_FILL[f]``, ``head`` becomes s and the coverage
interval becomes empty at the new ``rp``
(``[s - TARGET_FILL[f], s - TARGET_FILL[f])``). The accumulator, the
crossfade step and any decided correction are cleared, and the flow is
aligned from then on. The new ``rp`` takes effect at the next visit of the
flow. The overflow test of a flow that is not aligned is thus the test of an
aligned flow against the ``rp`` that the packet would set.

An accepted packet writes its descriptor word at the header and its samples
as they arrive. At the end of the packet the writer repeats the late test
against the current ``rp``. The test also fails when the flow is no longer
aligned, and when a visit that makes the flow unaligned (step 1 of section
5.5) was taken up in cycle u and the end test is made in cycle u + 1 or
u + 2, since that visit reads ``head`` before the end test could raise it.
If the test passes and the packet ends without the error
flag, the valid flag of the slot is set, ``head`` becomes the later of
``head`` and s + n, and ``ACCEPTED[f]`` increments. Otherwise the flag stays
clear, and late (or error) increments. A packet that is both late and in
error at its end counts once, as an error. The flag is set at least one cycle
after the descriptor word is written.

Packets that overlap without sharing a slot are both accepted. Where their
samples overlap, the samples of the later packet are played.

When beat 3 of a packet is taken in cycle c, the header tests are made in
cycle c + 4 against ``rp`` as it stood at the start of cycle c + 3, and an
alignment is written in cycle c + 4. When the last beat is taken in cycle c,
the end test is made in cycle c + 5, or in cycle c + 6 when N is odd. The
two samples that complete with beat k (words 2k - 1 and 2k) are written into
the ring in cycle c + 5 when beat k is taken in cycle c, and the last sample
of an odd N in cycle c + 6 after the last beat.

5.5 Visits and grants
---------------------

A visit is taken up and granted as section 5.1 gives. At the grant its ring
read address is presented to both ring SRAMs. At a visit that is not void
the scheduler takes the following steps.

1. If the flow is aligned and ``head - rp <= 0``, the flow becomes unaligned,
   and the visit plays silence.
2. A correction that the rate loop decided at the previous visit of the flow
   that was not void (section 5.6) starts now. It moves ``rp`` by +1 (drop)
   or -1 (insert) before the read, and starts a crossfade (section 5.7).
3. The descriptor of slot ``(rp mod RING) >> 2`` is read. The interval is
   extended if the flag of the slot is set, the start time s of the
   descriptor satisfies ``s - rp <= 1`` and its end e = s + n lies after
   ``cover_end``. The
   interval then becomes ``[cover_start, e)`` when s is at most
   ``cover_end``, and ``[s, e)`` otherwise.
4. The sample is covered when ``cover_start <= rp < cover_end``. Both
   comparisons are 28-bit signed differences. Once ``rp`` has reached
   ``cover_start``, the start is no longer compared, so that coverage that
   lasts longer than 2^27 samples does not wrap.
5. The pair of positions (``rp``, ``rp`` + 1) is read, or (``rp`` - 1,
   ``rp``) while a crossfade after a drop runs.
6. ``rp`` advances by 1. When the slot of the new ``rp`` is the slot after
   the slot of ``rp`` at the start of the visit (before step 2), the valid
   flag of that earlier slot is cleared. That clear has priority over a set
   of the same flag in the same cycle.

The steps of a visit taken up in cycle u (the cycle in which the register
holds R, section 5.1) take effect in the cycles of the following table. A
state written in cycle t holds its new value from cycle t + 1 on, and a
state read in a cycle is read as it stands at the start of that cycle.

=====  ===========================================================================
Cycle  Steps
=====  ===========================================================================
u + 1  the aligned flag, ``head``, ``rp``, the crossfade and the decided correction
       are read (steps 1 and 2), and the decided correction is cleared
u + 2  ``rp`` is written (step 6), an unaligned flow's flag is cleared (step 1)
       and the descriptor word is read
u + 3  the valid flag of the slot of ``rp`` and the end of the coverage
       interval are read (steps 3 and 4), the flag of the slot left behind is
       cleared (step 6) and the rate loop reads the fill of the flow
u + 5  the coverage interval is written (step 3) and the grant is made (step 5)
u + 6  the decision of the rate loop is written, so that take-ups from u + 6 on
       see it, and the events of the counters are presented
=====  ===========================================================================

A later visit of the same flow must therefore be taken up at u + 6 or later
to see every write of this one, which is why a visit taken up earlier is
void (section 5.1). The end test of the writer (section 5.4) compares with
``rp`` as the register holds it in that cycle.

The played sample is 0 when the flow is not aligned or the sample of the new
stream at ``rp`` is not covered. During a crossfade the sample of the old
stream is judged against the same interval (section 5.7). A correction counts in ``CORRECTIONS[f]`` when it starts.
``UNDERRUN[f]`` counts uncovered samples of an aligned flow.

5.6 Rate loop
-------------

One loop serves every flow of a partition in turn. It runs at every visit of
an aligned flow that is not void, after step 1, with ``head`` and ``rp`` as
they stand before step 2. A correction that it decides starts at the next
visit of the flow that is not void. The loop computes the following, with
fill ``F = clamp(head - rp, 0, RING)`` (0 when not aligned) and target
``T = TARGET_FILL[f]``::

    e     = F - T                                   (signed, samples)
    u     = (e << KP) + (integ >>> 8)
    rate  = clamp(u, -2^20, +2^20)
    acc   = acc + rate                               (saturates at +-(2^25 - 1))
    integ = integ + (e << KI)   unless frozen         (32-bit, saturating)

``e << KP`` and ``e << KI`` are arithmetic shifts of the signed error. The
integrator is frozen while ``|u| >= 2^20``, while F is 0 or ``RING``, and
while ``LOOP`` bit 8 is 0. A flow that is not aligned leaves its accumulator
and integrator unchanged.

A correction is decided when ``LOOP`` bit 8 is 1, no crossfade will still run
at the next visit, and the updated ``acc >= 2^24`` (drop, acc -= 2^24) or
``acc <= -2^24`` (insert, acc += 2^24). The accumulator keeps summing while
``LOOP`` bit 8 is 0. With the rate limit of 2^20 the corrections are at least
16 visits apart. The exception is an accumulator that saturated with bit 8
at 0 and drains after bit 8 is set. Its corrections then follow at the first
visit without a crossfade, 8 visits apart.

5.7 Splice
----------

A correction starts a crossfade of 8 visits that are not void, i = 0 to 7.
At step i the output is ``y = a + round(c[i] * (b - a) / 2^16)`` for I and Q
alike. Here b is the sample of the new stream at ``rp``, and a is the sample
of the old stream, at ``rp`` - 1 after a drop and at ``rp`` + 1 after an
insert. The weight of the new sample is ``c[i] = round(2^16 * w(i)^2)`` with
``w(i) = sin(pi (i + 0.5) / 16)``. This is the window of "Time-Compression
Overlap-Add (TC-OLA) for Wireless Communications", section 3, equation (3.1),
with M = 16. The old sample has the weight ``1 - w(i)^2``. Because the two
weights add to one, a correction leaves a constant signal unchanged.

When the sample of the old stream is not covered, a is taken equal to b, so
that no sample of an earlier ring lap is mixed in. It is covered when
``cover_start`` <= its position < ``cover_end``, with the interval after step 3
of the same visit (section 5.5). An insert at ``rp`` = s - 1, where s starts a
packet that the interval does not reach yet, therefore plays b alone,
although position s holds an accepted sample. The overflow test keeps
one ring position free behind ``rp`` for this sample. Rounding is half up
(add 2^15, shift right arithmetically), and the result saturates to 16 bits.
The weights are given in the following table.

====  ======  ====  ======
i     c[i]    i     c[i]
====  ======  ====  ======
0     630     4     39161
1     5522    5     50973
2     14563   6     60014
3     26375   7     64906
====  ======  ====  ======

5.8 Gain and output
-------------------

The gain stage computes ``sat16((x * GAIN[f] + 2^11) >>> 12)`` for I and Q,
with ``GAIN[f]`` unsigned in Q4.12 (0x1000 is 1.0).

Output port k presents, in each cycle, the samples of one slot s of the four
partitions, summed over the partitions p whose bit is set in ``ROUTE[k][s]``.
I and Q are summed separately and saturated to 16 bits. ``out<k>_tuser``
holds the tag of the visit, {rotation[3:0], slot[3:0]} (section 5.1). The
tag is the same in all four partitions, also while the tags run on after a
load, and the slot s is its slot field.

5.9 Latencies and how they are observed
---------------------------------------

Latencies are counted in clock edges between register loads. The grant of a
sample is the edge at which the ring SRAMs take its read address. While the
reference time counts on, that edge ends the cycle in which the
reference-time register of the partition holds the tag of the sample. The
following table gives the latencies for a count without a load.

=======================================  =======  ==========
Latency                                  Edges    Bound
=======================================  =======  ==========
reference counter to partition register  2        4, equal
grant to output register                 10       12
=======================================  =======  ==========

The segments of the playout latency are given in the specification, section
5.1. No bus station is needed on the playout path, so two edges of the
budget stay unused.

Both latencies are observed at the ports. A read of ``REF_TIME`` gives the
value of the counter in a known cycle, and from it the value of the counter
in every other cycle. A read of ``REF_LOOP[p]`` gives twice the reference
latency of partition p. A sample whose tag g is on the output pins from
cycle c on was granted at the edge that ends cycle c\ :sub:`g` + L\ :sub:`ref`,
where the counter held g in cycle c\ :sub:`g`. The playout latency is then
c - c\ :sub:`g` - L\ :sub:`ref` - 1, which is 10, so a sample leaves 13
cycles after the counter held its tag.

6. Registers
============

Addresses are byte addresses of 32-bit registers, and bits [1:0] are
ignored. Address bit 15 selects the top (0) or a partition (1), and bits
[14:13] select the partition. Unlisted addresses read 0 and ignore writes.
Bits outside the fields of the tables read 0 and ignore writes.
Counters are 16 or 8 bits wide, wrap, and are cleared only by reset.

6.1 Top registers
-----------------

The top holds the registers of the following table.

=========================  ====  ==============  =================================================
Address                    Type  Reset           Function
=========================  ====  ==============  =================================================
0x0000                     RO    0x4A42_5301     identification
0x0004                     RO    ``FLOWS``       flows per partition
0x0008                     RW    0               ``REF_TIME``, section 5.1
0x000C                     RO    0               ``READ_DROPS``, reads lost to a full queue, 16 bits
0x0010 + 4p                RO    none            ``REF_LOOP[p]``, 8 bits
0x0020 + 4p                RW    0               ``STREAM_EN[p]``, bit f enables entry f
0x0100 + 0x40p + 4f        RW    0               ``STREAM_ID[p][f]``
0x0200 + 0x40k + 4s        RW    k = s ? 1 : 0   ``ROUTE[k][s]``, bit p adds partition p
0x0300 + 0x10p             RO    0               ``PKT_COUNT[p]``, packets passed to partition p, 16 bits
0x0304 + 0x10p             RO    0               ``DROP_UNKNOWN[p]``, 16 bits
0x0308 + 0x10p             RO    0               ``DROP_FORMAT[p]``, 16 bits
=========================  ====  ==============  =================================================

The reset value of ``ROUTE`` connects slot k of partition 0 to output k for
k below 4 and routes nothing else.

``DROP_FORMAT`` counts at the beat that shows the fault (beat 0 for type and
size), ``DROP_UNKNOWN`` at the packet's last beat, or at the beat that the
size gives as last where ``tlast`` is missing, and ``PKT_COUNT`` when the
packet is passed.

6.2 Partition registers
-----------------------

Each partition holds the registers of the following table, at address
0x8000 + 0x2000p + offset.

==================  ====  ===========  =======================================================
Offset              Type  Reset        Function
==================  ====  ===========  =======================================================
0x000 + 0x20f       RW    0x1000       ``GAIN[f]``, [15:0], unsigned Q4.12
0x004 + 0x20f       RW    RING / 2     ``TARGET_FILL[f]``, [7:0], see below
0x008 + 0x20f       RO    0            ``ACCEPTED[f]``, packets accepted, 16 bits
0x00C + 0x20f       RO    0            ``DROPS[f]``: late [7:0], slot taken [15:8], overflow [23:16], error [31:24]
0x010 + 0x20f       RO    0            ``UNDERRUN[f]``, uncovered samples while aligned, 16 bits
0x014 + 0x20f       RO    0            ``CORRECTIONS[f]``: drops [7:0], inserts [15:8]
0x018 + 0x20f       RO    0            ``FILL[f]``: fill [7:0], the F of the flow's last visit that was not void (section 5.6); valid descriptors [15:8]; aligned [16]
0x400               RW    0x0000_0108  ``LOOP``: KP [3:0], KI [7:4], loop enable [8]
==================  ====  ===========  =======================================================

The count of valid descriptors in ``FILL[f]`` is the number of set valid
flags of the flow, so it cannot drift from the flags.

``TARGET_FILL[f]`` must lie at or below ``RING`` - 1 - N for the longest
packet of the flow, N samples, since a packet is accepted only while
s + n - rp <= ``RING`` - 1 (section 5.4). It must also lie above the number of
visits during which that packet loads, plus 2, which is
(N + 5) / (2 ``FLOWS``) + 2. At ``FLOWS`` = 6 both bounds hold for packets of
up to 114 samples, with a target of 12. With a smaller value every packet
that aligns the flow ends late, and a stopped flow never plays again.

7. Ordering where requests meet
===============================

The following table gives the outcome wherever two requests meet on one
address or resource.

=============================================================  ===========================================================
Case                                                           Outcome
=============================================================  ===========================================================
ring word written and read in the same cycle                   the read returns the new data
descriptor word written and read in the same cycle             the read is ignored, since the flag of the slot is still
                                                               clear
packet for a slot whose flag is set                            dropped, slot taken counted
valid flag cleared by the scheduler and set by the writer      the clear wins, and the end test of the packet then counts
                                                               it late
alignment of a flow and a visit of it in flight                visits taken up in or after the cycle of the alignment see
                                                               it, and visits taken up before it run as unaligned
end test of a packet and a visit that makes its flow           the packet counts late when its end test is made in cycle
unaligned                                                      u + 1 or u + 2 of the visit, or later while the flow is
                                                               unaligned
configuration write meeting traffic on the same flow           samples in the affected stage in that cycle use either
                                                               value
stream table write meeting a header check in one cycle         the header check uses the old entry
``REF_TIME`` write                                             every partition sees the loaded value 2 cycles later
read with ``READ_QUEUE`` responses waiting                     dropped, ``READ_DROPS`` counted
acknowledgement and read response both ready                   order free, messages never interleave
=============================================================  ===========================================================

8. Reset
========

``rst_n`` low clears every control register of the top and the partitions at
once. Its rise passes a two-flop synchronizer in the top, and the internal
reset ends at the second rising edge of ``clk`` after it. The minimum
assertion is 4 cycles of ``clk`` with the clock running, which covers the
synchronizer and lets every pipeline register that has no reset be flushed by
qualified valid bits. The synchronizer flops are kept out of the
scan chains, so that they hold 1 while ``rst_n`` is high and leaving scan
shift resets nothing.

While the internal reset is active, the ports and memories behave as
follows:

* ``in<p>_tready``, ``out<k>_tvalid`` and ``stat_tvalid`` are 0, so no port
  accepts or presents a transfer.
* The ring and descriptor SRAMs keep their contents, but every valid flag and
  aligned flag is clear, so nothing of them is played.

``in<p>_tready`` is registered after the synchronizer. It rises at the third
rising edge of ``clk`` after ``rst_n`` rises, one edge after the internal
reset ends, and never earlier. ``out<k>_tvalid`` rises at the same edge. A beat presented in the first cycle after
``rst_n`` rises is held by the sender until it is accepted, as AXI4-Stream
requires.

After the internal reset ends, the output ports carry silence until the
first visit taken up after reset reaches the pins, 16 cycles later.
``out<k>_tuser`` is not defined in those cycles.

8.1 ``scan_en`` high in functional operation
--------------------------------------------

``scan_en`` is 0 in functional operation. In the netlist, ``scan_en`` high
shifts every scan chain, and no port value is defined until the chains are
loaded again. In the RTL, which has no chains, ``scan_en`` high only opens
every clock gate, and the rules below hold in each cycle in which it is
high. A test of these rules therefore runs on the RTL alone.

Every gated bank is written as though its enable were set, with the value at
its data input in that cycle. For the two banks of per-flow state in the
scheduler, the value is defined cycle by cycle in the following table. A
visit taken up in cycle u presents its values from the read pointer as it
stood in cycle u + 1 and from the coverage end as it stood in cycle u + 3,
whether it is void or not. A bank loaded in cycle t holds
the value from cycle t + 1 on.

==========================  ===================================================
Bank of flow f              Value loaded in cycle t
==========================  ===================================================
read pointer ``rp``         the aligned ``rp`` if the writer aligns flow f in
                            cycle t, otherwise the ``rp`` after step 6 of the
                            visit taken up in cycle t - 2, whatever its flow
coverage end                the end after step 3 of the visit taken up in cycle
                            t - 5 where that visit extends the interval,
                            otherwise the ``rp`` of that visit after step 2,
                            whatever its flow
==========================  ===================================================

Every other gated bank takes a value that this specification does not
define, and keeps it until it is written again or reset. These banks are the
per-flow counters and ``FILL``, ``GAIN``, ``TARGET_FILL``, the registers of
the top, the read-response queue and the ingress header fields. Registers
without a clock gate follow their functional rules. These are the valid and
aligned flags, ``head``, the crossfade, the decided corrections, the rate
loop, the reference counter and ``REF_LOOP``. The coverage start is not
defined either, until a visit taken up after ``scan_en`` falls replaces the
interval. A visit taken up in cycle u while ``scan_en`` is high is carried
out on the banks as they stand, except that step 1 tests ``head - rp`` with
``rp`` as it stood in cycle u, unless the writer aligns the flow in cycle u.
