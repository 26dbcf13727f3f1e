module currant_cmp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_SPEC_NS = 10.0;

  // The ring is clocked at 500 MHz instead of the specification's 100 MHz in runs, and parts of runs, that apply
  // no core or ring reset. Every register access is a full trip round nine nodes, and at 100 MHz the trips would
  // fill most of each run. 500 MHz stays below the core clock.
  localparam real RING_FAST_NS = 2.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 50.0;
  localparam int RX_RESET_CYCLES = 16;
  localparam int CREDIT_LAG_CYCLES = 7;

  // The receive buffer takes words again on the tenth rx_clk edge after rx_rst_n or core_rst_n rises, once the
  // running flag has crossed to core_clk and link_reset back. A word is written two edges after it leaves the
  // link, so the link idles for seven cycles and sends on the eighth edge.
  localparam int LINK_RESTART_CYCLES = 7;

  // After a core reset alone the buffer takes words sent from the seventh edge on, so a word sent on the sixth,
  // two idle edges before the restart, is the last one it drops.
  localparam int JUNK_LEAD = 2;

  // Ring logic leaves reset on the fourth ring_clk edge after ring_rst_n rises and takes bytes from the fifth.
  localparam int RING_RESTART_EDGES = 4;

  // ring resets swept over a write to the first channel node, in the ring cycles where the reset meets the packet
  // held in that node
  localparam int CHANNEL_SWEEP_FIRST = 9;
  localparam int CHANNEL_SWEEP_LAST = 10;

  // A node has taken a packet, decided, finished its handshake and sent the packet on within 24 ring cycles of
  // the packet's first byte, and the first channel node within 36.
  localparam int TOP_NODE_EDGES = 24;
  localparam int CHANNEL_NODE_EDGES = 36;

  // channel whose clear color changes in mid-frame
  localparam int CLEAR_CHANNEL = 3;

  // channel whose local bank is full when its next tile header comes, as in case full_bank
  localparam int FULL_CHANNEL = 5;

  // delays from a STATUS read's first byte to the release of the frame's last write response, in core cycles, at
  // the 500 MHz ring clock; the read meets the end of the frame at a delay of about 13
  localparam int STATUS_SWEEP_FIRST = 2;
  localparam int STATUS_SWEEP_LAST = 25;

  // core resets met by a waiting AXI valid
  localparam real AXI_RESET_NS = 60.0;
  localparam int AXI_RESET_ROUNDS = 4;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] FB_BASE_LO = 8'h0c;
  localparam logic [7:0] FB_BASE_HI = 8'h10;
  localparam logic [7:0] FB_PITCH = 8'h14;
  localparam logic [7:0] FRAME_TILES = 8'h18;
  localparam logic [7:0] TILES_WRITTEN = 8'h1c;
  localparam logic [7:0] AXI_ERRORS = 8'h20;
  localparam logic [7:0] CLEAR_COLOR = 8'h40;
  localparam logic [7:0] CLEAR_DEPTH = 8'h44;
  localparam logic [7:0] PEER_ERRORS = 8'h48;
  localparam logic [7:0] LOCAL_ERRORS = 8'h4c;
  localparam logic [7:0] LINK_STATUS = 8'h50;
  localparam logic [7:0] TILES_MERGED = 8'h54;

  // clocks and resets
  real         core_period = 1.0;
  real         ring_period = RING_SPEC_NS;
  logic        link_locked;
  int          grid_ps;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  rx_rst_n = '0;
  longint      cycle;
  int          ring_open_edges;
  int          reset_low_edges;
  int          reset_valid_edges;

  // dut ports
  logic         ls_valid;
  logic         ls_ready;
  logic [127:0] ls_data;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   rx_clk;
  logic [15:0]  rx_data [CHANNELS];
  logic [7:0]   rx_frame;
  logic [7:0]   rx_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;

  // bench controls
  string        test_name;
  logic         test_chosen = 1'b0;
  string        case_name;
  int           seed;
  logic [511:0] case_dir;
  int           load_serial;
  logic         sources_enabled;
  int           restart_frame;
  int           local_limit;
  int           local_idle;
  logic         junk_in_reset;
  int           junk_lead;
  int           link_tile_limit [CHANNELS];
  int           link_sent_limit [CHANNELS];
  logic [7:0]   link_stopped = '0;
  logic [7:0]   link_follow_credits = '0;
  int           link_uncredited [CHANNELS];
  logic [7:0]   link_resume;
  int           link_idle [CHANNELS];
  int           credit_delay [CHANNELS];
  int           link_words [CHANNELS];
  int           period_ps [CHANNELS];
  int           phase_ps [CHANNELS];
  int           restart_wait;
  int           stall_percent;
  int           response_delay;
  int           error_every;
  int           early_w_percent;
  int           link_sent [CHANNELS];
  int           link_pulses [CHANNELS];
  int           link_pixels [CHANNELS];
  int           link_first_words [CHANNELS];
  longint       link_first_ps [CHANNELS];
  longint       link_last_ps [CHANNELS];
  longint       link_first_lag_ps [CHANNELS];
  int           link_first_credits [CHANNELS];
  int           link_errors [CHANNELS];
  logic [7:0]   link_reset;
  int           local_accepted;
  int           local_errors;
  int           axi_bursts;
  int           axi_errors;
  int           ring_errors;
  int           errors;
  logic [7:0]   returned_command;
  logic [31:0]  peer_errors_read [CHANNELS];
  logic [31:0]  local_errors_read [CHANNELS];
  logic [31:0]  link_status_read [CHANNELS];
  logic [31:0]  tiles_merged_read [CHANNELS];

  // case data
  logic [39:0]  meta [int];
  logic [551:0] expect_lines [int];
  logic [511:0] expect_row [logic [39:0]];
  logic [511:0] alone_row [logic [39:0]];
  logic [511:0] second_row [logic [39:0]];
  int           clear_peer_next [int];
  longint       clear_peer_end [int];
  int           row_tile [logic [39:0]];
  int           frames;
  int           tiles_done;

  assign link_reset = ~rx_rst_n | {8{~core_rst_n}};

  // Every delay of the bench is a constant, because a single delay that Verilator cannot prove nonzero makes it
  // schedule zero delays everywhere, which took about 40% of the run time in the build of tb/run.sh. The clocks
  // therefore run at the periods given here, and a run given another period fails.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ring edges fall between core edges, on the quarter grid of the locked links
  initial begin
    #(CORE_PERIOD_NS / 4.0);
    forever begin
      if (ring_period == RING_SPEC_NS) begin
        #(RING_SPEC_NS / 2.0);
      end else begin
        #(RING_FAST_NS / 2.0);
      end
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // AXI valids against ARESETn. core_rst_n may change anywhere in a cycle, so each rising edge is judged from the
  // values 10 ps ahead of it, from the first edge at power-up on.
  initial begin
    #(CORE_PERIOD_NS / 2.0 - 0.01);
    forever begin
      if (core_rst_n) begin
        reset_low_edges = 0;
      end else begin
        reset_low_edges++;
        reset_valid_edges++;
        if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
          report($sformatf("axi_awvalid %b axi_wvalid %b at rising edge %0d with core_rst_n low", axi_awvalid,
                           axi_wvalid, reset_low_edges));
        end
      end
      #(CORE_PERIOD_NS);
    end
  end

  always @(posedge axi_awvalid or posedge axi_wvalid) begin
    if (!core_rst_n) begin
      report($sformatf("axi_awvalid %b axi_wvalid %b: a valid rose with core_rst_n low", axi_awvalid, axi_wvalid));
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_open_edges = 0;
    end else begin
      ring_open_edges++;
    end
  end

  // agents
  span_source u_local (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .restart_frame (restart_frame),
    .enable        (sources_enabled),
    .send_limit    (local_limit),
    .idle_percent  (local_idle),
    .junk_in_reset (junk_in_reset),
    .ls_valid      (ls_valid),
    .ls_data       (ls_data),
    .ls_ready      (ls_ready),
    .accepted      (local_accepted),
    .errors        (local_errors)
  );

  axi_slave u_fabric (
    .core_clk        (core_clk),
    .aresetn         (core_rst_n),
    .stall_percent   (stall_percent),
    .response_delay  (response_delay),
    .error_every     (error_every),
    .early_w_percent (early_w_percent),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .bursts          (axi_bursts),
    .errors          (axi_errors)
  );

  ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .errors         (ring_errors)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_link
    link_driver #(.CHANNEL(c)) u_link (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .period_ps     (period_ps[c]),
      .phase_ps      (phase_ps[c]),
      .locked        (link_locked),
      .grid_ps       (grid_ps),
      .case_dir      (case_dir),
      .word_count    (link_words[c]),
      .load_serial   (load_serial),
      .link_reset    (link_reset[c]),
      .restart_frame (restart_frame),
      .resume        (link_resume[c]),
      .enable        (sources_enabled),
      .tile_limit    (link_tile_limit[c]),
      .sent_limit    (link_sent_limit[c]),
      .stopped       (link_stopped[c]),
      .follow_credits (link_follow_credits[c]),
      .idle_percent  (link_idle[c]),
      .credit_delay  (credit_delay[c]),
      .restart_wait  (restart_wait),
      .junk_in_reset (junk_in_reset),
      .junk_lead     (junk_lead),
      .rx_clk        (rx_clk[c]),
      .rx_data       (rx_data[c]),
      .rx_frame      (rx_frame[c]),
      .rx_credit     (rx_credit[c]),
      .sent          (link_sent[c]),
      .credit_pulses (link_pulses[c]),
      .pixels        (link_pixels[c]),
      .first_tile_words (link_first_words[c]),
      .first_send_ps (link_first_ps[c]),
      .last_send_ps  (link_last_ps[c]),
      .first_tile_lag_ps (link_first_lag_ps[c]),
      .first_tile_credits (link_first_credits[c]),
      .errors        (link_errors[c]),
      .uncredited_frame (link_uncredited[c])
    );
  end

  link_reset_tests u_link_reset_tests ();

  currant_cmp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ls_valid       (ls_valid),
    .ls_ready       (ls_ready),
    .ls_data        (ls_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .rx_clk_0       (rx_clk[0]),
    .rx_data_0      (rx_data[0]),
    .rx_frame_0     (rx_frame[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx_credit_0    (rx_credit[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_data_1      (rx_data[1]),
    .rx_frame_1     (rx_frame[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx_credit_1    (rx_credit[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_data_2      (rx_data[2]),
    .rx_frame_2     (rx_frame[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx_credit_2    (rx_credit[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_data_3      (rx_data[3]),
    .rx_frame_3     (rx_frame[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .rx_credit_3    (rx_credit[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_data_4      (rx_data[4]),
    .rx_frame_4     (rx_frame[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .rx_credit_4    (rx_credit[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_data_5      (rx_data[5]),
    .rx_frame_5     (rx_frame[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .rx_credit_5    (rx_credit[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_data_6      (rx_data[6]),
    .rx_frame_6     (rx_frame[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .rx_credit_6    (rx_credit[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_data_7      (rx_data[7]),
    .rx_frame_7     (rx_frame[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .rx_credit_7    (rx_credit[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  function automatic void report(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic int total_errors();
    int n;
    n = errors + local_errors + axi_errors + ring_errors;
    for (int c = 0; c < CHANNELS; c++) begin
      n += link_errors[c];
    end
    return n;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
    #(1.0);
  endtask

  task automatic rx_cycles(int c, int n);
    repeat (n) @(posedge rx_clk[c]);
  endtask

  // returns between the third and fourth edge after the release, so that a packet's first byte meets the fifth
  task automatic wait_ring_restart();
    wait (ring_rst_n);
    while (ring_open_edges < RING_RESTART_EDGES - 1) begin
      ring_cycles(1);
    end
  endtask

  // register access over the ring
  task automatic ring_access(input bit write, input bit broadcast, input int hop, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] read_data, output bit error_bit,
                             output bit returned);
    logic [7:0]  command;
    logic [7:0]  back;
    command = {write, broadcast, 2'b00, 4'(hop)};
    u_ring.transact(command, address, data, back, read_data, returned);
    returned_command = back;
    error_bit = back[4];
    if (returned && !back[5] && hop <= 8) begin
      report($sformatf("packet %h to hop %0d address %h returned without done", command, hop, address));
    end
  endtask

  task automatic write_register(input int hop, input logic [7:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit          error_bit;
    bit          returned;
    ring_access(1'b1, 1'b0, hop, address, data, unused, error_bit, returned);
    if (returned && error_bit != expect_error) begin
      report($sformatf("write %h to hop %0d address %h: error bit %0d, expected %0d", data, hop, address,
                       error_bit, expect_error));
    end
  endtask

  task automatic read_register(input int hop, input logic [7:0] address, output logic [31:0] data,
                               input bit expect_error = 1'b0);
    bit error_bit;
    bit returned;
    ring_access(1'b0, 1'b0, hop, address, '0, data, error_bit, returned);
    if (returned && error_bit != expect_error) begin
      report($sformatf("read of hop %0d address %h: error bit %0d, expected %0d", hop, address, error_bit,
                       expect_error));
    end
  endtask

  task automatic broadcast_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit          error_bit;
    bit          returned;
    ring_access(1'b1, 1'b1, 0, address, data, unused, error_bit, returned);
    if (returned && error_bit != expect_error) begin
      report($sformatf("broadcast write %h to address %h: error bit %0d, expected %0d", data, address, error_bit,
                       expect_error));
    end
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(hop, address, data);
    if (data !== value) begin
      report($sformatf("%s: hop %0d address %h reads %h, expected %h", what, hop, address, data, value));
    end
  endtask

  // resets
  task automatic assert_resets(input bit core, input bit ring, input logic [7:0] rx);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    rx_rst_n = rx_rst_n & ~rx;
  endtask

  // Core and ring resets change 50 ps after a falling core edge, so that no monitor samples them in the same time
  // step as they change.
  task automatic reset_edge();
    @(negedge core_clk);
    #(0.05);
  endtask

  // the ring clock changes period between packets, on a falling edge
  task automatic set_ring_period(real period);
    @(negedge ring_clk);
    ring_period = period;
  endtask

  // Once the node under test has sent a packet on, the ring clock goes to 500 MHz for the rest of the trip, since
  // the other nodes only pass the packet on.
  task automatic fast_after_node(int edges);
    @(posedge ring_in_valid);
    ring_cycles(edges);
    set_ring_period(RING_FAST_NS);
  endtask

  task automatic pulse_core_reset();
    reset_edge();
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    reset_edge();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(int c);
    @(posedge rx_clk[c]);
    #(0.05);
    rx_rst_n[c] = 1'b0;
    rx_cycles(c, RX_RESET_CYCLES);
    #(0.05);
    rx_rst_n[c] = 1'b1;
  endtask

  // every domain at its minimum length, released one by one
  task automatic reset_all();
    sources_enabled = 1'b0;
    reset_edge();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int k = c;
        fork
          begin
            rx_cycles(k, RX_RESET_CYCLES);
            #(0.05);
            rx_rst_n[k] = 1'b1;
          end
        join_none
      end
    join
    wait (rx_rst_n == 8'hff);
    ring_cycles(6);
  endtask

  function automatic logic [511:0] packed_text(string text);
    logic [511:0] result;
    result = '0;
    for (int i = 0; i < text.len(); i++) begin
      result = {result[503:0], 8'(text[i])};
    end
    return result;
  endfunction

  // case loading
  task automatic load_case(string name);
    case_name = name;
    case_dir = packed_text({"tests/cases/", name});
    meta.delete();
    expect_lines.delete();
    expect_row.delete();
    row_tile.delete();
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    if (meta.num() < 19) begin
      report($sformatf("case %s: meta.hex missing or short (%0d lines)", name, meta.num()));
      finish_run();
    end
    frames = int'(meta[10]);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_lines);
    if (expect_lines.num() != int'(meta[9])) begin
      report($sformatf("case %s: expect.hex holds %0d lines, meta gives %0d", name, expect_lines.num(), meta[9]));
    end
    foreach (expect_lines[i]) begin
      expect_row[expect_lines[i][551:512]] = expect_lines[i][511:0];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      link_words[c] = int'(meta[1 + c]);
    end
    u_local.load(case_dir, int'(meta[0]));

    // the link drivers read their case through ports, so let the ports settle first
    #(0.01);
    load_serial++;
    #(0.01);
    map_rows();
    $display("case %s: %0d local words, %0d frames, %0d rows", name, meta[0], frames, meta[9]);
  endtask

  function automatic logic [39:0] frame_meta(int f, int field);
    return meta[11 + 8 * f + field];
  endfunction

  function automatic logic [39:0] row_address(int f, logic [15:0] tile, int r);
    return frame_meta(f, 0) + 40'(16 * int'(tile[15:8]) + r) * frame_meta(f, 1) + 40'(64 * int'(tile[7:0]));
  endfunction

  // tile number of each row in its frame, for checks that leave out a channel
  function automatic void map_rows();
    int first_tile;
    first_tile = 0;
    for (int f = 0; f < frames; f++) begin
      for (int k = 0; k < int'(frame_meta(f, 2)); k++) begin
        for (int r = 0; r < 16; r++) begin
          row_tile[row_address(f, u_local.tile_id(first_tile + k), r)] = k;
        end
      end
      first_tile += int'(frame_meta(f, 2));
    end
  endfunction

  task automatic set_traffic(int local_idle_percent, int link_idle_percent, int max_credit_delay, int stalls,
                             int delay, int early_w);
    local_idle = local_idle_percent;
    stall_percent = stalls;
    response_delay = delay;
    early_w_percent = early_w;
    for (int c = 0; c < CHANNELS; c++) begin
      link_idle[c] = link_idle_percent;
      credit_delay[c] = max_credit_delay < 0 ? -max_credit_delay : $urandom_range(max_credit_delay);
    end
  endtask

  task automatic open_sources();
    local_limit = 1 << 30;
    for (int c = 0; c < CHANNELS; c++) begin
      link_tile_limit[c] = 1 << 30;
      link_sent_limit[c] = 1 << 30;
    end
  endtask

  // frame sequence as software runs it
  task automatic configure(int f);
    logic [39:0] base;
    base = frame_meta(f, 0);
    write_register(0, FB_BASE_LO, {base[31:6], 6'd0});
    write_register(0, FB_BASE_HI, {24'd0, base[39:32]});
    write_register(0, FB_PITCH, frame_meta(f, 1)[31:0]);
    write_register(0, FRAME_TILES, frame_meta(f, 2)[31:0]);
    broadcast_write(CLEAR_COLOR, frame_meta(f, 3)[31:0]);
    broadcast_write(CLEAR_DEPTH, frame_meta(f, 4)[31:0]);
  endtask

  task automatic start_frame();
    u_fabric.frame_begin();
    write_register(0, CTRL, 32'd1);
  endtask

  task automatic wait_done(input int f, input longint limit_cycles, output bit done);
    logic [31:0] status;
    longint      start;
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < limit_cycles) begin
      read_register(0, STATUS, status);
      done = status[1];
      if (done && status[0]) begin
        report($sformatf("STATUS %h: DONE with BUSY", status));
      end
    end
    if (!done) begin
      report($sformatf("frame %0d of case %s not done after %0d cycles (%0d bursts written)", f, case_name,
                       limit_cycles, axi_bursts));
    end
  endtask

  task automatic wait_fabric_idle();
    int n;
    n = 0;
    while (!u_fabric.idle() && n < 2000) begin
      core_cycles(1);
      n++;
    end
    if (!u_fabric.idle()) begin
      report("AW, W or B traffic still open after the frame was done");
    end
  endtask

  // rows of this frame against the expected rows, leaving out the channels in skip
  task automatic check_frame_rows(int f, logic [7:0] skip);
    int          mismatches;
    int          checked;
    logic [39:0] address;
    mismatches = 0;
    checked = 0;
    for (int i = 0; i < u_fabric.frame_addresses.size(); i++) begin
      address = u_fabric.frame_addresses[i];
      if (row_tile.exists(address) && skip[row_tile[address] % CHANNELS]) begin
        continue;
      end
      checked++;
      if (!expect_row.exists(address)) begin
        mismatches++;
        if (mismatches <= 4) begin
          report($sformatf("frame %0d: row %h written, but no such row is expected", f, address));
        end
      end else if (u_fabric.row(address) !== expect_row[address]) begin
        mismatches++;
        if (mismatches <= 4) begin
          report_row(address);
        end
      end
    end
    if (u_fabric.frame_addresses.size() != 16 * int'(frame_meta(f, 2))) begin
      report($sformatf("frame %0d: %0d rows written, expected %0d", f, u_fabric.frame_addresses.size(),
                       16 * frame_meta(f, 2)));
    end
    if (mismatches > 0) begin
      report($sformatf("frame %0d of case %s: %0d of %0d rows differ", f, case_name, mismatches, checked));
    end
  endtask

  function automatic void report_row(logic [39:0] address);
    logic [511:0] seen;
    logic [511:0] wanted;
    int           shown;
    seen = u_fabric.row(address);
    wanted = expect_row[address];
    shown = 0;
    for (int x = 0; x < 16; x++) begin
      if (seen[32*x +: 32] !== wanted[32*x +: 32] && shown < 3) begin
        report($sformatf("row %h (tile %0d) pixel x %0d: %h, expected %h", address,
                         row_tile.exists(address) ? row_tile[address] : -1, x, seen[32*x +: 32],
                         wanted[32*x +: 32]));
        shown++;
      end
    end
  endfunction

  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    foreach (expect_row[address]) begin
      if (u_fabric.row(address) !== expect_row[address]) begin
        mismatches++;
        if (mismatches <= 4) begin
          if (!u_fabric.row_written(address)) begin
            report($sformatf("row %h never written", address));
          end else begin
            report_row(address);
          end
        end
      end
    end
    if (u_fabric.rows_stored() != expect_row.num()) begin
      report($sformatf("%0d rows in memory, %0d expected", u_fabric.rows_stored(), expect_row.num()));
    end
    if (mismatches > 0) begin
      report($sformatf("case %s: %0d of %0d rows differ from expect.hex", case_name, mismatches, expect_row.num()));
    end else begin
      $display("case %s: %0d rows match", case_name, expect_row.num());
    end
  endtask

  function automatic logic [31:0] add_fields(logic [31:0] sum, logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = int'(sum[8*i +: 8]) + int'(value[8*i +: 8]) > 255 ? 8'd255 : sum[8*i +: 8] + value[8*i +: 8];
    end
    return result;
  endfunction

  task automatic check_counters(input int merged_tiles);
    logic [31:0] peer_sum;
    logic [31:0] local_sum;
    int          mismatch_sum;
    int          merged_sum;
    peer_sum = '0;
    local_sum = '0;
    mismatch_sum = 0;
    merged_sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(1 + c, PEER_ERRORS, peer_errors_read[c]);
      peer_sum = add_fields(peer_sum, peer_errors_read[c]);
      read_register(1 + c, LOCAL_ERRORS, local_errors_read[c]);
      local_sum = add_fields(local_sum, local_errors_read[c]);
      read_register(1 + c, LINK_STATUS, link_status_read[c]);
      mismatch_sum += int'(link_status_read[c][7:0]);
      read_register(1 + c, TILES_MERGED, tiles_merged_read[c]);
      merged_sum += int'(tiles_merged_read[c][15:0]);
    end
    if (peer_sum != frame_meta(frames - 1, 5)[31:0]) begin
      report($sformatf("PEER_ERRORS summed %h, expected %h", peer_sum, frame_meta(frames - 1, 5)));
    end
    if (local_sum != frame_meta(frames - 1, 6)[31:0]) begin
      report($sformatf("LOCAL_ERRORS summed %h, expected %h", local_sum, frame_meta(frames - 1, 6)));
    end
    if (mismatch_sum != int'(frame_meta(frames - 1, 7))) begin
      report($sformatf("tile id mismatches %0d, expected %0d", mismatch_sum, frame_meta(frames - 1, 7)));
    end
    if (merged_tiles >= 0 && merged_sum != merged_tiles) begin
      report($sformatf("TILES_MERGED summed %0d, expected %0d", merged_sum, merged_tiles));
    end
    $display("counters: peer %h local %h mismatches %0d merged %0d", peer_sum, local_sum, mismatch_sum,
             merged_sum);
  endtask

  task automatic run_frame(input int f, input logic [7:0] skip, input longint limit_cycles);
    bit          done;
    logic [31:0] value;
    configure(f);
    start_frame();
    wait_done(f, limit_cycles, done);
    if (!done) begin
      finish_run();
    end
    wait_fabric_idle();
    read_register(0, TILES_WRITTEN, value);
    if (value[15:0] != frame_meta(f, 2)[15:0]) begin
      report($sformatf("TILES_WRITTEN %0d, expected %0d", value[15:0], frame_meta(f, 2)));
    end
    check_frame_rows(f, skip);
    tiles_done += int'(frame_meta(f, 2));
  endtask

  // a whole case from reset, checked against its expectation
  task automatic play_case(string name, longint limit_cycles);
    reset_all();
    load_case(name);
    u_fabric.clear_memory();
    restart_frame = 0;
    tiles_done = 0;
    open_sources();
    core_cycles(4);
    sources_enabled = 1'b1;
    for (int f = 0; f < frames; f++) begin
      run_frame(f, '0, limit_cycles);
    end
    check_memory();
    check_counters(tiles_done);
  endtask

  // tests
  task automatic test_workload();
    real rate;
    set_traffic(0, 0, -20, 0, 0, 100);
    play_case("workload", 30000);
    rate = real'(16 * u_fabric.bursts) / real'(u_fabric.last_w_cycle - u_fabric.first_aw_cycle + 1);
    $display("drained %0d rows from cycle %0d to %0d", u_fabric.bursts, u_fabric.first_aw_cycle,
             u_fabric.last_w_cycle);
    $display("FIGURE drain_px_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", u_fabric.last_w_cycle - u_fabric.first_aw_cycle + 1);

    // the drain as a window for the activity that power is judged on
    $display("FIGURE drain_from_ns %0.0f", real'(u_fabric.first_aw_cycle) * core_period);
    $display("FIGURE drain_to_ns %0.0f", real'(u_fabric.last_w_cycle) * core_period);
  endtask

  task automatic test_covered_link();
    real         rate;
    real         bound;
    real         slowest;
    real         cycles;
    bit          done;
    logic [31:0] value;
    set_traffic(0, 0, -20, 0, 4, 50);
    reset_all();
    load_case("covered_link");
    u_fabric.clear_memory();
    restart_frame = 0;
    tiles_done = 0;
    open_sources();

    // the links wait for START, so that the rate leaves out the ring accesses before it
    for (int c = 0; c < CHANNELS; c++) begin
      link_tile_limit[c] = 0;
    end
    core_cycles(4);
    sources_enabled = 1'b1;
    configure(0);
    start_frame();
    open_sources();
    wait_done(0, 30000, done);
    if (!done) begin
      finish_run();
    end
    wait_fabric_idle();
    read_register(0, TILES_WRITTEN, value);
    if (value[15:0] != frame_meta(0, 2)[15:0]) begin
      report($sformatf("TILES_WRITTEN %0d, expected %0d", value[15:0], frame_meta(0, 2)));
    end
    check_frame_rows(0, '0);
    tiles_done += int'(frame_meta(0, 2));
    check_memory();
    check_counters(tiles_done);

    slowest = 1.0;
    for (int c = 0; c < CHANNELS; c++) begin
      cycles = real'(link_last_ps[c] - link_first_ps[c]) / (core_period * 1000.0) + 1.0;
      rate = real'(link_pixels[c]) / cycles;
      bound = real'(link_pixels[c]) / real'(link_sent[c]) * (1000.0 * core_period / real'(period_ps[c]));
      $display("channel %0d: %0d peer pixels in %0.0f cycles, %0.3f px/cycle (link bound %0.3f)", c,
               link_pixels[c], cycles, rate, bound);
      if (rate < 0.9 * bound) begin
        report($sformatf("channel %0d peer rate %0.3f px/cycle is below 90%% of its link bound %0.3f", c, rate,
                         bound));
      end
      slowest = rate < slowest ? rate : slowest;
    end
    $display("FIGURE peer_px_per_cycle %0.3f", slowest);
  endtask

  // tile 8 of channel 0 waits for its peer words, so its merge starts when they are released
  task automatic test_covered_local();
    bit          done;
    longint      release_cycle;
    longint      first_aw;
    logic [39:0] address;
    real         rate;
    int          waited;
    set_traffic(0, 0, -20, 0, 0, 100);
    reset_all();
    load_case("covered_local");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    for (int c = 0; c < CHANNELS; c++) begin
      link_tile_limit[c] = 1;
    end
    core_cycles(4);
    sources_enabled = 1'b1;
    configure(0);
    start_frame();

    waited = 0;
    while ((u_fabric.bursts < 16 * CHANNELS || local_accepted < u_local.tile_index(16)) && waited < 40000) begin
      core_cycles(10);
      waited += 10;
    end
    if (u_fabric.bursts != 16 * CHANNELS) begin
      report($sformatf("%0d rows written before the second tiles' peer words were sent, expected %0d",
                       u_fabric.bursts, 16 * CHANNELS));
    end
    core_cycles(200);

    release_cycle = u_fabric.core_cycle;
    link_tile_limit[0] = 2;
    first_aw = -1;
    waited = 0;
    while (first_aw < 0 && waited < 5000) begin
      core_cycles(1);
      waited++;
      for (int r = 0; r < 16; r++) begin
        address = row_address(0, u_local.tile_id(8), r);
        if (u_fabric.row_aw_cycle.exists(address)) begin
          first_aw = u_fabric.row_aw_cycle[address];
        end
      end
    end
    if (first_aw < 0) begin
      report("tile 8 was not written within 5000 cycles of its peer words");
      rate = 0.0;
    end else begin
      rate = 256.0 / real'(first_aw - release_cycle);
      $display("tile 8: peer words released at cycle %0d, first row written at %0d", release_cycle, first_aw);
    end
    $display("FIGURE merge_px_per_cycle %0.2f", rate);
    if (rate <= 1.0) begin
      report($sformatf("merge rate %0.2f pixels per cycle, must be above 1", rate));
    end

    open_sources();
    wait_done(0, 30000, done);
    wait_fabric_idle();
    check_memory();
    check_counters(int'(frame_meta(0, 2)));

    check_full_bank();
  endtask

  // Channel FULL_CHANNEL's peer stays silent, so that its bank fills with two covered tiles and the next tile
  // header for it finds the bank full, while bank 0 is far from full. A header written into the full bank would
  // overwrite an unread word, so the stream must stop at that header until the peer is released.
  task automatic check_full_bank();
    bit          done;
    int          header;
    int          last;
    int          quiet;
    int          waited;
    logic [31:0] value;
    set_traffic(0, 0, -20, 0, 0, 100);
    reset_all();
    load_case("full_bank");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    link_tile_limit[FULL_CHANNEL] = 0;
    core_cycles(4);
    sources_enabled = 1'b1;
    configure(0);
    start_frame();

    // stream stopped
    last = -1;
    quiet = 0;
    waited = 0;
    while (quiet < 300 && waited < 10000) begin
      core_cycles(1);
      waited++;
      quiet = local_accepted == last ? quiet + 1 : 0;
      last = local_accepted;
    end

    // The header waits at the head of the distributor and the word behind it in the skid buffer. A stop
    // elsewhere means the bank was not full when the header came, so the run would not test the stall.
    header = u_local.tile_index(FULL_CHANNEL + 2 * CHANNELS);
    $display("bank %0d: local stream stopped at word %0d, tile %0d's header is word %0d", FULL_CHANNEL,
             local_accepted, FULL_CHANNEL + 2 * CHANNELS, header);
    if (local_accepted != header + 2) begin
      report($sformatf("local stream stopped after %0d words, expected %0d with tile %0d's header held at bank %0d",
                       local_accepted, header + 2, FULL_CHANNEL + 2 * CHANNELS, FULL_CHANNEL));
    end

    open_sources();
    wait_done(0, 30000, done);
    if (!done) begin
      finish_run();
    end
    wait_fabric_idle();
    read_register(0, TILES_WRITTEN, value);
    if (value[15:0] != frame_meta(0, 2)[15:0]) begin
      report($sformatf("TILES_WRITTEN %0d, expected %0d", value[15:0], frame_meta(0, 2)));
    end
    check_frame_rows(0, '0);
    check_memory();
    expect_register(1 + FULL_CHANNEL, LOCAL_ERRORS, 32'h0, "LOCAL_ERRORS of the channel of the full bank");
  endtask

  task automatic test_random();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "random_1";
    end
    set_traffic(30, 25, 24, 30, 40, 50);
    play_case(name, 40000);
  endtask

  task automatic test_malformed();
    set_traffic(15, 15, 16, 20, 20, 50);
    play_case("malformed", 30000);
    test_tile_ends();
  endtask

  task automatic test_review();
    set_traffic(20, 20, 16, 25, 30, 50);
    play_case("review", 30000);
    play_case("two_frames", 30000);
  endtask

  // a full receive buffer drains as 32 pulses on consecutive cycles
  task automatic test_credits();
    int     pulses_before [CHANNELS];
    int     held;
    int     pulses;
    int     sent_before;
    longint first_pulse;
    longint last_pulse;
    int     quiet;
    int     waited;
    bit     done;
    set_traffic(0, 0, -20, 0, 4, 50);
    reset_all();
    load_case("covered_link");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    core_cycles(4);
    sources_enabled = 1'b1;
    configure(0);

    // words go out until the buffer holds 32 and no credit is left
    quiet = 0;
    while (quiet < 200) begin
      core_cycles(1);
      quiet = rx_credit[0] ? 0 : quiet + 1;
    end
    held = link_sent[0];
    link_tile_limit[0] = 0;
    core_cycles(50);
    if (link_sent[0] != held) begin
      report("link 0 sent a word after its credits ran out");
    end
    sent_before = link_pulses[0];
    $display("channel 0: %0d words sent, %0d credits returned before START", held, sent_before);
    if (held - sent_before != 32) begin
      report($sformatf("channel 0 holds %0d unread words before START, expected a full buffer of 32",
                       held - sent_before));
    end

    // the buffer drains while the START packet is still on its way round the ring
    pulses = 0;
    first_pulse = -1;
    last_pulse = -1;
    quiet = 0;
    waited = 0;
    fork
      start_frame();
      while (quiet < 2000 && waited < 20000) begin
        @(negedge core_clk);
        waited++;
        if (rx_credit[0]) begin
          pulses++;
          if (first_pulse < 0) begin
            first_pulse = cycle;
          end
          last_pulse = cycle;
          quiet = 0;
        end else if (first_pulse >= 0) begin
          quiet++;
        end
      end
    join
    $display("channel 0: %0d credit pulses after START, cycles %0d to %0d", pulses, first_pulse, last_pulse);
    if (pulses != held - sent_before) begin
      report($sformatf("%0d credit pulses for %0d buffered words", pulses, held - sent_before));
    end
    if (pulses > 0 && last_pulse - first_pulse + 1 != pulses) begin
      report($sformatf("the %0d credit pulses spread over %0d cycles, not consecutive", pulses,
                       last_pulse - first_pulse + 1));
    end

    // The rest of the frame runs with W stalls. Its link-bound partitions write their next tiles into banks
    // that still drain, so writes meet words that wait at the SRAM output.
    stall_percent = 25;
    open_sources();
    wait_done(0, 30000, done);
    wait_fabric_idle();
    check_memory();
    check_counters(int'(frame_meta(0, 2)));
    stall_percent = 0;

    // With the aligner ready, every credit of a channel's first tile leaves within 7 cycles of its word's capture,
    // also where two box rows go out ahead of a covered pixel. Banks 0 and 1 then drain as a pair with half the W
    // beats stalled, while partition 1 writes its next tile into its bank and partition 0 waits for its peer.
    set_traffic(0, 0, -4, 50, 4, 50);
    reset_all();
    load_case("box_rows");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    for (int c = 0; c < CHANNELS; c++) begin
      link_tile_limit[c] = 0;
    end
    core_cycles(4);
    sources_enabled = 1'b1;
    configure(0);
    start_frame();
    open_sources();
    link_tile_limit[0] = 1;
    wait (u_fabric.bursts >= 4 * 16);
    link_tile_limit[0] = 1 << 30;
    wait_done(0, 30000, done);
    wait_fabric_idle();
    check_memory();
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d credits of the first tile, %0.2f cycles at most after capture", c,
               link_first_credits[c], real'(link_first_lag_ps[c]) / real'(grid_ps));
      if (link_first_credits[c] != link_first_words[c]) begin
        report($sformatf("channel %0d returned %0d credits for the %0d words of its first tile", c,
                         link_first_credits[c], link_first_words[c]));
      end
      if (link_first_lag_ps[c] > longint'(CREDIT_LAG_CYCLES * grid_ps)) begin
        report($sformatf("channel %0d: a credit left %0.2f cycles after its word was captured, more than %0d", c,
                         real'(link_first_lag_ps[c]) / real'(grid_ps), CREDIT_LAG_CYCLES));
      end
    end

    // With test_mode set, core_clk clocks the rx domains, so words on lanes timed to core_clk are received and
    // credited in every channel. The links run on the core clock's own edges, so that test_mode changes without
    // a glitch on the rx clocks.
    for (int c = 0; c < CHANNELS; c++) begin
      period_ps[c] = grid_ps;
      phase_ps[c] = grid_ps + grid_ps / 2;
      pulses_before[c] = link_pulses[c];
    end
    link_locked = 1'b1;
    core_cycles(4);
    test_mode = 1'b1;
    reset_all();
    load_case("covered_link");
    restart_frame = 0;
    open_sources();
    core_cycles(4);
    sources_enabled = 1'b1;
    core_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      if (link_pulses[c] == pulses_before[c]) begin
        report($sformatf("channel %0d returned no credit in test mode (%0d words sent)", c, link_sent[c]));
      end
    end
    sources_enabled = 1'b0;
    test_mode = 1'b0;
  endtask

  // the rows of tile 0 of frame f, all written and nothing else
  task automatic check_first_tile(int f);
    logic [39:0] address;
    for (int i = 0; i < u_fabric.frame_addresses.size(); i++) begin
      address = u_fabric.frame_addresses[i];
      if (!row_tile.exists(address) || row_tile[address] != 0) begin
        report($sformatf("frame %0d of one tile: row %h written, which is not a row of tile 0", f, address));
      end else if (u_fabric.row(address) !== expect_row[address]) begin
        report_row(address);
      end
    end
    if (u_fabric.frame_addresses.size() != 16) begin
      report($sformatf("frame %0d of one tile: %0d rows written, expected 16", f, u_fabric.frame_addresses.size()));
    end
  endtask

  // a pattern for each channel node, so that a write reaching the wrong node shows
  function automatic logic [31:0] channel_pattern(int hop, bit inverted);
    logic [31:0] pattern;
    pattern = 32'h3c5aa5c3 ^ (32'h11111111 * hop);
    return inverted ? ~pattern : pattern;
  endfunction

  function automatic void expect_counts(int hop, string what, logic [31:0] value);
    for (int k = 0; k < 3; k++) begin
      if (value[8*k +: 8] == 8'd0) begin
        report($sformatf("%s of hop %0d reads %h: count %0d is 0, but the case raises it in every channel", what,
                         hop, value, k));
      end
    end
    if (value[31:24] != 8'd0) begin
      report($sformatf("%s of hop %0d reads %h: bits 31:24 are not 0", what, hop, value));
    end
  endfunction

  // every register of the map at every node
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    bit          error_bit;
    bit          returned;
    bit          done;
    int          tiles;

    set_traffic(10, 10, 16, 20, 20, 50);
    reset_all();

    // reset values
    expect_register(0, ID, 32'h0c3a0001, "ID");
    expect_register(0, CTRL, 32'h0, "CTRL reset");
    expect_register(0, STATUS, 32'h0, "STATUS reset");
    expect_register(0, FB_BASE_LO, 32'h0, "FB_BASE_LO reset");
    expect_register(0, FB_BASE_HI, 32'h0, "FB_BASE_HI reset");
    expect_register(0, FB_PITCH, 32'h0, "FB_PITCH reset");
    expect_register(0, FRAME_TILES, 32'h0, "FRAME_TILES reset");
    expect_register(0, TILES_WRITTEN, 32'h0, "TILES_WRITTEN reset");
    expect_register(0, AXI_ERRORS, 32'h0, "AXI_ERRORS reset");
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      expect_register(hop, CLEAR_COLOR, 32'h0, "CLEAR_COLOR reset");
      expect_register(hop, CLEAR_DEPTH, 32'h00ffffff, "CLEAR_DEPTH reset");
      expect_register(hop, PEER_ERRORS, 32'h0, "PEER_ERRORS reset");
      expect_register(hop, LOCAL_ERRORS, 32'h0, "LOCAL_ERRORS reset");

      // every channel is peer-absent after a core reset
      expect_register(hop, LINK_STATUS, 32'h100, "LINK_STATUS reset");
      expect_register(hop, TILES_MERGED, 32'h0, "TILES_MERGED reset");
    end

    // writable bits, each set and cleared by two complementary patterns
    for (int k = 0; k < 2; k++) begin
      pattern = k == 0 ? 32'ha5a5a5a5 : 32'h5a5a5a5a;
      write_register(0, FB_BASE_LO, pattern);
      write_register(0, FB_BASE_HI, pattern);
      write_register(0, FB_PITCH, pattern);
      write_register(0, FRAME_TILES, pattern);
      expect_register(0, FB_BASE_LO, pattern & 32'hffffffc0, "FB_BASE_LO written");
      expect_register(0, FB_BASE_HI, pattern & 32'h000000ff, "FB_BASE_HI written");
      expect_register(0, FB_PITCH, pattern & 32'h00ffffc0, "FB_PITCH written");
      expect_register(0, FRAME_TILES, pattern & 32'h0000ffff, "FRAME_TILES written");
      for (int hop = 1; hop <= CHANNELS; hop++) begin
        write_register(hop, CLEAR_COLOR, channel_pattern(hop, k[0]));
        write_register(hop, CLEAR_DEPTH, channel_pattern(hop, !k[0]));
      end
      for (int hop = 1; hop <= CHANNELS; hop++) begin
        expect_register(hop, CLEAR_COLOR, channel_pattern(hop, k[0]), "CLEAR_COLOR unicast");
        expect_register(hop, CLEAR_DEPTH, channel_pattern(hop, !k[0]) & 32'h00ffffff, "CLEAR_DEPTH unicast");
      end
    end

    // CLEAR_DEPTH against every other write a channel node accepts, with every data bit inverted
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      write_register(hop, CLEAR_COLOR, channel_pattern(hop, 1'b1));
      write_register(hop, PEER_ERRORS, channel_pattern(hop, 1'b1));
      write_register(hop, LOCAL_ERRORS, channel_pattern(hop, 1'b1));
      write_register(hop, LINK_STATUS, channel_pattern(hop, 1'b1));
    end
    broadcast_write(CLEAR_COLOR, 32'h0f1e2d3c);
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      expect_register(hop, CLEAR_DEPTH, channel_pattern(hop, 1'b0) & 32'h00ffffff, "CLEAR_DEPTH after other writes");
    end

    // unmapped offsets, and an offset of the other kind of node
    read_register(0, 8'h24, value, 1'b1);
    if (value != 32'h0) begin
      report($sformatf("read of the unmapped offset 24 at hop 0 returned %h", value));
    end
    write_register(0, 8'h24, 32'h1, 1'b1);
    read_register(0, CLEAR_COLOR, value, 1'b1);
    read_register(0, 8'h01, value, 1'b1);
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      read_register(hop, 8'h58, value, 1'b1);
      if (value != 32'h0) begin
        report($sformatf("read of the unmapped offset 58 at hop %0d returned %h", hop, value));
      end
      write_register(hop, ID, 32'h1, 1'b1);
    end

    // a packet past the last node comes back with done clear and its hop lowered by nine
    ring_access(1'b0, 1'b0, 11, ID, 32'h0, value, error_bit, returned);
    if (!returned || returned_command != 8'h02) begin
      report($sformatf("packet to hop 11: returned %0d with command %h, expected 02", returned, returned_command));
    end

    // CTRL reads 0, and a write without START does nothing
    write_register(0, CTRL, 32'hfffffffe);
    expect_register(0, CTRL, 32'h0, "CTRL after a write");
    expect_register(0, STATUS, 32'h0, "STATUS after CTRL without START");

    // an empty frame
    write_register(0, FRAME_TILES, 32'h0);
    start_frame();
    expect_register(0, STATUS, 32'h2, "STATUS after an empty frame");
    if (axi_bursts != 0) begin
      report($sformatf("an empty frame wrote %0d rows", axi_bursts));
    end

    // the clear pixel reaches every channel by broadcast
    load_case("registers");
    u_fabric.clear_memory();
    configure(0);
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      expect_register(hop, CLEAR_COLOR, frame_meta(0, 3)[31:0], "CLEAR_COLOR broadcast");
      expect_register(hop, CLEAR_DEPTH, {8'h00, frame_meta(0, 4)[23:0]}, "CLEAR_DEPTH broadcast");
    end

    // writes while busy, with the span source held back
    restart_frame = 0;
    open_sources();
    start_frame();
    read_register(0, STATUS, value);
    if (value[1:0] != 2'b01) begin
      report($sformatf("STATUS %h after START, expected BUSY without DONE", value));
    end
    write_register(0, FB_BASE_LO, 32'h40, 1'b1);
    write_register(0, FB_BASE_HI, 32'h7, 1'b1);
    write_register(0, FB_PITCH, 32'h80, 1'b1);
    write_register(0, FRAME_TILES, 32'h3, 1'b1);
    write_register(0, CTRL, 32'h1, 1'b1);
    write_register(0, CTRL, 32'h0);
    expect_register(0, FB_BASE_LO, {frame_meta(0, 0)[31:6], 6'd0}, "FB_BASE_LO after a write while busy");
    expect_register(0, FB_BASE_HI, {24'd0, frame_meta(0, 0)[39:32]}, "FB_BASE_HI after a write while busy");
    expect_register(0, FB_PITCH, frame_meta(0, 1)[31:0], "FB_PITCH after a write while busy");
    expect_register(0, FRAME_TILES, frame_meta(0, 2)[31:0], "FRAME_TILES after a write while busy");

    // every fifth response is an error, and the frame still completes
    error_every = 5;
    sources_enabled = 1'b1;
    wait_done(0, 30000, done);
    wait_fabric_idle();
    error_every = 0;
    check_frame_rows(0, '0);
    check_memory();
    tiles = int'(frame_meta(0, 2));

    // read-only registers keep their values against a write
    write_register(0, STATUS, 32'hfffffffd, 1'b1);
    expect_register(0, STATUS, 32'h2, "STATUS after a rejected write");
    write_register(0, TILES_WRITTEN, ~32'(tiles), 1'b1);
    expect_register(0, TILES_WRITTEN, 32'(tiles), "TILES_WRITTEN after a rejected write");
    write_register(0, ID, 32'hf3c5fffe, 1'b1);
    expect_register(0, ID, 32'h0c3a0001, "ID after a rejected write");

    // AXI_ERRORS clears on a write of any data
    expect_register(0, AXI_ERRORS, 32'(16 * tiles / 5), "AXI_ERRORS after error responses");
    write_register(0, AXI_ERRORS, 32'h5a5a5a5a);
    expect_register(0, AXI_ERRORS, 32'h0, "AXI_ERRORS after clearing");

    // broadcasts that no register takes change nothing, which the counters below show
    ring_access(1'b0, 1'b1, 0, CLEAR_COLOR, 32'h0, value, error_bit, returned);
    if (!returned || !error_bit) begin
      report($sformatf("broadcast read: returned %0d error bit %0d, expected an error", returned, error_bit));
    end
    broadcast_write(PEER_ERRORS, 32'h0, 1'b1);
    broadcast_write(LOCAL_ERRORS, 32'h0, 1'b1);
    broadcast_write(LINK_STATUS, 32'h0, 1'b1);
    broadcast_write(TILES_MERGED, 32'h0, 1'b1);
    broadcast_write(8'h58, 32'h0, 1'b1);
    broadcast_write(FB_PITCH, 32'h40, 1'b1);
    expect_register(0, FB_PITCH, frame_meta(0, 1)[31:0], "FB_PITCH after a broadcast");

    // counters of every channel, with channel 0's order count held at 255
    check_counters(tiles);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_counts(1 + c, "PEER_ERRORS", peer_errors_read[c]);
      expect_counts(1 + c, "LOCAL_ERRORS", local_errors_read[c]);
      if (link_status_read[c][31:8] != 24'd0 || link_status_read[c][7:0] == 8'd0) begin
        report($sformatf("LINK_STATUS of hop %0d reads %h, expected a mismatch count and the peer present", 1 + c,
                         link_status_read[c]));
      end
    end
    if (peer_errors_read[0][15:8] != 8'hff) begin
      report($sformatf("PEER_ERRORS of hop 1 reads %h, expected the order count saturated at ff",
                       peer_errors_read[0]));
    end

    // each write-clear register cleared alone, and TILES_MERGED against a write
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(1 + c, PEER_ERRORS, 32'hffffffff);
      expect_register(1 + c, PEER_ERRORS, 32'h0, "PEER_ERRORS after clearing");
      expect_register(1 + c, LOCAL_ERRORS, local_errors_read[c], "LOCAL_ERRORS after clearing PEER_ERRORS");
      write_register(1 + c, LINK_STATUS, 32'hffffffff);
      expect_register(1 + c, LINK_STATUS, 32'h0, "LINK_STATUS after clearing");
      expect_register(1 + c, LOCAL_ERRORS, local_errors_read[c], "LOCAL_ERRORS after clearing LINK_STATUS");
      write_register(1 + c, LOCAL_ERRORS, 32'h0);
      expect_register(1 + c, LOCAL_ERRORS, 32'h0, "LOCAL_ERRORS after clearing");
      write_register(1 + c, TILES_MERGED, ~tiles_merged_read[c], 1'b1);
      expect_register(1 + c, TILES_MERGED, tiles_merged_read[c], "TILES_MERGED after a rejected write");
    end

    // START clears TILES_WRITTEN
    write_register(0, FRAME_TILES, 32'h0);
    start_frame();
    expect_register(0, TILES_WRITTEN, 32'h0, "TILES_WRITTEN after START");

    // A frame of one tile drains it alone, then a core reset and another frame of one tile, whose drain is the
    // writer's first after the reset. Its rows must land at the addresses of the new base. Each core reset
    // rewinds the sources to frame 0.
    restart_frame = 0;
    pulse_core_reset();
    restart_after_core_reset();
    configure(0);
    write_register(0, FRAME_TILES, 32'h1);
    start_frame();
    wait_done(0, 30000, done);
    wait_fabric_idle();
    pulse_core_reset();
    restart_after_core_reset();
    configure(0);
    write_register(0, FRAME_TILES, 32'h1);
    start_frame();
    wait_done(0, 30000, done);
    wait_fabric_idle();
    check_first_tile(0);

    // a clear pixel written in mid-frame, and STATUS at the end of a frame, each from reset
    test_clear_write();
    test_status_sweep();
  endtask

  // waits for a word of link c to leave, then for k more rx cycles
  task automatic after_link_word(int c, int k);
    int sent_before;
    int waited;
    sent_before = link_sent[c];
    waited = 0;
    while (link_sent[c] == sent_before && waited < 2000) begin
      rx_cycles(c, 1);
      waited++;
    end
    rx_cycles(c, k);
  endtask

  task automatic restart_after_core_reset();
    ring_cycles(6);
    core_cycles(4);
  endtask

  // the registers that a frame needs after a core reset, with base and clear pixel as they stand
  task automatic configure_after_reset(int f);
    write_register(0, FB_PITCH, frame_meta(f, 1)[31:0]);
    write_register(0, FRAME_TILES, frame_meta(f, 2)[31:0]);
  endtask

  task automatic load_alone(string name);
    logic [551:0] lines [int];
    alone_row.delete();
    $readmemh({"tests/cases/", name, "/alone.hex"}, lines);
    if (lines.num() != expect_row.num()) begin
      report($sformatf("case %s: alone.hex holds %0d lines, expect.hex %0d", name, lines.num(), expect_row.num()));
      finish_run();
    end
    foreach (lines[i]) begin
      alone_row[lines[i][551:512]] = lines[i][511:0];
    end
  endtask

  // After a link reset the tile in flight and the rest of the frame are merged without the peer, so the
  // channel's pixels, taken tile by tile in pixel order, match the merged rows up to some pixel and the rows
  // merged without the peer from there on.
  task automatic check_alone_rows(int f, int channel);
    int           first_tile;
    int           mismatches;
    bit           without;
    logic [39:0]  address;
    logic [511:0] seen;
    logic [31:0]  pixel;
    first_tile = 0;
    for (int g = 0; g < f; g++) begin
      first_tile += int'(frame_meta(g, 2));
    end
    mismatches = 0;
    without = 1'b0;
    for (int k = channel; k < int'(frame_meta(f, 2)); k += CHANNELS) begin
      for (int r = 0; r < 16; r++) begin
        address = row_address(f, u_local.tile_id(first_tile + k), r);
        seen = u_fabric.row(address);
        for (int x = 0; x < 16; x++) begin
          pixel = seen[32*x +: 32];
          if (!without && pixel !== expect_row[address][32*x +: 32]) begin
            without = 1'b1;
            $display("channel %0d merged without its peer from tile %0d pixel %0d", channel, k, 16 * r + x);
          end
          if (without && pixel !== alone_row[address][32*x +: 32]) begin
            mismatches++;
            if (mismatches <= 4) begin
              report($sformatf("row %h (tile %0d) pixel x %0d after the link reset: %h, merged %h, without the peer %h",
                               address, k, x, pixel, expect_row[address][32*x +: 32],
                               alone_row[address][32*x +: 32]));
            end
          end
        end
      end
    end
    if (!without) begin
      $display("channel %0d merged every pixel of frame %0d with its peer", channel, f);
    end
    if (mismatches > 0) begin
      report($sformatf("frame %0d: %0d pixels of channel %0d follow neither rule of a link reset", f, mismatches,
                       channel));
    end
  endtask

  // Core reset starting about k core cycles after the first byte of a write to the top node. Negative k ends the
  // reset while the packet is on its way, so the write lands after it.
  task automatic core_reset_in_handshake(int k, logic [7:0] address, logic [31:0] data, ref int outcomes [3]);
    logic [31:0] value;
    logic [31:0] written;
    bit          error_bit;
    bit          returned;

    @(posedge ring_clk);
    #(1.0);
    fork
      begin
        #(2.0 * RING_SPEC_NS);
        ring_access(1'b1, 1'b0, 0, address, data, value, error_bit, returned);
      end
      begin
        repeat (3 * int'(RING_SPEC_NS / CORE_PERIOD_NS) + k - 1) #(CORE_PERIOD_NS);
        pulse_core_reset();
      end
      fast_after_node(TOP_NODE_EDGES);
    join
    if (!returned) begin
      report($sformatf("write to %h with a core reset %0d cycles after its first byte did not return", address, k));
    end

    // A write seen now was taken after the reset and must have returned without the error bit. The read that
    // checks it needs no particular ring clock.
    restart_after_core_reset();
    read_register(0, address == CTRL ? STATUS : address, value);
    set_ring_period(RING_SPEC_NS);
    written = address == CTRL ? 32'h2 : data;
    if (error_bit ? value != 0 : value != 0 && value != written) begin
      report($sformatf("core reset %0d cycles into the write of %h to %h (returned error %0d): reads %h after the reset",
                       k, data, address, error_bit, value));
    end
    outcomes[error_bit ? 0 : value == 0 ? 1 : 2]++;
  endtask

  // ring reset reaching the node k - 1 ring cycles after the last byte of a write, then an access in the first
  // ring cycle after it: a read of the register written, or a write to another
  task automatic ring_reset_in_handshake(int k, bit write_after, inout logic [31:0] pitch, inout logic [31:0] high);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] high_data;
    bit          error_bit;
    bit          returned;
    bit          next_returned;
    data = 32'h00002000 + 32'(k) * 64;
    high_data = 32'(k + 1);
    fork
      ring_access(1'b1, 1'b0, 0, FB_PITCH, data, value, error_bit, returned);
      begin
        @(posedge ring_in_valid);
        ring_cycles(k);
        pulse_ring_reset();
      end
    join
    wait_ring_restart();

    if (write_after) begin
      fork
        ring_access(1'b1, 1'b0, 0, FB_BASE_HI, high_data, value, error_bit, next_returned);
        fast_after_node(TOP_NODE_EDGES);
      join
      read_register(0, FB_BASE_HI, value);
      if (next_returned && value != high_data || value != high_data && value != high) begin
        report($sformatf("write of %h in the first ring cycle after reset (returned %0d): FB_BASE_HI %h, before %h",
                         high_data, next_returned, value, high));
      end
      high = value;
      read_register(0, FB_PITCH, value);
    end else begin
      fork
        ring_access(1'b0, 1'b0, 0, FB_PITCH, '0, value, error_bit, next_returned);
        fast_after_node(TOP_NODE_EDGES);
      join
      if (!next_returned) begin
        report($sformatf("read in the first ring cycle after a ring reset %0d cycles into a write did not return", k));
      end
    end
    set_ring_period(RING_SPEC_NS);
    if (returned && value != data || value != data && value != pitch) begin
      report($sformatf("ring reset %0d cycles into a write of %h (returned %0d): FB_PITCH %h, before %h", k, data,
                       returned, value, pitch));
    end
    pitch = value;
  endtask

  // Ring reset starting k ring cycles after the first byte of a write to the first channel node, then a read of
  // another register of the node in the first ring cycle after. A packet that the reset meets is dropped, so
  // the read gets its own packet back and nothing else.
  task automatic channel_ring_reset_in_handshake(int k, inout logic [31:0] color);
    logic [31:0] value;
    logic [31:0] data;
    bit          error_bit;
    bit          returned;
    bit          next_returned;
    data = 32'h10203000 + 32'(k);
    fork
      ring_access(1'b1, 1'b0, 1, CLEAR_COLOR, data, value, error_bit, returned);
      begin
        @(posedge ring_in_valid);
        ring_cycles(k);
        pulse_ring_reset();
      end
    join
    wait_ring_restart();
    fork
      ring_access(1'b0, 1'b0, 1, CLEAR_DEPTH, '0, value, error_bit, next_returned);
      fast_after_node(CHANNEL_NODE_EDGES);
    join
    if (!next_returned) begin
      report($sformatf("read in the first ring cycle after a ring reset %0d cycles into a channel write did not return",
                       k));
    end
    read_register(1, CLEAR_COLOR, value);
    set_ring_period(RING_SPEC_NS);
    if (returned && value != data || value != data && value != color) begin
      report($sformatf("ring reset %0d cycles into a write of %h to hop 1 (returned %0d): CLEAR_COLOR %h, before %h",
                       k, data, returned, value, color));
    end
    color = value;
  endtask

  task automatic test_resets();
    bit          done;
    int          channel;
    int          other;
    int          held;
    int          beats;
    int          outcomes [3];
    int          first;
    logic [31:0] value;
    logic [31:0] pitch;
    logic [31:0] high;
    logic [31:0] color;
    int          restart;
    int          waited;

    if (!$value$plusargs("rx_channel=%d", channel)) begin
      channel = 0;
    end
    set_link_clocks(1'b0);
    junk_in_reset = 1'b1;
    set_traffic(10, 10, 16, 20, 16, 50);
    link_follow_credits = '1;
    reset_all();
    load_case("two_frames");
    load_alone("two_frames");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    link_tile_limit[channel] = 0;
    core_cycles(4);
    sources_enabled = 1'b1;

    // Rx reset in each cycle of a buffer transfer, from the middle of the channel's first tile, so that the tile is
    // merged with the peer up to some pixel and without it from there. The link restarts at the earliest frame
    // whose frame-first header it has not had credited, and sends the case again as the frames after it.
    $display("rx reset of channel %0d, swept over a buffer transfer, at %0d ns", channel, $time);
    configure(0);
    start_frame();

    // the link across the row resumes mid-record after its reset
    other = (channel + CHANNELS / 2) % CHANNELS;
    link_resume[other] = 1'b1;
    pulse_rx_reset(other);

    link_tile_limit[channel] = 1 << 30;
    wait (link_sent[channel] >= link_first_words[channel] / 2);
    for (int k = 0; k < 8; k++) begin
      after_link_word(channel, k);
      pulse_rx_reset(channel);
    end

    // with the buffer full and its reader stalled
    held = link_sent[channel];
    core_cycles(300);
    if (link_sent[channel] != held) begin
      core_cycles(300);
    end
    pulse_rx_reset(channel);
    restart = link_uncredited[channel];
    $display("link %0d restarts at frame %0d after its last reset", channel, restart);
    wait_done(0, 40000, done);
    wait_fabric_idle();
    check_frame_rows(0, 8'(1) << channel | 8'(1) << other);
    check_alone_rows(0, channel);
    check_alone_rows(0, other);
    link_resume[other] = 1'b0;

    // Frames before the restart frame lost their peer headers on the channel and are merged without the peer
    // there. The restart frame pairs. Frame f is the case's frame f mod 2.
    for (int f = 1; f <= restart; f++) begin
      if (f % frames == 0) begin
        waited = 0;
        while (!u_local.rewind(0) && waited < 40000) begin
          core_cycles(10);
          waited += 10;
        end
      end
      $display("frame %0d, the case's frame %0d, with channel %0d %0s", f, f % frames, channel,
               f < restart ? "merged without its peer" : "paired");
      run_frame(f % frames, f < restart ? 8'(1) << channel : '0, 40000);
      if (f < restart) begin
        u_link_reset_tests.check_alone_tiles(f % frames, channel);
      end
    end
    expect_register(1 + channel, LINK_STATUS, 32'h0, "LINK_STATUS after the link's restart frame");
    link_follow_credits = '0;

    // Core reset with the fabric, at each step of a burst, one cycle later in runs of even seed. The links lock
    // here, because a core reset alone does not cross them.
    $display("core reset across AXI bursts at %0d ns", $time);
    set_link_clocks(1'b1);
    restart_frame = 0;

    // Both sources have sent the whole case, and a core reset rewinds them to frame 0. The links are held after
    // it and send one word on the last idle edge whose word is still dropped, which must return no credit.
    for (int c = 0; c < CHANNELS; c++) begin
      link_tile_limit[c] = 0;
    end
    junk_lead = JUNK_LEAD;
    pulse_core_reset();
    restart_after_core_reset();
    core_cycles(40);
    junk_lead = 0;
    open_sources();
    for (int step = 0; step < 4; step++) begin
      configure_after_reset(0);
      case (step)
        0: beats = u_fabric.aw_count;
        1: beats = u_fabric.w0_count;
        2: beats = u_fabric.w1_count;
        default: beats = u_fabric.b_count;
      endcase
      start_frame();
      case (step)
        0: wait (u_fabric.aw_count > beats + 2 + step);
        1: wait (u_fabric.w0_count > beats + 2 + step);
        2: wait (u_fabric.w1_count > beats + 2 + step);
        default: wait (u_fabric.b_count > beats + 2 + step);
      endcase
      core_cycles(1 - seed % 2);
      pulse_core_reset();
      restart_after_core_reset();
    end

    // Core reset swept over a write to the top node at the specification's ring clock, from a reset that ends
    // while the packet is on its way to one that starts after the node is done. The core side of the node's
    // handshake falls between about 55 and 105 cycles after the first byte, where a run takes every other cycle,
    // and it takes every tenth cycle before that. Runs of odd and even seed take complementary cycles.
    $display("core reset swept over a ring handshake at %0d ns", $time);
    set_ring_period(RING_SPEC_NS);
    outcomes = '{0, 0, 0};
    first = 1 - int'(3.0 * ring_period / core_period);
    for (int k = first, n = 0; k < 105; k++) begin
      if (k >= 55 ? (k - 55) % 2 != seed % 2 : (k - first) % 10 != 5 * (seed % 2)) begin
        continue;
      end
      if (n % 2 == 0) begin
        core_reset_in_handshake(k, FB_PITCH, 32'h00001040 + 32'(k - first) * 64, outcomes);
      end else begin
        core_reset_in_handshake(k, CTRL, 32'h1, outcomes);
      end
      n++;
    end
    $display("handshake sweep: %0d returned with the error bit, %0d taken before the reset, %0d after it",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0) begin
      report("the core reset sweep missed an outcome of the ring handshake");
    end

    // ring reset in each cycle of a ring handshake, and an access in the first cycle after
    $display("ring reset swept over a ring handshake at %0d ns", $time);
    set_ring_period(RING_FAST_NS);
    read_register(0, FB_PITCH, pitch);
    read_register(0, FB_BASE_HI, high);
    set_ring_period(RING_SPEC_NS);
    for (int k = 0; k < 13; k++) begin
      ring_reset_in_handshake(k, k == 5 + seed % 2, pitch, high);
    end
    set_ring_period(RING_FAST_NS);
    expect_register(0, FRAME_TILES, 32'h0, "FRAME_TILES after ring resets");

    // the same over a write to the first channel node, with a read of its other clear register after
    $display("ring reset swept over a channel handshake at %0d ns", $time);
    read_register(1, CLEAR_COLOR, color);
    set_ring_period(RING_SPEC_NS);
    for (int k = CHANNEL_SWEEP_FIRST; k <= CHANNEL_SWEEP_LAST; k++) begin
      channel_ring_reset_in_handshake(k, color);
    end

    // a whole packet inside a ring reset is not taken
    fork
      begin
        reset_edge();
        ring_rst_n = 1'b0;
        #(2.0 * RING_RESET_NS + 60.0);
        ring_rst_n = 1'b1;
      end
      begin
        ring_cycles(7);
        write_register(0, FB_PITCH, 32'h00ffff00);
      end
    join
    ring_cycles(6);
    set_ring_period(RING_FAST_NS);
    expect_register(0, FB_PITCH, pitch, "FB_PITCH after a packet sent in ring reset");

    // Every domain together in mid-traffic from a random point, then core with ring. The ring runs at its 10 ns
    // from the START of each frame on.
    $display("resets together in mid-traffic at %0d ns", $time);
    set_link_clocks(1'b0);
    configure_after_reset(0);
    beats = u_fabric.aw_count;
    start_frame();
    set_ring_period(RING_SPEC_NS);
    wait (u_fabric.aw_count > beats + 20);
    core_cycles($urandom_range(200));
    fork
      pulse_core_reset();
      pulse_ring_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int link = c;
        fork
          pulse_rx_reset(link);
        join_none
      end
    join
    wait (rx_rst_n == 8'hff);
    restart_after_core_reset();
    set_ring_period(RING_FAST_NS);
    configure_after_reset(0);
    beats = u_fabric.w1_count;
    start_frame();
    set_ring_period(RING_SPEC_NS);
    wait (u_fabric.w1_count > beats + 10);
    core_cycles($urandom_range(200));
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    restart_after_core_reset();

    // clean frames afterwards, with a ring reset while the first is polled
    $display("frames after the resets at %0d ns", $time);
    set_link_clocks(1'b1);
    set_ring_period(RING_FAST_NS);
    u_fabric.clear_memory();
    tiles_done = 0;
    configure(0);
    start_frame();
    core_cycles(500);
    pulse_ring_reset();
    ring_cycles(6);
    wait_done(0, 40000, done);
    wait_fabric_idle();
    check_frame_rows(0, '0);
    restart_frame = 1;
    run_frame(1, '0, 40000);
    check_memory();

    test_axi_resets();
  endtask

  // peer tile ends of the clear write's channel
  always @(negedge core_clk) begin
    if (clear_peer_next.exists(clear_peer_end.num())
        && link_sent[CLEAR_CHANNEL] >= clear_peer_next[clear_peer_end.num()]) begin
      clear_peer_end[clear_peer_end.num()] = u_fabric.core_cycle;
    end
  end

  // rows with the second clear color
  task automatic load_second(string name);
    logic [551:0] lines [int];
    second_row.delete();
    $readmemh({"tests/cases/", name, "/second.hex"}, lines);
    if (lines.num() != expect_row.num()) begin
      report($sformatf("case %s: second.hex holds %0d lines, expect.hex %0d", name, lines.num(), expect_row.num()));
      finish_run();
    end
    foreach (lines[i]) begin
      second_row[lines[i][551:512]] = lines[i][511:0];
    end
  endtask

  // the second color, taken from the first pixel that the two clear colors change
  function automatic logic [31:0] second_color();
    foreach (expect_row[address]) begin
      for (int x = 0; x < 16; x++) begin
        if (expect_row[address][32*x +: 32] !== second_row[address][32*x +: 32]) begin
          return second_row[address][32*x +: 32];
        end
      end
    end
    return '0;
  endfunction

  function automatic longint first_aw(int f, int k);
    longint first;
    logic [39:0] address;
    first = -1;
    for (int r = 0; r < 16; r++) begin
      address = row_address(f, u_local.tile_id(k), r);
      if (u_fabric.row_aw_cycle.exists(address) && (first < 0 || u_fabric.row_aw_cycle[address] < first)) begin
        first = u_fabric.row_aw_cycle[address];
      end
    end
    return first;
  endfunction

  // Each tile of the channel takes one clear color in all its uncovered pixels. A tile granted before the write
  // was sent keeps the first color, and one granted after the write returned takes the second. The bench sees no
  // grant, so a tile counts as granted before the write where its channel's previous tile had a row address out
  // before it, since the bank is handed to the writer ahead of its first row, and as granted after it where the
  // previous tile's peer end left the link after the write returned.
  task automatic check_clear_tiles(int channel, longint sent, longint returned);
    logic [31:0]  first_color;
    logic [31:0]  second;
    logic [39:0]  address;
    logic [511:0] seen;
    int           firsts;
    int           seconds;
    int           others;
    int           covered;
    int           shown;
    bit           second_seen;
    bit           early;
    bit           late;
    string        grant;
    second = second_color();
    second_seen = 1'b0;
    for (int k = channel, n = 0; k < int'(frame_meta(0, 2)); k += CHANNELS, n++) begin
      firsts = 0;
      seconds = 0;
      others = 0;
      covered = 0;
      shown = 0;
      for (int r = 0; r < 16; r++) begin
        address = row_address(0, u_local.tile_id(k), r);
        seen = u_fabric.row(address);
        for (int x = 0; x < 16; x++) begin
          first_color = expect_row[address][32*x +: 32];
          if (first_color === second_row[address][32*x +: 32]) begin
            if (seen[32*x +: 32] !== first_color) begin
              covered++;
            end
          end else if (seen[32*x +: 32] === first_color) begin
            firsts++;
          end else if (seen[32*x +: 32] === second) begin
            seconds++;
          end else begin
            others++;
          end
          if (seen[32*x +: 32] !== first_color && seen[32*x +: 32] !== second_row[address][32*x +: 32]
              && shown < 2) begin
            report($sformatf("tile %0d pixel %0d: %h, expected %h or %h", k, 16 * r + x, seen[32*x +: 32],
                             first_color, second_row[address][32*x +: 32]));
            shown++;
          end
        end
      end
      early = n == 0 || (first_aw(0, k - CHANNELS) >= 0 && first_aw(0, k - CHANNELS) < sent);
      late = n > 0 && clear_peer_end.exists(n - 1) && clear_peer_end[n - 1] > returned;
      grant = early ? ", granted before the write" : late ? ", granted after the write" : "";
      $display("tile %0d: %0d uncovered pixels of the first clear color, %0d of the second, %0d of neither%0s", k,
               firsts, seconds, others, grant);
      if (firsts > 0 && seconds > 0) begin
        report($sformatf("tile %0d holds both clear colors, %0d pixels of %h and %0d of %h", k, firsts,
                         frame_meta(0, 3)[31:0], seconds, second));
      end
      if (covered > 0 || others > 0) begin
        report($sformatf("tile %0d: %0d covered pixels differ, %0d uncovered pixels in neither clear color", k,
                         covered, others));
      end
      if (early && seconds > 0) begin
        report($sformatf("tile %0d was granted before the write was sent but takes the second clear color", k));
      end
      if (late && firsts > 0) begin
        report($sformatf("tile %0d was granted after the write returned but takes the first clear color", k));
      end
      if (second_seen && firsts > 0) begin
        report($sformatf("tile %0d takes the first clear color after an earlier tile took the second", k));
      end
      second_seen |= seconds > 0;
    end
  endtask

  // Channel CLEAR_CHANNEL's peer sends about one word in ten link cycles, so its tiles stay long in merging, and
  // its node takes a unicast CLEAR_COLOR write once a third of the frame's rows are written.
  task automatic test_clear_write();
    bit          done;
    logic [31:0] value;
    longint      sent;
    longint      returned;
    int          tiles;
    int          words_before;
    set_traffic(0, 0, -20, 0, 0, 100);
    reset_all();
    load_case("clear_write");
    load_second("clear_write");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    link_idle[CLEAR_CHANNEL] = 90;
    core_cycles(4);
    words_before = link_sent[CLEAR_CHANNEL];
    sources_enabled = 1'b1;
    configure(0);
    tiles = int'(frame_meta(0, 2));
    clear_peer_end.delete();
    clear_peer_next.delete();
    for (int n = 0; CLEAR_CHANNEL + CHANNELS * n < tiles; n++) begin
      clear_peer_next[n] = words_before + g_link[CLEAR_CHANNEL].u_link.tile_index(n + 1);
    end
    start_frame();

    wait (u_fabric.bursts >= 16 * tiles / 3);
    sent = u_fabric.core_cycle;
    write_register(1 + CLEAR_CHANNEL, CLEAR_COLOR, second_color());
    returned = u_fabric.core_cycle;
    $display("CLEAR_COLOR %h written to hop %0d from cycle %0d to %0d, %0d rows written", second_color(),
             1 + CLEAR_CHANNEL, sent, returned, u_fabric.bursts);
    wait_done(0, 40000, done);
    if (!done) begin
      finish_run();
    end
    wait_fabric_idle();
    read_register(0, TILES_WRITTEN, value);
    if (value[15:0] != frame_meta(0, 2)[15:0]) begin
      report($sformatf("TILES_WRITTEN %0d, expected %0d", value[15:0], frame_meta(0, 2)));
    end
    check_frame_rows(0, 8'(1) << CLEAR_CHANNEL);
    check_clear_tiles(CLEAR_CHANNEL, sent, returned);
    expect_register(1 + CLEAR_CHANNEL, CLEAR_COLOR, second_color(), "CLEAR_COLOR after the write");
  endtask

  // A local stream with extra or missing tile ends, from reset. Each bit of formats is one format error expected
  // in LOCAL_ERRORS of that channel.
  task automatic play_tile_ends(string name, logic [7:0] formats);
    bit          done;
    logic [31:0] value;
    reset_all();
    load_case(name);
    u_fabric.clear_memory();
    restart_frame = 0;
    tiles_done = 0;
    open_sources();
    core_cycles(4);
    sources_enabled = 1'b1;
    configure(0);
    start_frame();
    wait_done(0, 10000, done);
    if (done) begin
      wait_fabric_idle();
    end
    read_register(0, TILES_WRITTEN, value);
    if (value[15:0] != frame_meta(0, 2)[15:0]) begin
      report($sformatf("TILES_WRITTEN %0d, expected %0d", value[15:0], frame_meta(0, 2)));
    end
    check_frame_rows(0, '0);
    check_memory();
    check_counters(done ? int'(frame_meta(0, 2)) : -1);
    for (int c = 0; c < CHANNELS; c++) begin
      if (local_errors_read[c][7:0] != 8'(formats[c])) begin
        report($sformatf("LOCAL_ERRORS of hop %0d reads %h, expected a format count of %0d", 1 + c,
                         local_errors_read[c], formats[c]));
      end
    end
  endtask

  // a stray tile end counts in the channel of the last tile header, or in channel 0 before any
  task automatic test_tile_ends();
    set_traffic(15, 15, 16, 20, 20, 50);
    play_tile_ends("stray_end", 8'b0000_0101);
    play_tile_ends("missing_end", 8'b0000_0100);
  endtask

  // STATUS read against the end of a frame. The fabric holds the frame's last write response and releases it k
  // core cycles after the read's first byte, one cycle later in each round, so that the read meets the end of
  // the frame in every cycle of the sweep.
  task automatic test_status_sweep();
    logic [31:0] value;
    int          outcomes [3];
    int          limit;
    bit          done;
    int          sweep_first = STATUS_SWEEP_FIRST;
    int          sweep_last = STATUS_SWEEP_LAST;
    set_traffic(0, 0, -20, 0, 0, 100);
    reset_all();
    load_case("registers");
    u_fabric.clear_memory();
    restart_frame = 0;
    open_sources();
    core_cycles(4);
    sources_enabled = 1'b1;
    outcomes = '{0, 0, 0};
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    for (int k = sweep_first; k <= sweep_last; k++) begin
      configure(0);
      limit = u_fabric.b_count + 16 * int'(frame_meta(0, 2)) - 1;
      u_fabric.response_limit = limit;
      start_frame();
      wait (u_fabric.responses > limit);
      core_cycles(4);
      fork
        read_register(0, STATUS, value);
        begin
          @(posedge ring_in_valid);
          repeat (k) @(posedge core_clk);
          u_fabric.response_limit = 1 << 30;
        end
      join
      if (value == 32'h1 || value == 32'h2) begin
        outcomes[value[1]]++;
      end else begin
        outcomes[2]++;
        report($sformatf("STATUS read with the last write response released %0d cycles after its first byte returns %h",
                         k, value));
      end
      wait_done(0, 5000, done);
      wait_fabric_idle();
      check_frame_rows(0, '0);
      pulse_core_reset();
      restart_after_core_reset();
    end
    $display("STATUS sweep: %0d reads of BUSY, %0d of DONE, %0d of neither", outcomes[0], outcomes[1],
             outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      report("the STATUS sweep did not cross the end of the frame");
    end
  endtask

  // The fabric takes AW and W on about 30% of cycles, so that a valid often waits. In each round core_rst_n falls
  // while a valid waits, on W and AW in turn, 50 ps ahead of a rising edge or 250 ps after one, and is held for
  // 60 ns. The interrupted frame is the case's frame 1, and the sources restart at frame 0, which must run clean.
  // Runs of odd and even seed take complementary halves of the rounds, each with one wait on W and one on AW.
  task automatic test_axi_resets();
    bit    on_address;
    bit    ahead;
    bit    found;
    int    bursts;
    int    waited;
    int    edges;
    int    first;
    string channel;

    $display("core resets while an AXI valid waits at %0d ns", $time);
    set_traffic(0, 0, -4, 70, 4, 50);
    restart_frame = 0;
    reset_all();
    load_case("two_frames");
    u_fabric.clear_memory();
    open_sources();
    core_cycles(4);
    sources_enabled = 1'b1;
    run_frame(0, '0, 20000);

    first = AXI_RESET_ROUNDS / 2 * (seed % 2);
    for (int round = first; round < first + AXI_RESET_ROUNDS / 2; round++) begin
      on_address = round % 2 == 1;
      ahead = (round % 2) != (round / 2 % 2);
      channel = on_address ? "axi_awvalid" : "axi_wvalid";
      configure(1);
      bursts = u_fabric.aw_count + $urandom_range(200, 2);
      start_frame();
      set_ring_period(RING_SPEC_NS);
      wait (u_fabric.aw_count >= bursts);

      // a valid that the next rising edge does not take, with awready and wready already driven for it
      found = 1'b0;
      waited = 0;
      while (!found && waited < 1000) begin
        @(negedge core_clk);
        #(0.01);
        found = on_address ? axi_awvalid && !axi_awready : axi_wvalid && !axi_wready;
        waited++;
      end
      if (!found) begin
        report($sformatf("round %0d: %s never waited in 1000 cycles", round, channel));
      end

      if (ahead) begin
        #(0.44);
      end else begin
        #(0.74);
      end
      edges = reset_valid_edges;
      core_rst_n = 1'b0;
      $display("round %0d: core_rst_n falls at %0.2f ns with %s waiting, %0d bursts written", round, $realtime,
               channel, u_fabric.bursts);
      #(AXI_RESET_NS);
      core_rst_n = 1'b1;
      restart_after_core_reset();
      set_ring_period(RING_FAST_NS);
      if (reset_valid_edges - edges != int'(AXI_RESET_NS / CORE_PERIOD_NS)) begin
        report($sformatf("round %0d: %0d rising edges judged in reset, expected %0d", round,
                         reset_valid_edges - edges, int'(AXI_RESET_NS / CORE_PERIOD_NS)));
      end
      run_frame(0, '0, 20000);
    end
    $display("AXI valids judged at %0d rising edges with core_rst_n low", reset_valid_edges);
  endtask

  // Locked links run at the core period with their edges a quarter period off the core edges, so a locked run
  // has four distinct edge times per cycle. Drifting links run in two groups, 0.4% fast and 0.4% slow, and sweep
  // every phase against the core clock, at about twice the simulation time, so only the crossing runs use them.
  task automatic set_link_clocks(bit locked);
    int offset;
    grid_ps = int'(core_period * 1000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (locked) begin
        period_ps[c] = grid_ps;
        phase_ps[c] = grid_ps + grid_ps / 4 + (c % 2) * grid_ps / 2;
      end else begin
        offset = c < CHANNELS / 2 ? -1 : 1;
        period_ps[c] = grid_ps + 4 * offset * int'(core_period);
        phase_ps[c] = 100 + 125 + (c % 4) * period_ps[c] / 4 + period_ps[c] / 4;
      end
    end
    link_locked = locked;
  endtask

  // a hung run ends at its watchdog, which is sized at about three times the run's own length
  task automatic start_watchdog(longint limit_ns);
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    fork
      begin
        repeat (limit_ns / 1000) #(1000.0);
        repeat (limit_ns % 1000) #(1.0);
        $display("ERROR watchdog: run still going after %0d ns", limit_ns);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
  endtask

  initial begin
    string clocks;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("link_restart_wait=%d", restart_wait)) begin
      restart_wait = LINK_RESTART_CYCLES;
    end
    void'($urandom(seed));
    sources_enabled = 1'b0;
    junk_in_reset = 1'b0;
    junk_lead = 0;
    error_every = 0;
    local_limit = 0;
    load_serial = 0;
    restart_frame = 0;
    link_resume = '0;
    set_traffic(0, 0, 0, 0, 0, 100);
    open_sources();

    ring_period = RING_FAST_NS;
    set_link_clocks(1'b1);
    void'($value$plusargs("ring_ns=%f", ring_period));
    if ($value$plusargs("link_clocks=%s", clocks)) begin
      set_link_clocks(clocks != "drifting");
    end
    void'($value$plusargs("period_ns=%f", core_period));
    clocks = link_locked ? "locked" : "drifting";
    $display("test %s seed %0d core period %0.3f ns ring period %0.1f ns links %s", test_name, seed, core_period,
             ring_period, clocks);
    if (core_period != CORE_PERIOD_NS || ring_period != RING_FAST_NS && ring_period != RING_SPEC_NS) begin
      report($sformatf("the bench runs the core clock at %0.1f ns and the ring at %0.1f or %0.1f ns", CORE_PERIOD_NS,
                       RING_FAST_NS, RING_SPEC_NS));
      finish_run();
    end

    case (test_name)
      "random": start_watchdog(70000);
      "resets": start_watchdog(260000);
      "registers": start_watchdog(350000);
      "malformed": start_watchdog(110000);
      "covered_local": start_watchdog(60000);
      "review": start_watchdog(80000);
      "clear_write": start_watchdog(60000);
      "tile_ends": start_watchdog(70000);
      "status_sweep": start_watchdog(150000);
      "stopped_clock": start_watchdog(60000);
      "late_first": start_watchdog(80000);
      "link_resets": start_watchdog(180000);
      "waiting_first_tile": start_watchdog(90000);
      "axi_resets": start_watchdog(90000);
      default: start_watchdog(40000);
    endcase

    test_chosen = 1'b1;
  end

  // one process for each test
  // The simulator builds each process as one function with every task inlined, and a single process for
  // all tests made a function too large to compile in reasonable time.
  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "covered_link") begin
      test_covered_link();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "covered_local") begin
      test_covered_local();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "credits") begin
      test_credits();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "clear_write") begin
      test_clear_write();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "tile_ends") begin
      test_tile_ends();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "status_sweep") begin
      test_status_sweep();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "stopped_clock") begin
      u_link_reset_tests.test_stopped_clock();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "late_first") begin
      u_link_reset_tests.test_late_first();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "link_resets") begin
      u_link_reset_tests.test_link_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "waiting_first_tile") begin
      u_link_reset_tests.test_waiting_first_tile();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "axi_resets") begin
      test_axi_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name != "workload" && test_name != "covered_link" && test_name != "covered_local" && test_name != "random" && test_name != "resets" && test_name != "credits" && test_name != "registers" && test_name != "malformed" && test_name != "review" && test_name != "clear_write" && test_name != "tile_ends" && test_name != "status_sweep" && test_name != "stopped_clock" && test_name != "late_first" && test_name != "link_resets"
        && test_name != "waiting_first_tile" && test_name != "axi_resets") begin
      report($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
