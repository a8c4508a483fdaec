// Cell buffer: four 512x32 banks, one row of four words per address
module vg_cell_buffer
  import voltri_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [NUM_BANKS-1:0]          wr_en,
  input  logic [CELL_BITS+1:0]          wr_addr,
  input  logic [31:0]                   wr_data,

  input  logic                          rd_en,
  input  logic [CELL_BITS+1:0]          rd_addr,
  output logic [NUM_BANKS-1:0][31:0]    rd_row
);

  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_en;
    end
  end

  // The output delay of the SRAM leaves room for nothing but the capture
  // flip-flops, so they are clock gated and take the data pins directly.
  voltri_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [31:0] bank_data;

    voltri_sram_512x32 u_sram (
      .clk     (clk),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (bank_data)
    );

    always_ff @(posedge capture_clk) begin
      rd_row[b] <= bank_data;
    end
  end

endmodule
