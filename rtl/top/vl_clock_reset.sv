// Core and AXI4-Lite resets, and the divided AXI4-Lite clock
module vl_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_axil_n,
  input  logic test_mode,
  input  logic cfg_idle,
  output logic core_rst_n,
  output logic core_quiesce_n,
  output logic core_down,
  output logic axil_rst_n,
  output logic axil_quiesce_n,
  output logic axil_running,
  output logic axil_clk,
  output logic aclk_phase
);

  logic core_sync_quiesce_n;
  logic axil_sync_quiesce_n;
  logic axil_sync_rst_n;
  logic axil_release;

  // core domain
  voltri_reset_sync u_core_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .arst_n    (rst_n),
    .quiesce_n (core_sync_quiesce_n),
    .rst_n_out (core_rst_n)
  );

  assign core_quiesce_n = test_mode ? rst_n : core_sync_quiesce_n;

  // The AXI4-Lite side samples core_down only at axil_clk edges. It is set
  // while the core is parked or cleared, and held until the next axil_clk
  // edge, so even a one-cycle core reset is seen there.
  always_ff @(posedge clk or negedge core_quiesce_n) begin
    if (!core_quiesce_n) begin
      core_down <= 1'b1;
    end else if (aclk_phase) begin
      core_down <= 1'b0;
    end
  end

  // AXI4-Lite domain
  voltri_reset_sync u_axil_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .arst_n    (rst_axil_n),
    .quiesce_n (axil_sync_quiesce_n),
    .rst_n_out (axil_sync_rst_n)
  );

  // Release the AXI4-Lite reset only with the configuration bus idle, so a
  // request that reached the core before the reset leaves no response behind.
  always_ff @(posedge clk or negedge axil_sync_rst_n) begin
    if (!axil_sync_rst_n) begin
      axil_release <= 1'b0;
      axil_running <= 1'b0;
    end else if (cfg_idle) begin
      axil_release <= 1'b1;
      axil_running <= 1'b1;
    end
  end

  assign axil_rst_n = test_mode ? rst_axil_n : axil_release;
  assign axil_quiesce_n = test_mode ? rst_axil_n : axil_sync_quiesce_n;

  // axil_clk divider
  always_ff @(posedge clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      aclk_phase <= 1'b0;
    end else begin
      aclk_phase <= ~aclk_phase;
    end
  end

  // The gate latches its enable while clk is low, so axil_clk rises at the
  // clk edge that ends a cycle with aclk_phase high.
  voltri_clock_gate u_axil_gate (
    .clk       (clk),
    .enable    (aclk_phase),
    .test_mode (test_mode),
    .gated_clk (axil_clk)
  );

endmodule
