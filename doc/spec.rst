Currant-CMP specification
=========================

Currant-CMP is the sort-last tile compositor of one die of a two-die rendering
processor. Each die owns half of the 16x16 tiles of the screen. For every tile
that its die owns, the block takes local coded spans from the raster back end
and peer coded spans from one channel of an eight-channel die-to-die link. It
expands both to pixels, matches them by pixel index, keeps the nearer pixel,
blends it over the farther one and writes the finished color tile to the die
fabric over AXI4.

The block is built in the ASAP7 PDK for 1.0 GHz and is timed at SS (0.63 V,
100 C) with 5% OCV, with hold also checked at FF. Figures that rest on the
typical-only SRAM views are marked as estimates. Figures marked as planned are
replaced by the measured value from the run named with them, and the
derivation is repeated with that value.

The ports, record coding, ring packets and registers are specified in the
interface specification. What the die must provide is given in the
integration notes.

RTL status
----------

The RTL was frozen at commit ``ba35348``, the writer's registered bank
selection, and has changed for seven defects seen at the ports since. Each
change has a run of the bench that fails without it:

* the channel takes its clear pixel once per tile, at ``tile_grant``
  (Pixels and merge rule).
* ``rx_rst_n`` holds the link reset through its own ``core_clk``
  synchronizer, and the read side waits for the write side's cleared flag, so
  a stopped ``rx_clk`` cannot release stale words or credits (Resets).
* the aligner matches the peer's restart to the local frame by frame counts,
  so a link reset before a frame-first tile is paired neither hangs the frame
  nor pairs tiles of two frames (Aligner).
* the span distributor counts local tiles by their headers, so a stray or
  missing tile end moves no later tile to another channel (Top units).
* ``STATUS`` reads ``BUSY`` and ``DONE`` from the scheduler's flip-flops,
  which change on one edge (interface specification, section Registers).
* during a link reset the aligner forms its peer-due flag from the restart
  state that the flush leaves, so a frame-first local tile that waits for its
  peer keeps waiting through the reset (Aligner).
* ``core_rst_n`` holds ``axi_awvalid`` and ``axi_wvalid`` low at the pins, as
  AMBA AXI, section Reset, requires of a master (interface specification,
  section AXI4 write port).

A later RTL change needs a reason from a report, a review or a failing test.


Levels
------

=========  ===========  ==================  ============================================================
level      module       instances           contains
=========  ===========  ==================  ============================================================
top        currant_cmp  1                   tile scheduler, span distributor, output writer, top register node, bank port muxes, 16 SRAMs, 8 partitions
partition  cmp_channel  u_chan0 .. u_chan7  peer receive, elastic buffer, peer and local span decoders, aligner, merge array, bank packer, channel register node
=========  ===========  ==================  ============================================================

The partition is hardened once and placed eight times, all in orientation R0,
so the lane matching done inside it holds in all eight copies. The partition and bank
instances are written out one by one, without a generate loop, so netlist names
carry no escapes.

The sizing parameter ``MERGE_WIDTH`` is the number of pixels merged per cycle
in a partition. It is set to 2, the lowest accepted width and the only one at
which the bank packer elaborates. The packer's announced writes (see Bank
sharing) need words that complete at least two cycles apart, which holds only
at 2, so elaboration stops at any other value. Every other unit works at every
value from 2 to 6. The merge width trial synthesized the partition at each
width on an earlier RTL, whose packer still elaborated at every width (run
merge_width_trial):

===============  ======  ======  ======  ======  ======
``MERGE_WIDTH``  2       3       4       5       6
===============  ======  ======  ======  ======  ======
partition cells  27,646  34,015  41,316  47,950  55,057
===============  ======  ======  ======  ======  ======

Planned size
~~~~~~~~~~~~

The plan estimated about 24,000 cells for the partition and 14,000 for the
top. The committed RTL synthesizes to 29,416 cells in the partition and
18,870 in the top (run seventeenth_pass), so the planned size is corrected to
these counts. The estimate left out that the
open-box tables of both decoders, the run queues and the 32-entry receive
buffer are built from flip-flops, 8,213 of them in the partition, and that the
top's output writer registers the read data of all eight merged banks. A
smaller merge width is not accepted, so the partition cannot be brought
nearer the estimate without dropping function. Cell counts exclude fill, tap
cells, the 16 SRAMs and the eight partitions.

The package ``cmp_pkg`` holds the constants and types that units have in
common: ``MERGE_WIDTH`` (2), ``BOX_ENTRIES`` (16), ``RUN_QUEUE_DEPTH`` (4),
``FRAME_LEAD`` (8) and ``FRAME_BITS`` (4) of the peer frame count, the pixel
type ``pixel_t``, the record type codes and the run-queue entry
``run_entry_t``.


Pixels and merge rule
---------------------

A pixel is 56 bits, a premultiplied RGBA8 color in bits 31:0 (R in 7:0, G in
15:8, B in 23:16, A in 31:24) and a 24-bit depth in bits 55:32. A smaller depth
is nearer. The index of pixel (x, y) within a tile is ``16*y + x``.

For every pixel, each source either covers it with a value or does not. The
merged pixel is:

* both covered: the nearer pixel is the one with the smaller depth, and on
  equal depth the local pixel is nearer. Each color byte k (R, G, B and A
  alike) becomes ``c_k = min(255, near_k + round(far_k * (255 - near_A) / 255))``,
  and the depth is the near depth.
* one covered: that pixel, unchanged.
* neither covered: the clear pixel of the channel (``CLEAR_COLOR``,
  ``CLEAR_DEPTH``), as the channel copies it at the tile's ``tile_grant``.

The division rounds to nearest. A tie cannot occur because 255 is odd. For
``0 <= x <= 65025`` the hardware computes ``round(x / 255)`` as
``t = x + 128``, then ``(t + (t >> 8)) >> 8``, which is exact over that range.
The limit at 255 only acts on colors that are not validly premultiplied (a
byte above its alpha).


Span decoding
-------------

Both sources send every tile of the frame, empty or not, as a tile header, its
spans in order of first pixel without overlap, and a tile end. A span is
covered (a row and a 16-bit mask with one value per set bit), run-length (start
and length with one value) or bounding box (x0, y0, x1, y1 with one value). The
record coding is given in the interface specification, section Records.

Each decoder has a word parser and a span expander (``span_expander``, one
module used by both). The parser turns records into span items: run, group of
covered pixels, box, tile header (coordinates and ``frame_first``) and tile
end. The expander turns them into run-queue entries in increasing pixel order:

* a run becomes one run entry.
* a covered mask becomes group entries of 1 to ``MERGE_WIDTH`` consecutive
  covered pixels, each pixel with its own value. The local decoder splits each
  run of set bits into groups of ``MERGE_WIDTH`` from its lowest pixel. The
  peer decoder forms the same groups but may hand a group over as smaller
  entries, which it keeps or drops together. A group dropped for overlap is
  dropped whole, with any of its pixels that overlap nothing, so the merged
  pixels depend on the groups and not on the peer's entries.
* a box is expanded row by row, one run entry for columns x0 to x1 of each row
  y0 to y1, every row carrying the box's value.

