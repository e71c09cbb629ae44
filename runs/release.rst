.. ============================================================================
.. release.rst : record of the releases
.. ============================================================================

==================
Release run record
==================

A release is named by the commit that holds its record. Its layouts are
those of one ``make signoff`` from a clean checkout with an empty build
folder, and ``signoff run --release`` at both levels on that result signs
it off. The repository carries no tags.

1. Releases
===========

The following table lists the releases.

=======  =======  ===========================  ==============================================
Release  Commit   Layouts                      Signed off by
=======  =======  ===========================  ==============================================
1.0      31ee63f  part-route-3, top-route-9    ``make signoff`` ended at c1df57e, release
                                               runs at c1df57e
1.1      open     part-route-4, top-route-10   not signed off: whole runs and release runs
                                               at 1a37d7e and a3f6a10 (section 3)
1.2      open     part-route-5, top-route-11   not signed off: ``make signoff`` at d1cd985,
                                               own checks missed (section 4)
1.3      a1f229b  part-route-5, top-route-12   ``make signoff`` at 4b5e445, release runs at
                                               4b5e445 (section 5)
--       open     part-route-6, top-route-14   not signed off: ``make signoff`` at 2cf2a15
                                               fails its strict antenna check (section 6)
=======  =======  ===========================  ==============================================

2. Release 1.0
==============

Release 1.0 is the layout of ``make signoff`` at commit c1df57e: partition
part-route-3 and top top-route-9. Its commit, 31ee63f, differs from c1df57e
only in documents, in ``runs/`` and in the ``bus-report`` target of
``flow/signoff.mk``, none of which is an input of a layout stage or of a
sign-off run.

2.1 What was run
----------------

The following table lists the runs on which the release rests, all in one
build folder made from an empty one.

=======================================================  =======  ===========  ============
Run                                                      Commit   Clock        Result
=======================================================  =======  ===========  ============
``make signoff NUM_CORES=8``                             4726791  08:09 11:41  stopped
``make signoff NUM_CORES=12``, resumed                   c1df57e  11:58 16:11  every step
                                                                               passed
``signoff run signoff/jbs_part.toml --release -j 3``     c1df57e  13:01 13:34  SIGNOFF PASS
``signoff run signoff/jbs_top.toml --release -j 8``      c1df57e  15:48 16:08  SIGNOFF PASS
``signoff run signoff/jbs_top_extra.toml -j 6``          132f9d7  19:57 22:27  drc passed
``--only drc``
=======================================================  =======  ===========  ============

The last row is the kit's extra DRC rules on top-route-9's final GDS, run
after the release from a checkout of 31ee63f with the settings of the
three top-level sign-off files of commit 132f9d7, whose copies there lacked
only their comments (``make drc-extra`` runs the same). Its
deck took 143 minutes and found 0 markers, with the partitions as black
boxes, which the partition's whole run in ``make signoff`` had checked with
the same rules. The first run was stopped in the top's detailed routing by the end of a
working session. The second was started in the same folder and kept every
stage up to the top's global routing by its content stamps.

The test command (``bash .ci/run``) then passed from a fresh clone of
commit 8651855 in 1,013 s (17 minutes), which holds this record's figures.
The release commit follows it with this paragraph only.

The stages of ``make signoff`` and its own checks are given in
``top_route.rst``, section 20. Its critical path adds up to 5.7 hours. The
partition's release run ran beside the top's detailed routing and the top's
beside the third step's last checks (flat timing and the read-back of the
hand-off views). The top's release run read the partition's release report
for its levels check.

2.2 Figures
-----------

The following table gives the main figures of the two release runs. They
equal those of the whole runs in ``make signoff`` and lie within the record
tolerance of ``runs/signoff.csv``.

