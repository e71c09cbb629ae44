.. ============================================================================
.. integration.rst : hand-off views and chip integration rules
.. ============================================================================

================================
Longforden-JBS integration notes
================================

``jbs_top`` is delivered as a hard block of 3,558.24 x 2,229.04 um that
contains its four ``jbs_part`` instances and twelve SRAMs. It routes signals
on Metal1 to TopMetal1 and power on TopMetal2, and it takes one clock, one
reset and the scan ports. The ports, packets and registers are given in the
interface specification, and the floorplan and clocking in the
specification.

1. Views
========

``make handoff`` writes the hand-off views into ``build/handoff`` from the
final top-level database (``6_final``) and the routed partition. It builds
the layout first if it is not up to date. The views are given in the
following table.

=====================================  ===========================================================
File                                   Contents
=====================================  ===========================================================
``jbs_top.gds``                        assembled layout, partitions and SRAMs included
``jbs_top.lef``                        abstract with pins and their antenna areas, supply
                                       straps and obstructions on every layer
``jbs_top_<corner>.lib``               timing view at ``slow_1p08V_125C``, ``typ_1p20V_25C``
                                       and ``fast_1p32V_m40C``, functional mode
``jbs_top.v``, ``jbs_part.v``          gate-level netlists with the antenna diodes, in which
                                       ``jbs_top.v`` instantiates ``jbs_part``
``<level>_<corner>.spef``              parasitics of each level at each corner, as sign-off
                                       extracts them
``jbs_top.sdc``, ``jbs_part.sdc``      constraints of each level, both modes
=====================================  ===========================================================

Each timing view is written in a session of its own from the netlist of the
top, its SPEF and the partition view of the same corner, with the driving
cell of the SDC removed, and gives ``VDD`` and ``VSS`` as supply pins
(``pg_pin``). The fast view uses the -55 C models of the SRAMs,
since the kit has no -40 C view of them. The SDC reads ``sdc.tcl`` of the
sign-off installation for ``at_mean_arrival``, which sets each port delay
from the mean clock arrival at the registers of the block. Outside that
installation the procedure must be provided, or the port delays must be set
from the clock insertion of section 4.

``make handoff-check`` reads each view back with the tool that uses it and
fails on any mismatch. OpenROAD reads ``jbs_top.lef`` over the kit's
technology LEF and compares the macro's size with the die, and each pin's
name, direction and shapes with the database's ports. OpenSTA reads each
timing view and compares its pins with the ports of ``jbs_top.v`` and its
arcs with the paths that the netlist has into and out of each port in
functional mode. KLayout's ``strmcmp`` compares ``jbs_top.gds`` with the
signed-off layout. OpenSTA also times both netlists flat with their SPEF at
each corner and ``jbs_top.sdc`` in both modes, and the worst setup and hold
slack must lie within 2% of the mode's period of the sign-off figures. The
flat timing includes the paths inside the partitions, which the top's
sign-off judges through the partition's views, so it reads a lower setup
slack than sign-off at the slow corner.

Each view leaves something out. The netlists hold no fill or tap cells and
no supply connections. The timing views cover functional mode only, hold no
power data and have no arcs on ``scan_en``, ``scan_out`` or the unread
``tkeep`` bits. The LEF gives no metal area for the block's wiring on its
pins (section 6).

2. Placement
============

The block is one rectangle, wide east-west. Its pins lie on two edges, on
Metal3 and Metal5, level with the logic band of the top. The following table
gives the pins of each edge.

=============  ==============================================================
Edge           Pins
=============  ==============================================================
West           ``in0`` to ``in3`` (ingress and configuration), ``clk``,
               ``rst_n``, ``scan_en``, ``scan_in[3:0]``
East           ``out0`` to ``out3``, ``stat``, ``scan_out[3:0]``
=============  ==============================================================

The region x 1,669 to 1,889 um, y 1,074 to 1,294 um (die coordinates) is
kept free of cells and of signal routing below TopMetal2 for the process and
temperature monitor of the chip. TopMetal2 power straps cross it. The monitor
is placed there by the chip, and its own routing must leave the TopMetal2
straps of the block in place.

3. Power
========

The supply pins of the block are 22 VDD and 22 VSS straps on TopMetal2, each
10 um wide on a pitch of 100 um, running the full width of the die. Every
strap must be joined to the ring of the chip at both the west and the east
edge, because the static IR drop was computed with every strap end as a
source. The following table gives the static IR drop that sign-off measured
at each level against its share.

==========================  ===========  ========================  ============
Level                       Share        Measured                  Run
==========================  ===========  ========================  ============
``jbs_part``                1.5%         0.10% VDD, 0.11% VSS      part-route-3
``jbs_top``                 1.5%         0.51% VDD, 0.51% VSS      top-route-9
==========================  ===========  ========================  ============

The requirement of 3% a rail covers the two levels of the block. Any drop in
the ring of the chip up to the strap ends comes on top and is not budgeted
here.

