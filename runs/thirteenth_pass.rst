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

State when this record was written
----------------------------------

The fourth try's first repair round had reached setup +1.1 ps and hold
-24.4 ps before routing, on 373 new or resized cells, and the router's first
pass over them left 4,787 faults; the route was still running. The trimmed
clock, routed and extracted, is saved as ``5_2_route_trimmed.odb`` for the
project's window check. No flat window figure, sign-off run or other own check
of this top was reached, so run twelfth_pass's figures still stand in
``signoff/pending``, and the attempt is not yet judged.
