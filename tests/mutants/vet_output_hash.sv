// Output hash probe: folds every engine output into a hash in every cycle of its clock.
module vet_output_hash (
  input logic         clk_core,
  input logic         clk_ring,
  input logic         core_rst_n,
  input logic         ring_rst_n,
  input logic [15:0]  scan_out,
  input logic         req_ready,
  input logic         rsp_valid,
  input logic [9:0]   rsp_tag,
  input logic [63:0]  rsp_check,
  input logic         ch0_cmd_valid,
  input logic         ch0_cmd_write,
  input logic [37:0]  ch0_cmd_addr,
  input logic [6:0]   ch0_cmd_id,
  input logic         ch0_wr_valid,
  input logic [255:0] ch0_wr_data,
  input logic         ch0_rd_credit,
  input logic         ch1_cmd_valid,
  input logic         ch1_cmd_write,
  input logic [37:0]  ch1_cmd_addr,
  input logic [6:0]   ch1_cmd_id,
  input logic         ch1_wr_valid,
  input logic [255:0] ch1_wr_data,
  input logic         ch1_rd_credit,
  input logic         ch2_cmd_valid,
  input logic         ch2_cmd_write,
  input logic [37:0]  ch2_cmd_addr,
  input logic [6:0]   ch2_cmd_id,
  input logic         ch2_wr_valid,
  input logic [255:0] ch2_wr_data,
  input logic         ch2_rd_credit,
  input logic         ch3_cmd_valid,
  input logic         ch3_cmd_write,
  input logic [37:0]  ch3_cmd_addr,
  input logic [6:0]   ch3_cmd_id,
  input logic         ch3_wr_valid,
  input logic [255:0] ch3_wr_data,
  input logic         ch3_rd_credit,
  input logic         ring_out_valid,
  input logic [7:0]   ring_out_data
);

  localparam int GROUPS = 16;
  localparam int CORE_GROUPS = 15;
  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01b3;

  // OUTPUT GROUPS
  // Group 15 is the ring port, which is sampled on clk_ring
  logic [319:0] value [GROUPS];
  logic [319:0] last [GROUPS];
  logic [63:0]  hash [GROUPS];
  string        name [GROUPS] = '{"scan", "req", "rsp",
                                  "ch0_cmd", "ch0_wr", "ch0_rd_credit",
                                  "ch1_cmd", "ch1_wr", "ch1_rd_credit",
                                  "ch2_cmd", "ch2_wr", "ch2_rd_credit",
                                  "ch3_cmd", "ch3_wr", "ch3_rd_credit",
                                  "ring"};

  assign value[0] = 320'(scan_out);
  assign value[1] = 320'(req_ready);
  assign value[2] = 320'({rsp_valid, rsp_tag, rsp_check});
  assign value[3] = 320'({ch0_cmd_valid, ch0_cmd_write, ch0_cmd_addr, ch0_cmd_id});
  assign value[4] = 320'({ch0_wr_valid, ch0_wr_data});
  assign value[5] = 320'(ch0_rd_credit);
  assign value[6] = 320'({ch1_cmd_valid, ch1_cmd_write, ch1_cmd_addr, ch1_cmd_id});
  assign value[7] = 320'({ch1_wr_valid, ch1_wr_data});
  assign value[8] = 320'(ch1_rd_credit);
  assign value[9] = 320'({ch2_cmd_valid, ch2_cmd_write, ch2_cmd_addr, ch2_cmd_id});
  assign value[10] = 320'({ch2_wr_valid, ch2_wr_data});
  assign value[11] = 320'(ch2_rd_credit);
  assign value[12] = 320'({ch3_cmd_valid, ch3_cmd_write, ch3_cmd_addr, ch3_cmd_id});
  assign value[13] = 320'({ch3_wr_valid, ch3_wr_data});
  assign value[14] = 320'(ch3_rd_credit);
  assign value[15] = 320'({ring_out_valid, ring_out_data});

  function automatic logic [63:0] fold(input logic [63:0] start, input logic [319:0] word);
    logic [63:0] folded = start;
    for (int i = 0; i < 5; i++) begin
      folded = (folded ^ word[i*64 +: 64]) * PRIME;
    end
    return folded;
  endfunction

  // START
  // Folding starts at the fourth edge of the first reset of each domain, once the
  // synchronized reset has acted, because designs may start their flops differently
  int     core_reset_edges = 0;
  int     ring_reset_edges = 0;
  bit     core_started = 0;
  bit     ring_started = 0;

  always @(posedge clk_core) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (!core_rst_n && core_reset_edges >= 3) begin
      core_started <= 1;
    end
  end

  always @(posedge clk_ring) begin
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
    if (!ring_rst_n && ring_reset_edges >= 3) begin
      ring_started <= 1;
    end
  end

  // TRACE
  // +output_trace=FILE writes each change of a group with its cycle
  int     trace = 0;
  string  trace_name;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      hash[g] = 64'hcbf2_9ce4_8422_2325;
      last[g] = '1;
    end
    if ($value$plusargs("output_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
    end
  end

  // The value before the edge is folded, as a register at the port would take it
  always @(posedge clk_core) begin
    if (core_started) begin
      for (int g = 0; g < CORE_GROUPS; g++) begin
        hash[g] <= fold(hash[g], value[g]);
        if (trace != 0 && value[g] != last[g]) begin
          $fwrite(trace, "core %0d %s %0h\n", core_cycle, name[g], value[g]);
        end
        last[g] <= value[g];
      end
    end
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ring) begin
    if (ring_started) begin
      hash[15] <= fold(hash[15], value[15]);
      if (trace != 0 && value[15] != last[15]) begin
        $fwrite(trace, "ring %0d %s %0h\n", ring_cycle, name[15], value[15]);
      end
      last[15] <= value[15];
    end
    ring_cycle <= ring_cycle + 1;
  end

  // SUMMARY
  final begin
    logic [63:0] all;
    all = 64'hcbf2_9ce4_8422_2325;
    for (int g = 0; g < GROUPS; g++) begin
      $display("OUTPUT HASH %s %016h", name[g], hash[g]);
      all = fold(all, 320'(hash[g]));
    end
    $display("OUTPUT HASH all %016h core cycles %0d ring cycles %0d", all, core_cycle, ring_cycle);
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule

bind vet_engine vet_output_hash u_output_hash (.*);
