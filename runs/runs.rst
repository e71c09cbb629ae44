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
top-route-7    jbs_top     drt       -0.351     --         +0.053    0           0/--   --            ``top_route.rst``
top-route-8    jbs_top     ECO, GDS  +0.216     0.000      +0.071    0           0/0    476,913       ``top_route.rst``
top-route-9    jbs_top     ECO, GDS  +0.132     0.000      +0.071    0           0/0    476,890       ``top_route.rst``
top-bus-3      jbs_top     grt       +0.104     --         +0.054    0           --     501,190       ``top_route.rst``
top-bus-4      jbs_top     grt       +0.081     0.000      +0.080    0           --     --            ``top_route.rst``
part-route-4   jbs_part    ECO, GDS  +0.206     0.000      +0.040    0           0/0    583,867       ``part_route.rst``
top-route-10   jbs_top     ECO, GDS  +0.133     0.000      +0.045    0           0/0    493,112       ``top_route.rst``
part-route-5   jbs_part    ECO, GDS  +0.163     0.000      +0.047    0           0/0    595,495       ``part_route.rst``
top-route-11   jbs_top     ECO, GDS  +0.155     0.000      +0.007    0           0/0    494,720       ``top_route.rst``
top-route-12   jbs_top     ECO, GDS  +0.142     0.000      +0.051    0           0/0    497,051       ``top_route.rst``
part-route-6   jbs_part    ECO, GDS  +0.007     0.000      +0.050    0           0/0    602,345       ``part_route.rst``
top-route-13   jbs_top     ECO, GDS  +0.153     0.000      +0.052    0           0/0    502,649       ``top_route.rst``
top-route-14   jbs_top     ECO, GDS  +0.119     0.000      +0.051    0           0/0    502,667       ``top_route.rst``
=============  ==========  ========  =========  =========  ========  ==========  =====  ============  ==============================

part-route-3 and top-grt-5 run the RTL of commit a3d8726, which changes the
scheduler after the freeze, in the frozen outline. part-route-3's slack is
sign-off's layout and timing checks (``--only``, ``build/so_part_layout3``);
its area counts every standard cell, fill included. top-grt-5 is the top
with the flow of commit e011532 on part-route-3's views; its global routing
ended with no overflow, and the incremental routing after the repair's
buffers then stopped (``top_route.rst``, section 17).

top-route-7 is the top on the frozen RTL and part-route-2's views with the
flow of commit bbd95aa (``NUM_CORES=4``), the trial of the repairs before
routing; its slack is sign-off's timing check on the routed database before
any ECO round (``top_route.rst``, section 18). top-route-8 is the top on
part-route-3's views: the flow of commit 9f0e683 from an empty folder to the
routed database (``NUM_CORES=8``), then the three ECO rounds of commit
c6900db (``NUM_CORES`` = 4, 6 and 8). Its figures are sign-off's whole run
(``signoff run signoff/jbs_top.toml --record -j 6`` at commit 4726791),
which ended SIGNOFF PASS in 152 minutes with 0 DRC markers and wrote the
top's rows of ``signoff.csv`` until top-route-9's run renewed them. Its area is sign-off's cell area
(``top_route.rst``, section 19). The partition's rows of
``signoff.csv`` come from part-route-3's whole run (``signoff run
signoff/jbs_part.toml --record -j 6`` at commit 95df747), which ended
SIGNOFF PASS with setup +0.121 ns, hold +0.037 ns and 0 DRC markers.

top-route-9 is the top of ``make signoff`` from a clean checkout with an
empty build folder, resumed once from its content stamps and ended at
commit c1df57e (``NUM_CORES`` = 8 up to global routing, 12 after it). Its
placement and clock tree equal top-route-8's, and its partition equals
part-route-3 bit for bit. Its figures are sign-off's whole run in that
``make signoff``, which ended SIGNOFF PASS in 22 minutes
(``top_route.rst``, section 20). A whole run with ``--record`` on the same
database wrote the top's rows of ``signoff.csv``. It is the layout of
release 1.0 (``release.rst``).

