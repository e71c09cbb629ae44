.. ============================================================================
.. top_route.rst : top level through routing, the passage, the ECO
.. ============================================================================

=========================================
Run record: top level and its passage
=========================================

1. Trials on the first partition
================================

The top went from placement through the clock tree to global routing on
the views of the first routed partition (part-route-1). Each trial below
changed one cause of the overflow, all of it in the passage below the
monitor keep-out (x 1,500 to 2,000 um, y 950 to 1,110 um), with a few
gcells in the 10 um strip above it.

The following table gives the trials.

===========  ==============================================  =============================================
Run          Change                                          Global routing
===========  ==============================================  =============================================
top-grt-1    configuration unit in a passage region          2,929 overflowing gcells at iteration 20, stopped
top-grt-2    configuration unit free                         it settled mid-band (median x 1,565 um), stopped
top-grt-3    configuration unit with the front ends,         41 gcells over after 30 extra iterations,
             42 unread partition inputs tied                 GRT failed
top-grt-4    read data merged per partition pair             1 gcell over, then GRT-0183 (heap underflow)
                                                             in the incremental route after repair
===========  ==============================================  =============================================

On top-grt-3's placement, 563 nets crossed the keep-out's width: ingress
data to the east partitions (128), the crossbar's routes (96), read data
(64, 32 after top-grt-4), playout data of the west partitions (64), ingress
time stamps (56), and some 150 others. The passage's 150 um give about 620
horizontal tracks on Metal3 and Metal5, fewer where the rails' via stacks to
the TopMetal1 straps stand in them.

For the run on the second partition, the band's rows stop at the
keep-out's width all the way down, so that the passage holds no cells and
no rail vias, only the crossing buses. The reference-time counter, which
had a passage region in the first placement, is placed by its connections
(a region for it alone below the keep-out failed global placement with
GPL-0301 and GPL-0305).

2. On the frozen outline (top-route-1)
======================================

The top was rebuilt from synthesis on the frozen RTL, with the views of
part-route-2 (``make TOP_PART_DIR=build/p2 TOP_PART_STAGE=final
part-abstract top-final``). Two further faults came up on the way, each
fixed before the run that the table gives:

* With 2 um between the band's rows and the partitions, the first rail's
  vias to TopMetal1 no longer fitted on the new outline (PDN-0179, "Unable
  to repair all channels"); the clearance is now 4 um.
* Left free, the reference-time counter spread over the band, and its loop
  measurement missed by 14.9 ns after the tree (``u_reftime/rotation[0]``
  to ``ref_loop[6]``, 27.8 ns of arrival); it now shares the west region.

===============================  =====================================
Stage                            Result
===============================  =====================================
Placement                        3,370 scan flops in 4 top segments of 842 to 843
Clock tree, after repair         setup +0.17 ns, hold +0.08 ns (margins held)
Global route                     0 overflow, 3,429,096 um, Metal3 35.7% used, 1,092 partition-edge diodes
Global route, after repair       setup +0.070 ns, hold +0.002 ns
Detailed route                   violations after iterations 1 to 6: 51,262, 28,165, 25,768, 5,283, 1,406, 1,029, 832
===============================  =====================================

The detailed router's violations are Metal2 shorts (12,923) and Metal2
spacing (9,478) for the most part::

    Viol/Layer      Metal1   Via1 Metal2 Metal3 Metal4 Metal5
    Metal Spacing       63      0   9478    592     25     25
    Short                0      0  12923   2206    244    207

After six iterations (about 90 minutes on 12 threads) 832 were left, 541
of them on Metal2, and the run was still going when these records were
written. The report after the fifth iteration puts 704 of its 1,029
markers in the west region (x 250 to 750 um, y 1,000 to 1,200 um), where the
front ends, the configuration unit and the reference time now share one
region, capped at the passage and so denser than its nominal 0.35, and 274 beside the keep-out (x 1,500 to 2,000 um),
among the clock tree's root delay buffers and the crossing buses::

    violation type: Short
      srcs: net:ing_data\[184\] net:delaynet_87_core_clk
      bbox = (1656.8000, 1065.0200) - (1657.0000, 1065.2200) on Layer Metal2

Global routing
here had no layer adjustment: the platform's and the project's
``FASTROUTE_TCL`` are read only in ORFS's own floorplan stage, which this
flow does not run. The next run should set a Metal2 adjustment in the
top's pre-route hook, keeping Metal3 and Metal5 free for the passage, and
give the west units more rows than the region density of 0.35 now allows
before the passage.

3. Tracks and layer adjustments (top-route-2)
=============================================

The top's floorplan took the platform's tracks, which miss the cell grid:
Metal2 at a pitch of 0.42 um across sites of 0.48 um, and Metal1, Metal3 and
Metal5 at 0.48 um across rows of 3.78 um. The detailed router then found
no clean access to most Metal2 pins, which is where top-route-1's misses
were. top-route-2 takes the partition's tracks (0.48 um in x, 0.42 um in y
on Metal1 to Metal5) and puts the partitions on that grid, so that their
pins lie on the top's tracks. The west margin, the east margin and the
channel are rounded down to 39.84 um, which takes 0.48 um off the die's
width (3,558.24 x 2,229.04 um). Global routing keeps 35% of Metal2 for
routes and the rest for pin access, 80% of Metal3 and 90% of Metal5, so
that the passage still offers about 600 horizontal tracks to its 560
crossing nets.

