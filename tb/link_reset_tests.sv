module link_reset_tests;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] PEER_ERRORS = 8'h48;
  localparam logic [7:0] LINK_STATUS = 8'h50;

  // rx_rst_n held one cycle past its minimum of 16 running rx_clk cycles
  localparam int HELD_RESET_CYCLES = 17;
  localparam int POWER_UP_CYCLES = 2000;
  localparam int FRAME_CYCLES = 12000;
  localparam int WAIT_ROUNDS = 4;

  // Credits may still leave for a few cycles after rx_rst_n falls on a running clock, while the reset crosses
  // into the core domain, as the link driver allows.
  localparam int RESET_CROSSING_CYCLES = 12;

  int low_cycles [CHANNELS];
  int credits_in_reset [CHANNELS];

  // credit pulses while each rx_rst_n pin is low
  always @(negedge currant_cmp_tb.core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (currant_cmp_tb.rx_rst_n[c]) begin
        low_cycles[c] = 0;
      end else begin
        low_cycles[c]++;
        if (currant_cmp_tb.rx_credit[c] && low_cycles[c] > RESET_CROSSING_CYCLES) begin
          credits_in_reset[c]++;
        end
      end
    end
  end

  function automatic void report(string text);
    currant_cmp_tb.report(text);
  endfunction

  function automatic int channel_of(string plusarg, int fallback);
    int c;
    if (!$value$plusargs({plusarg, "=%d"}, c)) begin
      c = fallback;
    end
    return c;
  endfunction

  function automatic int first_tile_of(int f);
    int first_tile;
    first_tile = 0;
    for (int g = 0; g < f; g++) begin
      first_tile += int'(currant_cmp_tb.frame_meta(g, 2));
    end
    return first_tile;
  endfunction

  // rows of the frame in flight written for channel c's tiles
  function automatic int channel_rows(int c);
    logic [39:0] address;
    int          n;
    n = 0;
    for (int i = 0; i < currant_cmp_tb.u_fabric.frame_addresses.size(); i++) begin
      address = currant_cmp_tb.u_fabric.frame_addresses[i];
      if (currant_cmp_tb.row_tile.exists(address) && currant_cmp_tb.row_tile[address] % CHANNELS == c) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic hold_rx_reset(int c);
    @(posedge currant_cmp_tb.rx_clk[c]);
    #(0.05);
    currant_cmp_tb.rx_rst_n[c] = 1'b0;
    currant_cmp_tb.rx_cycles(c, HELD_RESET_CYCLES);
    #(0.05);
    currant_cmp_tb.rx_rst_n[c] = 1'b1;
  endtask

  // the stopped clock runs again, and rx_rst_n is released after its minimum on the running clock
  task automatic restart_stopped_link(int c);
    currant_cmp_tb.link_stopped[c] = 1'b0;
    currant_cmp_tb.rx_cycles(c, HELD_RESET_CYCLES);
    #(0.05);
    currant_cmp_tb.rx_rst_n[c] = 1'b1;
  endtask

  task automatic wait_credits(int c, int pulses, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (currant_cmp_tb.link_pulses[c] < pulses && waited < limit_cycles) begin
      currant_cmp_tb.core_cycles(1);
      waited++;
    end
    if (currant_cmp_tb.link_pulses[c] < pulses) begin
      report($sformatf("channel %0d: %0d credits after %0d cycles, waiting for %0d (%s)", c,
                       currant_cmp_tb.link_pulses[c], limit_cycles, pulses, what));
    end
  endtask

  task automatic expect_no_credits(int c, string what);
    if (credits_in_reset[c] != 0) begin
      report($sformatf("channel %0d: %0d rx_credit pulses while rx_rst_n was low (%s)", c, credits_in_reset[c],
                       what));
    end
    credits_in_reset[c] = 0;
  endtask

  task automatic expect_link_status(int c, logic [31:0] value, string what);
    logic [31:0] data;
    currant_cmp_tb.read_register(1 + c, LINK_STATUS, data);
    if (data !== value) begin
      report($sformatf("channel %0d LINK_STATUS %h, expected %h (%s)", c, data, value, what));
    end
    currant_cmp_tb.read_register(1 + c, PEER_ERRORS, data);
    if (data !== 32'h0) begin
      report($sformatf("channel %0d PEER_ERRORS %h, expected 0 (%s)", c, data, what));
    end
  endtask

  // The frame goes on without channel c's tiles, which wait for the peer, so every other row is written and
  // none of channel c's.
  task automatic expect_tiles_waiting(int f, int c, string what);
    int          others;
    int          waited;
    logic [31:0] status;
    others = 16 * (int'(currant_cmp_tb.frame_meta(f, 2)) - int'(currant_cmp_tb.frame_meta(f, 2)) / CHANNELS);
    waited = 0;
    while (currant_cmp_tb.u_fabric.frame_addresses.size() - channel_rows(c) < others && waited < FRAME_CYCLES) begin
      currant_cmp_tb.core_cycles(50);
      waited += 50;
    end
    currant_cmp_tb.core_cycles(1000);
    if (channel_rows(c) != 0) begin
      report($sformatf("%0d rows of channel %0d written while its peer was held in reset (%s)", channel_rows(c), c,
                       what));
    end
    if (currant_cmp_tb.u_fabric.frame_addresses.size() - channel_rows(c) != others) begin
      report($sformatf("%0d rows of the other channels written, expected %0d (%s)",
                       currant_cmp_tb.u_fabric.frame_addresses.size() - channel_rows(c), others, what));
    end
    currant_cmp_tb.read_register(0, STATUS, status);
    if (status != 32'h1) begin
      report($sformatf("STATUS %h with channel %0d waiting for its peer, expected 1 (%s)", status, c, what));
    end
    expect_link_status(c, 32'h100, what);
  endtask

  // every row of channel c's tiles in frame f as merged without the peer
  task automatic check_alone_tiles(int f, int c);
    int           first_tile;
    int           mismatches;
    logic [39:0]  address;
    logic [511:0] seen;
    logic [511:0] wanted;
    first_tile = first_tile_of(f);
    mismatches = 0;
    for (int k = c; k < int'(currant_cmp_tb.frame_meta(f, 2)); k += CHANNELS) begin
      for (int r = 0; r < 16; r++) begin
        address = currant_cmp_tb.row_address(f, currant_cmp_tb.u_local.tile_id(first_tile + k), r);
        seen = currant_cmp_tb.u_fabric.row(address);
        wanted = currant_cmp_tb.alone_row[address];
        if (!currant_cmp_tb.u_fabric.row_written(address)) begin
          mismatches++;
          report($sformatf("row %h (tile %0d) never written", address, k));
        end else if (seen !== wanted) begin
          mismatches++;
          for (int x = 0; x < 16 && mismatches <= 4; x++) begin
            if (seen[32*x +: 32] !== wanted[32*x +: 32]) begin
              report($sformatf("row %h (tile %0d) pixel x %0d: %h, without the peer %h, merged %h", address, k, x,
                               seen[32*x +: 32], wanted[32*x +: 32], currant_cmp_tb.expect_row[address][32*x +: 32]));
              break;
            end
          end
        end
      end
    end
    if (mismatches > 0) begin
      report($sformatf("frame %0d: %0d rows of channel %0d are not its local pixels over the clear pixel", f,
                       mismatches, c));
    end
  endtask

  // frame f of the case, with the channels in skip left out of the row check
  task automatic run_case_frame(input int f, input logic [7:0] skip, output bit done);
    currant_cmp_tb.configure(f);
    currant_cmp_tb.start_frame();
    finish_frame(f, skip, done);
  endtask

  task automatic finish_frame(input int f, input logic [7:0] skip, output bit done);
    currant_cmp_tb.wait_done(f, FRAME_CYCLES, done);
    if (!done) begin
      return;
    end
    currant_cmp_tb.wait_fabric_idle();
    currant_cmp_tb.check_frame_rows(f, skip);
  endtask

  // the case's frame 0 again, from a source that has sent the whole case
  task automatic frame_zero_again(input int c, input string what);
    int waited;
    bit done;
    waited = 0;
    while (!currant_cmp_tb.u_local.rewind(0) && waited < FRAME_CYCLES) begin
      currant_cmp_tb.core_cycles(10);
      waited += 10;
    end
    $display("frame 2, the case's frame 0 again, at %0d ns", $time);
    run_case_frame(0, '0, done);
    expect_link_status(c, 32'h0, what);
  endtask

  task automatic open_case(string name);
    currant_cmp_tb.set_traffic(0, 0, -4, 0, 4, 50);
    currant_cmp_tb.link_follow_credits = '1;
    currant_cmp_tb.reset_all();
    currant_cmp_tb.load_case(name);
    currant_cmp_tb.load_alone(name);
    currant_cmp_tb.u_fabric.clear_memory();
    currant_cmp_tb.restart_frame = 0;
    currant_cmp_tb.open_sources();
  endtask

  // Power-up and a core reset, each with rx_clk_c stopped and rx_rst_n_c held, and a frame started in both.
  // Channel c must return no credit, count no error and hold its frame-first tile until the clock runs and the
  // link restarts.
  task automatic test_stopped_clock();
    int          c;
    int          pulses;
    bit          done;
    c = channel_of("rx_channel", 2);
    currant_cmp_tb.link_stopped[c] = 1'b1;
    currant_cmp_tb.set_traffic(0, 0, -4, 0, 4, 50);

    // power-up with rx_clk_c held low
    $display("power-up with rx_clk_%0d stopped at %0d ns", c, $time);
    currant_cmp_tb.reset_edge();
    currant_cmp_tb.core_rst_n = 1'b0;
    currant_cmp_tb.ring_rst_n = 1'b0;
    currant_cmp_tb.rx_rst_n = '0;
    fork
      #(currant_cmp_tb.CORE_RESET_NS) currant_cmp_tb.core_rst_n = 1'b1;
      #(currant_cmp_tb.RING_RESET_NS) currant_cmp_tb.ring_rst_n = 1'b1;
      for (int k = 0; k < CHANNELS; k++) begin
        automatic int link = k;
        if (link != c) begin
          fork
            begin
              currant_cmp_tb.rx_cycles(link, currant_cmp_tb.RX_RESET_CYCLES);
              #(0.05);
              currant_cmp_tb.rx_rst_n[link] = 1'b1;
            end
          join_none
        end
      end
    join
    wait (currant_cmp_tb.rx_rst_n == ~(8'(1) << c));
    currant_cmp_tb.load_case("two_frames");
    currant_cmp_tb.u_fabric.clear_memory();
    currant_cmp_tb.restart_frame = 0;
    currant_cmp_tb.open_sources();
    currant_cmp_tb.link_tile_limit[c] = int'(currant_cmp_tb.frame_meta(0, 2)) / CHANNELS;
    currant_cmp_tb.sources_enabled = 1'b1;
    currant_cmp_tb.core_cycles(POWER_UP_CYCLES);
    currant_cmp_tb.configure(0);
    currant_cmp_tb.start_frame();
    expect_tiles_waiting(0, c, "power-up with the forwarded clock stopped");
    expect_no_credits(c, "power-up with the forwarded clock stopped");

    restart_stopped_link(c);
    finish_frame(0, '0, done);
    expect_no_credits(c, "restart after power-up");
    expect_link_status(c, 32'h0, "frame after power-up");
    if (!done) begin
      return;
    end

    // Four words of the next frame are read and credited, then the clock stops, rx_rst_n falls 20 ns later, and
    // a core reset of 60 ns follows.
    $display("core reset with rx_clk_%0d stopped at %0d ns", c, $time);
    pulses = currant_cmp_tb.link_pulses[c] + 4;
    currant_cmp_tb.link_sent_limit[c] = currant_cmp_tb.link_sent[c] + 4;
    currant_cmp_tb.link_tile_limit[c] = 1 << 30;
    wait_credits(c, pulses, 2000, "four words before the clock stops");
    currant_cmp_tb.core_cycles(20);

    // the driver holds its clock low within a cycle
    currant_cmp_tb.link_stopped[c] = 1'b1;
    #(2.0);
    #(20.0);
    currant_cmp_tb.rx_rst_n[c] = 1'b0;
    currant_cmp_tb.core_cycles(20);
    currant_cmp_tb.reset_edge();
    currant_cmp_tb.core_rst_n = 1'b0;
    #(60.0);
    currant_cmp_tb.core_rst_n = 1'b1;
    currant_cmp_tb.restart_after_core_reset();
    currant_cmp_tb.core_cycles(300);
    expect_no_credits(c, "core reset with the forwarded clock stopped");

    currant_cmp_tb.u_fabric.clear_memory();
    currant_cmp_tb.link_sent_limit[c] = 1 << 30;
    currant_cmp_tb.link_tile_limit[c] = int'(currant_cmp_tb.frame_meta(0, 2)) / CHANNELS;
    currant_cmp_tb.configure(0);
    currant_cmp_tb.start_frame();
    expect_tiles_waiting(0, c, "core reset with the forwarded clock stopped");
    expect_no_credits(c, "core reset with the forwarded clock stopped");

    restart_stopped_link(c);
    finish_frame(0, '0, done);
    expect_no_credits(c, "restart after the core reset");
    expect_link_status(c, 32'h0, "frame after the core reset");
  endtask

  // Frame 0 with channel c's local tiles late. The peer sends the first three words of its frame-first tile of
  // frame 0, which are credited, and then the link resets. Its controller restarts at frame 1, so channel c
  // merges frame 0 alone and pairs frame 1.
  task automatic credited_header_lost(int c);
    bit done;
    int pulses;
    $display("link reset of channel %0d after its frame-first header was credited, at %0d ns", c, $time);
    open_case("two_frames");
    currant_cmp_tb.local_limit = currant_cmp_tb.u_local.tile_index(c);
    currant_cmp_tb.link_sent_limit[c] = currant_cmp_tb.link_sent[c] + 3;
    pulses = currant_cmp_tb.link_pulses[c] + 3;
    currant_cmp_tb.core_cycles(4);
    currant_cmp_tb.sources_enabled = 1'b1;
    currant_cmp_tb.configure(0);
    currant_cmp_tb.start_frame();
    wait_credits(c, pulses, 3000, "the first three words of frame 0");
    hold_rx_reset(c);
    if (currant_cmp_tb.link_uncredited[c] != 1) begin
      report($sformatf("link %0d restarts at frame %0d, expected 1", c, currant_cmp_tb.link_uncredited[c]));
    end

    // the peer sends nothing more until frame 0 is done
    currant_cmp_tb.local_limit = 1 << 30;
    finish_frame(0, 8'(1) << c, done);
    if (!done) begin
      return;
    end
    check_alone_tiles(0, c);
    currant_cmp_tb.link_sent_limit[c] = 1 << 30;
    run_case_frame(1, '0, done);
    expect_link_status(c, 32'h0, "frame 1 after the link restart");
  endtask

  // the same with the reset before the peer has sent anything of frame 0, so the link restarts at frame 0
  task automatic header_not_sent(int c);
    bit done;
    $display("link reset of channel %0d before its frame-first header was sent, at %0d ns", c, $time);
    open_case("two_frames");
    currant_cmp_tb.local_limit = currant_cmp_tb.u_local.tile_index(c);
    currant_cmp_tb.link_sent_limit[c] = currant_cmp_tb.link_sent[c];
    currant_cmp_tb.core_cycles(4);
    currant_cmp_tb.sources_enabled = 1'b1;
    currant_cmp_tb.configure(0);
    currant_cmp_tb.start_frame();
    currant_cmp_tb.core_cycles(1000);
    hold_rx_reset(c);
    if (currant_cmp_tb.link_uncredited[c] != 0) begin
      report($sformatf("link %0d restarts at frame %0d, expected 0", c, currant_cmp_tb.link_uncredited[c]));
    end
    currant_cmp_tb.local_limit = 1 << 30;
    currant_cmp_tb.link_sent_limit[c] = 1 << 30;
    finish_frame(0, '0, done);
    expect_link_status(c, 32'h0, "frame 0 after the link restart");
  endtask

  // The peer runs ahead into frame 1 on channel c, and its frame-first header there is credited while channel c
  // merges its last tile of frame 0. The link resets, and its controller restarts at frame 2, which is the case's
  // frame 0 sent again. Frame 0 completes, frame 1 is merged alone on channel c, and frame 2 pairs.
  task automatic run_ahead_header_lost(int c);
    bit done;
    int waited;
    $display("link reset of channel %0d after its frame-first header of the next frame was credited, at %0d ns", c,
             $time);
    open_case("two_frames");
    currant_cmp_tb.local_limit = currant_cmp_tb.u_local.tile_index(int'(currant_cmp_tb.frame_meta(0, 2)) + c);
    currant_cmp_tb.link_tile_limit[c] = int'(currant_cmp_tb.frame_meta(0, 2)) / CHANNELS;
    currant_cmp_tb.core_cycles(4);
    currant_cmp_tb.sources_enabled = 1'b1;
    currant_cmp_tb.configure(0);
    currant_cmp_tb.start_frame();

    // frame 1 goes out on the link once channel c's first tile has been written
    waited = 0;
    while (channel_rows(c) < 16 && waited < FRAME_CYCLES) begin
      currant_cmp_tb.core_cycles(1);
      waited++;
    end
    currant_cmp_tb.link_tile_limit[c] = 1 << 30;
    waited = 0;
    while (currant_cmp_tb.link_uncredited[c] < 2 && waited < FRAME_CYCLES) begin
      currant_cmp_tb.core_cycles(1);
      waited++;
    end
    if (currant_cmp_tb.link_uncredited[c] < 2) begin
      report($sformatf("channel %0d credited no frame-first header of frame 1 within %0d cycles", c, FRAME_CYCLES));
    end
    hold_rx_reset(c);
    if (currant_cmp_tb.link_uncredited[c] != 2) begin
      report($sformatf("link %0d restarts at frame %0d, expected 2", c, currant_cmp_tb.link_uncredited[c]));
    end

    currant_cmp_tb.local_limit = 1 << 30;
    finish_frame(0, 8'(1) << c, done);
    if (!done) begin
      return;
    end
    currant_cmp_tb.check_alone_rows(0, c);
    run_case_frame(1, 8'(1) << c, done);
    if (!done) begin
      return;
    end
    check_alone_tiles(1, c);

    frame_zero_again(c, "frame 2 after the link restart");
  endtask

  task automatic test_late_first();
    int c;
    c = channel_of("rx_channel", 3);
    credited_header_lost(c);
    header_not_sent(c);

    // channel 4's last tile of frame 0 is long on the link, which keeps it in flight at the reset
    run_ahead_header_lost(channel_of("run_ahead_channel", 4));
  endtask

  // Frame 0 pairs on every channel. Channel c's peer then holds back frame 1, so that the channel's first tile of
  // frame 1 waits at pixel 0 with its local words in the bank, and the link resets delay cycles into the wait. No
  // frame-first header of frame 1 has been credited, so the controller restarts at frame 1, and the tile must go
  // on waiting and pair. Frame 2 is the case's frame 0 again and must pair as well.
  task automatic reset_while_waiting(int c, int delay);
    bit done;
    int last_word;
    int waited;
    $display("link reset of channel %0d %0d cycles into the wait of its first tile of frame 1, at %0d ns", c, delay,
             $time);
    open_case("two_frames");
    currant_cmp_tb.link_tile_limit[c] = (int'(currant_cmp_tb.frame_meta(0, 2)) + CHANNELS - 1 - c) / CHANNELS;
    currant_cmp_tb.core_cycles(4);
    currant_cmp_tb.sources_enabled = 1'b1;
    run_case_frame(0, '0, done);
    if (!done) begin
      return;
    end
    expect_link_status(c, 32'h0, "frame 0 paired");

    // the wait starts once START is taken and the tile's last local word is in
    currant_cmp_tb.configure(1);
    currant_cmp_tb.start_frame();
    last_word = currant_cmp_tb.u_local.tile_index(first_tile_of(1) + c + 1);
    waited = 0;
    while (currant_cmp_tb.local_accepted < last_word && waited < FRAME_CYCLES) begin
      currant_cmp_tb.core_cycles(1);
      waited++;
    end
    if (currant_cmp_tb.local_accepted < last_word) begin
      report($sformatf("channel %0d: %0d local words taken, its first tile of frame 1 ends at word %0d", c,
                       currant_cmp_tb.local_accepted, last_word));
    end
    currant_cmp_tb.core_cycles(delay);
    if (channel_rows(c) != 0) begin
      report($sformatf("%0d rows of channel %0d written in frame 1 before its peer sent any word of it",
                       channel_rows(c), c));
    end

    hold_rx_reset(c);
    if (currant_cmp_tb.link_uncredited[c] != 1) begin
      report($sformatf("link %0d restarts at frame %0d, expected 1", c, currant_cmp_tb.link_uncredited[c]));
    end
    currant_cmp_tb.link_tile_limit[c] = 1 << 30;
    finish_frame(1, '0, done);
    if (!done) begin
      return;
    end
    expect_link_status(c, 32'h0, "frame 1 after the link reset");

    frame_zero_again(c, "frame 2 after the link reset");
  endtask

  // Channels three apart, so that four rounds take four channels. The run's seed is applied again before the
  // rounds are drawn, so that they do not depend on how much the earlier cases' traffic drew.
  task automatic test_waiting_first_tile();
    int first;
    int delays [WAIT_ROUNDS];
    void'($urandom(currant_cmp_tb.seed));
    first = $urandom_range(CHANNELS - 1);
    foreach (delays[round]) begin
      delays[round] = $urandom_range(300, 100);
    end
    foreach (delays[round]) begin
      reset_while_waiting((first + 3 * round) % CHANNELS, delays[round]);
    end
  endtask

  // power-up first, since its forwarded clock is stopped from time 0
  task automatic test_link_resets();
    test_stopped_clock();
    test_late_first();
    test_waiting_first_tile();
  endtask

endmodule
