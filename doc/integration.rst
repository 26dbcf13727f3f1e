Currant-CMP integration notes
=============================

Currant-CMP is placed once on each die of the rendering processor, between the
die-to-die link PHY on its south side and the raster back end and die fabric
on its north side. It is delivered as one hard block, the top ``currant_cmp``,
which contains eight copies of the partition ``cmp_channel`` and 16 SRAMs. The
die provides its clocks, resets, supply, link control, local span stream,
fabric port and register host as set out below. Port budgets, the coding of
link words, records and ring packets, and the register map are given in the
interface specification.

Every measured figure names the run that made it. The partition of run
tenth_pass passed the sign-off command, again from a clean checkout in run
eleventh_pass. Run twelfth_pass built the top of the present flow on it, and
that top does not yet pass: it misses setup by 11.1 ps and some slew limits,
and the ``core_clk`` insertion window and skew miss (see Core clock). The
last top that passed the sign-off command is run ninth_pass's, on the
partition of run eighth_pass, and figures that only it gives name it. The
block is not signed off.


Placement
---------

The block is placed with its south edge toward the link PHY. It routes signals
on M2 to M7 and carries its supply mesh on M8 and M9, which hold no signal, so
no die wiring may cross the block.

===================  =================  ==================  ==========
outline              die (um)           core (um)           run
===================  =================  ==================  ==========
top ``currant_cmp``  696.546 x 287.28   694.386 x 285.12    tenth_pass
partition            74.034 x 145.53    71.874 x 143.37     tenth_pass
===================  =================  ==================  ==========

The core is inset 1.08 um from the die on every side at both levels. The
signed-off block of run ninth_pass had a 686.502 x 287.28 um top on a
73.062 x 144.18 um partition; the partition grew in run tenth_pass to bring
its routed utilization to 58%.

The eight partitions stand in a row along the south edge, ``u_chan0`` at the
west end, all in orientation R0. Because every copy has the same orientation,
the lane matching built into the partition holds in all eight. The row starts
10.368 um from the west edge and 4.32 um above the south edge, where a row of
lane port buffers lies between the pins and the partitions. The pitch is
85.968 um, which leaves plain channels of 11.934 um between neighbours (run
tenth_pass).

Above each partition, 12.15 um over the row, stand its two banks. The merged
bank ``u_mbankN`` (``fakeram7_64x256``) is mirrored (MY) on the west of the
column with its pins facing east, and the local bank ``u_lbankN``
(``fakeram_256x128``) is in R0 on the east with its pins facing west, so both
pin edges face the channel inside the column. The span distributor, tile
scheduler, output writer and top register node form a band 40.2 um high along
the north edge.

The block keeps these areas clear:

* standard-cell rows stop 2.16 um from every partition and bank.
* a soft placement blockage covers each channel between partitions, so only
  buffers that repair puts there stand in them.
* the partitions use M1 to M6, so the top routes over them on M7 only. The
  banks block M1 to M4, and the top's buses cross them on M5 and M7.
* the top's core straps stop 2.16 um from the partitions and banks, and
  1.08 um from the north edge of each partition, so that the first row above
  it has a via stack on every strap pair.


Pins
----

Signal pins are 0.4 um long at the die edge, on M5 on the north and south
edges and on M4 on the west edge. The east edge has no pins. The exact
positions are in the hand-off LEF. The table gives the placement of run
ninth_pass.

=====  ===============================================================  =====  =======================================================================================================
edge   ports                                                            layer  placement
=====  ===============================================================  =====  =======================================================================================================
south  ``rx_clk_N``, ``rx_data_N[15:0]``, ``rx_frame_N``,               M5     directly below the same pin of ``u_chanN`` (within 0.2 um), ``rx_clk_N`` at the centre of the partition
       ``rx_rst_n_N``, ``rx_credit_N`` (N = 0 to 7)
