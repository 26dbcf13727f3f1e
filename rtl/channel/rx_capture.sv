module rx_capture (
  input  logic        rx_clk,
  input  logic        reset,
  input  logic [15:0] rx_data,
  input  logic        rx_frame,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_first
);

  logic [15:0] capture_rise_data;
  logic        capture_rise_frame;
  logic [15:0] capture_fall_data;
  logic        capture_fall_frame;

  // lane capture
  // the 34 capture flops sample the pins directly and carry no reset, so that every lane
  // sees the same cell between pin and flop and the lanes stay matched
  always_ff @(posedge rx_clk) begin
    capture_rise_data <= rx_data;
    capture_rise_frame <= rx_frame;
  end

  always_ff @(negedge rx_clk) begin
    capture_fall_data <= rx_data;
  end

  always_ff @(negedge rx_clk) begin
    capture_fall_frame <= rx_frame;
  end

  // word assembly
  always_ff @(posedge rx_clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_first <= 1'b0;
    end else begin
      word_valid <= capture_rise_frame;
      word_data <= {capture_fall_data, capture_rise_data};
      word_first <= capture_rise_frame & capture_fall_frame;
    end
  end

endmodule
