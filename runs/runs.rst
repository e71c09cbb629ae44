.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==========
Runs table
==========

Each row is one run of the flow. Slack figures are at ``slow_1p08V_125C``
with 5% derates and 0.26 ns of setup uncertainty, in mode ``func``, with an
ideal clock, since no run has built a clock tree yet. Hold is at
``fast_1p32V_m40C`` with an ideal clock. Overflow is from global routing,
where it was run. No run has been routed, so no DRC count exists yet. Area is
the placed standard-cell area without the SRAMs. Figures that rest on the
partition's abstract views are estimates.

=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================
Run            Level       Stage     WNS (ns)   TNS (ns)   Hold      Overflow    DRC    Area (um2)    Record
=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================
part-place-1   jbs_part    place     +0.100     0.000      +0.638    0 (trial)   --     588,869       ``part_place.rst``
part-place-2   jbs_part    place     +0.417     0.000      +0.414    --          --     591,264       ``part_place.rst``
top-place-1    jbs_top     place     -10.42     -1,522     --        --          --     --            ``top_place.rst``
top-place-2    jbs_top     place     +0.21      0.000      --        --          --     353,015       ``top_place.rst``
=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================

part-place-1 ran the RTL of commit f2bfff2 at ``FLOWS`` = 8, part-place-2 the
RTL of commit 4ef370b (clock gates open during reset). top-place-1 and
top-place-2 ran on the partition views of part-place-2; top-place-2 is the RTL
and flow of commit a5469a2. The top's own flops are not scan-replaced yet, so
its slack leaves out the scan multiplexers; the repair margin of 0.2 ns is
held for them.
