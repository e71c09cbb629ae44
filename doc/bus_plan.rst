.. ============================================================================
.. bus_plan.rst : long buses of the top level
.. ============================================================================

=======================
Longforden-JBS bus plan
=======================

1. Buses
========

Every bus of the top level runs in the band between the partition rows.
Each bus has a register at each end, so every route is one cycle of
8.70 ns. The reference time passes one station register in ``u_reftime``
on its way to the partitions. No other bus needs a station in this pass.
The port budgets of the partition (2.20 ns before an input register and
2.00 ns after an output register) were derived for a route of about 1.8 mm
with one station at the far end.

The following table lists the long buses, per partition where the four
copies of a bus differ.

==================  ==========================  ==========================  =====  ==========================
Bus                 From                        To                          Bits   Longest route
==================  ==========================  ==========================  =====  ==========================
Ingress             front end output register   partition ``ing_*`` input   110    ``u_part2``, ``u_part3``
Configuration       ``u_config`` command        partition ``cfg_*`` input   47     ``u_part2``, ``u_part3``
Read data           partition ``cfg_rdata``     ``u_config`` read stage     33     east pair, merged
Reference time      ``u_reftime`` station       partition ``ref_time``      8      ``u_part2``, ``u_part3``
Playout             partition ``play_*``        crossbar input register     49     ``u_part0``, ``u_part1``
Scan                partition ``scan_out``      next partition ``scan_in``  4      ``u_part1`` to ``u_part2``
==================  ==========================  ==========================  =====  ==========================

Of the reference time only the low byte {rotation[3:0], slot[3:0]} reaches
the partitions, and of the configuration bus only the word address and
16 bits of write data. The read data of the west pair and of the east pair
are merged beside each pair, since a partition drives zero outside its
response cycle.

2. Layers and repeaters
=======================

The buses are routed by the router on Metal2 to Metal5, with Metal3 and
Metal5 carrying the length of the band. TopMetal1 is left to the supply
straps of the band and TopMetal2 to the supply of the top. The repeaters are
the buffers of the ``repair_design`` and ``repair_timing`` steps of the
flow. No repeater is placed by hand in this pass.

Every bus that crosses the middle of the die runs through the passage below
the monitor keep-out, which takes about 150 um of the height of the band.
The passage holds no rows, so that its tracks carry only these buses. About
560 nets cross there (run top-grt-3). The passage has 714 horizontal tracks
on Metal3 and Metal5 at the 0.42 um pitch, and global routing offers 80% of
them on Metal3 and 90% on Metal5 (about 600).

3. Routed slack
===============

The figures of this section are from the routed top after its last ECO
round (top-route-5, ``build/jbs_top/6_final.odb``). They use the parasitics
that sign-off extracted from it and the timing views of the partition from
part-route-2. ``scripts/bus_report.tcl`` reports them in openroad, one corner
a session. For each bus of each partition it gives the worst path, the
repeaters on it (buffers and inverters), the distance between its ends and
the layers of its nets. Metal1, which every pin uses, is left out of the
layers.

The following table gives the setup slack at the slow corner and the hold
slack at the fast corner, in mode ``func``.

==========  ========  ===========  ==========  =========  ==================  =========
Bus         Copy      Setup (ns)   Repeaters   Length     Layers              Hold (ns)
==========  ========  ===========  ==========  =========  ==================  =========
Ingress     u_part0   3.477        6           257 um     M2 M3 M4 M5 TM1     0.211
Ingress     u_part1   6.144        1           273 um     M2 M3 M4 M5         0.156
Ingress     u_part2   3.561        3           1,202 um   M2 M3 M4 M5         0.458
Ingress     u_part3   4.022        3           1,297 um   M2 M3 M4 M5         0.475
Config      u_part0   5.305        1           508 um     M2 M3 M4 M5         0.454
Config      u_part1   5.321        1           562 um     M2 M3 M4 M5         0.363
Config      u_part2   2.449        2           2,383 um   M2 M3 M4 M5         0.799
Config      u_part3   2.438        2           2,535 um   M2 M3 M4 M5         0.761
Read data   u_part0   4.608        1           197 um     M2 M3 M4 M5         0.482
Read data   u_part1   4.386        5           214 um     M2 M3 M4 M5         0.496
Read data   u_part2   3.367        3           2,101 um   M2 M3 M4 M5         0.624
Read data   u_part3   3.533        3           2,141 um   M2 M3 M4 M5         0.595
Ref. time   u_part0   6.066        0           356 um     M2 M3 M4 M5         0.294
Ref. time   u_part1   6.131        0           122 um     M2 M3 M4 M5         0.262
Ref. time   u_part2   3.759        2           2,130 um   M2 M3 M4 M5         0.994
Ref. time   u_part3   3.771        2           1,881 um   M2 M3 M4 M5         0.986
Playout     u_part0   2.619        7           2,226 um   M2 M3 M4 M5 TM1     0.328
Playout     u_part1   4.556        2           1,823 um   M2 M3 M4 M5         0.350
Playout     u_part2   6.063        0           446 um     M2 M3 M4            0.254
Playout     u_part3   6.162        0           218 um     M2 M3 M4            0.207
Scan        u_part0   0.218        1           1,732 um   M2 M3 M4 M5         0.387
Scan        u_part1   4.364        0           2,147 um   M2 M3 M4 M5         0.387
Scan        u_part2   4.364        0           2,147 um   M2 M3 M4 M5         0.401
Scan        u_part3   6.067        0           388 um     M2 M3 M4            0.401
==========  ========  ===========  ==========  =========  ==================  =========

The length is the distance between the ends of the worst path, not the
length of one bus, so a short entry can be a path to a near register.

Every bus closes in one cycle. The least setup slack is 0.22 ns, on the scan
inputs of ``u_part0``, where the ``scan_in`` ports reach the partition
through the functional-mode mux. On a functional bus the least setup slack
is 2.44 ns. The least hold slack is 0.16 ns. The long buses use Metal2 to
Metal5, and a playout net and an ingress net of ``u_part0`` touch TopMetal1
at a partition edge.

The two spare latency edges stay unused. On the routed netlist the
gate-level bench (``make gl-latency``) measures 10 cycles of playout latency
and 2 cycles of reference-time latency with no spread, as on the RTL.