A box's first row starts at the box's first pixel, which no later span of the
tile can precede, so it is emitted as soon as the box is decoded, as a run
would be. The later rows interleave with spans that follow the box, so each
expander keeps a table of open boxes with ``BOX_ENTRIES`` = 16 entries. A box
of two or more rows holds the entry of its x0 from the emission of its first
row until its last row is emitted. Before each run-queue entry with first pixel
s is emitted, every pending box row that starts below s is emitted, in pixel
order. The rule applies to every group of a covered span and to the first row
of a box, so a box row that lies in a hole of a covered mask is emitted between
that span's groups. At the tile end every pending box row is emitted, then the
``last`` entry. The pending rows of a tile lie within 16 consecutive pixels and
never share an x0, so 16 entries always suffice, and a new box whose x0 entry
is busy always overlaps a row of an earlier box.

Run-queue entry (``run_entry_t``, most significant field first):

======  ====================  ============================================================
field   width                 meaning
======  ====================  ============================================================
last    1                     tile end marker, with ``{stop, start}`` holding ``{tile_y, tile_x}``
first   1                     the entry belongs to the first tile of a frame
group   1                     1 for a group (``values[i]`` is pixel ``start + i``), 0 for a run of ``values[0]``
start   8                     first pixel index
stop    8                     last pixel index, inclusive
values  56 x ``MERGE_WIDTH``  pixel values
======  ====================  ============================================================

A group entry holds 1 to ``MERGE_WIDTH`` consecutive covered pixels
(``stop - start + 1`` of them). A run entry gives one value to every pixel from
start to stop. The entries of one tile are in increasing pixel order, never
overlap, and end with exactly one ``last`` entry.

Malformed input
~~~~~~~~~~~~~~~

Every case below pulses one error counter of the decoder concerned
(``PEER_ERRORS`` or ``LOCAL_ERRORS`` in the interface specification, section
Registers). The rest of the tile is decoded normally.

===========================================================================================================  ========  ============================================================
case                                                                                                         counter   outcome
===========================================================================================================  ========  ============================================================
unknown record type                                                                                          format    peer: words dropped up to the next record-start word. Local: that one word dropped
record-start flag on a word where a pixel word was due (peer)                                                format    COVERED: the pixels whose depth word has arrived are kept and the rest dropped. RUN and BOX: dropped whole. The new word starts a record
word without the record-start flag where no record expects one (peer)                                        format    dropped, one error for each run of such words
COVERED with mask 0                                                                                          format    span dropped, its words consumed
RUN with length 0 or ending past pixel 255                                                                   format    span dropped, its words consumed
BOX with x0 > x1 or y0 > y1                                                                                  format    span dropped, its words consumed
span or tile end outside a tile (before the first tile header, or between a tile end and the next header)    format    dropped
tile header inside a tile                                                                                    format    pending box rows and a ``last`` entry close the open tile, then the new tile starts
span whose first pixel is below the previous span's first pixel                                              order     span dropped whole
run, group or box row starting at or below the last pixel emitted                                            overlap   that run or group dropped whole. A box is closed, so this row and its later rows are dropped
new box whose x0 entry is busy                                                                               overlap   box dropped whole
===========================================================================================================  ========  ============================================================

A record cut short counts one format error. The previous span is the last
earlier span of the tile that passed the format checks and was not dropped for
order, so a span dropped for overlap counts. A COVERED record cut short counts
only once one of its pixels has arrived. A span that starts between the
first and the last set pixel of an earlier covered span is an overlap, because
its pixels would come after pixels already emitted. For the same reason a span
that starts within the first row of an earlier box, at the box's first pixel
included, is an overlap and the box is kept, because that row is emitted when
the box is decoded. Header bits that the coding gives as zero are ignored and
raise no error. While the peer decoder waits for a frame-first tile header
after a core or link reset, it drops words without counting them.

On the local port the distributor keeps tile k of a frame in channel
``k mod 8`` in each of these cases. A span or tile end outside a tile reaches
the channel of the last tile header, or channel 0 after a core reset, and is
counted and dropped there. A tile header that comes while a tile is open
(a missing tile end) makes the distributor close the open tile in its own
channel with a TILE_END and count one format error there, and the header
starts the next tile in the next channel. The frame then completes, except
when the missing end is that of the frame's last tile, which
closes only at the next frame's first tile header.


Partition units
---------------

In data-flow order, the partition contains:

=============  ======  ============================================================
unit           clock   function
=============  ======  ============================================================
rx_capture     rx_clk  captures the 17 lanes on both edges in a placed row at the south pins and assembles words
rx_fifo        both    elastic buffer of 32 entries of 33 bits (word and record start), 6-bit Gray pointers
peer_decoder   core    link records to run-queue entries
local_reader   core    reads the local bank as a ring buffer and prefetches for the 2-cycle read
local_decoder  core    local records to run-queue entries
run_queue      core    two of them, peer and local, ``RUN_QUEUE_DEPTH`` = 4 entries each
aligner        core    pixel cursor over the two queue heads, one segment of up to ``MERGE_WIDTH`` pixels per cycle
merge_array    core    ``MERGE_WIDTH`` lanes of depth test and blend, fixed latency of 3 cycles
bank_packer    core    packs pixels into 4-pixel words and writes the merged bank
chan_regs      both    ring node (ring_clk) and channel registers (core_clk), error counters, clear pixel
=============  ======  ============================================================

Unit interfaces
~~~~~~~~~~~~~~~

All signals are on ``core_clk`` unless the unit says otherwise.

=============  ============================================================
unit           interface
=============  ============================================================
rx_capture     rx_clk domain. To the write side of the buffer, one cycle per valid word: ``word_valid``, ``word_data[31:0]``, ``word_first``
rx_fifo        read side ``out_valid``, ``out_data[31:0]``, ``out_first``, ``out_ready`` (pop). ``rx_credit`` is registered, one pulse per pop. ``link_reset`` to the core side (see Resets)
peer_decoder   reads ``rx_fifo``, writes the peer queue (``push``, ``entry``, ``space`` = room for one more). Error pulses ``err_format``, ``err_order``, ``err_overlap``, and ``err_overflow``, which is tied 0
local_reader   drives ``lb_rd_en``, ``lb_rd_addr``, ``lb_rd_ptr`` and registers ``lb_rd_data``. Out ``word_valid``, ``word_data[127:0]``, in ``word_ready``
local_decoder  as the peer decoder, from 128-bit words, into the local queue
run_queue      ``push``, ``pop`` (one per cycle), ``flush``, ``space``. Shows ``head0`` and ``head1`` with ``head0_valid`` and ``head1_valid``, so a pop is a select
aligner        to the merge array: ``seg_valid``, ``seg_start[7:0]``, ``seg_count`` (1 to ``MERGE_WIDTH``), per lane ``peer_valid[i]``, ``peer_pixel[i]``, ``local_valid[i]``, ``local_pixel[i]``, and ``seg_tile_end`` with ``seg_tile_id[15:0]``. Inputs ``out_ready`` and ``tile_grant``. Out ``err_mismatch`` and ``peer_absent``
merge_array    passes start, count, tile end and tile id along. Each stage is enabled by the packer's ready
bank_packer    drives ``mb_wr_next`` and ``mb_wr_*``, takes ``mb_wr_limit``, pulses ``tile_done`` with ``tile_id``. ``ready`` to the merge pipeline
chan_regs      ring ports on ``ring_clk``. Out ``clear_pixel``. Counts the decoders' error pulses and ``err_mismatch``
=============  ============================================================

