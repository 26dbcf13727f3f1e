# Currant-CMP

Currant-CMP is the sort-last tile compositor of one die of a two-die rendering processor. For every 16x16 tile that
its die owns, it takes the die's own coded spans from the raster back end and the peer die's coded spans from one
channel of an eight-channel forwarded-clock DDR link, expands both to pixels, keeps the nearer pixel and blends it over
the farther one, and writes the finished tile to the die fabric over AXI4. It is built in ASAP7 at 1.0 GHz as one
hierarchical block: the top `currant_cmp` holds the shared logic and all 16 SRAMs, and the partition `cmp_channel` is
hardened once and placed eight times along the south edge.

![Top placement](runs/currant_cmp_place.png)

The planned merge width of 4 gave 41,316 cells in the partition, so it is set to 2, the accepted width nearest the planned 24,000 (run merge_width_trial). The partition is still 24% over its estimate and the top 40% over its own, because the open-box tables, run queues and receive buffer are flip-flops.

The design is not signed off. This landing holds the specification, the reference model, the full RTL at size, the
testbench, the constraints of both modes and the flow through placement of both levels. Clock trees, routing, GDS and
the hand-off views are the next stage.

## Targets and results

Figures come from the runs named, at commit `bf486fb` unless another is given. Timing after placement is at SS
with the 5% derates and 30 ps of setup uncertainty, with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| core_clk after placement, SS, OCV, 30 ps uncertainty | WNS no worse than -50 ps | partition +40.1 ps; top -198.4 ps on the rx lanes into the partitions | trial_netlist |
| drained pixels per cycle, workload | at least 7.6 | 7.99 | trial_netlist (bench workload) |
| merge rate on local covered tiles | above 1 pixel per cycle | 1.53 | trial_netlist (bench covered_local) |
| covered peer spans per channel | about 0.5 pixel per cycle | 0.407 to 0.430 on channels 2 to 7 (miss) | trial_netlist (bench covered_link) |
| credits for a full buffer drained back to back | exactly 32 | 32 on consecutive cycles | trial_netlist (bench credits) |
| partition cells at first synthesis | about 24,000 planned | 29,836 at MERGE_WIDTH 2 | trial_netlist, merge_width_trial |
| top cells at first synthesis | about 14,000 planned | 19,691 with 24 macros | trial_netlist |
| partition utilization, routed | 58% | 53.9% placed; 62.3% expected routed | trial_netlist |
| SLVT share | at most 28% | 11.5% (partition) | trial_netlist |
| capture to aligner latency | at most 12 core cycles | 10 by the unit budget; not yet measured by a probe | specification, section Latency and credits |
| core_clk insertion, skew, rx insertion, lane skew | 495 to 595 ps, 100 ps, 350 ps, 50 ps | not measured (no clock tree yet) | |
| static IR drop | 1.0% partition, 2.0% top | not measured | |
| DRC, LVS, hold at FF | clean, met | not measured (no routing yet) | |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench` at both levels, the partition through placement with its checks, `signoff run --early` at both levels, and the floorplan check with its self-test |
| `make channel-place`, `make top-place` | synthesis, scan replacement, floorplan, grid and placement of one level, into `build/<level>/` |
| `make channel-views` | the partition's LEF abstract and one Liberty view per corner, from its placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [runs]` | builds the testbench with Verilator and runs the named runs, for development |

Required tools: `signoff` (the project's sign-off command, installed on the machine; only its SIGNOFF PASS counts as
signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Python 3.11 and GNU make. `.ci/run` installs make, Python and Tcl from Debian's packages and then runs
`make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface specification, the integration notes and the design review |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `channel/` the partition, `top/` the top, `models/` SRAM simulation models |
| `tb/` | the top-level testbench; `tb/cells/` simulation models of the kit cells that the wrappers instantiate |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | the implementation flow: a Tcl library and one folder for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every open item stands in `signoff/pending` with its figure. In short:

- `covered_link` fails at both levels: with one merged bank per partition the link stalls during each drain (design review P2).
- The top's placed timing misses on the rx lanes (-198.4 ps), because the partition's view is written before its rx clock tree and lane padding exist.
- The RTL grew after the partition outline was derived, so the routed partition is expected at 62.3% instead of 58%.
- `scan_en` is not buffered yet, the top has no supply bumps yet, and capture-mode hold on the crossings (design review S6) is not timed yet.
- Not built yet: scan chains, clock trees, routing, GDS, the hand-off views at their final state, and the project's scripts for flat timing, clock insertion, lane skew, latency, scan shift and four-state reset simulation.
- The bench takes about 160 to 200 s of wall time against the 40 s that keeps gate-level and mutant runs short; coverage and mutants are not run yet.
