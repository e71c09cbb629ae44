.. ============================================================================
.. specification.rst : architecture, floorplan and clocking
.. ============================================================================

============================
Longforden-JBS specification
============================

1. Description
==============

Longforden-JBS is the packet jitter-buffer switch of a satellite
ground-gateway modem. Four ingress ports take VITA-49-style signal-data
packets on 64-bit AXI4-Stream, two 16-bit complex samples a beat. Each port
feeds one instance of a hardened partition, ``jbs_part``, which holds six
flows. A partition writes the samples of each packet into the ring of its
flow by timestamp and plays every flow out at one sample per rotation of six
slots. A time-shared PI loop steers the read rate of each flow, the drops and
inserts that result are spliced with a sine-window crossfade, and a gain is
applied per flow. The top level, ``jbs_top``, parses the headers, checks the
stream IDs, decodes configuration packets and broadcasts the reference time.
It sums slot k of the four partitions into four output ports through a
masked, saturating crossbar.

The block is built in IHP SG13G2 for a core clock of 115 MHz. The ports,
packets, registers and ordering rules are given in the interface
specification.

1.1 Main figures
----------------

The following table gives the main figures of the design. The measured
values are given in the runs table, with the runs that produced them.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Core clock                         115 MHz (8.70 ns), ``core_clk`` on ``clk``
Scan shift clock                   25 MHz (40.0 ns)
Ingress                            4 ports, 230 Msps burst, 115 Msps sustained
Output                             4 ports, 115 Msps each
Flows                              6 per partition, 24 in all
Channel rate                       19.17 Msps (115 / FLOWS)
Ring                               128 samples per flow
Descriptors                        32 per flow
Playout latency                    10 edges, bound 12
Reference latency                  2 edges to every partition, bound 4
SRAMs                              12 (3 per partition)
Size                               section 2.5
=================================  ==========================================

2. Architecture
===============

2.1 Data flow
-------------

A packet enters on port p and passes ingress front end p in the top. The
front end registers the pins and parses the five-word header. It forms the
28-bit sample time from the integer and fractional timestamps and looks the
stream ID up in the table of the port. The samples start in the upper half of
the third beat, and the front end realigns them to two samples a beat. The
parsed packet then crosses the band to partition p.

In the partition the writer tests the packet against the read pointer of the
flow for a late packet, an overflow and a slot already taken. It then writes
the descriptor and places the samples by time into the ring of the flow. The
scheduler visits one flow a cycle, in the order that the slot of the
reference time gives. At each visit it reads the descriptor of the slot at
the read pointer, extends the coverage interval of the flow and grants the
ring read. The read data then passes the splice, the gain and the ``play_``
register of the partition. In the top the crossbar registers the samples of
the four partitions, sums them by the route masks of the current slot and
registers the sums at the output pins.

2.2 Top-level units
-------------------

The top contains the units in the following table. The synthesized cell
counts are recorded in the runs table.

=========================  ==================  ====================================================
Unit                       Module              Function
=========================  ==================  ====================================================
Ingress front end (x4)     ``jbs_ingress``     pin and skid registers, header parse, sample time,
                                               stream-ID table lookup, realignment, drop counts
Configuration and status   ``jbs_config``      configuration commands, top registers, register
                                               access to the partitions, acknowledgements, read
                                               queue, status stream
Reference time             ``jbs_reftime``     counter, broadcast station, return path and loop
                                               delay
Crossbar                   ``jbs_crossbar``    input registers, route masks, masked saturating
                                               sums, output registers
Reset synchronizer         ``jbs_reset_sync``  two-flop synchronizer of ``rst_n``
=========================  ==================  ====================================================

2.3 Partition units
-------------------

Each partition contains the units in the following table.

