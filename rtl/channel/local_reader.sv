module local_reader (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  output logic         lb_rd_en,
  output logic [7:0]   lb_rd_addr,
  input  logic [127:0] lb_rd_data,
  input  logic [8:0]   lb_wr_ptr,
  output logic [8:0]   lb_rd_ptr,

  output logic         word_valid,
  output logic [127:0] word_data,
  input  logic         word_ready
);

  // A read is decided one cycle before lb_rd_en, and its word is held two edges after that, so
  // three reads are in flight while the fourth entry is read out. Four entries keep one word per
  // cycle going without using word_ready in the read decision.
  localparam int ENTRIES = 4;

  logic                     issue;
  logic                     pop;
  logic                     read_returning;
  logic [2:0]               held;
  logic [1:0]               write_index;
  logic [1:0]               read_index;
  logic [2:0]               stored;
  logic [127:0]             buffer [ENTRIES];
  logic [ENTRIES-1:0]       entry_load;
  logic [ENTRIES-1:0]       entry_clock;

  // read requests
  assign issue = (lb_rd_ptr != lb_wr_ptr) & (held != 3'(ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      lb_rd_en <= 1'b0;
      lb_rd_ptr <= '0;
      read_returning <= 1'b0;
    end
    else begin
      lb_rd_en <= issue;
      lb_rd_ptr <= lb_rd_ptr + {8'd0, issue};
      read_returning <= lb_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lb_rd_addr <= '0;
    end
    else if (issue) begin
      lb_rd_addr <= lb_rd_ptr[7:0];
    end
  end

  // occupancy
  assign pop = word_valid & word_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      stored <= '0;
      write_index <= '0;
      read_index <= '0;
    end
    else begin
      held <= held + {2'd0, issue} - {2'd0, pop};
      stored <= stored + {2'd0, read_returning} - {2'd0, pop};
      write_index <= write_index + {1'b0, read_returning};
      read_index <= read_index + {1'b0, pop};
    end
  end

  // read data entries
  for (genvar i = 0; i < ENTRIES; i++) begin : slot
    assign entry_load[i] = read_returning & (write_index == 2'(i));

    cmp_icg u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [127:0] word;

    always_ff @(posedge entry_clock[i]) begin
      word <= lb_rd_data;
    end

    assign buffer[i] = word;
  end

  assign word_valid = stored != '0;
  assign word_data = buffer[read_index];

endmodule