north  ``ls_valid``, ``ls_ready``, ``ls_data[127:0]``                   M5     spread evenly from 120 um to 15 um west of the edge centre, over the span distributor
north  ``core_clk``                                                     M5     at the edge centre
north  ``core_rst_n``                                                   M5     2 um east of the edge centre
north  ``axi_aw*``, ``axi_w*``, ``axi_b*``                              M5     spread evenly from 15 um to 195 um east of the edge centre, over the output writer
west   ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``      M4     in the north band, from 5 um above its lower edge to 5 um below the die's north edge
west   ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``  M4     level with the partition row, from 0.4 to 0.7 of the partition height above it
west   ``scan_in[7:4]``, ``scan_out[7:4]``                              M4     at the height of the banks
area   ``VDD``, ``VSS``                                                 M9     bump sites over the whole block (see Supply)
=====  ===============================================================  =====  =======================================================================================================

Within a channel the pins follow the partition's lane order, at a 1.62 um lane
pitch on each side of the forwarded clock. Offsets are from ``rx_clk_N``, and
each pin is on the nearest M5 track:

================================  ===================
pin                               offset (um)
================================  ===================
``rx_rst_n_N``                    -19.44
``rx_data_N[0]`` to ``[7]``       -14.58 to -3.24
``rx_frame_N``                    -1.62
``rx_clk_N``                      0
``rx_data_N[8]`` to ``[15]``      +1.62 to +12.96
``rx_credit_N``                   +19.44
================================  ===================


Supply
------

Both levels have M1 and M2 rails under every cell row, joined to M5 and M6
straps. The partition's supply pins are its M6 straps. The top adds M7 straps,
joined by via stacks to the partitions' M6 pins and to the SRAMs' M4 supply,
and a mesh on M8 and M9.

=====  ===========  ===========  ==========================================================
layer  width (um)   pitch (um)   use
=====  ===========  ===========  ==========================================================
M1/M2  0.018        cell rows    rails, both levels
M5     0.12         5.4          straps, both levels, and over the banks to their M4 supply
M6     0.288        5.4          straps, both levels. Supply pins of the partition
M7     0.544        6.4          top straps
M8/M9  2.0          10           top mesh, each rail every 10 um, the two rails 5 um apart
=====  ===========  ===========  ==========================================================

The supply enters the top through flip-chip bumps on M9. Each rail has a bump
every 50 um in both directions, the two rails 25 um apart, on a grid centred on
the die with every 16 um pad inside it. Each bump site is a ``VDD`` or ``VSS``
pin of the top, the piece of M9 strap 16 um long under the pad, and the die's
bump map must place a bump of that rail there.

Static IR drop must be at most 3% of the supply per rail (18.9 mV at 0.63 V)
from the bumps to the cells. The drops of the two levels add, so the budget is
split between them. The analysis takes each bump as an ideal source, so the
drop in the package and in the bumps themselves is outside these figures.
Drop and power are judged at SS with the activity of the sustained workload.

=========  ======================  ==========================================  =======================
level      budget                  measured                                    run
=========  ======================  ==========================================  =======================
partition  1.0% (6.3 mV)           0.28% on VDD                                sixth_pass, the same partition in eighth_pass
top        2.0% (12.6 mV)          1.14% on VDD, 0.99% on VSS (estimate)       ninth_pass
=========  ======================  ==========================================  =======================

The top's drop counts 4 mW for each ``fakeram_256x128`` and 5 mW for each
``fakeram7_64x256``. Sign-off's power estimate is 172.7 mW for the top at SS
(run ninth_pass, estimate) and 5.86 mW for the partition (run eighth_pass).


Core clock
----------

``core_clk`` runs at 1.0 GHz from the die PLL and enters at the north-centre
pin. The block's trees reach every flip-flop and SRAM clock pin, partitions
included, between 495 and 595 ps after that pin at SS with the 5% derates
applied (late for the latest sink, early for the earliest), with at most 100 ps
of skew after common-path pessimism removal. The derates narrow the nominal
window to 521 to 567 ps, and the block is built to centre every sink at 544 ps
nominal.