=======================  ====================  ======================================================
Unit                     Module                Function
=======================  ====================  ======================================================
Ingress writer           ``jbs_writer``        acceptance tests, alignment, descriptor and ring writes
Descriptor control       ``jbs_desc_ctrl``     one valid flag per descriptor slot, per-flow count
Playout scheduler        ``jbs_scheduler``     slot, read pointer, coverage, corrections, read grant
Ring read                ``jbs_ring_read``     ring read addresses, read data register, bypass
PI loop                  ``jbs_pi_loop``       fill error, proportional and integral terms, rate
                                               accumulator
Splice                   ``jbs_splice``        sine-window crossfade over a drop or insert
Gain                     ``jbs_gain``          per-flow gain, rounding and saturation
Registers and status     ``jbs_part_regs``     register decode, per-flow counters
=======================  ====================  ======================================================

2.4 Sizing
----------

``FLOWS`` sets the number of flows per partition. It also sets the number of
slots in a rotation and the rate of each channel, 115 / ``FLOWS`` Msps. The
ring and descriptor depths are powers of two, so that ring addresses and
descriptor slots are bit fields of the sample time. A flow has 128 samples
and 32 descriptors up to 8 flows, and 64 samples and 16 descriptors at 9 and
10 flows. One pair of ring SRAMs then always holds 1,024 samples.

``FLOWS`` is the value whose first synthesis came nearest 16,000 cells a
partition. That value was 6, which the design uses, and the counts are given
in the run record of the first synthesis and ``FLOWS``.

2.5 Measured size
-----------------

The following table gives the size of each level at ``FLOWS`` = 6 in the
final layout, as sign-off counts it. Logic cells are the synthesized cells
without buffers and tie cells. Placed cells are the standard cells of the
routed layout without fill, and the top's figures leave out the
partitions. The partition figures are from part-route-3 and the top's from
top-route-9.

===================  ===========  ============  ============  ==========  ===========
Level                Plan         Synthesized   Logic         Registers   Placed
===================  ===========  ============  ============  ==========  ===========
``jbs_part``         16,000       25,405        23,544        3,796       34,266
``jbs_top``          14,000       20,009        18,678        3,372       27,176
Block                78,000       121,629       112,854       18,556      164,240
===================  ===========  ============  ============  ==========  ===========

A partition has 1.47 times the planned logic cells and the top 1.33 times.
The outline was fixed from the synthesized netlist of the frozen RTL
(section 6.1), not from the plan's estimate. Placement, the clock tree and
the repairs add 46% to the logic cells of each level, mostly buffers and
tie cells.

3. Memories
===========

Each partition contains three two-port SRAMs. Port A of each is written by
the ingress writer, and port B is read by playout. The instances are given
in the following table.

=======================  ==================================  ================  ====================
Instance                 Macro                               Size (um)         Use
=======================  ==================================  ================  ====================
``u_ring_even``          RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77   even ring positions
``u_ring_odd``           RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77   odd ring positions
``u_desc``               RM_IHPSG13_2P_256x32_c2_bm_bist     702.83 x 136.97   descriptors
=======================  ==================================  ================  ====================

The SRAMs are instantiated in the wrappers ``jbs_sram_ring`` and
``jbs_sram_desc``. The BIST inputs are tied inactive, and ``A_DLY`` and
``B_DLY`` are tied to 1 as the datasheet of the macro requires. The macro has
no conflict handling, so the logic resolves a write and a read of one word in
one cycle (interface specification, section 7).

At the slow corner the read data of the 512x32 macro arrives 6.6 ns after
the clock, and that of the 256x32 macro after 5.3 ns. The read data
therefore goes straight into a flop beside the macro pins, with no logic in
front of it. After the 5% derate, 0.26 ns of uncertainty and the setup of a
scan flop, about 1.2 ns remain for the wire. The SRAM clock must therefore
not arrive later than the clock of its read data flops.

4. Clocking and reset
=====================

4.1 Clocks and modes
--------------------

``core_clk`` on the ``clk`` port is the only functional clock. It clocks
every register and every SRAM in the top and in the partitions. Scan shift
uses the same port. The two modes are given in the following table.

=========  ============  =========  ==================================
Mode       ``scan_en``   Period     Use
=========  ============  =========  ==================================
``func``   0             8.70 ns    functional operation
``shift``  1             40.0 ns    scan shift
=========  ============  =========  ==================================

