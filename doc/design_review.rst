Currant-CMP design review
=========================

The plan was read against the requirements before design work, and each
finding was worked through a concrete case that fails. The fixes below are in
the specification. Serious findings are covered by a named testbench run or
script run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full receive buffer drained on 16 consecutive cycles made a 16 ns
       credit level timed to ``rx_clk``. A synchronizer passes one event per
       several cycles, so credits were lost and the channel stopped.
     - serious
     - ``rx_credit`` is a ``core_clk`` output with one pulse per word read,
       counted by the die's transmitter on ``core_clk``. Only valid words are
       stored, in 32 entries of 33 bits, and the credit count is 32.
     - credits, covered_link
   * - R2
     - With 5% derates a sink at 565 ps nominal reads 593 ps late and one at
       525 ps reads 499 ps early, which leaves almost nothing for the trunk.
       A partition 10 ps late then reads 604 ps.
     - serious
     - Nominal window 521 to 567 ps, centred at 544 ps. Partition spread
       25 ps, trunk to the partition pins within 7 ps of ``544 - Lp``, top
       sinks within 20 ps, trunk padding before the branches. The rx tree is
       built to 330 ps.
     - ``scripts/clock_insertion.tcl`` (run on the routed partition:
       41.8 ps spread, the plan's 25 ps missed; flat run waits for the routed
       top) and ``scripts/lane_skew.tcl``
   * - R3
     - Nine separate synchronizers released the core reset. One release
       landed a cycle late in ``u_chan3``, which dropped the grant that the
       top gave in its first cycle, and the frame never completed.
     - serious
     - One synchronizer per domain at the top, and the same number of
       flip-flops to the top logic and to every partition.
     - the structure given in the specification, section Resets, since the
       testbench cannot see inside the design, and ``scripts/reset_release.py``
       on the final netlists (run eighth_pass: the top and all eight
       partitions release after 2 register stages)
   * - R4
     - A core reset alone cleared the read pointer while the write pointer
       stayed at 4, so four words were decoded twice and four extra credits
       were returned. An rx reset alone moved a Gray pointer by two bits. A
       core reset during a ring handshake repeated a register write.
     - serious
     - Both ends of every crossing reset when either domain resets, each
       through its own synchronized copy. A core or rx reset is a link reset
       of the channel.
     - resets
   * - R5
     - A core reset after an AW and the first beat of a burst left the burst
       open in the fabric. The next beat completed it, and every later burst
       was one beat off.
     - serious
     - ``core_rst_n`` is the port's ARESETn, the fabric port is reset with
       it and writes in flight are lost. Valid outputs are low in reset.
     - resets
   * - R6
     - The packer's clock gate stayed closed through a synchronous reset, so
       its partial-word count survived and the next tile never filled word 63.
     - moderate
     - Every clock gate is forced open while its domain is in reset.
     - resets, four-state reset simulation
   * - R7
     - The outline of 56 x 112 um was sized from first synthesis. Scan
       flip-flops and routing growth would have put the routed partition at
       68 to 78%.
     - moderate
     - Outline from the scan-inserted area plus 15% growth, recomputed from
       the first placed partition before the top outline is fixed (see P1).
     - utilization check of ``scripts/check_floorplan.py``
   * - R8
     - A peer run 0 to 15 against a local box row 4 to 11. Taking the shorter
       run and decrementing both merged local pixels 4 to 7 onto peer pixels
       0 to 3.
     - serious
     - A pixel cursor that steps to the nearest boundary of either head, and
       two visible entries per queue.
     - review
   * - R9
     - Every segment lay inside one run of each source, so covered spans
       merged one pixel per cycle and the extra merge lanes had no work.
     - serious
     - Queue entries are runs or groups of up to ``MERGE_WIDTH`` covered
       pixels with their own values, and each lane selects by offset.
     - covered_local
   * - R10
     - Boxes (0,0)-(7,15) and (8,0)-(15,15) are legal, but the second starts
       inside the first one's index range and was reported as disorder.
     - moderate
     - A table of open boxes per decoder, each box in the entry of its x0,
       that emits box rows in pixel order.
     - review, malformed
   * - R11
     - The clear pixel was held only in the top registers, while the
       partitions insert it.
     - moderate
     - Every channel holds the clear pixel, set by one broadcast ring write.
     - registers

The throughput goal holds only while a tile's local records fit in its
32-cycle drain slot, so the workload run keeps local tiles to 30 records.


Second reading
--------------

