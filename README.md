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

![Routed top jbs_top with its four partitions, run top-route-13](runs/jbs_top_final.png)

## Status

Release 1.3 (commit a1f229b, partition part-route-5, top top-route-12) is
the last signed-off release. Its GDS breaks the technology LEF's antenna
ratio of 200 on three nets across the edges of hardened blocks: 226 and 224
on Metal3 at two SRAM inputs of the partition, and 259 on Metal3 at the
partition input `u_part0/ing_data[5]` of the top. Sign-off's antenna check
runs `check_antennas` on the routed wires and reads no metal or gate inside
an SRAM or a partition, and its DRC deck leaves antennas aside, so both
passed. The own check `make antenna-strict` reads each level's GDS with its
blocks' GDS through the kit's antenna deck, changed so that a diode or a
driver counts only from the metal that joins it; `make signoff` runs it,
and `signoff/pending` holds its 'tool:' row.

The flow of this commit puts an `sg13g2_antennanp` beside each input of a
hardened block and beside each gate that a block output or an input port
drives (`scripts/block_diodes.tcl`), after the clock tree at both levels,
and adds two ECO rounds at the partition for capacitance and slew
(`flow/part/eco_cap.tcl`, `flow/part/eco_electrical.tcl`). Its layouts are
part-route-6 and top-route-13 (`runs/part_route.rst`, sections 7 and 8,
and `runs/top_route.rst`, section 25):

* part-route-6's whole run with `--release` at commit 046a160 ended
  SIGNOFF PASS (30 checks; setup +0.007 ns, hold +0.050 ns).
  `make antenna-strict-part` fails on it, on one gate under an input of
  `u_ring_odd.u_sram` near `A_ADDR[6]`: 211.2 from Metal2 up, against 200.
  Release 1.3's partition, built again from its placement, gives 225.2 and
  222.4 on the two nets reported against it.
* top-route-13 was placed, given its clock tree and routed on the
  partition's views of its third ECO round, and its ECO stages ran while
  the fourth round's views were written. The views of part-route-6 differ
  from the third round's by at most 5.0 ps at the slow corner. Its GDS
  holds part-route-6. Its content stamps name older views, so `make
  top-final` would lay the top out again. `make antenna-strict-top` on
  its GDS finds no gate over the limit at a partition pin; it fails on
  part-route-6's gate (211.2) and on two top-level gates at the ends of
  bus-plan repeater chains, at 200.1 and 200.5. Its whole run
  (`signoff run signoff/jbs_top.toml -j 8`, on the tree of commit 046a160
  with this record not yet committed) ended SIGNOFF PASS (31 checks; setup
  +0.153 ns, hold +0.052 ns), its levels check reading part-route-6's
  release run.

`make signoff` was not run on these layouts, nor were the top's release
run, flat timing, the hand-off views and the other own checks, so this
commit is not a release.

## Targets and results

The following table gives each target of the specification and the figure
measured in the run that the last column names. A figure of a row that
names part-route-6 is from its whole run with `--release` at commit
046a160, one that names top-route-13 from that top's whole run (Status);
the others are from release 1.3's layout (part-route-5 and top-route-12)
and the whole runs of `make signoff` at commit 4b5e445.
Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup +0.007 ns, routed, extracted | part-route-6, whole run with `--release` |
| Hold, partition | every corner | +0.050 ns at the fast corner | part-route-6 |
| Core clock and hold, top | 8.70 ns, every corner | setup +0.153 ns, hold +0.052 ns | top-route-13, whole sign-off run |
| Flat timing, both levels | setup and hold met, extracted | setup +0.163 ns; hold +0.145 ns at the slow corner, +0.106 ns at the typical one, +0.051 ns at the fast one; paths into the partitions at least +0.261 ns | `make flat-timing` on top-route-12 |
| Ingress, sustained | at least 115 Msps a port | 115.4 Msps | bench `+test=workload`, `make flows-check` |
| Ingress, burst | at least 230 Msps | 230.0 Msps | bench `+test=burst` |
| Output ports | at least 115 Msps | 115.0 Msps | bench `+test=workload` |
| Playout latency | at most 12 cycles | 10, on the RTL and the routed flat netlist | `make gl-latency` on top-route-12 |
| Reference-time latency | at most 4, equal | 2, spread 0, on the RTL and the routed flat netlist | `make gl-latency` on top-route-12 |
| Outline | about 1.6:1, 52% start | die 3,558.24 x 2,229.04 um (1.60:1), partition 1,719.36 x 884.52 um | fixed at RTL freeze, held by the lock |
| Static IR drop | at most 3% per rail, 1.5% per level | partition 0.11%; top 0.51% | part-route-6, top-route-13 |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers, LVS clean and 0 violations of sign-off's antenna check at both levels; `make antenna-strict`: part-route-6 1 gate over the ratio of 200 (211.2), top-route-13 2 more (200.1, 200.5), release 1.3's partition, built again, 2 gates (225.2, 222.4) | part-route-6, top-route-13; strict check `runs/part_route.rst`, section 8, and `runs/top_route.rst`, section 25 |
| Capacitance, slew, fanout | each pin's limit | met at every corner of both levels | part-route-6, top-route-13 |
| Size | plan 16,000 cells a partition, 14,000 top | 35,574 and 28,268 placed cells | part-route-5, top-route-12 |
| Power, sustained workload | none | partition 53.4 mW; block 254.4 mW, each partition copy at its own run's figure | part-route-6, top-route-13 |
| Coverage | 90% of lines and branches | partition 98.6% and 97.7%, top 99.0% and 98.3% | whole runs of part-route-6 and top-route-13 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 15 of 20, top 28 of 30 and 20 of 20 | whole runs of part-route-6 and top-route-13 |
| REF_TIME loads, reset rules | interface specification, 5.1 and 8.1 | 15 of 15 load runs and 54 of 54 listed runs pass at `FLOWS` = 6, 8 and 10 | `make refload-check`, `make flows-check` |

