Nineteenth pass: clock-pin slew at TT mended in the top's finish stage
======================================================================

Run eighteenth_pass's top failed sign-off on one check, ``clocks``: 10 of its
4,319 register clock pins read over the 60 ps slew limit at TT, worst 62.5 ps
at ``u_top_regs.u_ring_node.packet[1][14]`` on ``ring_clk``. This run reads
the cause on that routed top and mends it in the finish stage, which it runs
again on the route stage's database of run eighteenth_pass. The partition is
that of run seventeenth_pass, unchanged.

Cause
-----

All ten pins, and the two next worst, hang on one net,
``clonenet_1_ring_clock_tree``. Its driver, the BUFx24 copy of the ring root
that the tree builder made, feeds five BUFx6f leaf buffers spread over a box of
49.8 x 26.2 um and, beside them, 15 ring node registers and a lockup latch
20 to 25 um away. Those 16 pins see the slew at the far end of the trunk::

  Net clonenet_1_ring_clock_tree
   Wire capacitance: 15.8600
   Number of loads: 21
  driver slew 18.548401

The registers read 62.5 ps at TT and 65.1 ps at SS. The core tree's leaves
read up to 65 ps at SS too, but only 44 ps at TT, since their slew is set by
the cell and not by the wire. An aim at SS therefore cannot pick out the wire-bound pins,
and the flow's sessions load SS and FF only.

Fix
---

``1c54efe`` adds a step to the finish stage's routed slew repair
(``flow/lib/slew_eco.tcl``). A session of its own (``flow/lib/clock_slew.tcl``)
loads the typical libraries and the extracted wire and lists the register
clock pins over 55 ps (``CLOCK_SLEW_AIM``), 5 ps under the limit. The registers
of each listed net that lie within 15 um of the listed pins' centre then move
to a BUFx6f of their own at that centre, the kind of the ring tree's other
leaf buffers. The repair after it and the routing of the whole top are those
of run eighteenth_pass. SRAM clock pins are listed apart and not moved, since
they hang on the register tree by design.

The flow was run at ``1c54efe`` by ``make -o channel-views top-final`` on 12
threads, after the finish stage's log was removed, so that only the finish
stage and the GDS merge ran. The stage read::

  [INFO FLW-0980] Slew ECO before: setup -28.9 ps, hold -37.3 ps, 1 slew misses at 300 ps.
  [INFO FLW-0971] Clock slew at TT: 12 of 4319 register clock pins over 55 ps, worst 63.2 ps at u_top_regs.u_ring_node.packet[1][14]$_DFFE_PP_/CLK; SRAM clock pins at most 64.1 ps, at u_mbank7.u_ram/clk.
  [INFO FLW-0972] Clock slew ECO: clock_slew_buffer_32652 drives 16 register pins of clonenet_1_ring_clock_tree.
  [INFO FLW-0980] Slew ECO repaired: setup 7.4 ps, hold 12.0 ps, 0 slew misses at 300 ps.
  [INFO FLW-0980] Slew ECO after, 1 nets split and 16 clock pins moved: setup -55.2 ps, hold 8.7 ps, 3 slew misses at 300 ps.
  [INFO FLW-0971] Clock slew at TT: 0 of 4319 register clock pins over 55 ps, worst 47.6 ps at u_output_writer.pitch_units[7]$_DFF_P_/CLK; SRAM clock pins at most 63.0 ps, at u_mbank6.u_ram/clk.
  [INFO FLW-0996] Vt ECO after: setup 22.7 ps, hold 8.7 ps, 0 slew and capacitance misses.

The router ended with 0 violations. The stage took 1 h 10 min with a peak of
24.6 GB. A trial of the TT session with a missing SPEF stopped on "cannot read
file", so the stage cannot pass by skipping it.

Sign-off of the top
-------------------