The die balances its own ``core_clk`` registers that exchange data with the
block to the same insertion. These are the PHY's link transmitter, which
counts ``rx_credit_N``, the raster back end on ``ls_*`` and the fabric port on
``axi_*``. Their clock pins then see the clock at the same time as the block's
registers. The port budgets of the interface specification are counted from
the mean clock arrival at the block's registers, and the hand-off constraints
give that mean as measured on the routed block.

The block does not meet the window yet. The figures below come from
``scripts/clock_insertion.tcl`` and the sign-off command at SS with the
derates, unless a row says otherwise.

===============================================  ====================  ===================================  ==========================
figure                                           target                measured                             run
===============================================  ====================  ===================================  ==========================
insertion, all sinks, derated                    495 to 595 ps         489.1 to 656.5 ps (estimate)         twelfth_pass
skew after CPPR, all sinks                       at most 100 ps        161.3 ps (estimate)                  twelfth_pass
SRAM clock pins, nominal                         544 ps                523.6 to 568.7 ps (estimate)         twelfth_pass
partition's own latency ``Lp``, nominal          planned about 200 ps  272.7 ps                             tenth_pass
partition spread, nominal                        25 ps (plan)          19.9 ps alone and in each copy       tenth_pass, twelfth_pass
port registers from their mean arrival, FF       at most 50 ps         43.0 ps                              ninth_pass
===============================================  ====================  ===================================  ==========================

The insertion range and the skew include the SRAM clock pins, whose load comes
from the typical-only SRAM views.


Forwarded clocks and lanes
--------------------------

Each channel N receives ``rx_clk_N`` at 1.0 GHz from the peer die with 16 data
lanes and a frame lane, double data rate. The forwarded clocks are
asynchronous to ``core_clk`` and to each other. At the block pins, lane data
must be centre-aligned and valid from 150 ps before to 150 ps after each edge
of the forwarded clock, on both edges. The constraints express this as an
input delay of 150 ps (min) to 350 ps (max) from the opposite edge, against the
clock at the pin.

The block matches the 17 lanes of a channel to their capture clock only from
its pins inward. The die must therefore match each lane and the forwarded clock
of a channel from the link bump to the block pin, so that the window holds at
every pin.

=========================================================  ===============  ========================================  ============
figure                                                     target           measured                                  run
=========================================================  ===============  ========================================  ============
``rx_clk`` insertion to every rx flip-flop, SS, late       at most 350 ps   at most 307.9 ps                          twelfth_pass
spread of data minus clock arrival over the 17 lanes       at most 50 ps    at most 20.3 ps at SS and 13.3 ps at FF   twelfth_pass
=========================================================  ===============  ========================================  ============

Both figures hold in all eight placed instances (``scripts/lane_skew.tcl``).

``ring_clk`` runs at 100 MHz from the ring host and is asynchronous to the
other clocks.


Resets
------

Each clock domain has its own active-low reset: ``core_rst_n``, ``ring_rst_n``
and ``rx_rst_n_N`` for each channel. A reset may be asserted at any time, since
assertion is asynchronous at the pin, and released in any order, since the
block synchronizes each release in its own domain. Each must be held for its
minimum length with ``core_clk``, ``ring_clk`` and every ``rx_clk_N``
running.

==============  ======================  ============================================================
reset           minimum                 effect
==============  ======================  ============================================================
``core_rst_n``  50 ns                   every register and the tile scheduler return to reset, the frame in flight is abandoned without ``DONE``, and a link reset is applied on all eight channels. It is the AXI4 port's ARESETn
``ring_rst_n``  50 ns                   the ring packet in flight is dropped, so a register write takes effect once or not at all. Registers, traffic and frames are unaffected
``rx_rst_n_N``  16 ``rx_clk_N`` cycles  a link reset on channel N alone
==============  ======================  ============================================================