top-bus-3 and top-bus-4 stop at global routing on part-route-3's views, and
their slack is the flow's own on placement estimates. top-bus-3 adds the
bus plan's repeater chains to the flow of release 1.0 (commit 88e2ecc,
``NUM_CORES=4``), and top-bus-4 is the whole flow of release 1.1 to global
routing, the clock-tree hook and the partitions' clock drivers included
(commits 5374cf4 and a0f1c7e, ``NUM_CORES=8``). top-bus-3's area is the
cell area at the end of the stage, fillers aside, and top-bus-4's was not
read (``top_route.rst``, section 21).

part-route-4 is the partition of release 1.1, built by ``make signoff`` from
a clean checkout of commit 59feadf with the port budgets of the bus plan,
and top-route-10 its top, built again from placement in the same folder at
commit 1a37d7e (``NUM_CORES=12`` for both). Their figures are sign-off's
whole runs with ``--record`` (``build/so_part_record`` and
``build/signoff/jbs_top``), which wrote both levels' rows of
``signoff.csv`` (``top_route.rst``, section 22).

part-route-5 and top-route-11 are the layouts of release 1.2, built at 12
threads from an empty build folder in one clean checkout that was moved
forward as the work landed (``part_route.rst``, section 6, and
``top_route.rst``, section 23). Their figures are the whole runs of ``make
signoff`` at commit d1cd985 (``build/signoff/jbs_part`` and
``build/signoff/jbs_top``), and the top's equal those of its release run.

top-route-12 is the top of release 1.3 on part-route-5, laid out again
from placement at 12 threads with the port references of commit 35188fa
and the clock ECO stage of commit 4b5e445 ahead of the timing rounds, in a
clean checkout over a copy of release 1.2's build folder
(``top_route.rst``, section 24). Its figures are the whole run of ``make
signoff`` at commit 4b5e445 (``build/signoff/jbs_top``).

part-route-6 is release 1.3's partition with an antenna diode beside each
SRAM input and beside each gate that an SRAM output or an input port
drives, placed after the clock tree, and two more ECO rounds for
capacitance and slew (``part_route.rst``, sections 7 and 8). It was built
from release 1.3's placement at 12 threads in one clean checkout moved
forward from commit 048d896 to commit 046a160. Its figures are sign-off's
whole run with ``--release`` at commit 046a160 (``signoff run
signoff/jbs_part.toml --release -j 3``, 20:13 to 20:55), which ended
SIGNOFF PASS.

top-route-13 is release 1.3's top with antenna diodes beside the
partitions' pins and behind the input ports, laid out from placement at
12 threads in the same build folder on part-route-6's views of its third
ECO round, with the clock-tree hook of commit 6300879; its GDS holds
part-route-6 as committed (``top_route.rst``, section 25). Its figures are
sign-off's whole run (``signoff run signoff/jbs_top.toml -j 8`` on the tree
of commit 046a160, 20:55 to 21:21), which ended SIGNOFF PASS with its
levels check on part-route-6's release run.

top-route-14 is top-route-13's flow on part-route-6's own views, with the
last ECO stage ``eco_antenna``, which gives the two top-level gates that
the strict antenna check listed a diode each (``top_route.rst``, section
26). It and part-route-6 were built from an empty build folder by ``make
signoff`` at commit 2cf2a15, at 12 threads, and its figures are the whole
run of that ``make signoff`` (``build/signoff/jbs_top``), which ended
SIGNOFF PASS; part-route-6's whole run there repeated its figures above
(``part_route.rst``, section 10).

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

