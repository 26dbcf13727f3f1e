module output_writer (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset_n,
  input  logic              scan_en,

  input  logic [39:0]       fb_base,
  input  logic [23:0]       fb_pitch,

  input  logic              drain_valid,
  input  logic [2:0]        drain_bank,
  input  logic [15:0]       drain_tile_id,
  output logic              drain_pop,
  output logic              tile_written,
  output logic              response_error,

  output logic [7:0]        bank_read,
  output logic [7:0][5:0]   bank_read_address,
  input  logic [7:0][127:0] bank_read_data,
  input  logic [7:0]        merged_write_next,
  output logic [7:0][6:0]   write_limit,

  output logic [39:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready
);

  localparam int ADDRESS_QUEUE_DEPTH = 4;

  logic               address_valid;
  logic               beat_valid;

  typedef struct packed {
    logic [33:0] address_a;
    logic [33:0] address_b;
    logic        has_b;
    logic        last_row;
  } address_entry_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [5:0] word;
  } read_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] select;
    logic [5:0] word;
  } near_t;

  logic [17:0]        pitch_units;
  logic [33:0]        base_units;

  logic [1:0]         next_valid;
  logic [1:0]         next_ready;
  logic [1:0][2:0]    next_bank;
  logic [33:0]        next_address [2];
  logic               pull_slot;
  logic               promote;
  logic               next_complete;

  logic               lookup_valid;
  logic               lookup_slot;
  logic [15:0]        lookup_tile_id;
  logic [1:0]         next_loaded;
  logic [7:0]         next_rows [2];
  logic [29:0]        next_step [2];
  logic [1:0]         next_carry_low;
  logic [1:0]         next_carry_middle;
  logic [29:0]        next_addend [2];

  logic               advance;
  logic               read_hold;
  logic               read_advance;
  logic               pair_active;
  logic [2:0]         pair_bank_a;
  logic [2:0]         pair_bank_b;
  logic               pair_has_b;
  logic [5:0]         pair_word;
  logic [33:0]        row_address_a;
  logic [33:0]        row_address_b;
  logic               row_step;
  logic [17:0]        row_addend;
  logic               row_carry_low_a;
  logic               row_carry_low_b;
  logic               row_carry_middle_a;
  logic               row_carry_middle_b;
  logic               row_start;
  logic               issue;

  read_t              request_a;
  logic [2:0]         request_bank_b;
  logic               request_has_b;
  read_t              delay_b;
  read_t              request_b;
  read_t              sram_a;
  read_t              sram_b;
  near_t              near_a;
  near_t              near_b;

  logic [7:0]         read_window;
  logic [7:0]         merged_write;
  logic               write_ahead;
  logic               stale_a;
  logic               stale_b;
  logic               stale_a_next;
  logic               stale_b_next;
  logic [8:0]         load;
  logic               load_high;
  logic [2:0]         pace;
  logic [7:0][6:0]    read_count;
  logic [7:0][6:0]    read_count_next;
  logic [7:0]         taken;

  logic [7:0]         near_load;
  logic [7:0]         near_clock;
  logic [127:0]       near_data_0;
  logic [127:0]       near_data_1;
  logic [127:0]       near_data_2;
  logic [127:0]       near_data_3;
  logic [127:0]       near_data_4;
  logic [127:0]       near_data_5;
  logic [127:0]       near_data_6;
  logic [127:0]       near_data_7;

  logic [127:0]       word_a;
  logic [127:0]       word_b;
  logic [127:0]       low_a;
  logic [127:0]       low_b;
  logic [255:0]       beat_a;
  logic [255:0]       beat_b;
  logic               pending_a;
  logic               pending_b;
  logic               emit_a;
  logic               emit_b;
  logic               push;
  logic               push_last;
  logic [255:0]       push_data;

  logic               skid_valid;
  logic               skid_last;
  logic [255:0]       skid_data;
  logic               head_load;
  logic               head_clock;
  logic               head_valid;
  logic               head_valid_next;
  logic               beat_taken;
  logic [4:0]         address_lead;
  logic [4:0]         address_lead_next;
  logic               skid_valid_next;

  address_entry_t     address_queue [ADDRESS_QUEUE_DEPTH];
  logic [1:0]         address_write;
  logic [1:0]         address_read;
  logic [2:0]         address_count;
  logic               address_space;
  address_entry_t     address_head;
  address_entry_t     address_entry;
  logic               address_second;
  logic               address_load;
  logic               address_pop;

  logic [4:0]         outstanding;
  logic [15:0]        last_burst;
  logic [3:0]         present_index;
  logic [3:0]         response_index;
  logic               response;

  // base and pitch change only between frames
  always_ff @(posedge clk) begin
    pitch_units <= fb_pitch[23:6];
    base_units <= fb_base[39:6];
  end

  // pull from the drain queue
  assign next_complete = next_valid[0] & next_ready[0] & (~next_valid[1] | next_ready[1]);
  assign promote = next_complete & (~pair_active | (issue & (pair_word == 6'd63)));
  assign pull_slot = next_valid[0] & ~promote;
  assign drain_pop = drain_valid & ~next_valid[1] & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= '0;
      next_loaded <= '0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= drain_pop;
      if (promote) begin
        next_valid <= '0;
        next_loaded <= '0;
      end
      if (drain_pop) begin
        next_valid[pull_slot] <= 1'b1;
      end
      if (lookup_valid) begin
        next_loaded[lookup_slot] <= 1'b1;
      end
    end
  end

  // a settled slot adds only zeros until the next promote, so the ready flag
  // can follow one cycle behind and keep the row count off the promote path
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset | promote) begin
        next_ready[s] <= 1'b0;
      end else begin
        next_ready[s] <= next_loaded[s] & (next_rows[s] == 8'd0) & ~next_carry_low[s] & ~next_carry_middle[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pop) begin
      next_bank[pull_slot] <= drain_bank;
      lookup_slot <= pull_slot;
      lookup_tile_id <= drain_tile_id;
    end
  end

  // tile address by shift and add
  // each slot adds 16*pitch once per set bit of tile_y, lowest bit first, in
  // three pieces of about 12 bits whose carries move up one piece per cycle;
  // the slot is ready when no bit and no carry is left (at most 11 cycles)
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_addend[s] = next_step[s] & {30{next_rows[s][0]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (lookup_valid & (lookup_slot == 1'(s))) begin
        {next_carry_low[s], next_address[s][11:0]} <= {1'b0, base_units[11:0]} + 13'(lookup_tile_id[7:0]);
        next_carry_middle[s] <= 1'b0;
        next_address[s][33:12] <= base_units[33:12];
        next_rows[s] <= lookup_tile_id[15:8];
        next_step[s] <= {8'd0, pitch_units, 4'd0};
      end else begin
        {next_carry_low[s], next_address[s][11:0]} <= {1'b0, next_address[s][11:0]} + {1'b0, next_addend[s][11:0]};
        {next_carry_middle[s], next_address[s][22:12]} <= {1'b0, next_address[s][22:12]} + {1'b0, next_addend[s][22:12]} + 12'(next_carry_low[s]);
        next_address[s][33:23] <= next_address[s][33:23] + 11'(next_addend[s][29:23]) + 11'(next_carry_middle[s]);
        if (next_rows[s] != 8'd0) begin
          next_rows[s] <= next_rows[s] >> 1;
          next_step[s] <= next_step[s] << 1;
        end
      end
    end
  end

  // pair issue
  assign row_start = pair_word[1:0] == 2'd0;
  assign read_advance = advance & ~read_hold;
  assign issue = read_advance & pair_active & (~row_start | address_space);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_active <= 1'b0;
      pair_word <= '0;
      request_a.valid <= 1'b0;
    end else begin
      if (promote) begin
        pair_active <= 1'b1;
        pair_word <= '0;
      end else if (issue) begin
        pair_word <= pair_word + 6'd1;
        if (pair_word == 6'd63) begin
          pair_active <= 1'b0;
        end
      end
      if (read_advance) begin
        request_a.valid <= issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      pair_bank_a <= next_bank[0];
      pair_bank_b <= next_bank[1];
      pair_has_b <= next_valid[1];
    end
  end

  // next row address
  // the pitch is added one cycle after the row start and the carries move up
  // one piece per cycle, so the address settles before the next row starts
  // four words later
  assign row_addend = row_step ? pitch_units : 18'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_step <= 1'b0;
    end else begin
      row_step <= issue & row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      row_address_a <= next_address[0];
      row_address_b <= next_address[1];
      row_carry_low_a <= 1'b0;
      row_carry_low_b <= 1'b0;
      row_carry_middle_a <= 1'b0;
      row_carry_middle_b <= 1'b0;
    end else begin
      {row_carry_low_a, row_address_a[11:0]} <= {1'b0, row_address_a[11:0]} + {1'b0, row_addend[11:0]};
      {row_carry_middle_a, row_address_a[23:12]} <= {1'b0, row_address_a[23:12]} + 13'(row_addend[17:12]) + 13'(row_carry_low_a);
      row_address_a[33:24] <= row_address_a[33:24] + 10'(row_carry_middle_a);
      {row_carry_low_b, row_address_b[11:0]} <= {1'b0, row_address_b[11:0]} + {1'b0, row_addend[11:0]};
      {row_carry_middle_b, row_address_b[23:12]} <= {1'b0, row_address_b[23:12]} + 13'(row_addend[17:12]) + 13'(row_carry_low_b);
      row_address_b[33:24] <= row_address_b[33:24] + 10'(row_carry_middle_b);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_a.bank <= pair_bank_a;
      request_a.word <= pair_word;
      request_bank_b <= pair_bank_b;
      request_has_b <= pair_has_b;
    end
  end

  // the second tile reads two cycles behind the first, so that its bursts fall
  // into the gaps of the first tile's bursts
  // A read hold stops both request stages together and sends a bubble on
  // behind them, which keeps the two tiles' bursts apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_b.valid <= 1'b0;
      request_b.valid <= 1'b0;
    end else if (read_advance) begin
      delay_b.valid <= request_a.valid & request_has_b;
      request_b.valid <= delay_b.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_a.valid <= 1'b0;
      sram_b.valid <= 1'b0;
      near_a.valid <= 1'b0;
      near_b.valid <= 1'b0;
    end else if (advance) begin
      sram_a.valid <= request_a.valid & ~read_hold;
      sram_b.valid <= request_b.valid & ~read_hold;
      near_a.valid <= sram_a.valid;
      near_b.valid <= sram_b.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      delay_b.bank <= request_bank_b;
      delay_b.word <= request_a.word;
      request_b.bank <= delay_b.bank;
      request_b.word <= delay_b.word;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sram_a.bank <= request_a.bank;
      sram_a.word <= request_a.word;
      sram_b.bank <= request_b.bank;
      sram_b.word <= request_b.word;
      near_a.select <= 8'd1 << sram_a.bank;
      near_a.word <= sram_a.word;
      near_b.select <= 8'd1 << sram_b.bank;
      near_b.word <= sram_b.word;
    end
  end

  // bank reads
  // a stale word is read again while the pipeline holds
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (stale_a & (sram_a.bank == 3'(k))) begin
        bank_read[k] = 1'b1;
        bank_read_address[k] = sram_a.word;
      end else if (stale_b & (sram_b.bank == 3'(k))) begin
        bank_read[k] = 1'b1;
        bank_read_address[k] = sram_b.word;
      end else if (request_a.valid & (request_a.bank == 3'(k))) begin
        bank_read[k] = read_advance;
        bank_read_address[k] = request_a.word;
      end else begin
        bank_read[k] = read_advance & request_b.valid & (request_b.bank == 3'(k));
        bank_read_address[k] = request_b.word;
      end
      near_load[k] = advance & ((sram_a.valid & (sram_a.bank == 3'(k))) | (sram_b.valid & (sram_b.bank == 3'(k))));
    end
  end

  // partition writes
  // A partition announces each write to its bank one cycle ahead. The writer
  // sends no read in that cycle if it may read the bank then, so the write finds
  // the port free. A write also changes the SRAM output, so a word that waits
  // there while the pipeline is stopped is marked stale and read again in the
  // next cycle, which is free because a partition writes at most every other
  // cycle.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_window[k] = (pair_active & (pair_bank_a == 3'(k))) | (request_a.valid & (request_a.bank == 3'(k))) | (delay_b.valid & (delay_b.bank == 3'(k))) | (request_b.valid & (request_b.bank == 3'(k)));
    end
  end

  assign write_ahead = |(merged_write_next & read_window);

  // the partitions' mb_wr_en, kept here from a register of their own
  always_ff @(posedge clk) begin
    if (reset) begin
      merged_write <= '0;
    end else begin
      merged_write <= merged_write_next;
    end
  end

  assign stale_a_next = sram_a.valid & ~advance & merged_write[sram_a.bank];
  assign stale_b_next = sram_b.valid & ~advance & merged_write[sram_b.bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_a <= 1'b0;
      stale_b <= 1'b0;
    end else begin
      stale_a <= stale_a_next;
      stale_b <= stale_b_next;
    end
  end

  // writer load
  // rises by one in each cycle with a tile pair being read and falls by 3 in
  // each other cycle, so it stays high only while the writer is busy more than
  // three quarters of the time
  always_ff @(posedge clk) begin
    if (reset) begin
      load <= 9'd0;
    end else if (pair_active) begin
      if (load != 9'd511) begin
        load <= load + 9'd1;
      end
    end else if (load > 9'd3) begin
      load <= load - 9'd3;
    end else begin
      load <= 9'd0;
    end
  end

  assign load_high = load[8] & load[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      pace <= 3'd0;
    end else begin
      pace <= pace + 3'd1;
    end
  end

  // write limits
  // The count of a bank's words in the read registers starts at the bank's pop
  // and ends at 64, which also releases the bank. Each partition write into a
  // draining bank takes a cycle from the writer, so a limit follows its count
  // only one word every 8 cycles, and holds while the load is high.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      taken[k] = drain_pop & (drain_bank == 3'(k));
      read_count_next[k] = taken[k] ? 7'd0 : read_count[k] + 7'(near_load[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= {8{7'd64}};
      write_limit <= {8{7'd64}};
    end else begin
      read_count <= read_count_next;
      for (int k = 0; k < 8; k++) begin
        if (taken[k] | (read_count_next[k] == 7'd64)) begin
          write_limit[k] <= read_count_next[k];
        end else if ((pace == 3'd0) & ~load_high & (write_limit[k] < read_count[k])) begin
          write_limit[k] <= write_limit[k] + 7'd1;
        end
      end
    end
  end

  // read registers near the banks
  cmp_icg u_near_icg0 (
    .clk         (clk),
    .enable      (near_load[0]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[0])
  );

  always_ff @(posedge near_clock[0]) begin
    near_data_0 <= bank_read_data[0];
  end

  cmp_icg u_near_icg1 (
    .clk         (clk),
    .enable      (near_load[1]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[1])
  );

  always_ff @(posedge near_clock[1]) begin
    near_data_1 <= bank_read_data[1];
  end

  cmp_icg u_near_icg2 (
    .clk         (clk),
    .enable      (near_load[2]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[2])
  );

  always_ff @(posedge near_clock[2]) begin
    near_data_2 <= bank_read_data[2];
  end

  cmp_icg u_near_icg3 (
    .clk         (clk),
    .enable      (near_load[3]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[3])
  );

  always_ff @(posedge near_clock[3]) begin
    near_data_3 <= bank_read_data[3];
  end

  cmp_icg u_near_icg4 (
    .clk         (clk),
    .enable      (near_load[4]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[4])
  );

  always_ff @(posedge near_clock[4]) begin
    near_data_4 <= bank_read_data[4];
  end

  cmp_icg u_near_icg5 (
    .clk         (clk),
    .enable      (near_load[5]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[5])
  );

  always_ff @(posedge near_clock[5]) begin
    near_data_5 <= bank_read_data[5];
  end

  cmp_icg u_near_icg6 (
    .clk         (clk),
    .enable      (near_load[6]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[6])
  );

  always_ff @(posedge near_clock[6]) begin
    near_data_6 <= bank_read_data[6];
  end

  cmp_icg u_near_icg7 (
    .clk         (clk),
    .enable      (near_load[7]),
    .test_enable (scan_en),
    .gated_clk   (near_clock[7])
  );

  always_ff @(posedge near_clock[7]) begin
    near_data_7 <= bank_read_data[7];
  end

  // beat assembly
  // The bank comes one-hot from the last read stage, so the 128 slices of each
  // selection see a register and an and-or, with no decode between.
  assign word_a = ({128{near_a.select[0]}} & near_data_0) | ({128{near_a.select[1]}} & near_data_1)
                | ({128{near_a.select[2]}} & near_data_2) | ({128{near_a.select[3]}} & near_data_3)
                | ({128{near_a.select[4]}} & near_data_4) | ({128{near_a.select[5]}} & near_data_5)
                | ({128{near_a.select[6]}} & near_data_6) | ({128{near_a.select[7]}} & near_data_7);
  assign word_b = ({128{near_b.select[0]}} & near_data_0) | ({128{near_b.select[1]}} & near_data_1)
                | ({128{near_b.select[2]}} & near_data_2) | ({128{near_b.select[3]}} & near_data_3)
                | ({128{near_b.select[4]}} & near_data_4) | ({128{near_b.select[5]}} & near_data_5)
                | ({128{near_b.select[6]}} & near_data_6) | ({128{near_b.select[7]}} & near_data_7);

  assign emit_a = near_a.valid & (near_a.word[1:0] == 2'd3);
  assign emit_b = near_b.valid & (near_b.word[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (advance & near_a.valid & ~near_a.word[0]) begin
      low_a <= word_a;
    end
    if (advance & near_a.valid & near_a.word[0]) begin
      beat_a <= {word_a, low_a};
    end
    if (advance & near_b.valid & ~near_b.word[0]) begin
      low_b <= word_b;
    end
    if (advance & near_b.valid & near_b.word[0]) begin
      beat_b <= {word_b, low_b};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
    end else if (advance) begin
      pending_a <= emit_a;
      pending_b <= emit_b;
    end
  end

  assign push = advance & (emit_a | pending_a | emit_b | pending_b);
  assign push_last = pending_a | pending_b;
  assign push_data = (emit_a | pending_a) ? beat_a : beat_b;

  // write data with one skid entry
  // a beat is shown only once its burst's address has been accepted, for
  // fabric ports that take the address first
  assign beat_taken = beat_valid & axi_wready;
  assign head_load = ~head_valid | beat_taken;
  assign head_valid_next = head_load ? (skid_valid | push) : head_valid;
  assign skid_valid_next = head_load ? (skid_valid & push) : (skid_valid | push);
  assign address_lead_next = address_lead + 5'(address_valid & axi_awready) - 5'(beat_taken & axi_wlast);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b0;
      read_hold <= 1'b0;
      address_lead <= '0;
    end else begin
      head_valid <= head_valid_next;
      beat_valid <= head_valid_next & (address_lead_next != 5'd0);
      skid_valid <= skid_valid_next;
      advance <= ~skid_valid_next & ~stale_a_next & ~stale_b_next;
      read_hold <= write_ahead;
      address_lead <= address_lead_next;
    end
  end

  // the head register is loaded through a clock gate so that axi_wready
  // drives one enable instead of 257 flip-flops; a push always finds the
  // skid entry empty, so the entry takes every push
  cmp_icg u_head_icg (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    axi_wdata <= skid_valid ? skid_data : push_data;
    axi_wlast <= skid_valid ? skid_last : push_last;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // row address queue
  assign address_space = address_count != 3'(ADDRESS_QUEUE_DEPTH);
  assign address_head = address_queue[address_read];
  assign address_load = (~address_valid | axi_awready) & (address_count != 3'd0) & ~outstanding[4];
  assign address_pop = address_load & (address_second | ~address_head.has_b);

  always_comb begin
    address_entry.address_a = row_address_a;
    address_entry.address_b = row_address_b;
    address_entry.has_b = pair_has_b;
    address_entry.last_row = pair_word[5:2] == 4'd15;
  end

  always_ff @(posedge clk) begin
    if (issue & row_start) begin
      address_queue[address_write] <= address_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_write <= '0;
      address_read <= '0;
      address_count <= '0;
      address_second <= 1'b0;
    end else begin
      if (issue & row_start) begin
        address_write <= address_write + 2'd1;
      end
      if (address_pop) begin
        address_read <= address_read + 2'd1;
      end
      address_count <= address_count + 3'(issue & row_start) - 3'(address_pop);
      if (address_load) begin
        address_second <= ~address_pop;
      end
    end
  end

  // write address
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else if (address_load) begin
      address_valid <= 1'b1;
    end else if (axi_awready) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      axi_awaddr <= {address_second ? address_head.address_b : address_head.address_a, 6'd0};
    end
  end

  // valids at the port
  // core_rst_n is the fabric's ARESETn, which must hold both valids low from the moment it falls, while the
  // synchronized reset reaches these registers some edges later. The pin gates only the ports, so that it
  // reaches no register unsynchronized.
  assign axi_awvalid = address_valid & port_reset_n;
  assign axi_wvalid = beat_valid & port_reset_n;

  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // responses, in write address order
  assign response = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      outstanding <= '0;
      present_index <= '0;
      response_index <= '0;
      tile_written <= 1'b0;
      response_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      outstanding <= outstanding + 5'(address_load) - 5'(response);
      if (address_load) begin
        present_index <= present_index + 4'd1;
      end
      if (response) begin
        response_index <= response_index + 4'd1;
      end
      tile_written <= response & last_burst[response_index];
      response_error <= response & (axi_bresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      last_burst[present_index] <= address_head.last_row;
    end
  end

  // Assertions start at the first reset, because the state before it is arbitrary.
  logic       reset_seen = 1'b0;
  logic [7:0] released;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      released[k] = read_count[k] == 7'd64;
    end
  end

  taken_after_release: assert property (@(posedge clk) disable iff (reset || !reset_seen) (taken & ~released) == '0);
  refresh_port_free: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(stale_a && merged_write[sram_a.bank]) && !(stale_b && merged_write[sram_b.bank]));

endmodule
