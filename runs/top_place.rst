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
used the flow and RTL of commit cab1db7, top-place-2 those of commit a5469a2.

2. Results
==========

The following table compares the two runs.

===========================================  ==============  ==============
Figure                                       top-place-1     top-place-2
===========================================  ==============  ==============
Setup WNS, func mode (ns)                    -10.42          +0.21
Setup TNS, func mode (ns)                    -1,522          0.000
Setup WNS, flow SDC with scan_en free (ns)   --              -0.45
Logic cells without buffers                  --              19,844
Top cells in the band (area, um2)            --              353,015
Band utilization                             --              29.4%
===========================================  ==============  ==============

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
which has a 40 ns period.

4. Not checked
==============

The top's own flops are not scan-replaced, no clock tree was built, and hold
was not analysed. The die is 3,420 x 2,584 um (1.32:1), because the
partition came out 1,036 um tall instead of 845; the outline is fixed at RTL
freeze.
