Currant-CMP interface specification
===================================

The block has four interfaces on its top level: the peer link channels on the
south edge, the local span port and the AXI4 write port on the north edge, and
the register ring on the west edge. Budgets are input and output delays in the
``func`` mode, relative to the mean clock arrival at the registers, unless a
row says otherwise. Resets are asynchronous at their pins and are timed with
an input delay of 0 and a ``set_max_delay`` of one period of their destination
clock. Every output is driven from a flip-flop. In the ``shift`` mode every
functional pin is held by the tester and timed at 2.0 ns of the 10 ns
``core_clk`` period.


Top ports
---------

==============  ===  =====  ========  ============================================================
port            dir  width  clock     budget
==============  ===  =====  ========  ============================================================
core_clk        in   1      clock     north centre
core_rst_n      in   1      async     asserted asynchronously, at least 50 ns
ls_valid        in   1      core_clk  in 450 ps
ls_data         in   128    core_clk  in 450 ps
ls_ready        out  1      core_clk  out 450 ps
axi_awaddr      out  40     core_clk  out 500 ps
axi_awlen       out  8      core_clk  out 500 ps
axi_awsize      out  3      core_clk  out 500 ps
axi_awburst     out  2      core_clk  out 500 ps
axi_awvalid     out  1      core_clk  out 500 ps
axi_awready     in   1      core_clk  in 500 ps
axi_wdata       out  256    core_clk  out 500 ps
axi_wstrb       out  32     core_clk  out 500 ps
axi_wlast       out  1      core_clk  out 500 ps
axi_wvalid      out  1      core_clk  out 500 ps
axi_wready      in   1      core_clk  in 500 ps
axi_bresp       in   2      core_clk  in 500 ps
axi_bvalid      in   1      core_clk  in 500 ps
axi_bready      out  1      core_clk  out 500 ps
rx_clk_N        in   1      clock     forwarded clock of channel N (N = 0 to 7), below ``u_chanN``
rx_data_N       in   16     rx_clk_N  in 150 ps (min) to 350 ps (max) from the opposite edge, both edges, against the pin
rx_frame_N      in   1      rx_clk_N  as ``rx_data_N``
rx_rst_n_N      in   1      async     asserted asynchronously, at least 16 ``rx_clk_N`` cycles
rx_credit_N     out  1      core_clk  out 500 ps, to the die's link transmitter
ring_clk        in   1      clock     west pins
ring_rst_n      in   1      async     asserted asynchronously, at least 50 ns
ring_in_valid   in   1      ring_clk  in 4.0 ns
ring_in_data    in   8      ring_clk  in 4.0 ns
ring_out_valid  out  1      ring_clk  out 4.0 ns
ring_out_data   out  8      ring_clk  out 4.0 ns
test_mode       in   1      static    0 in ``func``, 1 in ``shift``
scan_en         in   1      static    0 in ``func``, 1 in ``shift``
scan_in         in   8      core_clk  in 500 ps, shift data in ``shift``
scan_out        out  8      core_clk  out 500 ps, shift data in ``shift``
==============  ===  =====  ========  ============================================================


Partition ports
---------------

The partition ``cmp_channel`` has the south ports of one channel without the
suffix, and its own north, west and east ports. Its ``core_rst_n`` and
``ring_rst_n`` are already synchronized at the top and are timed as ordinary
paths. The budgets of the partition ports are derived in the specification,
section Partition port budgets.

