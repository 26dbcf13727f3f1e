module span_distributor
  import cmp_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic            ls_valid,
  output logic            ls_ready,
  input  logic [127:0]    ls_data,

  input  logic [7:0]      lb_rd_en,
  input  logic [7:0][8:0] lb_rd_ptr,
  output logic [7:0][8:0] lb_wr_ptr,

  output logic [7:0]      bank_write,
  output logic [7:0]      bank_write_address,
  output logic [127:0]    bank_write_data
);

  localparam logic [127:0] TILE_END_WORD = {96'd0, REC_TILE_END, 28'd0};

  logic            head_valid;
  logic [127:0]    head_data;
  logic            skid_valid;
  logic [127:0]    skid_data;
  logic            accept;
  logic            take;
  logic            head_load;

  logic [3:0]      pixel_words;
  logic [2:0]      channel;
  logic [2:0]      next_channel;
  logic            tile_open;
  logic            end_written;
  logic [7:0][8:0] fill_ptr;

  logic            header_word;
  logic [7:0]      first_pending;
  logic [3:0]      pixel_words_next;
  logic [3:0]      record_type;
  logic            tile_header;
  logic            tile_end;
  logic            closing;
  logic [4:0]      mask_count;
  logic [2:0]      target;
  logic [8:0]      target_fill;
  logic [7:0]      bank_full;
  logic [7:0][8:0] read_ptr;
  logic            target_full;
  logic            write_blocked;
  logic            write;

  assign accept = ls_valid & ls_ready;
  assign head_load = ~head_valid | take;

  // input skid buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ls_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        ls_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ls_ready <= 1'b0;
      end else begin
        ls_ready <= ~skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : ls_data;
    end
    if (accept & ~head_load) begin
      skid_data <= ls_data;
    end
  end

  // record parsing
  assign record_type = head_data[31:28];
  assign tile_header = header_word & (record_type == REC_TILE_HEADER);
  assign tile_end = header_word & (record_type == REC_TILE_END);

  always_comb begin
    mask_count = '0;
    for (int i = 0; i < 16; i++) begin
      mask_count = mask_count + 5'(head_data[i]);
    end
  end

  // target channel
  // A tile header inside a tile waits while two TILE_END words go to the open tile's channel. The
  // first closes that tile, and the second lies outside a tile, so that channel's decoder counts one
  // format error for the missing end and drops it.
  assign closing = tile_header & (tile_open | end_written);

  always_comb begin
    if (closing) begin
      target = channel;
    end else if (tile_header & head_data[16]) begin
      target = 3'd0;
    end else if (tile_header) begin
      target = next_channel;
    end else begin
      target = channel;
    end
  end

  // bank full and port check
  // the read pointers are registered first, so a bank can look full one cycle
  // longer than it is, which is safe
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= lb_rd_ptr;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : full_flag
    assign bank_full[k] = (fill_ptr[k][7:0] == read_ptr[k][7:0]) & (fill_ptr[k][8] != read_ptr[k][8]);
  end

  // the record decode picks one of three full flags, which settle early from registers
  always_comb begin
    if (tile_header & ~closing & head_data[16]) begin
      target_full = bank_full[0];
    end else if (tile_header & ~closing) begin
      target_full = bank_full[next_channel];
    end else begin
      target_full = bank_full[channel];
    end
  end

  assign target_fill = fill_ptr[target];
  assign write_blocked = |(bank_write & lb_rd_en);
  assign write = head_valid & ~target_full & ~write_blocked;
  assign take = write & ~closing;

  always_comb begin
    if (header_word & (record_type == REC_COVERED)) begin
      pixel_words_next = 4'(mask_count >> 1);
    end else if (!header_word) begin
      pixel_words_next = pixel_words - 4'd1;
    end else begin
      pixel_words_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_words <= '0;
      header_word <= 1'b1;
    end else if (take) begin
      pixel_words <= pixel_words_next;
      header_word <= pixel_words_next == 4'd0;
    end
  end

  // tiles are counted by their headers, so a stray or missing tile end moves no later tile
  always_ff @(posedge clk) begin
    if (reset) begin
      channel <= '0;
      next_channel <= '0;
      tile_open <= 1'b0;
      end_written <= 1'b0;
    end else if (write & closing) begin
      tile_open <= 1'b0;
      end_written <= ~end_written;
    end else if (take & tile_header) begin
      channel <= target;
      next_channel <= target + 3'd1;
      tile_open <= 1'b1;
    end else if (take & tile_end) begin
      tile_open <= 1'b0;
    end
  end

  // bank write and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
      fill_ptr <= '0;
    end else begin
      if (write) begin
        bank_write <= 8'(1) << target;
      end else if (!write_blocked) begin
        bank_write <= '0;
      end
      for (int k = 0; k < 8; k++) begin
        if (write & (target == 3'(k))) begin
          fill_ptr[k] <= fill_ptr[k] + 9'd1;
        end
      end
    end
  end

  // frame-first marks
  // the raster back end marks only tile 0 of a frame, so each other channel's first tile
  // is marked here, because its aligner needs the mark to rejoin the peer after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= '0;
    end else if (take & tile_header & head_data[16]) begin
      first_pending <= 8'hfe;
    end else if (take & tile_header) begin
      first_pending[target] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank_write_address <= target_fill[7:0];
      if (closing) begin
        bank_write_data <= TILE_END_WORD;
      end else begin
        bank_write_data <= head_data;
      end
      if (take & tile_header) begin
        bank_write_data[16] <= head_data[16] | first_pending[target];
      end
    end
  end

  // a pointer moves only once its word is in the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      lb_wr_ptr <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (bank_write[k] & ~lb_rd_en[k]) begin
          lb_wr_ptr[k] <= lb_wr_ptr[k] + 9'd1;
        end
      end
    end
  end

endmodule