The run also gates each chip chain's end with ``scan_en`` (section 4.3
of the specification). The partition views are part-route-2's.

===============================  =====================================  =====================================
Stage                            top-route-1                            top-route-2
===============================  =====================================  =====================================
Clock tree, after repair         setup +0.17 ns, hold +0.08 ns          setup +0.08 ns, hold +0.08 ns
Global route                     0 overflow, Metal2 17.9%, Metal3       0 overflow, Metal2 36.1%, Metal3
                                 35.7% of their tracks                  40.5% of the adjusted tracks
Global route, after repair       setup +0.070 ns, hold +0.002 ns        setup +0.075 ns
Detailed route, iteration 0      51,262 violations, 25 minutes          12,772 violations, 7 minutes
Detailed route, end              832 after 6 iterations, stopped        0 after 9 iterations, 38 minutes
===============================  =====================================  =====================================

Detailed routing ran on 12 threads (``make TOP_PART_DIR=build/p2
TOP_PART_STAGE=final NUM_CORES=12 top-final``). Its violations by iteration
were 12,772, 3,149, 3,028, 262, 54, 22, 20, 20 and 0. One round of antenna
repair then found 12 violations, and the reroute after it ended with none.

4. Sign-off on the routed top and the ECOs
==========================================

Sign-off's extraction of top-route-2's routed database (``signoff run
signoff/jbs_top.toml -D part=build/p2 --record``, stopped after the IR
check once the misses were known) found the following:

* setup -0.708 ns at the slow corner on 30 endpoints, on paths from the
  front ends into ``u_config``'s status word through ``sg13g2_buf_1``
  repeaters that drive 100 to 200 fF, which the flow's own estimate had
  at +0.075 ns,
* hold -0.089 ns (slow) and -0.038 ns (fast) on three to six scan inputs,
* slew on 763 pins, up to 13.8 ns, all on tie nets: the top's own
  floorplan runs no ``repair_tie_fanout``, so one ``sg13g2_tiehi`` drove
  639 reset and scan pins across the band,
* capacitance on 94 pins, up to 505 fF against 300 fF,
* 28 unread ``tkeep`` bits (``structure``), allowed with their reason, and
  ``u_part0``'s ``scan_in`` pins, which the scan segments rewire
  (``equiv``, functional mode).

Bench, coverage, gate-level simulation, routing, antennas, power, IR drop,
clocks, port budgets and the crossings passed on it.

The first ECO (``flow/top/eco.tcl``, on sign-off's parasitics of the
routed database) gives every tied pin its own tie cell (2,330 new), puts a
mux on ``scan_en`` ahead of each ``u_part0`` ``scan_in`` pin so that the
functional netlist keeps the RTL's port connection there, and repairs
design, setup and hold: setup went from -0.708 to +0.061 ns and hold from
-0.038 to +0.051 ns on the same parasitics. Its incremental global route
of the 9,366 touched nets had not ended after 50 minutes, so the stage
now routes the repaired placement again from global routing (0 overflow,
detailed routing 0 violations after 9 iterations, three antenna rounds).

5. Sign-off after the first ECO round
=====================================

The whole sign-off run on the first round's result (``signoff run
signoff/jbs_top.toml -D part=build/p2 --record``, from a clean checkout of
commit b504b99) ended SIGNOFF FAIL with 28 checks passed and two failed,
``slack`` and ``electrical``, with the misses below. Every other check
passed, DRC (0 markers, 2 h 50 min, the partitions as black boxes that
passed their own run) among them, and bench, coverage,
mutants (27 of 30), gate-level simulation, equivalence with the
synthesized netlist and with the RTL, structure, crossings, routing,
antennas, LVS, clocks, port budgets, power and IR drop (0.50% on VDD,
0.49% on VSS).

==========================  =====================================  ============================================
Item                        Worst                                  Where
==========================  =====================================  ============================================
Setup, slow corner          -0.064 ns, 2 endpoints                 ``stat_tready`` to ``u_config/stat_tdata``
Hold, slow corner           -0.086 ns, 1 endpoint                  ``u_config/stat_tvalid`` to a scan input
Hold, fast corner           -0.065 ns, 4 endpoints                 the same scan input and three others
Slew, slow corner           3.08 ns against 2.51 ns, 22 pins       a front end's clock-gate enable net
Capacitance, slow corner    434 fF against 300 fF, 64 pins         first-round repeaters on long band nets
==========================  =====================================  ============================================