==============  ===  =====  ========  =====  ============================================================
port            dir  width  clock     edge   meaning
==============  ===  =====  ========  =====  ============================================================
rx_clk          in   1      clock     south  forwarded clock, at the centre of the lanes
rx_data         in   16     rx_clk    south  as ``rx_data_N``, both edges
rx_frame        in   1      rx_clk    south  as ``rx_data_N``, both edges
rx_rst_n        in   1      async     south  synchronized inside the partition
rx_credit       out  1      core_clk  south  one pulse per word read from the receive buffer
core_clk        in   1      clock     north  core clock
core_rst_n      in   1      core_clk  north  synchronized at the top
lb_rd_en        out  1      core_clk  north  registered
lb_rd_addr      out  8      core_clk  north  registered
lb_rd_data      in   128    core_clk  north  registered inside on the second edge after ``lb_rd_en`` is registered
lb_wr_ptr       in   9      core_clk  north  distributor's write pointer for this bank (8-bit address and wrap bit)
lb_rd_ptr       out  9      core_clk  north  next word to read, registered
mb_wr_next      out  1      core_clk  north  registered, 1 in the cycle before each cycle with ``mb_wr_en`` at 1
mb_wr_en        out  1      core_clk  north  registered
mb_wr_addr      out  6      core_clk  north  registered, the same in the ``mb_wr_next`` cycle and the ``mb_wr_en`` cycle
mb_wr_data      out  224    core_clk  north  registered, as ``mb_wr_addr``. Pixel i at ``[56*i +: 56]`` = ``{depth, color}``
mb_wr_limit     in   7      core_clk  north  write limit: words of the bank below it may be written (0 to 64)
tile_grant      in   1      core_clk  north  one-cycle pulse, the partition may merge one tile into its merged bank
tile_done       out  1      core_clk  north  one-cycle pulse, not before the cycle in which the write of the tile's last word is presented
tile_id         out  16     core_clk  north  ``{tile_y, tile_x}`` of the tile just done, valid with ``tile_done`` and held until the next
ring_clk        in   1      clock     west   ring clock
ring_rst_n      in   1      ring_clk  west   synchronized at the top
ring_in_valid   in   1      ring_clk  west   ring data
ring_in_data    in   8      ring_clk  west   ring data
ring_out_valid  out  1      ring_clk  east   registered
ring_out_data   out  8      ring_clk  east   registered
test_mode       in   1      static    west   selects ``core_clk`` for the rx and ring domains
scan_en         in   1      static    west   clock gate test enable, and scan shift enable after insertion
scan_in         in   4      core_clk  west   scan data
scan_out        out  4      core_clk  east   scan data
==============  ===  =====  ========  =====  ============================================================

The RTL declares ``scan_in`` unused and ties ``scan_out`` to 0. The chains are
stitched to them after placement.

A local bank holds a ring buffer of 256 words. It is empty when ``lb_rd_ptr``
equals ``lb_wr_ptr`` and full when they differ only in the wrap bit. A read
registered on edge k reaches the SRAM on edge k + 1, and the partition
registers ``lb_rd_data`` on edge k + 2.

The partition writes its merged bank only between ``tile_grant`` and
``tile_done``, each of words 0 to 63 exactly once, in increasing address
order, and word w only once w is below its own registered copy of
``mb_wr_limit``. A word that is not yet below the limit waits inside the
partition, which stops its merge pipeline meanwhile. Every write is announced
by ``mb_wr_next`` one cycle before its ``mb_wr_en``, and two writes are at
least two cycles apart. The top adds zero in bits 63:56 of each pixel.

A merged bank is shared by the partition's next tile and the tile that the
output writer drains from it. The writer counts the words of the drained tile
that have reached its read registers, from 0 when it takes the bank from the
drain queue to 64. ``mb_wr_limit`` is 64 while the bank does not drain. While
it drains, the limit is never above that count and may lag it, as the
specification sets in section Bank sharing. The tile scheduler grants the
partition its next tile two cycles after the writer takes the bank.


Link words
----------

Each ``rx_clk`` cycle carries one 32-bit word on a channel.

=================  ===============  ===============================================
edge               ``rx_data``      ``rx_frame``
=================  ===============  ===============================================
rising             word bits 15:0   1: the word is valid
following falling  word bits 31:16  1: the word is the first of a record (a header)
=================  ===============  ===============================================

Only valid words are written to the receive buffer and credited. The falling
edge ``rx_frame`` bit of a word that is not valid is ignored.

A record on the link is its header word, then:

* COVERED: for each set mask bit, in increasing x, a color word and then a
  depth word (depth in bits 23:0, bits 31:24 ignored).
* RUN and BOX: one color word and one depth word.
* TILE_HEADER and TILE_END: nothing.


Records
-------

Every tile of the frame is sent by each source, empty or not, as a TILE_HEADER,
its spans in order of first pixel without overlap, and a TILE_END. A span must
also start after the last set pixel of every earlier covered span and after the
first row of every earlier box, or it is an overlap (specification, section
Malformed input). The header word is 32 bits and has the same coding on the
link and in local words. Bits 31:28 give the type, and any other type value is
malformed.

===========  ====  ===================  ============================================================
record       type  bits 27:16           bits 15:0
===========  ====  ===================  ============================================================
TILE_HEADER  1     16: ``frame_first``  ``{tile_y[7:0], tile_x[7:0]}``
TILE_END     2     0                    0
COVERED      3     19:16: row           mask, bit x for column x
RUN          4     16: ``length[8]``    ``length[7:0]`` in 15:8, ``start`` in 7:0
BOX          5     0                    ``y1`` in 15:12, ``x1`` in 11:8, ``y0`` in 7:4, ``x0`` in 3:0
===========  ====  ===================  ============================================================

