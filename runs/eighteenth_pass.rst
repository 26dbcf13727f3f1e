Eighteenth pass: the top laid out again from placement
======================================================

Run seventeenth_pass's top failed sign-off on two checks that came from its
placement stage: the scan stitch around the ring reset synchronizer and at the
end of chain 4 (``crossings``), and the slew at three of ``u_chan0``'s ring
inputs (``electrical``). This run lays the top out again from placement, in
the build folder of run seventeenth_pass, with two changes to the placement
script:

* the scan stitch puts each synchronizer's first stage just ahead of the flop
  that it feeds, and never ends a chain on the ring run (``d7a8fc7``).
* each of ``u_chan0``'s nine ring inputs gets a buffer at the head of the west
  margin, over the row, as the partition broadcasts have (``2dbc4b5``).

Synthesis and the floorplan are those of run seventeenth_pass, on the same
partition views, so the partition and its sign-off are unchanged. The flow was
run at ``3393e74`` by ``make -o channel-views top-final`` on 12 threads, with
the top's results from ``3_1_place_gp_skip_io.odb`` on removed first.

Placement
---------

The placement stage reads::

  [INFO FLW-0962] Partition broadcasts: 33 buffers over the channels.
  [INFO FLW-0973] Scan chains 4 to 7: 1079, 1079, 1080, 1079 flops, 2 lockup latches.

So chains 4 to 7 change clock tree twice in all, where run seventeenth_pass
needed a lockup latch for the lone ring flop of one band too.

Clock tree, global and detailed routing
---------------------------------------

Global routing ended with no overflow and 1,022,309 um of wire. The clock trim
and the routed repair read, nominal at SS::

  [INFO FLW-1002] Clock trim round 1 before, nominal at SS: partitions 587.2 (586.3 to 588.2), registers 613.3 (591.9 to 671.4), srams 592.4 (572.7 to 624.0), ring flops in shift 603.7 (457.4 to 621.8).
  [INFO FLW-1003] Clock trim round 1: 28 drivers sized up, 2 detours given a driver.
  [INFO FLW-0990] ECO before: setup -20.3 ps, hold -18.4 ps, 33 slew and capacitance misses.
  [INFO FLW-1002] Clock trim round 2 before, nominal at SS: partitions 545.0 (543.4 to 546.7), registers 553.3 (533.0 to 580.5), srams 520.3 (512.4 to 528.7), ring flops in shift 532.2 (422.1 to 547.3).
  [INFO FLW-1004] Clock trim round 2: 32 pads in, 5 quickened, mean 547.4 ps expected.
  [INFO FLW-0990] ECO round 1 repaired: setup 2.4 ps, hold 12.0 ps, 1 slew and capacitance misses.
  [INFO FLW-0990] ECO round 1 routed: setup -28.9 ps, hold -37.3 ps, 1 slew and capacitance misses.
  [INFO FLW-1002] Clock trim after, nominal at SS: partitions 542.3 (541.2 to 543.7), registers 524.0 (493.4 to 552.9), srams 540.5 (528.1 to 551.1), ring flops in shift 529.5 (419.5 to 544.5).

The route stage took 1 h 56 min on 12 threads with a peak of 29.0 GB, and ended
in one repair round as ``60665b6`` has it. Its trim brought the partitions and
SRAMs to their aim, but one quickened register branch (``core_clk_register_7758``
by 44 ps) left the earliest top register at 493.4 ps nominal, lower than in
run seventeenth_pass (518.4 ps).

The finish stage, whose session repairs on the extracted wire and routes the
top again, read::

  [INFO FLW-0980] Slew ECO before: setup -28.9 ps, hold -37.3 ps, 1 slew misses at 300 ps.
  [INFO FLW-0980] Slew ECO repaired: setup 7.4 ps, hold 12.0 ps, 0 slew misses at 300 ps.
  [INFO FLW-0980] Slew ECO after, 1 nets split: setup -56.3 ps, hold 8.9 ps, 6 slew misses at 300 ps.
  [INFO FLW-0996] Vt ECO after: setup 22.7 ps, hold 10.2 ps, 0 slew and capacitance misses.

Sign-off of the top
-------------------

