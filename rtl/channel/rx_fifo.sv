module rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_first,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        rx_reset_core,
  input  logic        test_enable,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  input  logic        out_ready,
  output logic        rx_credit,
  output logic        link_reset
);

  localparam int ENTRIES = 32;

  logic        link_hold;
  logic        link_waiting;
  logic        link_reset_held;
  logic        link_reset_rx;
  logic        rx_cleared;
  logic        write_enable;
  logic [5:0]  write_binary;
  logic [5:0]  write_binary_next;
  logic [5:0]  write_gray;
  logic [32:0] storage [ENTRIES];

  logic        rx_cleared_core;
  logic [5:0]  write_gray_core;
  logic        read_empty;
  logic        read_load;
  logic        read_clk;
  logic [5:0]  read_binary;
  logic [5:0]  read_binary_next;
  logic [5:0]  read_gray;
  logic [ENTRIES-1:0] read_select;
  logic [32:0] read_word;

  // link reset in the rx domain
  // leave this synchronizer uncleared by rx reset, so that the write pointer and storage hold
  // until the read side is in reset. a pointer cleared earlier would cross as a multi-bit Gray
  // step while the read side still trusts it.
  cmp_sync u_link_reset_sync (
    .clk      (rx_clk),
    .reset    (1'b0),
    .data_in  (link_reset_held),
    .data_out (link_reset_rx)
  );

  // write side
  assign write_enable = word_valid & ~rx_reset & ~link_reset_rx;
  assign write_binary_next = write_binary + 6'd1;

  always_ff @(posedge rx_clk) begin
    if (link_reset_rx) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [32:0] entry_data;

    assign entry_enable = (write_enable & (write_binary[4:0] == entry)) | link_reset_rx;

    cmp_icg u_entry_gate (
      .clk         (rx_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (link_reset_rx) begin
        entry_data <= '0;
      end else begin
        entry_data <= {word_first, word_data};
      end
    end

    assign storage[entry] = entry_data;
  end

  // write side cleared
  always_ff @(posedge rx_clk) begin
    rx_cleared <= link_reset_rx;
  end

  // link reset in the core domain
  // after both resets end, hold the read side in link reset until the write side is seen cleared. the
  // flag's synchronizer is cleared through the resets so that it passes only later samples, and the flag
  // rises on the edge that empties the buffer, so a value frozen by a stopped rx_clk never opens a full one.
  assign link_hold = core_reset | rx_reset_core;

  cmp_sync u_rx_cleared_sync (
    .clk      (core_clk),
    .reset    (link_hold),
    .data_in  (rx_cleared),
    .data_out (rx_cleared_core)
  );

  always_ff @(posedge core_clk) begin
    if (link_hold) begin
      link_waiting <= 1'b1;
    end else if (rx_cleared_core) begin
      link_waiting <= 1'b0;
    end
  end

  assign link_reset = link_hold | (link_waiting & ~rx_cleared_core);

  always_ff @(posedge core_clk) begin
    link_reset_held <= link_reset;
  end

  // write pointer in the core domain
  cmp_sync #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .reset    (link_reset),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // read side
  assign read_empty = read_gray == write_gray_core;
  assign read_load = ~read_empty & (~out_valid | out_ready);
  assign read_binary_next = read_binary + 6'd1;

  cmp_icg u_read_gate (
    .clk         (core_clk),
    .enable      (read_load | link_reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // one-hot entry select keeps the 33-bit read mux off the pointer's fanout
  always_comb begin
    read_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_word = read_word | (storage[i] & {33{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (link_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      read_select <= ENTRIES'(1);
      out_data <= '0;
      out_first <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      {out_first, out_data} <= read_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      out_valid <= 1'b0;
      rx_credit <= 1'b0;
    end else begin
      out_valid <= read_load | (out_valid & ~out_ready);
      rx_credit <= out_valid & out_ready;
    end
  end

endmodule
