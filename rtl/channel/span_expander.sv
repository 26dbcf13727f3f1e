module span_expander
  import cmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     flush,
  input  logic                     test_enable,

  input  logic                     item_valid,
  output logic                     item_take,
  input  logic                     item_header,
  input  logic                     item_end,
  input  logic                     item_run,
  input  logic                     item_group,
  input  logic                     item_box,
  input  logic                     item_error,
  input  logic                     item_span_first,
  input  logic                     item_chunk_first,
  input  logic                     item_frame_first,
  input  logic [7:0]               item_start,
  input  logic [7:0]               item_stop,
  input  pixel_t [MERGE_WIDTH-1:0] item_values,

  output logic                     push,
  output run_entry_t               entry,
  input  logic                     space,

  output logic                     err_format,
  output logic                     err_order,
  output logic                     err_overlap,
  output logic                     err_overflow
);

  // Open boxes are kept in the slot of their x0. Pending rows of a tile always lie within 16
  // consecutive pixels and never share an x0, so the lowest pending row is the first valid slot
  // at or after base in circular order, and a new box whose slot is taken overlaps the box in it.
  // For the same reason the table cannot overflow, and err_overflow stays low.

  logic                     head_valid;
  logic                     head_free;
  logic                     head_load;
  logic                     head_clock;
  logic                     head_header;
  logic                     head_end;
  logic                     head_run;
  logic                     head_group;
  logic                     head_box;
  logic                     head_error;
  logic                     head_span_first;
  logic                     head_chunk_first;
  logic                     head_frame_first;
  logic [7:0]               head_start;
  logic [7:0]               head_stop;
  pixel_t [MERGE_WIDTH-1:0] head_values;

  logic                     skid_valid;
  logic                     skid_load;
  logic                     skid_clock;
  logic                     skid_header;
  logic                     skid_end;
  logic                     skid_run;
  logic                     skid_group;
  logic                     skid_box;
  logic                     skid_error;
  logic                     skid_span_first;
  logic                     skid_chunk_first;
  logic                     skid_frame_first;
  logic [7:0]               skid_start;
  logic [7:0]               skid_stop;
  pixel_t [MERGE_WIDTH-1:0] skid_values;
  logic                     accept;

  logic                     clear;
  logic                     out_valid;
  logic                     out_free;
  logic                     out_clock;
  logic                     out_last;
  logic                     out_first;
  logic                     out_group;
  logic [7:0]               out_start;
  logic [7:0]               out_stop;
  pixel_t [MERGE_WIDTH-1:0] out_values;

  logic                     in_tile;
  logic                     tile_first;
  logic [7:0]               tile_x;
  logic [7:0]               tile_y;
  logic [8:0]               next_free;
  logic [7:0]               order_floor;
  logic [3:0]               base;
  logic                     span_dropped;
  logic                     chunk_dropped;

  logic [BOX_ENTRIES-1:0]   slot_valid;
  logic [3:0]               slot_row [BOX_ENTRIES];
  logic [3:0]               slot_last_row [BOX_ENTRIES];
  logic [3:0]               slot_last_column [BOX_ENTRIES];
  pixel_t                   slot_pixel [BOX_ENTRIES];
  logic [BOX_ENTRIES-1:0]   slot_clock;

  logic [BOX_ENTRIES-1:0]   row_below;
  logic [BOX_ENTRIES-1:0]   row_stale;
  logic [BOX_ENTRIES-1:0]   row_same;
  logic [BOX_ENTRIES-1:0]   row_done;
  logic [BOX_ENTRIES-1:0]   upper;
  logic [BOX_ENTRIES-1:0]   upper_seen;
  logic [BOX_ENTRIES-1:0]   valid_seen;
  logic [BOX_ENTRIES-1:0]   chosen;
  logic [3:0]               chosen_index;
  logic [3:0]               chosen_row;
  logic [3:0]               chosen_last_column;
  pixel_t                   chosen_pixel;
  logic                     chosen_stale;

  logic                     span_item;
  logic                     leader;
  logic                     closing;
  logic                     outside_drop;
  logic                     order_drop;
  logic                     follow_drop;
  logic                     early_drop;
  logic                     overlap_drop;
  logic                     rows_first;
  logic                     act;
  logic                     row_step;
  logic                     row_emit;
  logic                     row_close;
  logic                     item_step;
  logic                     item_emit;
  logic [7:0]               item_last;
  logic                     box_open;
  logic                     tile_close;
  logic                     tile_open;
  logic                     tie_close;
  logic                     format_event;
  logic                     order_event;
  logic                     overlap_event;
  logic [BOX_ENTRIES-1:0]   slot_open;
  logic [BOX_ENTRIES-1:0]   slot_advance;

  assign clear = reset | flush;

  // item buffer
  // Items are registered before use and item_take comes from a flop, so the decoder's ready path
  // does not pass through the box table. The skid entry keeps one item per cycle going.
  assign item_take = ~skid_valid;
  assign accept = item_valid & item_take;
  assign head_free = ~head_valid | item_step;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;

  always_ff @(posedge clk) begin
    if (clear) begin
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
    skid_header <= item_header;
    skid_end <= item_end;
    skid_run <= item_run;
    skid_group <= item_group;
    skid_box <= item_box;
    skid_error <= item_error;
    skid_span_first <= item_span_first;
    skid_chunk_first <= item_chunk_first;
    skid_frame_first <= item_frame_first;
    skid_start <= item_start;
    skid_stop <= item_stop;
    skid_values <= item_values;
  end

  cmp_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (skid_valid) begin
      head_header <= skid_header;
      head_end <= skid_end;
      head_run <= skid_run;
      head_group <= skid_group;
      head_box <= skid_box;
      head_error <= skid_error;
      head_span_first <= skid_span_first;
      head_chunk_first <= skid_chunk_first;
      head_frame_first <= skid_frame_first;
      head_start <= skid_start;
      head_stop <= skid_stop;
      head_values <= skid_values;
    end
    else begin
      head_header <= item_header;
      head_end <= item_end;
      head_run <= item_run;
      head_group <= item_group;
      head_box <= item_box;
      head_error <= item_error;
      head_span_first <= item_span_first;
      head_chunk_first <= item_chunk_first;
      head_frame_first <= item_frame_first;
      head_start <= item_start;
      head_stop <= item_stop;
      head_values <= item_values;
    end
  end

  // output register
  assign out_free = ~out_valid | space;
  assign push = out_valid & space;

  // item classes
  assign span_item = head_run | head_group | head_box;
  assign leader = head_run | head_box | head_chunk_first;
  assign closing = in_tile & (head_end | head_header);

  // drops that need no box rows first
  assign outside_drop = ~in_tile & (span_item | head_end);
  assign order_drop = in_tile & span_item & head_span_first & (head_start < order_floor);
  assign follow_drop = in_tile & span_item & ~head_span_first & (span_dropped | (~head_chunk_first & chunk_dropped));
  assign early_drop = head_error | outside_drop | order_drop | follow_drop;

  // pending rows against the item
  always_comb begin
    for (int i = 0; i < BOX_ENTRIES; i++) begin
      row_below[i] = slot_valid[i] & ({slot_row[i], 4'(i)} < head_start);
      row_same[i] = slot_valid[i] & ({slot_row[i], 4'(i)} == head_start);
      row_stale[i] = {1'b0, slot_row[i], 4'(i)} < next_free;
      row_done[i] = slot_row[i] == slot_last_row[i];
    end
  end

  assign rows_first = ~early_drop & ((span_item & |row_below) | (closing & |slot_valid));

  // lowest pending row
  always_comb begin
    for (int i = 0; i < BOX_ENTRIES; i++) begin
      upper[i] = slot_valid[i] & (4'(i) >= base);
    end
    for (int i = 0; i < BOX_ENTRIES; i++) begin
      upper_seen[i] = |(upper & ((BOX_ENTRIES'(1) << i) - BOX_ENTRIES'(1)));
      valid_seen[i] = |(slot_valid & ((BOX_ENTRIES'(1) << i) - BOX_ENTRIES'(1)));
    end
    if (|upper) begin
      chosen = upper & ~upper_seen;
    end
    else begin
      chosen = slot_valid & ~valid_seen;
    end
  end

  always_comb begin
    chosen_index = '0;
    chosen_row = '0;
    chosen_last_column = '0;
    chosen_pixel = '0;
    for (int i = 0; i < BOX_ENTRIES; i++) begin
      chosen_index = chosen_index | ({4{chosen[i]}} & 4'(i));
      chosen_row = chosen_row | ({4{chosen[i]}} & slot_row[i]);
      chosen_last_column = chosen_last_column | ({4{chosen[i]}} & slot_last_column[i]);
      chosen_pixel = chosen_pixel | ({$bits(pixel_t){chosen[i]}} & slot_pixel[i]);
    end
  end

  assign chosen_stale = |(chosen & row_stale);

  // step of this cycle
  assign act = head_valid & out_free;
  assign row_step = act & rows_first;
  assign row_emit = row_step & ~chosen_stale;
  assign row_close = row_step & chosen_stale;
  assign item_step = act & ~rows_first;

  // A box goes out as its first row at once, because no later span can start below that row.
  // Only a box of two or more rows takes a slot, holding its second row.
  assign overlap_drop = ({1'b0, head_start} < next_free) | (head_box & slot_valid[head_start[3:0]]);
  assign item_emit = item_step & ~early_drop & span_item & ~overlap_drop;
  assign item_last = {head_box ? head_start[7:4] : head_stop[7:4], head_stop[3:0]};
  assign box_open = item_emit & head_box & (head_start[7:4] != head_stop[7:4]);
  assign tile_close = item_step & closing;
  assign tile_open = item_step & head_header;
  assign tie_close = item_emit & |row_same;

  // error events
  assign format_event = item_step & (head_error | (outside_drop & (head_end | head_span_first)) | (head_header & in_tile));
  assign order_event = item_step & order_drop;
  assign overlap_event = row_close | tie_close | (item_step & ~early_drop & span_item & leader & overlap_drop);

  always_ff @(posedge clk) begin
    if (clear) begin
      err_format <= 1'b0;
      err_order <= 1'b0;
      err_overlap <= 1'b0;
    end
    else begin
      err_format <= format_event;
      err_order <= order_event;
      err_overlap <= overlap_event;
    end
  end

  assign err_overflow = 1'b0;

  // tile state
  always_ff @(posedge clk) begin
    if (clear) begin
      in_tile <= 1'b0;
      tile_first <= 1'b0;
      tile_x <= '0;
      tile_y <= '0;
      next_free <= '0;
      order_floor <= '0;
      base <= '0;
      span_dropped <= 1'b0;
      chunk_dropped <= 1'b0;
    end
    else begin
      if (tile_open) begin
        in_tile <= 1'b1;
        tile_first <= head_frame_first;
        tile_x <= head_start;
        tile_y <= head_stop;
      end
      else if (tile_close) begin
        in_tile <= 1'b0;
      end

      if (tile_open) begin
        next_free <= '0;
      end
      else if (item_emit) begin
        next_free <= {1'b0, item_last} + 9'd1;
      end
      else if (row_emit) begin
        next_free <= {1'b0, chosen_row, chosen_last_column} + 9'd1;
      end

      if (tile_open) begin
        order_floor <= '0;
      end
      else if (item_step & in_tile & span_item & head_span_first & ~order_drop) begin
        order_floor <= head_start;
      end

      if (row_step) begin
        base <= chosen_index + 4'd1;
      end
      else if (item_emit) begin
        base <= head_start[3:0] + 4'd1;
      end

      if (tile_open) begin
        span_dropped <= 1'b0;
      end
      else if (item_step & in_tile & span_item & head_span_first) begin
        span_dropped <= order_drop;
      end

      if (tile_open) begin
        chunk_dropped <= 1'b0;
      end
      else if (item_step & ~early_drop & head_group & head_chunk_first) begin
        chunk_dropped <= overlap_drop;
      end
    end
  end

  // box table
  always_comb begin
    for (int i = 0; i < BOX_ENTRIES; i++) begin
      slot_open[i] = box_open & (head_start[3:0] == 4'(i));
      slot_advance[i] = row_step & chosen[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BOX_ENTRIES; i++) begin
      if (clear) begin
        slot_valid[i] <= 1'b0;
      end
      else if (slot_open[i]) begin
        slot_valid[i] <= 1'b1;
      end
      else if ((slot_advance[i] & (chosen_stale | row_done[i])) | (tie_close & row_same[i])) begin
        slot_valid[i] <= 1'b0;
      end

      if (slot_open[i]) begin
        slot_row[i] <= head_start[7:4] + 4'd1;
      end
      else if (slot_advance[i]) begin
        slot_row[i] <= slot_row[i] + 4'd1;
      end
    end
  end

  // Slot contents change only when a box opens and carry no reset, since slot_valid decides
  // whether a slot is read.
  for (genvar i = 0; i < BOX_ENTRIES; i++) begin : slot
    cmp_icg u_gate (
      .clk         (clk),
      .enable      (slot_open[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[i])
    );

    logic [3:0] last_row;
    logic [3:0] last_column;
    pixel_t     pixel;

    always_ff @(posedge slot_clock[i]) begin
      last_row <= head_stop[7:4];
      last_column <= head_stop[3:0];
      pixel <= head_values[0];
    end

    assign slot_last_row[i] = last_row;
    assign slot_last_column[i] = last_column;
    assign slot_pixel[i] = pixel;
  end

  // entry register
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= row_emit | item_emit | tile_close;
    end
  end

  cmp_icg u_entry_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_last <= tile_close;
    out_first <= tile_first;
    out_group <= head_group & ~row_step;

    if (row_step) begin
      out_start <= {chosen_row, chosen_index};
      out_stop <= {chosen_row, chosen_last_column};
      out_values[0] <= chosen_pixel;
    end
    else if (tile_close) begin
      out_start <= tile_x;
      out_stop <= tile_y;
      out_values[0] <= head_values[0];
    end
    else begin
      out_start <= head_start;
      out_stop <= item_last;
      out_values[0] <= head_values[0];
    end

    out_values[MERGE_WIDTH-1:1] <= head_values[MERGE_WIDTH-1:1];
  end

  assign entry = {out_last, out_first, out_group, out_start, out_stop, out_values};

  // Assertions start at the first reset, because the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis removes it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  group_width: assert property (@(posedge clk) disable iff (clear || !reset_seen) !push || out_last || !out_group || (out_stop - out_start < 8'(MERGE_WIDTH)));

endmodule
