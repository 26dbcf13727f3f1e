module cmp_channel
  import cmp_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(MERGE_WIDTH + 1)
)
(
  input  logic         rx_clk,
  input  logic [15:0]  rx_data,
  input  logic         rx_frame,
  input  logic         rx_rst_n,
  output logic         rx_credit,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         lb_rd_en,
  output logic [7:0]   lb_rd_addr,
  input  logic [127:0] lb_rd_data,
  input  logic [8:0]   lb_wr_ptr,
  output logic [8:0]   lb_rd_ptr,
  output logic         mb_wr_next,
  output logic         mb_wr_en,
  output logic [5:0]   mb_wr_addr,
  output logic [223:0] mb_wr_data,
  input  logic [6:0]   mb_wr_limit,
  input  logic         tile_grant,
  output logic         tile_done,
  output logic [15:0]  tile_id,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                     rx_clock;
  logic                     ring_clock;
  logic                     rx_rst_n_sync;
  logic                     rx_reset;
  logic                     rx_reset_core;
  logic                     core_reset;
  logic                     ring_reset;
  logic                     link_reset;

  logic                     rx_word_valid;
  logic [31:0]              rx_word_data;
  logic                     rx_word_first;
  logic                     peer_word_valid;
  logic [31:0]              peer_word_data;
  logic                     peer_word_first;
  logic                     peer_word_ready;
  logic                     local_word_valid;
  logic [127:0]             local_word_data;
  logic                     local_word_ready;

  logic                     peer_push;
  run_entry_t               peer_entry;
  logic                     peer_space;
  logic                     peer_pop;
  run_entry_t               peer_head;
  logic                     peer_head_valid;
  logic                     local_push;
  run_entry_t               local_entry;
  logic                     local_space;
  logic                     local_pop;
  run_entry_t               local_head;
  logic                     local_head_valid;

  logic                     peer_err_format;
  logic                     peer_err_order;
  logic                     peer_err_overlap;
  logic                     peer_err_overflow;
  logic                     local_err_format;
  logic                     local_err_order;
  logic                     local_err_overlap;
  logic                     local_err_overflow;
  logic                     err_mismatch;
  logic                     peer_absent;
  logic [FRAME_BITS-1:0]    peer_frames;
  logic [FRAME_BITS-1:0]    restart_frame;
  logic                     restarted;
  logic [FRAME_BITS-1:0]    local_frames;

  logic                     seg_valid;
  logic [7:0]               seg_start;
  logic [COUNT_BITS-1:0]    seg_count;
  logic [MERGE_WIDTH-1:0]   seg_peer_valid;
  pixel_t [MERGE_WIDTH-1:0] seg_peer_pixel;
  logic [MERGE_WIDTH-1:0]   seg_local_valid;
  pixel_t [MERGE_WIDTH-1:0] seg_local_pixel;
  logic                     seg_tile_end;
  logic [15:0]              seg_tile_id;

  logic                     merged_valid;
  logic [7:0]               merged_start;
  logic [COUNT_BITS-1:0]    merged_count;
  pixel_t [MERGE_WIDTH-1:0] merged_pixel;
  logic                     merged_tile_end;
  logic [15:0]              merged_tile_id;
  logic                     packer_ready;
  pixel_t                   clear_pixel;
  logic                     clear_clock;
  pixel_t                   tile_clear_pixel;

  // clock muxes for scan shift
  cmp_clk_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rx_clock)
  );

  cmp_clk_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // resets
  cmp_sync u_rx_reset_sync (
    .clk      (rx_clock),
    .reset    (1'b0),
    .data_in  (rx_rst_n),
    .data_out (rx_rst_n_sync)
  );

  always_ff @(posedge rx_clock) begin
    rx_reset <= ~rx_rst_n_sync;
  end

  // rx_rst_n also reaches the core side directly, because rx_clk may be stopped while it is held
  cmp_sync u_rx_reset_core_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (~rx_rst_n),
    .data_out (rx_reset_core)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n;
  end

  always_ff @(posedge ring_clock) begin
    ring_reset <= ~ring_rst_n;
  end

  // peer receive
  rx_capture u_rx_capture (
    .rx_clk     (rx_clock),
    .reset      (rx_reset),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .word_valid (rx_word_valid),
    .word_data  (rx_word_data),
    .word_first (rx_word_first)
  );

  rx_fifo u_rx_fifo (
    .rx_clk        (rx_clock),
    .rx_reset      (rx_reset),
    .word_valid    (rx_word_valid),
    .word_data     (rx_word_data),
    .word_first    (rx_word_first),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .rx_reset_core (rx_reset_core),
    .test_enable   (scan_en),
    .out_valid     (peer_word_valid),
    .out_data      (peer_word_data),
    .out_first     (peer_word_first),
    .out_ready     (peer_word_ready),
    .rx_credit     (rx_credit),
    .link_reset    (link_reset)
  );

  // peer spans
  peer_decoder u_peer_decoder (
    .clk           (core_clk),
    .reset         (core_reset),
    .flush         (link_reset),
    .test_enable   (scan_en),
    .word_valid    (peer_word_valid),
    .word_data     (peer_word_data),
    .word_first    (peer_word_first),
    .word_ready    (peer_word_ready),
    .push          (peer_push),
    .entry         (peer_entry),
    .space         (peer_space),
    .err_format    (peer_err_format),
    .err_order     (peer_err_order),
    .err_overlap   (peer_err_overlap),
    .err_overflow  (peer_err_overflow),
    .local_frames  (local_frames),
    .peer_frames   (peer_frames),
    .restart_frame (restart_frame),
    .restarted     (restarted)
  );

  run_queue u_peer_queue (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .flush       (link_reset),
    .push        (peer_push),
    .entry       (peer_entry),
    .space       (peer_space),
    .pop         (peer_pop),
    .head0       (peer_head),
    .head0_valid (peer_head_valid),
    .head1       (),
    .head1_valid ()
  );

  // local spans
  local_reader u_local_reader (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .lb_rd_en    (lb_rd_en),
    .lb_rd_addr  (lb_rd_addr),
    .lb_rd_data  (lb_rd_data),
    .lb_wr_ptr   (lb_wr_ptr),
    .lb_rd_ptr   (lb_rd_ptr),
    .word_valid  (local_word_valid),
    .word_data   (local_word_data),
    .word_ready  (local_word_ready)
  );

  local_decoder u_local_decoder (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .word_valid   (local_word_valid),
    .word_data    (local_word_data),
    .word_ready   (local_word_ready),
    .push         (local_push),
    .entry        (local_entry),
    .space        (local_space),
    .err_format   (local_err_format),
    .err_order    (local_err_order),
    .err_overlap  (local_err_overlap),
    .err_overflow (local_err_overflow)
  );

  run_queue u_local_queue (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .flush       (1'b0),
    .push        (local_push),
    .entry       (local_entry),
    .space       (local_space),
    .pop         (local_pop),
    .head0       (local_head),
    .head0_valid (local_head_valid),
    .head1       (),
    .head1_valid ()
  );

  // merge
  aligner u_aligner (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .link_reset       (link_reset),
    .tile_grant       (tile_grant),
    .out_ready        (packer_ready),
    .peer_head        (peer_head),
    .peer_head_valid  (peer_head_valid),
    .peer_pop         (peer_pop),
    .local_head       (local_head),
    .local_head_valid (local_head_valid),
    .local_pop        (local_pop),
    .peer_frames      (peer_frames),
    .restart_frame    (restart_frame),
    .restarted        (restarted),
    .local_frames     (local_frames),
    .seg_valid        (seg_valid),
    .seg_start        (seg_start),
    .seg_count        (seg_count),
    .peer_valid       (seg_peer_valid),
    .peer_pixel       (seg_peer_pixel),
    .local_valid      (seg_local_valid),
    .local_pixel      (seg_local_pixel),
    .seg_tile_end     (seg_tile_end),
    .seg_tile_id      (seg_tile_id),
    .err_mismatch     (err_mismatch),
    .peer_absent      (peer_absent)
  );

  // clear pixel of the tile
  // copied at the grant, so that a register write during a tile applies from the next tile on
  cmp_icg u_clear_gate (
    .clk         (core_clk),
    .enable      (tile_grant),
    .test_enable (scan_en),
    .gated_clk   (clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    tile_clear_pixel <= clear_pixel;
  end

  merge_array u_merge_array (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .enable       (packer_ready),
    .clear_pixel  (tile_clear_pixel),
    .seg_valid    (seg_valid),
    .seg_start    (seg_start),
    .seg_count    (seg_count),
    .peer_valid   (seg_peer_valid),
    .peer_pixel   (seg_peer_pixel),
    .local_valid  (seg_local_valid),
    .local_pixel  (seg_local_pixel),
    .seg_tile_end (seg_tile_end),
    .seg_tile_id  (seg_tile_id),
    .out_valid    (merged_valid),
    .out_start    (merged_start),
    .out_count    (merged_count),
    .out_pixel    (merged_pixel),
    .out_tile_end (merged_tile_end),
    .out_tile_id  (merged_tile_id)
  );

  bank_packer u_bank_packer (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .in_valid    (merged_valid),
    .in_start    (merged_start),
    .in_count    (merged_count),
    .in_pixel    (merged_pixel),
    .in_tile_end (merged_tile_end),
    .in_tile_id  (merged_tile_id),
    .ready       (packer_ready),
    .mb_wr_next  (mb_wr_next),
    .mb_wr_en    (mb_wr_en),
    .mb_wr_addr  (mb_wr_addr),
    .mb_wr_data  (mb_wr_data),
    .mb_wr_limit (mb_wr_limit),
    .tile_done   (tile_done),
    .tile_id     (tile_id)
  );

  // registers
  chan_regs u_chan_regs (
    .ring_clk           (ring_clock),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .peer_err_format    (peer_err_format),
    .peer_err_order     (peer_err_order),
    .peer_err_overlap   (peer_err_overlap),
    .peer_err_overflow  (peer_err_overflow),
    .local_err_format   (local_err_format),
    .local_err_order    (local_err_order),
    .local_err_overlap  (local_err_overlap),
    .local_err_overflow (local_err_overflow),
    .err_mismatch       (err_mismatch),
    .peer_absent        (peer_absent),
    .tile_done          (tile_done),
    .clear_pixel        (clear_pixel)
  );

  assign scan_out = '0;

endmodule