Bits not named in the table are 0, and the receiver ignores them without an
error. ``frame_first`` marks the first tile of a frame on each channel. The
raster back end sets it on tile 0 of a frame, and the span distributor sets it
on the first tile header that each channel receives in a frame and clears it
on every other. On the link the die's link controller sets it on the first
tile that it sends on each channel in a frame. A run covers pixels ``start`` to
``start + length - 1`` (length 1 to 256) and must end at or before pixel 255. A
box covers columns x0 to x1 of rows y0 to y1, with ``x0 <= x1`` and
``y0 <= y1``.

Local words
~~~~~~~~~~~

A local word of 128 bits has two 64-bit slots, slot 0 in bits 63:0 and slot 1
in bits 127:64. A pixel in a slot has its color in bits 31:0, its depth in
55:32 and zero in 63:56, which is ignored.

A header word has the header in slot 0 bits 31:0 (slot 0 bits 63:32 are
ignored). Slot 1 holds the span's pixel for RUN and BOX, the first covered
pixel (lowest x) for COVERED, and is ignored for TILE_HEADER and TILE_END. A
COVERED record with n set bits is followed by ``ceil((n - 1) / 2)`` pixel
words that carry pixels 2 to n in increasing x, slot 0 first. An unused slot 1
of the last word is ignored.

=====================  ================================
record                 words
=====================  ================================
TILE_HEADER, TILE_END  1
RUN, BOX               1
COVERED                ``1 + ceil((popcount - 1) / 2)``
unknown type           1
=====================  ================================


Local span port
---------------

``ls_valid``, ``ls_ready`` and ``ls_data`` form a valid and ready handshake. A
word is transferred on every cycle in which both ``ls_valid`` and ``ls_ready``
are 1, and ``ls_data`` must hold while ``ls_valid`` waits. ``ls_ready`` is
registered, and it is 0 while the target local bank is full.

Around a core reset, ``ls_ready`` is 0 as sampled from the 6th rising edge of
``core_clk`` after ``core_rst_n`` falls through the 5th after it rises. Local
words taken before the 6th edge after the fall are abandoned with the frame.

The raster back end sends the tiles of a frame in order, starting with a
TILE_HEADER that has ``frame_first`` set, and exactly ``FRAME_TILES`` tiles
per frame. Tile k of a frame goes to channel ``k mod 8``, so that channel's
peer must send the same tile in the same place of its own stream.


AXI4 write port
---------------

The block writes only. It has no ID signals, so every burst carries the same
ID and the responses return in burst order. The fabric ties the AW signals
that the port does not have to their AXI4 defaults.

Each tile row of 16 pixels is one burst:

=======  ============================================================
field    value
=======  ============================================================
awaddr   ``fb_base + (16*tile_y + row)*fb_pitch + 64*tile_x`` modulo 2^40, 40 bits, 64-byte aligned
awlen    1 (2 beats)
awsize   5 (32 bytes)
awburst  INCR
wstrb    all ones
beat 0   pixels x 0 to 7, pixel x at ``wdata[32*x +: 32]``
beat 1   pixels x 8 to 15, pixel x at ``wdata[32*(x-8) +: 32]``, ``wlast`` 1
=======  ============================================================

The color of each pixel is written as merged, premultiplied RGBA8. When two
tiles drain together their rows alternate (A row r, B row r, A row r + 1 and so
on). The rows of a tile are written in increasing order. The W beats follow the
order of their AW, and the W beats of a burst are presented only after its AW
handshake. At most 16 bursts are outstanding (AW sent, response not yet
received). The order of bursts across tiles is free.

A response other than OKAY is counted in ``AXI_ERRORS``, and the tile and
frame still complete.

``core_rst_n`` is the interface's ARESETn. The fabric's port is reset with it,
and writes in flight are lost. ``axi_awvalid`` and ``axi_wvalid`` are 0 from
the fall of ``core_rst_n``, which holds them low at the pins without a clock,
as sampled through the 5th rising edge of ``core_clk`` after it rises.
``axi_bready`` is 0 as sampled from the 6th rising edge of ``core_clk`` after
``core_rst_n`` falls through the 5th after it rises, and 1 from the 6th after
the rise.


Register ring
-------------

The ring carries 8-bit bytes with a valid bit on ``ring_clk``. It runs from
the west pins through ``top_regs`` (hop 0), then ``u_chan0`` to ``u_chan7``
(hops 1 to 8), and back out at the west pins. A packet is 6 bytes on 6
consecutive valid cycles.

====  ============================================================
byte  content
====  ============================================================
0     command: bit 7 write, bit 6 broadcast, bit 5 done, bit 4 error, bits 3:0 hop
1     register address
2..5  data, least significant byte first
====  ============================================================

