First full pass of the partition
================================

This run took the partition from the RTL at commit ``b1d61a1`` through
``make channel-final`` (synthesis, scan replacement, floorplan, placement with
the chains stitched, clock tree with balancing and lane padding, repair at SS
and FF, routing, fill and GDS), wrote its views with ``make channel-views``
and ran ``signoff run signoff/cmp_channel.toml`` whole. The flow ran with six
threads. The top was not routed in this run.

Results
-------

=====================================  ==========================================
figure                                 cmp_channel
=====================================  ==========================================
cells at synthesis                     29,403
outline                                73.062 x 144.18 um, core 10,069.5 um2
routed cells, fill and taps left out   34,629 (5,634 um2 with taps)
utilization                            56.4%
SLVT share                             10.2%
setup WNS, func, SS                    +13.4 ps
hold WNS, func                         -2.5 ps (TT), -8.8 ps (FF), 2 endpoints
hold WNS, shift, SS                    -314.5 ps, 75 endpoints, from held input pins
global route overflow                  0
detailed route                         0 violations after 7 iterations, 75 min
signal layers                          M2 to M6
=====================================  ==========================================

Clock trees
-----------

The tree builder gave ``core_clk`` sinks from 246.1 to 305.1 ps at SS on the
placement estimate. The gated branches sat low because the builder balances
the clock gates, taken as macro sinks, against the free registers coarsely.
``flow/lib/balance.tcl`` then put a buffer of about 30 ps in front of every
register group whose mean arrival was more than 18 ps early, in three
passes::

   [INFO FLW-0950] core_clk pass 0: 6919 sinks from 246.1 to 305.1 ps, aimed at 299.9 ps, 30.0 ps a buffer.
   [INFO FLW-0951] core_clk pass 0: 197 balance buffers.
   [INFO FLW-0950] core_clk pass 2: 6919 sinks from 280.6 to 320.1 ps, aimed at 299.9 ps, 28.0 ps a buffer.

After routing, ``scripts/clock_insertion.tcl`` in partition mode measured a
mean ``Lp`` of 260.7 ps with a nominal spread of 41.8 ps (241.4 to 283.2 ps).
That misses the plan's 25 ps. With the derates it leaves the top a window of
under 2 ps for the trunk, so the insertion limit of 495 to 595 ps is at risk
until the spread comes down. A finer delay step than one BUFx4 is needed.

Each lane was padded with BUFx2 cells until its setup slack at SS and hold
slack at FF were near equal (153 cells, 9 a lane). The correction pass
overshot by about one cell, so every lane has about 20 ps more hold than setup
slack. ``scripts/lane_skew.tcl`` on the routed partition:

==================================  ===========  ===========
figure                              SS           FF
==================================  ===========  ===========
rx insertion, latest rx flip-flop   250.5 ps     140.9 ps
lane spread, rising-edge capture    13.4 ps      8.8 ps
lane spread, falling-edge capture   13.6 ps      9.0 ps
==================================  ===========  ===========

Scan
----

Chain 0 holds the 17 falling-edge capture flip-flops, and chains 1 to 3 hold
2,705, 2,705 and 2,704 flip-flops, with six lockup latches. The first
attempt started chain 1 on the rx flip-flops, whose ``SI`` paths from the
``scan_in`` pin then crossed into ``rx_clk`` and missed setup by 67 ps
(``scan_in[1]`` to ``u_rx_capture.capture_rise_data[0]/SI``). Chains 1 to 3
now start in the ``core_clk`` domain, and chain 0's ports sit level with the
capture row and count from the falling edge of ``rx_clk``.

Sign-off
--------

The whole run took 16 minutes and ended ``SIGNOFF FAIL``. Passed: lock,
placement, size, design, parasitics, corners, lvs, equiv, constrained,
exceptions, sdc, drc, routing and rtl.

=============  ============================================================  ====================================================
check          failure                                                       cause and fix
=============  ============================================================  ====================================================
bench          covered_link (open)                                           design review P2
coverage       could not run                                                 the bench's covered_link run fails
mutants        could not run                                                 the same run fails with no mutant on
gatesim        covered_link on both netlists                                 the same run
structure      16 unread inputs ``lb_rd_data``                               bits 63:56 of each slot are ignored by the interface; now listed
grid           306 supply pins of the lane padding on no net                 ``global_connect`` skips dont_touch cells; the flow now ties them first
crossings      1,145 crossings with no entry                                 now listed in seven groups
electrical     34 pins over the 320 ps slew at SS; ``scan_out`` unbuffered  the stitcher now buffers each ``scan_out``; slew repair is for an ECO
slack          hold -8.8 ps on two scan hops; hold in shift from held pins   shift budgets for held pins now set; the scan hops need an ECO
clocks         lane capture flops 64 ps off the mean rx arrival              the capture branch is apart by design; now a listed offset
power, ir      could not run                                                 the workload ran ``ring_clk`` at 2 ns; with ``+ring_ns=10`` power passes (5.79 mW at SS), and ir waits for the padding's supplies
record         no row in ``runs/signoff.csv``                                a recorded run is due once the checks above pass
=============  ============================================================  ====================================================

A partial run after the configuration changes is summarized in the README.
The routed database predates the stitcher's ``scan_out`` buffers and the
clock stage's early ``global_connect``, so ``make signoff`` will rebuild the
partition with both.

After the configuration changes above, ``signoff run --only`` on the same
database gave: crossings, structure, sdc and clocks pass (clocks once chain 0's
lockup latch joined the listed offset of the capture branch); slack still fails on the two
func hold misses of 2.5 ps (TT) and 8.8 ps (FF) and on 36 to 38 shift-mode hold
misses from ``u_rx_fifo.link_reset_held`` and similar crossing paths, which
run between the ``core_clk`` and ``rx_clk`` trees from one pin in that mode.
The held-pin setup misses in shift (17 lanes, -0.98 ns to the falling-edge
capture flops) went when the held pins' window moved to 2 to 3 ns after the
rising edge.
