.. ============================================================================
.. protocol_check.rst : model check of ring, descriptor and visit rules
.. ============================================================================

=====================================
Longforden-JBS protocol model check
=====================================

1. Model
========

The descriptor protocol of one flow is checked with the explicit-state model
checker rumur. The model holds the ring, the descriptor slots with their
valid flags, ``rp``, ``head``, the aligned flag, the coverage interval and
the pending correction and crossfade of the interface specification,
sections 5.2 to 5.5 and 7. Two agents share this state. The writer handles a packet as a header message (the three acceptance
tests, alignment of a flow that is not aligned, the descriptor write), payload
messages and an end message (the repeated late test, the error flag, the flag
set and the ``head`` update). The scheduler handles a visit as one message
that runs steps 1 to 6 of section 5.5. Messages of the two agents interleave
in every order. A handler that receives a message its state does not expect
raises an error, so a header inside a packet, a payload beat outside one and a
flag set on an owned slot are all caught.

The sender of an aligned flow may start a packet anywhere from one sample
before ``rp`` to the first start that every length fails as overflow, with
any length, and may end any packet with the error flag. The first packet of a
flow that is not aligned may carry any sample time. The rate loop may decide a
drop or an insert at any visit at which the crossfade rule of section 5.6
allows one, which covers every behaviour of the loop arithmetic.

1.1 Sizes
---------

The model is cut to the smallest sizes at which every pair of requests still
meets. The sizes are given in the following table.

=========================  ==============  ====================================
Quantity                   Model           Design (``FLOWS`` = 8)
=========================  ==============  ====================================
ring positions             16              128
descriptor slots           4 of 4          32 of 4
packet length              4, 5 and 8      4 to 128
sample time                6 bits          28 bits
target fill                9               1 to 127
crossfade                  2 visits        8 visits
packets loading or held    2               up to 33
samples per payload        1, then 4       1, then 2 per beat
=========================  ==============  ====================================

Lengths 4, 5 and 8 place a packet across one, two or three slots from every
start offset, so lengths 6 and 7 add no new case. A target fill of 9 makes an
8-sample packet fail the overflow test of an aligning packet, while 4 and 5
samples align the flow. Times are compared as 6-bit
two's complement differences, which keeps every difference that the tests form
exact and lets a stale value alias after 32 samples, the way a 28-bit time
aliases after 2\ :sup:`27` samples. Every state is shifted so that ``rp`` lies
in the first slot, and samples that no read can reach before they are written
again are forgotten.

1.2 Left out
------------

The model leaves out the gain, the splice arithmetic and weights, the rate
loop arithmetic, the 16-bit start field of the descriptor (starts are kept
whole), the drop counters, the other flows and every timing between the
writer and the scheduler. A visit between the two beats of one payload message
is not explored. The cycle-by-cycle model of the visit pipeline (descriptor
read issued, data one cycle later, flag sampled at issue) was not written, so
the same-cycle rows of the ordering table (interface specification, section
7), among them the end test during a visit that unaligns the flow, are left
to the testbench
(section 5, cases P8 and P9).

1.3 Checks
----------

The following table lists the checks and where they are made.

====================  ===========================================================
Property              Check
====================  ===========================================================
ownership             a flag is set only by the end message of a packet that
                      passed the header tests, and only on a clear flag
ownership             a flag is cleared only by a visit, never for a packet that
                      ``rp`` has not reached, and a flag never lies behind the
                      slot of ``rp`` in an aligned flow
ownership             a set flag always holds a descriptor that starts in its
                      own slot
data                  every sample that feeds the output while covered, the
                      crossfade neighbour included, holds exactly the sample
                      time played and comes from the last packet that wrote it
data                  no ring write replaces a sample that a read can still reach
order                 covered samples play in increasing time, an insert repeats
                      one sample, and a drop skips one
deadlock              a flow that is not aligned holds no flag, so the next
                      packet always aligns it
deadlock              ``head`` of an aligned flow is at most ``RING`` ahead of
                      ``rp`` and at most one behind, so a starving flow loses
                      its alignment within ``RING`` visits
deadlock              a visit never plays silence while the descriptor of its
                      own slot holds the sample (no underrun with data held)
====================  ===========================================================

Deadlock is checked as these safety properties instead of the liveness check
of rumur, whose proof pass alone took longer than the time limit.

2. Results
==========

``make model`` generates the verifier, compiles it with ``cc -O2 -mcx16`` and
runs it with 2 threads and a limit of 300 s. A run fails on any error, on a
missing "No error found" and on the time limit. The results are given in the
following table.

=====================================  ==========  =======  =====================================
Run                                    States      Time     Result
=====================================  ==========  =======  =====================================
model as delivered                     1,525,254   77 s     no error
end test left out (flag set always)    1,716       < 1 s    flow that is not aligned holds a flag
=====================================  ==========  =======  =====================================

