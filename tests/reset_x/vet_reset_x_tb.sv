// Four-state check that no control output of vet_engine is unknown after reset.
module vet_reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.851;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 4.0 * RING_PERIOD_NS + 3.0 * CORE_PERIOD_NS;
  localparam real RING_RESET_NS = 3.0 * RING_PERIOD_NS;
  localparam int  SWEEP_LIMIT = 320;        // clk_core cycles from release to req_ready
  localparam int  CHECK_AFTER_SWEEP = 400;  // long enough for every region to fall asleep
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  real  ring_phase_ns;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0 * 1ns) clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0 * 1ns) clk_core = 1'b0;
    end
  end

  // The ring clock is asynchronous to clk_core, so its phase is drawn from the seed
  initial begin
    ring_phase_ns = real'($urandom_range(9999)) / 1000.0;
    #(ring_phase_ns * 1ns);
    forever begin
      #(RING_PERIOD_NS / 2.0 * 1ns) clk_ring = ~clk_ring;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0 * 1ns) clk_scan = ~clk_scan;
    end
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_write = 1'b0;
  logic [47:0]  req_addr = '0;
  logic [9:0]   req_tag = '0;
  logic [63:0]  req_check = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [9:0]   rsp_tag;
  logic [63:0]  rsp_check;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_write;
  logic [3:0][37:0]  cmd_addr;
  logic [3:0][6:0]   cmd_id;
  logic [3:0]        cmd_credit = '0;
  logic [3:0]        wr_valid;
  logic [3:0][255:0] wr_data;
  logic [3:0]        wr_credit = '0;
  logic [3:0]        rd_valid = '0;
  logic [3:0][6:0]   rd_id = '0;
  logic [3:0][255:0] rd_data = '0;
  logic [3:0]        rd_credit;

  vet_engine dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_check      (req_check),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_tag        (rsp_tag),
    .rsp_check      (rsp_check),
    .ch0_cmd_valid  (cmd_valid[0]),
    .ch0_cmd_write  (cmd_write[0]),
    .ch0_cmd_addr   (cmd_addr[0]),
    .ch0_cmd_id     (cmd_id[0]),
    .ch0_cmd_credit (cmd_credit[0]),
    .ch0_wr_valid   (wr_valid[0]),
    .ch0_wr_data    (wr_data[0]),
    .ch0_wr_credit  (wr_credit[0]),
    .ch0_rd_valid   (rd_valid[0]),
    .ch0_rd_id      (rd_id[0]),
    .ch0_rd_data    (rd_data[0]),
    .ch0_rd_credit  (rd_credit[0]),
    .ch1_cmd_valid  (cmd_valid[1]),
    .ch1_cmd_write  (cmd_write[1]),
    .ch1_cmd_addr   (cmd_addr[1]),
    .ch1_cmd_id     (cmd_id[1]),
    .ch1_cmd_credit (cmd_credit[1]),
    .ch1_wr_valid   (wr_valid[1]),
    .ch1_wr_data    (wr_data[1]),
    .ch1_wr_credit  (wr_credit[1]),
    .ch1_rd_valid   (rd_valid[1]),
    .ch1_rd_id      (rd_id[1]),
    .ch1_rd_data    (rd_data[1]),
    .ch1_rd_credit  (rd_credit[1]),
    .ch2_cmd_valid  (cmd_valid[2]),
    .ch2_cmd_write  (cmd_write[2]),
    .ch2_cmd_addr   (cmd_addr[2]),
    .ch2_cmd_id     (cmd_id[2]),
    .ch2_cmd_credit (cmd_credit[2]),
    .ch2_wr_valid   (wr_valid[2]),
    .ch2_wr_data    (wr_data[2]),
    .ch2_wr_credit  (wr_credit[2]),
    .ch2_rd_valid   (rd_valid[2]),
    .ch2_rd_id      (rd_id[2]),
    .ch2_rd_data    (rd_data[2]),
    .ch2_rd_credit  (rd_credit[2]),
    .ch3_cmd_valid  (cmd_valid[3]),
    .ch3_cmd_write  (cmd_write[3]),
    .ch3_cmd_addr   (cmd_addr[3]),
    .ch3_cmd_id     (cmd_id[3]),
    .ch3_cmd_credit (cmd_credit[3]),
    .ch3_wr_valid   (wr_valid[3]),
    .ch3_wr_data    (wr_data[3]),
    .ch3_wr_credit  (wr_credit[3]),
    .ch3_rd_valid   (rd_valid[3]),
    .ch3_rd_id      (rd_id[3]),
    .ch3_rd_data    (rd_data[3]),
    .ch3_rd_credit  (rd_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // INPUT DRIVERS
  // +inputs=random changes every data, id, tag and ready input each cycle.
  // +inputs=unknown drives them to X instead. Valids and credits stay low in
  // every mode, because a transfer or a credit would need a protocol model.
  string input_mode = "zero";

  initial begin
    void'($value$plusargs("inputs=%s", input_mode));
    if (input_mode != "zero" && input_mode != "random" && input_mode != "unknown") begin
      $fatal(1, "unknown +inputs=%s (zero, random or unknown)", input_mode);
    end
  end

  always @(negedge clk_core) begin
    if (input_mode == "random") begin
      req_write <= 1'($urandom);
      req_addr <= 48'({$urandom, $urandom});
      req_tag <= 10'($urandom);
      req_check <= {$urandom, $urandom};
      rsp_ready <= 1'($urandom);
      scan_in <= 16'($urandom);
      for (int p = 0; p < 4; p++) begin
        rd_id[p] <= 7'($urandom);
        for (int w = 0; w < 8; w++) begin
          rd_data[p][w * 32 +: 32] <= $urandom;
        end
      end
    end else if (input_mode == "unknown") begin
      req_write <= 1'bx;
      req_addr <= 'x;
      req_tag <= 'x;
      req_check <= 'x;
      rsp_ready <= 1'bx;
      scan_in <= 'x;
      rd_id <= 'x;
      rd_data <= 'x;
    end
  end

  always @(negedge clk_ring) begin
    if (input_mode == "random") begin
      ring_in_data <= 8'($urandom);
    end else if (input_mode == "unknown") begin
      ring_in_data <= 'x;
    end
  end

  // RESET SEQUENCE
  // Both pins start low with every flop unknown. Checking starts when the
  // later of the two pins is released.
  logic checking = 1'b0;
  int   cycle = 0;
  int   unknown_count = 0;
  int   sweep_cycles = -1;

  initial begin
    fork
      #(RING_RESET_NS * 1ns) ring_rst_n = 1'b1;
      #(CORE_RESET_NS * 1ns) core_rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("reset released at %0.3f ns, inputs %s, ring phase %0.3f ns", $realtime, input_mode, ring_phase_ns);

    while (!(req_ready === 1'b1) && cycle < SWEEP_LIMIT) begin
      @(posedge clk_core);
    end
    if (req_ready === 1'b1) begin
      sweep_cycles = cycle;
      $display("req_ready high %0d cycles after release", sweep_cycles);
    end else begin
      $error("req_ready not high within %0d cycles of release", SWEEP_LIMIT);
    end

    repeat (CHECK_AFTER_SWEEP) @(posedge clk_core);
    @(negedge clk_core);

    if (unknown_count == 0 && sweep_cycles >= 0) begin
      $display("RESET X PASS: %0d cycles checked, no control output unknown", cycle);
    end else begin
      $display("RESET X FAIL: %0d unknown samples in %0d cycles, sweep %s", unknown_count, cycle,
               sweep_cycles >= 0 ? "ended" : "did not end");
    end
    $finish;
  end

  always @(posedge clk_core) begin
    if (checking) begin
      cycle <= cycle + 1;
    end
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of every clk_core cycle, which also sees every
  // clk_ring cycle of ring_out_valid several times.
  task automatic check_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("%s = %0b in cycle %0d after release", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_known("req_ready", 16'(req_ready));
      check_known("rsp_valid", 16'(rsp_valid));
      for (int p = 0; p < 4; p++) begin
        check_known($sformatf("ch%0d_cmd_valid", p), 16'(cmd_valid[p]));
        check_known($sformatf("ch%0d_wr_valid", p), 16'(wr_valid[p]));
        check_known($sformatf("ch%0d_rd_credit", p), 16'(rd_credit[p]));
      end
      check_known("ring_out_valid", 16'(ring_out_valid));
      check_known("scan_out", scan_out);
    end
  end

  // WATCHDOG
  initial begin
    #(CORE_RESET_NS * 1ns + (SWEEP_LIMIT + CHECK_AFTER_SWEEP + 100) * CORE_PERIOD_NS * 1ns);
    $fatal(1, "RESET X FAIL: time limit reached");
  end

endmodule
