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

![Routed partition jbs_part, run part-route-3](runs/jbs_part_final.png)

## Status

The design is not signed off. The scheduler was changed after the RTL
freeze so that a `REF_TIME` load while flows play has a defined outcome
(interface specification, section 5.1, and specification, section 8).
The partition is laid out again from the changed RTL (part-route-3), and
sign-off's layout and timing checks pass on it. The top has not been laid
out on the changed partition yet: its trial stopped at global routing
(`runs/top_route.rst`, section 17), before the top flow's repairs before
routing were added. No whole sign-off run and no `make
signoff` has run on the changed design. The earlier layout of both levels
(part-route-2, top-route-6) passed sign-off on the RTL before the change
and is kept in `runs/` as a record.

## Targets and results

The following table gives each target of the specification and the figure
measured in the run that the last column names, on the RTL of commit a3d8726
and the bench of commit da718d7, or of commit ea6bff8 where the row says so.
Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup +0.121 ns, routed, extracted | part-route-3, sign-off `--only` timing |
| Hold, partition | every corner | +0.038 ns at the fast corner | part-route-3 |
| Core clock and hold, top | as above, flat across both levels | not measured on the changed design | none yet |
| Ingress, sustained | at least 115 Msps a port | 115.4 Msps | bench `+test=workload`, `make flows-check` |
| Ingress, burst | at least 230 Msps | 230.0 Msps | bench `+test=burst` |
| Output ports | at least 115 Msps | 115.0 Msps | bench `+test=workload` |
| Playout latency | at most 12 cycles | 10 on the RTL | bench `+test=workload`; gate level not run yet |
| Reference-time latency | at most 4, equal | 2, spread 0 on the RTL | bench `+test=workload` |
| Outline | about 1.6:1, 52% start | die 3,558.24 x 2,229.04 um (1.60:1), partition 1,719.36 x 884.52 um | fixed at RTL freeze, held by the lock |
| Static IR drop | at most 1.5% per level | partition 0.10% | part-route-3 |
| DRC, LVS, antennas | clean, no waiver | partition 0 DRC markers, LVS clean, 0 antenna violations | part-route-3 |
| Capacitance, slew, fanout | each pin's limit | met at every corner of the partition | part-route-3 |
| Size, partition | plan 16,000 cells, limit 32,000 | 23,548 logic cells, 32,474 placed | part-route-3 |
| Coverage | 90% of lines and branches | partition 98.8% and 98.1%, top 99.2% and 98.6% | bench of ea6bff8, sign-off `--only` function checks, `build/so_part_fn` and `build/so_top_fn` |
| Mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 (at the bar, 27 when the proof of mutant 5 ends) and 15 of 20, top 28 of 30 and 20 of 20 | bench of ea6bff8, `build/so_part_fn` and `build/so_top_fn` |
| REF_TIME loads, reset rules | interface specification, 5.1 and 8.1 | 15 of 15 load runs and 36 of 36 listed runs pass at `FLOWS` = 6, 8 and 10 | `make refload-check`, `make flows-check`, bench of ea6bff8 |

## Closed and open

Closed: the specification, interface specification and integration notes
(`doc/`), the design review with the review of the scheduler change, the
reference model and its self-test, the protocol model check, the RTL with the
scheduler change, the testbench with its load runs, the partition from
synthesis to GDS with its two ECO rounds, and the hand-off views with their
read-back check (`make handoff`, `make handoff-check`), the last shown on the
earlier layout.

Open:

* The top on the changed partition, both levels' whole sign-off runs with
  `--record`, the own checks on the routed top (flat timing, gate-level
  latency, four-state reset, scan flush, TopMetal2 spacing, the routed
  floorplan check) and `make signoff` from a clean checkout.
* The top flow now repairs capacitance, slew and the reset drive before
  routing, and the partition's abstract carries its antenna areas, so the
  antenna round of top-route-6 is gone. Its ECO rounds on the routed top
  are still the earlier seven and are to be cut down to those the new
  layout needs.
* Surviving mutants are listed in `runs/runs.rst`. The partition's
  count over all modules stays at its bar whenever the equivalence proof
  of its mutant 5 reaches the CPU limit, since none of its other four
  survivors can be seen at the ports, so CI can still fail there.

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
| `make signoff` | from a clean checkout: both levels to GDS, both whole sign-off runs, the own checks, the hand-off views and flat timing |
| `make part-final`, `make part-abstract` | the partition to GDS with its ECO rounds, and its LEF and timing views |
| `make top-final` | the top to GDS on the partition's views |
| `make handoff`, `make handoff-check` | the views for chip integration in `build/handoff`, and their read-back by OpenROAD, OpenSTA and KLayout |
| `make flows-check`, `make refload-check` | lint and the bench runs at `FLOWS` = 6, 8 and 10, the second with the five `REF_TIME` load runs |
| `make flat-timing`, `gl-latency`, `gl-reset`, `scan-flush`, `tm2-check`, `sram-clock-check` | the own checks on the routed layout |
| `make model` | protocol model check with rumur (outside CI) |

Each own check has a target that feeds it a deliberately bad input and
passes only if the check fails (`flat-timing-bad`, `gl-reset-bad`,
`scan-flush-bad`, `tm2-check-bad`, `top-check-bad`, `handoff-check-bad`).
