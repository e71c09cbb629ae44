.. ============================================================================
.. bench_loads.rst : bench runs of the scheduler change
.. ============================================================================

=============================================
Run record: REF_TIME loads and scan_en rules
=============================================

1. The failing runs before the change
=====================================

On the RTL frozen at commit f820730 all fifteen load runs failed (``make
refload-check`` at commit fae0e22), each on a sample compared with the
model after a load, and ``reset_mid`` failed at ``FLOWS`` = 8 (``make
flows-check``)::

    refload_skip   out0 tag 0x32, flow 0.2 one sample off from then on
    refload_held   out2 tag 0xa0, the drop of flow 2.0 one visit late
    reset_mid@8    UNDERRUN[0][7] stays at 83 after the coverage window

The cause and the change of the scheduler are given in section 8 of the
specification. The bench was then written anew from the interface
specification, sections 5.1, 5.5 and 8.1, apart from the RTL. It predicts the tag and flow of every visit from its own model of
the reference counter, treats a void visit as silence, and compares every
output sample after a load with the model. The allowance of 8 disturbed
cycles after a load is gone.

2. Results
==========

The following table gives the runs on the changed RTL (commit a3d8726) and
on the frozen RTL, with the bench of commit da718d7.

===================================  ====================  =======================
Run                                  Changed RTL           Frozen RTL
===================================  ====================  =======================
``make refload-check``               15 of 15 pass         15 of 15 fail
``make flows-check``                 36 of 36 pass         ``refwrap`` fails at
                                                           6, 8 and 10
``reset_mid``, 12 windows at each    36 of 36 pass         not run
``FLOWS`` (``+cover_shift``,
``+load_shift``, ``+seed``)
sign-off bench check, both levels    15 of 15 items        not run
===================================  ====================  =======================

On the frozen RTL every load run now fails at its first load, on the tag
check, since the frozen RTL shows the loaded value 5 cycles early::

    tag 0x91 on the pins, expected 0x22 ..., or 0xa0 of the first visit of the
    pending REF_TIME load

The new checks that the frozen RTL never reaches were seen to fail with
bench arguments that corrupt the model (``+model_fault=sum``, ``align`` and
``xfade``), for example::

    BENCH FAIL out0 tag 0x91 sample 0x10093705 of flow 2.1, expected 0x23887fff (cycle 4632)
    BENCH FAIL out2 tag 0x20 sample 0xe015e76e of flow 2.0, expected 0xc053fce0 (cycle 9352)

The coverage check after the ``scan_en`` window kills the mutant that ties
the test enable of a coverage-end clock gate low (partition mutant 101 in
the present draw)::

    UNDERRUN[0][0] grows by 0 after the coverage window, but the flow loses its
    coverage by the model (104 underruns)

3. Two corrections of the interface specification
=================================================

The bench's model of section 8.1 first mispredicted which flows keep their
coverage in 3 of 30 windows. The step table of section 5.5 counted a
visit's cycles from the cycle of its first read, one cycle earlier than the
RTL's take-up from the reference register, and the coverage end is read
two cycles after the read pointer. Both were corrected in the
specification (commits b5d477e and 271aaf6); the RTL did not change. With
the corrected text, ``reset_mid`` passes in all 36 windows, and in 6 of them
one flow keeps its coverage, so both outcomes of the check are exercised.

4. What is not covered
======================

The sum of several partitions across a load runs with the rate loop off, so
corrections on summed outputs are not checked. At ``FLOWS`` = 10 the phase
that voids a visit inside a crossfade does not run (64-sample ring). The
coverage check after the ``scan_en`` window compares growth ranges, since
the specification leaves a counter's read cycle open. ``reset_min`` does not
yet check tags after its random ``REF_TIME`` writes. Partition mutant 92,
which lets a void visit stop a running crossfade, survives.
