module peer_decoder
  import cmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  flush,
  input  logic                  test_enable,

  input  logic                  word_valid,
  input  logic [31:0]           word_data,
  input  logic                  word_first,
  output logic                  word_ready,

  output logic                  push,
  output run_entry_t            entry,
  input  logic                  space,

  output logic                  err_format,
  output logic                  err_order,
  output logic                  err_overlap,
  output logic                  err_overflow,

  input  logic [FRAME_BITS-1:0] local_frames,
  output logic [FRAME_BITS-1:0] peer_frames,
  output logic [FRAME_BITS-1:0] restart_frame,
  output logic                  restarted
);

  localparam int COUNT_BITS = $clog2(MERGE_WIDTH + 1);

  typedef enum logic [2:0] {
    RESYNC,
    HEADER,
    SKIP,
    COLOR,
    DEPTH
  } state_t;

  logic                     clear;
  logic                     frames_ahead;
  logic                     word_offered;
  state_t                   state;
  state_t                   state_next;

  logic                     record_covered;
  logic                     record_box;
  logic                     record_bad;
  logic [7:0]               record_start;
  logic [7:0]               record_stop;
  logic [31:0]              color;
  logic [15:0]              mask_left;
  logic [3:0]               row;
  logic                     run_continues;
  logic [COUNT_BITS-1:0]    chunk_count;
  logic                     span_started;

  logic [3:0]               word_type;
  logic                     type_header;
  logic                     type_end;
  logic                     type_covered;
  logic                     type_run;
  logic                     type_box;
  logic                     mask_zero;
  logic [8:0]               run_length;
  logic                     run_bad;
  logic                     box_bad;

  logic                     header_slot;
  logic                     at_header;
  logic                     stray;
  logic                     cut;
  logic                     span_word;
  logic                     pixel_word;
  logic                     header_item;
  logic                     pixel_continues;
  logic                     joins;
  logic                     append;
  logic                     new_item;
  logic                     may_load;
  logic                     item_space;
  logic                     load;
  logic                     step;
  pixel_t                   pixel;
  logic [15:0]              pixel_bit;
  logic [3:0]               pixel_x;

  logic                     item_valid;
  logic                     item_take;
  logic                     item_header;
  logic                     item_end;
  logic                     item_run;
  logic                     item_group;
  logic                     item_box;
  logic                     item_error;
  logic                     item_span_first;
  logic                     item_chunk_first;
  logic                     item_frame_first;
  logic [7:0]               item_start;
  logic [7:0]               item_stop;
  pixel_t [MERGE_WIDTH-1:0] item_values;
  logic [COUNT_BITS-1:0]    item_count;
  logic [MERGE_WIDTH-1:0]   lane_load;
  logic [MERGE_WIDTH-1:0]   lane_clock;

  logic                     frame_header;
  logic                     frame_restart;
  logic [FRAME_BITS-1:0]    peer_frames_next;

  assign clear = reset | flush;

  // the decoder takes no word while it is FRAME_LEAD frames ahead of the aligner
  assign word_offered = word_valid & ~frames_ahead;

  // header fields
  assign word_type = word_data[31:28];
  assign type_header = word_type == REC_TILE_HEADER;
  assign type_end = word_type == REC_TILE_END;
  assign type_covered = word_type == REC_COVERED;
  assign type_run = word_type == REC_RUN;
  assign type_box = word_type == REC_BOX;
  assign mask_zero = word_data[15:0] == '0;
  assign run_length = word_data[16:8];
  assign run_bad = (run_length == '0) | (({1'b0, word_data[7:0]} + {1'b0, run_length}) > 10'd256);
  assign box_bad = (word_data[3:0] > word_data[11:8]) | (word_data[7:4] > word_data[15:12]);

  // word classes
  assign header_slot = (state == HEADER) | (state == SKIP) | ((state == RESYNC) & type_header & word_data[16]);
  assign at_header = header_slot & word_first;
  assign stray = (state == HEADER) & ~word_first;
  assign cut = ((state == COLOR) | (state == DEPTH)) & word_first;
  assign span_word = (state == DEPTH) & ~word_first & ~record_covered;
  assign pixel_word = (state == DEPTH) & ~word_first & record_covered;
  assign header_item = at_header & (type_header | type_end | (type_covered & mask_zero) | ~(type_covered | type_run | type_box));

  // covered pixel position
  assign pixel_bit = mask_left & ~(mask_left - 16'd1);

  always_comb begin
    pixel_x = '0;
    for (int i = 0; i < 16; i++) begin
      pixel_x = pixel_x | ({4{pixel_bit[i]}} & 4'(i));
    end
  end

  assign pixel = {word_data[23:0], color};
  assign pixel_continues = run_continues & (chunk_count != COUNT_BITS'(MERGE_WIDTH));

  // A pixel that continues its chunk is added to the waiting part unless the expander takes the
  // part in this cycle. The part then leaves early, so a covered pixel is not held back for later
  // pixels of its group.
  assign item_space = ~item_valid | item_take;
  assign joins = pixel_word & pixel_continues & item_valid & ~item_take;
  assign append = word_offered & joins;
  assign new_item = header_item | stray | cut | span_word | (pixel_word & ~joins);
  assign load = word_offered & new_item & item_space;

  // word_ready takes the item space for every word that may start an item, whatever its type,
  // to keep the header decode out of the ready path.
  assign may_load = (state == HEADER) | (((state == SKIP) | (state == RESYNC)) & word_first) | span_word | (pixel_word & ~joins);
  assign word_ready = ~frames_ahead & ~cut & (~may_load | item_space);
  assign step = word_offered & word_ready;

  // parser state
  always_comb begin
    state_next = state;
    if (word_offered) begin
      if (cut) begin
        if (item_space) begin
          state_next = HEADER;
        end
      end
      else if (step) begin
        if (at_header) begin
          if (type_run | type_box | (type_covered & ~mask_zero)) begin
            state_next = COLOR;
          end
          else if (type_header | type_end | type_covered) begin
            state_next = HEADER;
          end
          else begin
            state_next = SKIP;
          end
        end
        else if (stray) begin
          state_next = SKIP;
        end
        else if (state == COLOR) begin
          state_next = DEPTH;
        end
        else if (state == DEPTH) begin
          if (record_covered & (mask_left != pixel_bit)) begin
            state_next = COLOR;
          end
          else begin
            state_next = HEADER;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= RESYNC;
    end
    else begin
      state <= state_next;
    end
  end

  // record fields
  always_ff @(posedge clk) begin
    if (step & at_header) begin
      record_covered <= type_covered;
      record_box <= type_box;
      record_bad <= type_run ? run_bad : box_bad;
      record_start <= word_data[7:0];
      record_stop <= type_run ? word_data[7:0] + run_length[7:0] - 8'd1 : word_data[15:8];
      mask_left <= word_data[15:0];
      row <= word_data[19:16];
      span_started <= 1'b0;
      run_continues <= 1'b0;
      chunk_count <= '0;
    end
    else if (step & pixel_word) begin
      mask_left <= mask_left & ~pixel_bit;
      span_started <= 1'b1;
      run_continues <= |(pixel_bit & {1'b0, mask_left[15:1]});
      chunk_count <= pixel_continues ? chunk_count + COUNT_BITS'(1) : COUNT_BITS'(1);
    end

    if (step & (state == COLOR)) begin
      color <= word_data;
    end
  end

  // frame count
  // Every frame-first header read from the buffer is counted in the cycle that returns its credit,
  // also when it is dropped or flushed later. The first one after a flush is where the peer restarted.
  assign frame_header = step & word_first & type_header & word_data[16] & ~flush;
  assign frame_restart = frame_header & (state == RESYNC);
  assign peer_frames_next = peer_frames + FRAME_BITS'(frame_header);

  always_ff @(posedge clk) begin
    if (reset) begin
      peer_frames <= '0;
      frames_ahead <= 1'b0;
    end
    else begin
      peer_frames <= peer_frames_next;
      frames_ahead <= FRAME_BITS'(peer_frames_next - local_frames) >= FRAME_BITS'(FRAME_LEAD);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      restarted <= 1'b0;
    end
    else if (frame_restart) begin
      restarted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_restart) begin
      restart_frame <= peer_frames;
    end
  end

  // item register
  always_ff @(posedge clk) begin
    if (clear) begin
      item_valid <= 1'b0;
    end
    else begin
      item_valid <= load | (item_valid & ~item_take);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      item_header <= at_header & type_header;
      item_end <= at_header & type_end;
      item_run <= span_word & ~record_box & ~record_bad;
      item_box <= span_word & record_box & ~record_bad;
      item_group <= pixel_word;
      item_error <= (header_item & ~type_header & ~type_end) | stray | cut | (span_word & record_bad);
      item_span_first <= ~span_started;
      item_chunk_first <= ~pixel_continues;
      item_frame_first <= word_data[16];
      item_count <= COUNT_BITS'(1);
      if (pixel_word) begin
        item_start <= {row, pixel_x};
        item_stop <= {row, pixel_x};
      end
      else if (span_word) begin
        item_start <= record_start;
        item_stop <= record_stop;
      end
      else begin
        item_start <= word_data[7:0];
        item_stop <= word_data[15:8];
      end
    end
    else if (append) begin
      item_stop <= {row, pixel_x};
      item_count <= item_count + COUNT_BITS'(1);
    end
  end

  // pixel lanes
  always_comb begin
    for (int j = 0; j < MERGE_WIDTH; j++) begin
      lane_load[j] = (j == 0) ? load : append & (item_count == COUNT_BITS'(j));
    end
  end

  for (genvar j = 0; j < MERGE_WIDTH; j++) begin : lane
    cmp_icg u_gate (
      .clk         (clk),
      .enable      (lane_load[j]),
      .test_enable (test_enable),
      .gated_clk   (lane_clock[j])
    );

    pixel_t value;

    always_ff @(posedge lane_clock[j]) begin
      value <= pixel;
    end

    assign item_values[j] = value;
  end

  span_expander u_expander (
    .clk              (clk),
    .reset            (reset),
    .flush            (flush),
    .test_enable      (test_enable),
    .item_valid       (item_valid),
    .item_take        (item_take),
    .item_header      (item_header),
    .item_end         (item_end),
    .item_run         (item_run),
    .item_group       (item_group),
    .item_box         (item_box),
    .item_error       (item_error),
    .item_span_first  (item_span_first),
    .item_chunk_first (item_chunk_first),
    .item_frame_first (item_frame_first),
    .item_start       (item_start),
    .item_stop        (item_stop),
    .item_values      (item_values),
    .push             (push),
    .entry            (entry),
    .space            (space),
    .err_format       (err_format),
    .err_order        (err_order),
    .err_overlap      (err_overlap),
    .err_overflow     (err_overflow)
  );

endmodule