Parallel TopMetal2 lines over 5 um wide keep 5 um apart where they run side
by side for over 50 um. Chip routing on TopMetal2 next to the straps must
keep that spacing too.

4. Clock, reset and modes
=========================

``clk`` carries ``core_clk`` in the functional and scan shift modes of the
specification, section 4.1. The following table gives the clock insertion
from the ``clk`` pin to the registers, as the timing views of top-route-9
state it.

=====================  ==================  ==================
Corner                 Latest (ns)         Earliest (ns)
=====================  ==================  ==================
``slow_1p08V_125C``    4.31                1.37
``fast_1p32V_m40C``    1.94                0.75
=====================  ==================  ==================

4.1 Partition clock
-------------------

Each ``jbs_part`` is signed off with its ``clk`` port driven by
``sg13g2_buf_4`` from an ideal edge, the driving cell of its constraints.
The top must give each partition's ``clk`` pin an edge that is no slower
than that one, and an arrival that puts the partition's registers within
the port budgets' 0.50 ns of station clock skew. The following table gives
the edge that the partition's constraints give at its port (``make
sram-clock-check`` on part-route-4's sign-off parasitics), the partition's
insertion from ``clk`` to its registers as release 1.0's timing views state
it, and the edge that top-route-10 delivers (``make flat-timing``, at the
buffer beside each pin, all four partitions).

=====================  ===============  ====================  ===================
Corner                 Slew at ``clk``  Insertion (ns)        Top's edge
=====================  ===============  ====================  ===================
``slow_1p08V_125C``    0.302 ns         1.41 to 2.16          0.083 to 0.086 ns
``fast_1p32V_m40C``    0.102 ns         0.74 to 1.01          0.021 to 0.027 ns
=====================  ===============  ====================  ===================

In release 1.0 one leaf buffer of the top drove ``u_part2/clk`` and
``u_part3/clk`` over 0.17 pF of wire, so they saw 0.49 ns of slew at the
slow corner and 0.40 ns at the fast corner, and flat hold inside
``u_part2`` read +0.012 ns against the partition's own +0.037 ns. On the
partition's worst hold path (``u_scheduler.g_cover[2].end_store[6]`` to
``u_writer.h_pos[3]``) the difference was all clock skew. The slower edge
added about 0.05 ns to each of the partition's root buffers, and 0.21 ns of
top wire lay after the last pin that launch and capture shared, so the 5%
derates spread it with no clock reconvergence pessimism to take back. The
top now gives each ``clk`` pin an ``sg13g2_buf_16`` of its own beside the
pin (``flow/top/post_cts.tcl``), which keeps the edge below the partition's
at every corner, so the partition's constraints are left as they are. On
top-route-10 the buffers deliver the edges of the table, and the clock
arrives at the four pins between 1.62 and 2.16 ns at the slow corner and
between 0.74 and 0.95 ns at the fast corner (early and late). Flat timing
then has no path inside a partition among its ten worst hold paths at the
fast corner, all of which start at the top's input ports, so every path
inside the partitions keeps at least 0.027 ns there, against the
partition's own +0.040 ns.

``rst_n`` is asynchronous, and its release is synchronized inside the block.
The minimum assertion and the rise of ``in<p>_tready`` after reset are given
in the interface specification, section 8. The port budgets are given in the
specification, section 7. Each counts from the mean clock arrival at the
registers of both levels when the block is timed flat. Timed through the
partition's views, the SDC takes that mean over the top's own registers
only, which arrive later, so hold at the inputs reads higher there than in
the flat block.

5. Test
=======

The block has four scan chains of 4,638 and 4,639 flops, from ``scan_in[k]``
to ``scan_out[k]``. Each runs through the top's own segment and then through
the four partitions in turn. ``scan_out[3:0]`` is held at 0 while
``scan_en`` is low. The two reset synchronizer flops are not in a chain. The
BIST ports of the SRAMs are tied inactive inside the block and are not
brought out.

6. Restrictions
===============

The following points limit how the block may be used.

* ``REF_TIME`` may be loaded while flows play. A load that breaks the slot
  count passes over the visits of some flows. Where fewer than 6 cycles
  separate the take-ups of a flow, the load also plays silence for up to 5
  visits, so that the affected flows play one visit later from then on
  (interface specification, section 5.1). At ``FLOWS`` = 6 every such load
  delays every flow by one sample without a crossfade. The timing loop of the chip should
  therefore load the reference time before traffic starts, or correct it in
  whole rotations, which keeps the slot count.
* ``jbs_top.lef`` gives each signal pin the gate area and diffusion area
  that its net reaches inside the block, but not the metal area of the
  wiring of the block on that net. A chip-level antenna check on the
  abstract therefore judges the wires of the chip against the right gates,
  and it leaves the side of the block to the block's own checks. Each gate
  that an input of the block drives has an antenna diode beside it, and
  ``make antenna-strict`` reads the block's GDS with the metal and gates of
  its partitions and SRAMs; the chip's wire on a net is not in that GDS.