A second reading of the revised plan found six further cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Five boxes, each 3 wide and 16 high, at x 0 to 14 are legal, but a
       table of four open boxes dropped the fifth and lost its pixels.
     - serious
     - 16 entries. This is the true maximum, because the boxes open at one
       time cover distinct columns of one row.
     - review
   * - S2
     - Nothing separated one frame from the next, so tiles of a new frame
       could be granted and written to the old framebuffer.
     - serious
     - ``CTRL.START`` begins a frame, no grant is given outside a started
       frame, base, pitch and tile count are locked while busy, and the
       clear pixel is broadcast before ``START``.
     - two_frames
   * - S3
     - After an rx reset the peer and local tiles stayed out of step, and the
       channel hung.
     - serious
     - The peer decoder and queue are flushed, and the channel is
       peer-absent until a frame-first tile is at the head on both sides. The
       link controller restarts the peer at a frame's first tile.
     - resets
   * - S4
     - A clock gate blocked the reset that a crossing register receives as a
       synchronized copy from the other domain.
     - serious
     - Clock gates are forced open on any reset of their registers,
       synchronized copies included.
     - resets, with the reader stalled
   * - S5
     - Frame done could be reported before the framebuffer was written.
     - serious
     - Frame done waits for every write response of the frame.
     - workload and two_frames, which check memory at ``DONE``
   * - S6
     - Hold on the crossings is never checked for the scan capture cycle,
       where every domain runs on ``core_clk``.
     - moderate
     - Timed: ``scripts/flat_timing.tcl`` times the capture cycle as the
       shift mode with ``scan_en`` held at 0. The crossings meet hold,
       +58.6 ps at SS and +2.4 ps at FF (run eighth_pass), with no delay
       cells. In run ninth_pass the capture cycle meets hold everywhere,
       +11.1 ps at SS and +1.5 ps at FF.
     - ``make flat-timing``, mode capture


First placement
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The planned 62 x 124 um outline held the partition at ``MERGE_WIDTH``
       4 at 92% placed utilization (run cmp_channel_place).
     - serious
     - ``MERGE_WIDTH`` 2 and an outline derived from that partition's
       synthesized area, 70.632 x 139.05 um, with the top die at
       668.25 x 295.11 um.
     - ``scripts/check_floorplan.py``, runs cmp_channel_place and
       currant_cmp_place
   * - P2
     - With one merged bank per partition the next tile cannot merge while
       the bank drains, which takes 76 cycles from ``tile_done`` to the next
       ``tile_grant`` (64 reads and 12 cycles in the scheduler and writer).
       The peer decoder stops for all but about 12 of them, once the peer
       queue and the expander are full. The link cannot make up the time,
       because it runs at one word per cycle and its 32 credits are sized to
       the round trip, so every stalled decoder cycle is a lost link cycle.
       When all eight channels finish a tile together, the writer's two
       banks per 64 cycles hold the later pairs another 64, 128 or 192
       cycles. In the covered_link case channels 1 and 3 to 7 reach 0.407 to
       0.430 pixel per cycle against a link bound of 0.483, below the 90%
       that the testbench asks.
     - moderate
     - The partition is granted its next tile two cycles after the writer
       takes its bank from the drain queue, and merges behind the drain. The
       writer drives a write limit to each partition, the count of the
       drained tile's words in its read registers, and the packer writes a
       word only below it. Each write is announced a cycle ahead, and the
       writer sends no read to that bank in the next cycle and reads again a
       word that the write replaced at the SRAM output. The limit follows the
       count one word every 8 cycles and holds while the writer is busy most
       of the time, so that writes do not slow the drain when the writer
       bounds the block.
     - covered_link (slowest channel 0.440 pixel per cycle), workload
       (7.91 drained pixels per cycle), with the simulation assertions that a
       read and a write never meet on a merged bank and that the writer takes
       a bank only after its previous tile is released


