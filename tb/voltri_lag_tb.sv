// Self-checking top-level testbench of voltri_lag
module voltri_lag_tb;
  import voltri_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Pins and design
  // ---------------------------------------------------------------------------

  // Every variable that one process writes and another reads is public,
  // because without it Verilator 5.046 drops a write that a later write of
  // the same process overwrites after a loop with waits.
  logic        clk;
  logic        rst_n /*verilator public*/;
  logic        rst_axil_n /*verilator public*/;

  logic [3:0]  rx_valid [NUM_GROUPS] /*verilator public*/;
  logic [31:0] rx_data [NUM_GROUPS] /*verilator public*/;
  logic [3:0]  rx_last [NUM_GROUPS] /*verilator public*/;
  logic [3:0]  rx_error [NUM_GROUPS] /*verilator public*/;
  wire  [3:0]  rx_ready [NUM_GROUPS];

  wire         up_valid [NUM_MEMBERS];
  wire  [31:0] up_data [NUM_MEMBERS];
  wire         up_last [NUM_MEMBERS];
  wire  [1:0]  up_bytes [NUM_MEMBERS];
  wire         up_error [NUM_MEMBERS];
  logic [NUM_MEMBERS-1:0] up_ready /*verilator public*/;
  logic [3:0]  link_up /*verilator public*/;

  logic        cr_valid /*verilator public*/;
  logic [31:0] cr_data /*verilator public*/;
  wire         cr_ready;

  logic        axil_awvalid /*verilator public*/;
  wire         axil_awready;
  logic [15:0] axil_awaddr /*verilator public*/;
  logic        axil_wvalid /*verilator public*/;
  wire         axil_wready;
  logic [31:0] axil_wdata /*verilator public*/;
  logic [3:0]  axil_wstrb /*verilator public*/;
  wire         axil_bvalid;
  logic        axil_bready /*verilator public*/;
  wire  [1:0]  axil_bresp;
  logic        axil_arvalid /*verilator public*/;
  wire         axil_arready;
  logic [15:0] axil_araddr /*verilator public*/;
  wire         axil_rvalid;
  logic        axil_rready /*verilator public*/;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         aclk_phase;

  logic        scan_en /*verilator public*/;
  logic        test_mode /*verilator public*/;
  logic [19:0] scan_in /*verilator public*/;
  wire  [19:0] scan_out;

  // Design inputs. The bench writes the plain names from class methods and a
  // module process copies them to the pins shortly after the falling edge,
  // because the simulator does not order the design's combinational logic
  // after writes made inside a class method.
  logic        pin_rst_n;
  logic        pin_rst_axil_n;
  logic [3:0]  pin_rx_valid [NUM_GROUPS];
  logic [31:0] pin_rx_data [NUM_GROUPS];
  logic [3:0]  pin_rx_last [NUM_GROUPS];
  logic [3:0]  pin_rx_error [NUM_GROUPS];
  logic [NUM_MEMBERS-1:0] pin_up_ready;
  logic [3:0]  pin_link_up;
  logic        pin_cr_valid;
  logic [31:0] pin_cr_data;
  logic        pin_axil_awvalid;
  logic [15:0] pin_axil_awaddr;
  logic        pin_axil_wvalid;
  logic [31:0] pin_axil_wdata;
  logic [3:0]  pin_axil_wstrb;
  logic        pin_axil_bready;
  logic        pin_axil_arvalid;
  logic [15:0] pin_axil_araddr;
  logic        pin_axil_rready;
  logic        pin_scan_en;
  logic        pin_test_mode;
  logic [19:0] pin_scan_in;

  voltri_lag dut (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .rst_axil_n     (pin_rst_axil_n),
    .ag0_rx_valid   (pin_rx_valid[0]),
    .ag0_rx_data    (pin_rx_data[0]),
    .ag0_rx_last    (pin_rx_last[0]),
    .ag0_rx_error   (pin_rx_error[0]),
    .ag0_rx_ready   (rx_ready[0]),
    .ag1_rx_valid   (pin_rx_valid[1]),
    .ag1_rx_data    (pin_rx_data[1]),
    .ag1_rx_last    (pin_rx_last[1]),
    .ag1_rx_error   (pin_rx_error[1]),
    .ag1_rx_ready   (rx_ready[1]),
    .ag2_rx_valid   (pin_rx_valid[2]),
    .ag2_rx_data    (pin_rx_data[2]),
    .ag2_rx_last    (pin_rx_last[2]),
    .ag2_rx_error   (pin_rx_error[2]),
    .ag2_rx_ready   (rx_ready[2]),
    .ag3_rx_valid   (pin_rx_valid[3]),
    .ag3_rx_data    (pin_rx_data[3]),
    .ag3_rx_last    (pin_rx_last[3]),
    .ag3_rx_error   (pin_rx_error[3]),
    .ag3_rx_ready   (rx_ready[3]),
    .up0_tx_valid   (up_valid[0]),
    .up0_tx_data    (up_data[0]),
    .up0_tx_last    (up_last[0]),
    .up0_tx_bytes   (up_bytes[0]),
    .up0_tx_error   (up_error[0]),
    .up0_tx_ready   (pin_up_ready[0]),
    .up1_tx_valid   (up_valid[1]),
    .up1_tx_data    (up_data[1]),
    .up1_tx_last    (up_last[1]),
    .up1_tx_bytes   (up_bytes[1]),
    .up1_tx_error   (up_error[1]),
    .up1_tx_ready   (pin_up_ready[1]),
    .up2_tx_valid   (up_valid[2]),
    .up2_tx_data    (up_data[2]),
    .up2_tx_last    (up_last[2]),
    .up2_tx_bytes   (up_bytes[2]),
    .up2_tx_error   (up_error[2]),
    .up2_tx_ready   (pin_up_ready[2]),
    .up3_tx_valid   (up_valid[3]),
    .up3_tx_data    (up_data[3]),
    .up3_tx_last    (up_last[3]),
    .up3_tx_bytes   (up_bytes[3]),
    .up3_tx_error   (up_error[3]),
    .up3_tx_ready   (pin_up_ready[3]),
    .up_link_up     (pin_link_up),
    .cr_valid       (pin_cr_valid),
    .cr_data        (pin_cr_data),
    .cr_ready       (cr_ready),
    .axil_awvalid   (pin_axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (pin_axil_awaddr),
    .axil_wvalid    (pin_axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (pin_axil_wdata),
    .axil_wstrb     (pin_axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (pin_axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (pin_axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (pin_axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (pin_axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .aclk_phase     (aclk_phase),
    .scan_en        (pin_scan_en),
    .test_mode      (pin_test_mode),
    .scan_in        (pin_scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string       test_name = "smoke";
  string       cases_file = "tb/vectors/cases.memh";
  int          seed = 1;
  int          max_failures = 20;
  real         period_ns = 8.0;
  logic [7:0]  case_bytes [0:131071];

  // pin copies
  always @(negedge clk) begin
    #(period_ns / 8.0);
    pin_rst_n = rst_n;
    pin_rst_axil_n = rst_axil_n;
    pin_rx_valid = rx_valid;
    pin_rx_data = rx_data;
    pin_rx_last = rx_last;
    pin_rx_error = rx_error;
    pin_up_ready = up_ready;
    pin_link_up = link_up;
    pin_cr_valid = cr_valid;
    pin_cr_data = cr_data;
    pin_axil_awvalid = axil_awvalid;
    pin_axil_awaddr = axil_awaddr;
    pin_axil_wvalid = axil_wvalid;
    pin_axil_wdata = axil_wdata;
    pin_axil_wstrb = axil_wstrb;
    pin_axil_bready = axil_bready;
    pin_axil_arvalid = axil_arvalid;
    pin_axil_araddr = axil_araddr;
    pin_axil_rready = axil_rready;
    pin_scan_en = scan_en;
    pin_test_mode = test_mode;
    pin_scan_in = scan_in;
  end

  // ---------------------------------------------------------------------------
  // Bench: drivers, monitors, scoreboard and tests. A class keeps Verilator
  // from inlining every task into one process.
  // ---------------------------------------------------------------------------

  class vl_bench;

  longint      cycle = 0;
  longint      cycle_limit = 60000;     // every run needs under 30,000 cycles
  int          error_count = 0;
  bit          finished = 0;

  function void fail(string message);
    error_count++;
    $display("CHECK FAILED cycle %0d: %s", cycle, message);
    if (error_count >= max_failures && !finished) begin
      finished = 1;
      $display("too many failures, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task finish_run();
    repeat (20) @(negedge clk);
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("test %s: no failures", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d failures", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Models of the design's state, as the bench expects it
  // ---------------------------------------------------------------------------

  // configuration
  logic [11:0] cfg_ecid [NUM_GROUPS][NUM_PORTS];
  logic [2:0]  cfg_port_pcp [NUM_GROUPS][NUM_PORTS];
  logic [23:0] cfg_pcp_map [NUM_GROUPS];
  logic [7:0]  cfg_cap [NUM_GROUPS][NUM_QUEUES];
  logic [3:0]  cfg_weight [NUM_GROUPS][NUM_QUEUES];

  // counters
  longint      cnt_rx [NUM_GROUPS][NUM_PORTS];
  longint      cnt_drop [NUM_GROUPS][NUM_PORTS];
  logic [5:0]  cnt_cause [NUM_GROUPS][NUM_PORTS];
  longint      cnt_cr_words, cnt_cr_bad, cnt_cr_no_match, cnt_cr_multi;
  longint      cnt_member_frames [NUM_MEMBERS];
  longint      cnt_discards;        // frames the bench saw lost at failed members
  bit          discards_allowed /*verilator public*/;
  longint      cnt_moves;           // -1 when the bench cannot tell
  longint      cnt_refusals;        // -1 when the bench cannot tell

  // credits, in cells
  int          credit [NUM_GROUPS][NUM_QUEUES];
  bit          credit_known [NUM_GROUPS][NUM_QUEUES];

  // ports and queues that a run used, so the final check reads only those
  bit          port_used [NUM_GROUPS][NUM_PORTS];
  bit          queue_used [NUM_GROUPS][NUM_QUEUES];

  // member table: member of each bucket as the bench expects it, -1 unknown
  int          table_member [NUM_BUCKETS];

  // frames
  int unsigned next_number = 32'h4C00_0001;
  vl_frame     frames [int unsigned];
  vl_frame     unnumbered [$];
  vl_flow_state flows [int];
  int unsigned last_number [NUM_GROUPS][NUM_QUEUES][NUM_MEMBERS];
  int          queued_count;
  int          part_cells [NUM_GROUPS];             // cells of frames on their way or waiting
  int          queue_cells [NUM_GROUPS][NUM_QUEUES];
  int          queue_frames [NUM_GROUPS][NUM_QUEUES];

  function void reset_models();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      cfg_pcp_map[g] = pcp_map_reset();
      for (int p = 0; p < NUM_PORTS; p++) begin
        cfg_ecid[g][p] = '0;
        cfg_port_pcp[g][p] = '0;
        cnt_rx[g][p] = 0;
        cnt_drop[g][p] = 0;
        cnt_cause[g][p] = '0;
        port_used[g][p] = 0;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_used[g][q] = 0;
        cfg_cap[g][q] = 8'(CAP_RESET);
        cfg_weight[g][q] = 4'd1;
        credit[g][q] = 0;
        credit_known[g][q] = 1'b1;
        queue_cells[g][q] = 0;
        queue_frames[g][q] = 0;
        for (int m = 0; m < NUM_MEMBERS; m++) last_number[g][q][m] = 0;
      end
      part_cells[g] = 0;
    end
    cnt_cr_words = 0;
    cnt_cr_bad = 0;
    cnt_cr_no_match = 0;
    cnt_cr_multi = 0;
    for (int m = 0; m < NUM_MEMBERS; m++) cnt_member_frames[m] = 0;
    cnt_discards = 0;
    cnt_moves = 0;
    cnt_refusals = 0;
    for (int b = 0; b < NUM_BUCKETS; b++) table_member[b] = b % NUM_MEMBERS;
    flows.delete();
    queued_count = 0;
  endfunction

  function int flow_key(int g, int q, int bucket);
    return (g << 16) | (q << 8) | bucket;
  endfunction

  // ---------------------------------------------------------------------------
  // Pins as seen at each rising edge
  // ---------------------------------------------------------------------------

  logic [3:0]  s_rx_ready [NUM_GROUPS];
  logic        s_up_valid [NUM_MEMBERS];
  logic [31:0] s_up_data [NUM_MEMBERS];
  logic        s_up_last [NUM_MEMBERS];
  logic [1:0]  s_up_bytes [NUM_MEMBERS];
  logic        s_up_error [NUM_MEMBERS];
  logic        s_cr_ready;
  logic        s_awready, s_wready, s_arready, s_bvalid, s_rvalid;
  logic [1:0]  s_bresp, s_rresp;
  logic [31:0] s_rdata;
  logic        axil_edge;           // the last rising edge was an axil_clk edge

  // reset tracking
  bit          core_reset_active;
  longint      core_reset_start;    // cycle of the last rst_n fall
  longint      core_reset_end;      // cycle of the last rst_n rise
  bit          axi_reset_active;
  longint      axi_reset_start;
  bit          judge;               // reset has acted, outputs can be judged

  // ---------------------------------------------------------------------------
  // Access port drivers
  // ---------------------------------------------------------------------------

  vl_frame     port_queue [NUM_GROUPS][NUM_PORTS][$];
  vl_frame     port_frame [NUM_GROUPS][NUM_PORTS];
  int          port_index [NUM_GROUPS][NUM_PORTS];
  int          port_idle [NUM_GROUPS][NUM_PORTS];
  bit          port_seen_idle [NUM_GROUPS][NUM_PORTS];
  longint      port_start_at [NUM_GROUPS][NUM_PORTS] /*verilator public*/;
  bit          ports_paused /*verilator public*/;

  function bit ports_busy();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (port_frame[g][p] != null || port_queue[g][p].size() > 0) return 1;
    return 0;
  endfunction

  task drive_ports();
    forever begin
    @(negedge clk);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        vl_frame f;
        int i;
        bit last;
        // valid low in the cycle just before rx_ready rises counts as seen
        if (rx_valid[g][p] === 1'b0 && rx_ready[g][p] === 1'b1 && !core_reset_active) port_seen_idle[g][p] = 1;
        if (port_frame[g][p] == null && !ports_paused && port_queue[g][p].size() > 0 &&
            port_idle[g][p] >= port_queue[g][p][0].gap && cycle + 1 >= port_start_at[g][p]) begin
          f = port_queue[g][p].pop_front();
          port_frame[g][p] = f;
          port_index[g][p] = 0;
          repredict(f);
          f.state = FS_SENDING;
          f.start_cycle = cycle + 1;
          f.clean_start = port_seen_idle[g][p] && !core_reset_active;
        end
        f = port_frame[g][p];
        if (f != null) begin
          i = port_index[g][p];
          last = (i == f.data.size() - 1);
          rx_valid[g][p] = 1'b1;
          rx_data[g][8*p +: 8] = f.data[i];
          rx_last[g][p] = last;
          rx_error[g][p] = last && f.mac_error;
        end else begin
          rx_valid[g][p] = 1'b0;
          rx_data[g][8*p +: 8] = 8'($urandom);
          rx_last[g][p] = 1'($urandom);
          rx_error[g][p] = 1'($urandom);
        end
      end
    end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Credit return driver
  // ---------------------------------------------------------------------------

  logic [31:0] credit_words [$];
  bit          credit_taken;

  task drive_credit();
    forever begin
      @(negedge clk);
      if (credit_taken) begin
        cr_valid = 1'b0;
        credit_taken = 0;
      end
      if (!cr_valid && credit_words.size() > 0) begin
        cr_valid = 1'b1;
        cr_data = credit_words.pop_front();
      end
      if (!cr_valid) cr_data = $urandom;
    end
  endtask

  function bit credit_busy();
    return cr_valid || credit_words.size() > 0;
  endfunction

  function void apply_credit(logic [31:0] word);
    int tc = int'(word[26:24]);
    int match_count = 0;
    cnt_cr_words++;
    if (tc >= NUM_TC || word[31:27] != 0) begin
      cnt_cr_bad++;
      return;
    end
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (cfg_ecid[g][p] != 0 && cfg_ecid[g][p] == word[23:12]) begin
          int q = p * NUM_TC + tc;
          int sum = credit[g][q] + int'(word[11:0]);
          match_count++;
          queue_used[g][q] = 1;
          // With frames granted but not yet seen upstream the design may
          // saturate from a lower value, so the exact credit is lost.
          if (sum > CREDIT_MAX && queue_frames[g][q] > 0) credit_known[g][q] = 0;
          credit[g][q] = (sum > CREDIT_MAX) ? CREDIT_MAX : sum;
        end
    if (match_count == 0) cnt_cr_no_match++;
    if (match_count > 1) cnt_cr_multi++;
  endfunction

  // ---------------------------------------------------------------------------
  // Uplink MAC models
  // ---------------------------------------------------------------------------

  typedef enum int {READY_ALWAYS, READY_LOW, READY_RANDOM} ready_mode_e;
  ready_mode_e up_mode [NUM_MEMBERS] /*verilator public*/;
  int          up_ready_pct [NUM_MEMBERS] /*verilator public*/;

  task drive_uplinks();
    forever begin
      @(negedge clk);
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        // the MAC keeps taking words while its link is down
        if (!link_up[m]) up_ready[m] = 1'b1;
        else case (up_mode[m])
          READY_ALWAYS: up_ready[m] = 1'b1;
          READY_LOW:    up_ready[m] = 1'b0;
          default:      up_ready[m] = ($urandom_range(0, 99) < up_ready_pct[m]);
        endcase
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Edge sampling and monitors
  // ---------------------------------------------------------------------------

  bytes_t      up_buffer [NUM_MEMBERS];
  longint      up_first_cycle [NUM_MEMBERS];
  bit          up_close_due [NUM_MEMBERS];
  bit          up_held [NUM_MEMBERS];
  logic [35:0] up_held_word [NUM_MEMBERS];
  longint      up_held_since [NUM_MEMBERS];
  longint      link_fall_cycle [NUM_MEMBERS];
  longint      up_words [NUM_MEMBERS];
  longint      up_last_word_cycle [NUM_MEMBERS];
  logic [3:0]  link_q;

  // throughput windows
  bit          meas_on [NUM_MEMBERS] /*verilator public*/;
  longint      meas_words [NUM_MEMBERS];
  longint      meas_first [NUM_MEMBERS];
  longint      meas_last [NUM_MEMBERS];
  bit          stall_meas_on /*verilator public*/;
  bit          watch_pauses /*verilator public*/;    // no member stops inside a frame while its MAC is ready
  longint      up_pauses;
  longint      stall_cycles [NUM_MEMBERS];
  longint      stall_moves [NUM_MEMBERS];

  // AXI protocol tracking
  longint      axi_aw_count, axi_w_count, axi_b_count, axi_ar_count, axi_r_count;
  bit          axi_b_wait, axi_r_wait;
  logic [1:0]  axi_b_held;
  logic [33:0] axi_r_held;

  task monitor();
    forever begin
    @(posedge clk);
    cycle++;
    for (int g = 0; g < NUM_GROUPS; g++) s_rx_ready[g] = rx_ready[g];
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      s_up_valid[m] = up_valid[m];
      s_up_data[m] = up_data[m];
      s_up_last[m] = up_last[m];
      s_up_bytes[m] = up_bytes[m];
      s_up_error[m] = up_error[m];
    end
    s_cr_ready = cr_ready;
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_arready = axil_arready;
    s_bvalid = axil_bvalid;
    s_bresp = axil_bresp;
    s_rvalid = axil_rvalid;
    s_rdata = axil_rdata;
    s_rresp = axil_rresp;
    axil_edge = (aclk_phase === 1'b1);

    if (cycle > cycle_limit && !finished) begin
      finished = 1;
      $display("CHECK FAILED cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    monitor_resets();
    monitor_ports();
    monitor_credit();
    monitor_uplinks();
    monitor_axi();
    end
  endtask

  function void monitor_resets();
    if (!judge && core_reset_active && cycle >= core_reset_start + 10) judge = 1;
    if (!judge) return;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (core_reset_active && cycle >= core_reset_start + 10 && s_rx_ready[g] !== 4'b0)
        fail($sformatf("group %0d rx_ready %b during core reset", g, s_rx_ready[g]));
      if (!core_reset_active && cycle >= core_reset_end + 12 && s_rx_ready[g] !== 4'hF)
        fail($sformatf("group %0d rx_ready %b outside a core reset", g, s_rx_ready[g]));
    end
    if (core_reset_active && cycle >= core_reset_start + 10 && s_cr_ready !== 1'b0)
      fail("cr_ready high during core reset");
    if (!core_reset_active && cycle >= core_reset_end + 12 && s_cr_ready !== 1'b1)
      fail("cr_ready low outside a core reset");
    if (axi_reset_active && cycle >= axi_reset_start + 10) begin
      if (aclk_phase !== 1'b0) fail("aclk_phase high during AXI reset");
      if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0)
        fail("AXI ready high during AXI reset");
      if (s_bvalid !== 1'b0 || s_rvalid !== 1'b0) fail("AXI response during AXI reset");
    end
  endfunction

  function void monitor_ports();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        vl_frame f = port_frame[g][p];
        if (rx_valid[g][p] && f != null) begin
          if (s_rx_ready[g][p] !== 1'b1) f.cut = 1;
          port_index[g][p]++;
          if (port_index[g][p] == f.data.size()) begin
            port_frame[g][p] = null;
            port_idle[g][p] = 0;
            frame_arrived(f);
          end
        end else begin
          port_idle[g][p]++;
          if (s_rx_ready[g][p] === 1'b1 && !core_reset_active) port_seen_idle[g][p] = 1;
        end
      end
    end
  endfunction

  function void monitor_credit();
    if (cr_valid && s_cr_ready === 1'b1) begin
      apply_credit(cr_data);
      credit_taken = 1;
    end
  endfunction

  function void monitor_uplinks();
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      logic [35:0] word = {s_up_error[m], s_up_last[m], s_up_bytes[m], s_up_data[m]};
      if (link_q[m] && !link_up[m]) link_fall_cycle[m] = cycle;
      if (!judge) continue;
      if (core_reset_active) begin
        up_held[m] = 0;
        if (cycle >= core_reset_start + 10 && s_up_valid[m] !== 1'b0)
          fail($sformatf("member %0d valid during core reset", m));
        continue;
      end

      if (up_held[m] && (s_up_valid[m] !== 1'b1 || word !== up_held_word[m]))
        fail($sformatf("member %0d dropped or changed a word before it moved (%h, now %b %h)",
                       m, up_held_word[m], s_up_valid[m], word));
      if (s_up_valid[m] === 1'b1 && !up_ready[m]) begin
        if (!up_held[m]) up_held_since[m] = cycle;
        up_held[m] = 1;
        up_held_word[m] = word;
      end else begin
        up_held[m] = 0;
      end

      if (watch_pauses && up_ready[m] && s_up_valid[m] === 1'b0 && up_buffer[m].size() > 0) begin
        up_pauses++;
        fail($sformatf("member %0d valid low after %0d bytes of a frame while its MAC is ready, expected a word",
                       m, up_buffer[m].size()));
      end

      if (stall_meas_on && up_ready[m] && member_backlogged(m)) begin
        stall_cycles[m]++;
        if (s_up_valid[m] === 1'b1) stall_moves[m]++;
      end

      if (s_up_valid[m] === 1'b1) begin
        if (!s_up_last[m] && s_up_bytes[m] !== 2'd3)
          fail($sformatf("member %0d bytes %0d on a word that is not last", m, s_up_bytes[m]));
        if (!s_up_last[m] && s_up_error[m] !== 1'b0)
          fail($sformatf("member %0d error on a word that is not last", m));
        if (s_up_last[m] === 1'b1)
          for (int k = int'(s_up_bytes[m]) + 1; k < 4; k++)
            if (s_up_data[m][8*k +: 8] !== 8'h00)
              fail($sformatf("member %0d last word %h has unused byte %0d set", m, s_up_data[m], k));
        if (up_ready[m]) word_moved(m);
      end else if (s_up_valid[m] !== 1'b0) begin
        fail($sformatf("member %0d valid is %b", m, s_up_valid[m]));
      end
    end
    link_q = link_up;
  endfunction

  function void word_moved(int m);
    bit close = s_up_last[m] && s_up_error[m];
    up_words[m]++;
    up_last_word_cycle[m] = cycle;
    if (meas_on[m]) begin
      if (meas_words[m] == 0) meas_first[m] = cycle;
      meas_words[m]++;
      meas_last[m] = cycle;
    end

    if (up_close_due[m]) begin
      up_close_due[m] = 0;
      if (!close || s_up_data[m] !== 32'h0 || s_up_bytes[m] !== 2'd3)
        fail($sformatf("member %0d: first word after core reset is %h (last %b error %b bytes %0d), not the closing word",
                       m, s_up_data[m], s_up_last[m], s_up_error[m], s_up_bytes[m]));
      return;
    end

    if (close) begin
      if (s_up_data[m] !== 32'h0 || s_up_bytes[m] !== 2'd3)
        fail($sformatf("member %0d closing word with data %h bytes %0d", m, s_up_data[m], s_up_bytes[m]));
      if (up_buffer[m].size() == 0)
        fail($sformatf("member %0d sent a closing word outside a frame", m));
      else
        frame_closed(m);
      up_buffer[m].delete();
      return;
    end

    if (up_buffer[m].size() == 0) begin
      up_first_cycle[m] = cycle;
      if (cycle < core_reset_end + SWEEP_CYCLES)
        fail($sformatf("member %0d started a frame during the table sweep", m));
      if (!link_up[m] && !(up_held_since[m] <= link_fall_cycle[m] && up_held_since[m] > 0 &&
                           cycle - up_held_since[m] < 100000))
        fail($sformatf("member %0d started a frame while its link is down", m));
    end
    for (int k = 0; k <= (s_up_last[m] ? int'(s_up_bytes[m]) : 3); k++)
      up_buffer[m].push_back(s_up_data[m][8*k +: 8]);
    if (s_up_last[m]) begin
      frame_delivered(m);
      up_buffer[m].delete();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function void frame_arrived(vl_frame f);
    int g = f.group;
    int p = f.port;
    f.arrive_cycle = cycle;
    if (f.cut || !f.clean_start) begin
      f.state = FS_LOST;
      release_cells(f);
      return;
    end
    if (f.cause == KEPT) begin
      cnt_rx[g][p]++;
      queue_used[g][f.queue] = 1;
      f.state = FS_QUEUED;
      queued_count++;
      queue_frames[g][f.queue]++;
      if (!flows.exists(flow_key(g, f.queue, f.bucket))) flows[flow_key(g, f.queue, f.bucket)] = new();
      flows[flow_key(g, f.queue, f.bucket)].pending.push_back(f);
      if (f.member >= 0) member_backlog[f.member].push_back(f);
    end else begin
      cnt_drop[g][p]++;
      cnt_cause[g][p][f.cause] = 1'b1;
      f.state = FS_DROPPED;
      release_cells(f);
    end
  endfunction

  // cells that the bench counts against a partition from the offer of a
  // frame until it is dropped or has left
  function void hold_cells(vl_frame f);
    int cells = (f.cells > 25) ? 25 : f.cells;
    if (f.holds) return;
    f.holds = 1;
    part_cells[f.group] += cells;
    if (f.cause == KEPT) queue_cells[f.group][f.queue] += cells;
  endfunction

  function void release_cells(vl_frame f);
    int cells = (f.cells > 25) ? 25 : f.cells;
    if (!f.holds) return;
    f.holds = 0;
    part_cells[f.group] -= cells;
    if (f.cause == KEPT) queue_cells[f.group][f.queue] -= cells;
  endfunction

  function void set_member(vl_frame f);
    if (f.member_override != -2) f.member = f.member_override;
    else if (f.cause == KEPT) f.member = table_member[f.bucket];
    else f.member = -1;
  endfunction

  // The port reads its configuration at the first byte, so the prediction is
  // made again there.
  function void repredict(vl_frame f);
    if (f.fixed) return;
    release_cells(f);
    f.predict(cfg_ecid[f.group][f.port], cfg_port_pcp[f.group][f.port], cfg_pcp_map[f.group],
              f.dynamic_cause);
    set_member(f);
    hold_cells(f);
  endfunction

  function void leave_queue(vl_frame f);
    queued_count--;
    queue_frames[f.group][f.queue]--;
    release_cells(f);
    if (f.member >= 0)
      foreach (member_backlog[f.member][i])
        if (member_backlog[f.member][i] == f) begin
          member_backlog[f.member].delete(i);
          break;
        end
  endfunction

  function vl_frame find_frame(bytes_t data);
    int unsigned number;
    if (data.size() >= 4) begin
      number = {data[data.size()-4], data[data.size()-3], data[data.size()-2], data[data.size()-1]};
      if (frames.exists(number)) return frames[number];
    end
    foreach (unnumbered[i])
      if (unnumbered[i].state == FS_QUEUED && unnumbered[i].upstream == data) return unnumbered[i];
    return null;
  endfunction

  function string bytes_text(bytes_t data, int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < data.size(); i++) text = {text, $sformatf("%02h", data[i])};
    return text;
  endfunction

  function void frame_delivered(int m);
    bytes_t data = up_buffer[m];
    vl_frame f = find_frame(data);
    vl_flow_state flow;
    int key, position;

    if (f == null) begin
      fail($sformatf("member %0d sent an unknown frame of %0d bytes: %s...", m, data.size(),
                     bytes_text(data, 0, 24)));
      return;
    end
    if (f.state != FS_QUEUED) begin
      fail($sformatf("member %0d sent %s, which is %s", m, f.name(), f.state.name()));
      return;
    end
    if (data.size() != f.upstream.size()) begin
      fail($sformatf("member %0d sent %s with %0d bytes, expected %0d", m, f.name(), data.size(),
                     f.upstream.size()));
    end else begin
      foreach (data[i])
        if (data[i] !== f.upstream[i]) begin
          fail($sformatf("member %0d sent %s with byte %0d = %02h, expected %02h (%s / %s)", m,
                         f.name(), i, data[i], f.upstream[i], bytes_text(data, i < 8 ? 0 : i - 8, 16),
                         bytes_text(f.upstream, i < 8 ? 0 : i - 8, 16)));
          break;
        end
    end
    if (f.member >= 0 && f.member != m)
      fail($sformatf("%s left on member %0d, expected member %0d", f.name(), m, f.member));

    // grant order of a queue on one member
    if (f.numbered) begin
      if (last_number[f.group][f.queue][m] >= f.number)
        fail($sformatf("%s left on member %0d after frame %0d of its queue", f.name(), m,
                       last_number[f.group][f.queue][m]));
      last_number[f.group][f.queue][m] = f.number;
    end

    // per-flow order: older frames of the flow can no longer leave
    key = flow_key(f.group, f.queue, f.bucket);
    flow = flows[key];
    position = -1;
    foreach (flow.pending[i])
      if (flow.pending[i] == f) begin
        position = i;
        break;
      end
    for (int i = 0; i < position; i++) begin
      vl_frame older = flow.pending[0];
      if (!discards_allowed)
        fail($sformatf("%s left before the older %s of its flow", f.name(), older.name()));
      older.state = FS_DISCARDED;
      cnt_discards++;
      leave_queue(older);
      flow.pending.pop_front();
    end
    void'(flow.pending.pop_front());
    if (flow.last_delivered != null && flow.last_delivered.done_cycle >= up_first_cycle[m])
      fail($sformatf("%s started on member %0d before %s of its flow had left member %0d", f.name(), m,
                     flow.last_delivered.name(), flow.last_delivered.sent_member));
    flow.last_delivered = f;

    f.state = FS_DELIVERED;
    f.first_cycle = up_first_cycle[m];
    f.done_cycle = cycle;
    f.sent_member = m;
    cnt_member_frames[m]++;
    leave_queue(f);
    if (credit_known[f.group][f.queue]) begin
      credit[f.group][f.queue] -= f.cells;
      if (credit[f.group][f.queue] < 0) begin
        fail($sformatf("%s left without enough credit in its queue", f.name()));
        credit_known[f.group][f.queue] = 0;
      end
    end
  endfunction

  // A partly sent frame closed by an error word. Its bytes must begin a
  // waiting frame, and the member's link must have fallen while it was sent.
  function void frame_closed(int m);
    bytes_t data = up_buffer[m];
    vl_frame match = null;
    int count = 0;
    if (link_fall_cycle[m] < up_first_cycle[m] - 1 || link_fall_cycle[m] == 0)
      fail($sformatf("member %0d closed a frame with an error word while its link was up", m));
    foreach (frames[n]) begin
      vl_frame f = frames[n];
      bit same = (f.state == FS_QUEUED && f.upstream.size() > data.size());
      if (same)
        foreach (data[i])
          if (data[i] !== f.upstream[i]) begin
            same = 0;
            break;
          end
      if (same) begin
        count++;
        if (match == null) match = f;
      end
    end
    if (match == null) begin
      fail($sformatf("member %0d closed a partial frame that match_count no waiting frame: %s...", m,
                     bytes_text(data, 0, 24)));
      return;
    end
    if (!discards_allowed) fail($sformatf("member %0d discarded %s", m, match.name()));
    if (count == 1) begin
      vl_flow_state flow = flows[flow_key(match.group, match.queue, match.bucket)];
      foreach (flow.pending[i])
        if (flow.pending[i] == match) begin
          flow.pending.delete(i);
          break;
        end
      match.state = FS_DISCARDED;
      cnt_discards++;
      leave_queue(match);
    end
  endfunction

  // frames that a member should be sending, for the stall measurement
  vl_frame     member_backlog [NUM_MEMBERS][$];

  function bit member_backlogged(int m);
    foreach (member_backlog[m][i])
      if (member_backlog[m][i].arrive_cycle + 64 <= cycle) return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite protocol monitor
  // ---------------------------------------------------------------------------

  function void monitor_axi();
    if (!judge || !axil_edge || axi_reset_active) return;
    if (axi_b_wait && (s_bvalid !== 1'b1 || s_bresp !== axi_b_held))
      fail("AXI write response dropped or changed before bready");
    if (axi_r_wait && (s_rvalid !== 1'b1 || {s_rresp, s_rdata} !== axi_r_held))
      fail("AXI read response dropped or changed before rready");
    if (s_bvalid === 1'b1) begin
      if (axi_b_count >= axi_aw_count || axi_b_count >= axi_w_count)
        fail("AXI write response without a write");
      if (s_bresp !== OKAY && s_bresp !== SLVERR) fail($sformatf("AXI bresp %0d", s_bresp));
    end
    if (s_rvalid === 1'b1) begin
      if (axi_r_count >= axi_ar_count) fail("AXI read response without a read");
      if (s_rresp !== OKAY && s_rresp !== SLVERR) fail($sformatf("AXI rresp %0d", s_rresp));
      if (s_rresp === SLVERR && s_rdata !== 32'h0) fail($sformatf("AXI read with SLVERR returned %h", s_rdata));
    end
    if (axil_awvalid && s_awready === 1'b1) axi_aw_count++;
    if (axil_wvalid && s_wready === 1'b1) axi_w_count++;
    if (axil_arvalid && s_arready === 1'b1) axi_ar_count++;
    axi_b_wait = (s_bvalid === 1'b1) && !axil_bready;
    axi_b_held = s_bresp;
    if (s_bvalid === 1'b1 && axil_bready) axi_b_count++;
    axi_r_wait = (s_rvalid === 1'b1) && !axil_rready;
    axi_r_held = {s_rresp, s_rdata};
    if (s_rvalid === 1'b1 && axil_rready) axi_r_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on clk, moving only after axil_clk edges
  // ---------------------------------------------------------------------------

  bit          axi_lock /*verilator public*/;
  bit          axi_handshake_seen /*verilator public*/;   // address (and data) of the current access taken

  task axi_acquire();
    while (axi_lock) @(negedge clk);
    axi_lock = 1;
  endtask

  // wait for the falling edge that follows an axil_clk edge
  task axi_edge(output bit aborted);
    do @(negedge clk); while (!axil_edge && rst_axil_n);
    aborted = !rst_axil_n;
  endtask

  function void axi_idle_outputs();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_awaddr = 16'($urandom);
    axil_araddr = 16'($urandom);
    axil_wdata = $urandom;
    axil_wstrb = 4'($urandom);
  endfunction

  // One write, one read, or both presented on the same edge. done is 0 when an
  // AXI reset ended the access.
  task axi_access(input bit do_write, input int waddr, input logic [31:0] wdata,
                            input logic [3:0] wstrb, input bit do_read, input int raddr,
                            output logic [1:0] bresp, output logic [1:0] rresp,
                            output logic [31:0] rdata, output bit done, input bit at_once = 0);
    bit aborted = 0;
    bit aw_done = !do_write, w_done = !do_write, b_done = !do_write;
    bit ar_done = !do_read, r_done = !do_read;
    int aw_delay = 0, w_delay = 0;
    longint start;
    axi_acquire();
    start = cycle;
    axi_handshake_seen = 0;
    bresp = 2'bx;
    rresp = 2'bx;
    rdata = 'x;
    if (do_write && !do_read && !at_once) begin
      case ($urandom_range(0, 11))
        0: aw_delay = int'($urandom_range(1, 3));
        1: w_delay = int'($urandom_range(1, 3));
        default: ;
      endcase
    end
    if (!at_once) axi_edge(aborted);
    while (!aborted && !(b_done && r_done)) begin
      // outputs for the next edge
      if (!aw_done) axil_awvalid = (aw_delay == 0);
      if (!w_done) axil_wvalid = (w_delay == 0);
      if (!ar_done) axil_arvalid = 1'b1;
      if (axil_awvalid) axil_awaddr = 16'(waddr);
      if (axil_wvalid) begin
        axil_wdata = wdata;
        axil_wstrb = wstrb;
      end
      if (axil_arvalid) axil_araddr = 16'(raddr);
      axil_bready = aw_done && w_done ? ($urandom_range(0, 7) != 0) : 1'($urandom);
      axil_rready = ar_done ? ($urandom_range(0, 7) != 0) : 1'($urandom);
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;

      axi_edge(aborted);
      if (aborted) break;
      if (axil_awvalid && s_awready === 1'b1) aw_done = 1;
      if (axil_wvalid && s_wready === 1'b1) w_done = 1;
      if (axil_arvalid && s_arready === 1'b1) ar_done = 1;
      if (aw_done && w_done && ar_done) axi_handshake_seen = 1;
      if (!b_done && axil_bready && s_bvalid === 1'b1) begin
        b_done = 1;
        bresp = s_bresp;
      end
      if (!r_done && axil_rready && s_rvalid === 1'b1) begin
        r_done = 1;
        rresp = s_rresp;
        rdata = s_rdata;
      end
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      if (ar_done) axil_arvalid = 1'b0;
      if (b_done) axil_bready = 1'b0;
      if (r_done) axil_rready = 1'b0;
      if (cycle - start > 400) begin
        fail($sformatf("AXI access (write %h, read %h) got no response", waddr, raddr));
        break;
      end
    end
    axi_idle_outputs();
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    done = !aborted && b_done && r_done;
    axi_lock = 0;
  endtask

  task axi_write(input int addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF);
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit done;
    axi_access(1, addr, data, strb, 0, 0, resp, rresp, rdata, done);
  endtask

  task axi_read(input int addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    bit done;
    axi_access(0, 0, 0, 0, 1, addr, bresp, resp, data, done);
  endtask

  // register access expecting OKAY
  task reg_write(int addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("write of %h to %h ended with response %0d", data, addr, resp));
  endtask

  task reg_read(input int addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %h ended with response %0d", addr, resp));
  endtask

  task reg_check(int addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  task reg_expect_error(int addr, bit write, logic [31:0] data = 32'hFFFF_FFFF,
                                  logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    logic [31:0] rdata;
    if (write) begin
      axi_write(addr, data, resp, strb);
      if (resp !== SLVERR)
        fail($sformatf("write to %h (strobes %h) ended with %0d, expected SLVERR", addr, strb, resp));
    end else begin
      axi_read(addr, rdata, resp);
      if (resp !== SLVERR || rdata !== 32'h0)
        fail($sformatf("read of %h ended with %0d and %h, expected SLVERR and 0", addr, resp, rdata));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers, keeping the model in step
  // ---------------------------------------------------------------------------

  task set_ecid(int g, int p, logic [11:0] ecid);
    reg_write(part_reg(g, PR_ECID + p), {20'h0, ecid});
    cfg_ecid[g][p] = ecid;
  endtask

  task set_port_pcp(int g, int p, logic [2:0] pcp);
    reg_write(part_reg(g, PR_PORT_PCP + p), {29'h0, pcp});
    cfg_port_pcp[g][p] = pcp;
  endtask

  task set_pcp_map(int g, logic [23:0] map);
    reg_write(part_reg(g, PR_PCP_MAP), {8'h0, map});
    cfg_pcp_map[g] = map;
  endtask

  task set_cap(int g, int q, logic [7:0] cap);
    reg_write(part_reg(g, PR_QUEUE_CAP + q), {24'h0, cap});
    cfg_cap[g][q] = cap;
  endtask

  task set_weight(int g, int q, logic [3:0] weight);
    reg_write(part_reg(g, PR_QUEUE_WEIGHT + q), {28'h0, weight});
    cfg_weight[g][q] = weight;
  endtask

  // a distinct E-CID on every port
  task configure_ports(logic [11:0] base);
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) set_ecid(g, p, base + 12'(g * NUM_PORTS + p));
  endtask

  function logic [31:0] credit_word(logic [11:0] ecid, int tc, int cells);
    return {5'b0, 3'(tc), ecid, 12'(cells)};
  endfunction

  function void give_credit(logic [11:0] ecid, int tc, int cells);
    credit_words.push_back(credit_word(ecid, tc, cells));
  endfunction

  function void give_queue_credit(int g, int q, int cells);
    give_credit(cfg_ecid[g][q / NUM_TC], q % NUM_TC, cells);
  endfunction

  task wait_credit_sent();
    while (credit_busy()) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Frames and flows
  // ---------------------------------------------------------------------------

  function vl_frame make_frame(int g, int p, vl_flow flow, int len, bit mac_error = 0);
    vl_frame f = new();
    f.number = next_number++;
    f.group = g;
    f.port = p;
    f.data = build_frame(flow, len, f.number);
    f.mac_error = mac_error;
    return f;
  endfunction

  // Queue a frame at its port, with the prediction made from the
  // configuration that the port will read at the frame's first byte.
  function void offer(vl_frame f, int dynamic_cause = KEPT, int gap = MIN_GAP);
    int g = f.group;
    int p = f.port;
    f.gap = gap;
    f.dynamic_cause = dynamic_cause;
    if (!f.fixed) begin
      f.predict(cfg_ecid[g][p], cfg_port_pcp[g][p], cfg_pcp_map[g], dynamic_cause);
      set_member(f);
    end
    if (f.numbered) frames[f.number] = f;
    else unnumbered.push_back(f);
    port_used[g][p] = 1;
    hold_cells(f);
    port_queue[g][p].push_back(f);
  endfunction

  function vl_frame send(int g, int p, vl_flow flow, int len, bit mac_error = 0,
                                   int dynamic_cause = KEPT, int gap = MIN_GAP);
    vl_frame f = make_frame(g, p, flow, len, mac_error);
    offer(f, dynamic_cause, gap);
    return f;
  endfunction

  function int bucket_of(vl_flow flow, logic [11:0] ecid);
    int len = flow.stable_length();
    return int'(flow_bucket(ecid, build_frame(flow, (len < MIN_FRAME) ? MIN_FRAME : len, 0)));
  endfunction

  // Change the flow's source address until its bucket match_count under mask.
  function void aim_flow(vl_flow flow, logic [11:0] ecid, int bucket, int mask = 255);
    for (int i = 0; i < 20000; i++) begin
      flow.bucket = bucket_of(flow, ecid);
      if ((flow.bucket & mask) == (bucket & mask)) return;
      flow.sa = {$urandom, $urandom};
    end
    fail("no source address reaches the bucket");
  endfunction

  function vl_flow raw_flow(int g, int p, int bucket = -1, int mask = 255);
    vl_flow flow = new();
    flow.kind = KIND_RAW;
    flow.vlan_tagged = 0;
    if (bucket >= 0) aim_flow(flow, cfg_ecid[g][p], bucket, mask);
    else flow.bucket = bucket_of(flow, cfg_ecid[g][p]);
    return flow;
  endfunction

  // vlan_tagged raw flow whose PCP selects the class under the partition's map
  function vl_flow class_flow(int g, int p, int tc, int bucket = -1, int mask = 255);
    vl_flow flow = raw_flow(g, p);
    flow.vlan_tagged = 1;
    for (int pcp = 0; pcp < 8; pcp++)
      if (map_class(cfg_pcp_map[g], pcp) == tc) flow.vlan_pcp = 3'(pcp);
    if (bucket >= 0) aim_flow(flow, cfg_ecid[g][p], bucket, mask);
    else flow.bucket = bucket_of(flow, cfg_ecid[g][p]);
    return flow;
  endfunction

  task wait_frames(vl_frame list[$], int timeout);
    longint start = cycle;
    bit busy = 1;
    while (busy) begin
      @(negedge clk);
      busy = 0;
      foreach (list[i])
        if (list[i].state == FS_WAITING || list[i].state == FS_SENDING || list[i].state == FS_QUEUED)
          busy = 1;
      if (cycle - start > timeout) begin
        foreach (list[i])
          if (list[i].state != FS_DELIVERED && list[i].state != FS_DROPPED)
            fail($sformatf("%s still %s after %0d cycles", list[i].name(), list[i].state.name(), timeout));
        return;
      end
    end
  endtask

  function void report_waiting(int limit);
    int shown = 0;
    foreach (frames[n])
      if (frames[n].state == FS_QUEUED && shown < limit) begin
        fail($sformatf("%s was never sent upstream (credit %0d)", frames[n].name(),
                       credit[frames[n].group][frames[n].queue]));
        shown++;
      end
    foreach (unnumbered[i])
      if (unnumbered[i].state == FS_QUEUED && shown < limit) begin
        fail($sformatf("%s was never sent upstream", unnumbered[i].name()));
        shown++;
      end
  endfunction

  // Wait until the ports and credits are done and nothing moves upstream. With
  // discards allowed, frames still waiting then were discarded at a member.
  task wait_idle(int timeout = 20000, int quiet_cycles = -1);
    longint start = cycle;
    int quiet = 0;
    // Frames lost at a failed member show only as silence, which must outlast
    // the 64-cycle retry of a refused queue.
    if (quiet_cycles < 0) quiet_cycles = discards_allowed ? 200 : 30;
    while (quiet < quiet_cycles) begin
      bit busy;
      @(negedge clk);
      busy = ports_busy() || credit_busy() || (!discards_allowed && queued_count > 0);
      for (int m = 0; m < NUM_MEMBERS; m++) if (s_up_valid[m] === 1'b1 || up_buffer[m].size() > 0) busy = 1;
      quiet = busy ? 0 : quiet + 1;
      if (cycle - start > timeout) begin
        fail($sformatf("traffic did not drain in %0d cycles", timeout));
        report_waiting(5);
        return;
      end
    end
    if (discards_allowed) begin
      foreach (frames[n])
        if (frames[n].state == FS_QUEUED) begin
          vl_frame f = frames[n];
          vl_flow_state flow = flows[flow_key(f.group, f.queue, f.bucket)];
          foreach (flow.pending[i])
            if (flow.pending[i] == f) begin
              flow.pending.delete(i);
              break;
            end
          f.state = FS_DISCARDED;
          cnt_discards++;
          leave_queue(f);
        end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register checks against the model
  // ---------------------------------------------------------------------------

  // Counters and buffer state against the model. Ports and queues that the
  // run never used are skipped, and runs whose every frame the scoreboard
  // follows may skip the port and queue registers, because each read costs
  // about 18 cycles.
  task check_counters(string where, bit all_queues = 0, bit per_port = 1);
    logic [31:0] value;
    longint discards = 0;
    $display("cycle %0d: checking counters (%s)", cycle, where);
    reg_check(REG_CR_WORDS, 32'(cnt_cr_words), {where, ": CR_WORDS"});
    reg_check(REG_CR_BAD, 32'(cnt_cr_bad), {where, ": CR_BAD"});
    reg_check(REG_CR_NO_MATCH, 32'(cnt_cr_no_match), {where, ": CR_NO_MATCH"});
    reg_check(REG_CR_MULTI_MATCH, 32'(cnt_cr_multi), {where, ": CR_MULTI_MATCH"});
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      reg_check(REG_MEMBER_FRAMES + 4 * m, 32'(cnt_member_frames[m]),
                $sformatf("%s: MEMBER_FRAMES[%0d]", where, m));
      reg_read(REG_MEMBER_DISCARDS + 4 * m, value);
      discards += value;
    end
    if (discards != cnt_discards)
      fail($sformatf("%s: MEMBER_DISCARDS add up to %0d, the bench saw %0d frames discarded", where,
                     discards, cnt_discards));
    if (cnt_moves >= 0) reg_check(REG_MOVES, 32'(cnt_moves), {where, ": MOVES"});
    if (cnt_refusals >= 0) reg_check(REG_REFUSALS, 32'(cnt_refusals), {where, ": REFUSALS"});
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!per_port || (!port_used[g][p] && cnt_rx[g][p] == 0 && cnt_drop[g][p] == 0)) continue;
        reg_check(part_reg(g, PR_RX_FRAMES + p), 32'(cnt_rx[g][p]), $sformatf("%s: RX_FRAMES[%0d][%0d]", where, g, p));
        reg_check(part_reg(g, PR_DROP_FRAMES + p), 32'(cnt_drop[g][p]), $sformatf("%s: DROP_FRAMES[%0d][%0d]", where, g, p));
        reg_check(part_reg(g, PR_DROP_CAUSE + p), {26'h0, cnt_cause[g][p]}, $sformatf("%s: DROP_CAUSE[%0d][%0d]", where, g, p));
      end
      reg_check(part_reg(g, PR_FREE_CELLS), NUM_CELLS, $sformatf("%s: FREE_CELLS[%0d]", where, g));
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (!all_queues && (!per_port || (!queue_used[g][q] && credit[g][q] == 0))) continue;
        if (credit_known[g][q])
          reg_check(part_reg(g, PR_CREDIT + q), 32'(credit[g][q]), $sformatf("%s: CREDIT[%0d][%0d]", where, g, q));
        if (all_queues)
          reg_check(part_reg(g, PR_QUEUE_CELLS + q), 0, $sformatf("%s: QUEUE_CELLS[%0d][%0d]", where, g, q));
      end
    end
  endtask

  // Configuration against the model: every register of the groups in the
  // mask, and one port and queue of each other group.
  task check_config(string where, logic [3:0] full_groups = 4'hF, bit others = 1);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (!full_groups[g] && !others) continue;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!full_groups[g] && p != (g + 1) % NUM_PORTS) continue;
        reg_check(part_reg(g, PR_ECID + p), {20'h0, cfg_ecid[g][p]}, $sformatf("%s: ECID[%0d][%0d]", where, g, p));
        reg_check(part_reg(g, PR_PORT_PCP + p), {29'h0, cfg_port_pcp[g][p]}, $sformatf("%s: PORT_PCP[%0d][%0d]", where, g, p));
      end
      reg_check(part_reg(g, PR_PCP_MAP), {8'h0, cfg_pcp_map[g]}, $sformatf("%s: PCP_MAP[%0d]", where, g));
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (!full_groups[g] && q != NUM_QUEUES - 1 - g % NUM_QUEUES) continue;
        reg_check(part_reg(g, PR_QUEUE_CAP + q), {24'h0, cfg_cap[g][q]}, $sformatf("%s: QUEUE_CAP[%0d][%0d]", where, g, q));
        reg_check(part_reg(g, PR_QUEUE_WEIGHT + q), {28'h0, cfg_weight[g][q]}, $sformatf("%s: QUEUE_WEIGHT[%0d][%0d]", where, g, q));
      end
    end
  endtask

  function logic [31:0] table_value(int member, bit pending, int target, int in_flight);
    return {16'h0, 11'(in_flight), 2'(target), pending, 2'(member)};
  endfunction

  task check_table_entry(int b, int member, bit pending, int target, int in_flight, string where);
    reg_check(table_reg(b), table_value(member, pending, pending ? target : 0, in_flight),
              $sformatf("%s: TABLE[%0d]", where, b));
  endtask

  // every entry back at the member the bench expects, idle
  task check_table(string where);
    for (int b = 0; b < NUM_BUCKETS; b++)
      if (table_member[b] >= 0) check_table_entry(b, table_member[b], 0, 0, 0, where);
  endtask

  task read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task wait_sweep_done();
    logic [31:0] status;
    longint start = cycle;
    do begin
      repeat (16) @(negedge clk);
      read_status(status);
      if (cycle - start > 1000) begin
        fail("STATUS still shows the table sweep 1000 cycles after the core reset");
        return;
      end
    end while (status[0]);
    if (cycle < core_reset_end + SWEEP_CYCLES)
      fail($sformatf("sweep ended %0d cycles after the core reset", cycle - core_reset_end));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task core_reset_on();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1;
    core_reset_start = cycle;
    // everything the design held is lost
    foreach (frames[n])
      if (frames[n].state == FS_QUEUED) begin
        frames[n].state = FS_LOST;
        queued_count--;
      end
    foreach (unnumbered[i])
      if (unnumbered[i].state == FS_QUEUED) begin
        unnumbered[i].state = FS_LOST;
        queued_count--;
      end
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_frame[g][p] != null) port_frame[g][p].cut = 1;
        port_seen_idle[g][p] = 0;
      end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      member_backlog[m].delete();
      up_buffer[m].delete();
      up_held[m] = 0;
    end
    foreach (frames[n]) frames[n].holds = 0;
    foreach (unnumbered[i]) unnumbered[i].holds = 0;
    reset_models();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_frame[g][p] != null) hold_cells(port_frame[g][p]);
        foreach (port_queue[g][p][i]) hold_cells(port_queue[g][p][i]);
      end
  endtask

  task core_reset_off();
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_active = 0;
    core_reset_end = cycle;
    for (int m = 0; m < NUM_MEMBERS; m++) up_close_due[m] = 1;
  endtask

  task axi_reset_on();
    @(negedge clk);
    rst_axil_n = 1'b0;
    axi_reset_active = 1;
    axi_reset_start = cycle;
    axi_idle_outputs();
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    axi_b_wait = 0;
    axi_r_wait = 0;
  endtask

  task axi_reset_off();
    @(negedge clk);
    rst_axil_n = 1'b1;
    axi_reset_active = 0;
  endtask

  task power_on();
    // Both resets start released for a few cycles, so that the flip-flops
    // behind gated clocks see the falling edge that X to 0 gives in a
    // four-state simulator.
    rst_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    rst_axil_n = 1'b0;
    core_reset_active = 1;
    axi_reset_active = 1;
    core_reset_start = cycle;
    axi_reset_start = cycle;
    judge = 0;
    reset_models();
    link_up = 4'hF;
    link_q = 4'hF;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cr_valid = 1'b0;
    cr_data = '0;
    credit_taken = 0;
    axi_idle_outputs();
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_lock = 0;
    ports_paused = 0;
    stall_meas_on = 0;
    watch_pauses = 0;
    up_pauses = 0;
    discards_allowed = 0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      rx_valid[g] = '0;
      rx_data[g] = '0;
      rx_last[g] = '0;
      rx_error[g] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_frame[g][p] = null;
        port_index[g][p] = 0;
        port_idle[g][p] = 100;
        port_seen_idle[g][p] = 0;
        port_start_at[g][p] = 0;
      end
    end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      up_ready[m] = 1'b1;
      up_mode[m] = READY_ALWAYS;
      up_ready_pct[m] = 100;
      up_close_due[m] = 0;
      up_held[m] = 0;
      up_held_since[m] = 0;
      link_fall_cycle[m] = 0;
      up_words[m] = 0;
      meas_on[m] = 0;
      meas_words[m] = 0;
      stall_cycles[m] = 0;
      stall_moves[m] = 0;
    end
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    axi_b_wait = 0;
    axi_r_wait = 0;
    repeat (20) @(negedge clk);
    rst_axil_n = 1'b1;
    axi_reset_active = 0;
    core_reset_off();
    wait_sweep_done();
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------------------

  bit          traffic_on /*verilator public*/;
  vl_flow      port_flows [NUM_GROUPS][NUM_PORTS][$];
  int          flow_turn [NUM_GROUPS][NUM_PORTS];
  int          traffic_min_len /*verilator public*/ = MIN_FRAME;
  int          traffic_max_len /*verilator public*/ = 600;
  int          traffic_long_pct /*verilator public*/ = 5;
  int          traffic_bad_pct /*verilator public*/ = 0;
  int          traffic_gap_max /*verilator public*/ = MIN_GAP;
  int          traffic_cell_limit /*verilator public*/ = 100;
  bit          traffic_credit /*verilator public*/ = 1;
  bit          traffic_balance /*verilator public*/ = 0;
  longint      traffic_frames;

  function int member_load(int m);
    int words = 0;
    foreach (member_backlog[m][i]) words += member_backlog[m][i].words;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_frame[g][p] != null && port_frame[g][p].member == m) words += port_frame[g][p].words;
        foreach (port_queue[g][p][i]) if (port_queue[g][p][i].member == m) words += port_queue[g][p][i].words;
      end
    return words;
  endfunction

  function vl_flow pick_flow(int g, int p);
    vl_flow best = null;
    int best_load = 0;
    if (!traffic_balance) begin
      flow_turn[g][p] = (flow_turn[g][p] + 1) % port_flows[g][p].size();
      return port_flows[g][p][flow_turn[g][p]];
    end
    foreach (port_flows[g][p][i]) begin
      vl_flow flow = port_flows[g][p][i];
      int load = member_load(flow.bucket % NUM_MEMBERS);
      if (best == null || load < best_load) begin
        best = flow;
        best_load = load;
      end
    end
    return best;
  endfunction

  function void traffic_step();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        vl_flow flow;
        vl_frame f;
        int len, pick;
        bit mac_error = 0;
        if (port_frame[g][p] != null || port_queue[g][p].size() > 0 || port_flows[g][p].size() == 0) continue;
        flow = pick_flow(g, p);
        pick = int'($urandom_range(0, 99));
        if (pick < traffic_bad_pct) begin
          case ($urandom_range(0, 2))
            0: len = int'($urandom_range(1, MIN_FRAME - 1));
            1: len = int'($urandom_range(MAX_FRAME + 1, 1600));
            default: begin
              len = int'($urandom_range(MIN_FRAME, 300));
              mac_error = 1;
            end
          endcase
        end else begin
          if (pick < traffic_bad_pct + traffic_long_pct) len = int'($urandom_range(1000, MAX_FRAME));
          else len = int'($urandom_range(traffic_min_len, traffic_max_len));
          if (len < flow.stable_length()) len = flow.stable_length();
        end
        f = make_frame(g, p, flow, len, mac_error);
        f.predict(cfg_ecid[g][p], cfg_port_pcp[g][p], cfg_pcp_map[g], KEPT);
        if (part_cells[g] + f.cells > traffic_cell_limit) continue;
        if (f.cause == KEPT && queue_cells[g][f.queue] + f.cells > int'(cfg_cap[g][f.queue])) continue;
        offer(f, KEPT, int'($urandom_range(MIN_GAP, traffic_gap_max)));
        if (f.cause == KEPT && traffic_credit) give_queue_credit(g, f.queue, f.cells);
        traffic_frames++;
      end
    end
  endfunction

  task generate_traffic();
    forever begin
      @(negedge clk);
      if (traffic_on) traffic_step();
    end
  endtask

  task run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // every port gets one flow for each member, aimed by the low bucket bits
  task member_flows(bit by_class = 0);
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_flows[g][p].delete();
        flow_turn[g][p] = 0;
        for (int m = 0; m < NUM_MEMBERS; m++)
          port_flows[g][p].push_back(by_class ? class_flow(g, p, (m + NUM_TC - 1) % NUM_TC, m, 3)
                                                      : raw_flow(g, p, m, 3));
      end
  endtask

  // one more frame on every flow of the given members
  task cover_flows(logic [3:0] members, int len = MIN_FRAME);
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (port_flows[g][p][i])
          if (members[port_flows[g][p][i].bucket % NUM_MEMBERS]) begin
            vl_frame f = send(g, p, port_flows[g][p][i], len);
            give_queue_credit(g, f.queue, f.cells);
          end
  endtask

  typedef int int_q_t[$];

  function int_q_t flow_buckets(int member);
    int buckets[$];
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (port_flows[g][p][i])
          if (port_flows[g][p][i].bucket % NUM_MEMBERS == member) begin
            bit seen = 0;
            foreach (buckets[k]) if (buckets[k] == port_flows[g][p][i].bucket) seen = 1;
            if (!seen) buckets.push_back(port_flows[g][p][i].bucket);
          end
    return buckets;
  endfunction

  task wait_member_state(int m, bit failed, int timeout = 4000);
    logic [31:0] status;
    longint start = cycle;
    do begin
      read_status(status);
      if (cycle - start > timeout) begin
        fail($sformatf("STATUS %h: member %0d failed bit is not %0d after %0d cycles", status, m, failed, timeout));
        return;
      end
    end while (status[12 + m] !== failed);
  endtask

  task check_status(logic [31:0] expected, string where);
    reg_check(REG_STATUS, expected, {where, ": STATUS"});
  endtask

  `include "voltri_lag_tests.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  task run();
    fork
      monitor();
      drive_ports();
      drive_credit();
      drive_uplinks();
      generate_traffic();
    join_none
    power_on();
    case (test_name)
      "smoke":      test_smoke();
      "workload":   test_workload();
      "failover":   test_failover();
      "stall":      test_stall();
      "credits":    test_credits();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "table":      test_table();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  endclass

  vl_bench bench;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_file));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    bench = new();
    bench.run();
  end

endmodule