The local reader sends a read when ``lb_rd_ptr`` differs from ``lb_wr_ptr`` and
the local decoder has room, with a prefetch buffer sized for the 2-cycle read
latency. ``lb_rd_ptr`` advances when the read is sent. After a flush the peer
decoder drops words up to a tile header with ``frame_first`` set and restarts
there.

Aligner
~~~~~~~

The aligner's advance decision closes in one cycle, because the next cycle's
queue heads depend on it. Its state is the cursor ``c`` (0 to 256),
``may_merge`` and ``peer_absent``. ``may_merge`` is set by ``tile_grant`` and
cleared when the aligner emits ``seg_tile_end``.

A head counts as ended if its entry is a ``last`` entry, or, for the peer head
only, while ``peer_absent`` is set. The aligner acts only while ``may_merge``
is set, local ``head0`` is valid, and the peer is absent or peer ``head0`` is
valid. In every such cycle:

1. For each head h that has not ended, the boundary ``b_h`` is ``h.start`` if
   ``h.start > c``, else ``h.stop + 1``.
2. The segment ends at ``n = min(c + MERGE_WIDTH, b_peer, b_local, 256)`` and
   holds pixels ``c`` to ``n - 1``, lane i taking pixel ``c + i``.
3. A source covers lane i if its head has not ended and
   ``h.start <= c + i <= h.stop``. Its value is ``h.values[c + i - h.start]``
   for a group and ``h.values[0]`` for a run.
4. A head with ``h.stop + 1 == n`` pops, and ``c`` becomes ``n``.

When ``c`` is 256 and both heads have ended, the aligner emits
``seg_tile_end`` with the tile id of the local ``last`` entry and pops both
``last`` entries, the peer's only while the peer is present. With the peer
present it compares the two tile ids and pulses ``err_mismatch`` when they
differ. Then ``c`` returns to 0 and ``may_merge`` is cleared.

``peer_absent`` is set by ``link_reset``, which flushes the peer queue at the
same time, and after a core reset. It is cleared only at a tile boundary
(``c`` = 0, with or without ``may_merge``), where the two streams are matched
by frame number. The aligner counts the local frame-first tiles that it has
finished (L). The peer decoder counts the frame-first TILE_HEADER words that
it reads from the receive buffer (H), in the cycle of their credit and whether
or not a flush then drops them. Both counts start at 0 after a core reset, and
a link reset leaves them. At the first frame-first header after a flush the
decoder records H as the restart frame R. A flush clears the restart, and the
aligner takes it as cleared from the first cycle of the link reset.

When local ``head0`` is valid with ``first`` = 1 at ``c`` = 0 while
``peer_absent`` is set, the peer's tile of that frame is due if the decoder
has restarted and R = L, or has not restarted and H = L. While it is due, the
aligner waits until peer ``head0`` is valid, which is then that frame's
first tile, because after a flush the decoder pushes only from a frame-first
tile on. ``peer_absent`` clears and the two tiles are paired. Otherwise the
peer's header of that frame was credited before the link reset and lost, so
every tile of the local frame is merged without the peer, and the peer entries
of a later frame stay in the peer queue until their local frame comes. A
frame-first local tile is therefore merged without the peer only when its
peer tile can no longer come.

H exceeds L by at most 8 (``FRAME_LEAD``) without link resets, one frame for
each place that can hold a header ahead of the aligner: the peer queue's 4
entries, the expander's output, head and skid registers and the decoder's item
register. Each link reset can lose up to 8 credited headers, so the decoder
reads no word while H - L is 8. The counts are 4 bits wide and never wrap,
and an assertion checks the lead. A head with ``stop < c`` cannot occur,
because the decoders guarantee order, and an assertion checks it.

Merge array and bank packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge array applies the merge rule in ``MERGE_WIDTH`` lanes with a fixed
latency of 3 cycles. The packer places pixel p in slot ``p % 4`` of word
``p / 4`` and writes a word once its four pixels are present and its address
is below the write limit, which it registers from ``mb_wr_limit``. Words 0 to
63 of a tile are each written exactly once, in increasing address order, and
only between ``tile_grant`` and ``tile_done``. A segment that completes a word
at or above the limit waits with ``ready`` at 0, which stops the merge array
and the aligner, and only a segment that is taken changes the packer's state.

The packer registers a write on ``mb_wr_next`` and presents it on ``mb_wr_en``
in the next cycle, from the same address and data registers. They hold for
both cycles because a word completes at most every other segment while a
segment has at most two pixels. At three, segments 3 to 5 and 6 to 8 complete
words 0 and 1 in consecutive cycles, so elaboration stops for ``MERGE_WIDTH``
above 2. ``tile_done`` is pulsed no earlier than the cycle in which the write
of word 63 is presented.

A merged-bank word holds pixels ``4w`` to ``4w + 3``, pixel i in bits
``64*i +: 64`` with color in 31:0, depth in 55:32 and zero in 63:56. One
64x256 bank holds exactly one tile. The partition writes the 224 color and
depth bits, and the top adds the zero bits.


Top units
---------

================  ============================================================
unit              function
================  ============================================================
span_distributor  takes ``ls_*`` words, finds tile headers from record lengths, writes tile k of the frame into local bank ``k mod 8``
tile_scheduler    bank state per channel (free, merging, full, draining), grants, drain queue, frame count and status
output_writer     drains full merged banks to AXI4, two at once
top_regs          ring node at hop 0 and the top registers
bank port muxes   one per bank, in ``currant_cmp``
cmp_local_bank    wrapper of ``fakeram_256x128``, instances ``u_lbank0`` .. ``u_lbank7``
cmp_merged_bank   wrapper of ``fakeram7_64x256``, instances ``u_mbank0`` .. ``u_mbank7``
================  ============================================================

The distributor registers ``ls_ready`` and has a skid buffer. It writes each
local bank as a ring buffer at its write pointer (``lb_wr_ptr``, 8-bit address
and wrap bit). It counts tiles by their headers. A tile header goes to the
channel after that of the previous tile header, or to channel 0 when it has
``frame_first`` or is the first after a core reset. Every other word goes to
the channel of the last tile header. When a tile header arrives while a tile
is open, the distributor first writes two TILE_END words into the open tile's
bank, in two cycles in which it takes no word. The first closes the tile, and
the local decoder counts the second, which lies outside a tile, as one format
error. The raster back end marks only tile 0
of a frame, so the distributor sets ``frame_first`` on the first tile header
that each channel receives in a frame (tiles 0 to 7 in banks 0 to 7) and
clears it on every other tile header. It stalls while the target bank is full
(write pointer minus read pointer equals 256), for an inserted TILE_END as for
any word, and retries a write in a cycle when the partition's read takes the
bank port.

The scheduler starts a frame on ``CTRL.START`` when idle and latches
``FB_BASE``, ``FB_PITCH`` and ``FRAME_TILES`` then. Channel c is granted tiles
c, c + 8, c + 16 and so on below ``FRAME_TILES``, one grant at a time.
``tile_done`` makes the bank full and enters it in the drain queue in
completion order with its tile id. The next grant follows two cycles after the
writer takes the bank from the queue, while the bank still drains (see Bank
sharing). The scheduler registers the tile id of the queue's next head, so the
writer takes it from a register.

