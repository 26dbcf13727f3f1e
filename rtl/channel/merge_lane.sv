module merge_lane
  import cmp_pkg::*;
(
  input  logic   clk,
  input  logic   test_enable,
  input  logic   select_load,
  input  logic   product_load,
  input  logic   result_load,
  input  pixel_t clear_pixel,
  input  logic   peer_valid,
  input  pixel_t peer_pixel,
  input  logic   local_valid,
  input  pixel_t local_pixel,
  output pixel_t merged_pixel
);

  logic        local_nearer;
  logic        local_wins;
  pixel_t      next_near;
  logic [31:0] next_far;
  logic [7:0]  transparency;
  logic        select_clock;
  logic        product_clock;
  logic        result_clock;

  pixel_t      select_near;
  logic [31:0] select_far;
  pixel_t      product_near;
  logic [15:0] product [4];
  logic [31:0] near_color;
  logic [7:0]  next_color [4];

  // depth test
  // A source that does not cover the pixel gives a far color of zero, which makes the blend below return the
  // near pixel unchanged.
  assign local_nearer = local_pixel.depth <= peer_pixel.depth;
  assign local_wins = local_valid && (!peer_valid || local_nearer);

  always_comb begin
    if (local_wins) begin
      next_near = local_pixel;
    end
    else if (peer_valid) begin
      next_near = peer_pixel;
    end
    else begin
      next_near = clear_pixel;
    end
  end

  always_comb begin
    if (!(local_valid && peer_valid)) begin
      next_far = 32'd0;
    end
    else if (local_nearer) begin
      next_far = peer_pixel.color;
    end
    else begin
      next_far = local_pixel.color;
    end
  end

  cmp_icg u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_near <= next_near;
    select_far <= next_far;
  end

  // far times transparency
  assign transparency = ~select_near.color[31:24];

  cmp_icg u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_near <= select_near;
    for (int k = 0; k < 4; k++) begin
      product[k] <= {8'd0, select_far[8*k +: 8]} * {8'd0, transparency} + 16'd128;
    end
  end

  // divide by 255 and add
  // The product already carries the rounding term 128, and adding its upper byte once more before the shift
  // gives round(x / 255) exactly for every 8-bit by 8-bit product.
  assign near_color = product_near.color;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] quotient;
      logic [8:0] sum;

      quotient = 8'((product[k] + {8'd0, product[k][15:8]}) >> 8);
      sum = {1'b0, near_color[8*k +: 8]} + {1'b0, quotient};
      next_color[k] = sum[8] ? 8'd255 : sum[7:0];
    end
  end

  cmp_icg u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    merged_pixel.depth <= product_near.depth;
    merged_pixel.color <= {next_color[3], next_color[2], next_color[1], next_color[0]};
  end

endmodule
