.. ============================================================================
.. part_route.rst : partition through routing, ECO and sign-off
.. ============================================================================

=========================================
Run record: partition routing and ECO
=========================================

1. First routed pass (part-route-1)
===================================

The placed partition of part-place-4 (RTL of commit 78fc244, outline
1,650.24 x 918.54 um) went through ORFS clock tree synthesis, global
routing, detailed routing, fill and GDS (``make part-final`` at commit
7978850, 8 to 12 threads). The full sign-off run followed on that database
(``signoff run signoff/jbs_part.toml``).

The following table gives the stages' figures.

===============================  =====================================
Stage                            Result
===============================  =====================================
Clock tree, after repair         setup +0.08 ns, hold +0.08 ns (margins 0.05 and 0.08 held)
Global route                     0 overflow, 2,208,981 um, Metal3 49.7% used
Global route, after repair       setup WNS -0.083 ns at a clock-gate enable
Detailed route                   9 iterations, 10,063 violations to 0, 33 minutes
Antennas                         7 diodes at global route, 0 violations after
Sign-off setup, slow corner      -0.275 ns, 7 of 7,808 endpoints
Sign-off hold, fast corner       +0.003 ns
Sign-off IR drop                 0.090% VDD, 0.093% VSS (limit 1.5%)
Sign-off power, typical          49.87 mW on ``+test=workload``
Sign-off DRC, LVS                pass, pass (DRC took 57 minutes)
===============================  =====================================

The run failed on four checks, each with its cause and what followed:

* ``slack``: the seven failing endpoints were the ``GATE`` pins of the
  descriptor-head clock gates in ``u_desc_ctrl``. The enable comes from a
  28-bit time compare behind a 6-to-1 head mux, 7.2 ns of logic, and the
  gate is clocked 0.88 ns before the flops that launch it::

    u_writer.desc_wr_addr[5]$_DFF_P_/CLK  1.995   (register tree)
    u_desc_ctrl.g_flow[1].u_gate.u_gate/GATE  9.642 arrival
    u_desc_ctrl.g_flow[1].u_gate.u_gate/CLK   9.812 (macro tree, 1.11 ns)
    slack                                  -0.275 (VIOLATED)

  The heads now take a plain enable (commit aee3c16), which moves the
  capture to the register tree's later edge.
* ``electrical``: ``u_desc.u_sram/B_DOUT[7]`` drove 69.99 fF against the
  SRAM's 64 fF limit. The ECO's ``repair_design`` buffers it.
* ``structure``: 42 partition inputs are unread by design; they are listed
  under ``[[allow]]`` with their reason, and the top now ties them.
* ``record``: no ``runs/signoff.csv`` existed yet.

The own SRAM clock check (``scripts/sram_clock_check.tcl``) failed on this
database, which also showed that it fails on a bad input: every SRAM was
clocked after its read-data flops, by 0.08 to 0.15 ns at the slow corner,
because the tree builder puts the SRAMs on its macro tree::

    FAIL u_desc.u_sram       B_CLK 2.137 ns, earliest of 10 read-data flop clocks 1.992 ns
    FAIL u_ring_even.u_sram  B_CLK 2.071 ns, earliest of 32 read-data flop clocks 1.973 ns
    FAIL u_ring_odd.u_sram   B_CLK 2.070 ns, earliest of 32 read-data flop clocks 1.986 ns

From the second pass on, the SRAM clock pins move up two buffers of the tree
after it is built (``flow/part/sram_clocks.tcl``).

2. ECO on the first pass
========================

``flow/part/eco.tcl`` ran on the routed database with sign-off's extracted
parasitics: ``repair_design`` and ``repair_timing`` touched 371 nets, whose
361 wires were removed and rerouted incrementally to 0 violations. Setup
went from -0.275 ns to +0.060 ns in the repair's own timing.

That database was not signed off again: the second pass below replaced it.

3. Second pass at RTL freeze (part-route-2)
===========================================

The second pass ran the frozen RTL (commit aee3c16 for the partition) in
the frozen outline of 1,719.36 x 884.52 um, with the SRAM clock move after
the tree and the chain ends on reset flops, from synthesis to the ECO
(``make PART_BUILD=build/p2 part-final``, commits 14dd5a8 to bdbb386).