A link reset empties the channel's receive buffer at both ends, returns no
credit while it lasts, and makes the channel peer-absent. The tile in flight
and the rest of a frame whose peer frame-first header was credited complete on
that channel with local pixels and the clear pixel (integration notes, Link
controller).

The write side of a receive buffer resets only on its own forwarded clock.
While ``rx_clk_N`` is stopped, the channel stays in link reset after the
resets end, reads no word and returns no credit, whether ``rx_rst_n_N`` is
held or not. After power-up, ``rx_rst_n_N`` must be held until ``rx_clk_N``
has run for 16 cycles, because the receive flip-flops have no defined state
before. Released earlier, the channel may read and credit words that were
never sent.

While a domain is in reset its ports take no transfer. The edges over which
``ls_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0 around a
core reset are given in the interface specification, sections Local span port
and AXI4 write port. ``ring_out_valid`` is 0 during ring reset. The core logic leaves
reset on the 4th rising edge of ``core_clk`` after ``core_rst_n`` is released,
on the same edge at the top and in every partition. The ring logic leaves reset
on the 4th rising edge of ``ring_clk`` after ``ring_rst_n`` is released, and
the ring host sends its first byte no earlier than the 5th.

At power-up the clocks are started, every reset is held for its minimum
length, and the resets are released. The ring host then writes the registers,
the link controller restarts each channel as given in Link controller, and
software starts the first frame.


Link controller
---------------

The die's link transmitter keeps one credit count for each channel, 32 after
reset, equal to the depth of the channel's receive buffer. The peer sends one
valid word per credit. Only valid words are stored and credited, so idle link
cycles cost no credit.

``rx_credit_N`` is a registered ``core_clk`` output with one pulse for each
word read from the receive buffer. Each ``core_clk`` cycle in which it is high
returns one credit, and pulses can come on consecutive cycles, so the
transmitter counts it on ``core_clk`` rather than sampling a level. Its output
budget is 500 ps.

The link runs at full rate while a credit's round trip takes at most 32 cycles.
A credit leaves the block at most 7 cycles after its word is captured, so the
transmitter, the link and the peer together must take at most 25 cycles.

After a link reset (``core_rst_n`` or ``rx_rst_n_N``) the link controller must:

* restore the peer's 32 credits for the channel.
* send again no earlier than the 12th rising edge of ``rx_clk_N`` after the
  reset is released, or after ``rx_clk_N`` starts again if it was stopped
  then. The receive buffer takes words again by the 14th edge, once the
  buffer's cleared flag has crossed to ``core_clk`` and the end of the link
  reset has crossed back, and a word is written two edges after it leaves the
  link. Both edges allow one cycle at every synchronizer on the way and an
  ``rx_clk_N`` within 1% of ``core_clk``.
* restart the peer at the first tile of the earliest frame whose frame-first
  TILE_HEADER has not been credited on that channel since the last core
  reset, a TILE_HEADER with ``frame_first`` set. Credits return in word order,
  one for each word read, and none returns while the link reset lasts inside
  the block, so the controller counts every pulse that arrives before it
  releases the reset.

Until the peer restarts, the channel merges its local tiles alone and
``LINK_STATUS`` bit 8 reads 1, as it does after a core reset. A local frame
whose peer header was credited before the link reset is merged without the
peer to its end. At the first tile of the frame at which the controller
restarts, the channel waits for the peer, so a peer that does not restart
holds the frame. The tile header carries no frame number, so the block and the
controller agree on that frame only through the credits.


Frames
------

A frame is started by software over the register ring, with one ring packet at
a time:

1. write ``FB_BASE_LO``, ``FB_BASE_HI``, ``FB_PITCH`` and ``FRAME_TILES``.
2. write ``CLEAR_COLOR`` and ``CLEAR_DEPTH`` as broadcasts, and wait for each
   packet to return with done set and error clear.
3. write ``CTRL.START``.
4. poll ``STATUS`` until ``DONE`` is 1.
5. read ``AXI_ERRORS``, and the ``PEER_ERRORS``, ``LOCAL_ERRORS`` and
   ``LINK_STATUS`` of each channel, as needed.

