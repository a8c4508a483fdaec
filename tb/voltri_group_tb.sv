// Self-checking testbench of the voltri_group partition
module voltri_group_tb;
  import voltri_tb_pkg::*;

  localparam int SLOT_WORDS = 8;
  localparam int BLOCK_CYCLES = 64;
  localparam int TC_TOP = NUM_TC - 1;

  // ---------------------------------------------------------------------------
  // Pins and design
  // ---------------------------------------------------------------------------

  // Every variable that one process writes and another reads is public,
  // because without it Verilator 5.046 drops a write that a later write of
  // the same process overwrites after a loop with waits.
  logic         clk;
  logic         rst_n /*verilator public*/;
  logic [3:0]   rx_valid /*verilator public*/;
  logic [31:0]  rx_data /*verilator public*/;
  logic [3:0]   rx_last /*verilator public*/;
  logic [3:0]   rx_error /*verilator public*/;
  logic         cfg_valid /*verilator public*/;
  logic         cfg_write /*verilator public*/;
  logic [7:0]   cfg_addr /*verilator public*/;
  logic [31:0]  cfg_wdata /*verilator public*/;
  logic         crd_valid /*verilator public*/;
  logic [11:0]  crd_ecid /*verilator public*/;
  logic [2:0]   crd_tc /*verilator public*/;
  logic [11:0]  crd_count /*verilator public*/;
  logic         rsp_valid /*verilator public*/;
  logic         rsp_grant /*verilator public*/;
  logic [1:0]   rsp_member /*verilator public*/;
  logic [3:0]   eg_credit /*verilator public*/;
  logic [3:0]   done_valid /*verilator public*/;
  logic [3:0]   done_discard /*verilator public*/;
  logic         scan_en /*verilator public*/;
  logic         test_mode /*verilator public*/;
  logic [3:0]   scan_in /*verilator public*/;

  wire  [3:0]   rx_ready;
  wire          cfg_ready;
  wire          cfg_rvalid;
  wire  [31:0]  cfg_rdata;
  wire          cfg_error;
  wire  [1:0]   crd_match;
  wire          req_valid;
  wire  [7:0]   req_bucket;
  wire  [4:0]   req_cells;
  wire  [8:0]   req_words;
  wire  [3:0]   eg_valid;
  wire  [127:0] eg_data;
  wire  [3:0]   eg_last;
  wire  [7:0]   eg_bytes;
  wire  [3:0]   scan_out;

  // Design inputs. The bench writes the plain names from class methods and a
  // module process copies them to the pins shortly after the falling edge,
  // because the simulator does not order the design's logic after writes
  // made inside a class method.
  logic         pin_rst_n;
  logic [3:0]   pin_rx_valid;
  logic [31:0]  pin_rx_data;
  logic [3:0]   pin_rx_last;
  logic [3:0]   pin_rx_error;
  logic         pin_cfg_valid;
  logic         pin_cfg_write;
  logic [7:0]   pin_cfg_addr;
  logic [31:0]  pin_cfg_wdata;
  logic         pin_crd_valid;
  logic [11:0]  pin_crd_ecid;
  logic [2:0]   pin_crd_tc;
  logic [11:0]  pin_crd_count;
  logic         pin_rsp_valid;
  logic         pin_rsp_grant;
  logic [1:0]   pin_rsp_member;
  logic [3:0]   pin_eg_credit;
  logic [3:0]   pin_done_valid;
  logic [3:0]   pin_done_discard;
  logic         pin_scan_en;
  logic         pin_test_mode;
  logic [3:0]   pin_scan_in;

  voltri_group dut (
    .clk          (clk),
    .rst_n        (pin_rst_n),
    .rx_valid     (pin_rx_valid),
    .rx_data      (pin_rx_data),
    .rx_last      (pin_rx_last),
    .rx_error     (pin_rx_error),
    .rx_ready     (rx_ready),
    .cfg_valid    (pin_cfg_valid),
    .cfg_write    (pin_cfg_write),
    .cfg_addr     (pin_cfg_addr),
    .cfg_wdata    (pin_cfg_wdata),
    .cfg_ready    (cfg_ready),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .cfg_error    (cfg_error),
    .crd_valid    (pin_crd_valid),
    .crd_ecid     (pin_crd_ecid),
    .crd_tc       (pin_crd_tc),
    .crd_count    (pin_crd_count),
    .crd_match    (crd_match),
    .req_valid    (req_valid),
    .req_bucket   (req_bucket),
    .req_cells    (req_cells),
    .req_words    (req_words),
    .rsp_valid    (pin_rsp_valid),
    .rsp_grant    (pin_rsp_grant),
    .rsp_member   (pin_rsp_member),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_last      (eg_last),
    .eg_bytes     (eg_bytes),
    .eg_credit    (pin_eg_credit),
    .done_valid   (pin_done_valid),
    .done_discard (pin_done_discard),
    .scan_en      (pin_scan_en),
    .test_mode    (pin_test_mode),
    .scan_in      (pin_scan_in),
    .scan_out     (scan_out)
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
    pin_rx_valid = rx_valid;
    pin_rx_data = rx_data;
    pin_rx_last = rx_last;
    pin_rx_error = rx_error;
    pin_cfg_valid = cfg_valid;
    pin_cfg_write = cfg_write;
    pin_cfg_addr = cfg_addr;
    pin_cfg_wdata = cfg_wdata;
    pin_crd_valid = crd_valid;
    pin_crd_ecid = crd_ecid;
    pin_crd_tc = crd_tc;
    pin_crd_count = crd_count;
    pin_rsp_valid = rsp_valid;
    pin_rsp_grant = rsp_grant;
    pin_rsp_member = rsp_member;
    pin_eg_credit = eg_credit;
    pin_done_valid = done_valid;
    pin_done_discard = done_discard;
    pin_scan_en = scan_en;
    pin_test_mode = test_mode;
    pin_scan_in = scan_in;
  end

  // ---------------------------------------------------------------------------
  // Bench: the top's side of every partition port, the scoreboard and the
  // tests. Everything runs at the falling edge, where the outputs of the
  // last rising edge are stable.
  // ---------------------------------------------------------------------------

  class vg_bench;

  longint      cycle = 0;
  longint      cycle_limit = 40000;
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

  function void note(string text);
    $display("cycle %0d: %s", cycle, text);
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

  task run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Model of the partition's configuration and counters
  // ---------------------------------------------------------------------------

  logic [11:0] cfg_ecid [NUM_PORTS];
  logic [2:0]  cfg_port_pcp [NUM_PORTS];
  logic [23:0] cfg_pcp_map;
  logic [7:0]  cfg_cap [NUM_QUEUES];
  logic [3:0]  cfg_weight [NUM_QUEUES];

  longint      cnt_rx [NUM_PORTS];
  longint      cnt_drop [NUM_PORTS];
  logic [5:0]  cnt_cause [NUM_PORTS];
  int          credit [NUM_QUEUES];
  bit          credit_known [NUM_QUEUES];

  // frames
  int unsigned next_number = 32'h4C00_0001;
  vl_frame     frames [int unsigned];
  vl_frame     unnumbered [$];
  vl_frame     queue_list [NUM_QUEUES][$];     // kept and not yet granted, oldest first
  int          part_cells;                     // cells of frames offered and not yet left
  int          queue_cells [NUM_QUEUES];
  int          table_member [NUM_BUCKETS];
  bit          discard_of [int unsigned];
  longint      frames_delivered;
  longint      frames_discarded;

  function void reset_models();
    cfg_pcp_map = pcp_map_reset();
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_ecid[p] = '0;
      cfg_port_pcp[p] = '0;
      cnt_rx[p] = 0;
      cnt_drop[p] = 0;
      cnt_cause[p] = '0;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      cfg_cap[q] = 8'(CAP_RESET);
      cfg_weight[q] = 4'd1;
      credit[q] = 0;
      credit_known[q] = 1;
      queue_cells[q] = 0;
      queue_list[q].delete();
    end
    part_cells = 0;
    for (int b = 0; b < NUM_BUCKETS; b++) table_member[b] = b % NUM_MEMBERS;
  endfunction

  // ---------------------------------------------------------------------------
  // Access ports
  // ---------------------------------------------------------------------------

  vl_frame     port_queue [NUM_PORTS][$];
  vl_frame     port_frame [NUM_PORTS];
  int          port_index [NUM_PORTS];
  int          port_idle [NUM_PORTS];
  bit          port_seen_idle [NUM_PORTS];
  longint      port_start_at [NUM_PORTS];
  logic [3:0]  ready_before;          // rx_ready during the last rising edge

  function bit ports_busy();
    for (int p = 0; p < NUM_PORTS; p++)
      if (port_frame[p] != null || port_queue[p].size() > 0) return 1;
    return 0;
  endfunction

  function void drive_ports();
    for (int p = 0; p < NUM_PORTS; p++) begin
      vl_frame f;
      if (port_frame[p] == null && port_queue[p].size() > 0 && port_idle[p] >= port_queue[p][0].gap &&
          cycle + 1 >= port_start_at[p] && port_seen_idle[p]) begin
        f = port_queue[p].pop_front();
        port_frame[p] = f;
        port_index[p] = 0;
        repredict(f);
        f.state = FS_SENDING;
        f.start_cycle = cycle + 1;
        f.clean_start = port_seen_idle[p];
      end
      f = port_frame[p];
      if (f != null) begin
        int i = port_index[p];
        bit last = (i == f.data.size() - 1);
        rx_valid[p] = 1'b1;
        rx_data[8*p +: 8] = f.data[i];
        rx_last[p] = last;
        rx_error[p] = last && f.mac_error;
      end else begin
        rx_valid[p] = 1'b0;
        rx_data[8*p +: 8] = 8'($urandom);
        rx_last[p] = 1'($urandom);
        rx_error[p] = 1'($urandom);
      end
    end
  endfunction

  // the byte offered at the last rising edge
  function void monitor_ports();
    for (int p = 0; p < NUM_PORTS; p++) begin
      vl_frame f = port_frame[p];
      if (rx_valid[p] && f != null) begin
        if (ready_before[p] !== 1'b1) f.cut = 1;
        port_index[p]++;
        if (port_index[p] == f.data.size()) begin
          port_frame[p] = null;
          port_idle[p] = 0;
          frame_arrived(f);
        end
      end else begin
        // valid low in the cycle just before rx_ready rises counts as seen
        port_idle[p]++;
        if (ready_before[p] === 1'b1 || rx_ready[p] === 1'b1) port_seen_idle[p] = 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Credit broadcast
  // ---------------------------------------------------------------------------

  logic [26:0] credit_words [$];       // {tc, ecid, count}
  int          match_due [longint];

  function bit credit_busy();
    return credit_words.size() > 0 || crd_valid;
  endfunction

  function void drive_credit();
    logic [26:0] word;
    int tc, q, sum;
    int match_count = 0;
    crd_valid = 1'b0;
    crd_ecid = 12'($urandom);
    crd_tc = 3'($urandom);
    crd_count = 12'($urandom);
    if (credit_words.size() == 0) return;
    word = credit_words.pop_front();
    tc = int'(word[26:24]);
    crd_valid = 1'b1;
    crd_tc = word[26:24];
    crd_ecid = word[23:12];
    crd_count = word[11:0];
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cfg_ecid[p] == 12'h0 || cfg_ecid[p] != word[23:12]) continue;
      q = queue_of(p, tc);
      sum = credit[q] + int'(word[11:0]);
      match_count++;
      // With frames granted and not yet paid the design may saturate from
      // another value, so the exact credit is lost.
      if (sum > CREDIT_MAX && lane_busy()) credit_known[q] = 0;
      credit[q] = (sum > CREDIT_MAX) ? CREDIT_MAX : sum;
    end
    match_due[cycle + 2] = (match_count > 1) ? 2 : match_count;
  endfunction

  function void monitor_match();
    int expected = 0;
    if (match_due.exists(cycle)) begin
      expected = match_due[cycle];
      match_due.delete(cycle);
    end
    if (crd_match !== 2'(expected))
      fail($sformatf("crd_match %0d, expected %0d", crd_match, expected));
  endfunction

  function void give_credit(logic [11:0] ecid, int tc, int cells);
    credit_words.push_back({3'(tc), ecid, 12'(cells)});
  endfunction

  function void give_queue_credit(int q, int cells);
    give_credit(cfg_ecid[q / NUM_TC], q % NUM_TC, cells);
  endfunction

  task wait_credit_sent();
    while (credit_busy()) @(negedge clk);
    repeat (6) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Requests and grants
  // ---------------------------------------------------------------------------

  bit          outstanding;         // a request waits for its response
  vl_frame     request_frame;
  int          request_queue;
  longint      response_at;
  int          latency_min = 2;
  int          latency_max = 6;
  int          refuse_pct = 0;
  int          discard_pct = 0;
  bit          hold_grants;         // refuse every request
  int          member_override = -1;
  longint      refused_at [NUM_QUEUES];
  longint      request_at [NUM_QUEUES];
  longint      last_done_at;
  longint      last_discard_at;
  bit          meet_give_back;
  longint      requests, refusals;
  longint      refusal_count [NUM_QUEUES];
  int          grant_queues [$];    // queue of every grant, in order

  // The request names no queue, so the bench finds the queue whose head
  // frame has the request's bucket, cells and words. Traffic is made so
  // that no two waiting frames of different queues share all three.
  function void monitor_requests();
    int found [$];
    int q;
    if (req_valid !== 1'b1) return;
    requests++;
    if (outstanding) begin
      fail($sformatf("request for bucket %0d while another waits for its response", req_bucket));
      return;
    end
    for (int k = 0; k < NUM_QUEUES; k++)
      if (queue_list[k].size() > 0 && queue_list[k][0].bucket == int'(req_bucket) &&
          queue_list[k][0].cells == int'(req_cells) && queue_list[k][0].words == int'(req_words))
        found.push_back(k);
    if (found.size() == 0) begin
      fail($sformatf("request for bucket %0d, %0d cells, %0d words matches no head frame", req_bucket,
                     req_cells, req_words));
      return;
    end
    if (found.size() > 1) fail($sformatf("request for bucket %0d matches %0d head frames", req_bucket, found.size()));
    q = found[0];
    if (credit_known[q] && credit[q] < queue_list[q][0].cells)
      fail($sformatf("%s requested with %0d cells of credit", queue_list[q][0].name(), credit[q]));
    if (refused_at[q] >= 0 && last_done_at <= refused_at[q] && cycle - refused_at[q] < BLOCK_CYCLES)
      fail($sformatf("queue %0d requested %0d cycles after its refusal, with no completion since", q,
                     cycle - refused_at[q]));
    refused_at[q] = -1;
    request_at[q] = cycle;
    outstanding = 1;
    request_queue = q;
    request_frame = queue_list[q][0];
    response_at = cycle + int'($urandom_range(latency_min, latency_max)) - 1;
  endfunction

  function void drive_response();
    rsp_valid = 1'b0;
    rsp_grant = 1'($urandom);
    rsp_member = 2'($urandom);
    if (!outstanding) return;
    // A grant two cycles after a discard's completion meets its give-back
    // at the partition's credit adder.
    if (cycle < response_at && !(meet_give_back && cycle == last_discard_at + 2)) return;
    begin
      vl_frame f = request_frame;
      int q = request_queue;
      int m = table_member[f.bucket];
      bit grant;
      if (member_override >= 0) m = member_override;
      // the member with the fewest frames in flight
      if (member_override == -2)
        for (int k = 0; k < NUM_MEMBERS; k++) if (in_flight[k] < in_flight[m]) m = k;
      grant = !hold_grants && in_flight[m] < MAX_IN_FLIGHT &&
              ($urandom_range(0, 99) >= refuse_pct);
      outstanding = 0;
      rsp_valid = 1'b1;
      rsp_grant = grant;
      rsp_member = 2'(m);
      if (!grant) begin
        refused_at[q] = cycle;
        refusals++;
        refusal_count[q]++;
        return;
      end
      void'(queue_list[q].pop_front());
      if (credit_known[q]) credit[q] -= f.cells;
      in_flight[m]++;
      lane_frames[m].push_back(f);
      f.member = m;
      grant_queues.push_back(q);
      if ($urandom_range(0, 99) < discard_pct || lane_failed[m]) discard_of[f.number] = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Egress lanes, member FIFO slots and completions
  // ---------------------------------------------------------------------------

  vl_frame     lane_frames [NUM_MEMBERS][$];   // granted, words still to come
  int          lane_word [NUM_MEMBERS];
  bit          slot_last [NUM_MEMBERS][$];
  vl_frame     slot_frame [NUM_MEMBERS][$];
  vl_frame     done_frames [NUM_MEMBERS][$];   // last word moved
  longint      done_at [NUM_MEMBERS][$];
  longint      credit_at [NUM_MEMBERS][$];
  int          in_flight [NUM_MEMBERS];
  int          mac_ready_pct [NUM_MEMBERS];
  bit          lane_failed [NUM_MEMBERS];
  int          credits_start;
  longint      lane_words_seen [NUM_MEMBERS];
  int          credit_delay = 2;
  bit          watch_pauses;       // a lane may not stop inside a frame
  longint      lane_pauses;
  longint      streaming_cycles;

  function bit lane_busy();
    for (int m = 0; m < NUM_MEMBERS; m++)
      if (in_flight[m] > 0 || slot_last[m].size() > 0) return 1;
    return outstanding;
  endfunction

  function logic [34:0] expected_word(vl_frame f, int w);
    logic [31:0] data = '0;
    int len = f.upstream.size();
    bit last = (w == f.words - 1);
    for (int k = 0; k < 4; k++)
      if (4 * w + k < len) data[8*k +: 8] = f.upstream[4*w + k];
    return {data, last, last ? 2'(len - 4 * w - 1) : 2'd3};
  endfunction

  function void monitor_lanes();
    int framing = 0;
    for (int m = 0; m < NUM_MEMBERS; m++) if (lane_word[m] > 0 || eg_valid[m] === 1'b1) framing++;
    if (watch_pauses && framing >= 3) streaming_cycles++;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      logic [34:0] word, expected;
      vl_frame f;
      if (eg_valid[m] === 1'b0) begin
        if (watch_pauses && lane_word[m] > 0) begin
          lane_pauses++;
          fail($sformatf("lane %0d eg_valid low after word %0d of %s, expected a word in every cycle of a frame",
                         m, lane_word[m] - 1, lane_frames[m][0].name()));
        end
        continue;
      end
      if (eg_valid[m] !== 1'b1) begin
        fail($sformatf("lane %0d eg_valid is %b", m, eg_valid[m]));
        continue;
      end
      lane_words_seen[m]++;
      word = {eg_data[32*m +: 32], eg_last[m], eg_bytes[2*m +: 2]};
      if (lane_frames[m].size() == 0) begin
        fail($sformatf("lane %0d word %h with no frame granted to it", m, word));
        continue;
      end
      f = lane_frames[m][0];
      expected = expected_word(f, lane_word[m]);
      if (word !== expected)
        fail($sformatf("lane %0d, %s word %0d: data %h last %b bytes %0d, expected %h %b %0d", m, f.name(),
                       lane_word[m], word[34:3], word[2], word[1:0], expected[34:3], expected[2], expected[1:0]));
      if (slot_last[m].size() >= SLOT_WORDS)
        fail($sformatf("lane %0d sent a word with no credit, %0d words in its slot", m, slot_last[m].size()));
      slot_last[m].push_back(expected[2]);
      slot_frame[m].push_back(f);
      lane_word[m]++;
      if (lane_word[m] == f.words) begin
        void'(lane_frames[m].pop_front());
        lane_word[m] = 0;
        f.state = FS_DELIVERED;
        f.done_cycle = cycle;
        f.sent_member = m;
      end
    end
  endfunction

  // The member's MAC takes a word from the slot, whose credit goes back to
  // the lane two cycles later, as the top's port stage delays it, or in the
  // next cycle with a credit_delay of 1.
  function void drive_lanes();
    eg_credit = '0;
    done_valid = '0;
    done_discard = '0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (credits_start > 0 && cycle >= credits_start && cycle < credits_start + SLOT_WORDS) eg_credit[m] = 1'b1;
      if (credit_at[m].size() > 0 && credit_at[m][0] <= cycle && !eg_credit[m]) begin
        void'(credit_at[m].pop_front());
        eg_credit[m] = 1'b1;
      end
      if (slot_last[m].size() > 0 && (lane_failed[m] || $urandom_range(0, 99) < mac_ready_pct[m])) begin
        bit last = slot_last[m].pop_front();
        vl_frame f = slot_frame[m].pop_front();
        credit_at[m].push_back(cycle + credit_delay);
        if (last) begin
          done_frames[m].push_back(f);
          done_at[m].push_back(cycle + 2);
        end
      end
      if (done_at[m].size() > 0 && done_at[m][0] <= cycle) begin
        vl_frame f = done_frames[m].pop_front();
        void'(done_at[m].pop_front());
        done_valid[m] = 1'b1;
        last_done_at = cycle;
        in_flight[m]--;
        frame_left(f);
        if (discard_of.exists(f.number)) begin
          done_discard[m] = 1'b1;
          last_discard_at = cycle;
          discard_of.delete(f.number);
          frames_discarded++;
          if (credit_known[f.queue]) credit[f.queue] = (credit[f.queue] + f.cells > CREDIT_MAX) ? CREDIT_MAX
                                                        : credit[f.queue] + f.cells;
        end else begin
          frames_delivered++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function void hold_cells(vl_frame f);
    int cells = (f.cells > 25) ? 25 : f.cells;
    if (f.holds) return;
    f.holds = 1;
    part_cells += cells;
    if (f.cause == KEPT) queue_cells[f.queue] += cells;
  endfunction

  function void release_cells(vl_frame f);
    int cells = (f.cells > 25) ? 25 : f.cells;
    if (!f.holds) return;
    f.holds = 0;
    part_cells -= cells;
    if (f.cause == KEPT) queue_cells[f.queue] -= cells;
  endfunction

  // The port reads its configuration at the first byte, so the prediction is
  // made again there.
  function void repredict(vl_frame f);
    if (f.fixed) return;
    release_cells(f);
    f.predict(cfg_ecid[f.port], cfg_port_pcp[f.port], cfg_pcp_map, f.dynamic_cause);
    hold_cells(f);
  endfunction

  function void frame_arrived(vl_frame f);
    int p = f.port;
    f.arrive_cycle = cycle;
    if (f.cut || !f.clean_start) begin
      f.state = FS_LOST;
      release_cells(f);
      return;
    end
    if (f.cause == KEPT) begin
      cnt_rx[p]++;
      f.state = FS_QUEUED;
      queue_list[f.queue].push_back(f);
    end else begin
      cnt_drop[p]++;
      cnt_cause[p][f.cause] = 1'b1;
      f.state = FS_DROPPED;
      release_cells(f);
    end
  endfunction

  function void frame_left(vl_frame f);
    release_cells(f);
    if (discard_of.exists(f.number)) f.state = FS_DISCARDED;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration bus
  // ---------------------------------------------------------------------------

  bit          cfg_lock /*verilator public*/;

  task cfg_access(input bit write, input int index, input logic [31:0] wdata, output logic [31:0] rdata,
                  output logic error);
    int wait_cycles = 0;
    bit answered = 0;
    while (cfg_lock) @(negedge clk);
    cfg_lock = 1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 8'(index);
    cfg_wdata = wdata;
    rdata = 'x;
    error = 1'bx;
    do begin
      @(negedge clk);
      if (++wait_cycles > 20) begin
        fail($sformatf("cfg_ready did not rise for register %h", index));
        break;
      end
    end while (cfg_ready !== 1'b1);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    for (int i = 0; i <= 4 && !answered; i++) begin
      if (i > 0) @(negedge clk);
      if (cfg_rvalid === 1'b1) begin
        rdata = cfg_rdata;
        error = cfg_error;
        answered = 1;
      end
    end
    if (!answered) fail($sformatf("no cfg_rvalid within four cycles for register %h", index));
    @(negedge clk);
    if (cfg_rvalid !== 1'b0) fail($sformatf("cfg_rvalid longer than one cycle for register %h", index));
    cfg_lock = 0;
  endtask

  task reg_write(int index, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    cfg_access(1, index, value, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of %h to register %h ended with cfg_error", value, index));
  endtask

  task reg_read(input int index, output logic [31:0] value);
    logic error;
    cfg_access(0, index, '0, value, error);
    if (error !== 1'b0) fail($sformatf("read of register %h ended with cfg_error", index));
  endtask

  task reg_check(int index, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(index, value);
    if (value !== expected) fail($sformatf("%s (register %h) reads %h, expected %h", what, index, value, expected));
  endtask

  task reg_expect_error(int index, bit write, logic [31:0] wdata = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    logic error;
    cfg_access(write, index, wdata, rdata, error);
    if (error !== 1'b1) fail($sformatf("%s of register %h ended without cfg_error", write ? "write" : "read", index));
  endtask

  task set_ecid(int p, logic [11:0] ecid);
    reg_write(PR_ECID + p, {20'h0, ecid});
    cfg_ecid[p] = ecid;
  endtask

  task set_port_pcp(int p, logic [2:0] pcp);
    reg_write(PR_PORT_PCP + p, {29'h0, pcp});
    cfg_port_pcp[p] = pcp;
  endtask

  task set_pcp_map(logic [23:0] map);
    reg_write(PR_PCP_MAP, {8'h0, map});
    cfg_pcp_map = map;
  endtask

  task set_cap(int q, logic [7:0] cap);
    reg_write(PR_QUEUE_CAP + q, {24'h0, cap});
    cfg_cap[q] = cap;
  endtask

  task set_weight(int q, logic [3:0] weight);
    reg_write(PR_QUEUE_WEIGHT + q, {28'h0, weight});
    cfg_weight[q] = weight;
  endtask

  task configure_ports(logic [11:0] base);
    for (int p = 0; p < NUM_PORTS; p++) set_ecid(p, base + 12'(p));
  endtask

  task check_config(string where);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(PR_ECID + p, {20'h0, cfg_ecid[p]}, $sformatf("%s: ECID[%0d]", where, p));
      reg_check(PR_PORT_PCP + p, {29'h0, cfg_port_pcp[p]}, $sformatf("%s: PORT_PCP[%0d]", where, p));
    end
    reg_check(PR_PCP_MAP, {8'h0, cfg_pcp_map}, {where, ": PCP_MAP"});
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_check(PR_QUEUE_CAP + q, {24'h0, cfg_cap[q]}, $sformatf("%s: QUEUE_CAP[%0d]", where, q));
      reg_check(PR_QUEUE_WEIGHT + q, {28'h0, cfg_weight[q]}, $sformatf("%s: QUEUE_WEIGHT[%0d]", where, q));
    end
  endtask

  task check_credit(int q, string where);
    if (credit_known[q]) reg_check(PR_CREDIT + q, 32'(credit[q]), $sformatf("%s: CREDIT[%0d]", where, q));
  endtask

  // Counters, cells and credits against the model, with the partition idle
  task check_counters(string where);
    note($sformatf("checking counters (%s)", where));
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(PR_RX_FRAMES + p, 32'(cnt_rx[p]), $sformatf("%s: RX_FRAMES[%0d]", where, p));
      reg_check(PR_DROP_FRAMES + p, 32'(cnt_drop[p]), $sformatf("%s: DROP_FRAMES[%0d]", where, p));
      reg_check(PR_DROP_CAUSE + p, {26'h0, cnt_cause[p]}, $sformatf("%s: DROP_CAUSE[%0d]", where, p));
    end
    reg_check(PR_FREE_CELLS, NUM_CELLS, {where, ": FREE_CELLS"});
    for (int q = 0; q < NUM_QUEUES; q++) begin
      check_credit(q, where);
      reg_check(PR_QUEUE_CELLS + q, 0, $sformatf("%s: QUEUE_CELLS[%0d]", where, q));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frames and flows
  // ---------------------------------------------------------------------------

  function vl_frame make_frame(int p, vl_flow flow, int len, bit mac_error = 0);
    vl_frame f = new();
    f.number = next_number++;
    f.group = 0;
    f.port = p;
    f.data = build_frame(flow, len, f.number);
    f.mac_error = mac_error;
    return f;
  endfunction

  // another waiting frame of another queue with the same request
  function bit request_clash(vl_frame f);
    if (f.cause != KEPT) return 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      foreach (queue_list[q][i])
        if (q != f.queue && queue_list[q][i].bucket == f.bucket && queue_list[q][i].words == f.words) return 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_frame[p] != null && port_frame[p].cause == KEPT && port_frame[p].queue != f.queue &&
          port_frame[p].bucket == f.bucket && port_frame[p].words == f.words) return 1;
      foreach (port_queue[p][i])
        if (port_queue[p][i].cause == KEPT && port_queue[p][i].queue != f.queue &&
            port_queue[p][i].bucket == f.bucket && port_queue[p][i].words == f.words) return 1;
    end
    return 0;
  endfunction

  // Queue a frame at its port, with the prediction made from the
  // configuration that the port will read at the frame's first byte.
  function void offer(vl_frame f, int dynamic_cause = KEPT, int gap = MIN_GAP);
    f.gap = gap;
    f.dynamic_cause = dynamic_cause;
    if (!f.fixed) f.predict(cfg_ecid[f.port], cfg_port_pcp[f.port], cfg_pcp_map, dynamic_cause);
    if (request_clash(f)) fail($sformatf("%s has the request of a waiting frame of another queue", f.name()));
    if (f.numbered) frames[f.number] = f;
    else unnumbered.push_back(f);
    hold_cells(f);
    port_queue[f.port].push_back(f);
  endfunction

  // A frame of about len bytes. The length grows by a word while its
  // request would match a waiting frame of another queue.
  function vl_frame send(int p, vl_flow flow, int len, bit mac_error = 0, int dynamic_cause = KEPT,
                         int gap = MIN_GAP);
    vl_frame f = make_frame(p, flow, len, mac_error);
    f.predict(cfg_ecid[p], cfg_port_pcp[p], cfg_pcp_map, dynamic_cause);
    while (request_clash(f)) begin
      len += 4;
      f.data = build_frame(flow, len, f.number);
      f.predict(cfg_ecid[p], cfg_port_pcp[p], cfg_pcp_map, dynamic_cause);
    end
    offer(f, dynamic_cause, gap);
    return f;
  endfunction

  function int bucket_of(vl_flow flow, logic [11:0] ecid);
    int len = flow.stable_length();
    return int'(flow_bucket(ecid, build_frame(flow, (len < MIN_FRAME) ? MIN_FRAME : len, 0)));
  endfunction

  // Change the flow's source address until its bucket matches under mask.
  function void aim_flow(vl_flow flow, logic [11:0] ecid, int bucket, int mask = 255);
    for (int i = 0; i < 20000; i++) begin
      flow.bucket = bucket_of(flow, ecid);
      if ((flow.bucket & mask) == (bucket & mask)) return;
      flow.sa = {$urandom, $urandom};
    end
    fail("no source address reaches the bucket");
  endfunction

  function vl_flow raw_flow(int p, int bucket = -1, int mask = 255);
    vl_flow flow = new();
    flow.kind = KIND_RAW;
    flow.vlan_tagged = 0;
    if (bucket >= 0) aim_flow(flow, cfg_ecid[p], bucket, mask);
    else flow.bucket = bucket_of(flow, cfg_ecid[p]);
    return flow;
  endfunction

  // tagged raw flow whose PCP selects the class under the partition's map
  function vl_flow class_flow(int p, int tc, int bucket = -1, int mask = 255);
    vl_flow flow = raw_flow(p);
    flow.vlan_tagged = 1;
    for (int pcp = 0; pcp < 8; pcp++)
      if (map_class(cfg_pcp_map, pcp) == tc) flow.vlan_pcp = 3'(pcp);
    if (bucket >= 0) aim_flow(flow, cfg_ecid[p], bucket, mask);
    else flow.bucket = bucket_of(flow, cfg_ecid[p]);
    return flow;
  endfunction

  function bit frame_open(vl_frame f);
    return f.state == FS_WAITING || f.state == FS_SENDING || f.state == FS_QUEUED;
  endfunction

  task wait_arrived(vl_frame list[$]);
    bit busy = 1;
    while (busy) begin
      @(negedge clk);
      busy = 0;
      foreach (list[i]) if (list[i].state == FS_WAITING || list[i].state == FS_SENDING) busy = 1;
    end
  endtask

  task wait_frames(vl_frame list[$], int timeout);
    longint start = cycle;
    bit busy = 1;
    while (busy) begin
      @(negedge clk);
      busy = 0;
      foreach (list[i]) if (frame_open(list[i])) busy = 1;
      if (cycle - start > timeout) begin
        foreach (list[i])
          if (frame_open(list[i])) fail($sformatf("%s still %s after %0d cycles", list[i].name(),
                                                  list[i].state.name(), timeout));
        return;
      end
    end
  endtask

  function int waiting_frames();
    int count = 0;
    for (int q = 0; q < NUM_QUEUES; q++) count += queue_list[q].size();
    return count;
  endfunction

  // Wait until the ports, credits, lanes and completions are done.
  task wait_idle(int timeout = 20000);
    longint start = cycle;
    int quiet = 0;
    while (quiet < 30) begin
      bit busy;
      @(negedge clk);
      busy = ports_busy() || credit_busy() || waiting_frames() > 0 || lane_busy();
      quiet = busy ? 0 : quiet + 1;
      if (cycle - start > timeout) begin
        int shown = 0;
        fail($sformatf("traffic did not drain in %0d cycles", timeout));
        for (int q = 0; q < NUM_QUEUES; q++)
          foreach (queue_list[q][i])
            if (shown++ < 5) fail($sformatf("%s was never granted (credit %0d)", queue_list[q][i].name(), credit[q]));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets and the cycle loop
  // ---------------------------------------------------------------------------

  bit          judge;               // reset has acted, outputs can be judged
  bit          reset_want /*verilator public*/;
  bit          in_reset;
  int          low_edges;
  int          high_edges;
  bit          reset_failed;
  bit          quiet_ports;         // rx_valid low in reset instead of noise

  function string nonzero_outputs();
    string text = "";
    if (rx_ready !== '0) text = {text, $sformatf(" rx_ready %h", rx_ready)};
    if (cfg_ready !== '0) text = {text, $sformatf(" cfg_ready %b", cfg_ready)};
    if (cfg_rvalid !== '0) text = {text, $sformatf(" cfg_rvalid %b", cfg_rvalid)};
    if (cfg_rdata !== '0) text = {text, $sformatf(" cfg_rdata %h", cfg_rdata)};
    if (cfg_error !== '0) text = {text, $sformatf(" cfg_error %b", cfg_error)};
    if (crd_match !== '0) text = {text, $sformatf(" crd_match %0d", crd_match)};
    if (req_valid !== '0) text = {text, $sformatf(" req_valid %b", req_valid)};
    if (req_bucket !== '0) text = {text, $sformatf(" req_bucket %h", req_bucket)};
    if (req_cells !== '0) text = {text, $sformatf(" req_cells %h", req_cells)};
    if (req_words !== '0) text = {text, $sformatf(" req_words %h", req_words)};
    if (eg_valid !== '0) text = {text, $sformatf(" eg_valid %h", eg_valid)};
    if (eg_data !== '0) text = {text, $sformatf(" eg_data %h", eg_data)};
    if (eg_last !== '0) text = {text, $sformatf(" eg_last %h", eg_last)};
    if (eg_bytes !== '0) text = {text, $sformatf(" eg_bytes %h", eg_bytes)};
    return text;
  endfunction

  // Every input but the test pins carries noise while rst_n is low, since
  // no output may depend on it then.
  function void noise_inputs();
    rx_valid = 4'($urandom);
    rx_data = $urandom;
    rx_last = 4'($urandom);
    rx_error = 4'($urandom);
    if (!cfg_lock) begin
      cfg_valid = 1'($urandom);
      cfg_write = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
    end
    crd_valid = 1'($urandom);
    crd_ecid = 12'($urandom);
    crd_tc = 3'($urandom);
    crd_count = 12'($urandom);
    rsp_valid = 1'($urandom);
    rsp_grant = 1'($urandom);
    rsp_member = 2'($urandom);
    eg_credit = 4'($urandom);
    done_valid = 4'($urandom);
    done_discard = 4'($urandom);
  endfunction

  // A frame cut by the reset keeps valid high up to the first edge, as a MAC
  // that goes on sending would, so the port sees no gap inside the frame.
  function void hold_cut_frames();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_frame[p] != null) begin
        rx_valid[p] = 1'b1;
        rx_data[8*p +: 8] = port_frame[p].data[port_index[p]];
        rx_last[p] = (port_index[p] == port_frame[p].data.size() - 1);
      end
    end
  endfunction

  function void idle_inputs();
    rx_valid = '0;
    rx_data = '0;
    rx_last = '0;
    rx_error = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    crd_valid = 1'b0;
    crd_ecid = '0;
    crd_tc = '0;
    crd_count = '0;
    rsp_valid = 1'b0;
    rsp_grant = 1'b0;
    rsp_member = '0;
    eg_credit = '0;
    done_valid = '0;
    done_discard = '0;
  endfunction

  // Everything the partition held is lost.
  function void clear_traffic();
    foreach (frames[n]) if (frames[n].state == FS_QUEUED) frames[n].state = FS_LOST;
    foreach (unnumbered[i]) if (unnumbered[i].state == FS_QUEUED) unnumbered[i].state = FS_LOST;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_frame[p] != null) port_frame[p].cut = 1;
      port_seen_idle[p] = 0;
    end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      foreach (lane_frames[m][i]) lane_frames[m][i].state = FS_LOST;
      foreach (slot_frame[m][i]) slot_frame[m][i].state = FS_LOST;
      foreach (done_frames[m][i]) done_frames[m][i].state = FS_LOST;
      lane_frames[m].delete();
      lane_word[m] = 0;
      slot_last[m].delete();
      slot_frame[m].delete();
      done_frames[m].delete();
      done_at[m].delete();
      credit_at[m].delete();
      in_flight[m] = 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      refused_at[q] = -1;
      request_at[q] = -1;
      refusal_count[q] = 0;
    end
    discard_of.delete();
    match_due.delete();
    credit_words.delete();
    outstanding = 0;
    foreach (frames[n]) frames[n].holds = 0;
    foreach (unnumbered[i]) unnumbered[i].holds = 0;
    reset_models();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_frame[p] != null) hold_cells(port_frame[p]);
      foreach (port_queue[p][i]) hold_cells(port_queue[p][i]);
    end
  endfunction

  task reset_on();
    reset_want = 1;
    while (!in_reset) @(negedge clk);
  endtask

  task reset_off();
    reset_want = 0;
    while (in_reset) @(negedge clk);
  endtask

  // The lane credits reach the pins from the fourth edge after the release,
  // once the partition's input registers run.
  function void monitor_reset();
    if (pin_rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
      judge = 1;
    end else begin
      high_edges++;
      low_edges = 0;
      reset_failed = 0;
      if (high_edges == 3) credits_start = int'(cycle);
    end
    if (!judge) return;

    // outputs in reset
    // The unit reset registers take rst_n at the first edge and clear their
    // units at once, so every output is judged from that edge on. scan_out
    // is left out because once the chains are stitched its bit 0 comes from
    // a scan flip-flop that has no reset.
    if (low_edges >= 1 && !reset_failed) begin
      string text = nonzero_outputs();
      if (text != "") begin
        reset_failed = 1;
        fail($sformatf("outputs not 0 at edge %0d with rst_n low:%s", low_edges, text));
      end
    end
    if (high_edges >= 1 && rx_ready !== 4'hF)
      fail($sformatf("rx_ready %b %0d edges after rst_n rose", rx_ready, high_edges));
  endfunction

  task step();
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle > cycle_limit && !finished) begin
        finished = 1;
        $display("CHECK FAILED cycle %0d: watchdog, test %s did not finish", cycle, test_name);
        $display("BENCH FAIL");
        $finish;
      end
      monitor_reset();
      if (judge && pin_rst_n === 1'b1 && !in_reset) begin
        monitor_ports();
        monitor_match();
        monitor_requests();
        monitor_lanes();
      end

      // resets asked for by the test
      if (reset_want && !in_reset) begin
        rst_n = 1'b0;
        in_reset = 1;
        clear_traffic();
      end else if (!reset_want && in_reset) begin
        rst_n = 1'b1;
        in_reset = 0;
      end

      if (!judge || in_reset) begin
        noise_inputs();
        if (quiet_ports) rx_valid = '0;
      end else if (high_edges == 0) begin
        idle_inputs();
        hold_cut_frames();
      end else begin
        drive_ports();
        drive_credit();
        drive_response();
        drive_lanes();
      end
      ready_before = rx_ready;
    end
  endtask

  task power_on();
    rst_n = 1'b1;
    idle_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_lock = 0;
    judge = 0;
    reset_want = 0;
    in_reset = 0;
    traffic_on = 0;
    traffic_frames = 0;
    low_edges = 0;
    high_edges = 0;
    reset_failed = 0;
    quiet_ports = 0;
    credits_start = 0;
    ready_before = '0;
    last_done_at = 0;
    last_discard_at = -10;
    meet_give_back = 0;
    requests = 0;
    refusals = 0;
    frames_delivered = 0;
    frames_discarded = 0;
    hold_grants = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_frame[p] = null;
      port_index[p] = 0;
      port_idle[p] = 100;
      port_seen_idle[p] = 0;
      port_start_at[p] = 0;
      flow_turn[p] = 0;
    end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      mac_ready_pct[m] = 100;
      lane_failed[m] = 0;
      lane_words_seen[m] = 0;
    end
    watch_pauses = 0;
    lane_pauses = 0;
    clear_traffic();

    // rst_n starts high for a few cycles so that it falls, as the
    // configuration registers behind clock gates are cleared only by the
    // falling edge of their unit reset.
    run_cycles(4);
    reset_on();
    run_cycles(11);
    reset_off();
    run_cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  bit          traffic_on /*verilator public*/;
  vl_flow      port_flows [NUM_PORTS][$];
  int          flow_turn [NUM_PORTS];
  int          traffic_min_len = MIN_FRAME;
  int          traffic_max_len = 600;
  int          traffic_long_pct = 5;
  int          traffic_bad_pct = 0;
  int          traffic_gap_max = MIN_GAP;
  int          traffic_cell_limit = 100;
  longint      traffic_frames;

  function void traffic_step();
    for (int p = 0; p < NUM_PORTS; p++) begin
      vl_flow flow;
      vl_frame f;
      int len, pick;
      bit mac_error = 0;
      if (port_frame[p] != null || port_queue[p].size() > 0 || port_flows[p].size() == 0) continue;
      flow_turn[p] = (flow_turn[p] + 1) % port_flows[p].size();
      flow = port_flows[p][flow_turn[p]];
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
      f = make_frame(p, flow, len, mac_error);
      f.predict(cfg_ecid[p], cfg_port_pcp[p], cfg_pcp_map, KEPT);
      if (part_cells + f.cells + 1 > traffic_cell_limit) continue;
      if (f.cause == KEPT && queue_cells[f.queue] + f.cells + 1 > int'(cfg_cap[f.queue])) continue;
      f = send(p, flow, len, mac_error, KEPT, int'($urandom_range(MIN_GAP, traffic_gap_max)));
      if (f.cause == KEPT) give_queue_credit(f.queue, f.cells);
      traffic_frames++;
    end
  endfunction

  task generate_traffic();
    forever begin
      @(negedge clk);
      if (traffic_on && judge && !in_reset) traffic_step();
    end
  endtask

  // every port gets one flow for each member, aimed by the low bucket bits
  task member_flows(bit mixed = 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_flows[p].delete();
      flow_turn[p] = 0;
      for (int m = 0; m < NUM_MEMBERS; m++)
        if (!mixed) port_flows[p].push_back(raw_flow(p, m, 3));
        else begin
          vl_flow flow = class_flow(p, (m + p) % NUM_TC);
          if (m == 3) flow.vlan_tagged = 0;
          aim_flow(flow, cfg_ecid[p], m, 3);
          port_flows[p].push_back(flow);
        end
    end
  endtask

  `include "voltri_group_tests.svh"

  task run();
    fork
      step();
      generate_traffic();
    join_none
    power_on();
    case (test_name)
      "smoke":    test_smoke();
      "workload": test_workload();
      "stall":    test_stall();
      "credits":  test_credits();
      "errors":   test_errors();
      "refusals": test_refusals();
      "reset":    test_reset();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  endclass

  vg_bench bench;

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
