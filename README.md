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
levels; clock trees, routing and GDS are not built yet.

## Targets and results

Figures come from commit a5469a2 (RTL and flow) and the bench of the latest
commit; each row names its run. Bench runs are `signoff run signoff/jbs_top.toml
--only lock,design,bench`, layout runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.70 ns, slow corner, OCV 5% | setup WNS +0.417 ns at placement, ideal clock | part-place-2 |
| Core clock, top | 8.70 ns, slow corner, OCV 5% | setup WNS +0.21 ns at placement (func), ideal clock | top-place-2 |
| Hold | slow and fast corners | +0.414 ns partition, fast corner, ideal clock; top not analysed | part-place-2 |
| Ingress, sustained | at least 115 Msps a port | 115.0 Msps | bench, `+test=workload` |
| Ingress, burst | at least 230 Msps | 230.0 Msps | bench, `+test=burst` |
| Output ports | at least 115 Msps | 115.0 Msps | bench, `+test=workload` |
| Playout latency | at most 12 cycles | 10 | bench, `+test=workload` |
| Reference-time latency | at most 4, equal | 2, spread 0 | bench, `+test=workload` |
| Outline | about 1.6:1, 52% start | die 3,420 x 2,584 um (1.32:1), partition 1,650 x 1,036 um | top-place-2 |
| Channels | at most 40 um | 40 um | `make top-check` |
| Keep-out | 220 x 220 um, no cells or signals below TopMetal2 | held | `make top-check` |
| Static IR drop | at most 1.5% per level | not measured | -- |
| Size, partition | plan 16,000 cells, limit 32,000 | 25,670 logic cells | part-place-2 |
| Size, top | plan 14,000 cells, limit 28,000 | 19,844 logic cells | top-place-2 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review
(`doc/design_review.rst`), the reference model (`model/`), the protocol model
check (`doc/protocol_check.rst`), the full RTL at `FLOWS` = 8, the self-checking
testbench with its 12 runs, constraints by mode, and the flow through
placement at both levels.

Open:

* `FLOWS`: 6 flows come nearest the planned cell counts
  (`runs/flows_choice.rst`), but the build still uses 8.
* Both levels are over the planned cell counts, and the outline is taller
  than planned, so the die is 1.32:1 instead of 1.6:1.
* The top's own flops are not scan-replaced; `scan_en` to the far
  partitions misses by 0.45 ns in the flow's SDC, a shift-mode path.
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
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off checks lock, design, bench and mutants at both levels, the partition through placement with its checks, `signoff run --early` at both levels, the top through placement and the floorplan checks, and the model self-test |
| `make part-place` | partition: synthesis, floorplan, scan replacement, power grid, placement |
| `make part-abstract top-place` | partition views, then the top through placement |
| `make top-check` | floorplan and scan targets of the placed top |
| `make model` | protocol model check with rumur (outside CI) |
| `python3 -m unittest model/test_model.py` | reference-model self-test |
| `scripts/flows_check.sh` | lint and short simulation at `FLOWS` = 6, 8 and 10 |

`build/` is the output folder; make it a link to a scratch disk before the
first run.
