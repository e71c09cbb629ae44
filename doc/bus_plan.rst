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

The router alone chose the layers of each bus. The flow sets only the range
of signal layers (Metal2 to TopMetal1) and the global-routing adjustments of
``flow/top/pre_grt.tcl``, which keep a third of Metal2 for pin access and
leave 80% of Metal3 and 90% of Metal5 to the router. The routed layers are
those of the table in section 3. The next revision would give the nets of
the ingress, configuration, read-data and playout buses a layer range of
Metal3 to Metal5 in global routing, so that the band-length segments stay
off Metal2, and would place the repeaters of the far pair's buses at fixed
points in the band in place of those that the repair steps insert.

Every bus that crosses the middle of the die runs through the passage below
the monitor keep-out, which takes about 150 um of the height of the band.
The passage holds no rows, so that its tracks carry only these buses. About
560 nets cross there (run top-grt-3). The passage has 714 horizontal tracks
on Metal3 and Metal5 at the 0.42 um pitch, and global routing offers 80% of
them on Metal3 and 90% on Metal5 (about 600).

3. Routed slack
===============

The figures of this section are from the routed top after its last ECO
round (top-route-9, from ``make signoff`` at commit c1df57e). They use the
parasitics that the top's whole sign-off run in that ``make signoff``
extracted, and the partition's timing views from the same run.
``make bus-report`` runs ``scripts/bus_report.tcl`` in openroad, one corner
a session. For each bus of each partition it gives the worst path, the
repeaters on it (buffers and inverters), the distance between its ends and
the layers of its nets. Metal1, which every pin uses, is left out of the layers.

The following table gives the setup slack at the slow corner and the hold
slack at the fast corner, in mode ``func``.

==========  ========  ===========  ==========  =========  ==================  =========
Bus         Copy      Setup (ns)   Repeaters   Length     Layers              Hold (ns)
==========  ========  ===========  ==========  =========  ==================  =========
Ingress     u_part0   2.926        3           250 um     M2 M3 M4 M5         0.228
Ingress     u_part1   5.416        1           243 um     M2 M3 M4            0.225
Ingress     u_part2   4.943        2           932 um     M2 M3 M4 M5         0.345
Ingress     u_part3   4.921        1           816 um     M2 M3 M4 M5         0.286
Config      u_part0   5.577        0           510 um     M2 M3 M4 M5         0.491
Config      u_part1   5.633        0           562 um     M2 M3 M4 M5         0.404
Config      u_part2   4.612        1           2,267 um   M2 M3 M4 M5         0.665
Config      u_part3   4.598        1           2,321 um   M2 M3 M4 M5         0.621
Read data   u_part0   4.525        4           204 um     M2 M3 M4 M5         0.505
Read data   u_part1   4.318        5           214 um     M2 M3 M4 M5         0.491
Read data   u_part2   2.826        5           1,963 um   M2 M3 M4 M5         0.669
Read data   u_part3   3.570        3           2,200 um   M2 M3 M4 M5         0.652
Ref. time   u_part0   5.801        0           349 um     M2 M3 M4 M5         0.531
Ref. time   u_part1   5.860        0           100 um     M2 M3 M4 M5         0.496
Ref. time   u_part2   4.876        1           2,108 um   M2 M3 M4 M5         0.733
Ref. time   u_part3   4.881        1           1,859 um   M2 M3 M4 M5         0.734
Playout     u_part0   3.670        6           2,226 um   M2 M3 M4 M5         0.198
Playout     u_part1   4.847        0           1,957 um   M2 M3 M4 M5         0.279
Playout     u_part2   6.014        0           1,730 um   M2 M3 M4 M5         0.265
Playout     u_part3   6.181        0           1,618 um   M2 M3 M4 M5         0.299
Scan        u_part0   1.409        2           1,732 um   M2 M3 M4 M5         0.584
Scan        u_part1   4.940        0           2,147 um   M2 M3 M4 M5         0.584
Scan        u_part2   4.940        0           2,147 um   M2 M3 M4 M5         0.607
Scan        u_part3   3.839        2           86 um      M2 M3               0.207
==========  ========  ===========  ==========  =========  ==================  =========

The length is the distance between the ends of the worst path, not the
length of one bus, so a short entry can be a path to a near register.

Every bus closes in one cycle. The least setup slack is 1.41 ns, on the
scan inputs of ``u_part0``, where the ``scan_in`` ports reach the partition
through the functional-mode mux. On a functional bus the least setup slack
is 2.83 ns. The least hold slack is 0.20 ns. The long buses use Metal2 to
Metal5, and no bus net uses TopMetal1.

The two spare latency edges stay unused. On the routed netlist the
gate-level bench (``make gl-latency``) measures 10 cycles of playout latency
and 2 cycles of reference-time latency with no spread, as on the RTL.
