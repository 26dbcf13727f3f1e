Twelfth pass: the register tree at double spacing
=================================================

This run builds the top of ``6be6e2c`` on run eleventh_pass's partition, in
the same checkout, with ``make -k top-final`` at twelve threads. It is the
second attempt at the flat ``core_clk`` window and skew with the register tree
built by script. Against run tenth_pass's top the flow changes in three
places, each at a cause found on that routed top:

- the register tree's nets above the leaves take the trunk's double spacing
  rule, which the tree stage's estimate assumes for horizontal clock wire
  (``Register tree nets at double spacing: 116``);
- a clock buffer with more than 16 register pins is parted into groups of
  16, which takes the 75 ring flip-flops off the tree builder's unbuilt copy
  of the ring root buffer (``Registers parted from crowded clock buffers: 41``);
- the routed repair keeps 12 ps of hold instead of 5.

The partition's views were taken from the build folder by their full path,
so that make did not write them again and synthesize the top once more; the
files are those that run eleventh_pass wrote. The top's sign-off configuration
carries the supply bumps written again for the present outline (``7baef9f``).
The top's stages before the tree stage were built from synthesis at
``1b41317``, whose flow differs from ``6be6e2c`` only in ``clock.tcl``, which
those stages do not read.

Tree stage and routing
----------------------

The tree stage read as in run tenth_pass (register tree 539.7 to 556.0 ps
nominal, partition pins 272.0 to 272.7 ps, SRAMs 532.1 ps), with setup
+1.3 ps and hold +15.0 ps, and the shift-mode step inserted 282 delay cells
(273 before). Global routing ended with no overflow and 1,051,770 um of wire
(1,018,990 um before). The spaced tree nets cost the router more: its first
iteration left 10,965 violations against 2,432, and the route stage took
2 h 1 min against about 1 h 45 min. The routed repair read::

  [INFO FLW-0990] ECO before: setup -142.2 ps, hold -73.7 ps, 92 slew and capacitance misses.
  [INFO FLW-0990] ECO round 1 routed: setup -62.2 ps, hold -2.6 ps, 12 slew and capacitance misses.
  [INFO FLW-0990] ECO round 2 routed: setup -34.6 ps, hold -1.5 ps, 9 slew and capacitance misses.
  [INFO FLW-0996] Vt ECO after: setup -11.1 ps, hold 10.3 ps, 29 slew and capacitance misses.

against -46.5, -28.7, -23.2 and +5.8 ps of setup in run tenth_pass. With the
register tree on time, the top's registers no longer capture about 70 ps late,
and the paths into them lose that time.

Sign-off
--------

``signoff run -j 6 --record`` on the routed top, with the committed
``signoff/pending`` of ``5bc19d7``, whose ``currant_cmp:slack`` and
``currant_cmp:clocks`` rows still described run tenth_pass's top. Every hold
item passed, at both corners and in both modes (worst +1.0 ps at FF in
``shift``, +10.3 ps in ``func``), and IR passed on the new bump list. Three checks did not pass::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 9 pins over; worst _21266_/B 0.4292 ns (at most 0.32), wire1528/A 0.4072 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.011059 ns (at least 0), u_tile_scheduler.queue_count[2]$_SDFF_PP0_/QN to u_tile_scheduler.drain_tile_id[10]$_DFF_P_/D; 2 of 12894 endpoints miss, by 0.01236 ns in all
  OPEN  clocks       11 of 13 items passed
        fail slew/func/TT: 91.972 ps (at most 60), u_top_regs.u_ring_node.packet[1][7]$_DFFE_PP_/CLK; 16 of 4317 pins over

The slew misses are on short signal nets, 7 to 37 um between their pins, of
strong drivers (``BUFx16f``, ``OA211x2``, a flip-flop); their routed length
was not measured. The worst ring flip-flop still sits on the builder's copy
of the ring root buffer (``clone_1_ring_clock_root7471``, BUFx6f, 21 loads
in a box of 12.0 x 5.5 um): the parting step moved 41 registers off the
crowded buffers but left 16 on each, and 16 ring flip-flops still read more
than 60 ps.

DRC passed on its sampled windows, and so did LVS, equivalence, the bench,
coverage, mutants and gate-level simulation; the top holds 5,177 um2 of
cells. ``levels`` failed (``cmp_channel: no run of its own has judged this
GDS``): each ``make top-final`` call merges the partition's GDS again, and
the two calls of this run wrote it anew after run eleventh_pass's partition
sign-off had judged it. In one ``make signoff`` call the merge runs once.
The verdict::

  SIGNOFF FAIL currant_cmp (not signed off): 25 passed; failed: electrical, levels; open: slack, clocks

Clock insertion
---------------

The project's check on the routed top (SS, flat, with the derates)::

  group    sinks  late_max  early_min  nominal_mean  nominal_spread
  top      4238   646.2     505.5      579.5         68.5
  u_chan0  6927   612.9     517.5      575.3         19.9
  u_chan5  6927   656.5     555.6      616.8         19.9
  u_chan7  6927   602.3     508.0      565.2         19.9
  srams    16     597.1     489.1      540.6         45.1

  FAIL core_clk insertion, latest sink: 656.5 ps, limit <= 595 ps (includes SRAM pins, estimate)
  FAIL core_clk insertion, earliest sink: 489.1 ps, limit >= 495 ps (includes SRAM pins, estimate)
  FAIL core_clk spread after CPPR: 161.3 ps, limit <= 100 ps (includes SRAM pins, estimate)

==========================================  ==================  ==================
figure (SS)                                 tenth_pass          twelfth_pass
==========================================  ==================  ==================
flat window, derated                        482.3 to 681.1 ps   489.1 to 656.5 ps
spread after CPPR                           189.4 ps            161.3 ps
top registers, nominal mean and spread      614.6, 78.3 ps      579.5, 68.5 ps
partition pins plus Lp, nominal means       541.5 to 552.6 ps   565.2 to 616.8 ps
SRAMs, nominal mean                         526.0 ps            540.6 ps
==========================================  ==================  ==================

The spaced register tree came 35 ps nearer its aim but still lands 35 ps
late, and the trunk, spaced in both runs, now brings the partitions' means
to 565.2 to 616.8 ps nominal, 21 to 73 ps after 544 (u_chan5 the latest). The tree stage estimates clock wire on M5
and M6 from figures read off one routed top, and with 116 more spaced nets
sharing those layers the trunk's own routes no longer match them. This is
the second attempt, and it misses. The next one has to aim the trunk and the
register tree on routed clock wire rather than on the estimate, for example
by routing the clock nets ahead of the signal nets and trimming the padding
on their extracted delays.

Own checks
----------

Flat timing read setup -11.1 ps at SS in ``func`` (the endpoint above) and
hold +16.0 ps at SS and +3.1 ps at FF in ``func``, +11.3 ps at SS in
``shift``, but -25.0 ps at FF in ``shift`` and the capture cycle, on a path
across the partition boundary that the top's sign-off, which times the
partition by its Liberty view, does not see. Latency, four-state reset,
reset release and scan shift passed as in run tenth_pass. Lane skew passed
in all eight instances (at most 20.3 ps at SS and 13.3 ps at FF, rx_clk
insertion at most 307.9 ps at SS), and the floorplan figures passed (SLVT
8.6% at the top).

Not checked
-----------

No ``make handoff`` or ``signoff run --release`` was made, and
``runs/lane_skew.rst`` was not generated again. Sign-off's figures were
recorded in the run's checkout only; ``runs/signoff.csv`` still holds run
ninth_pass's top rows.