Base and pitch are 64-byte aligned. Writes to the frame registers and
``START`` while the block is busy return with the error bit, and the frame in
flight keeps its settings. The frame is done when every tile of the frame has
the write responses of all its 16 bursts. A frame of 0 tiles is done at
``START``. After a core reset the registers must be written again before the
next ``START``.

The raster back end sends every frame on ``ls_*`` as ``FRAME_TILES`` tiles in
tile order, each as a tile header, its spans and a tile end. The first tile
header of a frame has ``frame_first`` set, and after a core reset the stream
restarts at the first tile of a frame. Tile k of a frame goes to channel
``k mod 8``. For the full drain rate a local tile carries at most 30 records,
header and end included.

The peer die sends the same tile on channel ``k mod 8``. The link controller
sets ``frame_first`` on the first tile that it sends on each channel in a
frame.


Fabric port
-----------

The fabric port is an AXI4 write master of 256 bits without ID signals, so the
responses return in burst order. The block presents the W beats of a burst
only after its AW handshake and keeps at most 16 bursts outstanding. The fabric
ties the AW signals that the port does not have to their AXI4 defaults. The
fabric's port is reset with ``core_rst_n``, and writes in flight are lost. A
response other than OKAY is counted in ``AXI_ERRORS``, and the frame still
completes.


Register ring
-------------

The ring host is the die's. It runs at ``ring_clk`` with a 4.0 ns budget on
``ring_in_*`` and ``ring_out_*``. The ring passes from the west pins through
the top register node, then through ``u_chan0`` to ``u_chan7`` and back out at
the west pins. The nodes carry no address straps and are addressed by hop
count, the number of nodes that the packet passes before the one it is for:

======  ================================================
hop     node
======  ================================================
0       top registers (frame control, status, framebuffer)
1 to 8  channel registers of ``u_chan0`` to ``u_chan7``
======  ================================================

Each node that a packet passes before it is performed decrements its hop count,
and the node that finds it at 0 performs the access and sets the done bit. A
broadcast packet keeps its hop count and is performed by every channel node.
The host sends one packet and waits for it to return at ``ring_out`` before it
sends the next. A packet that has not returned within 360 ``ring_clk`` cycles
has been lost, and one that returns with done clear reached no node. A packet
that meets a node whose core domain is in reset returns with the error bit and
writes nothing.

The packet coding is given in the interface specification, section Register
ring, and the register map in its section Registers.


Scan
----

The block is full scan, with synchronous-reset scan flip-flops. Every clock
gate is open while ``scan_en`` is 1.

In shift, ``test_mode`` and ``scan_en`` are 1, and the tester drives
``core_clk`` at 10 ns (100 MHz) and holds ``ring_clk`` and every ``rx_clk_N``
low. A clock mux, selected by ``test_mode``, then drives every domain from the
``core_clk`` pin. The tester holds every functional input during shift. The
scan and functional ports are timed at 2.0 ns of the 10 ns period, in and out,
against the mean ``core_clk`` arrival.

======  ==================================================================================  ===============================
chain   contents                                                                            flip-flops
======  ==================================================================================  ===============================
0       chain 0 of ``u_chan0`` to ``u_chan7`` in turn, the falling-edge capture flip-flops  8 x 17
1 to 3  chains 1 to 3 of ``u_chan0`` to ``u_chan7`` in turn                                 8 x 2,705, 8 x 2,705, 8 x 2,704
4 to 7  the top's own flip-flops                                                            not recorded
======  ==================================================================================  ===============================

The partition's chain lengths are those of run first_pass. Each chain runs
from ``scan_in[k]`` to ``scan_out[k]`` on the west edge. A lockup latch follows
the last flip-flop of each clock tree in a chain and ends every chain. It is
clocked by the launching flip-flop's clock and open in the half period after
its edge, so each hop from one tree to another, and from one partition to the
next, has half a shift period of hold margin. No chain ends on the first stage
of a synchronizer. A pattern shifts through 4 of 4 partition chains and 8 of 8
top chains on the final netlists (run ninth_pass).