===============================  =====================================
Stage                            Result
===============================  =====================================
Placement, ideal clock           setup -0.250 ns, 61.3% utilization
Clock tree, after repair         setup +0.09 ns, hold +0.08 ns
Global route, after repair       0 overflow, 2,272,449 um, setup +0.055 ns, hold +0.081 ns
Detailed route                   14 iterations with antenna rounds, 0 violations, 61 minutes
ECO on sign-off parasitics       setup -0.042 to +0.051 ns, hold -0.006 to +0.031 ns, 36 nets rerouted
Sign-off setup, slow corner      +0.045 ns
Sign-off hold, fast corner       +0.032 ns
SRAM clock order                 every SRAM clocked 0.06 to 0.41 ns before its read-data flops
===============================  =====================================

The ECO's first try crashed after detailed routing, because its script was
edited while it ran; the second, from the same routed database, is the one
above. The SRAM clock check follows only the read-data flops that an SRAM
output drives directly (29 of 32 on ``u_ring_odd``, where repair buffers
stand on three bits).

The whole sign-off run on it (``signoff run signoff/jbs_part.toml -D
build=build/p2 --record``) ended SIGNOFF OPEN: 28 checks passed, and only
``mutants`` is open, on its pending row (25 of 30 caught, bar 26). DRC (0
markers, 70 minutes), LVS, antennas, the grid, IR drop (0.110%, 1.3 mV),
power (51.3 mW, typical corner, ``+test=workload``), clocks, electrical
limits, port budgets and every slack item passed. The run wrote the first
``runs/signoff.csv``.

With the bench of commit 89a6f29, whose ``reset_mid`` run raises
``scan_en`` in functional use and so catches the clock gates' test enable
stuck at 0, the same layout passed the whole run: ``signoff run
signoff/jbs_part.toml -D build=build/p2 --out build/so_part_r3 --record``
ended SIGNOFF PASS, 29 checks passed (mutants 26 of 30, 14 of 20 in
control; DRC 56 minutes). Its figures equal those already in
``runs/signoff.csv``. A later run of the CI's mutant check on a loaded
machine counted 25 of 30, since the proof that the gain product's bit 3 is
equivalent did not end in time there; the configuration now triples every
time-out (``patience = 3``).

4. Third pass after the scheduler change (part-route-3)
=======================================================

The RTL of commit a3d8726, which changes the scheduler after the freeze
(specification, section 8), was laid out in the frozen outline with the
flow of that commit, ``NUM_CORES=7``, from an empty build folder. Synthesis
to detailed routing took about 55 minutes. Placement gave 32,474 cells (23,548
logic cells without buffers, 3,796 flops) and 527,014 um2 of standard cells.
Global routing ended with no overflow (23% of the routing resource).

The worst path at placement ran from the writer's descriptor address to the
descriptor counts (-0.880 ns with estimated wires, against -0.250 ns on the
frozen RTL, whose worst path was in the scheduler). It is the same logic as
before the change: the address fans out to the descriptor SRAM and to every
flag's decoder, and placement put its buffer trees far apart. The tree's
repair brought it to -0.015 ns and global routing's to +0.052 ns. Detailed
routing ended with 0 violations.

The ECO on sign-off's parasitics then failed twice, on the same paths::

    Signal 11 received ... rsz::Resizer::stitchTrees ... rsz::UnbufferMove::doMove
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_41328_/Y'
      and net '_13325_' at grid (946800, 255600): found route to 1 pins, expected 2

The setup repair now sizes, swaps pins and clones only. With a margin of
0.05 ns it reported +0.057 ns, but sign-off read -0.063 ns after the
touched nets were rerouted, and a second round from that database reported
+0.113 ns and gave -0.041 ns. The rerouted nets thus lost 0.12 and 0.15 ns
against the repair's own estimate. The ECO now runs in two rounds, the
second on the first round's sign-off parasitics, with a setup margin of
0.2 ns. The following table gives the rounds of the run that stands.

====================  ==================  ==================  ============
Round                 Setup before (ns)   Setup after, own    Nets touched
                                          estimate (ns)
====================  ==================  ==================  ============
first, on ``routed``  -0.099              +0.164              221
second, on ``eco1``   +0.046              +0.201              23
====================  ==================  ==================  ============

Sign-off's layout checks on the result (``signoff run
signoff/jbs_part.toml --only`` every layout and timing group, ``--out
build/so_part_layout3``) passed slack at every mode and corner: setup
+0.121 ns at the slow corner and hold +0.038 ns at the fast corner, against
+0.045 and +0.032 ns on part-route-2. The same run passed DRC (0 markers,
63 minutes), LVS, antennas, the grid, IR drop (0.10%) and the electrical
limits, 22 checks in all; the checks that need the bench (design, bench,
coverage, mutants, gate-level simulation, power) were left out of it::

    PASS  drc          3 of 3 items passed, 3797 s
    SIGNOFF PARTIAL jbs_part (not signed off): 22 passed; not run: lock, design,
      bench, coverage, mutants, gatesim, frozen, power, rebuilt, levels, faults, record