=================================  ===================  ===================
Figure                             ``jbs_part``         ``jbs_top``
=================================  ===================  ===================
Setup slack, slow corner           +0.121 ns            +0.132 ns
Hold slack, fast corner            +0.037 ns            +0.071 ns
Static IR drop, VDD and VSS        0.10%, 0.11%         0.51%, 0.51%
Power, sustained workload          52.4 mW              249.7 mW (block)
DRC markers, LVS                   0, clean             0, clean
Antenna violations                 0                    0
Cell area                          582,402 um2          476,890 um2
Synthesized cells                  25,405               20,009
Line and branch coverage           98.8%, 98.1%         99.2%, 98.6%
Mutants, all and control           27 of 30, 15 of 20   28 of 30, 20 of 20
Checks passed                      30                   31
Wall time                          32 min               20 min
=================================  ===================  ===================

The own checks of the same ``make signoff`` all passed: ``flows-check``
(36 runs), ``refload-check`` (15 runs), ``scan-flush``, ``gl-reset`` at
both levels, ``gl-latency`` (playout 10 cycles, reference time 2, spread
0), ``tm2-check``, ``sram-clock-check``, the floorplan check on both routed
levels and its wrong copies, flat timing at every mode and corner (setup
+0.119 ns, hold +0.012 ns), ``handoff-check`` (11 of 11 parts) and
``handoff-check-bad``.

2.3 Left out or unmet
---------------------

Nothing is open in ``signoff/pending``, and no target is unmet. The
following was left out or estimated, as the runs' notes state.

* The kit's extra DRC rules were not run by either release run, as at any
  release of over 10,000 cells. The partition's whole run in ``make
  signoff`` ran them and found 0 markers, and so did the top's own run of
  them on top-route-9 after the release (section 2.1).
* Density was not checked by either run.
* The SRAMs are black boxes to the equivalence and LVS checks, and the
  partition is a black box to the top's. The top is timed by the
  partition's Liberty views; ``make flat-timing`` times both levels flat.
* Equivalence compares with ``scan_en`` at 0 and leaves ``scan_out``
  uncompared. ``make scan-flush`` shifts every chain on the routed netlist.
* Static IR drop is computed with ideal sources at the partition's pins
  and at the top's 44 source points. The drop of the chip's ring up to
  those points is not budgeted.
* The power activity comes from a run without cell delays, so glitch power
  is left out.
* The partition's mutant count over all modules is one above its bar of 26
  when the equivalence proof of its mutant 5 ends within its CPU limit. The
  other survivors are listed with their reasons in ``runs.rst``; they are
  argued, not proven.
* Flat hold at the fast corner (+0.012 ns, inside ``u_part2``) is 0.025 ns
  below the partition's own figure. The difference was not analysed.
* The 15 minutes that the top's sign-off run waited for a job slot in
  ``make signoff`` were not removed, so that the recipe stays as it ran.

3. Release 1.1
==============

Release 1.1 is the layout of the flow of commit 1a37d7e: partition
part-route-4 and top top-route-10. It is not signed off, since the ``make
signoff`` that would sign it off did not run to its end from a clean
checkout. It will take the commit that holds that run's record.

3.1 What was run
----------------

The following table lists the runs on the layout, all in one build folder
made from an empty one.

=======================================================  =======  ===========  ============
Run                                                      Commit   Clock        Result
=======================================================  =======  ===========  ============
``make signoff``, from a clean checkout                  59feadf  21:42 00:08  stopped
``signoff run signoff/jbs_part.toml --record``           59feadf  23:08 00:33  SIGNOFF PASS
``make NUM_CORES=12 top-final``, same folder             1a37d7e  00:10 01:52  done
``signoff run signoff/jbs_part.toml --release -j 3``     1a37d7e  00:34 01:12  SIGNOFF PASS
own checks and hand-off views (``make -k -j2``)          1a37d7e  01:52 02:29  every check passed
``signoff run signoff/jbs_top.toml --record``            a3f6a10  02:21 02:46  SIGNOFF PASS
``signoff run signoff/jbs_top.toml --release -j 8``      a3f6a10  02:21 02:47  SIGNOFF PASS
``make flat-timing handoff-check handoff-check-bad``     b025144  02:52 03:07  hold missed, 1 part
``make drc-extra``                                       1a37d7e  01:52 --      not finished
=======================================================  =======  ===========  ============