The second round (``ECO_MARGIN`` 25%, on sign-off's parasitics of the
first round's result) repaired them in its own timing: setup from -0.050
to +0.036 ns and hold from -0.065 to +0.052 ns, with 119 buffers, 88
resized cells and 31 hold buffers. A try that rerouted only the 2,361
touched nets stopped with DRT-0352 (congested guides after antenna repair),
so this round also routes from global routing.

Flat timing of the first round's result (``make flat-timing``, both
levels' netlists and sign-off parasitics) agrees with sign-off on the
top's own paths, and finds one miss that the hierarchical run cannot see:
setup -0.255 ns at the slow corner (TNS -3.2 ns) from the reset
synchronizer into the partitions' clock gates, whose test enable is
``scan_en | ~rst_n``::

    u_reset_sync/stages[1]/Q                     4.960
    u_part2/fanout14095/X                        7.774   (partition edge)
    u_part2/u_scheduler.g_rp[5].u_gate/SCE      10.928
    data required time                          10.673
    slack (VIOLATED)                            -0.255

The partition's timing view has no clock-gating check on ``rst_n``, and the
top's flops are clocked 1.5 ns after the partitions' gates once the top's
tree is balanced to the partitions' flops, so the top neither repairs nor
reports it. Hold in flat timing equals sign-off's (-0.086 ns).

6. Sign-off after the second ECO round
======================================

The second round's result was the top's final layout until the third
round (section 7). Its whole sign-off
run (``signoff run signoff/jbs_top.toml -D part=build/p2 --record --out
build/so_top_full2``, from a clean checkout of commit ff53cb7) leaves the
misses below, each in ``signoff/pending``; every other check passed, LVS
among them, but the DRC deck, which took 2 h 50 min on the first round's
layout, had not ended when these records were written. The rerouted wires moved the
slack again, so the two rounds traded misses rather than closing them.

==========================  ===================  ===================
Item                        After round 1        After round 2
==========================  ===================  ===================
Setup, slow corner          -0.064 ns, 2         -0.151 ns, 4
Hold, slow corner           -0.086 ns, 1         -0.059 ns, 2
Hold, fast corner           -0.065 ns, 4         -0.020 ns, 2
Slew, slow corner           22 pins, 3.08 ns     6 pins, 2.69 ns
Capacitance, slow corner    64 pins, 434 fF      24 pins, 421 fF
Flat timing, setup (slow)   -0.255 ns            -0.514 ns
Flat timing, hold (fast)    -0.065 ns            -0.013 ns
==========================  ===================  ===================

The setup miss of round 2 is inside ``u_config`` (``stage_address`` to
``stage_data``), the hold misses are two scan inputs of a front end, and
the flat-timing miss is the reset into the partitions' clock gates again.
Gate-level latency, four-state reset and the scan flush pass on the final
netlist, and the TopMetal2 check passes on its GDS.

The next round should reroute incrementally, with the antenna repair's
global route allowed to end congested, and time the reset into the
partitions against their clock gates: either a clock-gating check in the
partition's timing view, or a tighter budget on ``rst_n`` at the top.

7. Local ECO rounds
===================

Each of the first two rounds routed the whole die again from global
routing, which moved the slack of every long net. A third round
(``flow/top/eco_local.tcl``, ``make top-eco-local``) starts from the final
layout with sign-off's parasitics, repairs with small margins (5% on slew
and capacitance, 0.15 ns on setup, 0.05 ns on hold), lets only new and
resized cells move in legalization, and routes only the nets whose pins
changed or moved, by incremental global routing and detailed routing. Its
result is the final layout. It touched 117 nets (14 buffers, 22 hold buffers, 13 resized cells) and took
33 minutes on 6 threads (``NUM_CORES=6``, which a rebuild should repeat), with one antenna repair for four nets.

Sign-off's slack and electrical checks on its result (``signoff run
signoff/jbs_top.toml -D part=build/p2 -D stage=eco3 --only
parasitics,slack,electrical``) and flat timing (``make flat-timing
FLAT_TOP_RUN=build/jbs_top/eco/eco3_check``) compare with the final layout
as follows.

==========================  =====================  =====================
Item                        Final layout (eco2)    Third round (eco3)
==========================  =====================  =====================
Setup, slow corner          -0.151 ns, 4           +0.156 ns
Hold, every corner          -0.059 ns, 2           +0.045 ns
Slew, slow corner           6 pins, 2.69 ns        none over
Capacitance, slow corner    24 pins, 421 fF        13 pins, 344 fF
Capacitance, typical        7 pins                 1 pin, 308 fF
Flat timing, setup (slow)   -0.514 ns              -0.153 ns
Flat timing, hold (fast)    -0.013 ns              +0.010 ns
==========================  =====================  =====================

