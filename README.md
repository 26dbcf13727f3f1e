# Currant-CMP

Currant-CMP is the sort-last tile compositor of one die of a two-die rendering processor. For every 16x16 tile that
its die owns, it takes the die's own coded spans from the raster back end and the peer die's coded spans from one
channel of an eight-channel forwarded-clock DDR link, expands both to pixels, keeps the nearer pixel and blends it over
the farther one, and writes the finished tile to the die fabric over AXI4. It is built in ASAP7 at 1.0 GHz as one
hierarchical block: the top `currant_cmp` holds the shared logic and all 16 SRAMs, and the partition `cmp_channel` is
hardened once and placed eight times along the south edge.

![Routed top with its eight partitions, run nineteenth_pass](runs/currant_cmp_routed.png)

The merge width is set to 2, the lowest accepted width and the only one at which the bank packer elaborates. The
committed RTL synthesizes to 29,416 cells in the partition and 18,870 at the top (run seventeenth_pass); the
specification's planned size was corrected to these counts, because the open-box tables, run queues and receive
buffer are flip-flops.

The design is not signed off. It is signed off only when one `make signoff` run gives SIGNOFF PASS at every level
and the project's own checks pass. On the current RTL the partition `cmp_channel` (74.034 x 145.53 um, with a
`core_clk` tree built by script) gives SIGNOFF PASS on 27 checks (run seventeenth_pass): setup +20.6 ps at SS, hold
+8.0 ps at FF, 55.5% utilization as sign-off counts it, 0.24% static IR drop. The top of the current RTL on that partition gives
SIGNOFF PASS on 29 checks (run nineteenth_pass, whose finish stage moved 16 ring registers off a long clock trunk):
setup +16.7 ps at SS, hold +8.7 ps at FF, clock-pin slew at most 47.6 ps at TT, DRC, LVS and IR (1.24%). The
project's own checks on that top miss flat hold at FF in shift and capture (-3.4 ps, on held `rx_data` inputs), flat
setup at SS (-1.1 ps, from `axi_bvalid`), the flat `core_clk` window (456.4 to 580.8 ps with 118.6 ps after CPPR,
against 495 to 595 ps and 100 ps) and the capture to aligner latency. These runs were made stage by stage in one build folder. No whole `make -k -j2 signoff` call from a clean checkout has
run to its end: run eleventh_pass's (`a441a8d`) passed at the partition before the repairs and was stopped at the
top, and run fourteenth_pass's stopped in the partition's repair.

The RTL was frozen at `ba35348` and has changed since for seven defects seen at the ports, each with a run of the
bench that fails without it: the clear pixel is taken once per tile, a stopped forwarded clock can no longer release
stale words or credits, the peer's restart after a link reset is matched to the local frame through frame counts
tied to the credits, local tiles are routed by their headers, `STATUS` never reads 0 at a frame's end, a frame-first
tile that waits for its peer keeps waiting through a link reset, and `core_rst_n` holds `axi_awvalid` and
`axi_wvalid` low at the pins (specification, RTL status). Runs up to fourteenth_pass laid out the RTL before these
changes, runs fifteenth_pass and sixteenth_pass the RTL with the first five, and runs seventeenth_pass to
nineteenth_pass the current RTL.

## Targets and results

