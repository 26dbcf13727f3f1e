Trial netlist at commit bf486fb
===============================

This run took the committed design at ``bf486fb`` from a clean checkout through
``make ci-flow early check-floorplan`` (partition to placement, its views, the
top's synthesis and the early sign-off runs of both levels), then
``make top-place``, and ran ``signoff run --only lock,design,bench`` at both
levels. Timing is setup at SS with the 5% derates, 30 ps of setup uncertainty,
ideal clocks and placement parasitics, read by ``flow/lib/timing.tcl``.

Results
-------

============================== ================ ================
figure                         cmp_channel      currant_cmp
============================== ================ ================
cells at synthesis             29,836           19,691 (24 macros)
cell area at synthesis         4,484 um2        see placement
placed cells                   28,737           n/a
placed utilization             53.9%            n/a
SLVT share                     11.5%            n/a
setup WNS                      +40.1 ps         -198.4 ps
setup TNS                      0                -26,923 ps
``signoff --early``            PARTIAL, passed  PARTIAL, passed
bench runs passed              9 of 10          9 of 10
============================== ================ ================

The partition's worst path runs from the falling-edge capture register
``u_rx_capture.capture_fall_data[6]`` to the word register, a half-cycle path
whose margin the rx clock tree will set. The next paths are in the local
decoder at +90 ps. The top's failing paths are every rx lane into ``u_chanN``,
timed against the partition's view, which is written before its rx tree and
lane padding exist and counts the unbuffered rx clock net.

The floorplan step warns::

   [INFO FLW-0922] Outline: 4483.6 um2 of cells, 8131 flops, 5076.4 um2 with scan, core 9373.1 um2, routed 62.3% expected.
   [WARNING FLW-0923] The core needs 10065 um2 for 58%.

The RTL grew by 664 flip-flops after the outline was derived (the decoders'
skid registers), so the outline is 7% short of the 58% target.

Placement also leaves ``scan_en`` unbuffered: 8,232 scan-enable pins read a
45 ns slew against the 320 ps limit, because placement repair skips an input
under case analysis. A buffer tree for it belongs to the clock-tree stage.

Testbench
---------

========================================= ======== =====================================
run                                       verdict  figure
========================================= ======== =====================================
workload                                  pass     ``drain_px_per_cycle`` 7.99
covered_link                              fail     0.407 to 0.430 pixel per cycle, channels 2 to 7
covered_local                             pass     ``merge_px_per_cycle`` 1.53
random, seeds 1 and 2                     pass
resets                                    pass
credits                                   pass     32 pulses on consecutive cycles
registers                                 pass
malformed                                 pass
review and two_frames                     pass
========================================= ======== =====================================

The runs took 158 to 202 s of wall time in all, against the 40 s that
keeps gate-level and mutant runs short. Simulation speed is about 2 us of
design time per second, set mostly by the clock-gate latch models (about 100
gates per partition) and by the distinct phases of the eight rx clocks.

covered_link fails its check that each channel reaches 90% of its link bound.
With one merged bank per partition the peer decoder takes words exactly at the
link's rate, so the receive buffer stays full and each drain (64 cycles plus
about 11 in the scheduler and writer) is lost link time. The design review
lists this as P2.

Not run
-------

Clock trees, hold, routing, GDS, IR drop, the fast corner, coverage, mutants
(they start once every bench run passes) and the project's own clock and
latency scripts.