The capacitance misses are on nets whose parasitics come from the SPEF,
which ``repair_design`` does not split. A fourth round split each net
within 5% of the limit (223 nets at the slow corner) with a buffer halfway
between driver and loads. It routed, but sign-off then found up to 2 pF on
a split buffer, 187 pins over the slew limit (15.6 ns) and setup and hold
misses of several nanoseconds, so that round was dropped. Splitting the
same nets at 10% from the final layout (284 nets) left the incremental
global route running for over 20 minutes, and it was stopped. The split
buffers stand at the intended midpoints, but the incremental global route
took many of their new nets around the partitions through the die's
margins: one net from x = 2,057 um to 1,554 um in the band was routed over
x = 6 to 3,551 um and y = 1,147 to 2,211 um. The band had no free tracks
left near them. The script removes the split nets' old wires only after
``global_route -start_incremental``, so the router may still have counted
their tracks; that was not checked. A next try should remove those wires
first. A try that split only nets over the limit itself (``ECO_SPLIT`` 0,
on the fifth round's result) still listed 112 nets in the ECO's own timing,
against the 13 that sign-off lists, partition outputs among them, and was
stopped; the ECO's capacitance figures and sign-off's need reconciling
before the next split, for example by taking sign-off's list of pins.

The fourth round stays a trial target (``make top-eco-split``). The
flat-timing miss is still the synchronized reset into the partitions'
clock gates. The top drives ``rst_n`` from the synchronizer's flop through
a ``sg13g2_buf_2`` and a ``sg13g2_buf_1`` (1.7 ns together), which the
partition's view does not show as critical. A further round (``eco5``, on the third round's result) holds that net to a budget in the ECO's own constraints:
``set_max_delay -ignore_clock_latency`` from the synchronizer's clock pin
to each partition's ``rst_n``, against which the view's setup figure (2.72
ns) and the setup uncertainty also count. A first try at 2.8 ns read -3.3
ns before any repair, which showed that the figure counts, and was
stopped. At 5.8 ns, about 0.4 ns tighter than the views, the round resized
three cells, added a repeater and two hold buffers and routed 13 nets in 20 minutes on 4
threads. Flat timing then meets setup and hold in every mode and corner:

==========================  =====================  =====================
Item                        Third round (eco3)     Reset round (eco5)
==========================  =====================  =====================
Setup, slow corner          +0.156 ns              +0.133 ns
Hold, every corner          +0.045 ns              +0.056 ns
Capacitance, slow corner    13 pins, 344 fF        13 pins, 344 fF
Flat timing, setup (slow)   -0.153 ns              +0.018 ns
Flat timing, hold (fast)    +0.010 ns              +0.010 ns
==========================  =====================  =====================

8. Sign-off of the third round
==============================

The third round's result was the final layout until the reset round. Its whole sign-off run
(``signoff run signoff/jbs_top.toml -D part=build/p2 --record --out
build/so_top_full4``, from a clean checkout of commit dfcf6f4, 2 h 56 min)
ended as follows::

    PASS  slack        42 of 42 items passed
    OPEN  electrical   15 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF OPEN jbs_top (not signed off): 29 passed; open: electrical

The open item is the capacitance limit on 13 pins, in ``signoff/pending``.
Setup slack is +0.156 ns and hold slack +0.045 ns over every mode and
corner, IR drop 0.49% on VDD and on VSS, and power 244.7 mW with the
partitions. The DRC deck found 0 markers, with the partitions as black
boxes that passed their own run. Its figures are the top's rows of
``runs/signoff.csv``.

On the final netlist and GDS, the gate-level latency (10 and 2 cycles,
spread 0), the four-state reset, the scan flush of the four chains (4,586
to 4,591 flops) and the TopMetal2 spacing check (0 violations) pass. Flat
timing misses setup by 0.153 ns on the reset into the partitions' clock
gates, which the reset round's budget closes (section 7).

9. Sign-off of the reset round
==============================

The reset round's result (``eco5``) was the final layout until the
rounds of section 10. Its whole
sign-off run (``signoff run signoff/jbs_top.toml -D part=build/p2 --record
--out build/so_top_full5``, from a clean checkout of commit 4c5f6f5) ended
SIGNOFF OPEN with 29 checks passed, DRC (0 markers) and LVS among them,
setup +0.133 ns and hold +0.056 ns at every mode and corner, and the
capacitance limit on the same 13 pins open, in ``signoff/pending``. Its
figures are the top's rows of ``runs/signoff.csv``. Flat timing meets
setup (+0.018 ns) and hold (+0.010 ns) in every mode and corner, and the
gate-level latency, four-state reset, scan flush and TopMetal2 checks pass
on its netlist and GDS.

10. Capacitance rounds and the reset drive (top-route-5)
========================================================

Three more local rounds on the reset round's result close the capacitance
limit and keep flat timing met. Each reads sign-off's timing run on its
input (``--only timing``): ``ECO_SPLIT = signoff`` takes the driver pins
from that run's ``max_capacitance.rpt`` of every mode and corner, and the
script stops on an unparsed line or a missing report (it was run once on a
report with a stray word appended to a violating line, and once on a
folder without reports, and stopped both times). Each listed net gets a
``sg13g2_buf_4`` halfway between its driver and the centre of its far
loads, those more than half the longest distance away; the near loads stay
on the driver. Every round keeps the reset budget of section 7 (5.8 ns).

