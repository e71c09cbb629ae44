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

![Placed top level](runs/jbs_top_place.png)

The design is not signed off. It has been taken through placement at both
levels; clock trees, routing and GDS are not built yet. The partition alone
is shown in `runs/jbs_part_place.png`.

## Targets and results

Figures come from commit 78fc244 (RTL at `FLOWS` = 6) with the flow of the
commit that records them; each row names its run. Bench figures are from
`signoff run signoff/jbs_top.toml --only lock,design,bench` (run so-top-bench6,
SIGNOFF PARTIAL, bench 15 of 15 items), layout runs are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup WNS +0.219 ns at placement, ideal clock | part-place-4 |
| Core clock, top | 8.70 ns, slow corner, OCV 5% | setup WNS +0.20 ns on functional paths at placement, ideal clock | top-place-3 |
| Hold | slow and fast corners | +0.645 ns partition, fast corner, ideal clock; top not analysed | part-place-3 |
| Ingress, sustained | at least 115 Msps a port | 115.4 Msps | so-top-bench6, `+test=workload` |
| Ingress, burst | at least 230 Msps | 230 Msps | so-top-bench6, `+test=burst` |
| Output ports | at least 115 Msps | 115 Msps | so-top-bench6, `+test=workload` |
| Playout latency | at most 12 cycles | 10 | so-top-bench6, `+test=workload` |
| Reference-time latency | at most 4, equal | 2, spread 0 | so-top-bench6, `+test=workload` |
| Outline | about 1.6:1, 52% start | die 3,420 x 2,297 um (1.49:1), partition 1,650 x 919 um at 51.8% | top-place-3, part-place-4 |
| Channels | at most 40 um | 40 um | `make top-check` on top-place-3 |
| Keep-out | 220 x 220 um, no cells or signals below TopMetal2 | held | `make top-check` on top-place-3 |
| Static IR drop | at most 1.5% per level | not measured | -- |
| Size, partition | plan 16,000 cells, limit 32,000 | 22,679 logic cells | part-place-4 |
| Size, top | plan 14,000 cells, limit 28,000 | 19,776 synthesized cells | top-place-3 |
| Mutants | 26 of 30, 14 of 20 in control | top 25 of 30 and 19 of 20, partition 22 of 30 and 14 of 20 | `signoff run ... --only mutants` on the bench of the landing commit |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review
(`doc/design_review.rst`), the reference model (`model/`), the protocol model
check (`doc/protocol_check.rst`), the full RTL at `FLOWS` = 6, chosen from the
first synthesis (`runs/flows_choice.rst`), the self-checking testbench with its
12 runs, passing at `FLOWS` = 6, 8 and 10, constraints by mode, and the flow
through placement at both levels.

Open:

* Both levels are over the planned cell counts, and the partition is taller
  than planned, so the die is 1.49:1 instead of 1.6:1.
* The top's own flops are not scan-replaced yet, so the top's slack leaves out
  the scan multiplexers. In the flow's SDC, where `scan_en` is free, its paths
  to the partitions miss by up to 1.98 ns; they exist only in shift mode.
* The testbench catches 25 and 22 of 30 mutants at the top and the
  partition, below the bar of 26; the survivors are listed in
  `signoff/pending`.
* Clock trees, routing, antenna repair, GDS, abstract views from a routed
  partition, IR drop, DRC and LVS, and a whole sign-off run at either level.
* Items still failing are listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Python 3.11, rumur (Debian package, for `make model`) and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` (18 minutes from an empty build folder) |
| `make ci` | sign-off checks lock, design, bench and mutants at both levels, the partition through placement with its checks, `signoff run --early` at both levels, the top through placement and the floorplan checks, and the model self-test |
| `make part-place` | partition: synthesis, floorplan, scan replacement, power grid, placement |
| `make part-abstract top-place` | partition views, then the top through placement |
| `make top-check` | floorplan and scan targets of the placed top |
| `make model` | protocol model check with rumur (outside CI) |
| `python3 -m unittest model/test_model.py` | reference-model self-test |
| `scripts/flows_check.sh` | lint and short simulation at `FLOWS` = 6, 8 and 10 |

`build/` is the output folder; make it a link to a scratch disk before the
first run.
