module top_regs (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        start,
  input  logic        busy,
  input  logic        frame_done,
  output logic [39:0] fb_base,
  output logic [23:0] fb_pitch,
  output logic [15:0] frame_tiles,
  input  logic [15:0] tiles_written,
  input  logic        axi_error
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_FB_BASE_LO = 8'h0C;
  localparam logic [7:0] ADDRESS_FB_BASE_HI = 8'h10;
  localparam logic [7:0] ADDRESS_FB_PITCH = 8'h14;
  localparam logic [7:0] ADDRESS_FRAME_TILES = 8'h18;
  localparam logic [7:0] ADDRESS_TILES_WRITTEN = 8'h1C;
  localparam logic [7:0] ADDRESS_AXI_ERRORS = 8'h20;
  localparam logic [31:0] BLOCK_ID = 32'h0C3A0001;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  logic        write_accepted;
  logic        frame_active;
  logic [15:0] axi_error_count;
  logic [39:6] fb_base_bits;
  logic [23:6] fb_pitch_bits;

  // broadcasts address the channels only, so this node passes them on untouched
  ring_node #(
    .BROADCAST (1'b0)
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
    .request_broadcast (),
    .request_address   (request_address),
    .request_data      (request_data),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // the start pulse counts as busy until the scheduler raises busy
  assign frame_active = busy | start;

  // read data and errors
  always_comb begin
    response_data = '0;
    response_error = 1'b0;
    case (request_address)
      ADDRESS_ID: begin
        response_data = BLOCK_ID;
        response_error = request_write;
      end

      ADDRESS_CTRL: begin
        response_error = request_write & request_data[0] & frame_active;
      end

      // both bits are scheduler flops that change on one edge, so no read falls between them
      ADDRESS_STATUS: begin
        response_data = {30'd0, frame_done, busy};
        response_error = request_write;
      end

      ADDRESS_FB_BASE_LO: begin
        response_data = {fb_base[31:6], 6'd0};
        response_error = request_write & frame_active;
      end

      ADDRESS_FB_BASE_HI: begin
        response_data = {24'd0, fb_base[39:32]};
        response_error = request_write & frame_active;
      end

      ADDRESS_FB_PITCH: begin
        response_data = {8'd0, fb_pitch[23:6], 6'd0};
        response_error = request_write & frame_active;
      end

      ADDRESS_FRAME_TILES: begin
        response_data = {16'd0, frame_tiles};
        response_error = request_write & frame_active;
      end

      ADDRESS_TILES_WRITTEN: begin
        response_data = {16'd0, tiles_written};
        response_error = request_write;
      end

      ADDRESS_AXI_ERRORS: begin
        response_data = {16'd0, axi_error_count};
      end

      default: begin
        response_error = 1'b1;
      end
    endcase
  end

  assign write_accepted = request_valid & request_write & ~response_error;
  assign fb_base = {fb_base_bits, 6'd0};
  assign fb_pitch = {fb_pitch_bits, 6'd0};

  // frame control
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start <= 1'b0;
    end else begin
      start <= write_accepted & (request_address == ADDRESS_CTRL) & request_data[0];
    end
  end

  // frame setup
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fb_base_bits <= '0;
      fb_pitch_bits <= '0;
      frame_tiles <= '0;
    end else if (write_accepted) begin
      case (request_address)
        ADDRESS_FB_BASE_LO: begin
          fb_base_bits[31:6] <= request_data[31:6];
        end

        ADDRESS_FB_BASE_HI: begin
          fb_base_bits[39:32] <= request_data[7:0];
        end

        ADDRESS_FB_PITCH: begin
          fb_pitch_bits <= request_data[23:6];
        end

        ADDRESS_FRAME_TILES: begin
          frame_tiles <= request_data[15:0];
        end

        default: begin
        end
      endcase
    end
  end

  // axi error count
  // a write clears the count, and a response error in the same cycle is counted after the clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_error_count <= '0;
    end else if (write_accepted && request_address == ADDRESS_AXI_ERRORS) begin
      axi_error_count <= {15'd0, axi_error};
    end else if (axi_error && axi_error_count != 16'hFFFF) begin
      axi_error_count <= axi_error_count + 16'd1;
    end
  end

endmodule
