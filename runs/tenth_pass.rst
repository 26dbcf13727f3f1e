Tenth pass: partition at 58%, designed clock trees
==================================================

This run grows the partition's outline to the specification's 58%, replaces
the stock tree builder's ``core_clk`` trees at both levels with trees built
by script, and re-closes the partition. The partition was built by ``make
channel-views`` at seven threads in a checkout of the committed flow; the
route stage was run twice (below). The top's tree was judged at the tree
stage on that partition's views. The top's build and sign-off are recorded
at the end as far as they had run.

Outline
-------

Routed, run sixth_pass's partition held 5,941 um2 of cells and taps at
59.0% of a 10,069.5 um2 core. At 58% that area needs 10,243 um2, and the
largest 1:2 core on the site and row grid whose die stays within the outline
limit of 10,800 um2 is 71.874 x 143.37 um (10,305 um2, die 74.034 x 145.53 um,
10,774 um2). The top follows from ``flow/currant_cmp/outline.tcl``: an
85.968 um pitch with 11.934 um channels and a die of 696.546 x 287.28 um
(200,104 um2, limit 202,000 um2). The floorplan check passed on the placed
partition (981 checks, placed utilization 49.5%).

With more room the partition's route stage took 1,223 s with no violation
(the first route, without the repair below), against 3,421 s in run
eighth_pass.

Partition clock tree
--------------------

In run sixth_pass the partition's 6,927 ``core_clk`` registers spread from
249.5 to 294.7 ps nominal once routed. Read leaf by leaf (the routed database
of run eighth_pass, SS without derates), the spread came from the structure:
825 free registers hung one stage below the gated ones, and the leaf balancing
step's buffers, sized on the placement estimate, put 2,242 registers 20 to
25 ps late:

==============================  =========  ===================
registers                       count      nominal (ps)
==============================  =========  ===================
free, no balance buffer         134        256.6 to 262.1
free, balance buffer            691        271.0 to 294.7
gated, no balance buffer        4,551      249.5 to 276.8
gated, balance buffer           1,551      265.1 to 287.1
==============================  =========  ===================

The new tree (``flow/lib/core_tree.tcl``, ``flow/cmp_channel/tree.tcl``) has
a root under the pin, an H-tree of three levels to 8 taps, the 69 clock gates
and 7 free groups of about 118 registers behind a plain buffer, a drive buffer
beside each gate, and leaves of at most 16 registers within 30 um. Sizing of
taps, gate buffers, drives and leaves then aims every leaf at the median. The
steps that made it work, each judged at the tree stage with the placement
estimate, nominal at SS:

==============================================================  ================
tree                                                            registers (ps)
==============================================================  ================
five levels, branches, no drive buffer, sizing read wrongly     282.3 to 350.1
three levels, sizing with the swapped cells' wires estimated    283.8 to 319.2
taps sized too                                                  291.8 to 316.2
a tap takes at most 1.25 times an even share of gates           290.2 to 298.0
leaves within 30 um (the committed tree)                        295.1 to 309.4 (derated)
==============================================================  ================

A swap drops the estimated wires of the swapped cell's nets, which then read
as bare pins, 5 to 30 ps fast; the first sizing pass chose the wrong sizes
for that reason. The 16 slot gates of the local expander stood together on
one tap and came 10 ps late until the taps were given a share. A second
build of the tree stage in a fresh checkout gave the same database, byte for
byte (``4_1_cts.odb`` sha1 ``d9535472b7``).

The stock builder now makes only the rx and ring trees, from nets given by
name. Given the two mux outputs alone, it did not descend into the rx clock
gates, and 33 receive buffer registers behind one gate read 358 ps of slew at
SS (733 slew misses in all); each gate's output in those domains is now given
as well.

Partition routing and finish
----------------------------

Routed, the partition's lanes had lost 27 to 49 ps of setup at SS against the
tree stage, while hold at FF stayed over 120 ps::

  [INFO FLW-0996] Vt ECO before: setup -19.9 ps, hold 0.5 ps, 0 slew and capacitance misses.

and the finish stage's Vt swaps stopped on a lane pad held dont_touch::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance lane_pad_net158_83103