A node stores the whole packet and then acts on it:

* a packet for this node (hop 0 and done clear) is performed on the node's
  registers through a request and acknowledge handshake into ``core_clk``. A
  read's data replaces bytes 2 to 5, and done is set.
* a broadcast packet is performed by every channel node, and each sets done.
  The top node passes it on.
* a packet with done set that is not a broadcast passes unchanged.
* any other packet has its hop decremented.

The node sets the error bit as the section Registers gives, and then sends
the packet on. A packet cut short (valid low before its sixth byte) is dropped
by the node.

The host sends one packet and waits for it to return at ``ring_out`` before it
sends the next. A node holds a packet for at most 40 ``ring_clk`` cycles, so a
packet returns within 360 cycles. A packet that returns with done clear
reached no node. A ring reset alone drops the packet in flight, so a register
write takes effect once or not at all.


Registers
---------

Each ring node holds 32-bit registers. The top node ``top_regs`` holds frame
control, status and the framebuffer settings. Every partition holds a channel
node ``chan_regs`` with the clear pixel and the channel's counters. A node is
addressed by the hop count in byte 0 of the packet:

======  =============  ==================================  ============
hop     node           instance                            offsets
======  =============  ==================================  ============
0       ``top_regs``   ``u_top_regs``                      0x00 to 0x20
N + 1   ``chan_regs``  ``u_chanN``, for N from 0 to 7      0x40 to 0x54
======  =============  ==================================  ============

Registers reset with ``core_rst_n`` only, and a ring reset leaves them as they
are. The offset is decoded on all 8 bits, so an offset that a node's table
does not list, including one that is not a multiple of 4, is unmapped at that
node. Bits that a table does not list read 0 and ignore writes.

======  ============================================================
access  meaning
======  ============================================================
RW      read and write
RO      read only
WO      write only, reads 0
WC      read, and any write clears the field whatever its data
======  ============================================================

A write to a register that has only RO fields (``ID``, ``STATUS``,
``TILES_WRITTEN`` and ``TILES_MERGED``) returns with the error bit and
changes nothing. Every other write to a listed offset is accepted without
error, unless the rules for a busy block below reject it.

Top node
~~~~~~~~

======  =================  =====  ===========  ======  ==========  ============================================================
offset  register           bits   field        access  reset       content
======  =================  =====  ===========  ======  ==========  ============================================================
0x00    ``ID``             31:0   ID           RO      0x0C3A0001  block identifier
0x04    ``CTRL``           0      START        WO      0           1 starts a frame when the block is idle, 0 has no effect
0x08    ``STATUS``         0      BUSY         RO      0           1 from the cycle in which ``START`` is accepted until the frame is done
0x08    ``STATUS``         1      DONE         RO      0           set when the frame is done, cleared when ``START`` is accepted
0x0C    ``FB_BASE_LO``     31:6   BASE_LO      RW      0           framebuffer base, bits 31:6
0x10    ``FB_BASE_HI``     7:0    BASE_HI      RW      0           framebuffer base, bits 39:32
0x14    ``FB_PITCH``       23:6   PITCH        RW      0           row pitch in bytes, bits 23:6
0x18    ``FRAME_TILES``    15:0   TILES        RW      0           tiles in the frame
0x1C    ``TILES_WRITTEN``  15:0   TILES        RO      0           tiles of the frame with the responses of all their bursts, cleared when ``START`` is accepted
0x20    ``AXI_ERRORS``     15:0   COUNT        WC      0           write responses other than OKAY, saturating at 0xFFFF
======  =================  =====  ===========  ======  ==========  ============================================================

The block is busy from the cycle in which ``START`` is accepted until the
frame is done. A write to ``FB_BASE_LO``, ``FB_BASE_HI``, ``FB_PITCH`` or
``FRAME_TILES`` while the block is busy is ignored and returns with the error
bit, and so is a ``CTRL`` write with bit 0 set. A ``CTRL`` write with bit 0
clear is accepted without effect, busy or not. ``AXI_ERRORS`` is cleared by a
write at any time.

The write response that completes a tile shows in ``TILES_WRITTEN``, and the
frame's last response in ``STATUS``, within 2 core cycles of the edge at which
it is taken.

Channel node
~~~~~~~~~~~~

The channel node of every partition holds the same registers. The counts in
``PEER_ERRORS``, ``LOCAL_ERRORS`` and ``LINK_STATUS`` are 8 bits wide and
saturate at 255.