At commit ea6bff8, whose ``refwrap`` adds a phase with void visits inside
crossfades, the function checks ran without the rest of the test command.
``signoff run signoff/jbs_part.toml --only lock,design,bench,coverage,mutants
--out build/so_part_fn -j 3`` passed in 452 s (bench 202 s, coverage 203 s,
mutants 450 s) beside layout runs, with coverage of 98.8% of lines and
98.1% of branches and mutants at 26 of 30 and 15 of 20 in control. In that
run the proof of mutant 5 reached its CPU limit. The top's run with ``--out
build/so_top_fn`` passed in 670 s (bench 137 s, coverage 143 s, mutants
669 s) with 99.2% and 98.6% and mutants at 28 of 30 and 20 of 20. The runs
with ``--only lock,design,bench`` (``build/so_bench`` and
``build/so_bench_top``) passed in 78 s and 73 s. With little other load
on the machine, the partition's mutants alone took 327 s with the bench of
commit 95df747 (``build/m_old``, run in an export of that commit) and 286 s
with that of ea6bff8 (``build/m_new``). In both runs the proof of mutant 5
ended, and the new bench's counts were 27 of 30 and 15 of 20. Each of
these ``--only`` runs ended SIGNOFF PARTIAL with every check that it ran
passed. On the same commit ``make flows-check`` passed 36 of 36 runs and
``make refload-check`` 15 of 15 at ``FLOWS`` = 6, 8 and 10, in 400 s and
412 s. The whole test command was not run.

At commit a946fef, with that bench and the top's three ECO rounds, the
test command passed from a fresh clone with an empty build folder in
1,191 s, beside the top's whole sign-off run and a layout run. Coverage was
98.8% of lines and 98.1% of branches in the partition and 99.2% and 98.6%
in the top. The partition's mutants were 27 of 30 (the proof of mutant 5
ended) and 15 of 20 in control, and the top's 28 of 30 and 20 of 20.
At commit b5e889f, which records the top's whole run and leaves the extra
DRC rules out of the top's configuration, it passed again in 1,103 s
beside ``make signoff`` and a sign-off run. There the proof of partition
mutant 5 reached its CPU limit, so the partition's count was 26 of 30, at
the bar, with 15 of 20 in control.
At commit 8651855, which records ``make signoff`` and the release runs, it
passed from a fresh clone in 1,013 s with no other run beside it. The
proof of partition mutant 5 again reached its CPU limit, so the
partition's count was 26 of 30 with 15 of 20 in control, and the top's 28
of 30 and 20 of 20. Coverage was as at a946fef.

The test command passed from a fresh clone of commit 6e1c0a5, with an empty
build folder and an empty ``HOME``, in 980 s (16 min 20 s), beside no
layout run.

=================
Surviving mutants
=================

The following table lists the mutants that survived the whole runs of
``make signoff`` on release 1.2 (``build/signoff/jbs_part`` and
``build/signoff/jbs_top``), with sign-off's description and the outcome of
each. The mutated partition stands in all four instances of the
partition's bench, while a top mutant changes one instance. A mutant that
is not visible at the ports gets no test, and the table gives the reason.
Two survivors of the first whole runs of release 1.2 got better tests:
partition mutant 93 (the rate loop's integrator never frozen at the rate
limit) is caught by ``loop_freeze``, and top mutant 10 (the end test's
unalignment terms cut in ``u_part1``) by ``end_unaligned``, which now runs
its rounds on every partition.

