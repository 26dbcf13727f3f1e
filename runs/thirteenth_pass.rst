Thirteenth pass: the core clock aimed on routed wire
====================================================

This run is the third attempt at the flat ``core_clk`` window and skew. It
restarts the top of run twelfth_pass from its global routes (the stages before
routing are unchanged in content) with the clock trim of ``73deb11`` and
``67d4313``, on run eleventh_pass's partition, which gave SIGNOFF PASS again
in this checkout (28 passed, lock and record included). All top stages ran on
twelve threads.

Causes on run twelfth_pass's routed top
---------------------------------------

Read on its extracted parasitics, nominal at SS:

- The top's registers fell into two groups, 547 to 561 ps and 597 to 615 ps.
  The second is the whole ``core_tree_h1`` half of the register tree: its
  input, behind a repair buffer of the tree stage, read 128.5 ps of slew, and
  its nets to the next level 26 to 29 ps of wire against 10 to 13 ps in the
  other half, 48 ps in all by the leaves.
- The trunk leg from ``core_clk_trunk_2_2`` to the leaf over ``u_chan5`` was
  routed 245 um long (45 um on M4, 136 um on M5, 63 um on M6) for 86 um of
  straight distance. Its global route already climbs 65 um round the crowded
  band over the partition row, and an incremental global route of the net
  alone took the same path. ``u_chan5``'s pin read 345.1 ps against 295.7 to
  308.8 ps at the others.
- The first trunk net, 481 um with 136 um of M5, gave the next level 182 to
  202 ps of slew.
- The flat hold miss in ``shift`` (-25.0 ps at FF) is on ``u_chan5``'s lane
  capture, clocked through that leg.
- The nine signal slew misses are not on short nets, as run twelfth_pass's
  record says. Their pins lie 88 to 143 um apart, in the band over the
  partition row, and their nets were routed 220 to 270 um long, mostly on M2
  and M3.

The trim
--------

Two rounds, described in the specification (Clock plan, Core clock). Ahead of
the router, on the global routes, drivers whose clock pins read more than
75 ps at SS are sized up, and a tree buffer reached more than 20 ps after its
net's nearest load gets a driver of its own beside it. After the router, on
the extracted delays, every net's branches are brought to the latest mean
that each can reach, with pads, or with the tree stage's pads swapped to
faster buffers, and the shared padding takes the mean towards 544 ps.

It took four tries to run, each stopped by the tools:

================================  ==========================================================  ============================
try                               arrangement                                                 stopped by
================================  ==========================================================  ============================
first                             three routed rounds after the router, pads taken out        signal 11 in the router's pin access after a pad was destroyed
second                            repair stage in a session of its own on the router's result  ``DRT-1231`` (no access point on an untouched pin), 657 spacing faults on M1 and M2 after three passes
third                             first round in the router's session, ahead of it            ``EST-0104`` (inconsistent parasitics state) at the first pad on extracted parasitics
fourth                            first round in a session of its own on ``5_1_grt.odb``      ran
================================  ==========================================================  ============================

The first try's first round, routed and extracted, showed what sizing and the
detour driver give on their own::

  [INFO FLW-1002] Clock trim round 1 before, nominal at SS: partitions 581.9 (568.4 to 617.9), registers 579.3 (546.8 to 615.4), srams 540.5 (523.5 to 568.6), ...
  [INFO FLW-1001] Clock trim: core_clk_trunk_3_5 reached 32.3 ps after core_clk_trunk_2_2_near0's nearest load, given core_clk_trunk_2_2_near0.
  [INFO FLW-1003] Clock trim round 1: 19 drivers sized up, 1 detours given a driver.
  [INFO FLW-1002] Clock trim round 2 before, nominal at SS: partitions 540.2 (533.5 to 548.6), registers 564.0 (541.3 to 588.3), srams 516.2 (511.2 to 524.5), ...

Partitions are given as pin arrival plus ``Lp``.

Fourth try
----------

