Sixteenth pass: the routed slew repair of the top
=================================================

Run fifteenth_pass's top failed sign-off on signal slew alone: five pins at SS,
worst ``wire1536/A`` at 355.7 ps against 320 ps. This run adds a routed slew
repair to the top's finish stage (``flow/lib/slew_eco.tcl``, ahead of the Vt
swaps) and runs that stage again on run fifteenth_pass's routed and filled top
(``6_1_fill.odb``). The partition is run fifteenth_pass's, unchanged, and its
sign-off was run again on the bench of ``24f54a3``.

Cause
-----

Both failing nets lie in the band over the partition row, between the local
banks, where the router drew them on M2 and M3 far beyond their placed length:

================  ============================  ==============  ===========================
net               driver, loads                 placed span     routed
================  ============================  ==============  ===========================
``net1537``       ``load_slew1538``, 1 load     64 um           204 um (M2 56, M3 139)
``_08363_``       ``_20650_`` (BUFx2), 7 loads  40 um           195 um (M2 74, M3 114)
================  ============================  ==============  ===========================

The slew at ``wire1536/A`` read 348.6 ps at TT as well, so the wire, not the
driver, sets it. The routed repair in the router's session judges the nets it
changes on estimated wire and never saw these nets as long, and the Vt swaps
change no wire.

Repair
------

The stage extracts the filled top, lists every cell input pin over 300 ps at
SS, and gives each net a buffer (BUFx6f, LVT) halfway between its driver and
those pins, which the buffer then drives. The cells are legalized alone, the
fill is put back, and the top is routed again in the same session before the
Vt swaps read the new extraction. Four attempts were made on the same input,
after two starts that stopped within two minutes on faults of the script itself.

The first stopped in the router after 13 minutes::

  [ERROR DRT-1231] Pin u_output_writer.beat_a\[227\]$_DFFE_PP_/SE does not have access point

The flop lies more than 40 um from every new buffer. The stage now takes the access points
of every pin again (``pin_access``) ahead of the router. The second attempt
routed the top clean in 45 minutes and then stopped, because the finish stage
is not given the platform's filler list; the fill is now put back with the
masters that the database held, and the routed database is saved first
(``6_1_fill_slew.odb``).

The router in a new session draws every net again on new global routes, so the
repair changes more than the nets that it splits. The third attempt read::

  [INFO FLW-0980] Slew ECO before: setup 4.2 ps, hold 8.4 ps, 24 slew misses at 300 ps.
  [INFO FLW-0980] Slew ECO after, 5 nets split: setup 2.8 ps, hold 0.5 ps, 42 slew misses at 300 ps.
  [INFO FLW-0996] Vt ECO after: setup 20.2 ps, hold 0.5 ps, 26 slew and capacitance misses.

It also split two ring nets into ``u_chan0`` whose drivers read 312
and 320 ps at their own pins. Their buffers were moved out of a bank's halo to
the partition's north edge, which left the driver's side as long as before, and
their inputs read 378 and 407 ps at SS. Every other cell pin was under 320 ps.
The repair now leaves drivers' own pins out, and the global router gets the
platform's layer adjustments, as in the route stage. The fourth attempt, which
is this run's top, split three nets::

  [INFO FLW-0982] Slew ECO: slew_eco_buffer18982 drives 1 pins of net1537 from load_slew1538.
  [INFO FLW-0982] Slew ECO: slew_eco_buffer18983 drives 4 pins of _08363_ from _20650_.
  [INFO FLW-0982] Slew ECO: slew_eco_buffer18984 drives 4 pins of _08373_ from _20660_.
  [INFO FLW-0980] Slew ECO after, 3 nets split: setup 0.1 ps, hold 3.1 ps, 30 slew misses at 300 ps.
  [INFO FLW-0996] Vt ECO after: setup 24.2 ps, hold 3.1 ps, 13 slew and capacitance misses.

The 13 misses are against the stage's aim of 310 ps. An sta session on the
finished top with its extraction at SS found no pin over its library limit.
The stage took 56 minutes on 12 threads, with a peak of 24.5 GB.

The stage was run by ORFS's ``do-6_report`` step with the flow's settings, in
a folder of its own beside run fifteenth_pass's build, and its results were
copied into that build. ``make -o channel-views top-final`` then wrote the GDS
and ran no other stage.