The time was measured on a shared machine, so a quiet one needs less. The
broken run replaced the end test by the error flag alone, so that a packet
that had turned late still set its flag. The checker found it with one
packet. The packet aligned the flow, visits with two drops brought ``rp`` to
``head`` while it loaded, the flow lost its alignment, and the end of the
packet then set its flag. State counts of failing runs vary by a few percent between
runs because the two threads share the search.

3. Changes to the specification
===============================

The model applies changes 3.1 to 3.6 and 3.8 to the interface specification. A
switch at the top of the model file, ``model/murphi/jbs_desc.m``, turns each
of them off, which gives the text as written. The following table lists the check that then fails and the states
explored until the failure. Change 3.7 concerns timing, which the model does
not hold.

===================  =============================================  ========
Switch               Failing check                                  States
===================  =============================================  ========
``EMPTY_ON_ALIGN``   played sample is not the sample of its time    107,114
``FADE_COVER``       played sample is not the sample of its time    6,379
``RING_GUARD``       ring write over a sample still to be read      14,760
``CLEAR_FROM_OLD``   flag left behind the read pointer              24,282
``END_NEEDS_ALIGN``  flow that is not aligned holds a flag          8,243
``TRAIL_START``      underrun while the sample is held              690
``ALIGN_FITS``       head at most one ring ahead of rp              932
===================  =============================================  ========

3.1 Stale coverage after a stop
-------------------------------

Section 5.5, step 1, leaves the coverage interval unchanged when a flow loses
its alignment, and section 5.4 does not reset it at alignment. A new packet
whose ``s - TARGET_FILL`` falls inside the old interval makes the scheduler
play the old packet's samples a second time (case P1). Proposed text for step
1: "the flow becomes unaligned, its coverage interval is emptied
(``cover_start`` = ``cover_end`` = ``rp``), and the visit plays silence."

3.2 Coverage start wraps in a long stream
-----------------------------------------

Step 3 keeps ``cover_start`` for as long as packets join the interval, so in a
continuous stream it stays at the first sample of the stream. After
2\ :sup:`27` samples (9.34 s at 14,375,000 samples per second) the 28-bit
difference ``rp - cover_start`` turns negative and every sample plays as
silence although it is held. The model shows this after 43 visits of a
contiguous stream (a directed run of 8-sample packets without errors or
corrections, 690 states, against 953 states without error when the change
is applied). Without the directed sender the search does not reach the wrap
within the time limit. Proposed text for step 3: "to [later of ``cover_start`` and
``rp`` - 1, e) when s is at most ``cover_end``". The lower bound ``rp`` - 1
keeps the sample that an insert repeats covered.

3.3 Crossfade neighbour outside the coverage
--------------------------------------------

Step 5 reads ``rp`` - 1 after a drop and ``rp`` + 1 after an insert, but step 4
tests only ``rp``. A drop that starts at the first sample of a coverage
interval mixes in position ``s`` - 1, which holds the sample of the previous
lap, and an insert at the last covered sample mixes in position
``cover_end``. Proposed text for section 5.7: "When the old sample's position
lies outside the coverage interval, a is taken equal to b."

3.4 Overflow test leaves no room for the crossfade
--------------------------------------------------

Section 5.4 accepts a packet with ``s + n - rp`` = ``RING``. Its last sample
lands on ring position ``rp - 1``, which an insert visit and every visit of a
crossfade after a drop still read. Proposed text for the overflow row of the
table in section 5.4: "the flow is aligned and s + n - rp > ``RING`` - 1".
This costs one sample of buffer depth.

3.5 Slot clear after a drop
---------------------------

Step 6 compares the slot of the new ``rp`` with the slot of the old one. If
"old" is ``rp`` after step 2, a drop that starts when ``rp`` is the last
position of a slot moves ``rp`` into the next slot in step 2, step 6 then
sees no slot change, and the left slot keeps its flag for a whole lap. The
next lap's packet for that slot is dropped as slot taken (case P5), and if the
flow stops in between, the flag blocks its next packet from aligning it.
Proposed text for step 6: "When the slot of the new ``rp`` is the slot after
the slot of ``rp`` at the start of the visit, that slot's valid flag is
cleared." An insert then clears nothing, which is correct because it does
not leave a slot.

3.6 End test of a flow that lost its alignment
----------------------------------------------

The late test at the end applies only to an aligned flow. When the flow
loses its alignment while a packet loads (``rp`` reaches ``head`` first), the
packet passes the end test and sets its flag in a flow that is not aligned.
No visit of an unaligned flow clears it. Every packet of a stream of
``RING``-sample packets starts in the same slot, so each following packet is
dropped as slot taken and the flow never aligns again (case P6). This happens
whenever ``TARGET_FILL`` is below the arrival time of a packet (section 3.7),
and it lasts until reset even after ``TARGET_FILL`` is raised. Proposed text
for the end test in section 5.4: "If the flow is still aligned, the late test
passes and the packet ends without the error flag, the slot's valid flag is
set".

