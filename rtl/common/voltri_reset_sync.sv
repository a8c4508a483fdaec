// Reset synchronizer with synchronous assertion and release. The domain
// sees quiesce_n fall one cycle before rst_n_out, so it can park the signals
// that leave it before its flip-flops are cleared. In test_mode the raw
// reset passes straight through for scan.
module voltri_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic arst_n,
  output logic quiesce_n,
  output logic rst_n_out
);

  logic synced_n;
  logic delayed_n;

  // Assertion is synchronized too, so a reset of one domain never clears
  // a flip-flop of it at an arbitrary time against the domain that runs on.
  voltri_sync u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (arst_n),
    .data_out (synced_n)
  );

  always_ff @(posedge clk) begin
    quiesce_n <= synced_n;
    delayed_n <= quiesce_n;
  end

  assign rst_n_out = test_mode ? arst_n : delayed_n;

endmodule
