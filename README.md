# Currant-CMP

Currant-CMP is the sort-last tile compositor of one die of a two-die rendering processor. For every 16x16 tile that
its die owns, it takes the die's own coded spans from the raster back end and the peer die's coded spans from one
channel of an eight-channel forwarded-clock DDR link, expands both to pixels, keeps the nearer pixel and blends it over
the farther one, and writes the finished tile to the die fabric over AXI4. It is built in ASAP7 at 1.0 GHz as one
hierarchical block: the top `currant_cmp` holds the shared logic and all 16 SRAMs, and the partition `cmp_channel` is
hardened once and placed eight times along the south edge.

![Routed partition, run first_pass](runs/cmp_channel_routed.png)

The planned merge width of 4 gave 41,316 cells in the partition, so it is set to 2, the accepted width nearest the planned 24,000 (run merge_width_trial). The partition is still 24% over its estimate and the top 40% over its own, because the open-box tables, run queues and receive buffer are flip-flops.

The design is not signed off. The partition has been taken to routed GDS once and judged by `signoff run`
(run first_pass): placement, routing, DRC, LVS, equivalence with the synthesized netlist and the RTL, and the
timing constraints pass, and the open checks stand in `signoff/pending`. The top is not yet routed on the
routed partition's views.

## Targets and results

Figures come from the runs named, at the commit given in each run's record. Timing is at SS with the 5%
derates and 30 ps of setup uncertainty; routed figures use extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| partition setup, func, SS | WNS >= 0 | +13.4 ps, routed | first_pass |
| partition hold, func, FF | WNS >= 0 | -8.8 ps on two scan hops (miss) | first_pass |
| partition DRC, LVS, routing | clean | pass (sign-off drc, lvs, routing) | first_pass |
| top timing | WNS >= 0 | not measured on the routed partition's views | |
| per-lane skew, one partition | at most 50 ps | 13.4 / 13.6 ps at SS, 8.8 / 9.0 ps at FF (rising / falling edge) | first_pass, `scripts/lane_skew.tcl` |
| rx_clk insertion, late derate | at most 350 ps | 250.5 ps at SS | first_pass, `scripts/lane_skew.tcl` |
| core_clk insertion and skew, flat | 495 to 595 ps, 100 ps | not measured (no routed top); partition Lp 260.7 ps with 41.8 ps nominal spread against the plan's 25 ps | first_pass, `scripts/clock_insertion.tcl` |
| capture to aligner latency | at most 12 core cycles | 9 (covered, run and box words, 20,299 words, six rx phases) | `scripts/latency_probe.py` at `b1d61a1` |
| control outputs after reset, four-state | none unknown | 0 of 91 (top), 0 of 9 (partition) | `scripts/reset_xprop.py` at `b1d61a1` |
| scan shift through every chain | all chains | partition final netlist: 4 of 4 chains (17, 2705, 2705, 2704 flops); top not run | first_pass, `scripts/scan_shift.py` |
| partition utilization | 58% | 56.4% routed | first_pass |
| SLVT share | at most 28% | 10.2% (partition) | first_pass |
| drained pixels per cycle, workload | at least 7.6 | 7.99 | first_pass (bench workload) |
| merge rate on local covered tiles | above 1 pixel per cycle | 1.53 | first_pass (bench covered_local) |
| covered peer spans per channel | about 0.5 pixel per cycle | 0.407 to 0.430 on channels 1 and 3 to 7 (miss) | first_pass (bench covered_link) |
| credits for a full buffer drained back to back | exactly 32 | 32 on consecutive cycles | trial_netlist (bench credits) |
| partition cells at synthesis | about 24,000 planned | 29,403 at MERGE_WIDTH 2 | first_pass |
| top cells at first synthesis | about 14,000 planned | 19,691 with 24 macros | trial_netlist |
| static IR drop | 1.0% partition, 2.0% top | not measured: the lane padding cells of the routed partition have no supply connection; partition power 5.79 mW at SS over the workload's drain window | first_pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | not judged while covered_link fails; 100% and 100%, 28 of 30 and 18 of 20 with it left out (scratch configuration) | bench at `ef5c920` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench` at both levels, the partition through placement with its checks, `signoff run --early` at both levels, and the floorplan check with its self-test |
| `make channel-place`, `make top-place` | synthesis, scan replacement, floorplan, grid and placement of one level, into `build/<level>/` |
| `make channel-final` | the partition to routed GDS, into `build/cmp_channel/` |
| `make channel-views` | the routed partition's LEF abstract and one Liberty view per corner, each corner in a session of its own |
| `make latency-check xprop-check scan-check` | the project's simulation checks: capture-to-aligner latency, four-state reset, scan shift through every chain |
| `make flat-timing clock-insertion lane-skew floorplan-figures` | the project's timing and layout checks on the routed databases |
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

- `covered_link` fails at both levels: with one merged bank per partition the link stalls during each drain (design
  review P2). Coverage, mutants and the gate-level runs cannot pass until it does.
- The top is not yet routed on the routed partition's views, so the top's sign-off run, flat timing, flat clock
  insertion and the top's scan shift simulation have not run.
- The partition's `core_clk` sinks spread 41.8 ps against the plan's 25 ps, which leaves the top almost no trunk
  window for the insertion limit.
- Partition hold misses by 8.8 ps on two scan hops, 34 pins break the slew limit, and the shift mode has hold misses
  on the crossing paths; these need a repair round on the routed partition.
- IR drop cannot be judged on the routed partition, whose lane padding cells have no supply connection; the next
  build ties them.
- Coverage and mutants were measured only in a scratch configuration without covered_link (100% of lines and
  branches at both levels; 28 of 30 and 18 of 20 mutants at the partition). The testbench's eleven runs take
  about 33 s per level.
