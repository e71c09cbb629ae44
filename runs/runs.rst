.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==========
Runs table
==========

Each row is one run of the flow. Slack figures are at ``slow_1p08V_125C``
with 5% derates and 0.26 ns of setup uncertainty, in mode ``func``. Placed
rows have an ideal clock; routed rows are sign-off's figures on extracted
parasitics, or the flow's own where no sign-off run exists, as the row says.
Hold is at ``fast_1p32V_m40C``. Overflow is from global routing. DRC is the
detailed router's count at the end, and sign-off's deck where it ran. Area
is the standard-cell area without the SRAMs. Figures that rest on the
partition's abstract views are estimates.

=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================
Run            Level       Stage     WNS (ns)   TNS (ns)   Hold      Overflow    DRC    Area (um2)    Record
=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================
part-place-1   jbs_part    place     +0.100     0.000      +0.638    0 (trial)   --     588,869       ``part_place.rst``
part-place-2   jbs_part    place     +0.417     0.000      +0.414    --          --     591,264       ``part_place.rst``
top-place-1    jbs_top     place     -10.42     -1,522     --        --          --     --            ``top_place.rst``
top-place-2    jbs_top     place     +0.21      0.000      --        --          --     353,015       ``top_place.rst``
part-place-3   jbs_part    place     -0.015     -0.015     +0.645    --          --     515,418       ``part_place.rst``
part-place-4   jbs_part    place     +0.219     0.000      --        --          --     516,402       ``part_place.rst``
top-place-3    jbs_top     place     +0.20      0.000      --        --          --     313,981       ``top_place.rst``
part-route-1   jbs_part    GDS       -0.275     -1.252     +0.003    0           0/0    569,630       ``part_route.rst``
top-grt-1      jbs_top     grt       --         --         --        2,929 (st)  --     --            ``top_route.rst``
top-grt-3      jbs_top     grt       --         --         --        41          --     --            ``top_route.rst``
top-grt-4      jbs_top     grt       --         --         --        1           --     --            ``top_route.rst``
part-route-2   jbs_part    ECO, GDS  +0.045     0.000      +0.032    0           0/0    572,572       ``part_route.rst``
top-route-1    jbs_top     drt       +0.070     0.000      +0.002    0           832    --            ``top_route.rst``
top-route-2    jbs_top     ECO, GDS  -0.064     -0.085     -0.065    0           0/0    475,173       ``top_route.rst``
top-route-2b   jbs_top     ECO 2     -0.151     -0.430     -0.020    0           0/--   --            ``top_route.rst``
top-route-3    jbs_top     ECO 3     +0.156     0.000      +0.045    --          0/0    477,439       ``top_route.rst``
top-route-4    jbs_top     ECO 4     +0.133     0.000      +0.056    --          0/0    477,492       ``top_route.rst``
top-route-5    jbs_top     ECO 8     +0.177     0.000      +0.057    --          0/0    477,773       ``top_route.rst``
top-route-6    jbs_top     ECO 9     +0.177     0.000      +0.057    --          0/0    477,811       ``top_route.rst``
part-route-3   jbs_part    ECO, GDS  +0.121     0.000      +0.038    0           0/0    582,310       ``part_route.rst``
top-grt-5      jbs_top     grt       --         --         --        0, stopped  --     --            ``top_route.rst``
=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================

part-route-3 and top-grt-5 run the RTL of commit a3d8726, which changes the
scheduler after the freeze, in the frozen outline. part-route-3's slack is
sign-off's layout and timing checks (``--only``, ``build/so_part_layout3``);
its area counts every standard cell, fill included. top-grt-5 is the top
with the flow of commit e011532 on part-route-3's views; its global routing
ended with no overflow, and the incremental routing after the repair's
buffers then stopped (``top_route.rst``, section 17).

part-place-1 ran the RTL of commit f2bfff2 at ``FLOWS`` = 8, part-place-2 the
RTL of commit 4ef370b (clock gates open during reset). top-place-1 and
top-place-2 ran on the partition views of part-place-2; top-place-2 is the RTL
and flow of commit a5469a2. part-place-3 and part-place-4 are ``FLOWS`` = 6
(commit 78fc244), part-place-4 with the outline derived from that netlist.
top-place-3 ran on the views of part-place-4 with the flow of the commit that
adds this row. The top's area in that row is the synthesized area. Top slack
is for functional paths; the flow's SDC leaves ``scan_en`` free, and its paths
to the partitions miss by up to 1.98 ns there (section 3 of ``top_place.rst``). The top's own flops are not scan-replaced yet, so
its slack leaves out the scan multiplexers; the repair margin of 0.2 ns is
held for them.