==========  =========================================  =================================
Round       Change                                     Result (``--only timing``)
==========  =========================================  =================================
``eco6``    13 nets split, 30 nets routed, 36 min      1 pin over, 301.4 fF
``eco7``    1 net split, 4 nets routed, 23 min         no pin over; worst 298.8 fF
``eco8``    reset drive, 2 nets routed, 22 min         no pin over
==========  =========================================  =================================

The 13 nets were point-to-point band nets of 720 to 1,130 um, all inside
the band, so each split point lies in the band's rows. The round after
them found one further net of the same kind (``u_config/wire8234``) 1.4 fF
over; it had not been listed before, and it runs beside the split nets.
All 14 are routed in the band, unlike the nets of the earlier trial
(section 7), which had split every net within 5% of the limit by the ECO's
own figures.

After ``eco7``, flat timing missed setup by 0.053 ns (``make flat-timing
FLAT_TOP_RUN=build/jbs_top/eco/eco7_check``), on the synchronized reset
into ``u_part2``'s clock gates again: the repeater ``wire1429`` took 0.795
ns where it took 0.706 ns in ``eco5``. The path shows the cause. The
synchronizer's last flop stands at the die's west edge (x = 118 um) and
drives the first 1.3 mm of the reset net to that repeater (x = 1,461 um)
itself, 0.35 pF with a slew of 1.1 ns at the slow corner, and the
repeater's delay follows that slew. ``repair_timing`` does not rebuffer
that driver (RSZ-0075 in the ``eco6`` log). The last round
(``ECO_RESET_DRIVE = on``) puts a ``sg13g2_buf_8`` beside the flop for its
far load and leaves the near one on the flop. The flop's delay fell from
0.953 to 0.385 ns and the repeater's from 0.795 to 0.483 ns; the new buffer
takes 0.257 ns. The times in the table above include sign-off's timing run
on each round's input.

==========================  =====================  =====================  =====================
Item                        Reset round (eco5)     Split rounds (eco7)    Reset drive (eco8)
==========================  =====================  =====================  =====================
Setup, every corner         +0.133 ns              +0.177 ns              +0.177 ns
Hold, every corner          +0.056 ns              +0.057 ns              +0.057 ns
Capacitance, slow corner    13 pins, 344 fF        none over              none over
Flat timing, setup (slow)   +0.018 ns              -0.053 ns              +0.030 ns
Flat timing, hold (fast)    +0.010 ns              +0.010 ns              +0.010 ns
==========================  =====================  =====================  =====================

The first two columns of slack are sign-off's timing runs on each round
(``signoff run signoff/jbs_top.toml -D part=build/p2 -D stage=ecoN --only
timing --out build/jbs_top/eco/ecoN_check``, for ``eco5`` its whole run).
In ``eco8`` the reset path into ``u_part2`` has 0.379 ns of flat setup
slack; the worst flat setup path is inside ``u_part2`` (the writer's flow
alignment into a scheduler clock gate, +0.030 ns), and the worst flat hold
path is inside ``u_part2`` as before (+0.010 ns). The rounds ran with
``NUM_CORES=4``.

A whole sign-off run of ``eco7`` (commit bc2cf24) passed every check up to
LVS and was stopped in its DRC deck when ``eco8`` replaced it.

11. Sign-off of the final layout
================================

The last round's result (``eco8``) is the final layout. Its whole sign-off
run (``signoff run signoff/jbs_top.toml -D part=build/p2 --record --out
build/so_top_full7``, from a clean checkout of commit dffce29, 2 h 33 min)
ended as follows::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 9180 s
    SIGNOFF PASS jbs_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack is +0.177 ns and hold slack +0.057 ns over every mode and
corner. The worst pin is at 298.8 fF against the capacitance limit of 300
fF, and at 2.222 ns against the slew limit of 2.507 ns. IR drop is 0.49%
on VDD and on VSS, power 244.6 mW with the partitions, and the DRC deck
found 0 markers, with the partitions as black boxes that passed their own
run. Its figures are the top's rows of ``runs/signoff.csv``.

On the final netlist and GDS, the gate-level latency (10 and 2 cycles,
spread 0), the four-state reset, the scan flush of the four chains (4,586
to 4,591 flops, 18,350 in all) and the TopMetal2 spacing check (0
violations) pass, and flat timing meets setup (+0.030 ns) and hold (+0.010
ns) in every mode and corner (section 10).