On the global routes the first round sized 38 drivers, where on routed wire
it had sized 19, because the global routes' estimate reads more slew. Routed,
the partitions came later than in the first try::

  [INFO FLW-1002] Clock trim round 2 before, nominal at SS: partitions 562.8 (553.8 to 566.1), registers 539.5 (523.1 to 557.3), srams 522.9 (511.9 to 534.0), ...
  [INFO FLW-1005] Clock trim at core_tree_h_clk, aim 564.5 ps: wire7472 +19.2.
  [INFO FLW-1005] Clock trim at core_clk_trunk_1_1_out, aim 565.4 ps: core_clk_trunk_2_2_near0 +24.1.
  [INFO FLW-1004] Clock trim round 2: 14 pads in, 1 quickened, mean 555.9 ps expected.

Routed repair and the flat window
---------------------------------

The first repair round, which also routed the second trim round's pads, read::

  [INFO FLW-0990] ECO round 1 repaired: setup 1.1 ps, hold -24.4 ps, 18 slew and capacitance misses.
  [INFO FLW-0993] ECO round 1: 373 cells new or resized.
  [INFO FLW-0990] ECO round 1 routed: setup -59.5 ps, hold -5.7 ps, 10 slew and capacitance misses.
  [INFO FLW-0990] ECO round 2 repaired: setup 0.7 ps, hold 3.1 ps, 8 slew and capacitance misses.

The router's first pass over the round's cells left 4,787 faults, and its
later passes took them to none. The routed repair saved the database after that
round as ``5_2_route_trimmed.odb``. Its netlist and an extraction in a session of
its own were read by ``scripts/clock_insertion.tcl`` (the repair does not move
the clock cells, which are held). At SS, flat, with the derates::

  group    sinks  late_max  early_min  nominal_mean  nominal_spread
  top      4238   595.5     493.0      549.4         31.4
  u_chan0  6927   587.2     492.7      550.8         19.9
  u_chan5  6927   596.9     501.6      560.1         19.9
  srams    16     587.5     510.7      555.4         8.9

  FAIL core_clk insertion, latest sink: 596.9 ps, limit <= 595 ps (includes SRAM pins, estimate)
  FAIL core_clk insertion, earliest sink: 492.7 ps, limit >= 495 ps (includes SRAM pins, estimate)
  PASS core_clk spread after CPPR: 98.4 ps, limit <= 100 ps (includes SRAM pins, estimate)

==========================================  ==================  ==================  ==================
figure (SS)                                 tenth_pass          twelfth_pass        thirteenth_pass
==========================================  ==================  ==================  ==================
flat window, derated                        482.3 to 681.1 ps   489.1 to 656.5 ps   492.7 to 596.9 ps
spread after CPPR                           189.4 ps            161.3 ps            98.4 ps
top registers, nominal mean and spread      614.6, 78.3 ps      579.5, 68.5 ps      549.4, 31.4 ps
partition pins plus Lp, nominal means       541.5 to 552.6 ps   565.2 to 616.8 ps   550.8 to 560.1 ps
SRAMs, nominal mean                         526.0 ps            540.6 ps            555.4 ps
==========================================  ==================  ==================  ==================

The spread after CPPR passes for the first time. The window misses by 1.9 ps
at its late end and 2.3 ps at its early end. The trunk still lands the
partitions 0 to 9 ps after the plan's 551 ps, and ``u_chan5`` is the latest.
Its leg, now driven from beside it, still comes last. The earliest sinks are
top registers and ``u_chan0``. The top's registers spread 31.4 ps nominal,
against the plan's 40 ps for a top sink, with their latest at 567.1 ps against
564 ps. At FF, for information, the spread after CPPR reads 106.5 ps,
because the top's registers arrive about 40 ps before the partitions there.

This is the third well-founded attempt, and it misses the window by 2.3 ps.
The figure stands in ``signoff/pending`` with this cause. The trunk, which
carries no padding, sets the latest aim, and of the shared padding one pad
could be swapped to a faster buffer.

Not checked
-----------

The route stage was still finishing its second repair round when this record
was written. Its finish stage, sign-off and the other own checks (flat timing,
lane skew, latency, scan, reset) were not run on this top. Hold in ``shift``
on hops from the top's registers to the ring flip-flops, which the trim moved
apart, is not yet known. No clean ``make signoff`` call has been made on
``67d4313``.