The Vt swaps now leave dont_touch cells alone, and the finish stage centres
each lane again on SLVT twins of its pads, one at a time from the capture end,
while setup is under hold. All 203 pads went to SLVT, and every lane then had
33.7 to 55.3 ps of setup and 74 to 97 ps of hold. The first sign-off of this
partition failed two items::

  FAIL  slack        28 of 30 items passed, 127 s

on hold at FF (-2.7 ps, ``scan_in[1]`` to the first flop of chain 1,
``u_peer_decoder.u_expander.slot[10].pixel[51]``) and at TT (-0.9 ps), where
the finish stage had read 0.5 ps to spare. The route stage now repairs the
routed database for hold with 8 ps of room in the router's session
(``flow/lib/eco.tcl``). Repair left the scan input's path at 0.5 ps, so a hold
buffer still under the margin is lengthened to the least delay cell that
reaches it::

  [INFO FLW-0969] ECO: 1 hold buffers lengthened to delay cells.
  [INFO FLW-0990] ECO round 1 repaired: setup -14.5 ps, hold 8.0 ps, 0 slew and capacitance misses.

Partition results
-----------------

The route stage, run again with the repair, gave a database whose finish
stage read::

  [INFO FLW-0996] Vt ECO after lane centring: setup 10.8 ps, hold 8.0 ps, 0 slew and capacitance misses.

and ``signoff run --record -j 4 signoff/cmp_channel.toml``, run by
``make -k -j2 signoff`` in a checkout of ``1f75a35`` outside the project's
folder (so its lock check had nothing to compare)::

  PASS  slack        30 of 30 items passed, 172 s
  SIGNOFF PASS cmp_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

===========================  ===============================  ===============================
partition, sign-off          eighth_pass                      tenth_pass
===========================  ===============================  ===============================
die                          73.062 x 144.18 um               74.034 x 145.53 um (10,774 um2)
setup, func, SS              +19.8 ps                         +10.8 ps (an ICG enable)
hold, func, FF               +5.4 ps                          +5.8 ps (``scan_in[2]``)
hold, shift, FF              met                              +8.0 ps
clock pin slew, TT           met                              47.1 ps, worst of 8,145 pins
IR, VDD / VSS                0.28% / not recorded             0.20% / 0.21%
cell area                    5,892.1 um2                      5,661.0 um2
utilization, own script      59.0%                            55.4%
core_clk spread, nominal     45.3 ps                          19.9 ps (262.4 to 282.3 ps)
Lp                           266.7 ps                         273.9 ps
power                        5.86 mW                          5.12 mW
verdict                      SIGNOFF PASS, 26 passed          SIGNOFF PASS, 26 passed
===========================  ===============================  ===============================

The partition's ``runs/signoff.csv`` rows are this run's; the top's rows are
still run ninth_pass's. The routed utilization ends below 58% because the
routed partition holds 5,709 um2 of cells and taps against the 5,941 um2 of
run sixth_pass, from which the outline was sized; the cells were not broken
down by kind.

Top tree stage
--------------

The top's register tree is built by the same script over the box of its own
registers: an H-tree of four levels to 16 taps (13 kept), the 9 clock gates,
and free groups of about 128 registers that span at most 80 um. Judged at the
tree stage (in-flow figures, derated at SS):

==================================================================  ================
register tree                                                       registers (ps)
==================================================================  ================
built, groups by count only, taps with a share of gates               368.9 to 472.9
groups within 80 um, taps with a share                                402.1 to 502.0
groups within 80 um, each gate on its nearest tap                     382.2 to 411.0
free groups of at least 16 registers, RVT twins, taps down to BUFx2   405.0 to 421.3
==================================================================  ================

A share of gates per tap, which evened out the partition, sent the top's free
groups, most of which lie in the band's middle, to far taps. Registers in the
gap over ``u_chan7`` came 35 ps late behind a drive buffer 100 um away until
groups were held within 80 um, and groups of one to four registers left over
by that cut came 20 ps early at their least sizes until a group kept at least
16. The gated groups of the bank read registers came 20 ps after the free ones
until the free groups could take RVT twins.

