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

![Routed top jbs_top with its four partitions, run top-route-14](runs/jbs_top_final.png)

## Status

The layouts of this commit are partition part-route-6 and top
top-route-14 (`runs/part_route.rst`, sections 7 to 10, and
`runs/top_route.rst`, section 26). Both levels place an `sg13g2_antennanp`
beside each input of a hardened block and beside each gate that a block
output or an input port drives (`scripts/block_diodes.tcl`), after the
clock tree. The partition adds two ECO rounds for capacitance and slew
(`flow/part/eco_cap.tcl`, `flow/part/eco_electrical.tcl`), and the top a
last ECO stage that gives each listed gate a diode of its own
(`flow/top/eco_antenna.tcl`).

`make signoff` at commit 2cf2a15 built both levels from a clean checkout
with an empty build folder, every stage at 12 threads, and ended with
exit code 2, from the strict antenna check alone (`runs/release.rst`,
section 6):

* Both whole sign-off runs ended SIGNOFF PASS (partition 30 checks, top
  31), and so did the release runs of both levels.
* Every other own check passed, and so did flat timing, the hand-off views
  and their read-back, and each check's deliberately bad case.
* `make antenna-strict-part` fails on one gate inside the SRAM
  `u_ring_odd.u_sram`, under its input `A_ADDR[6]`: 211.2 from Metal2 up,
  against the technology LEF's ratio of 200. The SRAM's own Metal1 and
  Metal2 behind the pin make that ratio, and the net's diode is joined
  from Metal4.
* `make antenna-strict-top` fails on that gate and on one gate of the
  flop `u_crossbar/data_q[0]`, on its input `D`, the last hop of a playout
  chain: 200.1 from Metal3 up. `eco_antenna` gave its diode to the flop's
  `SCD`, the pin that `scripts/antenna_gates.tcl` named. A diode on `D`,
  tried outside the flow, was joined on Metal3 and mended the gate, but the
  stage's own test asks for a join one layer under the check's rule and
  stopped it. The stage mended the other gate that it listed (200.5).

Sign-off's own antenna check runs `check_antennas` on the routed wires and
reads no metal or gate inside an SRAM or a partition, and its DRC deck
leaves antennas aside, so it passes such gates; `signoff/pending` holds
its 'tool:' row, and `make antenna-strict` stands in for it. As `make
signoff` fails, this commit is not a release. Release 1.3 (commit
a1f229b) is the last signed-off release. Its GDS breaks the ratio of 200
on three nets across the edges of hardened blocks, which these layouts
mend: 225.2 and 222.4 on Metal3 at two SRAM inputs of its partition,
built again, and 259 on Metal3 at `u_part0/ing_data[5]` of its top,
measured outside the project's runs.

Two ECO scripts are kept outside the flow, build and CI:
`flow/part/eco_antenna.tcl` swaps the diode under `A_ADDR[6]` with a
neighbour's and runs at commit 46c80b0 on the partition's fourth ECO round
(`ECO_IN=eco4.odb`, as its header gives); the router joined the moved
diode from Metal4 again and the script's own test stopped it
(`runs/part_route.rst`, section 9).

## Targets and results

The following table gives each target of the specification and the figure
measured in the run that the last column names. Figures of part-route-6
and top-route-14 are from the whole runs of `make signoff` at commit
2cf2a15 (`runs/release.rst`, section 6); the release runs of both levels
gave the same. Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup +0.007 ns, routed, extracted | part-route-6 |
| Hold, partition | every corner | +0.050 ns at the fast corner | part-route-6 |
| Core clock and hold, top | 8.70 ns, every corner | setup +0.119 ns, hold +0.051 ns | top-route-14 |
| Flat timing, both levels | setup and hold met, extracted | setup +0.007 ns (inside a partition); hold +0.220 ns at the slow corner, +0.128 ns at the typical one, +0.051 ns at the fast one; paths into the partitions at least +0.334 ns of setup and +0.269 ns of hold | `make flat-timing` on top-route-14 |
| Ingress, sustained | at least 115 Msps a port | 115.4 Msps | bench `+test=workload`, `make flows-check` |
| Ingress, burst | at least 230 Msps | 230.0 Msps | bench `+test=burst` |
| Output ports | at least 115 Msps | 115.0 Msps | bench `+test=workload` |
| Playout latency | at most 12 cycles | 10, on the RTL and the routed flat netlist | `make gl-latency` on top-route-14 |
| Reference-time latency | at most 4, equal | 2, spread 0, on the RTL and the routed flat netlist | `make gl-latency` on top-route-14 |
| Outline | about 1.6:1, 52% start | die 3,558.24 x 2,229.04 um (1.60:1), partition 1,719.36 x 884.52 um | fixed at RTL freeze, held by the lock |
| Static IR drop | at most 3% per rail, 1.5% per level | partition 0.11%; top 0.51% | part-route-6, top-route-14 |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers, LVS clean and 0 violations of sign-off's antenna check at both levels; `make antenna-strict`: 1 gate of the partition over the ratio of 200 (211.2) and 1 of the top (200.1), unmet | part-route-6, top-route-14; `runs/top_route.rst`, section 26 |
| Capacitance, slew, fanout | each pin's limit | met at every corner of both levels | part-route-6, top-route-14 |
| Size | plan 16,000 cells a partition, 14,000 top | 36,824 and 29,331 placed cells | part-route-6, top-route-14 |
| Power, sustained workload | none | partition 53.4 mW; block 254.4 mW, each partition copy at its own run's figure | part-route-6, top-route-14 |
| Coverage | 90% of lines and branches | partition 98.6% and 97.7%, top 99.0% and 98.3% | part-route-6, top-route-14 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 15 of 20 (27 of 30 in its release run), top 28 of 30 and 20 of 20 | part-route-6, top-route-14 |
| REF_TIME loads, reset rules | interface specification, 5.1 and 8.1 | 15 of 15 load runs and 54 of 54 listed runs pass at `FLOWS` = 6, 8 and 10 | `make refload-check`, `make flows-check` in `make signoff` at 2cf2a15 |

## Closed and open

Closed: the specification, interface specification and integration notes
(`doc/`), the design review, the reference model and its self-test, the
protocol model check, the RTL with release 1.2's mends, the testbench with
a failing-first test of each mend, both levels from synthesis to GDS with
their ECO rounds and antenna diodes, the partition's timing views from
per-corner extraction, flat timing and the read-back of the hand-off
views, and releases 1.0 and 1.3.

Open, as `runs/release.rst`, section 6.3, lists them:

* The strict antenna check's two gates over 200: 211.2 under
  `u_ring_odd.u_sram`'s `A_ADDR[6]` and 200.1 on `D` of
  `u_crossbar/data_q[0]` (`runs/top_route.rst`, section 26); `make
  antenna-strict` and so `make signoff` fail on them. Release 1.3's top
  was not built again, so its strict check's failing case (259) is not a
  run of the project.
* The partition's setup slack is +0.007 ns, on `ref_q[0]` to
  `u_scheduler.ahead_empty_q` through two weakly sized placement buffers.
* After routing and the clock ECO stage, 20 of 73 gated branches lie more
  than 0.15 ns from their unit's free registers (`make clock-branches
  STAGE=eco_clock`, worst +0.297 ns). This stands in `signoff/pending`.
* The partition's mutant figure depends on proofs with a time limit.
  Survivors 3, 18 and 28 have no better test yet.
* The kit's extra DRC rules were not run on the top (`make drc-extra`);
  the partition's whole run ran them and found 0 markers.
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
