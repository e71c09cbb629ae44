.. ============================================================================
.. top_place.rst : first placement of the top level
.. ============================================================================

===============================
Run record: top-level placement
===============================

1. Runs
=======

``make part-abstract top-synth top-floorplan top-place`` placed the top with
the partition's LEF and timing views written from part-place-2. top-place-1
used the flow and RTL of commit cab1db7, top-place-2 those of commit a5469a2,
both at ``FLOWS`` = 8. top-place-3 is ``FLOWS`` = 6 on the views of
part-place-4.

2. Results
==========

The following table compares the two runs.

===========================================  ==============  ==============  ==============
Figure                                       top-place-1     top-place-2     top-place-3
===========================================  ==============  ==============  ==============
Setup WNS, functional paths (ns)             -10.42          +0.21           +0.20
Setup TNS, functional paths (ns)             -1,522          0.000           0.000
Setup WNS, flow SDC with scan_en free (ns)   --              -0.45           -1.98
Logic cells without buffers                  --              19,844          --
Synthesized cells (area, um2)                --              --              19,776 (313,981)
Band utilization                             --              29.4%           27.2%
Die (um)                                     --              3,420 x 2,584   3,420 x 2,297
===========================================  ==============  ==============  ==============

3. Diagnosis
============

Every failing endpoint of top-place-1 was a partition input pin, with a
required time reduced by a "macro clock tree delay" of -9.03 ns. The views
were written from the partition's database before its clock tree, and
``write_timing_model`` then kept clock-tree arcs of 9.0 to 11.1 ns from the
unbuffered 8.3 pF clock net. The abstract stage now removes those two arcs
and stops unless it finds exactly two, which left -1.98 ns. The remaining
paths were buffering faults (``buf_1`` fanout stages of 1.2 ns) and two RTL
paths:

* the configuration unit's top register read selected from the command wire,
  and now selects from the registered address, keeping the read latency;
* the ingress drop counters took their enable through the 32-bit stream
  lookup, and now count one cycle later.

With port buffering and ``repair_timing`` at a 0.2 ns margin the func-mode
slack is +0.21 ns. The four paths that still fail in the flow's SDC run from
the ``scan_en`` pin to the partitions' ``scan_en`` pins (3.55 mm to
``u_part2``, 1.62 ns through ``buf_16`` repeaters, against 0.94 ns left by the
port budget and the partition's own fanout). They exist only in shift mode,
which has a 40 ns period. In top-place-3 the same four paths read -1.51 to
-1.98 ns; the partition views of part-place-4 give ``scan_en`` a longer setup
inside the partition. They are still to be timed in the shift mode of the
flow rather than left free in its functional SDC.

4. Not checked
==============

The top's own flops are not scan-replaced, no clock tree was built, and hold
was not analysed. In top-place-3 the die is 3,420 x 2,297 um (1.49:1),
because the partition is 919 um tall instead of the plan's 845; the outline is
fixed at RTL freeze.