``signoff run -j 12 --record signoff/currant_cmp.toml`` at ``87f0866`` (the
commit that removes the pending row of the clock-pin slew) took 50 minutes::

  PASS  clocks       13 of 13 items passed, 570 s
  PASS  electrical   13 of 13 items passed, 129 s
  PASS  slack        36 of 36 items passed, 131 s
  PASS  mutants      2 of 2 items passed, 2307 s
  SIGNOFF PASS currant_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================  ==========================
figure                 eighteenth_pass              nineteenth_pass
=====================  ==========================  ==========================
clock-pin slew, TT     62.5 ps (miss)               47.6 ps
setup, SS              +17.6 ps                     +16.7 ps
hold, FF               +10.2 ps                     +8.7 ps
core_clk port skew     28.9 ps                      29.3 ps
worst slew, SS         301.8 ps                     297.9 ps
static IR drop         1.24%                        1.24%
cell area              5,298.6 um2                  5,298.9 um2
power                  166.25 mW                    166.25 mW
wire                   946,664 um                   946,639 um
=====================  ==========================  ==========================

IR and power rest on the SRAMs' locked powers and typical views, so they are
estimates. The flow's TT session reads the SRAM clock pins at up to 63.0 ps on
those typical views. Sign-off holds register clock pins to the limit and does
not judge the SRAMs' pins.

Own checks on the finished top
------------------------------

``make -k -o channel-views flat-timing clock-insertion lane-skew
floorplan-figures scan-check reset-check`` at ``87f0866``, beside the sign-off:

* flat timing misses where run eighteenth_pass missed::

    FAIL setup slack, func, slow: -1.1 ps, limit >= 0 ps
    FAIL hold slack, shift, fast: -3.4 ps, limit >= 0 ps
    FAIL hold slack, capture, fast: -3.4 ps, limit >= 0 ps

  The paths are those of run eighteenth_pass: ``axi_bvalid`` into
  ``u_output_writer.outstanding[4]`` for setup, and the held ``rx_data_N``
  inputs into the partitions' capture flops for hold. Func hold at FF reads
  +0.3 ps (an estimate).
* core_clk insertion, flat::

    FAIL core_clk insertion, earliest sink: 456.4 ps, limit >= 495 ps (includes SRAM pins, estimate)
    FAIL core_clk spread after CPPR: 118.6 ps, limit <= 100 ps (includes SRAM pins, estimate)
    FAIL top earliest sink, nominal: 491.9 ps, limit >= 524 ps

  The finish stage does not touch the core tree, so these are run
  eighteenth_pass's figures within 0.8 ps.
* lane skew: at most 28.7 ps at SS and 16.9 ps at FF, rx_clk insertion at
  most 329.5 ps at SS and 184.4 ps at FF.
* floorplan figures: partition utilization 55.5%, SLVT 10.5% in the
  partition and 9.2% at the top, channels 11.9 um.
* scan shift: 4 of 4 chains in the partition and 8 of 8 at the top.
* core reset release: 9 parts release after 2 register stages.

The latency probe and the four-state reset check read the RTL, which this run
did not change, and were not run again.

Sign-off of the partition
-------------------------

``signoff run -j 10 --record signoff/cmp_channel.toml`` at ``1fb31e5``, on run
seventeenth_pass's partition in the same build folder, took 27 minutes::

  SIGNOFF PASS cmp_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its recorded figures are those of run seventeenth_pass, unchanged. The two
mutant survivors are the known ones (``select_near[52]`` in ``merge_lane`` and
bit 14 of ``TILES_MERGED``).

Hand-off views
--------------

``make -o channel-views handoff HANDOFF_RUN=nineteenth_pass`` at ``05a32a1``
wrote the views of both levels from the two routed databases in 14 minutes on
2 threads, and read each of the 12 constraint files in sta. Its manifest is
kept as ``runs/handoff_manifest.rst``.

Not run
-------

No whole ``make -k -j2 signoff`` call ran, and ``signoff run --release`` was
not run, since three rows stand in ``signoff/pending``. The route stage and everything
before it were not run again, so the core_clk window and the flat timing
misses stand as they were.
