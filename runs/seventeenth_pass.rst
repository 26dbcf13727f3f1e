Seventeenth pass: two RTL mends and the partition's input slew limit
=====================================================================

This run lays out two mends of the RTL and a restored check, each level built
again from synthesis in one build folder:

* the aligner forms its peer-due flag from the restart state that a link
  reset leaves (``957148b``), so a frame-first local tile that waits for its
  peer keeps waiting through the reset. Without it the tile was merged alone,
  the peer's restart frame stayed in the peer queue and the next frame broke
  the aligner's ``frame_lead_bounded`` assertion.
* ``core_rst_n`` gates ``axi_awvalid`` and ``axi_wvalid`` at the ports
  (``451f6a7``), since the AXI4 reset rule wants them low while ARESETn is
  low and the synchronized reset reached them five edges late.
* the partition's views give every input pin the cell libraries' slew limit
  of 320 ps (``5009ee5``), so that the top's repair and sign-off judge the
  nets into the partition. The finish stage's slew repair now takes those
  pins too.

The bench's runs ``link_resets`` and ``resets`` hold the tests of the two
mends, and each fails on ``46d2c04``.

The restored check on the last signed-off top
---------------------------------------------

``signoff run --only electrical`` on run sixteenth_pass's top, with that run's
partition views written again with the limit (the same files apart from the
limit lines)::

  FAIL  electrical   7 of 13 items passed, 242 s
        fail slew/func/SS: 11 pins over; worst u_chan0/ring_in_data[3] 0.9838 ns (at most 0.32), u_chan0/ring_in_data[2] 0.8551 ns (at most 0.32)
        fail slew/func/FF: 10 pins over; worst u_chan0/ring_in_data[3] 0.9476 ns (at most 0.32), u_chan0/ring_in_data[2] 0.8191 ns (at most 0.32)

The same holds in ``shift`` and at TT. So that top, signed off before the
check was restored, misses the slew limit at 11 partition pins.

Partition
---------

``make channel-final`` on 10 threads, where earlier runs took 7. Synthesis
gives 29,416 cells (29,905 in run fifteenth_pass); the flip-flop count is the
same 8,213, and the change lies in the combinational logic that ABC maps. The
flow's readings at SS and FF, with extracted parasitics::

  [INFO FLW-0990] ECO before: setup -27.4 ps, hold 2.9 ps, 0 slew and capacitance misses.
  [INFO FLW-0990] ECO round 1 routed: setup -24.1 ps, hold 6.9 ps, 0 slew and capacitance misses.
  [INFO FLW-0990] ECO round 2 routed: setup -24.8 ps, hold 8.0 ps, 0 slew and capacitance misses.
  [INFO FLW-0996] Vt ECO after lane centring: setup 20.6 ps, hold 8.0 ps, 0 slew and capacitance misses.

Every path under zero before the finish stage was a lane of the receive
capture (worst ``rx_data[7]`` at -31.0 ps on the database before repair); the
core clock's worst was +2.2 ps. The lane centring of the finish stage puts 221
pads on SLVT and leaves every lane at +30.4 ps or more of setup and +71.8 ps
or more of hold, as the flow reads them. The core_clk latency in the views is
280.7 ps (275.5 ps in run fifteenth_pass).

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 3 --record signoff/cmp_channel.toml`` at ``537f6df``, beside
the top's route stage::

  PASS  slack        30 of 30 items passed, 2148 s
  PASS  clocks       13 of 13 items passed, 4937 s
  PASS  gatesim      24 of 24 items passed, 5916 s
  PASS  mutants      2 of 2 items passed, 6344 s
  SIGNOFF PASS cmp_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================  ==========================  ==========================
figure                 fifteenth_pass               seventeenth_pass
=====================  ==========================  ==========================
synthesized cells      29,905                       29,416
setup, SS              +26.6 ps                     +20.6 ps
hold, FF               +7.9 ps                      +8.0 ps
cell area              5,671 um2                    5,668 um2
power                  5.04 mW                      5.13 mW
static IR drop         0.22%                        0.24%
clock-pin slew, TT     49.4 ps                      49.5 ps
=====================  ==========================  ==========================

The mutant survivors are the two of run fifteenth_pass (``select_near[52]``
in ``merge_lane`` and bit 14 of ``TILES_MERGED``). The bench's runs took 83 s
in all, on a machine that was routing the top beside them.

