module chan_regs
  import cmp_pkg::pixel_t;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        peer_err_format,
  input  logic        peer_err_order,
  input  logic        peer_err_overlap,
  input  logic        peer_err_overflow,
  input  logic        local_err_format,
  input  logic        local_err_order,
  input  logic        local_err_overlap,
  input  logic        local_err_overflow,
  input  logic        err_mismatch,
  input  logic        peer_absent,
  input  logic        tile_done,
  output pixel_t      clear_pixel
);

  localparam logic [7:0] ADDRESS_CLEAR_COLOR = 8'h40;
  localparam logic [7:0] ADDRESS_CLEAR_DEPTH = 8'h44;
  localparam logic [7:0] ADDRESS_PEER_ERRORS = 8'h48;
  localparam logic [7:0] ADDRESS_LOCAL_ERRORS = 8'h4C;
  localparam logic [7:0] ADDRESS_LINK_STATUS = 8'h50;
  localparam logic [7:0] ADDRESS_TILES_MERGED = 8'h54;

  logic        request_valid;
  logic        request_write;
  logic        request_broadcast;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  logic        write_accepted;

  logic [7:0]  peer_format_count;
  logic [7:0]  peer_order_count;
  logic [7:0]  peer_overlap_count;
  logic [7:0]  peer_overflow_count;
  logic [7:0]  local_format_count;
  logic [7:0]  local_order_count;
  logic [7:0]  local_overlap_count;
  logic [7:0]  local_overflow_count;
  logic [7:0]  mismatch_count;
  logic [15:0] tiles_merged;
  logic        clear_peer_errors;
  logic        clear_local_errors;
  logic        clear_link_status;

  ring_node #(
    .BROADCAST (1'b1)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_broadcast (request_broadcast),
    .request_address   (request_address),
    .request_data      (request_data),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // read data and errors
  always_comb begin
    response_data = '0;
    response_error = 1'b0;
    case (request_address)
      ADDRESS_CLEAR_COLOR: begin
        response_data = clear_pixel.color;
      end

      ADDRESS_CLEAR_DEPTH: begin
        response_data = {8'd0, clear_pixel.depth};
      end

      ADDRESS_PEER_ERRORS: begin
        response_data = {peer_overflow_count, peer_overlap_count, peer_order_count, peer_format_count};
        response_error = request_broadcast;
      end

      ADDRESS_LOCAL_ERRORS: begin
        response_data = {local_overflow_count, local_overlap_count, local_order_count, local_format_count};
        response_error = request_broadcast;
      end

      ADDRESS_LINK_STATUS: begin
        response_data = {23'd0, peer_absent, mismatch_count};
        response_error = request_broadcast;
      end

      ADDRESS_TILES_MERGED: begin
        response_data = {16'd0, tiles_merged};
        response_error = request_write;
      end

      default: begin
        response_error = 1'b1;
      end
    endcase
  end

  assign write_accepted = request_valid & request_write & ~response_error;
  assign clear_peer_errors = write_accepted & (request_address == ADDRESS_PEER_ERRORS);
  assign clear_local_errors = write_accepted & (request_address == ADDRESS_LOCAL_ERRORS);
  assign clear_link_status = write_accepted & (request_address == ADDRESS_LINK_STATUS);

  // clear pixel
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_pixel.color <= '0;
      clear_pixel.depth <= 24'hFFFFFF;
    end else if (write_accepted) begin
      if (request_address == ADDRESS_CLEAR_COLOR) begin
        clear_pixel.color <= request_data;
      end
      if (request_address == ADDRESS_CLEAR_DEPTH) begin
        clear_pixel.depth <= request_data[23:0];
      end
    end
  end

  // error counters
  // a write clears a counter, and an error in the same cycle is counted after the clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      peer_format_count <= '0;
      peer_order_count <= '0;
      peer_overlap_count <= '0;
      peer_overflow_count <= '0;
    end else begin
      peer_format_count <= saturating_count(clear_peer_errors ? 8'd0 : peer_format_count, peer_err_format);
      peer_order_count <= saturating_count(clear_peer_errors ? 8'd0 : peer_order_count, peer_err_order);
      peer_overlap_count <= saturating_count(clear_peer_errors ? 8'd0 : peer_overlap_count, peer_err_overlap);
      peer_overflow_count <= saturating_count(clear_peer_errors ? 8'd0 : peer_overflow_count, peer_err_overflow);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      local_format_count <= '0;
      local_order_count <= '0;
      local_overlap_count <= '0;
      local_overflow_count <= '0;
    end else begin
      local_format_count <= saturating_count(clear_local_errors ? 8'd0 : local_format_count, local_err_format);
      local_order_count <= saturating_count(clear_local_errors ? 8'd0 : local_order_count, local_err_order);
      local_overlap_count <= saturating_count(clear_local_errors ? 8'd0 : local_overlap_count, local_err_overlap);
      local_overflow_count <= saturating_count(clear_local_errors ? 8'd0 : local_overflow_count, local_err_overflow);
    end
  end

  // link status
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mismatch_count <= '0;
    end else begin
      mismatch_count <= saturating_count(clear_link_status ? 8'd0 : mismatch_count, err_mismatch);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tiles_merged <= '0;
    end else if (tile_done) begin
      tiles_merged <= tiles_merged + 16'd1;
    end
  end

  function automatic logic [7:0] saturating_count(input logic [7:0] count, input logic increment);
    if (increment && count != 8'hFF) begin
      return count + 8'd1;
    end
    return count;
  endfunction

endmodule
