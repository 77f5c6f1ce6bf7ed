// Register ring interface: fixed-latency forwarder, packet assembler and the ring half of the command handshake.
module vet_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // COMMAND HANDSHAKE
  output logic        rn_cmd_toggle,
  output logic [7:0]  rn_cmd_op,
  output logic [71:0] rn_cmd_payload,
  input  logic        ct_cmd_toggle,
  input  logic [7:0]  ct_cmd_status,
  input  logic [63:0] ct_cmd_rdata
);

  localparam int LATENCY = 16;
  localparam logic [3:0] LAST_BYTE = 4'd11;

  localparam logic [7:0] OPCODE_ENUMERATE = 8'h01;
  localparam logic [7:0] OPCODE_WRITE_REG = 8'h02;
  localparam logic [7:0] OPCODE_READ_REG = 8'h03;
  localparam logic [7:0] OPCODE_MIGRATE = 8'h04;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_NO_ANSWER = 8'h03;

  // CROSSINGS
  logic core_in_reset;
  logic ack_toggle;

  // Assume the core is in reset until its synchronized reset says otherwise
  vet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  vet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ct_cmd_toggle),
    .q     (ack_toggle)
  );

  // FORWARDER
  logic [LATENCY-1:0] stage_valid;
  logic [7:0]         stage_data [LATENCY];
  logic [7:0]         fill_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], ring_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= ring_in_data;
    for (int i = 1; i < LATENCY - 1; i++) begin
      stage_data[i] <= stage_data[i-1];
    end
    stage_data[LATENCY-1] <= fill_data;
  end

  assign ring_out_valid = stage_valid[LATENCY-1];
  assign ring_out_data = stage_data[LATENCY-1];

  // FRAMING
  logic [3:0] in_index;       // byte number of stage 0
  logic [3:0] out_index;      // byte number of the stage ahead of the output

  always_ff @(posedge clk) begin
    if (reset) begin
      in_index <= '0;
      out_index <= '0;
    end else begin
      if (stage_valid[0]) begin
        in_index <= (in_index == LAST_BYTE) ? 4'd0 : in_index + 4'd1;
      end
      if (stage_valid[LATENCY-2]) begin
        out_index <= (out_index == LAST_BYTE) ? 4'd0 : out_index + 4'd1;
      end
    end
  end

  // PACKET ASSEMBLY
  logic [7:0]  in_byte;
  logic [7:0]  packet_op;
  logic [7:0]  packet_address;
  logic [63:0] packet_payload;   // bytes 3 to 10
  logic [7:0]  own_address;
  logic        enumerated;

  assign in_byte = stage_data[0];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      if (in_index == 4'd0) begin
        packet_op <= in_byte;
      end
      if (in_index == 4'd1) begin
        packet_address <= in_byte;
      end
      if ((in_index >= 4'd3) && (in_index < LAST_BYTE)) begin
        packet_payload <= {in_byte, packet_payload[63:8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enumerated <= 1'b0;
      own_address <= '0;
    end else if (stage_valid[0] && (in_index == 4'd1) && (packet_op == OPCODE_ENUMERATE)) begin
      enumerated <= 1'b1;
      own_address <= in_byte;
    end
  end

  // COMMAND SEND
  logic packet_end;
  logic is_command;
  logic addressed;
  logic aligned;
  logic send;
  logic dropped;

  assign packet_end = stage_valid[0] & (in_index == LAST_BYTE);
  assign is_command = (packet_op == OPCODE_WRITE_REG) | (packet_op == OPCODE_READ_REG) | (packet_op == OPCODE_MIGRATE);
  assign addressed = enumerated & is_command & (packet_address == own_address);
  assign aligned = (ack_toggle == rn_cmd_toggle);
  assign send = packet_end & addressed & aligned & ~core_in_reset;

  // A core reset clears the ring half of the handshake, so a command sent
  // before it cannot be seen as new by the core after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      rn_cmd_toggle <= 1'b0;
    end else if (core_in_reset) begin
      rn_cmd_toggle <= 1'b0;
    end else if (send) begin
      rn_cmd_toggle <= ~rn_cmd_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rn_cmd_op <= packet_op;
      rn_cmd_payload <= {in_byte, packet_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
    end else if (send) begin
      dropped <= 1'b0;
    end else if (core_in_reset) begin
      dropped <= 1'b1;
    end
  end

  // PACKET DECISION
  // Held from the end of the packet until its byte 1 reaches the fill stage
  logic decision_enumerate;
  logic decision_addressed;
  logic decision_sent;
  logic decision_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_enumerate <= 1'b0;
      decision_addressed <= 1'b0;
      decision_sent <= 1'b0;
      decision_read <= 1'b0;
    end else if (packet_end) begin
      decision_enumerate <= (packet_op == OPCODE_ENUMERATE);
      decision_addressed <= addressed;
      decision_sent <= send;
      decision_read <= (packet_op == OPCODE_READ_REG);
    end
  end

  // ANSWER
  // Sampled when byte 1 of the packet is at the fill stage. The core data
  // are only taken once its toggle has come back, when they are stable.
  logic        answer_point;
  logic        answered;
  logic [7:0]  answer_status;
  logic [63:0] answer_rdata;
  logic        write_status;
  logic        write_rdata;

  assign answer_point = stage_valid[LATENCY-2] & (out_index == 4'd1);
  assign answered = decision_sent & aligned & ~dropped & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_status <= 1'b0;
      write_rdata <= 1'b0;
      answer_status <= STATUS_NO_ANSWER;
    end else if (answer_point) begin
      write_status <= decision_addressed;
      write_rdata <= decision_addressed & decision_read & answered & (ct_cmd_status == STATUS_DONE);
      answer_status <= answered ? ct_cmd_status : STATUS_NO_ANSWER;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_point & answered) begin
      answer_rdata <= ct_cmd_rdata;
    end else if (stage_valid[LATENCY-2] && (out_index >= 4'd4)) begin
      answer_rdata <= {8'h00, answer_rdata[63:8]};
    end
  end

  // BYTE FILL
  always_comb begin
    fill_data = stage_data[LATENCY-2];
    if (stage_valid[LATENCY-2]) begin
      if ((out_index == 4'd1) && decision_enumerate) begin
        fill_data = stage_data[LATENCY-2] + 8'd1;
      end
      if ((out_index == 4'd2) && write_status) begin
        fill_data = answer_status;
      end
      if ((out_index >= 4'd4) && write_rdata) begin
        fill_data = answer_rdata[7:0];
      end
    end
  end

endmodule