Partition pins
--------------

The partition's views give its input pins no slew limit, so neither the flow
nor sign-off judges them. Read against 310 ps at SS, the ring inputs of
``u_chan0`` are slow: ``ring_in_data[3]`` 983.8 ps, the other ring inputs 405.8
to 855.1 ps, ``tile_grant`` 426.7 ps, and ``u_chan7/core_rst_n`` 321.6 ps.
Before the repair the worst of them, ``ring_in_data[7]``, read 445.4 ps. The
ring nets run from the top's ring node, at x = 306 um, to ``u_chan0`` at the
west end of the row. These are ring-clock paths at 100 MHz, and no own check
judges a slew inside the partition.

Sign-off
--------

``signoff run -j 8 --record signoff/currant_cmp.toml`` at ``af45812``, in 58
minutes::

  PASS  electrical   13 of 13 items passed, 113 s
  PASS  slack        36 of 36 items passed, 114 s
  PASS  clocks       13 of 13 items passed, 958 s
  PASS  drc          3 of 3 items passed, 3449 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS currant_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's sign-off was run again on the same tree, with the bench's
full-bank case (``signoff run -j 3 --record signoff/cmp_channel.toml``), and
gave SIGNOFF PASS on 27 checks with the figures of run fifteenth_pass.

======================================  ======================  ======================
top figure                              fifteenth_pass          sixteenth_pass
======================================  ======================  ======================
signal slew, worst, SS                  355.7 ps, 5 pins over   308.0 ps, none over
setup, SS                               +31.0 ps                +28.5 ps
hold, FF (SRAM paths are estimates)     +8.4 ps                 +3.1 ps
clock-pin slew, TT                      passed, not kept        54.8 ps
port skew, core_clk, SS                 passed, not kept        19.1 ps
static IR drop, VDD                     1.08%                   1.08%
cell area                               5,366.9 um2             5,367.4 um2
power                                   165.6 mW                165.6 mW
wire length                             960,490 um              959,851 um
======================================  ======================  ======================

The worst hold at FF runs from ``u_chan6/mb_wr_data[100]`` through three hold
buffers into ``u_mbank6``'s write data, and rests on the SRAM's typical view.

Own checks
----------

On the finished top and run fifteenth_pass's partition (``make flat-timing
clock-insertion floorplan-figures``, then ``scan-check reset-check`` and
``lane-skew-report``), and on the RTL (``latency-check xprop-check``):

- Flat timing passes setup at SS (+25.4 ps) and hold at SS in every mode, and
  shift hold at FF (+1.9 ps). Hold at FF misses by 4.4 ps in ``func`` and in
  the scan capture cycle, on the path above. Flat, the partition's output
  arrives 7.8 ps earlier than its view's arc gives, so the top's own timing
  reads +3.1 ps there.
- The flat ``core_clk`` window reads 481.6 to 626.0 ps with 139.0 ps after
  CPPR, against 483.7 to 624.7 ps and 135.6 ps before the repair routed the
  top again. The top's registers reach 596.2 ps nominal, and ``u_chan0`` and
  ``u_chan1`` land at 535.4 ps, under the plan's 537 ps.
- Floorplan figures pass: partition utilization 55.5%, SLVT 12.0% in the
  partition and 9.1% at the top, channels 11.9 um.
- The four-state reset check passes on the repaired RTL: 0 of 99 control
  outputs unknown at the top, 0 of 10 in the partition. The latency probe
  reads as on the RTL before the repairs: 273 cycles worst, 9 with nothing
  pending.
- Scan shift passes through all 4 chains of the partition and all 8 at the top,
  and the core reset leaves every one of the 9 parts 2 register stages after
  its synchronizer.
- Lane skew passes in all eight instances: at most 16.1 ps at SS and 9.4 ps at
  FF, with the rx insertion at most 297.0 ps at SS. The lane skew report was
  written again from this run.

Not run
-------

A whole ``make -k -j2 signoff`` call from a clean checkout. The stages of this
run before the finish stage are run fifteenth_pass's, made by several make
calls in one build folder. The ring inputs of ``u_chan0`` were not mended.