``make signoff`` was started from a fresh clone of commit dffce29 with an
empty build folder and ``NUM_CORES=4``. Its partition stages reproduced the
partition's databases bit for bit: the floorplan, scan, power-grid,
placement, clock-tree and routed databases, the ECO's result, and the LEF
and Liberty views are identical to those of part-route-2. The synthesized
netlist differs only in the source paths of its attributes, and the
global-route database in bytes only (the same 242,699 vias and 2,272,449
um of wire). The top's floorplan, scan, power-grid, placement, clock-tree
and global-route databases then came out identical to those of the final
layout's own build. The run was stopped in the top's detailed routing
at the end of that working session (section 12 has the next one).

12. Rebuild from a clean checkout with 12 threads
=================================================

``make signoff`` now runs in three steps of two jobs each: the partition
to GDS and its views, then the top to GDS beside the partition's whole
sign-off run, then the top's whole sign-off run beside the own checks. It
was started from a fresh clone of commit 814e2fd with an empty build folder
and ``NUM_CORES=12``. The main build had run its stages with 4 to 12
threads (the partition's with 7 and 10, the top's ECO rounds with 12, 8, 6
and 4). Every database that the rebuild has written so far is the same,
or differs in a few bytes from one whose next stage is the same, so the
thread count does not change the result here.

The table below compares the rebuild with the signed-off databases
(part-route-2 and top-route-5). "Identical" is a byte compare. GDS files
were compared with KLayout's ``strmcmp``, since their headers hold the
date, and the SPEF with its date line left out.

==============================  ==========  =====================================
Stage                           Wall time   Against the signed-off database
==============================  ==========  =====================================
partition to placement          5 min       identical but 6 bytes of placement
partition clock tree, grt       5 min       identical clock tree; grt 239 bytes
partition detailed route        36 min      identical
partition ECO, GDS, views       14 min      identical (GDS, SPEF, LEF, Liberty)
top to global route             10 min      identical
top detailed route              51 min      identical
top ECO rounds 1, 2, 3, 5       130 min     identical
top ECO rounds 6 to 8           42 min      identical
top report and GDS (6_final)    2 min       identical database, GDS, netlist
==============================  ==========  =====================================

Three faults of the flow's own make files came out of this run, none of
which an earlier run had reached:

* The second step stopped at the partition's sign-off target, whose
  prerequisites had been read before the partition's variables were set
  (``/final.odb``). The earlier, serial ``make signoff`` had the same
  fault. Commit 4d16d09 reads ``flow/signoff.mk`` last.
* The sixth ECO round stopped after sign-off's timing run on its input
  ended SIGNOFF FAIL, on the capacitance misses that the round exists to
  mend. When the round first ran, those misses stood in
  ``signoff/pending``, so the verdict was OPEN and the exit code 0.
  Commit 6cb89e6 lets a round go on after exit code 1, and stops it on a
  configuration error or a missing report.
* In the third step, flat timing ran beside the top's sign-off run and
  stopped on its missing netlist and parasitics, which that run writes in
  its first minutes. It was run again once they were written, and the
  next commit runs it after the top's run.

After each, the run went on in the same build folder from the stamps that
it had left. The partition's whole run was made by ``make signoff-part``
at commit c1c0dda, beside the top's ECO rounds, in 56 min. The rounds from
the sixth on were made by ``make top-final`` at commit 6cb89e6, and the
third step by ``make -j2 -k signoff-top own-checks``.

The partition's whole run on the rebuilt partition ended as follows::

    PASS  mutants      2 of 2 items passed, 639 s
    PASS  lvs          11 of 11 items passed, 851 s
    PASS  drc          3 of 3 items passed, 3355 s
    SIGNOFF PASS jbs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal part-route-2's: setup +0.045 ns, hold +0.032 ns, IR drop
0.110%, 0 DRC markers, mutants 27 of 30 and 15 of 20 in control.

The third step ran at commit 2393038, whose design, flow and bench equal
those of the commit that records this. The top's whole run on the rebuilt
layout passed every check up to LVS (27 checks, with frozen and rebuilt
not applicable) in its first 18 minutes::

    PASS  slack        42 of 42 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 693 s
    PASS  ir           2 of 2 items passed, 699 s
    PASS  lvs          10 of 10 items passed, 1074 s

Its DRC deck, which took 2 h 33 min in top-route-5's run on the same GDS
and found 0 markers there, was still running at the end of the working
session, so this run has no verdict. The own checks on the rebuilt layout
gave the following.

==========================  ===================================================
Check                       Result
==========================  ===================================================
``gl-latency``              pass: 10 and 2 cycles, spread 0, as on the RTL
``gl-reset``                pass: 14 control outputs known after reset
``scan-flush``              pass: chains of 4,586 to 4,591 flops, 512 bits each
``tm2-check``               pass: 0 violations
``sram-clock-check``        pass at the slow and fast corners
``flat-timing``             pass: setup +0.030 ns, hold +0.010 ns (run again)
``flows-check``             fails: ``reset_mid`` at ``FLOWS`` = 8 (listed)
``refload-check``           fails: both runs (listed)
==========================  ===================================================

13. ``make signoff`` in the rebuilt folder
==========================================