The clean ``make signoff`` built the partition and stopped in the top's
first ECO round, whose extraction found the output nets of the bus plan's
repeaters without parasitics, since each had its repeater's name
(``top_route.rst``, section 22). Its partition run failed only the record
check, because ``runs/signoff.csv`` then held no row for the partition.
Commit 1a37d7e renamed the nets and changes no input of the partition's
stages, so the checkout was moved to it and the top was built again from
placement in the same folder. Commit a3f6a10 lets the top's levels check
read the partition's whole run from another folder
(``-D part_report=build/so_part_record/report.json``, and the partition's
release run for the top's release run), since the partition's run in
``build/signoff`` held the failed record. The top's first run with
``--record`` on this layout, before that commit, had failed only its levels
check for that reason.

The own checks ran as ``make signoff``'s third step lists them:
``flows-check`` (36 runs), ``refload-check`` (15 runs), ``scan-flush``,
``scan-capture`` at both levels (18,554 and 3,796 flops compared, 0
mismatches, no reset pin active), ``gl-reset`` at both levels,
``gl-latency`` (playout 10 cycles, reference time 2, spread 0),
``tm2-check`` (0 violations), ``sram-clock-check`` and the floorplan check
on both routed levels with its wrong copies. The test command passed from
a fresh clone of commit 95f3ec9 in 38 minutes, at the lowest priority
beside the top's detailed routing and the partition's release run.

3.2 Figures
-----------

The following table gives the main figures of the whole runs with
``--record``. The release runs gave the same at both levels.

=================================  ===================  ===================
Figure                             ``jbs_part``         ``jbs_top``
=================================  ===================  ===================
Setup slack, slow corner           +0.206 ns            +0.133 ns
Hold slack, fast corner            +0.040 ns            +0.045 ns
Static IR drop, worst rail         0.14%                0.50%
Power, sustained workload          52.5 mW              250.3 mW (block)
DRC markers, LVS                   0, clean             0, clean
Antenna violations                 0                    0
Cell area                          583,867 um2          493,112 um2
Placed cells                       34,396               28,073
Line and branch coverage           98.8%, 98.1%         99.2%, 98.6%
Mutants, all and control           27 of 30, 15 of 20   28 of 30, 20 of 20
Checks passed, release run         30                   31
=================================  ===================  ===================

3.3 Open
--------

The following is open on release 1.1, beside the points of section 2.3
that still hold (density, black boxes, the ring's drop, glitch power, the
partition's mutant margin).

* ``make signoff`` has not run from a clean checkout to its end, so the
  release is not signed off.
* The routed top missed setup by 0.208 ns before its ECO rounds, against
  an aim of 0.1 ns. The clock-tree hook balances on placement estimates,
  and after routing 25 of 73 gated branches lie more than 0.15 ns from
  their unit's free registers (``make clock-branches STAGE=routed``).
* Detailed routing ran two antenna rounds (14 nets, 1 net), one more than
  the aim.
* ``make bus-report`` fails on three playout chain nets with 146 to 250 um
  of Metal2 after the antenna rounds, and the playout chain of ``u_part0``
  is 0.05 ns over the output budget's derivation (bus plan, section 3).
* Flat timing misses hold by 0.003 ns at the fast corner on the top's
  input ports ``in1_tdata[*]`` into ``g_ingress[1]``. Its input delay is
  counted from a clock pin inside ``u_part0`` (``clkbuf_leaf_4_clk`` in the
  report), whose clock now arrives later through the partition's own
  buffer, while the top's sign-off counts it from the top's registers and
  has +0.045 ns. The cause was read from the report and not fixed.
  ``scripts/flat_timing.tcl`` only reported its slack until then, so its
  earlier passes were readings of the summary. It now fails on any
  negative slack, as it did on this layout's sessions.
* The read-back of the hand-off views fails one part at the slow corner:
  the top's timing view gives 0.050 ns of hold where sign-off gives
  0.230 ns, 0.180 ns apart against the check's 0.174 ns. The view is the
  more pessimistic one, and the cause was not analysed.
* The kit's extra DRC rules on top-route-10 (``make drc-extra``, started at
  01:52) had not finished when this record was written.
* Design review items B4, B6 and B7 stay open.

4. Release 1.2
==============

Release 1.2 is the layout of the flow of commit 0c3835e on the RTL of
commit 8240967: partition part-route-5 and top top-route-11
(``part_route.rst``, section 6, and ``top_route.rst``, section 23). It
mends five faults of the RTL, writes each corner's timing view of the
partition from sign-off's extraction of that corner, and adds the top's
clock ECO stage.

4.1 What was run
----------------

The following table lists the runs on the layout, all in one build folder
made from an empty one, in a clean checkout that was moved forward from
commit 1ae97e8 as the work landed. The content stamps of the flow redo a
stage only when the content of its inputs changes, so each stage ran once
on its final inputs, except those named in the records.

==========================================================  =======  ===========  ============
Run                                                         Commit   Clock        Result
==========================================================  =======  ===========  ============
``make NUM_CORES=12 part-final``                            8240967  16:47 18:05  done
``make NUM_CORES=12 part-abstract``, then ``top-final``     d556077  18:05 19:29  done
``signoff run signoff/jbs_part.toml -j 3 --record``         d556077  18:09 19:29  mutants failed
``signoff run signoff/jbs_top.toml -j 6 --record``          d556077  19:31 19:55  four checks failed
``signoff run ... --only bench,coverage,mutants --record``  da1f1d7  19:32 19:37  passed
``make NUM_CORES=12 top-final`` (clock ECO stage)           0c3835e  20:00 20:19  done
``signoff run signoff/jbs_top.toml --only timing``          0c3835e  20:20 20:24  passed
``make signoff``                                            d1cd985  20:50 22:40  own checks failed
``signoff run signoff/jbs_part.toml --release -j 4``        d1cd985  20:51 21:30  SIGNOFF PASS
``signoff run signoff/jbs_top.toml --release -j 6``         d1cd985  21:31 22:00  SIGNOFF PASS
==========================================================  =======  ===========  ============

The first whole runs on the layout failed as ``part_route.rst``, section 6,
and ``top_route.rst``, section 23, record: the partition's bench list
lacked the five new tests (13 of 20 control mutants), the top's bench had
17 runs against sign-off's twelve, and the tree builder had left two
registers on trunk nets and one clock buffer with 16 loads. The bench now
runs a comma-separated list of tests in one simulation (the five new tests
and ``loop_freeze`` in one run, ``reset_mid`` and ``reset_min`` in
another), ``loop_freeze`` and the extended ``end_unaligned`` answer two
survivors, and ``flow/top/eco_clock.tcl`` fixes the clock faults on the
routed database. The top's record row in ``runs/signoff.csv`` is from its
whole run before that stage, whose main figures lie within the record's
tolerance of the final ones.

``make signoff`` at commit d1cd985 redid no layout stage, since their
inputs' content had not changed, and ran both whole runs, the own checks,
the hand-off views, flat timing and the read-back of the views. Both whole
runs ended SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 3298 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jbs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jbs_top: 31 passed; not applicable: frozen, rebuilt, faults

Its own checks passed but two: ``flows-check`` (54 runs), ``refload-check``
(15 runs), ``scan-flush``, ``scan-capture`` at both levels (3,804 flops of
the partition compared, 0 mismatches), ``gl-reset`` at both levels,
``gl-latency`` (playout 10 cycles, reference time 2, spread 0),
``tm2-check``, ``sram-clock-check``, the floorplan check on both routed
levels with its wrong copies, and ``handoff-check-bad``. It ended with exit code 2, since flat timing
failed on hold at every corner, and ``handoff-check`` on one of 11 parts::

    slow_1p08V_125C  setup_wns 0.115  hold_wns -0.071  (in1_tdata[31] to g_ingress[1].u_ingress/pin_data[31])
    typ_1p20V_25C    setup_wns 2.352  hold_wns -0.034
    fast_1p32V_m40C  setup_wns 3.314  hold_wns -0.024  (rst_n to u_reset_sync/stages[1])
    FAIL timing/func/slow_1p08V_125C/hold  -0.071 ns from the views, 0.163 ns at sign-off, difference -0.234 ns (at most 0.174)

The five tests of the mended rules were seen to fail on the RTL of commit
db37771 and to pass on the mended RTL, at ``FLOWS`` = 6, 8 and 10, each with
the following line on the old RTL at ``FLOWS`` = 6.

===================  ====  ===========================================================
Test                 Case  Failing line on the RTL of db37771
===================  ====  ===========================================================
``overflow_bound``   1     ACCEPTED[0][0] after s + n - rp = RING reads 2, expected 1
``end_unaligned``    2     ACCEPTED[0][0] after an end test 3 cycles after the take-up
                           reads 2, expected 1
``align_fit``        3     DROPS overflow[0][0] after 127 samples at target 64 reads 0,
                           expected 1
``fade_cover``       4     out0 tag 0xd0 sample 0x097d139d of flow 0.0, expected
                           0x127a0acf
``flush_length``     5     DROPS overflow[2][1] after a flush and a long packet reads 2,
                           expected 1
===================  ====  ===========================================================

4.2 Figures
-----------

The following table gives the main figures of the whole runs of ``make
signoff``. The release runs gave the same at both levels.

=================================  ===================  ===================
Figure                             ``jbs_part``         ``jbs_top``
=================================  ===================  ===================
Setup slack, slow corner           +0.163 ns            +0.155 ns
Hold slack, fast corner            +0.047 ns            +0.007 ns
Static IR drop, worst rail         0.11%                0.51%
Power, sustained workload          53.3 mW              254.0 mW (block)
DRC markers, LVS                   0, clean             0, clean
Antenna violations                 0                    0
Cell area                          595,495 um2          494,720 um2
Placed cells                       35,574               28,132
Line and branch coverage           98.6%, 97.7%         99.0%, 98.3%
Mutants, all and control           26 of 30, 15 of 20   28 of 30, 20 of 20
Checks passed, whole run           30                   31
=================================  ===================  ===================

4.3 Open
--------

The following is open on release 1.2, beside the points of section 2.3
that still hold (density, black boxes, the ring's drop, glitch power, the
partition's mutant margin).

* Flat timing misses hold on the top's input ports at every corner
  (-0.071 ns at the slow one), and the read-back of the hand-off views
  fails on the same path. In the flat netlist, and in the views, the input
  delay counts from another mean-arrival register than in the top's
  sign-off, which has +0.007 ns. The cause was read from the reports and
  not fixed. So the release is not signed off.
* The top's hold slack is +0.007 ns, on the removal check of ``rst_n``,
  after the clock ECO stage (+0.058 ns before). Why its reference register
  moved was not analysed.
* The routed top missed setup by 0.139 ns before its ECO rounds, against
  an aim of 0.1 ns, and after routing 19 of 73 gated branches lie more than
  0.15 ns from their unit's free registers (``make clock-branches
  STAGE=routed``, worst +0.285 ns).
* ``make bus-report`` fails on one playout chain net with 206 um of Metal2
  (``bus_playout_u_part2_play_ref_7_4_net``); it stops at the slow corner,
  where every chain meets its slack.
* The partition's sign-off setup slack is 0.042 ns below its last ECO
  round's estimate, which was not analysed.
* The kit's extra DRC rules were not run on the top (``make drc-extra``).
* The tree builder's two faults are mended on the routed database by
  ``eco_clock.tcl`` and not at the clock-tree stage.
* Design review items B4, B6 and B7 stay open.

5. Release 1.3
==============

Release 1.3 is partition part-route-5, unchanged from release 1.2, and top
top-route-12 (``top_route.rst``, section 24), laid out again from placement
with the flow of commits 35188fa and 4b5e445. In the flow, the top's port
delays count from the mean clock arrival over both levels as well as over
the top's own registers, whichever is tighter for hold, so that the top's
repair judges the ports against the timing that flat timing sees. The
clock ECO stage runs ahead of the timing rounds. The RTL, the testbench and
the sign-off modes' constraints are those of release 1.2. Its commit,
a1f229b, differs from 4b5e445 only in documents, in ``runs/`` and in
``signoff/pending``, whose remaining row is an own check's.

5.1 What was run
----------------

The layout was built in a clean checkout over a copy of release 1.2's
build folder, in which the content stamps kept the partition and its
stages. ``make signoff`` at commit 4b5e445 then ran in a second clean
checkout over the same build folder.

==========================================================  =======  ===========  ====================
Run                                                         Commit   Clock        Result
==========================================================  =======  ===========  ====================
``make signoff``, the top from placement                    35188fa  03:38 04:41  stopped in the clock
                                                                                  ECO stage
``make signoff``, resumed                                   4b5e445  05:11 06:24  layout done; the
                                                                                  partition's mutants
                                                                                  failed
``signoff run signoff/jbs_part.toml -j 2 --only mutants``   4b5e445  07:57 08:10  passed
The last step of ``make signoff`` by hand                   4b5e445  07:57 09:05  the top's levels
                                                                                  check failed
``make signoff``                                            4b5e445  14:41 16:32  every step passed
``signoff run signoff/jbs_part.toml --release -j 4``        4b5e445  15:58 16:25  SIGNOFF PASS
``signoff run signoff/jbs_top.toml --release -j 8``         4b5e445  18:31 18:51  SIGNOFF PASS
==========================================================  =======  ===========  ====================

The first ``make signoff`` rewrote the partition's timing views with the
register counts beside them (the views equal release 1.2's byte for byte)
and laid out the top to its routed database. Its clock ECO stage stopped
on its own fanout check, which commit 4b5e445 answers (``top_route.rst``,
section 24); the partition's whole run beside it ended SIGNOFF PASS. The
resumed run finished the layout. Its partition whole run failed the
mutants, 25 of 30 (at least 26), since the proof that mutant 5 changes no
output did not finish within its time limit beside the top's layout; a
mutants-only run afterwards gave 26 of 30 with that proof decided. The
top's whole run of the third step then failed only its levels check, which
read that partition report; the own checks, flat timing and
``handoff-check`` passed.

The last ``make signoff`` redid no layout stage and ran both whole runs,
the own checks, the hand-off views, flat timing and the read-back of the
views. It ended with exit code 0::

    SIGNOFF PASS jbs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jbs_top: 31 passed; not applicable: frozen, rebuilt, faults
    HANDOFF CHECK PASS: 11 parts
    handoff-check fails each planted fault and nothing else, as it must

Every own check passed: ``flows-check`` (54 runs) and ``refload-check``
(15 runs) at ``FLOWS`` = 6, 8 and 10, ``scan-flush``, ``scan-capture``
(partition 3,804 flops, top 18,618, 0 mismatches), ``gl-reset`` at both
levels, ``gl-latency`` (playout 10 cycles, reference time 2, spread 0),
``tm2-check``, ``sram-clock-check``, the floorplan check on both routed
levels with its wrong copies, flat timing and ``handoff-check`` with its
planted faults. Flat timing (``build/flat/summary.txt``) gave:

=====  ===============  =========  ========  =======  ========
Mode   Corner           Setup WNS  Hold WNS  In hold  Out hold
=====  ===============  =========  ========  =======  ========
func   slow_1p08V_125C  0.163      0.145     0.912    1.204
func   typ_1p20V_25C    2.208      0.106     0.490    0.761
func   fast_1p32V_m40C  3.211      0.051     0.261    0.496
shift  slow_1p08V_125C  17.396     0.145     0.912    1.192
shift  typ_1p20V_25C    18.298     0.106     0.490    0.702
shift  fast_1p32V_m40C  18.804     0.051     0.261    0.437
=====  ===============  =========  ========  =======  ========

The test command (``bash .ci/run``) passed from a fresh clone of commit
3c89756 with an empty home and build folder in 898 s.

Outside ``make signoff``, ``make bus-report`` on the final top reported
all 418 chains as planned at the slow and fast corners, and ``make
clock-branches STAGE=eco_clock`` failed as ``signoff/pending`` records.

5.2 Figures
-----------

The following table gives the main figures of the whole runs of the last
``make signoff``. The release runs gave the same at both levels.

=================================  ===================  ===================
Figure                             ``jbs_part``         ``jbs_top``
=================================  ===================  ===================
Setup slack, slow corner           +0.163 ns            +0.142 ns
Hold slack, fast corner            +0.047 ns            +0.051 ns
Flat timing, hold, worst corner    --                   +0.051 ns (fast)
Static IR drop, worst rail         0.11%                0.51%
Power, sustained workload          53.3 mW              254.2 mW (block)
DRC markers, LVS                   0, clean             0, clean
Antenna violations                 0                    0
Cell area                          595,495 um2          497,051 um2
Placed cells                       35,574               28,268
Line and branch coverage           98.6%, 97.7%         99.0%, 98.3%
Mutants, all and control           27 of 30, 15 of 20   28 of 30, 20 of 20
Checks passed, whole run           30                   31
=================================  ===================  ===================

5.3 Open
--------

The following is open on release 1.3, beside the points of section 2.3
that still hold (density, black boxes, the ring's drop, glitch power).

* After routing and the clock ECO stage, 28 of 73 gated branches lie more
  than 0.15 ns from their unit's free registers (``make clock-branches
  STAGE=eco_clock``, worst +0.324 ns), and the first timing round started
  from -0.297 ns of setup on the flow's budgets, against an aim of 0.1 ns.
* The top's sign-off setup slack, +0.142 ns, is 0.013 ns below the last
  timing round's own figure; the difference was not analysed.
* The partition's mutant figure rests on proofs with a time limit. Its
  five runs of the mutants in this release left 2, 5, 4, 3 and 3 survivors,
  as the proofs of mutants 5, 7 and 28 finished or not; the one with 5
  (25 of 30) failed the bar of 26. Mutant 7 (bit 5 of the aligning sum
  stuck at 1 in ``h_align_over``) changes no output by reasoning, since
  setting that bit cannot carry the 9-bit sum across the overflow bound;
  no test can catch it. Survivors 3 and 18 (registers without reset) and
  28 have no better test yet.
* The kit's extra DRC rules were not run on the top (``make drc-extra``).
* The tree builder's two faults are mended on the routed database by
  ``eco_clock.tcl`` and not at the clock-tree stage.
* Design review items B4, B6 and B7 stay open.

6. Antenna diodes at the blocks' edges (not a release)
======================================================

The layouts are partition part-route-6 and top top-route-14: release
1.3's RTL, testbench and sign-off constraints, with an antenna diode
beside each input of a hardened block and beside each gate that a block
output or an input port drives, two ECO rounds of the partition for
capacitance and slew, and the top's ECO stage ``eco_antenna``
(``part_route.rst``, sections 7 to 10, and ``top_route.rst``, section
26). ``make signoff`` runs the strict antenna check (``make
antenna-strict``) among its own checks, since sign-off's antenna check
does not see a gate inside a hardened block (``signoff/pending``). The
check fails on one gate of the partition and one of the top, so these
layouts are not a release.

6.1 What was run
----------------

The layouts were built by one ``make signoff`` in a clean checkout of
commit 2cf2a15 with an empty build folder, on a machine that replaced
the one of the first top-route-14 (``top_route.rst``, section 26.1).

==========================================================  =======  ===========  ====================
Run                                                         Commit   Clock        Result
==========================================================  =======  ===========  ====================
``bash .ci/run``, fresh clone, empty home and build folder  2cf2a15  03:13 03:35  passed
``make signoff``                                            2cf2a15  03:12 08:44  exit code 2, from
                                                                                  the strict antenna
                                                                                  check
``signoff run signoff/jbs_part.toml --release -j 3``        2cf2a15  06:47 07:28  SIGNOFF PASS
``signoff run signoff/jbs_top.toml --release -j 6``         2cf2a15  07:23 07:48  SIGNOFF PASS
==========================================================  =======  ===========  ====================

``make signoff`` built the partition (03:12 to 04:55) and its views, laid
out the top beside the partition's whole run (04:58 to 06:55), and ran
the top's whole run beside the own checks and the hand-off views, then
flat timing and the read-back of the views. Both whole runs ended SIGNOFF
PASS (30 and 31 checks), and every own check passed but
``antenna-strict-part`` and ``antenna-strict-top``:

* the partition: 12 markers, one gate under ``u_ring_odd.u_sram``'s
  input ``A_ADDR[6]`` at 211.2 from Metal2 up (``part_route.rst``,
  sections 8 and 9);
* the top: 22 markers, the partition's gate and one gate of the flop
  ``u_crossbar/data_q[0]`` on its input ``D``, the last hop of a playout
  chain, at 200.1 from Metal3 up (``top_route.rst``, sections 26.3 and
  26.4).

Flat timing passed (setup +0.007 ns; hold +0.220, +0.128 and +0.051 ns at
the slow, typical and fast corners), and ``handoff-check`` passed on 11
parts. A ``--record`` run was not made, so ``signoff.csv`` still holds
release 1.2's figures.

6.2 Figures
-----------

The following table gives the main figures of the whole runs of that
``make signoff``. The release runs gave the same at both levels, but the
partition's release run caught 27 mutants of 30.

=================================  ===================  ===================
Figure                             ``jbs_part``         ``jbs_top``
=================================  ===================  ===================
Setup slack, slow corner           +0.007 ns            +0.119 ns
Hold slack, fast corner            +0.050 ns            +0.051 ns
Flat timing, hold, worst corner    --                   +0.051 ns (fast)
Static IR drop, worst rail         0.11%                0.51%
Power, sustained workload          53.4 mW              254.4 mW (block)
DRC markers, LVS                   0, clean             0, clean
Sign-off's antenna check           0                    0
Strict antenna check, over 200     1 gate (211.2)       2 gates (211.2 in
                                                        the partition, 200.1)
Cell area                          602,345 um2          502,667 um2
Placed cells                       36,824               29,331
Line and branch coverage           98.6%, 97.7%         99.0%, 98.3%
Mutants, all and control           26 of 30, 15 of 20   28 of 30, 20 of 20
Checks passed, whole run           30                   31
=================================  ===================  ===================

6.3 Open
--------

* The strict antenna check's two gates above: the partition's, which only
  a diode or driver joined on Metal2 mends, and the top's on the flop's
  ``D``. A diode on ``D``, tried in a scratch checkout, was joined on
  Metal3 and mended it (``top_route.rst``, section 26.4), but the stage's
  test asks for a join one layer lower and stopped the round.
  ``scripts/antenna_gates.tcl`` names the nearest input pin of a gate
  without testing which net the gate is on.
* The partition's setup slack of +0.007 ns. Its worst path, ``ref_q[0]``
  to ``u_scheduler.ahead_empty_q`` (42 stages), has two ``sg13g2_buf_2``
  of the placement repair at 114 and 144 fF of load and 0.37 and 0.46 ns
  of slew, about 0.9 ns of the path; the next path has +0.140 ns.
* After routing and the clock ECO stage, 20 of 73 gated branches lie more
  than 0.15 ns from their unit's free registers (``signoff/pending``).
* The kit's extra DRC rules were not run on the top (``make drc-extra``).
* Release 1.3's top was not built again, so the failing-first case of the
  top's strict check against the net reported on it is the figure of
  ``top_route.rst``, section 25, not a run of this record.
* Survivors 3, 18 and 28 of the partition's mutants have no better test
  yet; design review items B4, B6 and B7 stay open.
