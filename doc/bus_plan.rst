.. ============================================================================
.. bus_plan.rst : long buses of the top level, first cut
.. ============================================================================

========
Bus plan
========

1. Buses
========

Every bus of the top level runs in the band between the partition rows.
Each one has a register at each end, so every route is one cycle of
8.70 ns. The reference time passes one station register in ``u_reftime``
on its way to the partitions; no other bus needs a station in this pass.
The partition's port budgets (2.20 ns before an input register, 2.00 ns
after an output register) were derived for a route of about 1.8 mm with
one station at the far end.

The following table lists the long buses, per partition where its four
copies differ.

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
the partitions, and of the configuration bus the word address and 16 bits of
write data. The read data of the west pair and of the east pair are merged
beside each pair, since a partition drives zero outside its response cycle.

2. Layers and repeaters
=======================

The buses are routed by the router on Metal2 to Metal5, with Metal3 and
Metal5 carrying the band's length. TopMetal1 is left to the band's supply
straps and TopMetal2 to the top's supply. Repeaters are the flow's
``repair_design`` and ``repair_timing`` buffers; no repeater is placed by
hand in this pass.

Every bus that crosses the middle of the die runs through the passage below
the monitor keep-out, about 150 um of the band's height. It holds no rows,
so that its tracks carry only these buses. About 560 nets cross there
(run top-grt-3), against about 620 horizontal tracks on Metal3 and Metal5.

3. Routed slack
===============

The top's detailed routing had not finished when this cut was written, so
the figures below are from its database after the clock tree and global
routing (top-route-1, ``build/jbs_top/5_1_grt.odb``), with wires estimated
from placement and the partition's timing views of part-route-2. They are
estimates. ``scripts/bus_report.tcl`` gives them, one corner a session: the
worst path through each bus of each partition, its repeaters (buffers and
inverters on the path) and the distance between its ends. Routed layers are
given once the database is routed.

The following table gives setup slack at the slow corner and hold slack at
the fast corner, in mode ``func``.

==========  ========  ===========  ==========  =========  ===========
Bus         Copy      Setup (ns)   Repeaters   Length     Hold (ns)
==========  ========  ===========  ==========  =========  ===========
Ingress     u_part0   3.818        4           349 um     0.202
Ingress     u_part1   5.917        1           255 um     0.089
Ingress     u_part2   4.998        1           1,092 um   0.106
Ingress     u_part3   5.038        1           1,183 um   0.107
Config      u_part0   5.367        0           544 um     0.641
Config      u_part1   5.392        0           825 um     0.544
Config      u_part2   4.656        0           2,304 um   0.579
Config      u_part3   4.622        0           2,584 um   0.603
Read data   u_part0   4.868        3           544 um     0.535
Read data   u_part1   4.472        5           236 um     0.560
Read data   u_part2   3.115        5           2,253 um   1.537
Read data   u_part3   3.526        4           1,996 um   1.531
Ref. time   u_part0   5.493        0           248 um     0.604
Ref. time   u_part1   5.393        0           216 um     0.687
Ref. time   u_part2   4.696        0           2,050 um   0.931
Ref. time   u_part3   4.718        0           1,975 um   0.914
Playout     u_part0   3.388        6           1,969 um   0.132
Playout     u_part1   4.688        0           1,812 um   0.101
Playout     u_part2   5.939        0           1,628 um   0.385
Playout     u_part3   5.991        0           1,563 um   0.424
Scan        u_part0   4.975        0           1,669 um   0.355
Scan        u_part1   4.915        0           2,147 um   0.355
Scan        u_part2   4.915        0           2,147 um   0.372
Scan        u_part3   3.284        --          --         0.372
==========  ========  ===========  ==========  =========  ===========

The length is that of the worst path's ends, not of one bus, so a short
entry can be a path to a near register. The scan row of ``u_part3`` ends at
the ``scan_out`` port, which the script does not describe (it prints the
slack alone). Every bus closes in one cycle with more than 3 ns of setup
slack, so the two spare latency edges stay unused, and hold is met at the
fast corner before hold repair. The routed figures remain to be taken.