``make signoff`` ran once more, as a whole, at commit 96d9511 in the
folder that the rebuild of section 12 had filled, with ``NUM_CORES=8``.
Its content stamps found every database up to date, so steps 1 and 2 built
nothing, and it ran the sign-off command at both levels, the own checks
and flat timing. Both whole runs ended SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 3560 s
    SIGNOFF PASS jbs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 9439 s
    SIGNOFF PASS jbs_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's run now finds the partition's report in the same folder, so its
levels check applies. Its figures equal top-route-5's (setup +0.177 ns,
hold +0.057 ns). The own checks gave the results of section 12, and
``make signoff`` ended with the failing status of ``flows-check`` and
``refload-check``, whose misses are listed. Flat timing gave setup
+0.030 ns and hold +0.010 ns. The top's whole run took 2 h 37 min, most of
it in the DRC deck, and ``make signoff`` 3 h 44 min.

14. Antennas across the partitions' edges (top-route-6)
=======================================================

The partition's abstract has no antenna areas, so sign-off's antenna check
and the router's antenna repair at the top both took each partition input
for a net without gates. The kit's antenna deck sees the whole GDS but
clears a net of the gate rules once any layer joins a diode or a driver to
it. A copy of that deck that counts a diode only from the layer that joins
it (``make antenna-check``, about 30 minutes) found six nets over the
ratio of 200 on top-route-5::

    marker Ant.b_Metal3             10  worst ratio   1074.3  failing 6
    marker Ant.b_TopMetal2          12  worst ratio   1077.0  failing 6
    31 rules, 58 markers on 12 gate shapes, 30 failing

The following table gives the nets.

=========================  ===========  ==========================================
Gate                       Ratio        Net
=========================  ===========  ==========================================
u_part1 ``hold13950``      1,077.0      ``ref_time[3]``, 645 um of Metal3 at the top
u_part1 ``hold13928``      1,017.3      ``ref_time[1]``, 612 um of Metal3 at the top
u_part1 ``hold14089``      520.5        ``scan_chain[7]`` into ``scan_in[3]``
inside u_part1             200.9        one net with the next, not traced
inside u_part1             200.5        one net with the one above, not traced
u_config ``_5887_``        200.3        top-level net
=========================  ===========  ==========================================

On the first three, the top-level Metal3 run along the passage joins the
driver and the partition-edge diode only through Metal4 or Metal5, so the
gate inside u_part1 sees that Metal3 alone while it is etched. The other
three partitions have the same GDS and show none of them. The last three
lie within 0.5% of the limit. The two inside u_part1 have the same Metal3
ratio, so they share a net, but the partition's database places a filler
and two flops with internal inputs at their points, and they were not
traced further. The check lets a metal ratio of up to 220
stand, as the sign-off command's notes on this copy of the deck allow, and
fails any other marker. It fails, as it must, on the top's GDS with its
diodes removed (``make antenna-check-bad``: on top-route-6, 1,193 diodes
removed, 2,106 markers of which 1,975 fail).

The antenna round ``eco9`` (``flow/top/eco_antenna.tcl``) gives every
input of the partition master the gate area that its net reaches inside
the partition, from the partition's database and the cells' LEF (154
inputs, 42 unread), and runs the router's antenna check and repair on the
routed top. It found four nets (the three above and ``ing_data[179]``
into u_part2), inserted 7 diodes and routed them with 0 violations in 14
minutes, after which the check found none. The round and the GDS step run
from ``make top-final`` gave a database, netlist and GDS identical to
those of the first run of the round.

On top-route-6, the copy of the deck passes::

    marker Ant.b_Metal3              4  worst ratio    200.9  failing 0
    marker Ant.b_TopMetal2           6  worst ratio    200.9  failing 0
    31 rules, 28 markers on 6 gate shapes, 0 failing
    ANTENNA PASS

The own checks on top-route-6 pass as on top-route-5: gate-level
latencies 10 and 2 cycles with a spread of 0, four-state reset, scan
flush of the four chains (4,586 to 4,591 flops), TopMetal2 spacing with 0
violations and the SRAM clocks. Flat timing is unchanged: setup +0.030 ns
and hold +0.010 ns.

The top's whole run on top-route-6 ended SIGNOFF PASS with 31 checks
passed and faults, frozen, rebuilt not applicable. Its figures are those of
top-route-5 (setup +0.177 ns, hold +0.057 ns, IR drop 0.49% on VDD and on
VSS) but for the worst capacitance, 298.9 fF of 300 fF against 298.8 fF,
and a cell area 38 um2 larger. Its DRC deck took 161 minutes and found 0
markers.

15. Antennas judged by sign-off, and the hand-off views
=======================================================

Sign-off 1.6d was run again on the antenna check alone, on top-route-5
(``--only antenna --out build/signoff/ant_retry_tr5``). It passes, with a
note that it leaves the nets into the partitions out::

    PASS  antenna      1 of 1 items passed, 51 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of jbs_part

