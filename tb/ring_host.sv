module ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  output int         errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODES = 9;
  localparam int NODE_DELAY = 40;

  logic [47:0] received [$];
  logic [47:0] assembling;
  int          byte_count;
  int          reset_edges;
  int          release_edges;
  bit          reset_seen;
  bit          reset_during;
  bit          outstanding;
  longint      ring_cycle;

  function automatic void report(string text);
    errors++;
    $display("ERROR %0t ring: %s", $time, text);
  endfunction

  // rising edges since the reset port last changed, of which ring flip-flops take the fourth
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 2) begin
        reset_seen = 1'b1;
      end
    end else begin
      reset_edges = 0;
      release_edges++;
    end
  end

  // packets at ring_out
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      reset_during = 1'b1;
    end

    if (reset_seen && ring_out_valid && ((!ring_rst_n && reset_edges >= 5) || (ring_rst_n && release_edges <= 4))) begin
      report("ring_out_valid high while ring reset is in effect");
    end

    if (!reset_seen || !ring_rst_n) begin
      byte_count = 0;
    end else if (ring_out_valid) begin
      assembling[8*byte_count +: 8] = ring_out_data;
      byte_count++;
      if (byte_count == 6) begin
        if (!outstanding) begin
          report($sformatf("packet %h returned with no packet outstanding", assembling));
        end
        received.push_back(assembling);
        byte_count = 0;
      end
    end else if (byte_count != 0) begin
      report($sformatf("packet cut short after %0d bytes at ring_out", byte_count));
      byte_count = 0;
    end
  end

  // one packet out, wait for its return
  task automatic transact(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                          output logic [7:0] returned_command, output logic [31:0] returned_data,
                          output bit returned);
    logic [47:0] packet;
    logic [47:0] back;
    int          waited;

    packet = {data, address, command};
    received.delete();
    reset_during = 1'b0;
    outstanding = 1'b1;
    returned = 1'b0;
    returned_command = '0;
    returned_data = '0;

    @(posedge ring_clk);
    #(1.0);
    for (int i = 0; i < 6; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[8*i +: 8];
      @(posedge ring_clk);
      #(1.0);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);

    waited = 0;
    // a ring reset drops the packet in flight, so stop waiting once it is released
    while (received.size() == 0 && waited < NODES * NODE_DELAY + 20 && !(reset_during && ring_rst_n)) begin
      @(posedge ring_clk);
      waited++;
    end

    if (received.size() > 0) begin
      back = received.pop_front();
      returned = 1'b1;
      returned_command = back[7:0];
      returned_data = back[47:16];
      if (back[15:8] != address) begin
        report($sformatf("packet %h returned with address %h", packet, back[15:8]));
      end
    end else if (!reset_during) begin
      report($sformatf("packet %h did not return within %0d ring cycles", packet, waited));
    end
    outstanding = 1'b0;
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    errors = 0;
  end

endmodule