The writer drains the first two full banks of the queue together, one word of
each per cycle, or one bank when only one is full. The read data of each
merged bank is registered once near the bank, 128 color bits per bank, before
the writer's selection. Each tile row of 16 pixels is one 2-beat burst, and the
rows of the two tiles alternate. The address of row r of tile (tx, ty) is
``fb_base + (16*ty + r)*fb_pitch + 64*tx``. Burst coding is given in the
interface specification, section AXI4 write port.

Bank sharing
~~~~~~~~~~~~

A merged bank holds the tile that the writer drains and the partition's next
tile, which is written behind the drain. For each bank the writer counts the
words of the drained tile that have reached its read registers, from 0 when it
takes the bank from the queue up to 64, and drives the bank's ``mb_wr_limit``
from a register. The limit is 64 when the bank does not drain. While the bank
drains, the limit follows the count, at most one word every 8 cycles, and
holds while the writer's load is high. The load is a counter that rises by one
in each cycle with a tile pair being read and falls by 3 in each other cycle,
between 0 and 511, and it is high from 384. A partition write into a draining
bank takes a cycle from the writer, which is what bounds the block when the
load stays high, while a link-bound partition needs the overlap and writes
less than one word every 8 cycles. The policy sets only how soon the partition
may write, and correctness does not depend on it.

The partition writes a word only below its registered copy of the limit, so a
new word never replaces an old word that the writer still needs. The limit
reaches 64 in the cycle in which the writer registers the last word, and the
partition finishes its tile only after that, so a bank never enters the drain
queue while its previous tile drains. An assertion checks that the writer
takes a bank only after its previous tile is released.

Every write is announced by ``mb_wr_next`` one cycle ahead. The writer sends
no read in the next cycle if it may read that bank then, and both of its
tiles' request stages hold for that cycle, so the bursts of the two tiles stay
apart. The bank port mux gives the port to a write in any case. A write also
changes the SRAM output. When the AXI port has stopped the writer with a word
of that bank still at the SRAM output, the writer reads the word again in the
next cycle, which has no write because a partition writes at most every other
cycle. An assertion checks that a read and a write never meet on one bank.

Frames
~~~~~~

Frames follow these rules:

* no ``tile_grant`` is given outside a started frame.
* base, pitch and tile count are latched at ``START`` from registers that
  reject writes while the block is busy.
* the clear pixel is set by a broadcast ring write that returns before
  ``START``, so every channel holds it when the frame starts.
* the frame is done, ``STATUS.DONE`` set and ``BUSY`` cleared, when every tile
  of the frame has the write responses of all its 16 bursts. An error
  response is counted and the frame still completes.

A frame with ``FRAME_TILES`` = 0 is done at once, without grants.


Throughput
----------

A partition merges up to ``MERGE_WIDTH`` pixels per cycle into its merged
bank, a peak of 2 pixels per cycle. The writer drains 8 pixels per cycle (one
256-bit beat), and it bounds the block when both sources are run-length coded.
A partition merges such a tile in 128 cycles and its bank drains in 64, so the
eight partitions offer 8 x 256 pixels every 192 cycles, about 10.7 pixels per
cycle against the writer's 8.

The sustained workload must reach 7.6 drained pixels per cycle (95% of the
bound). At that rate a tile leaves every 32 cycles and the local port takes one
word per cycle, so local tiles in the workload carry at most 30 records, header
and end included. Raw covered spans from the peer are link-bound at one pixel
every two cycles per channel, since each covered pixel takes a color word and a
depth word. A channel of covered tiles must reach 90% of that bound. From
``tile_done`` the writer takes an idle bank 2 cycles later and the grant
follows 2 cycles after that, and the partition then merges behind the drain,
so only the wait for the writer is left between tiles. In the covered_link run
of the testbench the channels reach 0.440 to 0.483 pixel per cycle against a
bound of 0.483.


Latency and credits
-------------------

From a word's last capture edge to its first pixel at the aligner input, with
the aligner ready, the latency must be at most 12 core cycles, because the
peer's credit count is sized to it.

====================  =========================
step                  cycles
====================  =========================
word assembly         1 (rx_clk)
buffer write          1 (rx_clk)
pointer synchronizer  2, plus up to 1 for phase
read and register     1
decode                3
run queue             1
total                 10 (2 of margin)
====================  =========================

Decode includes the span expander's input register. A link word that leaves
the receive buffer at cycle t has its run-queue entry at the queue head at
cycle t + 4.

The limit is met by covered pixels, runs and the first row of every box when
no box row is pending below them and the receive buffer is empty when their
word is written, and the latency probe measures 9 cycles there. It is not met
in two other legal cases, which stand as misses:

* a later row of a box waits in the open-box table until the expander decodes
  the first span of the tile that starts after the row's first pixel, or the
  tile end, because until then a later span could still start before it. Its
  latency is counted from the last word of that span or tile end. Ahead of
  that span's first entry the expander emits every pending row below it, later
  rows of the same box included, at one entry per cycle, so the entry is one
  cycle later for each row released. A span releases at most 224 rows and a
  tile end 240. Sixteen boxes of two rows released by one covered pixel give 25
  cycles, and a tile of 16 boxes of one column and 16 rows gives 248 cycles for
  the last row that its tile end releases.
* a word written while earlier words still wait in the receive buffer is one
  cycle later for each of them, up to 31, because the decoder reads at most one
  word per cycle, the rate of a link that sends back to back. A peer clock
  0.1% faster than ``core_clk`` on a full link gives 17 cycles without box
  rows, and the box tile above sent back to back behind another gives 273.

The credit count equals the buffer depth of 32 words, so the link runs at full
rate while the credit round trip takes at most 32 cycles. A credit leaves the
block at most 7 cycles after its word is captured: word assembly, buffer write,
the synchronizer with phase (3), the read, and the registered ``rx_credit``
pulse. That leaves 25 cycles to the link transmitter of the die, the link and the
peer.


Clocks and modes
----------------

============================  ============  ================  ==============================================
clock                         period        source            domain
============================  ============  ================  ==============================================
``core_clk``                  1.000 ns      die PLL, top pin  everything except the two below
``rx_clk_0`` .. ``rx_clk_7``  1.000 ns DDR  peer die          lane capture, word assembly, buffer write side
``ring_clk``                  10.0 ns       ring host         ring shift and forward logic
============================  ============  ================  ==============================================

Each ``rx_clk_N`` is within 1% of the ``core_clk`` frequency, the range over
which the link restart edges of the integration notes hold. All clocks are
mutually asynchronous, and each rx clock is asynchronous to the others. Crossings use only the synchronizer wrapper ``cmp_sync``, the
Gray-pointer elastic buffer, and a request and acknowledge handshake with held
data. Every crossing is constrained by ``set_max_delay -ignore_clock_latency``
of one destination period with the hold check removed. No clock groups are
used. A reset that is asynchronous at its pin has an input delay of 0 and is
bounded the same way by a ``set_max_delay`` of one period of its destination
clock.

=====  ==================  =======================  ==============================
mode   constraints         clocks                   case analysis
=====  ==================  =======================  ==============================
func   ``NAME.func.sdc``   all of the above         ``test_mode`` 0, ``scan_en`` 0
shift  ``NAME.shift.sdc``  ``core_clk`` at 10.0 ns  ``test_mode`` 1, ``scan_en`` 1
=====  ==================  =======================  ==============================