A capture cycle is taken with ``scan_en`` at 0 and ``test_mode`` still 1, so
every domain stays on ``core_clk``. It is timed at the 10 ns shift period only
and meets hold at +11.1 ps at SS and +1.5 ps at FF (run ninth_pass,
``scripts/flat_timing.tcl``). No at-speed capture is timed. ``scan_en`` and
``test_mode`` are constants in the constraints of every mode, so their own
transitions are not timed.


Hand-off views
--------------

``make handoff HANDOFF_RUN=<run>`` writes the hand-off views into
``build/handoff/`` from the routed databases that ``make signoff`` builds. It
builds nothing itself and stops when a routed database or a partition view is
missing or older than the database it comes from. The views are not kept in
the repository. Sign-off times the slow, typical and fast corners, so the
timing views come once for each of them.

===========  ===========================================================================
view         contents
===========  ===========================================================================
GDS          the top (with the partition merged) and the partition
LEF          abstracts of the top and the partition
Liberty      models of the partition and of the top, each corner written in a session of its own
netlists     final netlists of the top (the partition as a cell) and the partition, and one flat netlist
SPEF         one extraction of each level
SDC          ``func`` and ``shift`` constraints of both levels for each corner (``NAME.MODE.CORNER.sdc``)
manifest     each file with its size and sha256, the run, the commit and the routed databases it came from
===========  ===========================================================================

The platform has one set of extraction rules, so each level has one SPEF for
every corner. The platform has LEF abstracts only for the SRAMs, which the
top's GDS holds as empty cells. The top's slow and fast models rest on the
typical-only SRAM views and are estimates.

The hand-off SDC reads standing alone in a plain timer. The project's
constraints measure the mean clock arrival at the registers while they are
read, and the hand-off copies write those references out as figures, measured
on the routed databases named in their comments. They keep the clocks, the
30 ps setup and 8 ps hold uncertainty, the 5% derates and the SRAM derate of the
project's constraints. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs
carry 2.0 fF, which the die's own figures replace when the block is timed in
place. The clock trees are built, so clocks are propagated. The scan capture
cycle has no file of its own and is timed as the ``shift`` mode with
``scan_en`` at 0. The kit's clock-gate view passes no rising edge while its
test enable is held at 1, so a timer reading the ``shift`` copies with the
kit's libraries leaves the gated registers untimed. The scan output bounds,
set with ``-ignore_clock_latency``, read looser in the copies than in the
project's constraints by the reference arrival (280.1 ps in the partition and
573.0 ps at the top at SS, run ninth_pass).

The block can be timed on the die in two ways:

* hierarchically, with the top's netlist and SPEF and the partition's Liberty
  model of the same corner. The model's arcs include the partition's own clock
  latency, and it was written from the ``func`` constraints without a driving
  cell on the clock port, each corner in a session of its own.
* flat, with the top's netlist linked to the partition's netlist, the top's
  SPEF, and the partition's SPEF read under each instance ``u_chanN``. This is
  how ``scripts/flat_timing.tcl`` times the block.

The hierarchical reading leaves out the paths inside the partitions, which
the flat one times along with every path across their boundary.


Estimates
---------

The kit's SRAM views (``fakeram_256x128``, ``fakeram7_64x256``) are typical
only. They are used at every corner with a cell-delay derate of 0.90 early and
1.10 late, and the IR analysis takes their power from the assumed figures given
in Supply. The following figures rest on them and are estimates:

* the ``core_clk`` insertion range, skew and SRAM arrival in Core clock.
* every timing figure of a path that starts or ends at an SRAM pin, among them
  the flat hold figures at FF (run ninth_pass) and the partition's north port
  budgets, which are derived in the specification, section Partition port
  budgets.
* the top's static IR drop and its power estimate in Supply.
* any top-level Liberty model written from the routed top.
