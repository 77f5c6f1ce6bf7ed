// Shift test of every scan chain of the vet_engine netlist.
`timescale 1ns / 1ps
module vet_scan_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  MARGIN = 64;                         // bits beyond the chain length in each pattern
  localparam int  CYCLES = 3 * SCAN_LONGEST + 2 * MARGIN;
  localparam int  REPORT_LIMIT = 8;

  // CLOCK
  logic clk_scan = 1'b0;

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0 * 1ns) clk_scan = ~clk_scan;
    end
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic              req_ready;
  logic              rsp_valid;
  logic [9:0]        rsp_tag;
  logic [63:0]       rsp_check;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_write;
  logic [3:0][37:0]  cmd_addr;
  logic [3:0][6:0]   cmd_id;
  logic [3:0]        wr_valid;
  logic [3:0][255:0] wr_data;
  logic [3:0]        rd_credit;

  // Functional clocks stay low because scan_mode hands both trees to clk_scan
  vet_engine dut (
    .clk_core       (1'b0),
    .clk_ring       (1'b0),
    .clk_scan       (clk_scan),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_write      (1'b0),
    .req_addr       (48'd0),
    .req_tag        (10'd0),
    .req_check      (64'd0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b0),
    .rsp_tag        (rsp_tag),
    .rsp_check      (rsp_check),
    .ch0_cmd_valid  (cmd_valid[0]),
    .ch0_cmd_write  (cmd_write[0]),
    .ch0_cmd_addr   (cmd_addr[0]),
    .ch0_cmd_id     (cmd_id[0]),
    .ch0_cmd_credit (1'b0),
    .ch0_wr_valid   (wr_valid[0]),
    .ch0_wr_data    (wr_data[0]),
    .ch0_wr_credit  (1'b0),
    .ch0_rd_valid   (1'b0),
    .ch0_rd_id      (7'd0),
    .ch0_rd_data    (256'd0),
    .ch0_rd_credit  (rd_credit[0]),
    .ch1_cmd_valid  (cmd_valid[1]),
    .ch1_cmd_write  (cmd_write[1]),
    .ch1_cmd_addr   (cmd_addr[1]),
    .ch1_cmd_id     (cmd_id[1]),
    .ch1_cmd_credit (1'b0),
    .ch1_wr_valid   (wr_valid[1]),
    .ch1_wr_data    (wr_data[1]),
    .ch1_wr_credit  (1'b0),
    .ch1_rd_valid   (1'b0),
    .ch1_rd_id      (7'd0),
    .ch1_rd_data    (256'd0),
    .ch1_rd_credit  (rd_credit[1]),
    .ch2_cmd_valid  (cmd_valid[2]),
    .ch2_cmd_write  (cmd_write[2]),
    .ch2_cmd_addr   (cmd_addr[2]),
    .ch2_cmd_id     (cmd_id[2]),
    .ch2_cmd_credit (1'b0),
    .ch2_wr_valid   (wr_valid[2]),
    .ch2_wr_data    (wr_data[2]),
    .ch2_wr_credit  (1'b0),
    .ch2_rd_valid   (1'b0),
    .ch2_rd_id      (7'd0),
    .ch2_rd_data    (256'd0),
    .ch2_rd_credit  (rd_credit[2]),
    .ch3_cmd_valid  (cmd_valid[3]),
    .ch3_cmd_write  (cmd_write[3]),
    .ch3_cmd_addr   (cmd_addr[3]),
    .ch3_cmd_id     (cmd_id[3]),
    .ch3_cmd_credit (1'b0),
    .ch3_wr_valid   (wr_valid[3]),
    .ch3_wr_data    (wr_data[3]),
    .ch3_wr_credit  (1'b0),
    .ch3_rd_valid   (1'b0),
    .ch3_rd_id      (7'd0),
    .ch3_rd_data    (256'd0),
    .ch3_rd_credit  (rd_credit[3]),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // PATTERNS
  // Each chain gets the 0011 flush pattern and then its own pseudo-random bits, each
  // for its length plus the margin. Zeros follow, so every sent bit is seen at scan_out.
  logic [CYCLES-1:0] sent [SCAN_CHAINS];
  logic [CYCLES-1:0] seen [SCAN_CHAINS];
  int unsigned       seed = 1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  task automatic make_patterns();
    logic [31:0] state;
    int          phase;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      phase = SCAN_LENGTH[chain] + MARGIN;
      state = 32'h9e37_79b9 * (chain + 1) ^ seed;
      if (state == '0) begin
        state = 32'h1;
      end
      sent[chain] = '0;
      for (int bit_index = 0; bit_index < 2 * phase; bit_index++) begin
        if (bit_index < phase) begin
          sent[chain][bit_index] = bit_index[1];
        end else begin
          state = xorshift(state);
          sent[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  // CHECKS
  // Bit c of the stream must leave the chain at cycle c + length, so any shorter,
  // longer or crossed chain fails
  function automatic int count_errors(int chain, int source, int delay, logic invert, int limit);
    int errors = 0;
    for (int cycle = delay; cycle < CYCLES && errors < limit; cycle++) begin
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ invert)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int first_error(int chain);
    for (int cycle = SCAN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_INVERTED[chain])) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // Looks for the stream of any chain, at any delay and polarity, to name what the
  // broken chain has turned into
  task automatic diagnose(int chain);
    int found = 0;
    for (int source = 0; source < SCAN_CHAINS; source++) begin
      for (int delay = 1; delay <= CYCLES - 2 * MARGIN; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (count_errors(chain, source, delay, 1'(invert), 1) == 0 && found < REPORT_LIMIT) begin
            if (invert != 0) begin
              $display("  chain %0d carries the stream of chain %0d after %0d cycles, inverted", chain, source, delay);
            end else begin
              $display("  chain %0d carries the stream of chain %0d after %0d cycles", chain, source, delay);
            end
            found++;
          end
        end
      end
    end
    if (found == 0) begin
      $display("  chain %0d carries no stream at any delay", chain);
    end
  endtask

  // SHIFT
  int failures = 0;
  int errors;
  int first;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (SCAN_CHAINS != $bits(scan_in)) begin
      $fatal(1, "chain table has %0d chains, the netlist has %0d scan inputs", SCAN_CHAINS, $bits(scan_in));
    end
    make_patterns();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      errors = count_errors(chain, chain, SCAN_LENGTH[chain], SCAN_INVERTED[chain], CYCLES);
      if (errors == 0) begin
        $display("chain %2d length %4d %s PASS  %0d bits", chain, SCAN_LENGTH[chain],
                 SCAN_INVERTED[chain] ? "inverted    " : "not inverted", CYCLES - SCAN_LENGTH[chain]);
      end else begin
        first = first_error(chain);
        $display("chain %2d length %4d %s FAIL  %0d of %0d bits wrong, first at cycle %0d",
                 chain, SCAN_LENGTH[chain], SCAN_INVERTED[chain] ? "inverted    " : "not inverted",
                 errors, CYCLES - SCAN_LENGTH[chain], first);
        diagnose(chain);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles, seed %0d", SCAN_CHAINS, CYCLES, seed);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, SCAN_CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