On top-route-6 the same check gives no such note, because the antenna
round writes the partition inputs' gate areas into the partition master
of the top's database. It judged every net, those into the partitions
among them, and found none over the limit (``ANT-0002 Found 0 net
violations``). Sign-off therefore serves the design here, so the pending
row ``antenna-edge`` and its stand-in, the own ``make antenna-check`` on
the kit's deck, were removed. That check's last result, on top-route-6,
is in section 14.

``make handoff`` writes the views for chip integration into
``build/handoff``. The top's LEF abstract comes from
``write_abstract_lef``, and ``flow/top/handoff_antenna.py`` then gives each
signal pin the gate and diffusion areas that its net reaches inside the
block, since the abstract carries none. Each timing view is written in a
session of its own, as the partition's are. On top-route-6 the following
was written in 1.5 minutes, by ``make handoff`` in a clone whose build
folder held that layout, with ``-o`` on the layout databases so that make
took them as they were. ``make signoff`` builds the views in its third
step, which has not run since.

=================================  ==========================================
View                               Content
=================================  ==========================================
``jbs_top.lef``                    510 signal pins, 276 of 304 inputs with a
                                   gate area, 206 outputs with a diffusion area
``jbs_top_slow_1p08V_125C.lib``    ``out0_tdata[0]`` clock to output 4.12 ns,
                                   ``in0_tdata[0]`` setup -2.76 ns, hold 2.88 ns
``jbs_top_typ_1p20V_25C.lib``      2.67 ns, -1.84 ns, 1.91 ns
``jbs_top_fast_1p32V_m40C.lib``    1.89 ns, -1.34 ns, 1.38 ns
=================================  ==========================================

The 28 inputs without a gate are those that the design leaves unread. The
LEF was read back by OpenROAD and the three Liberty files by OpenSTA. The
LEF step fails, as it must, on a LEF whose pins do not match the database
(11 of 510 pins found). The views have not been used in a chip-level flow.

16. Rebuild from an empty folder beside the recorded run
========================================================

A fresh clone of commit 042b890 with an empty build folder ran steps 1
and 2 of ``make signoff`` (``make -j2 part-abstract``, then ``make -j2 -k
top-final signoff-part``, ``NUM_CORES=10``). Beside it, the top's whole
run on the top-route-6 database in the folder of section 14 was made
again with ``--record``, and ended SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 11011 s
    SIGNOFF PASS jbs_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The rebuild started at 15:55. The table below compares what it wrote, up
to the end of the working session, with the databases signed off as
part-route-2 and top-route-6. "Identical" is a byte compare.

==============================  ===========  ======================================
Stage                           Ended        Against the signed-off database
==============================  ===========  ======================================
partition to detailed route     16:56        identical (``route.odb``, ``routed.odb``)
partition ECO, GDS, views       17:12        identical; GDS by ``strmcmp``, SPEF but
                                             its date line
top to global route             17:31        identical (floorplan, place, cts, grt)
top detailed route              18:33        identical (``5_route.odb``, ``routed.odb``)
top ECO rounds 1, 2, 3, 5       20:36        identical
top ECO rounds 6, 7, 8          21:17        identical
antenna round, GDS (6_final)    21:27        identical database and netlist; GDS by
                                             ``strmcmp``
==============================  ===========  ======================================

The partition's whole run on the rebuilt partition ended SIGNOFF PASS at
18:19 with 30 checks, with part-route-2's figures (setup +0.045 ns, hold
+0.032 ns). ECO rounds 1, 2, 3 and 5 took 123 minutes, against 130 in
section 12. Both steps ended with exit code 0 after 5 h 32 min, and the
top's final database is the one that the recorded run signed off. Step 3
(the top's whole run on the rebuilt folder, the own checks, the hand-off
views and flat timing) was not run in this folder, because it would have
outlasted the working session.

17. The top on the changed partition (top-grt-5)
================================================

The top was started from an empty folder on part-route-3's views, whose LEF
now carries the partition pins' antenna areas, with the flow of commit
e011532 (the antenna round eco9 removed, ``NUM_CORES=8``). Synthesis,
floorplan, scan, grid and placement took 12 minutes. After the clock tree
the flow's repair gave setup +0.072 ns and hold +0.080 ns with estimated
wires. Global routing ended with no overflow on any layer (25% of the
resource) after 30 congestion iterations, then the repair of slew and
capacitance inserted 23 buffers in 22 nets, and the incremental routing of
those nets stopped::

    [INFO RSZ-0038] Inserted 23 buffers in 22 nets.
    global_route -end_incremental -congestion_report_file ...congestion_post_repair_design.rpt
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stock stage routes incrementally without ``-allow_congestion``, which the
first pass has, so the last gcells that the first pass left full stop it.
The frozen design passed the same step with 1 gcell over. The flow is being
changed so that slew, capacitance and the reset drive are repaired before
global routing, which leaves the stage's repair nothing to insert; the top
was not run further in this session.