Top
---

The top was synthesized on the partition's new views and built by ``make
top-final`` on 12 threads. Its tree and the clock trim on the global routes
read, nominal at SS::

  [INFO FLW-1002] Clock trim round 1 before, nominal at SS: partitions 587.7 (585.2 to 589.8), registers 606.9 (590.0 to 628.6), srams 590.6 (577.2 to 608.6), ring flops in shift 595.1 (471.2 to 612.2).
  [INFO FLW-1003] Clock trim round 1: 27 drivers sized up, 0 detours given a driver.

Global routing ended with no overflow and 1,018,735 um of wire. The routed
repair in the router's session read::

  [INFO FLW-0990] ECO before: setup -21.0 ps, hold -14.4 ps, 48 slew and capacitance misses.
  [INFO FLW-1002] Clock trim round 2 before, nominal at SS: partitions 547.3 (544.3 to 549.6), registers 554.1 (535.5 to 574.6), srams 526.2 (519.5 to 537.9), ring flops in shift 546.8 (430.6 to 563.7).
  [INFO FLW-1004] Clock trim round 2: 25 pads in, 5 quickened, mean 548.4 ps expected.
  [INFO FLW-0990] ECO round 1 repaired: setup 6.8 ps, hold 12.0 ps, 5 slew and capacitance misses.
  [INFO FLW-0990] ECO round 1 routed: setup -67.2 ps, hold -2.9 ps, 8 slew and capacitance misses.
  [INFO FLW-0990] ECO round 2 repaired: setup 4.6 ps, hold 12.0 ps, 5 slew and capacitance misses.
  Signal 11 received
  Command terminated by signal 11
  Elapsed time: 1:56:25[h:]min:sec. CPU time: user 61163.12 sys 4453.33 (939%). Peak memory: 25290420KB.

Round 1 left three setup endpoints, worst ``u_mbank3.u_ram/addr_in[4]`` at
-67.2 ps once routed. The second round's setup repair removed two buffers
there, its cells were placed, and the stage stopped in the incremental global
route that follows. Its trim, on the other hand, brought the top's registers to
their plan for the first time: after round 1 the trim reads partitions 545.0
(542.0 to 547.3), registers 540.9 (521.8 to 562.2) and SRAMs 537.0 (532.2 to
541.8) nominal, against 544 ps.

The route stage now repairs in one round at the top (``ECO_ROUNDS``), and the
finish stage, whose session routes the top again whole for the slew repair,
repairs setup and hold on the extracted wire as well (``60665b6``). The
database that round 1 left (``5_2_route_trimmed.odb``, written by the stage
after that round's extraction) is what the changed stage writes as its
result, so the stage's tail (the trim report, the antenna check and the
write of ``5_2_route.odb``) was run on it in a session of its own, and the
top was resumed with ``make -o channel-views top-final``.

The finish stage, with the repair above in the session of its slew repair,
read::

  [INFO FLW-0980] Slew ECO before: setup -67.2 ps, hold -2.9 ps, 25 slew misses at 300 ps.
  [INFO FLW-0980] Slew ECO repaired: setup 4.6 ps, hold 8.7 ps, 0 slew misses at 300 ps.
  [INFO FLW-0980] Slew ECO after, 13 nets split: setup 3.5 ps, hold 6.7 ps, 19 slew misses at 300 ps.
  [INFO FLW-0998] Vt ECO: 3 slew drivers and 79 cells on setup paths on SLVT.
  [INFO FLW-0996] Vt ECO after: setup 22.1 ps, hold 9.7 ps, 12 slew and capacitance misses.