Figures come from the runs named, at the commit given in each run's record. Layout figures of runs before
seventeenth_pass are of the RTL before some or all of the changes of the specification's RTL status. Timing is at SS with the 5%
derates and 30 ps of setup uncertainty; routed figures use extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| partition setup, func, SS | WNS >= 0 | +20.6 ps, routed | seventeenth_pass |
| partition hold, func and shift | WNS >= 0 | +8.0 ps at FF and +11.4 ps at SS in both modes | seventeenth_pass |
| placed timing, SS, ideal core clock | within 50 ps of the period | top +2.0 ps (ninth_pass), partition +43.1 ps (tenth_pass), TNS 0 at both | ninth_pass, tenth_pass |
| top setup, func, SS | WNS >= 0 | +16.7 ps (paths through the SRAMs are estimates) | nineteenth_pass |
| top hold, func and shift | WNS >= 0 | +8.7 ps at FF in both modes | nineteenth_pass |
| slew, capacitance | Liberty and SDC limits, with the cell limit on the partition's input pins | met at both levels; top worst 297.9 ps at SS against 320, the partition's input pins included | seventeenth_pass (partition), nineteenth_pass (top) |
| clock-pin slew, TT | at most 60 ps | partition 49.5 ps; top 47.6 ps over 4,319 register clock pins | seventeenth_pass (partition), nineteenth_pass (top) |
| port skew, core_clk | at most 50 ps | top 29.3 ps at SS and 25.3 ps at FF, of 605 port registers | nineteenth_pass |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | seventeenth_pass (partition), nineteenth_pass (top) |
| flat timing, both modes and the scan capture cycle, SS and FF | WNS >= 0 | miss: hold -3.4 ps at FF in shift and capture, from the held inputs `rx_data_N` into the partitions' capture flops; func setup -1.1 ps at SS, from `axi_bvalid` into `u_output_writer.outstanding[4]`; func hold +0.3 ps at FF (an estimate); hold at SS +11.4 ps (func, capture) and +24.3 ps (shift) | nineteenth_pass, `scripts/flat_timing.tcl` |
| per-lane skew, eight placed instances | at most 50 ps | at most 28.7 ps at SS and 16.9 ps at FF, all 8 instances | nineteenth_pass, `scripts/lane_skew.tcl` (the lane skew report in runs) |
| rx_clk insertion, late derate | at most 350 ps | at most 329.5 ps at SS | nineteenth_pass, `scripts/lane_skew.tcl` |
| core_clk insertion, flat, derated | 495 to 595 ps | miss: 456.4 to 580.8 ps; top registers 491.9 to 553.2 ps nominal against the plan's 524 to 564 (SRAM pins are estimates) | nineteenth_pass, `scripts/clock_insertion.tcl` |
| core_clk skew after CPPR, flat | at most 100 ps | miss: 118.6 ps; the partition alone spreads 23.2 ps nominal against the plan's 25, and every partition pin lands at 537.2 to 542.3 ps with its Lp | nineteenth_pass, `scripts/clock_insertion.tcl` |
| capture to aligner latency | at most 12 core cycles | miss: 273 worst, for box rows released by a tile end on a back-to-back link; 25 for 16 two-row boxes released by one covered pixel; 17 on a full link with the peer clock 0.1% fast; 9 with no box row pending and the buffer empty | `make latency-check` on the current RTL (`537f6df`), `scripts/latency_probe.py` |
| control outputs after reset, four-state | none unknown | 0 of 99 (top), 0 of 10 (partition) | the current RTL (`537f6df`), `scripts/reset_xprop.py` |
| core reset release | the same edge at the top and in every partition | 2 register stages after the synchronizer in all 9 parts | nineteenth_pass, `scripts/reset_release.py` |
| scan shift through every chain | all chains | 4 of 4 in the partition, 8 of 8 at the top, final netlists | nineteenth_pass, `scripts/scan_shift.py` |
| partition utilization | 58% | 55.5% routed, cells and taps over the core (sign-off's cell area 5,668 um2); die 10,774 um2 against the 10,800 um2 limit | seventeenth_pass, `scripts/floorplan_figures.tcl` |
| channels between partitions | at most 12 um | 11.9 um | nineteenth_pass, `scripts/floorplan_figures.tcl` |
| SLVT share | at most 28% | 10.5% partition, 9.2% top | seventeenth_pass (partition), nineteenth_pass (top) |
| static IR drop | 1.0% partition, 2.0% top | partition 0.24%; top 1.24% (estimate on the locked SRAM powers) | seventeenth_pass (partition), nineteenth_pass (top) |
| drained pixels per cycle, workload | at least 7.6 | 7.91 | overlapped_drain (bench workload) |
| merge rate on local covered tiles whose words are in the local bank before the merge starts | above 1 pixel per cycle | 1.53. A tile whose words stream in while it merges is bound by the single-port local bank to about 0.88, derived for 16 full covered rows in 146 words and not measured | second_pass (bench covered_local) |
| covered peer spans per channel | about 0.5 pixel per cycle, 90% of the link bound | 0.440 to 0.483 against a bound of 0.483 | overlapped_drain (bench covered_link) |
| credits for a full buffer drained back to back | exactly 32 | 32 on consecutive cycles | trial_netlist (bench credits) |
| partition cells at synthesis | the specification's corrected size, 29,416 (24,000 planned) | 29,416 at MERGE_WIDTH 2 | seventeenth_pass |
| top cells at synthesis | the specification's corrected size, 18,870 (14,000 planned) | 18,870, with 16 SRAMs and 8 partitions besides | seventeenth_pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100% at both levels; mutants 29 of 30 and 19 of 20 in the partition, 30 of 30 and 20 of 20 at the top | the sign-off runs of runs seventeenth_pass (partition) and nineteenth_pass (top) |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls as `make -k -j6 --output-sync=target ci`: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels beside the partition's flow through placement with its checks, `signoff run --early` at both levels, and the floorplan check with its self-test |
| `make channel-place`, `make top-place` | synthesis, scan replacement, floorplan, grid and placement of one level, into `build/<level>/` |
| `make channel-final` | the partition to routed GDS, into `build/cmp_channel/` |
| `make top-final` | the top to routed GDS on the partition's views, with the clock trim around detailed routing, the repair after it in the router's session and the routed slew repair of the finish stage, which also moves register clock pins over 55 ps at TT onto a leaf buffer, into `build/currant_cmp/` |
| `make channel-views` | the routed partition's LEF abstract and one Liberty view per corner, each corner in a session of its own |
| `make -k -j2 signoff` | both levels to GDS, `signoff run` on each, then every check of the project's own below; `-k` carries on past a failing verdict, and `-j2` runs the partition's sign-off beside the top's flow (each flow step runs alone) |
| `make latency-check xprop-check scan-check reset-check` | the project's netlist and simulation checks: capture-to-aligner latency, four-state reset, scan shift through every chain, core reset release on one edge |
| `make flat-timing clock-insertion lane-skew floorplan-figures` | the project's timing and layout checks on the routed databases |
| `make handoff HANDOFF_RUN=<run>` | after `make signoff`: the hand-off views of both levels from the routed databases into `build/handoff/`, with `manifest.rst` (below) |
| `make lane-skew-report` | the per-lane skew report of the eight placed instances at SS and FF, `runs/lane_skew.rst` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [runs]` | builds the testbench with Verilator and runs the named runs, for development |

Results repeat exactly at a fixed thread count. The partition's flow runs on 10 threads and the top's on 12
(`NUM_CORES_cmp_channel`, `NUM_CORES_currant_cmp`; `NUM_CORES=N` sets both), the counts of run seventeenth_pass; the
partition ran on 7 threads from run tenth_pass to run sixteenth_pass, and the top on 8 up to run ninth_pass. At run
tenth_pass's counts a second build of its partition matched the first byte for byte in its tree-stage database.

`make handoff HANDOFF_RUN=<run>` writes the views for chip integration into `build/handoff/` (`HANDOFF_DIR`) from
the routed databases in `build/` (`HANDOFF_BUILD`), which `make signoff` builds, so the two are run one after the
other. It builds nothing itself, and it stops when a database or a partition view is missing or older than the
database it comes from. For each level it writes the GDS, the LEF abstract, a Liberty model and the `func` and
`shift` constraints for each sign-off corner (slow, typical, fast), the netlist and one SPEF, since the ASAP7
platform has one set of extraction rules, and it writes a flat netlist of both levels. The constraints are copies of
`constraints/` with the mean clock arrivals written out as figures measured on the routed databases, so they read
without the sign-off install, and each is read in sta before the hand-off completes. `manifest.rst` names every file
with its sha256, the run and the commit. The target takes about 12 minutes on 2 threads.

Required tools: `signoff` (the project's sign-off command, installed on the machine; only its SIGNOFF PASS counts as
signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Python 3.11 and GNU make. `.ci/run` installs make, Python and Tcl from Debian's packages and then runs
`make ci`; a clean clone of `05a32a1` passed it in 16 minutes. Its twelve
bench runs took 83 s in all in the partition's sign-off of run seventeenth_pass, on a machine that was routing the
top beside it (51 s before the two latest tests), over the 40 s that sign-off recommends, which lengthens the mutant
and gate-level checks.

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

The misses of sign-off and of the project's own checks stand in `signoff/pending` with their figures. In short:

- The flat `core_clk` window misses its earliest sink and its spread after six attempts: 456.4 to 580.8 ps with
  118.6 ps after CPPR in run nineteenth_pass (the layout of run eighteenth_pass), against 495 to 595 ps and 100 ps.
  Every partition pin lands at 537.2 to 542.3 ps with its Lp, but the routed trim quickened one register branch
  (`core_clk_register_7758`) by 44 ps, and the top registers spread from 491.9 to 553.2 ps nominal, under the plan's
  524. Earlier attempts read 482.3 to
  681.1 ps (tenth_pass), 489.1 to 656.5 ps (twelfth_pass), 492.7 to 596.9 ps and 98.4 ps (thirteenth_pass, never
  finished), 481.6 to 626.0 ps (sixteenth_pass) and 479.7 to 588.0 ps with 97.2 ps (seventeenth_pass).
- Flat hold at FF misses by 3.4 ps in `shift` and in the scan capture cycle, from the held inputs `rx_data_N` into
  the partitions' capture flops through their lane pads (run nineteenth_pass). The tester holds those
  pins while it shifts. Flat func setup at SS misses by 1.1 ps from `axi_bvalid` into
  `u_output_writer.outstanding[4]`, whose clock comes through the quickened register branch. Sign-off, which times
  the top on the partition's views, passes both.
- Sign-off holds the register clock pins to 60 ps of slew at TT and does not judge the SRAMs' clock pins. The
  finish stage's TT session reads those at up to 63.0 ps (run nineteenth_pass, an estimate on the typical-only SRAM
  views). They hang on the register tree by design, and no step moves them.
- The partition's views give every input pin the cell libraries' limit of 320 ps (`flow/lib/views.tcl`), so the
  top's repair and sign-off judge the nets into the partition. The limit assumes that the first cell behind each
  input sits at its pin, as the partition's input buffers do, and the wire inside the partition is not added.
- The route stage's second repair round at the top stopped on signal 11 in its incremental global route (run
  seventeenth_pass), so the top now repairs in one round and its finish stage repairs setup and hold beside the
  slew splits. That stage put in 409 hold buffers and took 76 minutes.
- No whole `make -k -j2 signoff` call from a clean checkout has run to its end, and the release (1.0) has not been
  made, since the release bars admit no open item. The hand-off views of run nineteenth_pass were written by
  `make handoff` in 14 minutes, and their manifest is kept as `runs/handoff_manifest.rst`. Run eleventh_pass's call (`a441a8d`) passed at the partition and was stopped at the top, and run
  fourteenth_pass's (`6da9c26`) stopped in the partition's routed repair on two faults of the flow, mended in
  `5efe835` and `9ac2ec2`.
- Capture-to-aligner latency misses the requirement's 12 cycles where box rows are pending or the receive buffer
  holds words: 25 cycles for 16 two-row boxes released by one covered pixel, up to 273 for the 240 rows that a tile
  end releases on a back-to-back link, and 17 on a full link with the peer clock 0.1% fast (specification, section
  Latency and credits). With nothing pending it is 9.
- A local word or a write response can still be taken on the 5th `core_clk` edge after `core_rst_n` falls, while
  the reset is on its way inside the block (interface specification, sections Local span port and AXI4 write port).
  `axi_awvalid` and `axi_wvalid` are held low by the pin itself.
- A missing tile end on the last tile of a frame is closed only by the next frame's first tile header, so that
  frame does not complete before the next one starts. A peer that sets `frame_first` on a wrong tile puts the frame
  counts out of step, which an assertion in the aligner reports.
- After power-up `rx_rst_n_N` must be held until `rx_clk_N` has run 16 cycles (integration notes, Resets).
- Two mutant survivors in the partition have no test that can catch them. One inverts bit 20 of the merged depth
  (`select_near[52]` in `merge_lane`); the depth goes only into the merged bank, and the output writer reads only
  the color bits, so no port of the block shows it. The other holds bit 14 of `TILES_MERGED` at 0, which shows only
  after a partition has merged 16,384 tiles, about 4.2 million core cycles at the writer's 32 cycles a tile, while
  sign-off gives the whole bench 40 s.
- Each `make top-final` call merges the partition's GDS again. In run twelfth_pass a top built by more than one
  make call failed sign-off's `levels` check until the partition's sign-off was run again. In run sixteenth_pass
  the top's GDS was merged by a later call than the partition's sign-off, and `levels` passed.
- The bench checks the core clock at 1.0 ns and the ring at 2 or 10 ns only: its delays are constants, which made
  its own build 40% faster, and a run given another period fails.
