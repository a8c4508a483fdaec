// Four-state check: no control output of voltri_lag is unknown once the
// resets have acted, the member table reads back defined after its sweep,
// and frames from all 16 access ports leave on the uplinks fully defined
`timescale 1ns / 1ps

module voltri_lag_xcheck;
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         rst_axil_n = 1'b0;
  reg  [3:0]  rx_valid [0:3];
  reg  [31:0] rx_data [0:3];
  reg  [3:0]  rx_last [0:3];
  reg  [3:0]  rx_error = 4'b0;
  reg  [3:0]  tx_ready = 4'hF;
  reg  [3:0]  link_up = 4'hF;
  reg         cr_valid = 1'b0;
  reg  [31:0] cr_data = 32'b0;
  reg         awvalid = 1'b0;
  reg  [15:0] awaddr = 16'b0;
  reg         wvalid = 1'b0;
  reg  [31:0] wdata = 32'b0;
  reg  [3:0]  wstrb = 4'hF;
  reg         bready = 1'b1;
  reg         arvalid = 1'b0;
  reg  [15:0] araddr = 16'b0;
  reg         rready = 1'b1;

  wire [3:0]  ag_rx_ready [0:3];
  wire [3:0]  up_tx_valid;
  wire [31:0] up_tx_data [0:3];
  wire [3:0]  up_tx_last;
  wire [1:0]  up_tx_bytes [0:3];
  wire [3:0]  up_tx_error;
  wire        cr_ready;
  wire        awready;
  wire        wready;
  wire        bvalid;
  wire [1:0]  bresp;
  wire        arready;
  wire        rvalid;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        aclk_phase;
  wire [19:0] scan_out;

  voltri_lag dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_axil_n   (rst_axil_n),
    .ag0_rx_valid (rx_valid[0]),
    .ag0_rx_data  (rx_data[0]),
    .ag0_rx_last  (rx_last[0]),
    .ag0_rx_error (rx_error),
    .ag0_rx_ready (ag_rx_ready[0]),
    .ag1_rx_valid (rx_valid[1]),
    .ag1_rx_data  (rx_data[1]),
    .ag1_rx_last  (rx_last[1]),
    .ag1_rx_error (rx_error),
    .ag1_rx_ready (ag_rx_ready[1]),
    .ag2_rx_valid (rx_valid[2]),
    .ag2_rx_data  (rx_data[2]),
    .ag2_rx_last  (rx_last[2]),
    .ag2_rx_error (rx_error),
    .ag2_rx_ready (ag_rx_ready[2]),
    .ag3_rx_valid (rx_valid[3]),
    .ag3_rx_data  (rx_data[3]),
    .ag3_rx_last  (rx_last[3]),
    .ag3_rx_error (rx_error),
    .ag3_rx_ready (ag_rx_ready[3]),
    .up0_tx_valid (up_tx_valid[0]),
    .up0_tx_data  (up_tx_data[0]),
    .up0_tx_last  (up_tx_last[0]),
    .up0_tx_bytes (up_tx_bytes[0]),
    .up0_tx_error (up_tx_error[0]),
    .up0_tx_ready (tx_ready[0]),
    .up1_tx_valid (up_tx_valid[1]),
    .up1_tx_data  (up_tx_data[1]),
    .up1_tx_last  (up_tx_last[1]),
    .up1_tx_bytes (up_tx_bytes[1]),
    .up1_tx_error (up_tx_error[1]),
    .up1_tx_ready (tx_ready[1]),
    .up2_tx_valid (up_tx_valid[2]),
    .up2_tx_data  (up_tx_data[2]),
    .up2_tx_last  (up_tx_last[2]),
    .up2_tx_bytes (up_tx_bytes[2]),
    .up2_tx_error (up_tx_error[2]),
    .up2_tx_ready (tx_ready[2]),
    .up3_tx_valid (up_tx_valid[3]),
    .up3_tx_data  (up_tx_data[3]),
    .up3_tx_last  (up_tx_last[3]),
    .up3_tx_bytes (up_tx_bytes[3]),
    .up3_tx_error (up_tx_error[3]),
    .up3_tx_ready (tx_ready[3]),
    .up_link_up   (link_up),
    .cr_valid     (cr_valid),
    .cr_data      (cr_data),
    .cr_ready     (cr_ready),
    .axil_awvalid (awvalid),
    .axil_awready (awready),
    .axil_awaddr  (awaddr),
    .axil_wvalid  (wvalid),
    .axil_wready  (wready),
    .axil_wdata   (wdata),
    .axil_wstrb   (wstrb),
    .axil_bvalid  (bvalid),
    .axil_bready  (bready),
    .axil_bresp   (bresp),
    .axil_arvalid (arvalid),
    .axil_arready (arready),
    .axil_araddr  (araddr),
    .axil_rvalid  (rvalid),
    .axil_rready  (rready),
    .axil_rdata   (rdata),
    .axil_rresp   (rresp),
    .aclk_phase   (aclk_phase),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'b0),
    .scan_out     (scan_out)
  );

  always #4 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;
  integer member;
  reg     judging = 1'b0;

  // control outputs
  wire [66:0] control = {ag_rx_ready[0], ag_rx_ready[1], ag_rx_ready[2], ag_rx_ready[3],
                         up_tx_valid, up_tx_last, up_tx_error,
                         up_tx_bytes[0], up_tx_bytes[1], up_tx_bytes[2], up_tx_bytes[3],
                         cr_ready, awready, wready, bvalid, bresp, arready, rvalid, rresp,
                         aclk_phase, scan_out};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (judging && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) $display("XCHECK cycle %0d: control outputs %b", cycle, control);
    end
    if (judging && ^{up_tx_valid & up_tx_last, rvalid} === 1'bx) begin
      errors = errors + 1;
    end
    for (member = 0; member < 4; member = member + 1)
      if (judging && up_tx_valid[member] && ^up_tx_data[member] === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("XCHECK cycle %0d: member %0d data unknown", cycle, member);
      end
  end

  // Uplink words. The E-CID in tag bytes 4 and 5, word 4 of a frame, names
  // the port. Error words close frames that a reset cut and are skipped.
  integer m;
  integer word_index [0:3];
  integer frames_seen [0:15];
  reg [11:0] frame_ecid [0:3];

  initial begin
    for (m = 0; m < 4; m = m + 1) word_index[m] = 0;
    for (m = 0; m < 16; m = m + 1) frames_seen[m] = 0;
  end

  always @(posedge clk) begin : uplink_words
    integer k;
    for (k = 0; k < 4; k = k + 1)
      if (judging && rst_n && up_tx_valid[k] === 1'b1 && tx_ready[k] && !(up_tx_last[k] && up_tx_error[k])) begin
        if (word_index[k] == 4) frame_ecid[k] = {up_tx_data[k][3:0], up_tx_data[k][15:8]};
        word_index[k] = word_index[k] + 1;
        if (up_tx_last[k] === 1'b1) begin
          if (frame_ecid[k][11:4] == 8'h10 && ^frame_ecid[k] !== 1'bx)
            frames_seen[frame_ecid[k][3:0]] = frames_seen[frame_ecid[k][3:0]] + 1;
          else begin
            errors = errors + 1;
            $display("XCHECK member %0d sent a frame with E-CID %h", k, frame_ecid[k]);
          end
          word_index[k] = 0;
        end
      end
  end

  // one AXI4-Lite read, with the address held until an axil_clk edge takes it
  reg [31:0] read_data;
  reg [1:0]  read_resp;

  task axi_read(input [15:0] address);
    begin
      @(negedge clk);
      araddr = address;
      arvalid = 1'b1;
      @(posedge clk);
      while (!(aclk_phase && arready)) @(posedge clk);
      @(negedge clk);
      arvalid = 1'b0;
      while (!rvalid) @(posedge clk);
      read_data = rdata;
      read_resp = rresp;
      @(posedge clk);
      while (!aclk_phase) @(posedge clk);
    end
  endtask

  // one AXI4-Lite write, address and data together
  reg [1:0]  write_resp;

  task axi_write(input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge clk);
      awaddr = address;
      wdata = data;
      awvalid = 1'b1;
      wvalid = 1'b1;
      waited = 0;
      @(posedge clk);
      while (!(aclk_phase && awready && wready) && waited < 100) begin
        waited = waited + 1;
        @(posedge clk);
      end
      @(negedge clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      while (!bvalid && waited < 100) begin
        waited = waited + 1;
        @(posedge clk);
      end
      write_resp = bvalid ? bresp : 2'bxx;
      @(posedge clk);
      while (!aclk_phase) @(posedge clk);
      if (write_resp !== 2'b00) begin
        errors = errors + 1;
        $display("XCHECK write of %h to %h ended with response %b", data, address, write_resp);
      end
    end
  endtask

  // one credit word, held until cr_ready takes it
  task give_credit(input [31:0] word);
    begin
      @(negedge clk);
      cr_data = word;
      cr_valid = 1'b1;
      @(posedge clk);
      while (cr_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      cr_valid = 1'b0;
    end
  endtask

  // Two frames on every port at once, of 60 + i and 100 + i bytes for port
  // i = 4g + p, so that every last-word length shows. Bytes are taken from
  // the falling edge, and 20 idle cycles separate the frames.
  integer g, p, n, frame, len;

  task send_frames;
    begin
      for (frame = 0; frame < 2; frame = frame + 1) begin
        for (n = 0; n < 116; n = n + 1) begin
          @(negedge clk);
          for (g = 0; g < 4; g = g + 1)
            for (p = 0; p < 4; p = p + 1) begin
              len = (frame == 0 ? 60 : 100) + 4 * g + p;
              rx_valid[g][p] = (n < len);
              rx_last[g][p] = (n == len - 1);
              rx_data[g][8*p +: 8] = (n < 12) ? 8'(16 * g + 4 * p + n) : (n < 14) ? ((n == 12) ? 8'h88 : 8'hB5)
                                     : 8'(n ^ (16 * g + p));
            end
        end
        @(negedge clk);
        for (g = 0; g < 4; g = g + 1) begin
          rx_valid[g] = 4'b0;
          rx_last[g] = 4'b0;
        end
        repeat (20) @(negedge clk);
      end
    end
  endtask

  integer bucket;

  initial begin
    for (g = 0; g < 4; g = g + 1) begin
      rx_valid[g] = 4'b0;
      rx_data[g] = 32'b0;
      rx_last[g] = 4'b0;
    end

    // the resets are asserted in step with clk, so outputs are judged from
    // the tenth cycle of the reset on
    repeat (10) @(negedge clk);
    judging = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    rst_axil_n = 1'b1;

    // sweep of the 256 table entries, then their read-back
    repeat (400) @(negedge clk);
    for (bucket = 0; bucket < 8; bucket = bucket + 1) begin
      axi_read(16'h0400 + 4 * bucket);
      if (^read_data === 1'bx || read_resp !== 2'b00 || read_data[1:0] !== bucket[1:0]) begin
        errors = errors + 1;
        $display("XCHECK TABLE[%0d] reads %h with response %b", bucket, read_data, read_resp);
      end
    end
    axi_read(16'h0004);
    if (^read_data === 1'bx || read_resp !== 2'b00) begin
      errors = errors + 1;
      $display("XCHECK STATUS reads %h with response %b", read_data, read_resp);
    end

    // E-CID 0x10i on port i = 4g + p, and credit for its two frames
    for (g = 0; g < 4; g = g + 1)
      for (p = 0; p < 4; p = p + 1)
        axi_write(16'h1000 + 16'h0400 * g + 4 * p, 32'h100 + 4 * g + p);
    for (n = 0; n < 16; n = n + 1) give_credit({5'b0, 3'd0, 12'h100 + n[11:0], 12'd8});
    repeat (20) @(negedge clk);

    send_frames;
    repeat (300) @(negedge clk);
    for (n = 0; n < 16; n = n + 1)
      if (frames_seen[n] != 2) begin
        errors = errors + 1;
        $display("XCHECK group %0d port %0d: %0d of its 2 frames left on the uplinks", n / 4, n % 4, frames_seen[n]);
      end

    if (errors == 0) $display("XCHECK PASS after %0d cycles", cycle);
    else $display("XCHECK FAIL: %0d unknown or wrong values", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end
endmodule