In shift mode every domain is driven from the ``core_clk`` pin through a clock
mux wrapper (``cmp_clk_mux``) that ``test_mode`` selects, so scan shifts at
100 MHz.

Wrappers
~~~~~~~~

===============  ===================================  ============================================================
wrapper          ports                                contents
===============  ===================================  ============================================================
cmp_icg          clk, enable, test_enable, gated_clk  ICGx2_ASAP7_75t_R with ENA on enable and SE on test_enable (``scan_en``)
cmp_clk_mux      clk0, clk1, select, clk_out          one PDK cell, select 1 gives clk1, so constraints can name its output pin
cmp_sync         clk, reset, data_in, data_out        ``STAGES`` (2) flip-flops of ``WIDTH`` (1) bits, synchronous reset to 0, first stage named ``stage1``
cmp_local_bank   clk, ce, we, addr, wdata, rdata      ``fakeram_256x128``
cmp_merged_bank  clk, ce, we, addr, wdata, rdata      ``fakeram7_64x256``
===============  ===================================  ============================================================

The SRAM simulation models write plainly, give read data at the clock edge and
keep their output while ``ce_in`` is low. Synthesis treats both SRAMs as black
boxes.


Resets
------

Each domain has its own active-low reset port: ``core_rst_n``, ``ring_rst_n``
and ``rx_rst_n`` (``rx_rst_n_0`` .. ``rx_rst_n_7`` at the top). Assertion is
asynchronous at the port, and every flip-flop behind it uses synchronous reset,
because the ASAP7 scan flip-flops have no reset pin.

``core_rst_n`` and ``ring_rst_n`` are each synchronized once at the top by a
2-stage ``cmp_sync`` with the raw reset as data. One register stage per
destination (the top logic and each of ``u_chan0`` .. ``u_chan7``) follows, and
every destination registers it once more. Every core flip-flop of the block
therefore leaves reset on the same ``core_clk`` edge, the fourth, and the same
holds for the ring. The partition's ``core_rst_n`` and ``ring_rst_n`` inputs
are synchronous and timed as ordinary paths. Each ``rx_rst_n`` is synchronized
inside its partition in the rx domain (2 stages) and registered once.

A crossing is reset at both ends when either of its domains is reset, each end
through its own synchronized copy of the other domain's reset:

* the write side of the receive buffer resets on rx reset or on the
  synchronized copy of core reset.
* the read side resets on core reset or on the synchronized copy of rx reset.
  This core-side signal is ``link_reset``.
* the ring side of a register handshake resets on ring reset or on the
  synchronized core reset, and the core side on core reset or on the
  synchronized ring reset. Only the handshake state takes the ring reset. The
  register contents follow core reset alone.

Minimum lengths
~~~~~~~~~~~~~~~

==============  =============================  ============================================================
reset           minimum at the port            clears
==============  =============================  ============================================================
``core_rst_n``  50 ns (5 ``ring_clk`` cycles)  4 core stages to every flip-flop, and its 2-stage copies in the ring and rx domains
``ring_rst_n``  50 ns                          4 ring stages to every ring flip-flop, and its copy in the core domain
``rx_rst_n``    16 ``rx_clk`` cycles           3 rx stages, the core copy (``link_reset``), and the Gray pointers carried back to empty through both pointer synchronizers, in about 8 of the 16 cycles
==============  =============================  ============================================================

Each length assumes that all clocks are running. A stopped ``rx_clk`` leaves
the write side of its receive buffer in its old state, so the read side does
not take the write side's word for it. ``rx_rst_n`` also reaches ``core_clk``
through a 2-stage synchronizer of its own, and ``link_reset`` is held while
that copy or core reset is asserted. After both end, ``link_reset`` stays
until the core side sees the write side cleared. The write side raises a
cleared flag on each edge at which its link reset empties the buffer and drops
it on the first edge that may write, and the flag crosses to ``core_clk``
through a synchronizer held at 0 while either reset lasts. A flag frozen at 1
by a stopped clock therefore stands for an empty buffer, and one frozen at 0
keeps the channel in link reset, with no read and no credit, until the clock
runs. The receive flip-flops have no defined state before ``rx_clk`` first
runs, so after power-up ``rx_rst_n`` must be held until ``rx_clk`` has run 16
cycles.

One domain alone
~~~~~~~~~~~~~~~~

=====  ============================================================
reset  effect
=====  ============================================================
core   A link reset on every channel. All registers and the tile scheduler return to reset, so the frame in flight is abandoned without ``DONE``, and its AXI writes in flight are lost, because the fabric port is reset with it. Ring packets that meet a core node in reset return with the error bit. All channels start peer-absent. No credit is returned while the reset lasts. Local banks restart empty and the target channel of the distributor returns to 0.
ring   The ring packet in flight is dropped, so a register write takes effect once or never. The core side of each handshake is reset, and register contents, traffic, credits, tiles and frames are unaffected.
rx N   A link reset on channel N only. Its receive buffer is emptied at both ends, no credit is returned while it lasts, and the peer decoder and peer queue are flushed. The aligner of channel N goes peer-absent. The tile in flight and the rest of a frame whose peer frame-first header was credited complete on that channel with local pixels and the clear pixel (integration notes, Link controller), and the peer's words are dropped until its next frame-first tile. Other channels and domains are unaffected.
=====  ============================================================

Peer-absent ends at the first frame whose peer tile is due, where the aligner
waits for the peer (see Aligner). The die's link controller restores the 32
credits and restarts the peer at the first tile of the earliest frame whose
frame-first TILE_HEADER it has not had credited on that channel since the last
core reset, which is the frame the aligner takes as due.

No port accepts a transfer while the logic behind it is in reset. The edges
over which ``ls_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are
0 around a core reset are given in the interface specification, sections Local
span port and AXI4 write port. ``ring_out_valid`` is 0 during ring reset. No rx
word is written to the buffer during an rx or link reset.


Floorplan
---------

Partition
~~~~~~~~~

The partition outline is sized so that the routed partition sits at 58% cell
utilization. The core is a 1:2 rectangle, long side north-south, of width
``w`` and height ``2w``, with a margin of 1.08 um on each side:

``w * 2w = A_scan * (1 + g) / u``

where ``A_scan`` is the scan-inserted cell area, ``g`` = 15% the growth
expected from repair, clock tree and hold buffers, and ``u`` = 58% the routed
utilization. The width is rounded to the 0.054 um placement site and the
height to whole rows of 0.27 um.

The planned outline of 62.1 x 124.2 um was sized at ``MERGE_WIDTH`` 4 and held
that partition at 92% placed utilization (run cmp_channel_place). The outline
was derived again at ``MERGE_WIDTH`` 2 once the RTL was complete, from the
synthesized partition of run first_pass (29,836 cells, 8,131 flip-flops), as
70.902 x 142.02 um of core. Routed, that partition sat at 59.0% (run
sixth_pass), so the outline is now taken from the routed cell area instead of
the estimate of growth:

=========================================  ====================
quantity                                   value
=========================================  ====================
routed cells and taps, run sixth_pass      5,941 um2
core at 58%                                10,243 um2
die at most (outline limit)                10,800 um2
core, 1331 sites by 531 rows               71.874 x 143.37 um (10,305 um2)
die                                        74.034 x 145.53 um (10,774 um2)
=========================================  ====================

