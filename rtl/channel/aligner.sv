module aligner
  import cmp_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(MERGE_WIDTH + 1)
)
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         link_reset,
  input  logic                         tile_grant,
  input  logic                         out_ready,

  input  run_entry_t                   peer_head,
  input  logic                         peer_head_valid,
  output logic                         peer_pop,
  input  run_entry_t                   local_head,
  input  logic                         local_head_valid,
  output logic                         local_pop,

  input  logic [FRAME_BITS-1:0]        peer_frames,
  input  logic [FRAME_BITS-1:0]        restart_frame,
  input  logic                         restarted,
  output logic [FRAME_BITS-1:0]        local_frames,

  output logic                         seg_valid,
  output logic [7:0]                   seg_start,
  output logic [COUNT_BITS-1:0]        seg_count,
  output logic [MERGE_WIDTH-1:0]       peer_valid,
  output pixel_t [MERGE_WIDTH-1:0]     peer_pixel,
  output logic [MERGE_WIDTH-1:0]       local_valid,
  output pixel_t [MERGE_WIDTH-1:0]     local_pixel,
  output logic                         seg_tile_end,
  output logic [15:0]                  seg_tile_id,
  output logic                         err_mismatch,
  output logic                         peer_absent
);

  logic [8:0] cursor;
  logic [8:0] cursor_limit;
  logic       may_merge;

  logic       cursor_zero;
  logic       at_tile_end;
  logic       peer_end;
  logic       local_end;
  logic       resync;
  logic       acting;
  logic       peer_awaited;
  logic       peer_due;
  logic       restart_kept;
  logic       due_now;
  logic       due_after;
  logic       local_frame_done;
  logic       span_step;
  logic       tile_step;

  logic [8:0] peer_start;
  logic [8:0] peer_after;
  logic [8:0] local_start;
  logic [8:0] local_after;
  logic       peer_ahead;
  logic       local_ahead;
  logic [8:0] peer_bound;
  logic [8:0] local_bound;

  logic       peer_start_below_limit;
  logic       peer_after_below_limit;
  logic       local_start_below_limit;
  logic       local_after_below_limit;
  logic       peer_stop_below_limit;
  logic       local_stop_below_limit;
  logic       peer_start_le_local_start;
  logic       peer_start_le_local_after;
  logic       peer_after_le_local_start;
  logic       peer_after_le_local_after;
  logic       local_start_lt_peer_start;
  logic       local_start_lt_peer_after;
  logic       local_after_lt_peer_start;
  logic       local_after_lt_peer_after;
  logic       local_after_le_peer_start;
  logic       local_after_le_peer_after;

  logic       peer_bound_below_limit;
  logic       local_bound_below_limit;
  logic       peer_not_after_local;
  logic       local_before_peer;
  logic       peer_takes;
  logic       local_takes;
  logic [8:0] next_cursor;
  logic [8:0] peer_start_limit;
  logic [8:0] peer_after_limit;
  logic [8:0] local_start_limit;
  logic [8:0] local_after_limit;
  logic [8:0] stepped_limit;
  logic [8:0] next_limit;
  logic [2:0] peer_start_span;
  logic [2:0] peer_after_span;
  logic [2:0] local_start_span;
  logic [2:0] local_after_span;
  logic [2:0] limit_span;
  logic [2:0] next_span;

  logic       peer_covers;
  logic       local_covers;
  logic       peer_after_fits;
  logic       local_after_fits;

  pixel_t [MERGE_WIDTH-1:0] peer_values;
  pixel_t [MERGE_WIDTH-1:0] local_values;
  logic [MERGE_WIDTH-1:0]   lane_in_segment;
  logic [MERGE_WIDTH-1:0]   next_peer_valid;
  logic [MERGE_WIDTH-1:0]   next_local_valid;
  pixel_t [MERGE_WIDTH-1:0] next_peer_pixel;
  pixel_t [MERGE_WIDTH-1:0] next_local_pixel;
  logic [COUNT_BITS-1:0]    next_count;
  logic                     tile_id_differs;
  logic                     output_clock;

  function automatic logic [8:0] capped_limit(input logic [8:0] position);
    capped_limit = position > 9'(256 - MERGE_WIDTH) ? 9'd256 : position + 9'(MERGE_WIDTH);
  endfunction

  // head state
  assign cursor_zero = cursor == 9'd0;
  assign at_tile_end = cursor[8];
  assign peer_end = peer_absent || peer_head.last;
  assign local_end = local_head.last;

  // The aligner holds for one cycle while it leaves peer_absent, so that no segment of the new tile is merged
  // before the peer queue is taken into account.
  assign resync = peer_absent && cursor_zero && local_head_valid && local_head.first && peer_due && peer_head_valid && peer_head.first;

  // A frame-first local tile waits for the peer while the peer's tile of its frame is due, and is merged
  // alone when the peer restarts at a later frame, whose entries stay in the peer queue until their own tile.
  assign peer_awaited = peer_absent && cursor_zero && local_head_valid && local_head.first && peer_due && !peer_head_valid;
  assign acting = may_merge && out_ready && local_head_valid && (peer_absent || peer_head_valid) && !resync && !peer_awaited;
  assign span_step = acting && !at_tile_end;
  assign tile_step = acting && at_tile_end && local_end && peer_end;

  // candidate boundaries
  assign peer_start = {1'b0, peer_head.start};
  assign peer_after = {1'b0, peer_head.stop} + 9'd1;
  assign local_start = {1'b0, local_head.start};
  assign local_after = {1'b0, local_head.stop} + 9'd1;
  assign peer_ahead = peer_start > cursor;
  assign local_ahead = local_start > cursor;
  assign peer_bound = peer_ahead ? peer_start : peer_after;
  assign local_bound = local_ahead ? local_start : local_after;

  // comparisons from registered fields
  // Every pairing of start and stop is compared in parallel and the cursor only selects among the results,
  // which keeps the compare, minimum and pop decision to one comparator depth.
  assign peer_start_below_limit = peer_start < cursor_limit;
  assign local_start_below_limit = local_start < cursor_limit;
  assign peer_after_below_limit = peer_after < cursor_limit;
  assign local_after_below_limit = local_after < cursor_limit;
  assign peer_stop_below_limit = {1'b0, peer_head.stop} < cursor_limit;
  assign local_stop_below_limit = {1'b0, local_head.stop} < cursor_limit;
  assign peer_start_le_local_start = peer_head.start <= local_head.start;
  assign peer_start_le_local_after = peer_start <= local_after;
  assign peer_after_le_local_start = peer_head.stop < local_head.start;
  assign peer_after_le_local_after = peer_head.stop <= local_head.stop;
  assign local_start_lt_peer_start = local_head.start < peer_head.start;
  assign local_start_lt_peer_after = local_head.start <= peer_head.stop;
  assign local_after_lt_peer_start = local_after < peer_start;
  assign local_after_lt_peer_after = local_head.stop < peer_head.stop;
  assign local_after_le_peer_start = local_head.stop < peer_head.start;
  assign local_after_le_peer_after = local_head.stop <= peer_head.stop;

  // nearest boundary
  assign peer_bound_below_limit = peer_ahead ? peer_start_below_limit : peer_after_below_limit;
  assign local_bound_below_limit = local_ahead ? local_start_below_limit : local_after_below_limit;

  always_comb begin
    case ({peer_ahead, local_ahead})
      2'b11:   peer_not_after_local = peer_start_le_local_start;
      2'b10:   peer_not_after_local = peer_start_le_local_after;
      2'b01:   peer_not_after_local = peer_after_le_local_start;
      default: peer_not_after_local = peer_after_le_local_after;
    endcase
  end

  always_comb begin
    case ({local_ahead, peer_ahead})
      2'b11:   local_before_peer = local_start_lt_peer_start;
      2'b10:   local_before_peer = local_start_lt_peer_after;
      2'b01:   local_before_peer = local_after_lt_peer_start;
      default: local_before_peer = local_after_lt_peer_after;
    endcase
  end

  assign peer_takes = !peer_end && peer_bound_below_limit && (local_end || peer_not_after_local);
  assign local_takes = !local_end && local_bound_below_limit && (peer_end || local_before_peer);
  assign next_cursor = peer_takes ? peer_bound : local_takes ? local_bound : cursor_limit;

  // next limit and span length
  // Both are formed for every candidate from registered fields and picked with the same selects as the cursor,
  // so that no adder follows the minimum.
  assign peer_start_limit = capped_limit(peer_start);
  assign peer_after_limit = capped_limit(peer_after);
  assign local_start_limit = capped_limit(local_start);
  assign local_after_limit = capped_limit(local_after);
  assign stepped_limit = capped_limit(cursor_limit);
  assign next_limit = peer_takes ? (peer_ahead ? peer_start_limit : peer_after_limit) : local_takes ? (local_ahead ? local_start_limit : local_after_limit) : stepped_limit;

  assign peer_start_span = peer_start[2:0] - cursor[2:0];
  assign peer_after_span = peer_after[2:0] - cursor[2:0];
  assign local_start_span = local_start[2:0] - cursor[2:0];
  assign local_after_span = local_after[2:0] - cursor[2:0];
  assign limit_span = cursor_limit[2:0] - cursor[2:0];
  assign next_span = peer_takes ? (peer_ahead ? peer_start_span : peer_after_span) : local_takes ? (local_ahead ? local_start_span : local_after_span) : limit_span;

  // pops
  assign peer_covers = !peer_end && !peer_ahead;
  assign local_covers = !local_end && !local_ahead;
  assign peer_after_fits = peer_stop_below_limit && (local_end || (local_ahead ? peer_after_le_local_start : peer_after_le_local_after));
  assign local_after_fits = local_stop_below_limit && (peer_end || (peer_ahead ? local_after_le_peer_start : local_after_le_peer_after));
  assign peer_pop = (span_step && peer_covers && peer_after_fits) || (tile_step && !peer_absent);
  assign local_pop = (span_step && local_covers && local_after_fits) || tile_step;

  // lane selection
  assign peer_values = peer_head.values;
  assign local_values = local_head.values;

  always_comb begin
    for (int i = 0; i < MERGE_WIDTH; i++) begin
      logic [2:0] peer_offset;
      logic [2:0] local_offset;

      lane_in_segment[i] = 3'(i) < next_span;
      next_peer_valid[i] = span_step && peer_covers && lane_in_segment[i];
      next_local_valid[i] = span_step && local_covers && lane_in_segment[i];

      peer_offset = cursor[2:0] + 3'(i) - peer_head.start[2:0];
      local_offset = cursor[2:0] + 3'(i) - local_head.start[2:0];
      next_peer_pixel[i] = peer_values[0];
      next_local_pixel[i] = local_values[0];
      for (int k = 1; k < MERGE_WIDTH; k++) begin
        if (peer_head.group && peer_offset == 3'(k)) begin
          next_peer_pixel[i] = peer_values[k];
        end
        if (local_head.group && local_offset == 3'(k)) begin
          next_local_pixel[i] = local_values[k];
        end
      end
    end
  end

  assign next_count = COUNT_BITS'(next_span);
  assign tile_id_differs = {peer_head.stop, peer_head.start} != {local_head.stop, local_head.start};

  // cursor and tile state
  always_ff @(posedge clk) begin
    if (reset || tile_step) begin
      cursor <= 9'd0;
      cursor_limit <= 9'(MERGE_WIDTH);
    end
    else if (span_step) begin
      cursor <= next_cursor;
      cursor_limit <= next_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      may_merge <= 1'b0;
    end
    else if (tile_grant) begin
      may_merge <= 1'b1;
    end
    else if (tile_step) begin
      may_merge <= 1'b0;
    end
  end

  // local frame count
  assign local_frame_done = tile_step && local_head.first;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_frames <= '0;
    end
    else if (local_frame_done) begin
      local_frames <= local_frames + FRAME_BITS'(1);
    end
  end

  // peer tile due
  // The peer's tile of local frame L is due when the decoder restarted at frame L, or, before it restarts,
  // when no frame-first header of L has been credited. The flag is formed a cycle ahead for L and L + 1, so
  // that the advance decision only gates it. A link reset clears the decoder's restart flag at the edge that
  // takes this flag, so the flag is formed from the cleared state during a link reset.
  assign restart_kept = restarted && !link_reset;
  assign due_now = restart_kept ? restart_frame == local_frames : peer_frames == local_frames;
  assign due_after = restart_kept ? restart_frame == local_frames + FRAME_BITS'(1) : peer_frames == local_frames + FRAME_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      peer_due <= 1'b1;
    end
    else begin
      peer_due <= local_frame_done ? due_after : due_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      peer_absent <= 1'b1;
    end
    else if (resync) begin
      peer_absent <= 1'b0;
    end
  end

  // segment control
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
      seg_tile_end <= 1'b0;
      peer_valid <= '0;
      local_valid <= '0;
    end
    else if (out_ready) begin
      seg_valid <= span_step;
      seg_tile_end <= tile_step;
      peer_valid <= next_peer_valid;
      local_valid <= next_local_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_mismatch <= 1'b0;
    end
    else begin
      err_mismatch <= tile_step && !peer_absent && tile_id_differs;
    end
  end

  // segment data
  cmp_icg u_output_gate (
    .clk         (clk),
    .enable      (may_merge && out_ready),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    seg_start <= cursor[7:0];
    seg_count <= next_count;
    peer_pixel <= next_peer_pixel;
    local_pixel <= next_local_pixel;
    seg_tile_id <= {local_head.stop, local_head.start};
  end

  // Assertions start at the first reset, because the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis removes it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  peer_in_order: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(span_step && peer_covers) || {1'b0, peer_head.stop} >= cursor);
  local_in_order: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(span_step && local_covers) || {1'b0, local_head.stop} >= cursor);
  frame_lead_bounded: assert property (@(posedge clk) disable iff (reset || !reset_seen) FRAME_BITS'(peer_frames - local_frames) <= FRAME_BITS'(FRAME_LEAD));
  ends_at_tile_end: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(acting && at_tile_end) || local_end && peer_end);

endmodule