3.7 Lowest target fill
----------------------

Alignment sets ``rp`` to s - ``TARGET_FILL``, so the first sample of the
aligning packet is due ``TARGET_FILL`` visits after its header. A packet of n
samples arrives in (n + 5) / 2 cycles at full rate, which is
(n + 5) / (2 ``FLOWS``) visits, and its flag is set only at its end. With a
smaller ``TARGET_FILL`` every packet that aligns the flow ends late, so a
stream that restarts after a stop never plays again. At ``FLOWS`` = 8 a
128-sample packet needs 9 visits. The message model has no timing and cannot
show this. Proposed text for ``TARGET_FILL`` in section 6.2: "1 to ``RING`` -
1. Below (n + 5) / (2 ``FLOWS``) + 1 visits for the longest packet n of the
flow, a flow that restarts is not played."

3.8 Aligning packet longer than the ring allows
-----------------------------------------------

The overflow test of section 5.4 applies only to an aligned flow, while the
alignment sets ``rp`` to s - ``TARGET_FILL`` whatever n is. An aligning
packet with n + ``TARGET_FILL`` > ``RING`` - 1 then reaches past the ring
window of its own ``rp``, and a later packet near ``rp`` overwrites its last
samples. In the model an 8-sample packet aligns a flow with a target of 9
and raises ``head`` 17 positions ahead of ``rp``. Proposed text for the
table of section 5.4: "the flow is not aligned and n + ``TARGET_FILL[f]`` >
``RING`` - 1", counted as overflow.

4. Readings
===========

The following points are not fixed by the specification. The model takes the
reading given here.

* A visit of a flow that is not aligned plays silence and changes no other
  state, and a visit that loses the alignment in step 1 skips steps 2 to 6.
* Alignment writes ``rp``, ``head`` and the aligned flag at the header. The
  writer's later tests use the new ``rp``, and the scheduler takes it at its
  next visit. The model's visits are atomic, so the two uses cannot differ.
* A correction decided before the flow lost its alignment still starts at its
  first visit after the next alignment, since alignment clears only the
  accumulator and the crossfade step.
* A packet that passed the header tests writes its samples as they arrive.
  They can be played before its end test, and they stay in the ring when the
  end test fails (case P7). This agrees with the first row of the ordering
  table. The model checks it with ``STRICT_DATA`` false. Set to true, the
  checker shows the duplicate of case P7 (37,148 states).
* The order check accepts any forward gap between covered samples, because
  ``rp`` advances through uncovered samples as well.

5. Testbench cases
==================

The following table turns every counterexample into a testbench case at
``FLOWS`` = 8 (``RING`` = 128, slots of 4 positions). Times are sample times
of one flow, and visits are counted from the visit that first takes the new
``rp``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 46 40

   * - Case
     - Change
     - Packets and timing
     - Expected result
   * - P1
     - 3.1
     - ``TARGET_FILL`` 64, A t=1000 n=32, no packet until the flow loses
       alignment, then B t=1042 n=32
     - silence until 1041, then B, and A is not played again
   * - P2
     - 3.2
     - contiguous 128-sample packets from t=0 for 2\ :sup:`27` + 256 samples
     - no ``UNDERRUN`` at any time (only a reduced-width build or a formal
       run can reach it)
   * - P3
     - 3.3
     - A t=1000 n=32 after a gap, loop forced to drop (``LOOP`` KP 15, fill
       above target) so that the drop starts at the visit that plays 1000
     - the output equals the samples of A
   * - P4
     - 3.4
     - during a drop crossfade at ``rp`` = R, B t=R+120 n=8
     - B is dropped as overflow, and the old sample of the crossfade is
       sample R-1 of A
   * - P5
     - 3.5
     - A t=1000 n=4, B t=1004 n=4, a drop starting at the visit with
       ``rp`` = 1003, then C t=1128 n=4 after ``rp`` passes 1008
     - C is accepted and played
   * - P6
     - 3.6
     - ``TARGET_FILL`` 4, 128-sample packets paced at the sample rate from
       t=1000, then ``TARGET_FILL`` 16
     - every packet counts late at first, ``DROPS`` slot taken stays 0, and
       the flow plays after the change
   * - P7
     - 4
     - A t=1000 n=8 accepted, B t=1004 n=8 arriving when ``rp`` = 1004
     - samples 1004 to 1007 come from whichever packet wrote them last, B
       counts late, and ``ACCEPTED`` counts A
   * - P8
     - 7
     - end test of B in the cycle in which the visit clears the slot of B
     - the flag stays clear, and B counts late
   * - P9
     - 7
     - descriptor write of B in the cycle of the descriptor read of the slot
       of B by the visit
     - the read is ignored, and B is covered from the next visit of that slot