The core is the largest 1:2 rectangle on the site and row grid whose die keeps
within the outline limit. Its height is 1.995 times its width, and it puts the
routed cells of run sixth_pass at 57.7%. Utilization is measured by
the project's own script (standard cells and taps over the core), and sign-off's
figure, which counts the cells' bounding box, is given beside it in the run
records.

The lane pins are on the south edge with ``rx_clk`` at the centre and the lanes
at an even pitch on both sides. The capture flip-flops sit in a row within a
few microns of them, with the elastic buffer above, the decoders in the
middle, the aligner and merge array in the upper middle, and the bank packer
and local reader under their north pins. The merged-bank pins are on the west
half of the north edge and the local-bank pins on the east half, each under
its bank. The ring and scan pins are on the west edge with their twins on the
east edge at the same height, so the ring and the chains cross each channel
straight. Signals route M1 to M6, and the supply pins are on M6.

Top
~~~

The eight partitions form a row along the south edge. The column pitch is the
partition width plus a plain channel of at most 12 um, rounded down to
0.432 um, 74.034 + 11.934 = 85.968 um. Each channel's south pins lie directly
below its partition's pins, with a row of lane port buffers between the pins
and the partition.

Above each partition stand its two banks. The merged bank, mirrored so that its
pins face east, is on the west of the column, and the local bank, pins west, is
on the east, so both pin edges face the inner channel of the column. The banks
block M1 to M4 only, so bus wiring continues north-south over them on M5 and
M7. The distributor, scheduler, writer and top register node form a band along
the north edge, with the ``ls_*`` pins over the distributor, the ``axi_*`` pins
over the writer and ``core_clk`` at the centre. Signals route to M7, and M8 and
M9 carry power only.

The writer is placed by script after global placement. Each bank's 128 read
registers and their clock gate stand in the free space over the merged bank,
beside the column's channel, so the bank drives its read bus about 50 um and
the register's output has a whole cycle to reach the selection. The selection
is cut into 128 bit slices across the centre of the band, each with its two
multiplexers and the low and beat registers that they load, and the skid and
write data registers of each bit stand under that bit's ``axi_wdata`` pin.
Left to global placement, the read registers and the selection gathered in the
channels by the centre banks, where the eight read buses met the partitions'
write buses on M5 and global routing overflowed.

The inputs that reach every partition on its west edge (``test_mode``,
``scan_en`` and ``ring_rst_n``) are buffered at the head of each channel over
the row, because the top can route across a partition on M7 alone.

The die is 696.546 x 287.28 um (200,104 um2, within the outline limit of 202,000 um2):

=====================================================  =========================
die dimension                                          placed
=====================================================  =========================
partition row, 7 x 85.968 + 74.034                     675.810 um
banks in a column, 33.25 (64x256) + 16.72 (256x128)    49.97 um of 74.034 um
die width, row and 10.368 um each side                 696.546 um
south margin, partition, gap to banks                  4.32 + 145.53 + 12.15 um
bank height (256x128, the taller)                      84.0 um
north band with its margin                             40.2 + 1.08 um
die height                                             287.28 um
=====================================================  =========================

The die width follows from the partition width, and the height from the
partition height, the 256x128 bank and the north band. The north band's height
is set by the buses it gathers from the eight columns rather than by its cell
area.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets follow from the top floorplan. They are input and
output delays, relative to the mean clock arrival at the registers, and they
are the values that the partition's sign-off configuration and constraints
use. ``rx_rst_n`` is asynchronous (see Clocks and modes).

=============================================  =========  ======  ============================================================
ports                                          direction  budget  path outside the partition
=============================================  =========  ======  ============================================================
``lb_rd_data``                                 in         450 ps  SRAM clock-to-output 218 ps (typical-only, 240 ps with the 10% SRAM derate, estimate), then about 210 ps of wire across the column to a register at the north pins
``lb_rd_en``, ``lb_rd_addr``, ``mb_wr_*``      out        600 ps  550 ps of wire through the bank port mux to the SRAM pins, and 50 ps SRAM setup (estimate)
``tile_grant``, ``lb_wr_ptr``, ``core_rst_n``  in         300 ps  top flip-flop to the pin
``mb_wr_limit``                                in         300 ps  top flip-flop to the pin
``tile_done``, ``tile_id``, ``lb_rd_ptr``      out        300 ps  pin to a top flip-flop
``mb_wr_next``                                 out        600 ps  pin to the writer's read hold flip-flop across the die, about 390 ps of repeated wire from ``u_chan0`` on the placed top and 90 ps through an AND and an 8-input OR (estimate)
``rx_credit``                                  out        550 ps  the top's 500 ps at ``rx_credit_N`` plus 50 ps for the straight run to the block pin
``ring_in_*``, ``ring_rst_n``                  in         3.0 ns  ``ring_clk`` flip-flop of the neighbour across the channel
``ring_out_*``                                 out        3.0 ns  ``ring_clk`` flip-flop of the neighbour across the channel
``scan_in``                                    in         700 ps  ``func`` budget, with ``scan_en`` holding it off the data path; the neighbour's chain leaves through a lockup latch open in the second half of the cycle
``scan_out``                                   out        300 ps  ``func`` budget, the wire across the channel and the neighbour's ``scan_in`` path
=============================================  =========  ======  ============================================================

The local bank's read data must be registered at the partition's north port in
the cycle it is read, because the SRAM leaves only the wire budget above. The
SRAM clock pins are on the register tree at the same insertion as the
flip-flops, so no clock offset enters these budgets.


Clock plan
----------

Core clock
~~~~~~~~~~

Every flip-flop and SRAM clock pin, partitions included, must be reached 495 to
595 ps after the ``core_clk`` top pin, with at most 100 ps skew. Insertion is
measured from the block pin to every flip-flop and SRAM clock pin at SS with
the 5% derates, late for the latest sink and early for the earliest. Skew is
measured with the same derates after common-path pessimism removal.

The derates narrow the nominal window:

* latest: 595 / 1.05 = 567 ps
* earliest: 495 / 0.95 = 521 ps
* centre: (521 + 567) / 2 = 544 ps

The partition builds its own tree to a fixed latency ``Lp`` (planned about
200 ps, 272.7 ps nominal on the routed partition of run tenth_pass) with at
most 25 ps spread. The top builds a placed trunk from the
north-centre pin that reaches each partition pin at ``544 - Lp`` within 7 ps,
with ``Lp`` taken from the routed partition, and every SRAM and top flip-flop
at 544 ps within 20 ps. A partition sink therefore lies within
544 +- 19.5 ps and a top sink within 544 +- 20 ps. The latest sink reads
564 x 1.05 = 592 ps and the earliest 524 x 0.95 = 498 ps, both inside the
window.

Skew is about the nominal spread (40 ps) plus 10% of the latency below the
common point of the two paths. The delay that brings the trunk up to its
latency is placed before the trunk branches, so common-path pessimism removal
takes most of the derate off the skew, and the limit holds even where the
common part is short: 40 + 0.10 x 544 = 94 ps. The SRAM clock pins are taken
off the macro tree and hung on the register tree, because the tool would
otherwise balance them apart. The trunk's nets are routed at double spacing,
so that the delay of a tap, which is mostly wire, does not depend on the buses
routed beside it.

Both levels build their register trees by script rather than with the stock
tree builder, whose free and gated registers sat at different depths: its
partition tree spread 45 ps once routed (run sixth_pass) and its top tree 82 ps
at the tree stage (run ninth_pass). Every register is reached through the
same stages:

