.. ============================================================================
.. part_place.rst : first placement of the partition
.. ============================================================================

================================
Run record: partition placement
================================

1. Runs
=======

``make part-place`` took the partition from ORFS synthesis through the own
floorplan, scan replacement, power grid and placement stages, on 8 threads,
part-place-1 used the RTL of commit f2bfff2 at ``FLOWS`` = 8, part-place-2
that of commit 4ef370b, whose only partition change opens the clock gates
during reset, and part-place-3 and part-place-4 that of commit 78fc244 at
``FLOWS`` = 6. part-place-4 uses the outline derived from the 6-flow netlist,
1,650 x 919 um.

2. Results
==========

The following table compares the two runs.

=================================  ==============  ==============  ==============
Figure                             part-place-1    part-place-2    part-place-3
=================================  ==============  ==============  ==============
``FLOWS``                          8               8               6
Setup WNS, slow corner (ns)        +0.100          +0.417          -0.015
Setup TNS (ns)                     0.000           0.000           -0.015
Hold WNS, fast corner (ns)         +0.638          +0.414          +0.645
Logic cells without buffers        25,427          25,670          22,679
Buffers                            6,999           6,940           5,817
Flops (all scan)                   4,349           4,349           3,745
Clock gates                        112             112             84
Standard-cell area (um2)           588,869         591,264         515,418
Utilization                        58.5%           58.6%           54.1%
=================================  ==============  ==============  ==============

part-place-4 placed the same netlist in the smaller outline: setup WNS
+0.219 ns, TNS 0, 22,679 logic cells, 5,763 buffers, 516,402 um2 and 61.2%
utilization after placement (51.8% at the start).

The outline of the first three runs is 1,650 x 1,036 um, derived in ``flow/part/floorplan.tcl`` from
the synthesized cell area and the SRAMs over 0.52. A trial global route of
part-place-1 had no overflow, with Metal2 at 55% and Metal3 at 51%.

3. Diagnosis
============

The worst paths of part-place-1 all started at the writer's descriptor
address register and ended at the 256 descriptor valid flags, their per-flow
counts and the flow clock-gate enables::

    -0.106   33 cells, 7 buffers   u_writer.desc_wr_addr[6] -> u_desc_ctrl.desc_count[47]

(from a first placement before gain-based buffering). part-place-3 misses by
15 ps on the same path class (43 cells, 17 of them buffers)::

    -0.015   u_writer.desc_wr_addr[7] -> u_desc_ctrl.desc_count[29]

which is within the 5% target of -0.435 ns. The decode of the slot
address fans out to every flag; gain-based buffering in ``repair_design``
(``-buffer_gain 4.0``) took the run to +0.100 ns. The next candidate for an
RTL fix is a registered one-hot decode of the slot and flow. The slack moves
by up to 0.5 ns between runs, so the margin is thin.

4. Not checked
==============

No clock tree, routing, IR drop or hold repair was run. Shift-mode timing
was not reported.
