module axi_slave (
  input  logic         core_clk,
  input  logic         aresetn,
  input  int           stall_percent,
  input  int           response_delay,
  input  int           error_every,
  input  int           early_w_percent,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output int           bursts,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [255:0] memory [logic [39:0]];
  int           row_writes [logic [39:0]];
  longint       row_aw_cycle [logic [39:0]];
  longint       row_w_cycle [logic [39:0]];
  localparam int OUTSTANDING = 16;

  // responses past this count are held until the bench raises it
  int           response_limit = 1 << 30;

  logic [39:0]  announced [$];
  logic [511:0] written [$];
  logic [255:0] beat_data [2];
  longint       response_due [$];
  logic [1:0]   response_code [$];
  int           beat;
  int           responses;
  int           error_responses;
  int           reset_edges;
  int           release_edges;
  bit           reset_seen;
  bit           checking;
  bit           aw_take;
  bit           w_take;
  bit           b_take;
  bit           aw_waiting;
  bit           w_waiting;
  logic [52:0]  aw_held;
  logic [288:0] w_held;
  longint       core_cycle;
  logic [39:0]  frame_addresses [$];
  int           aw_count;
  int           w0_count;
  int           w1_count;
  int           b_count;
  longint       first_aw_cycle;
  longint       last_w_cycle;
  longint       last_due;

  function automatic void report(string text);
    errors++;
    $display("ERROR %0t axi: %s", $time, text);
  endfunction

  function automatic void complete(logic [39:0] address, logic [511:0] data);
    memory[address] = data[255:0];
    memory[address + 40'd32] = data[511:256];
    bursts++;
    frame_addresses.push_back(address);
    row_w_cycle[address] = core_cycle;
    if (row_writes.exists(address)) begin
      row_writes[address]++;
      report($sformatf("row %h written twice in one frame", address));
    end else begin
      row_writes[address] = 1;
    end
    last_due = last_due > core_cycle ? last_due : core_cycle;
    last_due = last_due + longint'($urandom_range(response_delay));
    response_due.push_back(last_due);
    responses++;
    response_code.push_back(error_every > 0 && responses % error_every == 0 ? SLVERR : OKAY);
  endfunction

  function automatic bit idle();
    return announced.size() == 0 && written.size() == 0 && response_due.size() == 0 && beat == 0;
  endfunction

  function automatic void clear_memory();
    memory.delete();
    row_writes.delete();
    row_aw_cycle.delete();
    row_w_cycle.delete();
  endfunction

  function automatic void frame_begin();
    row_writes.delete();
    frame_addresses.delete();
    first_aw_cycle = -1;
    last_w_cycle = -1;
    bursts = 0;
  endfunction

  function automatic logic [511:0] row(logic [39:0] address);
    logic [511:0] value;
    value = 'x;
    if (memory.exists(address)) begin
      value[255:0] = memory[address];
    end
    if (memory.exists(address + 40'd32)) begin
      value[511:256] = memory[address + 40'd32];
    end
    return value;
  endfunction

  function automatic bit row_written(logic [39:0] address);
    return memory.exists(address) && memory.exists(address + 40'd32);
  endfunction

  function automatic int rows_stored();
    return memory.num() / 2;
  endfunction

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = OKAY;
    errors = 0;
    bursts = 0;
  end

  // everything on the falling edge: finish the edge just past, drive for the next one
  // rising edges since the reset port last changed, of which core flip-flops take the fourth
  always @(posedge core_clk) begin
    if (!aresetn) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 5) begin
        reset_seen = 1'b1;
      end
    end else begin
      reset_edges = 0;
      release_edges++;
    end
  end

  always @(negedge core_clk) begin
    core_cycle++;
    checking = reset_seen && aresetn && release_edges > 4;

    // payload held while valid waited at the edge just past
    if (checking && aw_waiting && (!axi_awvalid || {axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != aw_held)) begin
      report("AW payload or valid changed while waiting for awready");
    end
    if (checking && w_waiting && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held)) begin
      report("W payload or valid changed while waiting for wready");
    end

    if (b_take) begin
      b_count++;
      if (response_code[0] != OKAY) begin
        error_responses++;
      end
      void'(response_due.pop_front());
      void'(response_code.pop_front());
    end

    // ready and response for the next edge
    if (!aresetn) begin
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
      announced.delete();
      written.delete();
      response_due.delete();
      response_code.delete();
      beat = 0;
      last_due = 0;
    end else begin
      axi_awready = $urandom_range(99) >= stall_percent;
      axi_wready = $urandom_range(99) >= stall_percent
                   && (announced.size() > 0 || $urandom_range(99) < early_w_percent);
      if (b_take || !axi_bvalid) begin
        axi_bvalid = response_due.size() > 0 && response_due[0] <= core_cycle && b_count < response_limit;
        axi_bresp = response_code.size() > 0 ? response_code[0] : OKAY;
      end
    end

    if (reset_seen && ((!aresetn && reset_edges >= 5) || (aresetn && release_edges <= 4))) begin
      if (axi_awvalid || axi_wvalid) begin
        report("awvalid or wvalid high while core reset is in effect");
      end
    end
    if (checking && !axi_bready) begin
      report("bready low outside reset");
    end
    if (reset_seen && !aresetn && reset_edges >= 5 && axi_bready) begin
      report("bready high in reset");
    end

    // handshakes at the next edge
    aw_take = checking && axi_awvalid && axi_awready;
    w_take = checking && axi_wvalid && axi_wready;
    b_take = checking && axi_bvalid && axi_bready;
    aw_waiting = checking && axi_awvalid && !axi_awready;
    aw_held = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    w_waiting = checking && axi_wvalid && !axi_wready;
    w_held = {axi_wdata, axi_wstrb, axi_wlast};

    if (aw_take) begin
      if (axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'b01) begin
        report($sformatf("burst %h with awlen %0d awsize %0d awburst %0d", axi_awaddr, axi_awlen, axi_awsize,
                         axi_awburst));
      end
      if (axi_awaddr[5:0] != 6'd0) begin
        report($sformatf("row address %h not 64-byte aligned", axi_awaddr));
      end
      announced.push_back(axi_awaddr);
      aw_count++;
      row_aw_cycle[axi_awaddr] = core_cycle;
      if (first_aw_cycle < 0) begin
        first_aw_cycle = core_cycle;
      end
    end

    if (w_take) begin
      if (axi_wstrb != '1) begin
        report($sformatf("wstrb %h", axi_wstrb));
      end
      if (axi_wlast != (beat == 1)) begin
        report($sformatf("wlast %0d on beat %0d", axi_wlast, beat));
      end
      beat_data[beat] = axi_wdata;
      last_w_cycle = core_cycle;
      if (beat == 1) begin
        w1_count++;
        beat = 0;
        written.push_back({beat_data[1], beat_data[0]});
      end else begin
        w0_count++;
        beat = 1;
      end
    end

    // W data may lead its AW, so bursts complete when both have arrived
    while (announced.size() > 0 && written.size() > 0) begin
      complete(announced.pop_front(), written.pop_front());
    end
    if (written.size() > OUTSTANDING || announced.size() + response_due.size() > OUTSTANDING) begin
      report($sformatf("%0d bursts outstanding, %0d W bursts ahead of their AW",
                       announced.size() + response_due.size(), written.size()));
    end
  end

endmodule
