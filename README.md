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

![Routed top level](runs/jbs_top_final.png)

Both levels pass their whole sign-off runs. The partition, at the frozen
RTL and outline, ended SIGNOFF PASS (part-route-2 with the bench of commit
89a6f29); its routed layout is in `runs/jbs_part_final.png`. The top level
is routed with its four partitions, seven ECO rounds on sign-off's
parasitics and reports, and an antenna round for the nets into the
partitions (top-route-6), which gives the partition's inputs their gate
areas, so that sign-off's antenna check judges the nets into the
partitions too. Its whole run ended SIGNOFF PASS with 31 checks passed,
DRC, LVS and antennas among them, and its recorded run again with 30.
Setup and hold are met at every mode and corner, also in flat timing
across both levels.

The design is not signed off. Besides both levels' SIGNOFF PASS, that
needs the own checks of `make signoff` to pass, and two of them fail on
listed misses: `REF_TIME` loads while flows play break the bound of 8
disturbed cycles, and `reset_mid` fails at `FLOWS` = 8. `make signoff`
has also not run from an empty build folder in one piece, since it takes
longer than a working session (see Open).

## Targets and results

Figures come from the RTL frozen at commit f820730 (`FLOWS` = 6) with the
flow of the commit that records them; each row names its run, listed in
`runs/runs.rst`. Partition figures are sign-off's, from `signoff run
signoff/jbs_part.toml -D build=build/p2 --record` (part-route-2). Top
figures are sign-off's, from `signoff run signoff/jbs_top.toml --record`
on the top after its antenna round (top-route-6), with the partition as
its timing views; flat timing is `make flat-timing` on both levels'
extracted parasitics. `runs/signoff.csv` holds both records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup WNS +0.045 ns, routed, extracted | part-route-2 |
| Hold, partition | fast corner | +0.032 ns, routed, extracted | part-route-2 |
| Core clock, top | 8.70 ns, slow corner, OCV 5% | setup WNS +0.177 ns; flat +0.030 ns | top-route-6 |
| Hold, top | every corner | +0.057 ns; flat +0.010 ns at fast | top-route-6 |
| Ingress, sustained | at least 115 Msps a port | 115.4 Msps | bench, `+test=workload` |
| Ingress, burst | at least 230 Msps | 230 Msps | bench, `+test=burst` |
| Output ports | at least 115 Msps | 115 Msps | bench, `+test=workload` |
| Playout latency | at most 12 cycles | 10 on RTL and on the routed gate-level top | bench, `make gl-latency` |
| Reference-time latency | at most 4, equal | 2, spread 0 | bench, `make gl-latency` |
| Outline | about 1.6:1, 52% start | die 3,558.24 x 2,229.04 um (1.60:1, 7,931,459 um2), partition 1,719.36 x 884.52 um from 52% | part-route-2, top-route-6 |
| Channels | at most 40 um | 39.84 um | `make top-check` |
| Keep-out | 220 x 220 um, no cells or signals below TopMetal2 | held at placement | `make top-check` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 violations on the top's GDS | `make tm2-check` |
| Static IR drop | at most 1.5% per level | partition 0.110%; top 0.49% on VDD and 0.49% on VSS | part-route-2, top-route-6 |
| DRC, LVS, antennas | clean, no waiver | partition 0 markers, LVS clean; top 0 markers, LVS clean, 0 antenna violations with the nets into the partitions judged | part-route-2, top-route-6 |
| Capacitance, slew, fanout | each pin's limit | met at both levels and every corner; top's worst capacitance 298.9 fF of 300 fF | part-route-2, top-route-6 |
| Size, partition | plan 16,000 cells, limit 32,000 | 23,168 logic cells (25,029 synthesized) | part-route-2 |
| Size, top | plan 14,000 cells, limit 28,000 | 20,009 synthesized cells | top-route-6 |
| Coverage | 90% of lines and branches | top 99.2% and 98.6%, partition 98.8% and 98.1% | `--only coverage`, CI at fae0e22 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; partition 27 of 30 and 15 of 20 | `--only mutants`, CI at fae0e22 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review, the
reference model, the protocol model check, the RTL, frozen at commit f820730
with the outlines above (`doc/specification.rst`, section 6.1), the
testbench with its 12 runs at `FLOWS` = 6 (see Open for 8 and 10), coverage, constraints
by mode, scan at both levels, the partition from synthesis to GDS with its
ECO stage and its passing sign-off run, the top from synthesis to GDS with
its ECO stage and its passing sign-off run, flat timing across both levels,
the routed bus slack (`doc/bus_plan.rst`), gate-level latency, four-state
reset, scan flush, the TopMetal2 spacing check on the routed top, and the
hand-off views with their integration notes (`make handoff`,
`doc/integration.rst`).

Open:

* Flat timing meets setup by 0.030 ns and hold by 0.010 ns, both on paths
  inside `u_part2`, where the partition alone has 0.045 ns and 0.032 ns.
  The synchronized reset into the partitions' clock-gate test enables
  (`scan_en | ~rst_n`) has 0.379 ns; the partition's timing view gives
  `rst_n` one setup figure for any input slew, so the top's ECO rounds hold
  that path to a budget of their own, and sign-off sees it through the view
  alone (`runs/top_route.rst`, sections 7 and 10).
* A load of `REF_TIME` while flows play breaks the specification's bound
  of 8 disturbed cycles (section 5.1 of the interface specification). Five
  bench runs outside sign-off's list (`make refload-check`) load it while
  flows play, at `FLOWS` = 6, 8 and 10. All fifteen fail on the frozen RTL,
  each on a sample compared with the model after a load (`make
  refload-check` at commit fae0e22, 12 minutes on two cores). The table
  gives the first failure at `FLOWS` = 6.

  | Run | Loads | First failure on the frozen RTL |
  |---|---|---|
  | `refload_skip` | one slot skipped | flow 0.2 one sample off from then on (out0, tag 0x32) |
  | `refload_lost` | `FLOWS` - 5 slots skipped beside a deciding visit, after it and before it | the drop of flow 2.0 is lost (out2, tag 0xc0) |
  | `refload_repeat` | one slot back, three back across a rotation boundary, one back across it | flow 0.2 off after the first load (out0, tag 0xd2) |
  | `refload_multi` | two slots skipped, `FLOWS` - 1 skipped, three rotations ahead, two rotations and two slots back | flow 0.2 off after the first load (out0, tag 0xd2) |
  | `refload_held` | one slot repeated before the deciding visit, at the visit before it, and at it | the drop of flow 2.0 starts one visit late after the second load (out2, tag 0xa0) |

  Inside the 9 cycles after each jump of the tags, every output must be
  silence or a sum of samples that its partitions may grant: a sample of
  one of their flows within two samples of the model, or any splice step
  while that flow's loop is on. Outside them every sample must equal the
  model. `+load_shift=N` moves every load at least N cycles on to the next
  point of the same case. With `+load_shift=1 +seed=7` all fifteen fail on
  the frozen RTL in the same way.

  The specification means the reference time to be loaded once, before
  traffic starts, and the integration notes restrict it to that
  (`doc/integration.rst`, section 6). The listed run `refwrap` loads it
  while flows play only at points where the frozen RTL keeps the bound,
  and its disturbed cycles pass the same check. The cause is in the
  scheduler, which takes up a flow's visit 5 cycles ahead of its grant,
  from the slot that it predicts. After a load, the visits in flight
  belong to the old slot sequence, and the read pointer, which follows
  visits and not the reference time, keeps the difference. A decision of
  the rate loop also reaches the pending-correction bits 6 cycles after
  its take-up, so a visit less than 6 cycles later misses it.

  Two changes to the scheduler were tried in RTL simulation only, and
  neither is laid out. The first (`eco/refload.patch`, about 10 flops a
  partition) hands one take-up to the flow that a skipped slot leaves out.
  It is right only for a skip of one slot, and for a repeat of one at
  `FLOWS` = 6. The second (`eco/refload_repair.patch`) cancels and catches
  up take-ups after any load, and at `FLOWS` = 10 replays one sample where
  no slot is free within the 8 cycles. It adds 29 flops and 13% to the
  scheduler's cells at `FLOWS` = 6 (synthesis of that module alone). With
  it the twelve listed runs pass at `FLOWS` = 6, 8 and 10, but for
  `reset_mid` at 8 (below), and 14 of the 15 load runs pass on both sets
  of load points. `refload_held` at 6 still fails, because the repeated
  grant counts as a visit and the drop starts one visit late. This
  hand-off keeps the frozen RTL. Either change means both levels laid out
  and signed off again, about 7.5 hours of runs, and `make` applies
  neither patch.

  The load runs were run with two sets of load points and two seeds. The
  seed changes sample values, not the load plans. The check inside the
  disturbed cycles does not say which flow a grant belongs to, every run
  routes each output to its own partition alone, so sums of several
  partitions in those cycles are not exercised, and no load falls while a
  flow aligns. On the frozen RTL each run stops at its first or second
  load, so its later loads run only on the repaired RTL.
* `make flows-check` fails on `reset_mid` at `FLOWS` = 8. After the bench's
  coverage window (`scan_en` high for 3 cycles in functional mode, which
  the specification leaves open), flow 7 keeps its coverage
  (`UNDERRUN[0][7]` stays at 83), because its visit is still in the
  scheduler's pipeline when the window closes. The check spares no flow,
  since a spare would also let a missing `scan_en` on an end gate pass
  (partition control mutant 100). It failed at 8 and 10 since commit
  89a6f29; at 10 the bench mapped flows 8 and 9 to partition 1, which is
  mended. At 10 the `refwrap` phase with corrections across skipped slots
  does not run, since its fill does not fit in a 64-sample ring.
* Mutants that survive, each judged from the mutated netlist and the RTL
  as not observable at the chip's ports:

  | Level, draw | Mutant | Why no test sees it |
  |---|---|---|
  | partition, all | 3, `play_ref` never reset | it copies a register that reset clears, and its readers are held in reset over that edge |
  | partition, all | 16, `d_flag` never reset | the same, with `e_candidate` as its reader |
  | partition, all | 26, `e_de > 0` read as `> 1` | needs a four-sample packet whose end is first seen at its fourth sample, which the end test never gives |
  | partition, control | 90, `xrun_q` clear stuck | acts only on an unaligned flow, whose ring address and fade flag are gated off, and every alignment clears it |
  | partition, control | 93, `~e_error` inverted in `h_taken` | needs a header one cycle after the last end test, and the three header beats keep them 3 cycles apart |
  | partition, control | 104, `a_valid` stuck at 1 | differs only for a slot of 6 or above, or in the first cycle after reset, for an unaligned flow |
  | partition, control | 105, `cfg_rvalid` inverted | read data are zero outside a response, and the top merges each pair of partitions before the valid gate |
  | partition, control | 108, `d_valid` stuck at 1 | the valid chain is high once the pipeline has filled, and all go bits are 0 before that |
  | top, all | 24, `u_part0` `c_valid` stuck at 1 | the same as 108 |

  The equivalence proof of partition mutant 5 (the gain product's bit 3)
  sometimes reaches signoff's CPU limit of 20 s; it then counts as a
  survivor, which leaves 26 of 30, still within the bar of 85%. Before the
  bench caught the accumulator mutant (commit 2cca346) that case left 25
  and failed CI at commits b504b99 and ad7c59c.
* `make gl-reset GL_DUT=part` fails on `scan_out`, which a partition does
  not gate (the chip's outputs are gated; `make gl-reset` passes on the
  routed top).
* `make signoff` has not run from an empty build folder in one piece. Its
  critical path is about 7.5 hours with `NUM_CORES=12`, which is longer
  than a working session. The partition and its views take 1 hour, the
  top's flow and its ECO rounds about 4 hours, and the top's DRC deck
  about 2.5 hours. Its steps were instead run in pieces, and every
  database rebuilt so far matches the signed-off one:
  * A first rebuild from a fresh clone found three faults in the make
    files. They are mended, and the rebuild resumed from its content
    stamps after each (`runs/top_route.rst`, section 12).
  * At commit 96d9511 `make signoff` ran as a whole in that folder. It
    built nothing, both whole runs ended SIGNOFF PASS, and the own checks
    passed but for the listed misses (section 13).
  * At commit 042b890 steps 1 and 2 ran from a fresh clone with an empty
    folder in 5 h 32 min. They rebuilt the partition to GDS and its views,
    ran its whole run (SIGNOFF PASS), and rebuilt the top through its
    ECO rounds, antenna round and GDS, all identical to the signed-off
    databases. Beside them, the top's whole run on the top-route-6
    database was recorded with SIGNOFF PASS. Step 3 was not run in that
    folder (section 16).
* The SRAM clock check (`make sram-clock-check`) follows only read-data
  flops that an SRAM output drives directly.
* The `shift`-mode setup of `scan_en` is cut in the flow's own timing only;
  sign-off times it in `shift`.
* `make handoff-check` fails on the hand-off views of top-route-6 in three
  ways. The netlists leave out the antenna diodes, as ORFS writes them
  without physical-only cells, while both SPEF files connect the diodes, so
  61 loaded drivers lack part of their parasitics. The timing views hold
  `VDD` and `VSS` as signal inputs, which the netlist does not have. Each
  level's SPEF is one nominal extraction, so the functional setup slack at
  `slow_1p08V_125C` comes out at 0.367 ns against sign-off's 0.177 ns,
  beyond the record tolerance of 0.174 ns. The other eleven slack figures
  lie within 0.125 ns of sign-off's. With netlists that keep the diodes,
  written outside make, the first failure goes and the slack is unchanged.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3.11, rumur (Debian package, for `make model`) and
the IHP SG13G2 kit in `$PDK_ROOT`. The project's own scripts repeat no
check of the `signoff` command.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` (14 to 22 minutes from an empty build folder; passed at 31aa432, 196915f, e4f2d32, 3bf7820, c1c0dda, c849d75, 2ce1ea0, cd7c491, 5246964, fae0e22 and 4bd3ee7, failed at ad7c59c on the partition's mutant count, see Open) |
| `make ci` | the model self-test; sign-off checks lock, design, bench, coverage and mutants at both levels; the partition through placement with its checks; `signoff run --early` at both levels; the top through placement and the floorplan checks, also on a deliberately wrong floorplan |
| `make signoff` | from a clean checkout, in three steps of two jobs: the partition to GDS and its views; the top to GDS beside the partition's whole sign-off run; the top's whole sign-off run beside the own checks below |
| `make part-place`, `part-cts`, `part-grt`, `part-route`, `part-routed`, `part-final` | partition stages: synthesis to placement (own scripts), then ORFS clock tree, routing and GDS, then the ECO on sign-off's parasitics |
| `make part-abstract top-place top-final` | partition views (one session a corner), then the top through placement and on to GDS, with seven ECO rounds on sign-off's parasitics and timing reports and an antenna round |
| `make handoff` | the views for chip integration in `build/handoff` (`doc/integration.rst`): assembled GDS, the top's LEF with antenna areas and its Liberty at three corners, both levels' netlists, SPEF and SDC |
| `make handoff-check`, `handoff-check-bad` | each hand-off view read back by the tool that uses it and compared with the signed-off layout and sign-off's slack, 11 parts two at a time (6 to 8 minutes); then the same on views with planted faults, each of which must fail its own items alone (12 to 14 minutes) |
| `make top-eco-split` | a trial ECO round that splits long nets, which broke the limits (`runs/top_route.rst`, section 7) |
| `make top-check` | floorplan and scan targets of the placed top |
| `make flat-timing` | flat timing of top and partitions with both levels' SPEF, every mode and corner |
| `make gl-latency`, `gl-reset`, `scan-flush` | gate-level latencies, four-state reset simulation, scan flush through every chain |
| `make tm2-check`, `sram-clock-check` | TopMetal2 wide-line spacing on the top's GDS, SRAM clocks ahead of their read-data flops |
| `make flows-check` | lint and the 12 runs at `FLOWS` = 6, 8 and 10 (`reset_mid` fails at 8, see Open) |
| `make refload-check` | the five bench runs `refload_skip`, `refload_lost`, `refload_repeat`, `refload_multi` and `refload_held` (`REF_TIME` loads during traffic) at `FLOWS` = 6, 8 and 10, which fail on the frozen RTL (see Open) |
| `make model` | protocol model check with rumur (outside CI) |

Each own check has a target that feeds it a deliberately bad input and
passes only if the check fails (`flat-timing-bad`, `gl-reset-bad`,
`scan-flush-bad`, `tm2-check-bad`, `top-check-bad`); the SRAM clock check
failed on the first routed partition (`runs/part_route.rst`).

`build/` is the output folder; make it a link to a scratch disk before the
first run.
