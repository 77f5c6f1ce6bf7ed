// Clock selection, reset synchronizers and regional clock gates of the engine.
module vet_clocking (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic [3:0] region_busy,     // lookup, tracker, buffer, control
  input  logic [3:0] region_wake,
  input  logic [4:0] cfg_idle_cycles,
  output logic [3:0] region_stay,     // enable terms without the reset
  output logic [3:0] region_on,
  output logic       clk_core_free,
  output logic       clk_ring_free,
  output logic       gclk_lookup,
  output logic       gclk_tracker,
  output logic       gclk_buffer,
  output logic       gclk_control,
  output logic       core_reset,
  output logic       ring_reset
);

  localparam logic [4:0] IDLE_AFTER_RESET = 5'd16;

  // CLOCK SELECTION
  vet_clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_core_free)
  );

  vet_clock_mux u_ring_mux (
    .clk_func    (clk_ring),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_ring_free)
  );

  // RESET SYNCHRONIZERS
  // The kit flops have no asynchronous reset, so the reset pins are sampled
  // like data and both edges of each reset are synchronous to its clock.
  vet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_core_free),
    .reset (1'b0),
    .d     (~core_rst_n),
    .q     (core_reset)
  );

  vet_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ring_reset_sync (
    .clk   (clk_ring_free),
    .reset (1'b0),
    .d     (~ring_rst_n),
    .q     (ring_reset)
  );

  // REGION ENABLES
  logic [3:0] region_active;
  logic [4:0] idle_count [4];

  assign region_active = region_busy | region_wake;

  for (genvar r = 0; r < 4; r++) begin : g_region
    always_ff @(posedge clk_core_free) begin
      if (core_reset) begin
        idle_count[r] <= IDLE_AFTER_RESET;
      end else if (region_active[r]) begin
        idle_count[r] <= cfg_idle_cycles;
      end else if (idle_count[r] != '0) begin
        idle_count[r] <= idle_count[r] - 5'd1;
      end
    end

    assign region_stay[r] = region_active[r] | (idle_count[r] != '0);

    // Reset is part of the enable so that every region takes its reset edges
    always_ff @(posedge clk_core_free) begin
      region_on[r] <= core_reset | region_stay[r];
    end
  end

  // REGIONAL GATES
  vet_clock_gate u_gate_lookup (
    .clk         (clk_core_free),
    .enable      (region_on[0]),
    .test_enable (scan_en),
    .gclk        (gclk_lookup)
  );

  vet_clock_gate u_gate_tracker (
    .clk         (clk_core_free),
    .enable      (region_on[1]),
    .test_enable (scan_en),
    .gclk        (gclk_tracker)
  );

  vet_clock_gate u_gate_buffer (
    .clk         (clk_core_free),
    .enable      (region_on[2]),
    .test_enable (scan_en),
    .gclk        (gclk_buffer)
  );

  vet_clock_gate u_gate_control (
    .clk         (clk_core_free),
    .enable      (region_on[3]),
    .test_enable (scan_en),
    .gclk        (gclk_control)
  );

endmodule