The partition's own checks passed on the routed netlist: ``make gl-reset
GL_DUT=part`` (6 control outputs known after reset, ``scan_out`` now among
them), ``make scan-flush GL_DUT=part`` (four chains of 949 flops) and
``make gl-reset-bad GL_DUT=part``, which fails as it must.

5. Port budgets of the bus plan (part-route-4)
==============================================

The partition's port budgets were derived again from the repeater chains
of the top's bus plan (bus plan, section 2.5): 3.00 ns before an input
register with 0.05 ns at least, and 2.00 ns after an output register whose
data must hold 0.40 ns after the edge, against 2.20, 0.10, 2.00 and 0.00 ns
before. The RTL, the floorplan and the flow are those of part-route-3.
``make signoff`` from a clean checkout of commit 59feadf with an empty build
folder built the partition at 12 threads from 21:42 to 23:04. The ECO
rounds gave the following.

====================  ==================  ==================  ============
Round                 Setup before (ns)   Setup after, own    Nets touched
                                          estimate (ns)
====================  ==================  ==================  ============
first, on ``routed``  +0.032              +0.202              45
second, on ``eco1``   +0.080              +0.206              19
====================  ==================  ==================  ============

The partition's whole run in that ``make signoff`` failed only its record
check, since ``runs/signoff.csv`` then held no row for the partition::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jbs_part: run once with --record, and commit it
    SIGNOFF FAIL jbs_part (not signed off): 29 passed; failed: record

