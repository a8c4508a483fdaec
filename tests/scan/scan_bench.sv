// Scan shift of the gate-level netlist through every chain
`timescale 1ns/10ps

module scan_bench;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 40000;
  localparam real PERIOD = 8.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left undriven, so the shift must not depend on them.
`ifdef SCAN_TOP
  voltri_lag dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .rst_axil_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  voltri_group dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  reg [8*64-1:0] label [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int longest;
  int cycles;
  bit [31:0] lfsr [CHAINS];

  // chain list
  initial begin
    string path;
    int file;
    int index;
    int found;
    int entries;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %0s", path);
      $fatal(1);
    end
    entries = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while (!$feof(file)) begin
      int chain_length;
      int chain_invert;
      reg [8*64-1:0] chain_label;
      found = $fscanf(file, "%d %d %d %s\n", index, chain_length, chain_invert, chain_label);
      if (found != 4 || index < 0 || index >= CHAINS || chain_length < 1) begin
        $display("SCAN FAIL: unreadable line %0d in %0s", entries + 1, path);
        $fatal(1);
      end
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      label[index] = chain_label;
      if (chain_length > longest) longest = chain_length;
      entries++;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("SCAN FAIL: chain %0d missing from %0s", chain, path);
        $fatal(1);
      end
    end

    // The pattern runs one chain length and 64 bits past the longest chain, so
    // every chain sees more pattern bits than it holds flops.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // Shift. At each falling edge scan_out is sampled and the next bit is
  // applied, so the bit applied in cycle n leaves a chain of length L in
  // cycle n + L.
  initial begin
    int total_errors;
    #(PERIOD / 4);
    wait (cycles > 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("SCAN cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        from = cycle - length[chain];
        if (from >= 0 && from < cycles - longest) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== (sent[chain][from] ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // verdict
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] + unknowns[chain] == 0) begin
        $display("SCAN chain %2d  %5d flops  %0s  pass, %0d bits checked", chain,
                 length[chain], label[chain], cycles - longest);
      end else begin
        $display("SCAN chain %2d  %5d flops  %0s  FAIL, %0d wrong and %0d unknown of %0d bits, first in cycle %0d",
                 chain, length[chain], label[chain], errors[chain], unknowns[chain],
                 cycles - longest, first_error[chain]);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", total_errors, CHAINS);
    $fatal(1);
  end

endmodule