First full pass
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A box record reached the aligner only when the next record or the tile
       end arrived, because the expander opened a table entry and emitted the
       box's first row only ahead of a later span. After a link idle a box's
       first pixel came 29 to 73 core cycles after its capture, against the
       12 cycles to which the peer's credits are sized.
     - serious
     - The expander emits a box's first row when the box arrives, after any
       pending rows of other boxes that start below it. Later rows still wait
       for the next span's first pixel, since a later span may start before
       them.
     - ``scripts/latency_probe.py``
   * - F2
     - At the top, each partition's chain 0 ended on a rising-edge flip-flop
       and the next partition's began on a falling-edge one, so the capture
       flip-flops were joined to rising-edge ones across every channel. In
       shift mode every tree hangs off the ``core_clk`` pin with its own
       latency, so each hop from the ``rx_clk`` or ``ring_clk`` tree into the
       ``core_clk`` tree had a hold miss of up to the difference of the
       latencies.
     - moderate
     - Chain 0 holds the falling-edge capture flip-flops alone. A lockup latch
       follows the last flip-flop of each tree in a chain and ends every
       chain.
     - ``scripts/scan_shift.py``, shift-mode hold in sign-off
   * - F3
     - The tree builder balanced gated branches against free ones coarsely:
       the partition's ``core_clk`` sinks spread from 239 to 305 ps at SS,
       which leaves no trunk latency for which the latest partition sink is
       under 595 ps and the earliest over 495 ps with the derates.
     - serious
     - After the tree, each clock net whose registers arrive early gets a
       buffer in front of them, in up to three passes, which took the spread
       to 279 .. 322 ps on the same tree. The plan's 25 ps is not reached.
     - ``scripts/clock_insertion.tcl``


Overlapped drain
----------------

The change that closed P2 was reviewed in the same way, by working cases
through the new bank sharing rule cycle by cycle. Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At ``MERGE_WIDTH`` 3 a long run gives segments 0 to 2, 3 to 5 and 6
       to 8, so words 0 and 1 complete in consecutive cycles, and the packer
       replaces word 0's address and data while its write is still
       announced. Word 0 is never written. The elaboration check allowed
       widths up to 3.
     - serious at width 3; the design is built at 2
     - Elaboration stops for any width other than 2, and the specification
       says so.
     - workload at width 3 in a scratch build (26 errors), and the check
       itself
   * - D2
     - ``mb_wr_next`` had a 300 ps output budget, while from ``u_chan0`` the
       writer's hold flip-flop is about 440 um away on the placed top and
       the path ends in an AND and an 8-input OR.
     - moderate
     - The budget is 600 ps, like the bank requests, and flat timing across
       the hierarchy judges the path.
     - ``scripts/flat_timing.tcl``

The cases that came through without a fault at ``MERGE_WIDTH`` 2 were an AXI
stall at each point of a drain, the limit, an announcement and a re-read in
one cycle, both banks of a pair written in one cycle, a tile's last word
written as its bank is released, a core reset at each step, and a frame's
last tile followed by the next frame's first grant. Each of the writer's three
assertions fired once on a scratch copy broken to violate it.

Clock closure
-------------

The clock trees were read again against the plan's insertion window once both
levels had passed sign-off (runs eighth_pass and ninth_pass), with the flat
figures of ``scripts/clock_insertion.tcl`` as the failing cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The partition's registers spread 45.3 ps nominal once routed, against
       the plan's 25 ps (run sixth_pass). The stock tree builder put free and
       gated registers at different depths, and the leaf balancing step that
       followed (F3) was sized on the placement estimate.
     - serious
     - Both levels build their register trees by script: a root, an H-tree,
       one gate or a plain buffer in its place, a drive buffer and leaves of
       at most 16 registers within 30 um, sized toward one aim.
     - ``scripts/clock_insertion.tcl``, partition and flat
   * - K2
     - The SRAM clock pins and the partition pins came about 55 ps earlier
       once routed than the tree stage had aimed them, because the flow
       estimated every clock wire as M5 while the long trunk and column nets
       are routed on M6 at double spacing. In the flat figure the SRAMs read
       467 to 488 ps nominal against 544 (run ninth_pass).
     - serious
     - The tree stage estimates horizontal clock wires with the routed
       trunk's 13.2 ohm/um and 0.129 fF/um, and vertical ones as M5.
     - ``scripts/clock_insertion.tcl``, the trunk's share and the SRAMs'
       544 +- 20 ps
   * - K3
     - The SRAMs were aimed at the register tree through the mean of the
       column taps, which also held the flops hung a buffer after them, so the
       SRAMs sat 20 ps before the tree at the tree stage (run ninth_pass).
     - moderate
     - The SRAMs alone are aimed at the register tree.
     - ``scripts/clock_insertion.tcl``
   * - K4
     - With the core tree built by script, the tree builder was given the rx
       and ring nets by name and did not descend into the rx clock gates, so
       33 receive buffer registers hung on a gate alone and read 358 ps of
       slew at SS.
     - serious
     - Each gate's output in the rx and ring domains is given to the builder
       as a net of its own.
     - sign-off slew check of the partition
