module currant_cmp (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ls_valid,
  output logic         ls_ready,
  input  logic [127:0] ls_data,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic         rx_clk_0,
  input  logic [15:0]  rx_data_0,
  input  logic         rx_frame_0,
  input  logic         rx_rst_n_0,
  output logic         rx_credit_0,
  input  logic         rx_clk_1,
  input  logic [15:0]  rx_data_1,
  input  logic         rx_frame_1,
  input  logic         rx_rst_n_1,
  output logic         rx_credit_1,
  input  logic         rx_clk_2,
  input  logic [15:0]  rx_data_2,
  input  logic         rx_frame_2,
  input  logic         rx_rst_n_2,
  output logic         rx_credit_2,
  input  logic         rx_clk_3,
  input  logic [15:0]  rx_data_3,
  input  logic         rx_frame_3,
  input  logic         rx_rst_n_3,
  output logic         rx_credit_3,
  input  logic         rx_clk_4,
  input  logic [15:0]  rx_data_4,
  input  logic         rx_frame_4,
  input  logic         rx_rst_n_4,
  output logic         rx_credit_4,
  input  logic         rx_clk_5,
  input  logic [15:0]  rx_data_5,
  input  logic         rx_frame_5,
  input  logic         rx_rst_n_5,
  output logic         rx_credit_5,
  input  logic         rx_clk_6,
  input  logic [15:0]  rx_data_6,
  input  logic         rx_frame_6,
  input  logic         rx_rst_n_6,
  output logic         rx_credit_6,
  input  logic         rx_clk_7,
  input  logic [15:0]  rx_data_7,
  input  logic         rx_frame_7,
  input  logic         rx_rst_n_7,
  output logic         rx_credit_7,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic              ring_clock;
  logic              core_reset_sync;
  logic              core_reset_top;
  logic [7:0]        core_rst_n_chan;
  logic              reset_distributor;
  logic              reset_scheduler;
  logic              reset_writer;
  logic              reset_regs;
  logic              ring_reset_sync;
  logic              ring_reset_top;
  logic [7:0]        ring_rst_n_chan;
  logic              ring_reset_regs;

  logic [8:0]        ring_valid;
  logic [8:0][7:0]   ring_data;
  logic [8:0][3:0]   scan_chain;

  logic [7:0]        lb_rd_en;
  logic [7:0][7:0]   lb_rd_addr;
  logic [7:0][127:0] lb_rd_data;
  logic [7:0][8:0]   lb_wr_ptr;
  logic [7:0][8:0]   lb_rd_ptr;
  logic [7:0]        mb_wr_next;
  logic [7:0]        mb_wr_en;
  logic [7:0][5:0]   mb_wr_addr;
  logic [7:0][223:0] mb_wr_data;
  logic [7:0][6:0]   mb_wr_limit;
  logic [7:0]        tile_grant;
  logic [7:0]        tile_done;
  logic [7:0][15:0]  tile_id;

  logic [7:0]        bank_write;
  logic [7:0]        bank_write_address;
  logic [127:0]      bank_write_data;
  logic [7:0]        local_ce;
  logic [7:0]        local_we;
  logic [7:0][7:0]   local_addr;

  logic [7:0]        bank_read;
  logic [7:0][5:0]   bank_read_address;
  logic [7:0][127:0] bank_read_data;
  logic [7:0]        merged_ce;
  logic [7:0][5:0]   merged_addr;
  logic [7:0][255:0] merged_wdata;
  logic [7:0][255:0] merged_rdata;

  logic              frame_start;
  logic              busy;
  logic              frame_done;
  logic [39:0]       fb_base;
  logic [23:0]       fb_pitch;
  logic [15:0]       frame_tiles;
  logic [15:0]       tiles_written;
  logic              axi_error;
  logic              drain_valid;
  logic [2:0]        drain_bank;
  logic [15:0]       drain_tile_id;
  logic              drain_pop;
  logic              tile_written;

  // ring clock
  cmp_clk_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // core reset
  cmp_sync u_core_reset_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (~core_rst_n),
    .data_out (core_reset_sync)
  );

  // the third and fourth stages give every core flip-flop the same release edge
  always_ff @(posedge core_clk) begin
    core_reset_top <= core_reset_sync;
    core_rst_n_chan <= {8{~core_reset_sync}};
  end

  always_ff @(posedge core_clk) begin
    reset_distributor <= core_reset_top;
    reset_scheduler <= core_reset_top;
    reset_writer <= core_reset_top;
    reset_regs <= core_reset_top;
  end

  // ring reset
  cmp_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .reset    (1'b0),
    .data_in  (~ring_rst_n),
    .data_out (ring_reset_sync)
  );

  always_ff @(posedge ring_clock) begin
    ring_reset_top <= ring_reset_sync;
    ring_rst_n_chan <= {8{~ring_reset_sync}};
  end

  always_ff @(posedge ring_clock) begin
    ring_reset_regs <= ring_reset_top;
  end

  // register ring
  top_regs u_top_regs (
    .ring_clk       (ring_clock),
    .ring_reset     (ring_reset_regs),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .core_clk       (core_clk),
    .core_reset     (reset_regs),
    .start          (frame_start),
    .busy           (busy),
    .frame_done     (frame_done),
    .fb_base        (fb_base),
    .fb_pitch       (fb_pitch),
    .frame_tiles    (frame_tiles),
    .tiles_written  (tiles_written),
    .axi_error      (axi_error)
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[8];

  // scan chains 0 to 3 pass through the partitions
  assign scan_chain[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_chain[8];
  assign scan_out[7:4] = '0;

  // local spans
  span_distributor u_span_distributor (
    .clk                (core_clk),
    .reset              (reset_distributor),
    .ls_valid           (ls_valid),
    .ls_ready           (ls_ready),
    .ls_data            (ls_data),
    .lb_rd_en           (lb_rd_en),
    .lb_rd_ptr          (lb_rd_ptr),
    .lb_wr_ptr          (lb_wr_ptr),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  tile_scheduler u_tile_scheduler (
    .clk           (core_clk),
    .reset         (reset_scheduler),
    .frame_start   (frame_start),
    .frame_tiles   (frame_tiles),
    .busy          (busy),
    .done          (frame_done),
    .tiles_written (tiles_written),
    .tile_grant    (tile_grant),
    .tile_done     (tile_done),
    .tile_id       (tile_id),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_tile_id (drain_tile_id),
    .drain_pop     (drain_pop),
    .tile_written  (tile_written)
  );

  output_writer u_output_writer (
    .clk               (core_clk),
    .reset             (reset_writer),
    .port_reset_n      (core_rst_n),
    .scan_en           (scan_en),
    .fb_base           (fb_base),
    .fb_pitch          (fb_pitch),
    .drain_valid       (drain_valid),
    .drain_bank        (drain_bank),
    .drain_tile_id     (drain_tile_id),
    .drain_pop         (drain_pop),
    .tile_written      (tile_written),
    .response_error    (axi_error),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .merged_write_next (mb_wr_next),
    .write_limit       (mb_wr_limit),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready)
  );

  // bank ports
  // the partition's local read wins and the distributor retries the write;
  // the writer keeps clear of announced merged-bank writes, and a write would win
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      local_ce[k] = lb_rd_en[k] | bank_write[k];
      local_we[k] = ~lb_rd_en[k];
      local_addr[k] = lb_rd_en[k] ? lb_rd_addr[k] : bank_write_address;
      merged_ce[k] = mb_wr_en[k] | bank_read[k];
      merged_addr[k] = mb_wr_en[k] ? mb_wr_addr[k] : bank_read_address[k];
    end
  end

  // Assertions start at the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset_writer)
      reset_seen <= 1'b1;
  end

  merged_port_single: assert property (@(posedge core_clk) disable iff (reset_writer || !reset_seen) (mb_wr_en & bank_read) == '0);

  // merged word layout
  for (genvar k = 0; k < 8; k++) begin : bank_data
    for (genvar i = 0; i < 4; i++) begin : pixel
      assign merged_wdata[k][64*i +: 64] = {8'd0, mb_wr_data[k][56*i +: 56]};
      assign bank_read_data[k][32*i +: 32] = merged_rdata[k][64*i +: 32];
    end
  end

  cmp_local_bank u_lbank0 (
    .clk   (core_clk),
    .ce    (local_ce[0]),
    .we    (local_we[0]),
    .addr  (local_addr[0]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[0])
  );

  cmp_local_bank u_lbank1 (
    .clk   (core_clk),
    .ce    (local_ce[1]),
    .we    (local_we[1]),
    .addr  (local_addr[1]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[1])
  );

  cmp_local_bank u_lbank2 (
    .clk   (core_clk),
    .ce    (local_ce[2]),
    .we    (local_we[2]),
    .addr  (local_addr[2]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[2])
  );

  cmp_local_bank u_lbank3 (
    .clk   (core_clk),
    .ce    (local_ce[3]),
    .we    (local_we[3]),
    .addr  (local_addr[3]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[3])
  );

  cmp_local_bank u_lbank4 (
    .clk   (core_clk),
    .ce    (local_ce[4]),
    .we    (local_we[4]),
    .addr  (local_addr[4]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[4])
  );

  cmp_local_bank u_lbank5 (
    .clk   (core_clk),
    .ce    (local_ce[5]),
    .we    (local_we[5]),
    .addr  (local_addr[5]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[5])
  );

  cmp_local_bank u_lbank6 (
    .clk   (core_clk),
    .ce    (local_ce[6]),
    .we    (local_we[6]),
    .addr  (local_addr[6]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[6])
  );

  cmp_local_bank u_lbank7 (
    .clk   (core_clk),
    .ce    (local_ce[7]),
    .we    (local_we[7]),
    .addr  (local_addr[7]),
    .wdata (bank_write_data),
    .rdata (lb_rd_data[7])
  );

  cmp_merged_bank u_mbank0 (
    .clk   (core_clk),
    .ce    (merged_ce[0]),
    .we    (mb_wr_en[0]),
    .addr  (merged_addr[0]),
    .wdata (merged_wdata[0]),
    .rdata (merged_rdata[0])
  );

  cmp_merged_bank u_mbank1 (
    .clk   (core_clk),
    .ce    (merged_ce[1]),
    .we    (mb_wr_en[1]),
    .addr  (merged_addr[1]),
    .wdata (merged_wdata[1]),
    .rdata (merged_rdata[1])
  );

  cmp_merged_bank u_mbank2 (
    .clk   (core_clk),
    .ce    (merged_ce[2]),
    .we    (mb_wr_en[2]),
    .addr  (merged_addr[2]),
    .wdata (merged_wdata[2]),
    .rdata (merged_rdata[2])
  );

  cmp_merged_bank u_mbank3 (
    .clk   (core_clk),
    .ce    (merged_ce[3]),
    .we    (mb_wr_en[3]),
    .addr  (merged_addr[3]),
    .wdata (merged_wdata[3]),
    .rdata (merged_rdata[3])
  );

  cmp_merged_bank u_mbank4 (
    .clk   (core_clk),
    .ce    (merged_ce[4]),
    .we    (mb_wr_en[4]),
    .addr  (merged_addr[4]),
    .wdata (merged_wdata[4]),
    .rdata (merged_rdata[4])
  );

  cmp_merged_bank u_mbank5 (
    .clk   (core_clk),
    .ce    (merged_ce[5]),
    .we    (mb_wr_en[5]),
    .addr  (merged_addr[5]),
    .wdata (merged_wdata[5]),
    .rdata (merged_rdata[5])
  );

  cmp_merged_bank u_mbank6 (
    .clk   (core_clk),
    .ce    (merged_ce[6]),
    .we    (mb_wr_en[6]),
    .addr  (merged_addr[6]),
    .wdata (merged_wdata[6]),
    .rdata (merged_rdata[6])
  );

  cmp_merged_bank u_mbank7 (
    .clk   (core_clk),
    .ce    (merged_ce[7]),
    .we    (mb_wr_en[7]),
    .addr  (merged_addr[7]),
    .wdata (merged_wdata[7]),
    .rdata (merged_rdata[7])
  );

  // partitions
  cmp_channel u_chan0 (
    .rx_clk         (rx_clk_0),
    .rx_data        (rx_data_0),
    .rx_frame       (rx_frame_0),
    .rx_rst_n       (rx_rst_n_0),
    .rx_credit      (rx_credit_0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[0]),
    .lb_rd_en       (lb_rd_en[0]),
    .lb_rd_addr     (lb_rd_addr[0]),
    .lb_rd_data     (lb_rd_data[0]),
    .lb_wr_ptr      (lb_wr_ptr[0]),
    .lb_rd_ptr      (lb_rd_ptr[0]),
    .mb_wr_next     (mb_wr_next[0]),
    .mb_wr_en       (mb_wr_en[0]),
    .mb_wr_addr     (mb_wr_addr[0]),
    .mb_wr_data     (mb_wr_data[0]),
    .mb_wr_limit    (mb_wr_limit[0]),
    .tile_grant     (tile_grant[0]),
    .tile_done      (tile_done[0]),
    .tile_id        (tile_id[0]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  cmp_channel u_chan1 (
    .rx_clk         (rx_clk_1),
    .rx_data        (rx_data_1),
    .rx_frame       (rx_frame_1),
    .rx_rst_n       (rx_rst_n_1),
    .rx_credit      (rx_credit_1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[1]),
    .lb_rd_en       (lb_rd_en[1]),
    .lb_rd_addr     (lb_rd_addr[1]),
    .lb_rd_data     (lb_rd_data[1]),
    .lb_wr_ptr      (lb_wr_ptr[1]),
    .lb_rd_ptr      (lb_rd_ptr[1]),
    .mb_wr_next     (mb_wr_next[1]),
    .mb_wr_en       (mb_wr_en[1]),
    .mb_wr_addr     (mb_wr_addr[1]),
    .mb_wr_data     (mb_wr_data[1]),
    .mb_wr_limit    (mb_wr_limit[1]),
    .tile_grant     (tile_grant[1]),
    .tile_done      (tile_done[1]),
    .tile_id        (tile_id[1]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  cmp_channel u_chan2 (
    .rx_clk         (rx_clk_2),
    .rx_data        (rx_data_2),
    .rx_frame       (rx_frame_2),
    .rx_rst_n       (rx_rst_n_2),
    .rx_credit      (rx_credit_2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[2]),
    .lb_rd_en       (lb_rd_en[2]),
    .lb_rd_addr     (lb_rd_addr[2]),
    .lb_rd_data     (lb_rd_data[2]),
    .lb_wr_ptr      (lb_wr_ptr[2]),
    .lb_rd_ptr      (lb_rd_ptr[2]),
    .mb_wr_next     (mb_wr_next[2]),
    .mb_wr_en       (mb_wr_en[2]),
    .mb_wr_addr     (mb_wr_addr[2]),
    .mb_wr_data     (mb_wr_data[2]),
    .mb_wr_limit    (mb_wr_limit[2]),
    .tile_grant     (tile_grant[2]),
    .tile_done      (tile_done[2]),
    .tile_id        (tile_id[2]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  cmp_channel u_chan3 (
    .rx_clk         (rx_clk_3),
    .rx_data        (rx_data_3),
    .rx_frame       (rx_frame_3),
    .rx_rst_n       (rx_rst_n_3),
    .rx_credit      (rx_credit_3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[3]),
    .lb_rd_en       (lb_rd_en[3]),
    .lb_rd_addr     (lb_rd_addr[3]),
    .lb_rd_data     (lb_rd_data[3]),
    .lb_wr_ptr      (lb_wr_ptr[3]),
    .lb_rd_ptr      (lb_rd_ptr[3]),
    .mb_wr_next     (mb_wr_next[3]),
    .mb_wr_en       (mb_wr_en[3]),
    .mb_wr_addr     (mb_wr_addr[3]),
    .mb_wr_data     (mb_wr_data[3]),
    .mb_wr_limit    (mb_wr_limit[3]),
    .tile_grant     (tile_grant[3]),
    .tile_done      (tile_done[3]),
    .tile_id        (tile_id[3]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  cmp_channel u_chan4 (
    .rx_clk         (rx_clk_4),
    .rx_data        (rx_data_4),
    .rx_frame       (rx_frame_4),
    .rx_rst_n       (rx_rst_n_4),
    .rx_credit      (rx_credit_4),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[4]),
    .lb_rd_en       (lb_rd_en[4]),
    .lb_rd_addr     (lb_rd_addr[4]),
    .lb_rd_data     (lb_rd_data[4]),
    .lb_wr_ptr      (lb_wr_ptr[4]),
    .lb_rd_ptr      (lb_rd_ptr[4]),
    .mb_wr_next     (mb_wr_next[4]),
    .mb_wr_en       (mb_wr_en[4]),
    .mb_wr_addr     (mb_wr_addr[4]),
    .mb_wr_data     (mb_wr_data[4]),
    .mb_wr_limit    (mb_wr_limit[4]),
    .tile_grant     (tile_grant[4]),
    .tile_done      (tile_done[4]),
    .tile_id        (tile_id[4]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  cmp_channel u_chan5 (
    .rx_clk         (rx_clk_5),
    .rx_data        (rx_data_5),
    .rx_frame       (rx_frame_5),
    .rx_rst_n       (rx_rst_n_5),
    .rx_credit      (rx_credit_5),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[5]),
    .lb_rd_en       (lb_rd_en[5]),
    .lb_rd_addr     (lb_rd_addr[5]),
    .lb_rd_data     (lb_rd_data[5]),
    .lb_wr_ptr      (lb_wr_ptr[5]),
    .lb_rd_ptr      (lb_rd_ptr[5]),
    .mb_wr_next     (mb_wr_next[5]),
    .mb_wr_en       (mb_wr_en[5]),
    .mb_wr_addr     (mb_wr_addr[5]),
    .mb_wr_data     (mb_wr_data[5]),
    .mb_wr_limit    (mb_wr_limit[5]),
    .tile_grant     (tile_grant[5]),
    .tile_done      (tile_done[5]),
    .tile_id        (tile_id[5]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  cmp_channel u_chan6 (
    .rx_clk         (rx_clk_6),
    .rx_data        (rx_data_6),
    .rx_frame       (rx_frame_6),
    .rx_rst_n       (rx_rst_n_6),
    .rx_credit      (rx_credit_6),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[6]),
    .lb_rd_en       (lb_rd_en[6]),
    .lb_rd_addr     (lb_rd_addr[6]),
    .lb_rd_data     (lb_rd_data[6]),
    .lb_wr_ptr      (lb_wr_ptr[6]),
    .lb_rd_ptr      (lb_rd_ptr[6]),
    .mb_wr_next     (mb_wr_next[6]),
    .mb_wr_en       (mb_wr_en[6]),
    .mb_wr_addr     (mb_wr_addr[6]),
    .mb_wr_data     (mb_wr_data[6]),
    .mb_wr_limit    (mb_wr_limit[6]),
    .tile_grant     (tile_grant[6]),
    .tile_done      (tile_done[6]),
    .tile_id        (tile_id[6]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  cmp_channel u_chan7 (
    .rx_clk         (rx_clk_7),
    .rx_data        (rx_data_7),
    .rx_frame       (rx_frame_7),
    .rx_rst_n       (rx_rst_n_7),
    .rx_credit      (rx_credit_7),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_chan[7]),
    .lb_rd_en       (lb_rd_en[7]),
    .lb_rd_addr     (lb_rd_addr[7]),
    .lb_rd_data     (lb_rd_data[7]),
    .lb_wr_ptr      (lb_wr_ptr[7]),
    .lb_rd_ptr      (lb_rd_ptr[7]),
    .mb_wr_next     (mb_wr_next[7]),
    .mb_wr_en       (mb_wr_en[7]),
    .mb_wr_addr     (mb_wr_addr[7]),
    .mb_wr_data     (mb_wr_data[7]),
    .mb_wr_limit    (mb_wr_limit[7]),
    .tile_grant     (tile_grant[7]),
    .tile_done      (tile_done[7]),
    .tile_id        (tile_id[7]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n_chan[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

endmodule