## Closed and open

Closed: the specification, interface specification and integration notes
(`doc/`), the design review, the reference model and its self-test, the
protocol model check, the RTL with release 1.2's mends, the testbench with
a failing-first test of each mend, both levels from synthesis to GDS with
their ECO rounds, the partition's timing views from per-corner extraction,
flat timing and the read-back of the hand-off views on release 1.3, and
release 1.0.

Open:

* The antenna ratio by the strict check, against 200: part-route-6 has
  one gate at 211.2 under `u_ring_odd.u_sram` (near `A_ADDR[6]`), and
  top-route-13 two gates on repeater-chain nets at 200.1 and 200.5
  (`runs/top_route.rst`, section 25); `make antenna-strict` fails on them.
  Release 1.3's partition, built again, has two gates (225.2, 222.4); its
  top was not built again, and 259 on Metal3 at `u_part0/ing_data[5]` was
  measured on it outside the project's runs. Sign-off's own antenna check
  does not see these (`signoff/pending`).
* `make signoff` on the new layouts (flat timing, the hand-off views and
  their read-back, and the other own checks), a top laid out on
  part-route-6's own views, and the top's release run.

Open from release 1.3, as `runs/release.rst`, section 5.3, lists them:

* After routing and the clock ECO stage, 28 of 73 gated branches lie more
  than 0.15 ns from their unit's free registers (`make clock-branches
  STAGE=eco_clock`, worst +0.324 ns), and the first timing round started
  from -0.297 ns of setup on the flow's budgets, against an aim of 0.1 ns.
  This stands in `signoff/pending`.
* The top's sign-off setup slack is 0.013 ns below the last timing round's
  own figure, which was not analysed.
* The partition's mutant figure depends on proofs with a time limit: one
  whole run of this release caught 25 of 30 and failed, the other runs 26 to
  28. Survivors 3, 18 and 28 have no better test yet.
* The kit's extra DRC rules were not run on the top of release 1.3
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
| `make part-final`, `make part-abstract` | the partition to GDS with its four ECO rounds, and its LEF and timing views |
| `make top-final` | the top to GDS on the partition's views |
| `make handoff`, `make handoff-check` | the views for chip integration in `build/handoff`, and their read-back by OpenROAD, OpenSTA and KLayout |
| `make flows-check`, `make refload-check` | lint and the bench runs at `FLOWS` = 6, 8 and 10, the second with the five `REF_TIME` load runs |
| `make flat-timing`, `gl-latency`, `gl-reset`, `scan-flush`, `scan-capture`, `tm2-check`, `sram-clock-check` | the own checks on the routed layout |
| `make bus-report` | slack, repeater chains and layers of the long buses against the bus plan, on the final top or on `BUS_STAGE` (bus plan, sections 2.7 and 3) |
| `make clock-branches STAGE=...` | the registers behind each clock gate against their unit's free registers, after the clock tree or routing |
| `make antenna-strict` | the kit's antenna deck, changed so that a diode or a driver counts only from the metal that joins it, on each level's final GDS with its blocks' GDS; fails on any gate over the ratio (`flow/signoff.mk`) |
| `make drc-extra` | the kit's extra DRC rules on the final top, once for each release (`signoff/jbs_top_extra.toml`) |
| `make model` | protocol model check with rumur (outside CI) |

Each own check has a target that feeds it a deliberately bad input and
passes only if the check fails (`flat-timing-bad`, `gl-reset-bad`,
`scan-flush-bad`, `scan-capture-bad`, `tm2-check-bad`, `top-check-bad`,
`handoff-check-bad`, `bus-report-bad`, `clock-branches-bad`,
`antenna-strict-bad`).
