module cmp_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stages [STAGES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= '0;
    end else begin
      stage1 <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < STAGES - 1; i++) begin
        stages[i] <= '0;
      end
    end else begin
      stages[0] <= stage1;
      for (int i = 1; i < STAGES - 1; i++) begin
        stages[i] <= stages[i-1];
      end
    end
  end

  assign data_out = stages[STAGES-2];

endmodule
