.. ============================================================================
.. flows_choice.rst : first synthesis and the choice of FLOWS
.. ============================================================================

=====================================
Run record: first synthesis and FLOWS
=====================================

1. Runs
=======

The partition was synthesized by ORFS (``make part-synth``, ABC area script,
slow-corner Liberty) at ``FLOWS`` = 6, 8 and 10 from the RTL of commit
7c3f515. The 8-flow run is the flow's own build; the 6- and 10-flow runs used
a copy of the RTL with only the package's ``FLOWS`` changed. The top was
synthesized with the partition as a black box (Yosys ``synth -flatten`` mapped
to the slow-corner Liberty). Logic cells exclude buffers, tie cells and the
three SRAMs.

2. Results
==========

The following table gives the cell counts.

==========  ======================  ================  ================
``FLOWS``   Partition logic cells   Partition flops   Top logic cells
==========  ======================  ================  ================
6           22,782                  3,745             15,171
8           25,431                  4,349             16,091
10          27,632                  4,787             16,680
==========  ======================  ================  ================

The plan estimated 16,000 cells a partition and 14,000 of the top's own. Both
counts come nearest at ``FLOWS`` = 6, so the design is built with 6 flows a
partition, 24 flows in all, each channel at 19.17 Msps. Ring and descriptor
depths stay at 128 and 32.

3. Diagnosis
============

Even at 6 flows the partition is 42% over the plan's estimate. The splice and
the gain hold four 16-bit multipliers (about 7,000 cells at any ``FLOWS``),
against 4,600 estimated for both units. The per-flow state (read pointer,
head, coverage interval, rate loop) and the 8:1 register read multiplexer
make up most of the rest. The sign-off limit of 32,000 cells a partition
(1.5 times that for the synthesized netlist) is met at every ``FLOWS``. The
partition outline is derived from the synthesized area at 52% and is fixed at
RTL freeze.