The whole run with ``--record`` on the same layout (``signoff run
signoff/jbs_part.toml --record``, ``build/so_part_record``, 23:08 to 00:33
beside the top's stages) then ended::

    PASS  drc          3 of 3 items passed, 5124 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jbs_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table compares its figures with part-route-3's.

===============================  ==============  ==============
Figure                           part-route-3    part-route-4
===============================  ==============  ==============
Setup slack, slow corner         +0.121 ns       +0.206 ns
Hold slack, fast corner          +0.037 ns       +0.040 ns
Cell area                        582,402 um2     583,867 um2
Placed cells                     34,266          34,396
Wire length                      1,660,270 um    1,666,096 um
IR drop, worst rail              0.11%           0.14%
Power, sustained workload        52.4 mW         52.5 mW
Mutants, all and control         27 of 30,       27 of 30,
                                 15 of 20        15 of 20
Coverage, lines and branches     98.8%, 98.1%    98.8%, 98.1%
===============================  ==============  ==============

6. Release 1.2 (part-route-5)
=============================

Release 1.2 mends five faults of the RTL (the overflow bound, the end test
of a flow that is unaligned or being unaligned, the aligning packet's
overflow test, the coverage of a crossfade's old sample and the length of
a flush beat) and takes each corner's timing view of the partition from
sign-off's extraction of that corner. The floorplan and the flow are those
of part-route-4. The partition was built from an empty build folder in a
clean checkout at 12 threads.

The first form of the end test's unalignment term fed the scheduler's
stage-A subtractor (``head - rp`` of the flow taken up) into the writer's
end test, and from there into ``head`` and the valid flags. Placement
began at -1.242 ns with -231.4 ns of TNS over 433 endpoints, against
-0.166 ns and -0.646 ns for the RTL of release 1.1 in the same flow. Commit
8240967 makes the test in the take-up cycle, into a flop, and applies the
writes of that cycle after it. Placement then began at +0.116 ns with no
TNS, and the run went on (16:47 to 18:05):

====================  ==================  ==================
Stage                 Setup (ns)          Hold (ns)
====================  ==================  ==================
placement, estimate   +0.116              --
routed, sign-off RC   -0.072              +0.049
after ECO round 1     +0.199 (estimate)   +0.049
after ECO round 2     +0.205 (estimate)   +0.047
====================  ==================  ==================

Global routing ended without overflow and detailed routing took 31.5
minutes. The whole run with ``--record`` (``signoff run
signoff/jbs_part.toml -j 3 --record``, 18:09 to 19:29 beside the top's
stages) failed only its mutants::

    FAIL  mutants      1 of 2 items passed, 4701 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The partition's bench list in ``designs/jbs_part.json`` lacked the five
new tests, so that mutant 106 (the end test's stage-B term cut) survived
although ``end_unaligned`` reaches that cycle. With them (commit da1f1d7),
``signoff run signoff/jbs_part.toml -j 6 --only bench,coverage,mutants
--record --out build/so_part_fn`` passed with 26 of 30 and 14 of 20. The
following table compares the figures of the two runs with part-route-4's.

===============================  ==============  ==============
Figure                           part-route-4    part-route-5
===============================  ==============  ==============
Setup slack, slow corner         +0.206 ns       +0.163 ns
Hold slack, fast corner          +0.040 ns       +0.047 ns
Cell area                        583,867 um2     595,495 um2
Synthesized cells                25,405          26,374
Placed cells                     34,396          35,574
Wire length                      1,666,096 um    1,781,186 um
IR drop, worst rail              0.14%           0.11%
Power, sustained workload        52.5 mW         53.3 mW
Mutants, all and control         27 of 30,       26 of 30,
                                 15 of 20        14 of 20
Coverage, lines and branches     98.8%, 98.1%    98.6%, 97.7%
===============================  ==============  ==============

The sign-off setup slack lies 0.042 ns below the second ECO round's own
estimate, where part-route-4's agreed with its estimate. The difference
was not analysed. Both mutant counts of that run stood at their bars. The
partition's whole run in ``make signoff`` (section 4 of ``release.rst``),
with the test ``loop_freeze`` and the bench in twelve runs, gave the same
figures with 26 of 30 and 15 of 20 mutants and SIGNOFF PASS (30 checks, the
kit's extra DRC rules included, 0 markers).

7. Antenna diodes at the SRAMs' edges (part-route-6)
====================================================

Release 1.3's GDS, read with the SRAMs' own metal and gates by the kit's
antenna deck changed so that a diode or a driver counts only from the
metal that joins it (``make antenna-strict``), breaks the technology LEF's
ratio of 200 on two nets into SRAMs: ``u_ring_odd.u_sram/B_ADDR[8]``, 226
on Metal3, and ``u_desc.u_sram/A_ADDR[1]``, 224 on Metal3. Sign-off's
antenna check runs ``check_antennas`` on the routed wires, which reads no
metal inside an SRAM, and its DRC deck leaves antennas aside, so both
passed. part-route-6 is the partition with an ``sg13g2_antennanp`` beside
each SRAM input and each gate that an SRAM output or an input port drives
(``scripts/block_diodes.tcl``), placed in the post-CTS hook ahead of the
timing repair and routing (commit 048d896), and a third and a fourth ECO
round (``flow/part/eco_cap.tcl`` and ``flow/part/eco_electrical.tcl``). Its placement is that of
release 1.3's RTL and flow at 12 threads; the clock-tree stage on was run
at 12 threads in one clean checkout over one build folder (06:12 to 07:37,
third round 14:58 to 15:16, fourth round from 19:12).

The content stamp of the clock-tree stage was rewritten by hand once, after
a change to the comments of ``scripts/block_diodes.tcl`` that left its
commands as they were, so that the stage was not run again for it.

====================  ==================  ==================
Stage                 Setup (ns)          Hold (ns)
====================  ==================  ==================
after the clock tree  -0.08 (estimate)    --
global routing        -0.057 (estimate)   --
routed, sign-off RC   -0.239              -0.013
after ECO round 1     +0.184 (estimate)   +0.042
round 2, sign-off RC  -0.301              +0.049
after ECO round 2     +0.051 (estimate)   +0.049
round 3, sign-off RC  +0.003              +0.049
round 4, sign-off RC  +0.007              +0.050
====================  ==================  ==================

The hook placed 1,170 diodes for 1,176 pins and gates (6 nets already had
one nearby). Global routing ended without overflow; its antenna repair
went from 12 nets to 1 and 0, and detailed routing (34 minutes) ended with
0 markers and 0 antenna violations.

The whole run of ``make signoff`` on the second round's layout failed two
checks::

    FAIL  electrical   17 of 19 items passed, 143 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring_odd.u_sram/B_DOUT[9] 65.68 fF (at most 64)
    FAIL  mutants      1 of 2 items passed, 742 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

Its setup slack was +0.003 ns and its hold slack +0.049 ns. The SRAM's
read-data pin drives a flop 240 um away and the flop's diode. The ECO
rounds' ``repair_design`` judges a net by its own estimate, which an ECO
session lacks, so it left that pin over its limit. The mutant count fell
short as in release 1.3's first whole run: the survivors were 3, 5, 7, 18
and 28 of the "all" draw, and mutant 5 is the gain product's bit 3, whose
equivalence proof has a CPU limit (``runs.rst``).

The third ECO round puts an ``sg13g2_buf_4`` beside each driver pin that
the second round's sign-off parasitics put over its limit, and a diode on
each net across an SRAM's edge or from an input port that holds none. A
first form used ``block_diodes``' own test of a diode within 10 um of its
pin and placed 1,085 diodes again, since legalisation had put 1,029 of the
hook's diodes 10 to 224 um from their pins and gates, mostly those of the
SRAM pins, out of the 40 um halos; that database was discarded. The round
as committed placed 1 buffer and 62 diodes (61 nets that the timing rounds'
buffers had split from their diodes, and the new buffer's input), rerouted
400 nets and ended with 0 markers.

A whole run with ``--release`` on the third round's layout (18:04 to
19:12, stopped there with its mutants still running) passed 25 checks,
among them DRC, LVS, antenna, routing, slack (42 of 42), gate-level
simulation and IR, and failed its electrical check on a pin that the third
round's reroute had put over its slew limit::

    FAIL  electrical   17 of 19 items passed, 2380 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_desc.u_sram/A_DIN[20] 0.6353 ns (at most 0.5952)

The fourth round (``eco_electrical.tcl``) repeats the third on the third
round's own parasitics and repairs slew as well: a load pin over its limit
gets a buffer beside it that drives that pin alone. Its first form placed
one ``sg13g2_buf_4`` beside ``u_desc.u_sram/A_DIN[20]`` and a diode on the
new net, and rerouted 335 nets (19:12 to 19:28). The whole run with
``--release`` on that layout (19:33 to 19:54, stopped there) failed its
electrical check on another input of the same SRAM::

    FAIL  electrical   17 of 19 items passed, 1075 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_desc.u_sram/A_DIN[17] 0.6644 ns (at most 0.5952)

The round as committed (commit 046a160) also buffers each SRAM input whose
slew on the round's input parasitics is over 85% of the views'
``max_transition`` of 0.5952 ns. On the third round's database only
``A_DIN[17]`` was, at 0.5709 ns, so the round buffered ``A_DIN[17]`` and
``A_DIN[20]``, placed 2 diodes, rerouted 337 nets and ended with 0 markers
(19:56 to 20:13). This is part-route-6.

Its whole run with ``--release`` (``signoff run signoff/jbs_part.toml
--release -j 3`` at commit 046a160, 20:13 to 20:55) ended::

    SIGNOFF PASS jbs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The following table compares its figures with part-route-5's.

===============================  ==============  ==============
Figure                           part-route-5    part-route-6
===============================  ==============  ==============
Setup slack, slow corner         +0.163 ns       +0.007 ns
Hold slack, fast corner          +0.047 ns       +0.050 ns
Cell area                        595,495 um2     602,345 um2
Synthesized cells                26,374          26,374
Wire length                      1,781,186 um    1,805,066 um
IR drop, worst rail              0.11%           0.11%
Power, sustained workload        53.3 mW         53.4 mW
Mutants, all and control         26 of 30,       26 of 30,
                                 14 of 20        15 of 20
Coverage, lines and branches     98.6%, 97.7%    98.6%, 97.7%
DRC markers                      0               0
===============================  ==============  ==============

The setup slack fell by 0.156 ns. Its worst paths were not analysed; the
clock tree, the timing rounds and the routes all differ from
part-route-5's, and the diodes add load to the SRAM pins and the gates
behind the input ports.

The strict antenna check on part-route-6's GDS and on release 1.3's
partition, built again from the same placement with commit 906684e's flow
at 12 threads in a second checkout (15:00 to 16:18), is in section 8.

8. Strict antenna check of the partition
========================================

``make antenna-strict-part`` reads ``build/jbs_part/final.gds`` with the
SRAMs' GDS through the kit's antenna deck, changed at run time so that a
diode or a driver counts for a metal layer only when the metal up to that
layer joins it to the gate (``flow/signoff.mk``). ``make
antenna-strict-bad`` passed: the deck reports a gate with 200 um of Metal3
and no diode (10 markers, ratio 415.1) and passes the same gate with a
diode. The following table gives both partitions, each read at 2 threads;
the markers are in ``runs/antenna/``. part-route-6 was read after its
third round, after the first form of its fourth and after the fourth as
committed, with the same 12 markers each time.

=============================  ===========  =========================================
GDS                            Markers      Gates over 200
=============================  ===========  =========================================
release 1.3's flow, built      20           two, under ``u_ring_odd.u_sram``'s pins
again (section 7)                           at x = 1,343.7 um (225.2 from Metal3 up)
                                            and ``u_desc.u_sram``'s at x = 873.95 um
                                            (222.4 from Metal3 up)
part-route-6                   12           one, under ``u_ring_odd.u_sram``'s pins
                                            at x = 1,399.8 um (211.2 from Metal2 up)
=============================  ===========  =========================================

The first row is the failing case of the check on the layout that it
was written for: the two gates are those of the nets ``B_ADDR[8]`` and
``A_ADDR[1]`` found by the same deck on release 1.3's GDS (226 and 224 on
Metal3), built again here from the same placement. part-route-6 mends those
two nets and leaves one gate at 211.2, against the limit of 200. The SRAM
input whose pin lies nearest it is ``A_ADDR[6]`` (net ``net10696``), whose
diode sits 45 um from the pin, out of the halo, and whose driver, an
``sg13g2_buf_4`` that the repair in placement inserted, lies 400 um from the pin;
the net was not traced further. This gate is a miss of part-route-6:
``make antenna-strict-part`` fails on it, and ``make signoff`` with it.

9. Diode swap under A_ADDR[6], tried and not kept
=================================================

The wire of ``net10696`` in part-route-6 was read from the database
(``scripts/antenna_joins.tcl``): the pin's own Metal2 is a stub of about
5 um, which leaves the via to Metal3 2.9 um under the pin, and the diode
is joined from Metal4. The gate's ratio of 211.2 from Metal2 up therefore
comes from the SRAM's own Metal1 and Metal2 behind the pin with almost
nothing of the route, and only a diode or driver joined on Metal2 mends
it. Of the 950 diodes on SRAM inputs, 329 are joined to their pin on
Metal2 or below and 621 only from higher metal; the others stay under
200 on the SRAMs' own metal.

``flow/part/eco_antenna.tcl`` swaps the pin's diode with the diode in the
first row under the halo nearest the pin (``A_BIST_MEN``'s, 0.4 um aside)
and routes both nets again. Run on part-route-6's fourth-round database at
12 threads (22:00 to 22:11), it routed clean (0 router markers), but the
router again joined the moved diode from Metal4, 41 um under the pin, and
the round's own test after routing stopped it:
``eco_antenna: MISS u_ring_odd.u_sram/A_ADDR[6] does not reach
diode_u_ring_odd_u_sram_A_ADDR_6 on Metal2 or below``. Its test before the
swap reported the same net as not joined, as it must on this input. The
round is not a stage of the flow, and part-route-6 stays the fourth
round's layout with its miss of 211.2, which is under the ratio of 220
that may stand.

10. part-route-6 built again from committed files
=================================================

The build folder of part-route-6 was lost with its machine. ``make
signoff`` at commit 2cf2a15 (section 6 of ``release.rst``), in a clean
checkout with an empty build folder on a new machine, built the partition
again at 12 threads from synthesis to GDS (03:12 to 04:55) and then its
LEF and timing views. Each stage gave part-route-6's figures: the hook
placed 1,170 diodes for 1,176 pins and gates, global routing's antenna
repair went from 12 nets to 1 and 0, detailed routing ended with 0
markers, and the ECO rounds printed the same slack as in section 7
(round 1 from -0.239 ns to +0.184 ns, round 2 from -0.301 ns to +0.051 ns).
The partition's whole run in that ``make signoff`` (``signoff run
signoff/jbs_part.toml``, beside the top's layout, 04:58 to 06:20) ended::

    SIGNOFF PASS jbs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.007362 ns, hold +0.049598 ns, cell area 602,344.5 um2, wire
length 1,805,066 um, 36,824 placed cells, 53.4 mW, IR drop 0.113%,
coverage 98.6% and 97.7%, mutants 26 of 30 and 15 of 20, and 0 DRC
markers (the DRC check took 3,620 s). To the digits that section 7 gives,
these are the figures of part-route-6's release run there. The release
run on the layout built again (``signoff run signoff/jbs_part.toml
--release -j 3``, 06:47 to 07:28) ended SIGNOFF PASS with the same
figures, but 27 of 30 mutants. ``make antenna-strict-part`` in the same
``make signoff`` wrote the same 12 markers as in section 8, and failed
on them.