The trunk and the SRAMs are placed by the tree stage from the placement
estimate, which read the trunk and the column taps about 55 ps late against
the routed top of run ninth_pass, because their long horizontal nets are
routed on M6 at double spacing: 13.2 ohm/um and 0.129 fF/um with vias,
against the M5 figures of 19.3 ohm/um and 0.172 fF/um that the estimate used.
The estimate now takes those figures for horizontal clock wires. Aimed at the
register tree, the SRAMs' write data pins then missed hold by up to 60 ps at
the tree stage and took more than 10,000 hold buffers (the stage stopped at
the repair's cap), so the SRAMs are aimed 15 ps before the tree. The tree
stage's report on the partition of this run (``clock_trunk.rpt``)::

  sinks                    plan   mean    min    max spread
  partitions              271.3  267.6  267.2  267.9    0.7
  register tree           544.0  547.6  534.5  568.0   33.5
  SRAMs                   544.0  530.5  530.0  531.0    1.1

The register tree read 33.5 ps there against 16.3 ps right after its
sizing. Read on a database written just before the padding (a trial on this
partition's first views), the step that gives registers far from their
buffer one of their own had taken the clock gates on the taps for far
registers and put 1,281 gated registers a stage later, up to 438.3 ps against
420.3 ps for the rest (404.7 ps the earliest). The step now leaves the
register tree's own nets alone. The tree stage then read, on the partition of
this run (flow of ``f0798f8``)::

  sinks                    plan   mean    min    max spread
  partitions              271.3  272.3  272.0  272.7    0.7
  register tree           544.0  546.3  539.7  556.0   16.3
  SRAMs                   544.0  532.1  531.5  532.6    1.1

so at the tree stage the trunk brings the partition pins within 1.0 ps of
``544 - Lp``, the top's registers lie within 544 +- 20 ps and the SRAMs 11.9 ps
before 544, all as the plan asks. That stage was stopped in its hold repair.
In a later build of the same commit the tree stage's hold repair found 3,079
endpoints short and inserted 8,286 hold buffers (5,958 in run ninth_pass,
where the SRAMs came about 20 ps before the registers), and left setup at
+1.3 ps and hold at +15.0 ps in the flow's own reading. Global routing of that
build ended with no overflow after 14 extra iterations (1,018,990 um of
wire); its detailed route had not started when this record was written.

The top's build was stopped in its tree stage, since its detailed route takes
about two hours and could not have been signed off in the time left.

Top, routed
-----------

The top of ``ee1a61a`` (the flow of this run) was then built from synthesis
in the same checkout at twelve threads, on this run's partition views, in
2 h 10 min, and signed off there with ``--record``. The checkout lies outside
the project's folder, so the lock check had nothing to compare. The route
stage and the finish stage read::

  [INFO FLW-0990] ECO before: setup -46.5 ps, hold -36.6 ps, 88 slew and capacitance misses.
  [INFO FLW-0990] ECO round 1 routed: setup -28.7 ps, hold 4.0 ps, 0 slew and capacitance misses.
  [INFO FLW-0990] ECO round 2 routed: setup -23.2 ps, hold 4.8 ps, 0 slew and capacitance misses.
  [INFO FLW-0996] Vt ECO after: setup 5.8 ps, hold 4.8 ps, 21 slew and capacitance misses.

Sign-off failed on two checks::

  FAIL  slack        32 of 36 items passed
        fail hold/func/FF: -0.003899 ns (at least 0), ls_data[39] to u_span_distributor.skid_data[39]$_DFFE_PP_/D; 48 of 12865 endpoints miss
        fail hold/shift/SS: -0.029487 ns (at least 0), u_top_regs.u_ring_node.packet[1][13]$_DFFE_PP_/QN to u_top_regs.u_ring_node.request_data[13]$_SDFFE_PP0P_/D; 25 of 12742 endpoints miss
        fail hold/shift/FF: -0.034402 ns (at least 0), u_top_regs.u_ring_node.packet[2][12]$_DFFE_PP_/QN to u_top_regs.u_ring_node.request_data[28]$_SDFFE_PP0P_/D; 134 of 12742 endpoints miss
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 80.484 ps (at most 60), u_top_regs.u_ring_node.packet[1][7]$_DFFE_PP_/CLK; 27 of 4317 pins over

Setup passed at +20.6 ps at SS, with 5,160 um2 of cells. Two more checks
did not pass for reasons outside the design: the IR check stopped on
``power.sources: ['M9', 42.251, 34.64] lies on no wire of VDD``, because the
bump list in the top's sign-off configuration was still that of run
ninth_pass's outline (written again by ``scripts/bumps.py`` at ``7baef9f``),
and ``levels`` failed because the partition's own sign-off had not been run
in that checkout.

The project's clock insertion check on the routed top (SS, flat, with the
derates) read::

  group    sinks  late_max  early_min  nominal_mean  nominal_spread
  top      4238   681.1     530.5      614.6         78.3
  u_chan0  6927   577.4     485.8      541.5         19.9
  u_chan5  6927   589.1     496.3      552.6         19.9
  srams    16     568.6     482.3      526.0         25.1

  FAIL core_clk insertion, latest sink: 681.1 ps, limit <= 595 ps (includes SRAM pins, estimate)
  FAIL core_clk insertion, earliest sink: 482.3 ps, limit >= 495 ps (includes SRAM pins, estimate)
  FAIL core_clk spread after CPPR: 189.4 ps, limit <= 100 ps (includes SRAM pins, estimate)

and flat timing missed hold at SS by 43.8 ps in ``func`` (``ls_data[126]``,
timed against a partition register) and by 29.5 ps in ``shift``.

The partitions came within 1.6 ps of their aim (u_chan5 at 552.6 ps against
551), but the top's registers landed 70 ps late on average and spread over
78.3 ps nominal, against 546.3 ps and 16.3 ps at the tree stage. Stage by
stage from ``core_tree_h`` to ``core_tree_h0110`` at SS (late), the H-tree
read 350.2 ps routed against 252.2 ps at the tree stage, most of it on its
long nets (``core_tree_h01`` 76.1 against 44.6 ps). The register tree's nets carried no
routing rule: the tree stage estimates horizontal clock wire at the trunk's
double-spacing figures, which only the trunk nets (``core_clk_*``) were given.
The same lateness explains the hold misses. In ``shift`` the ring flip-flops
reach the ring node's core_clk registers through the test leg, which the
estimate had balanced, so a ring register launching into a late core
register missed by 34 ps. The local span inputs are timed from a register
near the mean arrival, which a late tree moves away from the capture
registers; in flat timing that reference was a partition register.

The clock-pin slew misses are the 75 ring flip-flops of ``u_top_regs``. The
tree builder moved them onto a copy of the ring root buffer
(``clone_1_ring_clock_root7471``) before it counted the sinks, built a tree
for the two that were left, and none under the copy; the far-register step
then hung 49 of them on one BUFx6f.

The input hold at FF (-3.9 ps) also has a second cause. The flow's routed
repair left those paths at +4.8 ps in its own reading, 8.7 ps above
sign-off's. Sign-off picks the register that the ports are timed from on the
routed top, and the flow earlier (as found in runs seventh_pass and
ninth_pass); this run did not measure how far apart the two are. The paths
hold only RVT buffers, which the finish stage's Vt swaps cannot slow.

The fixes, at ``1b41317`` and ``6be6e2c``: the register tree's nets above the
leaves take the trunk's rule, a clock buffer with more than 16 register pins
is parted into groups of 16, and the routed repair keeps 12 ps of hold
instead of 5. This counts as the first attempt at the flat insertion window
and skew with the tree built by script.

Not run
-------

No ``make handoff`` or ``signoff run --release`` was made on this run's top,
and ``runs/lane_skew.rst`` still comes from run ninth_pass. A whole
``make -k -j2 signoff`` from a clean checkout is recorded in
``eleventh_pass.rst``.

CI
--

A clean clone of ``b8650fe`` passed ``.ci/run`` with an empty ``HOME`` in
877 s (14.6 minutes), with the bench and its mutants at both levels, the
partition's placed checks and the floorplan check on the new outline, and a
clean clone of ``ee1a61a`` in 812 s (13.5 minutes). The later commits change
only this record.