Register banks with an enable are clocked through ``jbs_clock_gate``, a
wrapper of ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, so that
every gated register shifts in scan mode.

Timing is signed off at ``slow_1p08V_125C`` for setup and hold and at
``fast_1p32V_m40C`` for hold. On-chip variation is 5% early and late on
cells and nets. The setup uncertainty is 0.26 ns and the hold uncertainty
0.05 ns.

4.2 Reset
---------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the top. The synchronized reset goes to every register of
the top and to the ``rst_n`` pin of each partition, where it is timed by
recovery and removal checks. The synchronizer flops are not part of any scan
chain, and the reset has no scan bypass. Shifting a pattern therefore never
changes the reset, and capture starts from the shifted state. The minimum
reset length and the state of each port in reset are given in the interface
specification, section 8.

4.3 Scan
--------

Scan is inserted after synthesis. Every flop except the two synchronizer
flops is replaced by a scan flop. Each partition has four chains. Each of the
four chip chains runs through the top's own segment and then through
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``, stitched by location.
The ports ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` are declared in
the RTL at both levels.

Each partition chain ends in an AND gate with ``scan_en`` ahead of its
``scan_out`` port. The last flop of a chain takes functional data while
``scan_en`` is low, and that data can be unknown for many cycles after
reset. The gate therefore holds ``scan_out[3:0]`` of every partition at 0
outside shift, as the RTL ties them. The chip chains end in the gated
``scan_out`` of ``u_part3``, and no scan route between the partitions
toggles in functional mode.

5. Pipeline and latencies
=========================

5.1 Playout latency
-------------------

The playout latency is counted in clock edges from the grant to the edge at
which the output register takes the sample. The grant is the edge at which
the ring SRAMs take the read address of the sample. The budget is 12 edges,
of which the design uses 10. The following table divides the budget into
its segments.

=====================================================  =======  =======
Segment                                                Budget   Design
=====================================================  =======  =======
Read grant to read data registered                     1        1
Splice difference, window multiply, sum                3        3
Gain multiply, round, saturate                         3        3
Partition output register (``play_``)                  1        1
Partition to crossbar input register across the band   1        1
Masked sum, saturate, register at the output pins      1        1
Held for bus stations                                  2        0
Total                                                  12       10
=====================================================  =======  =======

The two spare edges are held for bus stations on the playout routes from
``u_part0`` and ``u_part1``, which run about 1.8 mm along the band. They are
used only if those routes do not close in one cycle. They are then used for
all four partitions alike, so that slot k of every partition still reaches
the crossbar in the same cycle.

5.2 Reference-time latency
--------------------------

The reference time leaves its counter register, passes one station register
in ``u_reftime`` and is registered at the input of each partition. It reaches
every partition after 2 edges, against a bound of 4 with no spread. Each
partition returns the low byte of its register over two registers, and the
top measures the loop delay of each partition (interface specification,
section 5.1).

6. Floorplan
============

6.1 Die and partitions
----------------------

The outlines were fixed at RTL freeze from the synthesized netlist of the
frozen RTL at ``FLOWS`` = 6. The cells of a partition take 381,966 um2 and
its SRAMs 397,567 um2, so its core needs 1,499,102 um2 at a starting
utilization of 52%. A core of 1,709.76 x 876.96 um (3,562 sites by 232 rows)
makes the partition 1,719.36 x 884.52 um.

The die is two partitions wide, with two margins and a channel of 39.84 um.
It is two partitions high, with 460 um of margins and band. The die is one
rectangle of 3,558.24 x 2,229.04 um (1.60:1, 7,931,459 um2). The margins,
the channel and the places of the partitions are rounded to the track grid
of the top, 0.48 um in x and 0.42 um in y, so that the pins of the
partitions lie on the tracks of the top. The sign-off configurations hold
both die areas.

The following table gives the regions of the die.

=======================================  ===========================================  ================================
Region                                   Place (die coordinates, um)                  Contents
=======================================  ===========================================  ================================
North-west, north-east partitions        x 40-1,759 and 1,799-3,519, y 1,305-2,189    ``u_part0``, ``u_part2``, R0
South-west, south-east partitions        same x, y 40-925                             ``u_part1``, ``u_part3``, MX
Band                                     full width, y 924-1,305                      top logic, every top-level bus
Monitor keep-out                         x 1,669-1,889, y 1,074-1,294                 nothing below TopMetal2
Passage                                  band below the keep-out, y 924-1,074         buses past the middle, no cells
Channels                                 x 1,759-1,799 above and below the band       plain, 39.84 um
=======================================  ===========================================  ================================

The keep-out is reserved for the process and temperature monitor of the
chip. It has a placement blockage and routing blockages on Metal1 to
TopMetal1. Every bus that passes the middle of the die runs through the
150 um passage below it, which has 714 horizontal tracks on Metal3 and Metal5,
about 600 of them offered by global routing.

6.2 Top level
-------------

The band holds the standard cells of the top along its whole length, so no
bus crosses a partition and no partition needs a feedthrough. The ingress
front ends, the configuration unit and the reference-time counter are placed
at the west end of the band, and the crossbar and output registers at its
east end. The passage holds no cells, only the buses that cross the middle.
The configuration unit stays beside the front ends because it holds their
768 stream-ID bits. As a bundle through the passage, these bits overflowed
global routing (run top-grt-1).

About 560 nets cross the middle of the band, nearly all through the passage.
To keep them within its tracks, the top ties the partition inputs that the
partition does not read (``ref_time[31:8]``, ``cfg_addr[1:0]`` and
``cfg_wdata[31:16]``). It also merges the read data of the west pair and of
the east pair of partitions before it crosses. That read data is zero
outside the response cycle of a partition.

The ingress, clock, reset and scan-in pins lie on the west edge, level with
the band. The output, status and scan-out pins lie on the east edge. All
pins are on Metal3 and Metal5.

6.3 Partition
-------------

Inside a partition data flows from west to east. The ports lie on the
band-facing edge, ``ing_*`` at its west end and ``play_*``, ``ref_time``,
``cfg_*`` and ``clk`` at its east end. The two ring SRAMs are placed side by
side along the outer edge (1,371 um of 1,719) with their pins facing the
logic. The descriptor SRAM is centred on the band-facing edge between the two
port groups, flipped to face the logic. The port groups have about 470 um
each. The ingress to the near pair and the playout from the far pair are
therefore short. The ingress to ``u_part2`` and ``u_part3`` and the playout
from ``u_part0`` and ``u_part1`` run about 1.8 mm along the band.

6.4 Layers and power
--------------------

The partitions route on Metal1 to TopMetal1. Their grid has Metal5 straps
over the SRAMs, whose supply pins run upright on Metal4, and TopMetal1 straps
as the supply pins of the partition. The top routes signals on Metal1 to
TopMetal1 in the band and uses TopMetal2 only for power. Its TopMetal2
straps join the TopMetal1 straps of the partitions and are fed at the west
and east edges of the die, where the ring of the chip meets them. Wide
TopMetal2 lines keep 5 um apart where they run side by side for more than
50 um. The static IR-drop limit of 3% is shared as 1.5% in the partition and
1.5% in the top, since the two drops add.

6.5 Clock distribution
----------------------

The clock enters on the west edge and runs as a trunk along the band. The
top's clock tree is balanced to the four partition clock pins, against the
insertion delay that the timing view of the partition states, and to the
flops of the top. The SRAM clocks follow the rule of section 3 on their read
data flops.

6.6 Layout margins
------------------

The flow holds the margins of the following table beyond sign-off's limits.
Each covers the difference between an estimate that a stage repairs on and
what sign-off later extracts.

=================================  ========  =====================================================
Margin                             Value     Derivation
=================================  ========  =====================================================
Top, capacitance before routing    40%       worst ratio of extracted to estimated load, 1.59,
                                             gives 1 - 1/1.59 = 37%, rounded up
Top, slew before routing           35%       worst ratio of extracted to estimated slew, 1.49,
                                             gives 33%, rounded up
Partition ECO, setup               0.2 ns    the rerouted nets lost 0.12 and 0.15 ns against the
                                             repair's estimate (part-route-3)
Top ECO, setup                     0.15 ns   a round's rerouted nets lose up to 0.25 ns, so a
                                             further round follows (top-route-8)
Top ECO, gated branch              0.5 ns    setup kept on the paths out of a branch that is
                                             clocked later, and 0.05 ns of hold on those into it
IR drop                            1.5%      half of the 3% a rail, since the levels' drops add
=================================  ========  =====================================================

The ratios of the first two rows were measured on the routed top before its
ECO rounds, with the top's own wire RC (``flow/top/parasitics.tcl``), on
every driver whose estimated load exceeds 150 fF or whose estimated slew
exceeds 1.5 ns.

7. Port timing
==============

The following table gives the budgets at the top-level ports. Port delays
count from the mean clock arrival at the port registers.

===================================  =========  ==========  ================================
Ports                                Input      Output      Source
===================================  =========  ==========  ================================
``in<p>_*``, ``rst_n``, ``scan_*``   3.5 ns     3.5 ns      adjacent packet fabric
``out<k>_*``                         none       4.35 ns     upconverter interface
``stat_*``                           3.5 ns     3.9 ns      status receiver
===================================  =========  ==========  ================================

Every outside port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. In
``shift`` mode every input has 40% of the 40 ns period and every output
50%, the largest shares that the ``func`` budgets take.

The mean is taken over the registers of both levels in the flat block. The
top's sign-off sees the partitions through their timing views and takes it
over the top's own registers, which arrive later than the partitions' by up
to a few tenths of a nanosecond at the slow corner. The flow meets both
references. It adds the partitions' registers to the mean from their count
and mean arrival behind ``clk`` at each corner, which are written beside
each timing view. It then counts the inputs from whichever of the two
reference registers arrives earlier and the outputs from the later one, so
that hold is judged against the tighter reference. The maximum delays are
raised by the distance to the other mean, the largest over the corners, so
the flow leaves the block less time than either reference would. Sign-off
modes use the budgets of the table unchanged. The port budgets of the partition are derived
from the slowest repeater chains between a top station and a partition
register (bus plan, section 2.5): 3.00 ns before an input register and at
least 0.05 ns, 2.00 ns after an output register, and a hold of 0.40 ns after
the edge. They are given in the sign-off configuration of the partition.

8. RTL freeze
=============

The RTL was frozen at commit f820730 with the outlines of section 6.1, and
the outlines still hold. The following table gives the changes made after
the freeze, each with the failing run that called for it.

.. list-table::
   :header-rows: 1
   :widths: 34 20 18 28

   * - Change
     - Rule
     - Unit
     - Failing run
   * - Visits and their tags follow the take-up from the reference register,
       and a flow taken up again within 5 cycles of its last visit that
       was not void is void.
     - interface specification, section 5.1
     - scheduler, partition output tag
     - ``refload_skip``, ``refload_lost``, ``refload_repeat``,
       ``refload_multi`` and ``refload_held`` at ``FLOWS`` = 6, 8 and 10
   * - Each partition chain ends in an AND gate with ``scan_en``.
     - section 4.3
     - partition scan stitching
     - ``make gl-reset GL_DUT=part``

In all fifteen runs of the first change, a sample after a ``REF_TIME`` load
differed from the model. In the run of the second change, the ``scan_out``
of a partition was unknown after reset in functional mode.

Before the first change the scheduler predicted the slot 5 cycles ahead of
the grant and tagged each sample with the reference time of its grant cycle.
After a load the visits in flight belonged to the old slot sequence, while
their tags and the read pointers followed the new one. A flow that was
visited again within the pipeline of the scheduler read its state before the
last visit had written it back.
