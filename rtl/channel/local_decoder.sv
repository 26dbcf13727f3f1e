module local_decoder
  import cmp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_ready,

  output logic         push,
  output run_entry_t   entry,
  input  logic         space,

  output logic         err_format,
  output logic         err_order,
  output logic         err_overlap,
  output logic         err_overflow
);

  localparam int COUNT_BITS = $clog2(MERGE_WIDTH + 1);

  logic                     head_valid;
  logic                     head_free;
  logic                     head_load;
  logic                     head_clock;
  logic [127:0]             head_word;
  logic                     skid_valid;
  logic                     skid_load;
  logic                     skid_clock;
  logic [127:0]             skid_word;
  logic                     accept;
  logic                     consume;

  logic                     in_span;
  logic                     word_half;
  logic [15:0]              mask_left;
  logic [3:0]               row;

  logic [COUNT_BITS-1:0]    partial_count;
  logic [3:0]               partial_x;
  logic                     partial_span_first;
  pixel_t [MERGE_WIDTH-1:0] partial_values;

  logic [3:0]               word_type;
  logic                     type_header;
  logic                     type_end;
  logic                     type_covered;
  logic                     type_run;
  logic                     type_box;
  logic                     type_known;
  logic [15:0]              mask;
  logic [8:0]               run_length;
  logic                     run_bad;
  logic                     box_bad;
  logic                     record_bad;
  pixel_t                   slot_low;
  pixel_t                   slot_high;

  logic [15:0]              pixel_mask;
  logic [15:0]              adjacent;
  logic [15:0]              first_bit;
  logic [15:0]              rest;
  logic [15:0]              second_bit;
  logic [3:0]               first_x;
  logic [3:0]               second_x;
  logic [3:0]               chunk_row;
  pixel_t                   first_pixel;
  logic                     has_second;
  logic [COUNT_BITS-1:0]    first_count;
  logic                     first_ends;
  logic                     second_ends;
  logic                     second_alone_ends;

  logic                     pixel_word;
  logic                     place_second;
  logic                     split;
  logic                     chunk_item;
  logic                     header_item;
  logic                     new_item;
  logic                     item_space;
  logic                     load;
  logic                     step;
  logic                     progress;
  logic [15:0]              mask_placed;
  logic [COUNT_BITS-1:0]    partial_next_count;
  logic [MERGE_WIDTH-1:0]   partial_load;
  logic [MERGE_WIDTH-1:0]   partial_clock;

  logic                     item_valid;
  logic                     item_take;
  logic                     item_header;
  logic                     item_end;
  logic                     item_run;
  logic                     item_group;
  logic                     item_box;
  logic                     item_error;
  logic                     item_span_first;
  logic                     item_frame_first;
  logic [7:0]               item_start;
  logic [7:0]               item_stop;
  pixel_t [MERGE_WIDTH-1:0] item_values;
  logic [MERGE_WIDTH-1:0]   lane_load;
  logic [MERGE_WIDTH-1:0]   lane_clock;

  // word buffer
  // Words are registered before parsing and word_ready comes from a flop, so the ready path does
  // not pass through the mask decode.
  assign word_ready = ~skid_valid;
  assign accept = word_valid & word_ready;
  assign head_free = ~head_valid | step;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      head_valid <= skid_valid | accept | ~head_free;
      skid_valid <= ~head_free & (skid_valid | accept);
    end
  end

  cmp_icg u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= word_data;
  end

  cmp_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (skid_valid) begin
      head_word <= skid_word;
    end
    else begin
      head_word <= word_data;
    end
  end

  // header fields
  assign word_type = head_word[31:28];
  assign type_header = word_type == REC_TILE_HEADER;
  assign type_end = word_type == REC_TILE_END;
  assign type_covered = word_type == REC_COVERED;
  assign type_run = word_type == REC_RUN;
  assign type_box = word_type == REC_BOX;
  assign type_known = type_header | type_end | type_covered | type_run | type_box;
  assign mask = head_word[15:0];
  assign run_length = head_word[16:8];
  assign run_bad = (run_length == '0) | (({1'b0, head_word[7:0]} + {1'b0, run_length}) > 10'd256);
  assign box_bad = (head_word[3:0] > head_word[11:8]) | (head_word[7:4] > head_word[15:12]);
  assign record_bad = ~type_known | (type_covered & (mask == '0)) | (type_run & run_bad) | (type_box & box_bad);
  assign slot_low = head_word[55:0];
  assign slot_high = head_word[119:64];

  // next covered pixels
  assign pixel_mask = in_span ? mask_left : mask;
  assign adjacent = pixel_mask & {1'b0, pixel_mask[15:1]};
  assign first_bit = pixel_mask & ~(pixel_mask - 16'd1);
  assign rest = pixel_mask & ~first_bit;
  assign second_bit = rest & ~(rest - 16'd1);

  always_comb begin
    first_x = '0;
    second_x = '0;
    for (int i = 0; i < 16; i++) begin
      first_x = first_x | ({4{first_bit[i]}} & 4'(i));
      second_x = second_x | ({4{second_bit[i]}} & 4'(i));
    end
  end

  assign chunk_row = in_span ? row : head_word[19:16];
  assign first_pixel = (in_span & ~word_half) ? slot_low : slot_high;
  assign has_second = in_span & ~word_half & (rest != '0);

  // chunk ends
  // A partial chunk always continues with the next pixel, because a chunk is passed on as soon
  // as its run of set bits ends or it reaches MERGE_WIDTH pixels.
  assign first_count = partial_count + COUNT_BITS'(1);
  assign first_ends = (first_count == COUNT_BITS'(MERGE_WIDTH)) | ~|(first_bit & adjacent);
  assign second_ends = (first_count == COUNT_BITS'(MERGE_WIDTH - 1)) | ~|(second_bit & adjacent);
  assign second_alone_ends = ~|(second_bit & adjacent);

  assign pixel_word = in_span | (type_covered & ~record_bad);
  assign place_second = has_second & (~first_ends | ~second_alone_ends);
  assign split = has_second & first_ends & second_alone_ends;
  assign chunk_item = pixel_word & (first_ends | (place_second & second_ends));
  assign header_item = ~pixel_word;

  // word handshake
  assign item_space = ~item_valid | item_take;
  assign new_item = header_item | chunk_item;
  assign load = head_valid & new_item & item_space;
  assign progress = head_valid & (~new_item | item_space);
  assign consume = ~split & (~new_item | item_space);
  assign step = head_valid & consume;

  assign mask_placed = pixel_mask & ~first_bit & ~(place_second ? second_bit : '0);

  // span state
  always_ff @(posedge clk) begin
    if (reset) begin
      in_span <= 1'b0;
      word_half <= 1'b0;
    end
    else if (progress) begin
      if (~in_span) begin
        in_span <= pixel_word & (mask_placed != '0);
      end
      else if (step) begin
        in_span <= mask_placed != '0;
      end
      word_half <= split;
    end
  end

  always_ff @(posedge clk) begin
    if (progress & pixel_word) begin
      mask_left <= mask_placed;
    end

    if (progress & ~in_span) begin
      row <= head_word[19:16];
    end
  end

  // partial chunk
  always_comb begin
    if (~pixel_word) begin
      partial_next_count = partial_count;
    end
    else if (first_ends & place_second) begin
      partial_next_count = COUNT_BITS'(1);
    end
    else if (first_ends | (place_second & second_ends)) begin
      partial_next_count = '0;
    end
    else if (place_second) begin
      partial_next_count = partial_count + COUNT_BITS'(2);
    end
    else begin
      partial_next_count = first_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_count <= '0;
    end
    else if (progress) begin
      partial_count <= partial_next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (progress & (partial_count == '0)) begin
      partial_x <= (first_ends & place_second) ? second_x : first_x;
      partial_span_first <= ~in_span & ~first_ends;
    end
    else if (progress & first_ends & place_second) begin
      partial_x <= second_x;
      partial_span_first <= 1'b0;
    end
  end

  always_comb begin
    for (int j = 0; j < MERGE_WIDTH; j++) begin
      if (first_ends & place_second) begin
        partial_load[j] = progress & (j == 0);
      end
      else begin
        partial_load[j] = progress & ~first_ends & ~(place_second & second_ends) & pixel_word
                          & ((partial_count == COUNT_BITS'(j)) | (place_second & (first_count == COUNT_BITS'(j))));
      end
    end
  end

  // the last lane completes a group and goes straight to the item register, so it has no partial store
  assign partial_values[MERGE_WIDTH-1] = '0;

  for (genvar j = 0; j < MERGE_WIDTH - 1; j++) begin : partial_lane
    cmp_icg u_gate (
      .clk         (clk),
      .enable      (partial_load[j]),
      .test_enable (test_enable),
      .gated_clk   (partial_clock[j])
    );

    pixel_t value;

    always_ff @(posedge partial_clock[j]) begin
      if ((partial_count == COUNT_BITS'(j)) & ~(first_ends & place_second)) begin
        value <= first_pixel;
      end
      else begin
        value <= slot_high;
      end
    end

    assign partial_values[j] = value;
  end

  // item register
  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
    end
    else begin
      item_valid <= load | (item_valid & ~item_take);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      item_header <= header_item & type_header;
      item_end <= header_item & type_end;
      item_run <= header_item & type_run & ~run_bad;
      item_box <= header_item & type_box & ~box_bad;
      item_group <= chunk_item;
      item_error <= header_item & record_bad;
      item_span_first <= (partial_count == '0) ? ~in_span : partial_span_first;
      item_frame_first <= head_word[16];
      if (chunk_item) begin
        item_start <= {chunk_row, (partial_count == '0) ? first_x : partial_x};
        item_stop <= {chunk_row, (place_second & ~first_ends) ? second_x : first_x};
      end
      else if (type_run) begin
        item_start <= head_word[7:0];
        item_stop <= head_word[7:0] + run_length[7:0] - 8'd1;
      end
      else begin
        item_start <= head_word[7:0];
        item_stop <= head_word[15:8];
      end
    end
  end

  // item pixel lanes
  always_comb begin
    for (int j = 0; j < MERGE_WIDTH; j++) begin
      lane_load[j] = load & ((j == 0) | chunk_item);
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
      if (partial_count > COUNT_BITS'(j)) begin
        value <= partial_values[j];
      end
      else if (partial_count == COUNT_BITS'(j)) begin
        value <= first_pixel;
      end
      else begin
        value <= slot_high;
      end
    end

    assign item_values[j] = value;
  end

  span_expander u_expander (
    .clk              (clk),
    .reset            (reset),
    .flush            (1'b0),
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
    .item_chunk_first (1'b1),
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
