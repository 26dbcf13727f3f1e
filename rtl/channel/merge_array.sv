module merge_array
  import cmp_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(MERGE_WIDTH + 1)
)
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     enable,
  input  pixel_t                   clear_pixel,

  input  logic                     seg_valid,
  input  logic [7:0]               seg_start,
  input  logic [COUNT_BITS-1:0]    seg_count,
  input  logic [MERGE_WIDTH-1:0]   peer_valid,
  input  pixel_t [MERGE_WIDTH-1:0] peer_pixel,
  input  logic [MERGE_WIDTH-1:0]   local_valid,
  input  pixel_t [MERGE_WIDTH-1:0] local_pixel,
  input  logic                     seg_tile_end,
  input  logic [15:0]              seg_tile_id,

  output logic                     out_valid,
  output logic [7:0]               out_start,
  output logic [COUNT_BITS-1:0]    out_count,
  output pixel_t [MERGE_WIDTH-1:0] out_pixel,
  output logic                     out_tile_end,
  output logic [15:0]              out_tile_id
);

  logic [2:0]            stage_valid;
  logic [2:0]            stage_tile_end;
  logic [7:0]            stage_start [3];
  logic [COUNT_BITS-1:0] stage_count [3];
  logic [15:0]           stage_tile_id [3];

  // segment control
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_tile_end <= '0;
    end
    else if (enable) begin
      stage_valid <= {stage_valid[1:0], seg_valid};
      stage_tile_end <= {stage_tile_end[1:0], seg_tile_end};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      stage_start[0] <= seg_start;
      stage_count[0] <= seg_count;
      stage_tile_id[0] <= seg_tile_id;
      for (int s = 1; s < 3; s++) begin
        stage_start[s] <= stage_start[s-1];
        stage_count[s] <= stage_count[s-1];
        stage_tile_id[s] <= stage_tile_id[s-1];
      end
    end
  end

  assign out_valid = stage_valid[2];
  assign out_start = stage_start[2];
  assign out_count = stage_count[2];
  assign out_tile_end = stage_tile_end[2];
  assign out_tile_id = stage_tile_id[2];

  // lanes
  for (genvar i = 0; i < MERGE_WIDTH; i++) begin : lane
    merge_lane u_lane (
      .clk          (clk),
      .test_enable  (test_enable),
      .select_load  (enable && seg_valid),
      .product_load (enable && stage_valid[0]),
      .result_load  (enable && stage_valid[1]),
      .clear_pixel  (clear_pixel),
      .peer_valid   (peer_valid[i]),
      .peer_pixel   (peer_pixel[i]),
      .local_valid  (local_valid[i]),
      .local_pixel  (local_pixel[i]),
      .merged_pixel (out_pixel[i])
    );
  end

endmodule