part-route-1 and the top trials ran the RTL of commit 78fc244 to f820730 in
the first outline; part-route-2 and top-route-1 run the RTL frozen at
f820730 in the frozen outline. top-route-1's slack is the flow's own at
global routing, on the partition's timing views (an estimate); its DRC
count is the detailed router's after its sixth iteration, when these
records were written.

The test command (``bash .ci/run``) was run from a fresh clone with an
empty build folder at commit 2cfb447 (18 minutes) and again at commit
b39d262 on the frozen RTL and outline, with 4 threads for the layout
stages: it passed in 20 minutes, with the partition's mutant shortfall
reported as open. At commit b504b99 it failed on the partition's mutants
(25 of 30), when the equivalence proof of the gain product's bit 3 reached
its CPU limit of 20 s undecided; at commit f14eaff it passed in 17
minutes. At commit 3d2e55a it stopped on two rows of ``signoff/pending``
that named the project's own checks under a configuration's name, and at
commit ad7c59c it failed on the same mutant proof again, on a machine with
little other load. The same proof ended in 3.2 s in the partition's whole
run, so its time varies between runs; ``patience`` does not raise that
limit. CI is therefore not reliable while the partition's count sits at
the bar.

top-route-2 is the top on the partition's tracks, with the first ECO round
on sign-off's parasitics (commits ee35a99 to b504b99). Its figures are
sign-off's whole run (``signoff run signoff/jbs_top.toml -D part=build/p2
--record``, partition as timing views), which wrote the top's rows of
``runs/signoff.csv``; its DRC deck found 0 markers. top-route-2b is the
second ECO round, the final layout until commit 6f812ac (commit e43ba67's flow), with
sign-off's figures from ``--out build/so_top_full2``; its DRC deck had not
ended when these records were written, and its router's count is 0.

top-route-3 is the third ECO round (``eco_local.tcl``, commit 31aa432,
with ``NUM_CORES=6``), which routes only the nets it touches; it is the
final layout from commit 6f812ac on. Its rule, run again from the second
round's database in a fresh checkout of commit 23aff9c with
``NUM_CORES=6``, gave a DEF identical to the first run's. Its figures are sign-off's whole run
(``signoff run signoff/jbs_top.toml -D part=build/p2 --record --out
build/so_top_full4``, from a clean checkout of commit dfcf6f4). The whole
run of the second round's layout (``build/so_top_full3``) was stopped in
its DRC deck once the third round became the final layout. top-route-4 is
the round after it (``eco5``, commit 4c5f6f5, ``NUM_CORES=4``), with a reset
budget at the partition pins; it was the final layout until top-route-5. Its figures are sign-off's whole run (``--record --out
build/so_top_full5``, from a clean checkout of commit 4c5f6f5).
top-route-5 is three rounds later (``eco6`` to ``eco8``, commits bc2cf24
and dffce29, ``NUM_CORES=4``), which split the nets over the capacitance
limit and buffer the reset synchronizer's output. It was the final layout
until top-route-6. Its figures are sign-off's whole run (``signoff run
signoff/jbs_top.toml -D part=build/p2 --record --out build/so_top_full7``,
from a clean checkout of commit dffce29), which ended SIGNOFF PASS.
top-route-6 adds the antenna round (``eco9``, ``NUM_CORES=6``) for the nets
into the partitions (``top_route.rst``, section 14). It is the final
layout. Its figures are sign-off's whole run (``signoff run
signoff/jbs_top.toml`` in a copy of the rebuilt folder of section 12 with
the round's database, which ``make top-final`` gave identically), which
ended SIGNOFF PASS. That run was made without ``--record``. A second whole
run on the same database, at commit 042b890 with ``--record``, ended
SIGNOFF PASS with 30 checks passed (record not applicable while it
writes) in 3 h 4 min, most of it in the DRC deck, beside a layout
rebuild. ``signoff.csv`` holds its rows; they differ from top-route-5's
by under 0.1 ps of slack and 38 um2 of cell area.

