# Longforden-JBS

Longforden-JBS is the packet jitter-buffer switch of a satellite ground-gateway
modem, in IHP SG13G2 at 115 MHz. Four ingress ports take VITA-49-style
signal-data packets on 64-bit AXI4-Stream. Each feeds one instance of the
hardened partition `jbs_part`, which reorders packets by timestamp into
per-flow rings in two-port SRAMs, plays every flow out in a fixed slot
rotation, steers each flow's rate with a PI loop and splices the corrections
with a sine-window crossfade. The top level `jbs_top` parses and checks the
packets, decodes configuration, broadcasts the reference time and sums the
partitions into four output ports through a masked, saturating crossbar.

![Routed top jbs_top with its four partitions, run top-route-11](runs/jbs_top_final.png)

## Status

Release 1.2 mends five faults of the RTL that tests at the ports found
(the overflow bound, the end test of a flow that is unaligned or being
unaligned, the aligning packet's overflow test, the coverage of a
crossfade's old sample, and the length of a flush beat), each with a test
that fails before the mend, and writes each corner's timing view of the
partition from sign-off's extraction of that corner. A scripted ECO stage
after the top's timing rounds (`flow/top/eco_clock.tcl`) moves registers
off clock trunk nets and splits clock buffers over the fanout limit. Its
layouts are part-route-5 and top-route-11. Release 1.0 (commit 31ee63f) is
the last signed-off release; release 1.1 was not signed off.

Release 1.2 is not signed off. Its `make signoff` ran to its end in a
clean checkout of commit d1cd985, over the build folder in which the same
checkout, moved forward from commit 1ae97e8 as the work landed, had built
both levels (every stage at 12 threads). Both whole sign-off runs gave
SIGNOFF PASS (partition 30 checks, the kit's extra DRC rules included; top
31 checks), and so did both release runs. Two of the project's own checks
failed: flat timing and the read-back of the hand-off views, on the hold of
the top's input ports (below). The misses of the own checks stand in
`signoff/pending`, and `runs/release.rst`, section 4, records the runs.

## Targets and results

The following table gives each target of the specification and the figure
measured in the run that the last column names. Every figure is from
release 1.2's layout (part-route-5 and top-route-11) and the whole runs of
`make signoff` at commit d1cd985, unless the row says otherwise. Runs are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup +0.163 ns, routed, extracted | part-route-5, whole sign-off run |
| Hold, partition | every corner | +0.047 ns at the fast corner | part-route-5 |
| Core clock and hold, top | 8.70 ns, every corner | setup +0.155 ns, hold +0.007 ns | top-route-11, whole sign-off run |
| Flat timing, both levels | setup and hold met, extracted | setup +0.115 ns; hold -0.071 ns at the slow corner on top input ports into `g_ingress[1]`, -0.024 ns at the fast corner on `rst_n`, not met | `make flat-timing` on top-route-11 |
| Ingress, sustained | at least 115 Msps a port | 115.4 Msps | bench `+test=workload`, `make flows-check` |
| Ingress, burst | at least 230 Msps | 230.0 Msps | bench `+test=burst` |
| Output ports | at least 115 Msps | 115.0 Msps | bench `+test=workload` |
| Playout latency | at most 12 cycles | 10, on the RTL and the routed flat netlist | `make gl-latency` on top-route-11 |
| Reference-time latency | at most 4, equal | 2, spread 0, on the RTL and the routed flat netlist | `make gl-latency` on top-route-11 |
| Outline | about 1.6:1, 52% start | die 3,558.24 x 2,229.04 um (1.60:1), partition 1,719.36 x 884.52 um | fixed at RTL freeze, held by the lock |
| Static IR drop | at most 3% per rail, 1.5% per level | partition 0.11%; top 0.51% | part-route-5, top-route-11 |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers, LVS clean, 0 antenna violations at both levels | part-route-5, top-route-11 |
| Capacitance, slew, fanout | each pin's limit | met at every corner of both levels | part-route-5, top-route-11 |
| Size | plan 16,000 cells a partition, 14,000 top | 35,574 and 28,132 placed cells | part-route-5, top-route-11 |
| Power, sustained workload | none | partition 53.3 mW; block 254.0 mW, each partition copy at its own run's figure | part-route-5, top-route-11 |
| Coverage | 90% of lines and branches | partition 98.6% and 97.7%, top 99.0% and 98.3% | whole runs |
| Mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 15 of 20, top 28 of 30 and 20 of 20 | whole runs |
| REF_TIME loads, reset rules | interface specification, 5.1 and 8.1 | 15 of 15 load runs and 54 of 54 listed runs pass at `FLOWS` = 6, 8 and 10 | `make refload-check`, `make flows-check` |

## Closed and open

Closed: the specification, interface specification and integration notes
(`doc/`), the design review, the reference model and its self-test, the
protocol model check, the RTL with release 1.2's mends, the testbench with
a failing-first test of each mend, both levels from synthesis to GDS with
their ECO rounds, the partition's timing views from per-corner extraction,
and release 1.0.

Open, as `runs/release.rst`, section 4.3, lists them:

* Flat timing misses hold on the top's input ports: -0.071 ns at the slow
  corner on `in1_tdata[*]` into `g_ingress[1]`, -0.034 ns at the typical
  one, and -0.024 ns at the fast one on `rst_n` into the reset
  synchronizer. In the flat netlist the input delay counts from another
  mean-arrival register than in the top's sign-off (hold +0.007 ns). Paths
  across the partition boundary keep at least +0.275 ns. Not fixed.
* The read-back of the hand-off views fails one of 11 parts on the same
  path: the slow view gives -0.071 ns of hold against sign-off's
  +0.163 ns.
* The routed top missed setup by 0.139 ns before its ECO rounds, against
  the aim of 0.1 ns, and after routing 19 of 73 gated branches lie more
  than 0.15 ns from their unit's free registers.
* `make bus-report` fails on one playout chain net with 206 um of Metal2.
* The top's hold slack is +0.007 ns, on the removal check of `rst_n`.
* The kit's extra DRC rules were not run on the top of release 1.2
  (`make drc-extra`); the partition's whole run ran them and found 0
  markers.
* Design review items B4, B6 and B7 stay open.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3.11, rumur (Debian package, for `make model`) and
the IHP SG13G2 kit in `$PDK_ROOT`. The project's own scripts repeat no
check of the `signoff` command.

## Use

`build/` is the output folder; make it a link to a scratch disk before the
first run. The main targets are given in the following table.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | the model self-test; sign-off checks lock, design, bench, coverage and mutants at both levels; both levels through placement with the floorplan checks and `signoff run --early` |
| `make signoff` | from a clean checkout: both levels to GDS, both whole sign-off runs, the own checks, the hand-off views, flat timing and the read-back of the views, every stage at 12 threads (`SIGNOFF_CORES` in `flow/signoff.mk`), whatever `NUM_CORES` says |
| `make part-final`, `make part-abstract` | the partition to GDS with its ECO rounds, and its LEF and timing views |
| `make top-final` | the top to GDS on the partition's views |
| `make handoff`, `make handoff-check` | the views for chip integration in `build/handoff`, and their read-back by OpenROAD, OpenSTA and KLayout |
| `make flows-check`, `make refload-check` | lint and the bench runs at `FLOWS` = 6, 8 and 10, the second with the five `REF_TIME` load runs |
| `make flat-timing`, `gl-latency`, `gl-reset`, `scan-flush`, `scan-capture`, `tm2-check`, `sram-clock-check` | the own checks on the routed layout |
| `make bus-report` | slack, repeater chains and layers of the long buses against the bus plan, on the final top or on `BUS_STAGE` (bus plan, sections 2.7 and 3) |
| `make clock-branches STAGE=...` | the registers behind each clock gate against their unit's free registers, after the clock tree or routing |
| `make drc-extra` | the kit's extra DRC rules on the final top, once for each release (`signoff/jbs_top_extra.toml`) |
| `make model` | protocol model check with rumur (outside CI) |

Each own check has a target that feeds it a deliberately bad input and
passes only if the check fails (`flat-timing-bad`, `gl-reset-bad`,
`scan-flush-bad`, `scan-capture-bad`, `tm2-check-bad`, `top-check-bad`,
`handoff-check-bad`, `bus-report-bad`, `clock-branches-bad`).
