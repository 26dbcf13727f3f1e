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

With more room the partition's detailed route took 1,193 s with no
violation, against 3,420 s in run eighth_pass.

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