At commit 31aa432 the test command passed from a fresh clone in 19
minutes, with the partition's mutants at 27 of 30 in the "all" draw
(mutant 5 proved equivalent) and 15 of 20 in control, and the top's at 27
of 30 and 19 of 20. At commit 196915f, with the third ECO round as the
final layout, it passed again from a fresh clone in 19 minutes, and at
commit 3bf7820, with top-route-5, in 20 minutes with the same mutant
counts.

At commit c1c0dda, whose bench adds two phases to ``refwrap`` and two runs
outside sign-off's list, the test command passed from a fresh clone in 17
minutes (1,031 s), with ``NUM_CORES=4`` and the partition's mutants at 27
of 30 and 15 of 20 in control, and the top's at 29 of 30 and 20 of 20.
At commit c849d75, whose bench runs at ``FLOWS`` = 8 and 10 again, it
passed in 16 minutes (981 s) with the same figures, and at commit 2ce1ea0,
which adds the make fixes of the rebuild, in 962 s with the same figures.

At commit cd7c491, whose bench adds the runs ``refload_repeat``,
``refload_multi`` and ``refload_held`` outside sign-off's list, the test
command passed from a fresh clone in 841 s with ``NUM_CORES=4``, with the
same mutant counts and coverage (top 99.2% of lines and 98.6% of
branches, partition 98.8% and 98.1%).

On the tree that adds the antenna round, before its commit, the test
command passed from a fresh clone in 1,038 s with ``NUM_CORES=4``.

At commit 5246964, which adds the hand-off views and retires the own
antenna check, the test command passed from a fresh clone in 1,319 s with
``NUM_CORES=4``, beside a layout rebuild and a sign-off run, with the same
mutant counts and coverage.
At commit fae0e22, whose load runs check the disturbed cycles (the listed
run ``refwrap`` among them), it passed in 1,273 s with the same figures.
At commit 4bd3ee7, which records top-route-6's run, it passed in 954 s
with the same figures.

At commit 34e88d9, which adds the scheduler change, the bench of its load
runs and the top flow's repairs before routing, the test command passed from
a fresh clone in 1,594 s with ``NUM_CORES=4``, beside a layout run of the top
and bench runs. Coverage was 98.8% of lines and 98.1% of branches in the
partition and 99.2% and 98.6% in the top. The partition's mutants were 27 of
30 and 14 of 20 in control, the latter exactly at the bar, and the top's 28
of 30 and 20 of 20.

At commit 93d3da3, with the bench that reads a visit's coverage end in
u + 3, the test command passed again from a fresh clone in 1,226 s with
``NUM_CORES=4``, beside a layout run of the top. The partition's mutants
were 26 of 30, at the bar, since the proof that partition mutant 5 (bit 3 of
the gain product) is equivalent reached its CPU limit and counted as a
survivor, and 14 of 20 in control, also at the bar. The top's were 28 of 30
and 20 of 20.

=================
Surviving mutants
=================

The following table lists the mutants that survived that run, with sign-off's
description. None has a better test yet, and each stays open.

======  =======  ==========================================================================
Level   Mutant   Change
======  =======  ==========================================================================
part    3        ``play_ref`` is never reset
part    5        bit 3 of the gain product (equivalent; its proof can reach the CPU limit)
part    16       ``u_scheduler.d_flag`` is never reset
part    26       bit 0 of a constant inverted in ``e_de > 0`` (``e_covered``)
part    90 (c)   the clear of ``xrun_q`` at a visit of an unaligned flow stuck at 0
part    92 (c)   ``b_void`` stuck at 0 in that clear, so a void visit also clears it
part    94 (c)   ``~e_error`` inverted in the writer's ``h_taken``
part    105 (c)  ``u_scheduler.a_valid`` stuck at 1
part    106 (c)  ``u_regs.cfg_rvalid`` inverted
part    108 (c)  ``u_scheduler.d_valid`` stuck at 1
top     0        ``b_valid & b_go`` stuck at 1 in ``u_part2``'s ``vis_aligned``
top     24       ``u_part0``'s ``c_valid`` stuck at 1
======  =======  ==========================================================================

(c) marks the control draw.
