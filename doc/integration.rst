==============================================================================
Longforden-JBS integration notes
==============================================================================

``jbs_top`` is delivered as a hard block of 3,558.24 x 2,229.04 um that
contains its four ``jbs_part`` instances and twelve SRAMs. It routes signals
on Metal1 to TopMetal1 and power on TopMetal2, and takes one clock, one reset
and the scan ports. These notes give what the chip needs to place, supply,
time and test it. Ports, packets and registers are in the interface
specification, and the floorplan and clocking in the design specification.

1. Views
========

``make handoff`` writes the views below into ``build/handoff`` from the
final top-level database (``6_final``) and the routed partition. It builds
the layout first if it is not up to date.

==================================  ===========================================================
File                                Contents
==================================  ===========================================================
``jbs_top.gds``                     assembled layout, partitions and SRAMs included
``jbs_top.lef``                     abstract: pins with antenna areas, supply straps,
                                    obstructions on every layer
``jbs_top_<corner>.lib``            timing view at ``slow_1p08V_125C``, ``typ_1p20V_25C``,
                                    ``fast_1p32V_m40C``, functional mode
``jbs_top.v``, ``jbs_part.v``       gate-level netlists; ``jbs_top.v`` instantiates ``jbs_part``
``jbs_top.spef``, ``jbs_part.spef`` parasitics of each level from OpenRCX
``jbs_top.sdc``, ``jbs_part.sdc``   constraints of each level, both modes
==================================  ===========================================================

Each timing view is written in a session of its own from the top's netlist,
its SPEF and the partition's view of the same corner, with the SDC's driving
cell removed. The fast view uses the SRAMs' -55 C models, since the kit has
no -40 C view of them. The SDC reads ``sdc.tcl`` of the sign-off
installation for ``at_mean_arrival``, which sets each port delay from the
mean clock arrival at the block's registers. Outside that installation the
procedure must be provided, or the port delays set from the clock insertion
in section 4.

The views describe the frozen design at ``FLOWS`` = 6, as signed off in run
top-route-6.

2. Placement
============

The block is one rectangle, wide east-west. Its pins lie on two edges, on
Metal3 and Metal5, level with the top's logic band.

=============  ==============================================================
Edge           Pins
=============  ==============================================================
West           ``in0`` to ``in3`` (ingress and configuration), ``clk``,
               ``rst_n``, ``scan_en``, ``scan_in[3:0]``
East           ``out0`` to ``out3``, ``stat``, ``scan_out[3:0]``
=============  ==============================================================

The region x 1,669 to 1,889 um, y 1,074 to 1,294 um (die coordinates) is
kept free of cells and of signal routing below TopMetal2 for the chip's
process and temperature monitor. TopMetal2 power straps cross it. The monitor
is placed there by the chip, and its own routing must leave the block's
TopMetal2 straps in place.

3. Power
========

The block's supply pins are 22 VDD and 22 VSS straps on TopMetal2, each 10 um
wide on a pitch of 100 um, running the die's full width. Every strap must be
joined to the chip's ring at both the west and the east edge, because the
static IR drop was computed with every strap end as a source. The figures in
the following table are sign-off's.

==========================  ===========  ========================  ============
Level                       Share        Measured                  Run
==========================  ===========  ========================  ============
``jbs_part``                1.5%         0.110%                    part-route-2
``jbs_top``                 1.5%         0.49% VDD, 0.49% VSS      top-route-6
==========================  ===========  ========================  ============

The requirement of 3% a rail covers the two levels of the block. Any drop in
the chip's ring up to the strap ends comes on top and is not budgeted here.

Parallel TopMetal2 lines over 5 um wide keep 5 um apart where they run side
by side for over 50 um. Chip routing on TopMetal2 next to the straps must
keep that spacing too.

4. Clock, reset and modes
=========================

``clk`` carries ``core_clk``, 8.70 ns in functional mode (``scan_en`` low)
and 40.0 ns in scan shift (``scan_en`` high). The clock insertion from the
``clk`` pin to the registers, as the timing views state it, is given in the
following table.

=====================  ==================  ==================
Corner                 Latest (ns)         Earliest (ns)
=====================  ==================  ==================
``slow_1p08V_125C``    4.37                1.38
``fast_1p32V_m40C``    2.07                0.80
=====================  ==================  ==================

``rst_n`` is asynchronous and must be held low for at least 4 cycles with
``clk`` running. Its release is synchronized inside the block, and
``in<p>_tready`` rises at the third clock edge after ``rst_n`` rises
(interface specification, section 8).

The port budgets are the specification's: 3.5 ns input delay on ingress and
on ``stat_tready``, 4.35 ns output delay on the output ports and 3.9 ns on
the status stream, each from the mean clock arrival at the registers.

5. Test
=======

The block has four scan chains of 4,586 to 4,591 flops, from ``scan_in[k]``
to ``scan_out[k]``, each through the top's own segment and the four
partitions in turn. ``scan_out[3:0]`` is held at 0 while ``scan_en`` is low.
The two reset synchronizer flops are not in a chain. The SRAMs' BIST ports
are tied inactive inside the block and are not brought out.

6. Restrictions
===============

The following points limit how the block may be used.

* ``REF_TIME`` may be loaded while flows play. A load that breaks the slot
  count passes over some flows' visits and, where fewer than 6 cycles
  separate a flow's take-ups, plays silence for up to 5 visits, so that
  the affected flows play one visit later from then on (interface
  specification, section 5.1). At ``FLOWS`` = 6 every such load delays
  every flow by one sample without a crossfade, so the chip's timing loop
  should load the reference time before traffic starts, or correct it in
  whole rotations, which keeps the slot count.
* ``jbs_top.lef`` gives each signal pin the gate area and diffusion area
  that its net reaches inside the block (276 of the 304 inputs reach a
  gate), but not the metal area of the block's own wiring on that net. A
  chip-level antenna check on the abstract therefore judges the chip's
  wires against the right gates and leaves the block's side to the block's
  own sign-off, which passed.