``signoff run -j 14 --record signoff/currant_cmp.toml`` at ``f65bf10`` (the
commit that removes the pending rows of the two checks that this layout was
made for) on the finished top::

  PASS  crossings    11 of 11 items passed, 42 s
  PASS  electrical   13 of 13 items passed, 100 s
  PASS  slack        36 of 36 items passed, 102 s
  FAIL  clocks       11 of 13 items passed, 418 s
        fail slew/func/TT: 62.484 ps (at most 60), u_top_regs.u_ring_node.packet[1][14]$_DFFE_PP_/CLK; 10 of 4319 pins over
        fail slew/shift/TT: 62.484 ps (at most 60), u_top_regs.u_ring_node.packet[1][14]$_DFFE_PP_/CLK; 10 of 4319 pins over
  PASS  gatesim      24 of 24 items passed, 890 s
  PASS  mutants      2 of 2 items passed, 1569 s
  PASS  drc          3 of 3 items passed, 1924 s
  SIGNOFF FAIL currant_cmp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

A first call at ``3393e74``, stopped after its first checks, read ``crossings``
and ``electrical`` as failing only on their pending rows ("nothing fails
under the pending row ... remove the row"), so both checks pass on this
layout. The stitch and the ring buffers did what they were made for.

=====================  ==========================  ==========================
figure                 seventeenth_pass             eighteenth_pass
=====================  ==========================  ==========================
setup, SS              +6.9 ps                      +17.6 ps
hold, FF               +9.7 ps                      +10.2 ps
clock-pin slew, TT     58.5 ps                      62.5 ps (miss)
core_clk port skew     20.6 ps                      28.9 ps
static IR drop         1.23%                        1.24%
cell area              5,235 um2                    5,299 um2
power                  166.2 mW                     166.3 mW
wire                   944,226 um                   946,664 um
=====================  ==========================  ==========================

IR and power rest on the SRAMs' locked powers and typical views, so they are
estimates.

The new miss is the clock-pin slew at TT: 10 of the 4,319 clock pins read over
60 ps, worst 62.5 ps at ``u_top_regs.u_ring_node.packet[1][14]`` on
``ring_clk``. The other nine pins and the leaf nets that drive them were not
read in this run, so the cause is not known. Run seventeenth_pass's top, with
the same tree scripts, read 58.5 ps. No ECO was tried, since a routed ECO and another sign-off did not fit in the
time left.

Own checks on the finished top
------------------------------

``make -k scan-check reset-check flat-timing clock-insertion lane-skew
floorplan-figures`` at ``f65bf10``, beside the sign-off:

* scan shift: 4 of 4 chains in the partition and 8 of 8 at the top shift
  correctly.
* core reset release: 9 parts release after 2 register stages.
* flat timing misses in three places::

    FAIL setup slack, func, slow: -1.2 ps, limit >= 0 ps
    FAIL hold slack, shift, fast: -3.2 ps, limit >= 0 ps
    FAIL hold slack, capture, fast: -3.2 ps, limit >= 0 ps

  The setup miss runs from ``axi_bvalid`` into
  ``u_output_writer.outstanding[4]``, whose clock comes through
  ``core_clk_register_7758``, the register branch that the routed trim
  quickened. Sign-off reads the same path at +17.6 ps on the partition's
  views. The hold misses are the held inputs ``rx_data_N`` into the
  partitions' capture flops through their lane pads, as in run
  seventeenth_pass (-1.6 ps there), now at 26 endpoints. Func hold at FF
  reads +2.0 ps (an estimate).
* core_clk insertion, flat::

    FAIL core_clk insertion, earliest sink: 456.3 ps, limit >= 495 ps (includes SRAM pins, estimate)
    FAIL core_clk spread after CPPR: 119.4 ps, limit <= 100 ps (includes SRAM pins, estimate)
    FAIL top earliest sink, nominal: 491.7 ps, limit >= 524 ps

  Every partition pin lands at 539.0 to 542.9 ps with its Lp and the SRAMs
  at 530.8 to 545.3 ps nominal. The top registers spread from 491.7 to
  553.5 ps nominal, against 518.4 to 560.0 ps in run seventeenth_pass. The
  branch that the trim quickened by 44 ps is the likely cause, but the early
  sinks were not traced to it one by one.
* lane skew: at most 28.7 ps at SS and 16.9 ps at FF over the 17 lanes of
  every instance, rx_clk insertion at most 329.5 ps at SS and 184.4 ps at
  FF. The lane skew report in runs is written from this run.
* floorplan figures: partition utilization 55.5%, SLVT 10.5% in the
  partition and 9.2% at the top, channels 11.9 um, no signal above M6 in the
  partition or above M7 at the top.

The latency probe and the four-state reset check read the RTL, which this run
did not change, and were not run again.

Not run
-------

No ECO script or patch was written for this run: the top was built again by
the flow. No whole ``make -k -j2 signoff`` call ran. The hand-off views were not
written. The partition was not laid out again, and its sign-off of run
seventeenth_pass stands.