.. list-table::
   :header-rows: 1
   :widths: 7 9 26 58

   * - Level
     - Mutant
     - Change
     - Outcome
   * - part
     - 3
     - ``play_ref`` is never reset
     - Not visible at the ports. Without its reset the register still
       loads ``ref_q`` at every edge, and reset holds ``ref_q`` at 0, so
       ``play_ref`` is 0 from the first edge of a reset on. A reset of
       the 4 cycles with the clock running that interface section 8
       requires ends in the same state as with the reset.
   * - part
     - 5
     - bit 3 of the gain product
     - Equivalent. Bit 3 lies below the rounding bit 11, and clearing a set
       bit 3 takes 8 from the product without a borrow, so
       ``(product + 2^11) >>> 12`` keeps its value. Sign-off's proof showed
       this in the mutant run ``build/m1`` at commit 95df747. In release
       1.2's whole run the proof reached its CPU limit, so the mutant counts
       as a survivor.
   * - part
     - 18
     - ``u_scheduler.d_flag`` is never reset
     - Not visible at the ports. Without its reset ``d_flag`` still loads
       the valid flag that stage C reads at every edge, and reset clears
       every valid flag, so it is 0 from the first edge of a reset on, as
       for mutant 3.
   * - part
     - 28
     - bit 0 of a constant inverted in ``e_de > 0`` (``e_covered``)
     - Not visible at the ports by the specification. The test changes
       only where a visit extends its coverage by a descriptor that ends
       one sample after ``rp``. A visit reads the descriptor of its own
       slot, so that packet has 4 samples and ``rp`` is its last one. Its
       flag was set while ``rp`` had not passed its start, so the visits
       at its first three samples read it too and extend by it, unless the
       interval already ends at or beyond its end. In functional operation
       the end of the interval never moves back. Only a ``scan_en`` window,
       which loads the coverage end of every flow (interface section 8.1),
       sets up the case, and then at a flow's first visit after the
       window. That visit's sample carries the undefined gain that the
       window leaves in ``GAIN``, and its one underrun is counted before a
       read that starts after the window can sample ``UNDERRUN``.
   * - part
     - 90 (c)
     - the clear of ``xrun_q`` at a visit of an unaligned flow stuck at 0
     - Not visible at the ports. The clear acts at a visit of flow 0 that
       is not void and does not advance ``rp``. Flow 0 is then unaligned
       from that visit on, or the writer has aligned it since the take-up
       and cleared ``xrun_q`` already. The flow plays again only after an
       alignment, which clears ``xrun_q`` itself, and until then
       ``xrun_q`` reaches only the ring read address, whose data is not
       played.
   * - part
     - 95 (c)
     - ``~e_error`` inverted in the writer's ``h_taken``
     - Not visible at the ports. The term counts a packet end one stage
       ahead, of the same flow and slot, as a set flag, and acts only when
       a header reaches the writer one cycle after the last beat of the
       packet before it. Partition p takes packets from port p alone, and
       the front end passes the first sample beat of a packet at its
       fourth beat, so at least 3 cycles lie between the last beat of one
       packet and the first of the next. The flag is set by then, and the
       term never acts with either polarity.
   * - part
     - 107 (c)
     - ``u_scheduler.a_valid`` stuck at 1
     - Not visible at the ports. The reference slot is always below
       ``FLOWS``, since a load of a larger slot field loads slot 0
       (interface section 5.1), so ``a_valid`` is 1 in every cycle but the
       first after reset. The mutant adds a take-up of flow 0, the reset
       value of ``a_flow``, in that cycle, which makes the first take-up of
       flow 0 after reset void. No packet can align flow 0 within those 5
       cycles, so both visits play silence and change no state.
   * - part
     - 108 (c)
     - ``u_regs.cfg_rvalid`` inverted
     - Not visible at the ports. The mutant inverts ``cfg_rvalid`` in all
       four partitions. The top merges the read data of partitions 0 and 1,
       and of 2 and 3, and takes a pair's word where the ``cfg_rvalid`` of
       either partition of the pair is set. In a response of one partition
       the inverted flag of its partner takes the same word, and outside a
       response all read data is 0, so the status stream is unchanged.
   * - part
     - 109 (c)
     - the load condition of the writer's ``h_end_time`` inverted
     - Not visible at the ports. The register then loads in every cycle
       but the first beat of a packet, from the time and length that the
       front end holds from the header to the next header, so at the last
       beat of a packet of two beats or more it holds the same sum. A packet
       of one partition beat is a flush beat that ends with the error flag,
       whose end test does not read the register.
   * - top
     - 0
     - ``b_valid & b_go`` stuck at 1 in ``u_part2``'s ``vis_aligned``
     - Not visible at the ports. The rate loop of ``u_part2`` then also
       runs at the visits of unaligned flows and at the visit that finds a
       flow empty, all with fill 0. Fill 0 freezes the integrator, and the
       accumulator and a correction decided there are cleared when the
       writer aligns the flow again, before they act.
   * - top
     - 24
     - ``u_part0``'s ``c_valid`` stuck at 1
     - Not visible at the ports. ``c_valid`` is 1 in every cycle from the
       fourth after reset, and the mutant adds entries of flow 0 from the
       reset values in the first three, with the effect given for
       partition mutant 108.

(c) marks the control draw.