======  =================  =====  ===========  ======  ==========  ============================================================
offset  register           bits   field        access  reset       content
======  =================  =====  ===========  ======  ==========  ============================================================
0x40    ``CLEAR_COLOR``    31:0   COLOR        RW      0           clear color, premultiplied RGBA8 as a pixel's color
0x44    ``CLEAR_DEPTH``    23:0   DEPTH        RW      0xFFFFFF    clear depth
0x48    ``PEER_ERRORS``    7:0    FORMAT       WC      0           format errors of the peer decoder
0x48    ``PEER_ERRORS``    15:8   ORDER        WC      0           order errors of the peer decoder
0x48    ``PEER_ERRORS``    23:16  OVERLAP      WC      0           overlap errors of the peer decoder
0x4C    ``LOCAL_ERRORS``   7:0    FORMAT       WC      0           format errors of the local decoder
0x4C    ``LOCAL_ERRORS``   15:8   ORDER        WC      0           order errors of the local decoder
0x4C    ``LOCAL_ERRORS``   23:16  OVERLAP      WC      0           overlap errors of the local decoder
0x50    ``LINK_STATUS``    7:0    MISMATCHES   WC      0           tiles whose peer tile id differed from the local one
0x50    ``LINK_STATUS``    8      PEER_ABSENT  RO      1           the channel merges without its peer (specification, section Aligner)
0x54    ``TILES_MERGED``   15:0   TILES        RO      0           tiles merged since core reset, modulo 65536
======  =================  =====  ===========  ======  ==========  ============================================================

``LINK_STATUS`` therefore reads 0x00000100 after reset. ``PEER_ABSENT`` is set
by core reset and by a link reset of the channel, and is cleared when the
first tile of a frame is paired with the peer's.

Accesses
~~~~~~~~

Every packet returns with the done bit set, except one whose hop count passes
the last node.

===================================================================  =====  ============================================================
access                                                               error  outcome
===================================================================  =====  ============================================================
read of a listed offset                                              0      bytes 2 to 5 carry the register
read of an unlisted offset                                           1      bytes 2 to 5 carry 0
accepted write                                                       0      RW fields take the data and WC fields clear. Bytes 2 to 5 return unchanged
write to a register with only RO fields, or to an unlisted offset    1      nothing is written
write rejected while the block is busy                               1      nothing is written, and the frame in flight is unaffected
broadcast write to ``CLEAR_COLOR`` or ``CLEAR_DEPTH``                0      written at all eight channel nodes. The top node passes the packet on unchanged
broadcast write to any other offset                                  1      nothing is written at any node
broadcast read                                                       1      nothing is read, and bytes 2 to 5 return unchanged
access to a node whose core domain is in reset                       1      nothing is written, and bytes 2 to 5 return unchanged
packet with hop 9 to 15                                              0      reaches no node and returns with done clear and its hop lowered by 9
===================================================================  =====  ============================================================

The error bit of a broadcast is set if any channel node sets it.

Side effects
~~~~~~~~~~~~

Reads have no side effects, and a write acts only on the fields written, with
one exception. A ``CTRL`` write with bit 0 set that is accepted starts a
frame. ``BUSY`` is set, ``DONE`` and ``TILES_WRITTEN`` are cleared, and the
frame takes its base, pitch and tile count from ``FB_BASE_LO``,
``FB_BASE_HI``, ``FB_PITCH`` and ``FRAME_TILES``. A frame of 0 tiles is done
at once, and ``STATUS`` then reads 0x2.


Concurrent requests
-------------------

====================================================  ============================================================
requests                                              outcome
====================================================  ============================================================
partition read and distributor write, one local bank  the read takes the port, and the write retries in a later cycle
partition write and writer read, one merged bank      the write takes the port. The writer sends no read to a bank in the cycle after its ``mb_wr_next``, and reads again a word that a write has replaced at the SRAM output before the writer took it. A word is written only after the writer has taken the old word of that address
two ``tile_done`` in one cycle                        both banks enter the drain queue, and their order is free
``CLEAR_*`` write during a frame                      applies to tiles granted after the write completes. A tile granted before it uses the old value in every pixel. Software writes it between frames
base, pitch or tile count write while busy            rejected with the error bit, and the latched frame is unaffected
``START`` while busy                                  rejected with the error bit
counter clear and counted event in one cycle          the event is counted after the clear
counter read and counted event in one cycle           the read returns the count before or after the event, and the order is free
peer and local pixel with equal depth                 the local pixel is nearer
bursts of different tiles                             order free. Rows of two tiles drained together alternate
rx word and rx or link reset                          the word is not written and not credited
ring access and core reset of the node                returned with the error bit, nothing written
====================================================  ============================================================
