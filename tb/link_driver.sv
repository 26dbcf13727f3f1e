module link_driver #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int           period_ps,
  input  int           phase_ps,
  input  logic         locked,
  input  int           grid_ps,
  input  logic [511:0] case_dir,
  input  int           word_count,
  input  int           load_serial,
  input  logic         link_reset,
  input  int           restart_frame,
  input  logic         resume,
  input  logic         enable,
  input  int           tile_limit,
  input  int           sent_limit,
  input  logic         stopped,
  input  logic         follow_credits,
  input  int           idle_percent,
  input  int           credit_delay,
  input  int           restart_wait,
  input  logic         junk_in_reset,
  input  int           junk_lead,
  output logic         rx_clk,
  output logic [15:0]  rx_data,
  output logic         rx_frame,
  input  logic         rx_credit,
  output int           sent,
  output int           credit_pulses,
  output int           pixels,
  output int           first_tile_words,
  output longint       first_send_ps,
  output longint       last_send_ps,
  output longint       first_tile_lag_ps,
  output int           first_tile_credits,
  output int           errors,
  output int           uncredited_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 32;

  logic [32:0] words [int];
  int          index;
  int          tile_stop;
  int          consumed;
  int          returned;
  int          sent_since_restore;
  int          pulses_since_restore;
  longint      core_cycle;
  longint      due [$];
  int          reset_cycles;
  int          wait_left;
  int          rx_reset_cycles;
  longint      capture_ps [$];
  longint      lag_ps;
  longint      rise_ps;
  int          cycle_ps;
  int          case_frames;
  int          next_frame;
  int          sent_frames [$];

  function automatic void report(string text);
    errors++;
    $display("ERROR %0t link %0d: %s", $time, CHANNEL, text);
  endfunction

  function automatic int available();
    return CREDITS + returned - consumed;
  endfunction

  function automatic bit frame_start(int i);
    logic [32:0] w;
    w = words[i];
    return w[32] && w[31:28] == 4'h1 && w[16];
  endfunction

  // $realtime goes through a variable, since the simulator drops its fraction inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Every delay here is a constant, so that the simulator needs no support for zero delays. The quarter period
  // of a locked or a drifting link is one step, and any other wait goes in steps of 250 ps and then 1 ps.
  task automatic wait_until_ps(longint target);
    case (target - now_ps())
      249: #(0.249);
      250: #(0.250);
      251: #(0.251);
      default: begin
        while (target - now_ps() >= 250) begin
          #(0.250);
        end
        while (now_ps() < target) begin
          #(0.001);
        end
      end
    endcase
  endtask

  function automatic longint ceil_div(longint a, longint b);
    return a >= 0 ? (a + b - 1) / b : -(-a / b);
  endfunction

  function automatic int popcount16(logic [15:0] mask);
    int n;
    n = 0;
    for (int b = 0; b < 16; b++) begin
      n += int'(mask[b]);
    end
    return n;
  endfunction

  // case loading, once a case is given
  always @(load_serial) begin
    if (load_serial != 0) begin
      words.delete();
      $readmemh($sformatf("%0s/peer%0d.hex", case_dir, CHANNEL), words);
      if (words.num() != word_count) begin
        report($sformatf("peer%0d.hex holds %0d words, meta gives %0d", CHANNEL, words.num(), word_count));
      end
      index = 0;
      case_frames = 0;
      for (int i = 0; i < word_count; i++) begin
        case_frames += int'(frame_start(i));
      end
      first_tile_words = tile_index(1);
      tile_stop = tile_index(tile_limit);
      pixels = 0;
      first_send_ps = -1;
      last_send_ps = -1;
    end
  end

  function automatic int frame_index(int frame);
    int n;
    n = 0;
    for (int i = 0; i < word_count; i++) begin
      if (frame_start(i)) begin
        if (n == frame) begin
          return i;
        end
        n++;
      end
    end
    return word_count;
  endfunction

  function automatic int tile_index(int tile);
    int n;
    n = 0;
    for (int i = 0; i < word_count; i++) begin
      if (words[i][32] && words[i][31:28] == 4'h1) begin
        if (n == tile) begin
          return i;
        end
        n++;
      end
    end
    return word_count;
  endfunction

  always @(tile_limit) begin
    tile_stop = tile_index(tile_limit);
  end

  // Frame-first headers credited since the last core reset. Credits come back in word order, one for each word
  // sent, and those that arrive before rx_rst_n is released still count.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      sent_frames.delete();
      uncredited_frame = restart_frame;
    end else if (rx_credit && sent_frames.size() > 0) begin
      if (sent_frames[0] >= uncredited_frame) begin
        uncredited_frame = sent_frames[0] + 1;
      end
      void'(sent_frames.pop_front());
    end
  end

  // credit return, counted on core_clk
  always @(negedge core_clk) begin
    core_cycle++;
    if (link_reset) begin
      reset_cycles++;
      due.delete();
      returned = 0;
      pulses_since_restore = 0;
      capture_ps.delete();
      first_tile_lag_ps = 0;
      first_tile_credits = 0;
      if (rx_credit && reset_cycles > 12) begin
        report("credit returned during link reset");
      end
    end else begin
      reset_cycles = 0;
      if (rx_credit) begin
        credit_pulses++;
        if (pulses_since_restore >= sent_since_restore) begin
          report($sformatf("credit pulse %0d with only %0d words sent since the link restarted",
                           pulses_since_restore + 1, sent_since_restore));
        end else if (capture_ps.size() > 0) begin

          // from the word's last capture edge to the core edge that raised its credit
          lag_ps = now_ps() - longint'(grid_ps / 2) - capture_ps.pop_front();
          if (pulses_since_restore < first_tile_words) begin
            first_tile_lag_ps = lag_ps > first_tile_lag_ps ? lag_ps : first_tile_lag_ps;
            first_tile_credits++;
          end
        end
        pulses_since_restore++;
        due.push_back(core_cycle + longint'(credit_delay));
      end
      while (due.size() > 0 && due[0] <= core_cycle) begin
        void'(due.pop_front());
        returned++;
      end
      if (available() > CREDITS) begin
        report($sformatf("credit count %0d above %0d", available(), CREDITS));
      end
    end
  end

  // forwarded clock and centre-aligned DDR lanes
  initial begin
    logic   valid;
    logic   first;
    logic [31:0] data;
    bit     was_reset;

    rx_clk = 1'b0;
    rx_data = '0;
    rx_frame = 1'b0;
    sent = 0;
    credit_pulses = 0;
    pixels = 0;
    errors = 0;
    #(0.1);
    cycle_ps = period_ps;
    rise_ps = phase_ps;
    was_reset = 1'b1;
    forever begin
      valid = 1'b0;
      first = 1'($urandom_range(1));
      data = $urandom;

      // a stopped forwarded clock stays low and its lanes hold
      if (stopped) begin
        wait_until_ps(rise_ps + cycle_ps / 2);
        cycle_ps = period_ps;
        rise_ps += cycle_ps;
        if (locked) begin
          rise_ps = phase_ps + grid_ps * ceil_div(rise_ps - phase_ps - 1, grid_ps);
        end
        continue;
      end

      if (link_reset) begin
        was_reset = 1'b1;
        consumed = 0;
        sent_since_restore = 0;
        wait_left = restart_wait;
        rx_reset_cycles++;

        // junk only once the reset has reached the capture logic
        if (junk_in_reset && rx_reset_cycles > 8 && $urandom_range(99) < 50) begin
          valid = 1'b1;
        end
      end else begin
        rx_reset_cycles = 0;

        // A link that resumes goes on after its last word, mid-record, which the receiver drops up to the next
        // frame's first tile. A link that follows its credits restarts at the earliest frame whose frame-first
        // header has not been credited, and sends its case again as the next frames once it runs out.
        if (was_reset) begin
          if (follow_credits && !resume && case_frames > 0) begin
            index = frame_index(uncredited_frame % case_frames);
            next_frame = uncredited_frame;
          end else if (!resume) begin
            index = frame_index(restart_frame);
            next_frame = restart_frame;
          end
          sent_frames.delete();
          tile_stop = tile_index(tile_limit);
          was_reset = 1'b0;
        end

        // a word junk_lead edges before the restart lands while the buffer's write side is still in link reset
        if (wait_left > 0) begin
          if (junk_lead > 0 && wait_left == junk_lead) begin
            valid = 1'b1;
          end
          wait_left--;
        end else if (enable && index < tile_stop && index < word_count && sent < sent_limit && available() > 0
                     && $urandom_range(99) >= idle_percent) begin
          valid = 1'b1;
          {first, data} = words[index];
          if (frame_start(index)) begin
            sent_frames.push_back(next_frame);
            next_frame++;
          end else begin
            sent_frames.push_back(-1);
          end
          if (first && data[31:28] == 4'h3) begin
            pixels += popcount16(data[15:0]);
          end
          if (first_send_ps < 0) begin
            first_send_ps = rise_ps;
          end
          last_send_ps = rise_ps;
          capture_ps.push_back(rise_ps + cycle_ps / 2);
          index++;
          sent++;
          sent_since_restore++;
          consumed++;
          if (follow_credits && index == word_count) begin
            index = 0;
            tile_stop = tile_index(tile_limit);
          end
        end
      end

      assert (!valid || link_reset || available() >= 0)
        else report("word sent without a credit");

      // data changes a quarter period before each edge
      wait_until_ps(rise_ps - cycle_ps / 4);
      rx_data = data[15:0];
      rx_frame = valid;
      wait_until_ps(rise_ps);
      rx_clk = 1'b1;
      wait_until_ps(rise_ps + cycle_ps / 4);
      rx_data = data[31:16];
      rx_frame = valid ? first : 1'($urandom_range(1));
      wait_until_ps(rise_ps + cycle_ps / 2);
      rx_clk = 1'b0;

      // a locked link keeps its edges on the core clock's quarter grid, and its first locked cycle stretches to it
      cycle_ps = period_ps;
      rise_ps += cycle_ps;
      if (locked) begin
        rise_ps = phase_ps + grid_ps * ceil_div(rise_ps - phase_ps - 1, grid_ps);
      end
    end
  end

endmodule