Its repair split 13 nets and put in 409 hold buffers, since the route stage's
single round leaves hold under its 12 ps margin at 420 endpoints. The stage took
76 minutes on 12 threads, with a peak of 25.4 GB.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 --record signoff/currant_cmp.toml`` at ``b7eda67`` on the
finished top::

  FAIL  crossings    9 of 11 items passed, 61 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_top_regs.u_ring_node.packet[2][2] (ring_clk) to scan_out[4] (core_clk).
        fail reset/ring_rst_n: ring_rst_n to u_ring_reset_sync.stage1: stage 1 of 2 (u_ring_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4, u_ring_reset_sync.stages[0]
  FAIL  electrical   7 of 13 items passed, 442 s
        fail slew/func/SS: 3 pins over; worst u_chan0/ring_in_valid 0.5505 ns (at most 0.32), u_chan0/ring_in_data[5] 0.389 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 444 s
  PASS  clocks       13 of 13 items passed, 1416 s
  PASS  gatesim      24 of 24 items passed, 2369 s
  PASS  mutants      2 of 2 items passed, 3460 s
  PASS  drc          3 of 3 items passed, 4871 s
  SIGNOFF FAIL currant_cmp (not signed off): 27 passed; failed: crossings, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================  ==========================
figure                 sixteenth_pass (old RTL)     seventeenth_pass
=====================  ==========================  ==========================
setup, SS              +28.5 ps                     +6.9 ps
hold, FF               +3.1 ps                      +9.7 ps
clock-pin slew, TT     54.8 ps                      58.5 ps
core_clk port skew     19.1 ps                      20.6 ps
static IR drop         1.08%                        1.23%
cell area              5,367 um2                    5,235 um2
power                  165.6 mW                     166.2 mW
wire                   959,851 um                   944,226 um
=====================  ==========================  ==========================

The pending rows for the two failing checks were written after this run, so
it reads FAIL rather than OPEN. IR and power rest on the SRAMs' locked
powers and typical views, so they are estimates.

Both crossing faults come from the scan stitch at placement. The ring reset
synchronizer's first stage was the only ring flop of its band in its chain, so
it sat between two lockup latches, and chain 4's ring run was spliced in after
its last core_clk flop, so the chain ended on ``packet[2][2]``. The stitch now
puts each synchronizer's first stage just ahead of the flop that it feeds, in
that flop's chain, and never ends a chain on the ring run (``d7a8fc7``). On a
trial placement of the current top (``make top-place`` on 3 threads, not
routed) both reset synchronizers' first stages feed only their second stage,
on its D and SI pins, and chain 4 ends on ``u_output_writer.near_data_0[0]``.

The three slew misses are ring nets from ``top_regs`` into ``u_chan0``'s west
edge. The finish stage's slew repair split them, but the buffers landed in
the channel east of ``u_chan0`` (x 87 um, against pins at x 10.6 um), and the
router took the nets round the partition to its west edge. ``2dbc4b5`` gives
each of ``u_chan0``'s nine ring inputs a buffer at the head of the west
margin over the row, as the partition broadcasts have, which the trial
placement puts at x 6 um, just over the row.

Own checks on the finished levels
---------------------------------

``make -k scan-check reset-check flat-timing clock-insertion lane-skew
floorplan-figures`` at ``b7eda67``:

* scan shift: 4 of 4 chains in the partition and 8 of 8 at the top shift
  correctly.
* core reset release: 9 parts release after 2 register stages.
* flat timing: func setup +4.6 ps at SS and func hold +1.9 ps at FF (an
  estimate) pass. Hold at FF misses by 1.6 ps in shift and in the scan capture
  cycle, from the held input ``rx_data_5[0]`` into ``u_chan5``'s capture flop
  through its lane pads, timed from the mean core_clk arrival.
* core_clk insertion, flat: 479.7 to 588.0 ps with 97.2 ps after CPPR (SRAM
  pins as estimates), so the skew passes and the earliest sink misses 495 ps.
  Every partition pin lands at 538.6 to 543.8 ps with its Lp and the SRAMs at
  531.8 to 541.1 ps nominal, but the top registers spread from 518.4 to
  560.0 ps nominal, under the plan's 524 ps.

``make latency-check xprop-check`` on the current RTL: the four-state reset
check passes (0 of 99 and 0 of 10 control outputs unknown), and the latency
probe reads 273 cycles worst and 9 with nothing pending, as before.
* lane skew: at most 28.8 ps at SS and 16.9 ps at FF over the 17 lanes of
  every instance, rx_clk insertion at most 329.3 ps at SS.
* floorplan figures: partition utilization 55.5%, SLVT 10.5% in the partition
  and 9.3% at the top, channels 11.9 um, no signal above M6 in the partition
  or above M7 at the top.

Not run
-------

The top with the stitch of ``d7a8fc7`` and the ring buffers of ``2dbc4b5``
was only placed, on 3 threads in a scratch folder, and neither routed nor
signed off. No whole ``make -k -j2 signoff`` call ran. The hand-off views were
not written.
