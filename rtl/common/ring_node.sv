module ring_node #(
  parameter bit BROADCAST = 1'b1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        request_valid,
  output logic        request_write,
  output logic        request_broadcast,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    RECEIVE,
    DECIDE,
    ACCESS,
    SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic [7:0]  packet [6];
  logic [2:0]  byte_count;
  logic        ring_running;
  logic        core_running;
  logic        core_running_ring;
  logic        handshake_reset_ring;
  logic        request_ring;
  logic        acknowledge_ring;

  logic        command_write;
  logic        command_broadcast;
  logic        command_done;
  logic [3:0]  command_hop;
  logic        addressed;

  logic        ring_running_core;
  logic        handshake_reset_core;
  logic        request_core;
  logic        acknowledge;
  logic [31:0] response_data_held;
  logic        response_error_held;

  assign command_write = packet[0][7];
  assign command_broadcast = packet[0][6];
  assign command_done = packet[0][5];
  assign command_hop = packet[0][3:0];
  assign addressed = command_broadcast ? BROADCAST : (~command_done & (command_hop == 4'd0));

  // core reset in the ring domain
  always_ff @(posedge core_clk) begin
    core_running <= ~core_reset;
  end

  cmp_sync u_core_running_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (core_running),
    .data_out (core_running_ring)
  );

  assign handshake_reset_ring = ring_reset | ~core_running_ring;

  cmp_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (handshake_reset_ring),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // packet state
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= RECEIVE;
      byte_count <= '0;
      request_ring <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;

      case (ring_state)
        RECEIVE: begin
          if (!ring_in_valid) begin
            byte_count <= '0;
          end else if (byte_count == 3'd5) begin
            byte_count <= '0;
            ring_state <= DECIDE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        DECIDE: begin
          if (!addressed) begin
            ring_state <= SEND;
          end else if (command_broadcast & ~command_write) begin
            ring_state <= SEND;
          end else if (!core_running_ring) begin
            ring_state <= SEND;
          end else if (!acknowledge_ring) begin
            request_ring <= 1'b1;
            ring_state <= ACCESS;
          end
        end

        ACCESS: begin
          if (~core_running_ring | acknowledge_ring) begin
            request_ring <= 1'b0;
            ring_state <= SEND;
          end
        end

        SEND: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= packet[0];
          if (byte_count == 3'd5) begin
            byte_count <= '0;
            ring_state <= RECEIVE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        default: begin
          ring_state <= RECEIVE;
        end
      endcase
    end
  end

  // packet bytes
  // hold the packet through a ring reset instead of clearing it, because the core side may
  // still sample it for two cycles after the request drops and must never see a changing address
  always_ff @(posedge ring_clk) begin
    if (!ring_reset) begin
      case (ring_state)
        RECEIVE: begin
          if (ring_in_valid) begin
            for (int i = 0; i < 5; i++) begin
              packet[i] <= packet[i+1];
            end
            packet[5] <= ring_in_data;
          end
        end

        DECIDE: begin
          if (!addressed) begin
            if (~command_broadcast & ~command_done) begin
              packet[0][3:0] <= command_hop - 4'd1;
            end
          end else if ((command_broadcast & ~command_write) | ~core_running_ring) begin
            packet[0][5] <= 1'b1;
            packet[0][4] <= 1'b1;
          end
        end

        ACCESS: begin
          if (~core_running_ring) begin
            packet[0][5] <= 1'b1;
            packet[0][4] <= 1'b1;
          end else if (acknowledge_ring) begin
            packet[0][5] <= 1'b1;
            packet[0][4] <= packet[0][4] | response_error_held;
            if (!command_write) begin
              packet[2] <= response_data_held[7:0];
              packet[3] <= response_data_held[15:8];
              packet[4] <= response_data_held[23:16];
              packet[5] <= response_data_held[31:24];
            end
          end
        end

        SEND: begin
          for (int i = 0; i < 5; i++) begin
            packet[i] <= packet[i+1];
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ring reset in the core domain
  always_ff @(posedge ring_clk) begin
    ring_running <= ~ring_reset;
  end

  cmp_sync u_ring_running_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (ring_running),
    .data_out (ring_running_core)
  );

  assign handshake_reset_core = core_reset | ~ring_running_core;

  cmp_sync u_request_sync (
    .clk      (core_clk),
    .reset    (handshake_reset_core),
    .data_in  (request_ring),
    .data_out (request_core)
  );

  // core access
  always_ff @(posedge core_clk) begin
    if (handshake_reset_core) begin
      request_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_valid <= request_core & ~acknowledge & ~request_valid;
      if (request_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_write <= 1'b0;
      request_broadcast <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (request_core & ~acknowledge & ~request_valid) begin
      request_write <= command_write;
      request_broadcast <= command_broadcast;
      request_address <= packet[1];
      request_data <= {packet[5], packet[4], packet[3], packet[2]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      response_data_held <= '0;
      response_error_held <= 1'b0;
    end else if (request_valid) begin
      response_data_held <= response_data;
      response_error_held <= response_error;
    end
  end

endmodule
