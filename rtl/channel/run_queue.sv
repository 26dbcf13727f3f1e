module run_queue
  import cmp_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       flush,
  input  logic       push,
  input  run_entry_t entry,
  output logic       space,
  input  logic       pop,
  output run_entry_t head0,
  output logic       head0_valid,
  output run_entry_t head1,
  output logic       head1_valid
);

  localparam int DEPTH = RUN_QUEUE_DEPTH;

  run_entry_t entries [DEPTH];
  run_entry_t next_entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] above_valid;
  logic [DEPTH-1:0] below_valid;
  logic [DEPTH-1:0] shift_in;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] slot_clock;

  // neighbour valids
  assign above_valid = {1'b0, valid[DEPTH-1:1]};
  assign below_valid = {valid[DEPTH-2:0], 1'b1};

  // slot selects
  assign shift_in = {DEPTH{pop}} & above_valid;
  assign push_here = pop ? {DEPTH{push}} & valid & ~above_valid : {DEPTH{push}} & ~valid & below_valid;
  assign load = shift_in | push_here;
  assign next_valid = pop ? above_valid | ({DEPTH{push}} & valid) : valid | ({DEPTH{push}} & below_valid);

  // entry storage
  // Entries carry no reset because only the valid bits decide what the aligner reads.
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    if (i == DEPTH - 1) begin : top
      assign next_entry[i] = entry;
    end
    else begin : inner
      assign next_entry[i] = shift_in[i] ? entries[i+1] : entry;
    end

    cmp_icg u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[i])
    );

    run_entry_t stored;

    always_ff @(posedge slot_clock[i]) begin
      stored <= next_entry[i];
    end

    assign entries[i] = stored;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      valid <= '0;
    end
    else begin
      valid <= next_valid;
    end
  end

  // heads
  assign head0 = entries[0];
  assign head0_valid = valid[0];
  assign head1 = entries[1];
  assign head1_valid = valid[1];
  assign space = !valid[DEPTH-1];

  // Assertions start at the first reset, because the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis removes it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  pop_when_valid: assert property (@(posedge clk) disable iff (reset || flush || !reset_seen) !(pop) || valid[0]);
  push_when_space: assert property (@(posedge clk) disable iff (reset || flush || !reset_seen) !(push && !pop) || !valid[DEPTH-1]);

endmodule
