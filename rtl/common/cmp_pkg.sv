package cmp_pkg;

  localparam int MERGE_WIDTH = 2;
  localparam int BOX_ENTRIES = 16;
  localparam int RUN_QUEUE_DEPTH = 4;

  // Without a link reset the peer queue, the expander's output, head and skid registers and the
  // decoder's item register hold at most one frame-first header each beyond the aligner's frame. A
  // link reset loses up to that many credited headers, so the peer decoder stops reading at that lead.
  localparam int FRAME_LEAD = RUN_QUEUE_DEPTH + 4;
  localparam int FRAME_BITS = $clog2(FRAME_LEAD + 2);

  typedef struct packed {
    logic [23:0] depth;
    logic [31:0] color;
  } pixel_t;

  localparam logic [3:0] REC_TILE_HEADER = 4'h1;
  localparam logic [3:0] REC_TILE_END = 4'h2;
  localparam logic [3:0] REC_COVERED = 4'h3;
  localparam logic [3:0] REC_RUN = 4'h4;
  localparam logic [3:0] REC_BOX = 4'h5;

  // a last entry carries the tile id in {stop, start}
  typedef struct packed {
    logic last;
    logic first;
    logic group;
    logic [7:0] start;
    logic [7:0] stop;
    pixel_t [MERGE_WIDTH-1:0] values;
  } run_entry_t;

endpackage