=====================  ================================================================
stage                  placement and cell
=====================  ================================================================
root                   under the ``core_clk`` pin
H-tree                 from the centre of the registers' region, each level cut across the longer side: three levels to 8 taps in the partition (regions of about 36 x 36 um), four to 16 at the top
gate                   the clock gate, moved to the centre of its registers; free registers are cut into groups of about 128 behind a plain buffer in the gate's place
drive                  a buffer beside the gate, since a gate cell is too weak to drive the leaves
leaf                   a buffer at the centre of at most 16 registers spanning at most 30 um
=====================  ================================================================

Each gate hangs on the nearest tap that has room, and a tap takes at most a
quarter more than an even share, because gates stand together where their
registers overlap. The taps, gate buffers, drive buffers and leaves are then
sized, in that order and twice over, so that the mean arrival of the registers
below each comes nearest one aim: the median of the leaves in the partition,
where most registers are gated, and the 90th percentile at the top, where most
are free and the gated ones cannot be made earlier. The clock mux legs of the
partition hang on the taps off this balance.

The flow estimates clock wires at the tree stage with the resistance and
capacitance of the layers they are routed on. With M5 alone, the top's tree
stage read the trunk and the SRAM column taps about 55 ps later than the
routed top, because their long horizontal nets are routed on M6 at double
spacing (13.2 ohm/um and 0.129 fF/um with vias, run ninth_pass).

Routed clock wire still differs from any estimate where global routing takes
a net round crowded tiles: in run twelfth_pass one trunk leg ran a 160 um
detour through the band over the partition row and one half of the top's
register tree came 48 ps after the other. The top's tree is therefore aimed
again around detailed routing, in the router's session, nominal at SS, in two
rounds:

#. ahead of the router, on the global routes, drivers whose clock pins read
   more than 75 ps of slew at SS are sized up, and a tree buffer that its net
   reaches more than 20 ps after the net's nearest load gets a driver of its
   own beside it;
#. after the router, on the extracted delays, the branches under each net are
   brought from the leaves up to the latest mean that every branch can reach,
   by pads ahead of the early branches and by swapping the tree stage's pads on
   the late ones to faster buffers, where a partition pin counts with ``Lp``
   added; the shared padding then takes the mean to 544 ps. These pads are
   routed with the first round of the timing repair.

Only pads can make a branch later, so the trunk, which carries no padding,
sets the latest aim, and the window's centre is reached only as far as the
shared padding allows.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each partition has one ``rx_clk`` tree from the south pin through the test mux
to a balanced spine along the capture row, with a separate branch for word
assembly and the buffer's write side. Insertion must be at most 350 ps at SS
with the late derate to every rx flip-flop, which is 350 / 1.05 = 333 ps
nominal, so the tree is built to 330 ps nominal at most.

At the pins, lane data is centre-aligned and valid from 150 ps before to
150 ps after each edge, a 300 ps window. It is constrained as an input delay
of 150 ps (min) to 350 ps (max) from the opposite edge, on both edges, against
the pin. Each data lane's path is padded to the capture clock's latency, so
data minus clock arrival sits at the centre of the window. Its spread over the
17 lanes of a channel must be 50 ps or less in each of the eight placed
instances, at both corners. Each half of the window (150 ps) then carries half
the spread (25 ps), the OCV of the matched paths (up to 5% of each, about
33 ps) and the setup or hold of the capture flip-flop.

Ring clock
~~~~~~~~~~

``ring_clk`` is not critical at 10 ns. At the top it has a small tree over the
ring registers and a trunk to the partitions, built like the ``core_clk`` trunk
one row higher, with a leaf in the channel beside each partition's ``ring_clk``
pin on its west edge. The partitions' ring pins are reached together, so the
hops between neighbours see no skew. The hop from the top's ring node into
``u_chan0`` is padded for hold, because that partition's ring registers are
clocked after the top's.


Power plan
----------

Both levels use the ASAP7 M1 and M2 rails with M5 and M6 straps. The partition
supply pins are on M6. The top adds M7 straps with via stacks down to the
partition pins and to the SRAM M4 pins, and an M8 and M9 mesh. M7 straps stand
at a 6.4 um pitch, since at 3.2 um they took the tracks that the writer's buses
need. M8 and M9 carry only the supply, so each rail has a 2 um strap every
10 um on both, and a strap of each rail runs under every bump of that rail. The core
straps reach to 1.08 um of the partitions' north edge, so that the first row
over the partitions has a via stack on each strap pair.

Static IR drop must be at most 3% of the supply per rail (18.9 mV at 0.63 V).
The levels add, so the limit is divided as 1.0% (6.3 mV) inside the partition
and 2.0% (12.6 mV) at the top. The supply sources of the top are flip-chip bumps
on M9 at a 50 um pitch for each rail, and each bump is modelled as the M9
strap points under its pad. Power and drop are judged at SS with the
workload's activity.

===============  =====  ==========  ================
SRAM             count  power each  total
===============  =====  ==========  ================
fakeram_256x128  8      4 mW        32 mW (estimate)
fakeram7_64x256  8      5 mW        40 mW (estimate)
===============  =====  ==========  ================

The SRAM powers rest on the typical-only views and are estimates. SLVT cells
are held to 28% of the cells at each level, and LVT is free.


Test
----

The block is full scan with synchronous-reset flip-flops, and clock gating is
used throughout. Every clock gate is a ``cmp_icg`` whose test enable is
``scan_en``.

=========  ============================================================
level      chains
=========  ============================================================
partition  4 chains, ``scan_in[3:0]`` on the west edge, ``scan_out[3:0]`` on the east
top        chains 0 to 3 pass through ``u_chan0`` to ``u_chan7`` in turn, chains 4 to 7 cover the top's own flip-flops
=========  ============================================================

Chain 0 of the partition holds the 17 falling-edge capture flip-flops alone,
so at the top it stays apart from rising-edge flip-flops through all eight
partitions. Chains 1 to 3 hold the rising-edge flip-flops of the ``core_clk``,
``rx_clk`` and ``ring_clk`` trees in that order, so that each starts in the
domain of its ``scan_in`` budget, cut into three parts of
equal length and stitched by location. A lockup latch follows the last
flip-flop of each tree in a chain and ends every chain, clocked by the
launching flip-flop's clock and open in the half period after its edge
(``DLLx1`` after a rising edge, ``DHLx1`` after a falling one). In shift mode
every tree is driven from the ``core_clk`` pin but with its own latency, so
each hop from one tree to another, and from one partition to the next, has
half a shift period of hold margin. No chain ends on a synchronizer's first
stage (``stage1``). Scan flip-flops are swapped in after the floorplan and the
chains are stitched after global placement.

=========  =====  =========  ==============
chain      flops  latches    shift cycles
=========  =====  =========  ==============
0          17     1          17
1          2,705  2          2,705
2          2,705  1          2,705
3          2,704  2          2,704
=========  =====  =========  ==============

The chain lengths are those of run first_pass. At the top, chain ``k`` of 0 to
3 passes through ``u_chan0`` to ``u_chan7`` and is eight times as long.


Hazards
-------

The design handles the following hazards by construction:

