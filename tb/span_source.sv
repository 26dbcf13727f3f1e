module span_source (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int           restart_frame,
  input  logic         enable,
  input  int           send_limit,
  input  int           idle_percent,
  input  logic         junk_in_reset,
  output logic         ls_valid,
  output logic [127:0] ls_data,
  input  logic         ls_ready,
  output int           accepted,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] words [int];
  int           word_count;
  bit           frame_first_word [int];
  logic [15:0]  tile_ids [int];
  int           tile_words [int];
  int           tile_count;
  int           index;
  bit           take;
  bit           junk;
  int           reset_edges;
  int           release_edges;
  bit           reset_seen;
  longint       core_cycle;
  longint       first_accept_cycle;
  bit           was_reset = 1'b1;

  function automatic void report(string text);
    errors++;
    $display("ERROR %0t local spans: %s", $time, text);
  endfunction

  function automatic int record_words(logic [127:0] word);
    int n;
    if (word[31:28] != 4'h3) begin
      return 1;
    end
    n = 0;
    for (int b = 0; b < 16; b++) begin
      n += int'(word[b]);
    end
    return n < 2 ? 1 : 1 + n / 2;
  endfunction

  // case loading, with record boundaries found by walking the stream
  task automatic load(input logic [8*64-1:0] case_dir, input int count);
    int i;
    words.delete();
    frame_first_word.delete();
    tile_ids.delete();
    tile_words.delete();
    $readmemh($sformatf("%0s/local.hex", case_dir), words);
    word_count = count;
    if (words.num() != count) begin
      report($sformatf("local.hex holds %0d words, meta gives %0d", words.num(), count));
    end
    tile_count = 0;
    i = 0;
    while (i < word_count) begin
      frame_first_word[i] = words[i][31:28] == 4'h1 && words[i][16];
      if (words[i][31:28] == 4'h1) begin
        tile_ids[tile_count] = words[i][15:0];
        tile_words[tile_count] = i;
        tile_count++;
      end
      i += record_words(words[i]);
    end
    index = 0;
    accepted = 0;
    first_accept_cycle = -1;
  endtask

  function automatic logic [15:0] tile_id(int k);
    return tile_ids.exists(k) ? tile_ids[k] : 16'hffff;
  endfunction

  // frame 0 starts at the stream's first word, so a case can open with words ahead of its first tile header
  function automatic int frame_index(int frame);
    int n;
    if (frame == 0) begin
      return 0;
    end
    n = 0;
    for (int i = 0; i < word_count; i++) begin
      if (frame_first_word.exists(i) && frame_first_word[i]) begin
        if (n == frame) begin
          return i;
        end
        n++;
      end
    end
    return word_count;
  endfunction

  function automatic int tile_index(int tile);
    return tile_words.exists(tile) ? tile_words[tile] : word_count;
  endfunction

  // sends the case again from a frame, once the whole case has been taken
  function automatic bit rewind(int frame);
    if (index < word_count || ls_valid) begin
      return 1'b0;
    end
    index = frame_index(frame);
    return 1'b1;
  endfunction

  // everything on the falling edge: finish the handshake of the edge just past, drive for the next
  initial begin
    ls_valid = 1'b0;
    ls_data = '0;
    errors = 0;
    accepted = 0;
    junk = 1'b0;
    take = 1'b0;
  end

  // rising edges since the reset port last changed, of which core flip-flops take the fourth
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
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

    if (take) begin
      if (junk) begin
        report("junk word offered in reset was accepted");
      end else begin
        if (first_accept_cycle < 0) begin
          first_accept_cycle = core_cycle;
        end
        accepted++;
        index++;
      end
      ls_valid = 1'b0;
      junk = 1'b0;
    end

    if (!core_rst_n) begin
      was_reset = 1'b1;
      ls_valid = 1'b0;
      junk = 1'b0;

      // offer junk only once the reset has reached the port logic
      if (junk_in_reset && reset_edges >= 5 && $urandom_range(99) < 50) begin
        ls_valid = 1'b1;
        junk = 1'b1;
        ls_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end else begin
      if (was_reset) begin
        index = frame_index(restart_frame);
        was_reset = 1'b0;
        junk = 1'b0;
        ls_valid = 1'b0;
      end

      if (!ls_valid && enable && index < send_limit && index < word_count
          && $urandom_range(99) >= idle_percent) begin
        ls_valid = 1'b1;
        ls_data = words[index];
      end
    end

    if (ls_ready && reset_seen && ((!core_rst_n && reset_edges >= 5) || (core_rst_n && release_edges <= 4))) begin
      report("ls_ready high while core reset is in effect");
    end
    take = ls_valid && ls_ready;
  end

endmodule