* a clock gate is forced open while any reset of the registers behind it is
  asserted, including the synchronized copy of the other domain's reset for
  registers of a crossing. A closed gate would otherwise keep a register out
  of its synchronous reset.
* ``core_rst_n`` and ``ring_rst_n`` are synchronized once and reach the top
  and every partition through the same number of flip-flops, so all of a
  domain leaves reset on the same edge. Separate synchronizers could release
  one partition a cycle later than the scheduler that grants it a tile.
* a partition writes a merged-bank word only after the writer has taken the
  old word of that address, and the writer sends no read to a bank in the
  cycle of an announced write, so the drained tile is never overwritten and a
  read and a write never meet on the port.
* both ends of every crossing reset together, so no Gray pointer jumps by more
  than one bit and no register write is repeated.
* the local bank port is given to the partition read, and the distributor
  retries, so the read keeps its fixed 2-cycle latency.


Verification
------------

An executable reference model gives the merged tiles and the AXI writes for
any pair of span streams, and writes the test cases (``model/gen_cases.py``
into ``tests/cases/NAME/``). A case holds the local words, the link words of
each channel, the expected tile rows sorted by address and a meta file with
the frame settings and the expected error counts.

The self-checking top-level testbench drives eight DDR links with their own
clock phases and frequency offsets, the local span port with gaps, an AXI slave
with stalls and delayed responses, and the ring. It compares the memory with
the expected rows at ``DONE``. The ring runs at 500 MHz, slower than the core,
in runs that apply no core or ring reset, and at its 10 ns in the resets runs
and in the power run (``+ring_ns``); in the resets runs it goes to 500 MHz once
the node under test has passed a packet on. The bench's delays are constants,
so it runs with the core at 1.0 ns and the ring at 2 or 10 ns only. The links are locked to the core period on
a quarter-period grid, except in random_1 and the resets runs, which keep
links 0.4% fast and slow.

=============  ============================================================
run            covers
=============  ============================================================
workload       sustained run-length traffic, ``FIGURE drain_px_per_cycle`` at least 7.6, activity for power
covered_link   link-bound covered spans, 0.5 pixel per cycle per channel
covered_local  local covered tiles whose words are in the local bank before the merge starts, merge rate above one pixel per cycle. A tile whose words stream in while it merges is bound to half a local word per cycle, because the single-port local bank takes each word twice (the distributor's write and the partition's read). For 16 full covered rows in 146 words that is about 0.88 pixel per cycle. Then case full_bank, whose peer 5 is held until bank 5 holds 256 unread words as the next tile header for it arrives, so the distributor must stall there while bank 0 is not full
random         mixed random traffic, two seeds
resets         two seeds that sweep complementary cycles; each reset alone in mid-traffic, at its minimum length, and together, from a random state, in each cycle of a buffer transfer and of a ring handshake, in each beat of a burst, with the reader stalled, and an access in the first cycle after each reset; after an rx reset the channel's frame-0 rows must match the merged rows up to one pixel and the rows merged without the peer from there on. The link then restarts at the earliest frame whose frame-first header it has not had credited, every frame before that one is merged without the peer on the channel, and that frame pairs. Each seed then drops ``core_rst_n`` 50 ps before or 250 ps after an edge while ``axi_wvalid`` or ``axi_awvalid`` waits, the fabric being ready on about 30% of cycles. The second seed starts every flip-flop at random. In every run, ``axi_awvalid`` and ``axi_wvalid`` must be 0 at each edge while ``core_rst_n`` is low, from power-up on
credits        a full buffer drained back to back gives exactly 32 ``rx_credit`` pulses; every credit of a channel's first tile leaves within 7 cycles of its word's capture, also where two box rows go out ahead of a covered pixel (case box_rows); banks 0 and 1 drain as a pair with half the W beats stalled while partition 1 writes its next tile
registers      every register of the map at every node: reset value, writable bits, read-only and write-clear behaviour, unmapped offsets, a packet past the last node, broadcasts that no register takes, rejected writes while busy, and a broadcast clear pixel followed by uncovered pixels in every channel (case registers). From reset, a ``CLEAR_COLOR`` write to channel 3's node in mid-frame while its peer sends about one word in ten link cycles, after which each of the channel's tiles takes one clear color in all its uncovered pixels, the old one where granted before the write and the new one where granted after it (case clear_write). From reset again, a ``STATUS`` read swept in one-cycle steps over the frame's last write response, which the fabric holds, returns 0x1 or 0x2 in every round
malformed      every row of the table in Malformed input, with the expected counters. From reset, a local tile end ahead of the first tile header and one behind tile 2's end (case stray_end), and from reset again tile 2's end left out (case missing_end), each checked by its rows, the summed counters, each channel's format count and ``DONE``
review         offset heads (peer run 0 to 15, local box x 4 to 11 on rows 0 and 1), side-by-side boxes, five open boxes, and two frames to different framebuffers with the memory checked at each ``DONE`` (case two_frames)
link_resets    with ``rx_clk`` of channel 2 stopped and ``rx_rst_n`` held, at power-up with every flip-flop starting at 1 and through a core reset after four words were credited, no credit, no peer error and the frame-first tile held until the clock runs. Link resets of channel 3 after its frame-first header was credited and before it was sent, and of channel 4 after its header of the next frame was credited, each with the frames merged without the peer and paired as the restart frame of the link controller gives them. Four link resets, on channels drawn from a fixed seed, 100 to 300 cycles after a channel's frame-first local tile of frame 1 began to wait for the peer, which has sent nothing of that frame; frames 1 and 2 must pair and ``LINK_STATUS`` read 0
=============  ============================================================

Assertions in the testbench check that the AXI protocol holds after every
reset. The testbench cannot see inside the design, so the release of core
reset on the same edge in every partition rests on the equal number of
flip-flops given in Resets and is checked on the final netlists.

Scripts of the project cover the targets that the sign-off command does not
measure.

====================================  ============================================================
script                                checks
====================================  ============================================================
``scripts/reset_xprop.py``            four-state simulation (Icarus): no control output unknown after reset
``scripts/latency_probe.py``          capture to aligner input, at most 12 core cycles
``scripts/check_floorplan.py``        utilization, outline, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share of the placed design
``scripts/scan_shift.py``             a pattern through every chain in shift mode, on the final netlists
``scripts/clock_insertion.tcl``       core insertion and skew, 495 to 595 ps and 100 ps as defined in Clock plan, and the partition's own latency and spread
``scripts/lane_skew.tcl``             rx insertion and the 50 ps lane spread for all eight instances at both corners
``scripts/flat_timing.tcl``           setup and hold across the hierarchy with the routed partitions, both modes and the scan capture cycle
``scripts/reset_release.py``          the register stages from the core reset synchronizer to the first register whose output reaches logic, equal at the top and in all eight partitions, on the final netlists
``scripts/floorplan_figures.tcl``     routed utilization, aspect, channel widths, layers and SLVT share
====================================  ============================================================

The scan capture cycle has no constraint file of its own: ``flat_timing.tcl``
times it as the shift mode with ``scan_en`` held at 0, so every domain runs on
the ``core_clk`` pin and the crossings are timed between the trees of one
clock.

``reset_release.py`` follows the synchronized core reset through buffers and
inverters from register to register, into each partition through its
``core_rst_n`` pin, and counts the stages up to the first register of each
part whose output reaches other logic. Registers on other clocks end the
search, since their reset comes through a synchronizer of their own.
