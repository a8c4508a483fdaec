  // Tests of the partition bench, included in its class

  // ---------------------------------------------------------------------------
  // smoke: register map and the reference cases
  // ---------------------------------------------------------------------------

  function bit mapped_index(int index);
    int queue_bases[$] = '{PR_QUEUE_CAP, PR_QUEUE_WEIGHT, PR_CREDIT, PR_QUEUE_CELLS};
    if (index <= PR_PCP_MAP || index == PR_FREE_CELLS) return 1;
    if (index >= PR_RX_FRAMES && index < PR_DROP_CAUSE + NUM_PORTS) return 1;
    foreach (queue_bases[i]) if (index >= queue_bases[i] && index < queue_bases[i] + NUM_QUEUES) return 1;
    return 0;
  endfunction

  task check_register_map();
    // reset values
    check_config("reset values");
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(PR_RX_FRAMES + p, 0, $sformatf("reset values: RX_FRAMES[%0d]", p));
      reg_check(PR_DROP_FRAMES + p, 0, $sformatf("reset values: DROP_FRAMES[%0d]", p));
      reg_check(PR_DROP_CAUSE + p, 0, $sformatf("reset values: DROP_CAUSE[%0d]", p));
    end
    reg_check(PR_FREE_CELLS, NUM_CELLS, "reset values: FREE_CELLS");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_check(PR_CREDIT + q, 0, $sformatf("reset values: CREDIT[%0d]", q));
      reg_check(PR_QUEUE_CELLS + q, 0, $sformatf("reset values: QUEUE_CELLS[%0d]", q));
    end

    // widths: all ones into every configuration register
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(PR_ECID + p, 32'hFFFF_FFFF);
      reg_write(PR_PORT_PCP + p, 32'hFFFF_FFFF);
      cfg_ecid[p] = 12'hFFF;
      cfg_port_pcp[p] = 3'h7;
    end
    reg_write(PR_PCP_MAP, 32'hFFFF_FFFF);
    cfg_pcp_map = 24'hFF_FFFF;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_write(PR_QUEUE_CAP + q, 32'hFFFF_FFFF);
      reg_write(PR_QUEUE_WEIGHT + q, 32'hFFFF_FFFF);
      cfg_cap[q] = 8'hFF;
      cfg_weight[q] = 4'hF;
    end
    check_config("all ones written");

    // Every unmapped index, read and written, and a write to every
    // read-only register. None of them may change a register.
    for (int index = 0; index < 256; index++) begin
      if (mapped_index(index)) continue;
      reg_expect_error(index, index % 2, 32'h0000_0001);
    end
    reg_expect_error(PR_FREE_CELLS, 1, 32'h0);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_expect_error(PR_CREDIT + q, 1, 32'h0000_0FFF);
      reg_expect_error(PR_QUEUE_CELLS + q, 1, 32'h0000_00FF);
    end
    check_config("after refused accesses");
    reg_check(PR_FREE_CELLS, NUM_CELLS, "after refused accesses: FREE_CELLS");

    // Every configuration register, the weights first. The later writes to
    // the same low index carry other low bits, so a write that also lands in
    // a second register shows.
    for (int q = 0; q < NUM_QUEUES; q++) set_weight(q, 4'($urandom));
    for (int q = 0; q < NUM_QUEUES; q++) set_cap(q, {4'($urandom_range(4, 15)), ~cfg_weight[q]});
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_ecid(p, {8'($urandom), ~cfg_weight[PR_ECID + p]});
      set_port_pcp(p, ~cfg_weight[PR_PORT_PCP + p][2:0]);
    end
    set_pcp_map(24'($urandom));
    check_config("every register written");

    // the cases expect the reset PCP map
    set_pcp_map(pcp_map_reset());
  endtask

  vl_case      case_list [$];
  int          case_combo [$];
  int          combo_first [$];
  int          slots_done;

  task read_cases();
    int fd, at = 0;
    fd = $fopen(cases_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", cases_file));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < $size(case_bytes); i++) case_bytes[i] = 8'hFF;
    $readmemh(cases_file, case_bytes);
    while (case_bytes[at] != 8'hFF) begin
      vl_case c = new();
      int len = {case_bytes[at + 6], case_bytes[at + 7]};
      int tail = at + 8 + len;
      if (case_bytes[at + 1] >= NUM_PORTS || tail + 11 > $size(case_bytes)) begin
        fail($sformatf("case %0d at byte %0d is malformed", case_list.size(), at));
        return;
      end
      c.ecid = {case_bytes[at + 2][3:0], case_bytes[at + 3]};
      c.pcp = case_bytes[at + 4][2:0];
      c.mac_error = case_bytes[at + 5][0];
      for (int i = 0; i < len; i++) c.data.push_back(case_bytes[at + 8 + i]);
      c.cause = (case_bytes[tail] == 8'hFF) ? KEPT : int'(case_bytes[tail]);
      c.bucket = int'(case_bytes[tail + 1]);
      c.tc = int'(case_bytes[tail + 2]);
      for (int i = 0; i < 8; i++) c.tag.push_back(case_bytes[tail + 3 + i]);
      case_list.push_back(c);
      at = tail + 11;
    end
    if (case_list.size() == 0) fail("the reference cases file holds no case");
  endtask

  // Case i as a frame of port p. The reference model's expectation is what
  // the design is held to, and the bench's own prediction must agree.
  function vl_frame case_frame(int p, int i);
    vl_case c = case_list[i];
    vl_frame f = new();
    f.numbered = 0;
    f.number = i;
    f.group = 0;
    f.port = p;
    f.data = c.data;
    f.mac_error = c.mac_error;
    f.predict(c.ecid, c.pcp, cfg_pcp_map, KEPT);
    if (f.cause != c.cause)
      fail($sformatf("case %0d: the reference model drops with cause %0d, the bench with %0d", i, c.cause, f.cause));
    if (c.cause == KEPT && (f.bucket != c.bucket || f.tc != c.tc))
      fail($sformatf("case %0d: the reference model gives bucket %0d class %0d, the bench %0d and %0d",
                     i, c.bucket, c.tc, f.bucket, f.tc));
    if (c.cause == KEPT && f.upstream[12:19] != c.tag) fail($sformatf("case %0d: the E-tags differ", i));
    f.cause = c.cause;
    f.bucket = c.bucket;
    f.tc = c.tc;
    f.queue = queue_of(p, c.tc);
    for (int k = 0; k < 8 && c.cause == KEPT; k++) f.upstream[12 + k] = c.tag[k];
    f.fixed = 1;
    return f;
  endfunction

  // One port works through its share of the cases. The port reads its
  // configuration at a frame's first byte, so a new E-CID is written only
  // once the previous frame has begun.
  task case_slot(int p, int cases[$]);
    foreach (cases[k]) begin
      vl_case c = case_list[cases[k]];
      vl_frame f;
      if (cfg_ecid[p] != c.ecid || cfg_port_pcp[p] != c.pcp) begin
        while (port_queue[p].size() > 0 || (port_frame[p] != null && port_index[p] < 8)) @(negedge clk);
        if (cfg_ecid[p] != c.ecid) set_ecid(p, c.ecid);
        if (cfg_port_pcp[p] != c.pcp) set_port_pcp(p, c.pcp);
      end
      f = case_frame(p, cases[k]);
      while (request_clash(f)) @(negedge clk);
      offer(f);
    end
    slots_done++;
  endtask

  // Each case goes to the port with the least work, where a change of
  // E-CID or PCP counts as 40 bytes.
  task run_cases();
    int order[$];
    int slot_bytes [NUM_PORTS];
    int slot_cases [NUM_PORTS][$];
    int slot_cells [NUM_PORTS][NUM_TC];
    int kept = 0;

    read_cases();
    foreach (case_list[i]) begin
      int found = -1;
      foreach (combo_first[c])
        if (case_list[combo_first[c]].ecid == case_list[i].ecid && case_list[combo_first[c]].pcp == case_list[i].pcp)
          found = c;
      if (found < 0) begin
        found = combo_first.size();
        combo_first.push_back(i);
      end
      case_combo.push_back(found);
    end
    for (int s = 0; s < NUM_PORTS; s++) begin
      slot_bytes[s] = 0;
      for (int tc = 0; tc < NUM_TC; tc++) slot_cells[s][tc] = 0;
    end

    foreach (case_list[i]) order.push_back(i);
    order.sort(i) with (-case_list[i].data.size() * 256 + i);
    foreach (order[k]) begin
      int i = order[k];
      int best = -1, best_cost = 0;
      for (int s = 0; s < NUM_PORTS; s++) begin
        int cost = slot_bytes[s] + case_list[i].data.size() + MIN_GAP;
        bit same = 0;
        foreach (slot_cases[s][j]) if (case_combo[slot_cases[s][j]] == case_combo[i]) same = 1;
        if (!same) cost += 40;
        if (best < 0 || cost < best_cost) begin
          best = s;
          best_cost = cost;
        end
      end
      slot_bytes[best] = best_cost;
      slot_cases[best].push_back(i);
      if (case_list[i].cause == KEPT) begin
        slot_cells[best][case_list[i].tc] += frame_cells(case_list[i].data.size());
        kept++;
      end
    end
    for (int s = 0; s < NUM_PORTS; s++) slot_cases[s].sort(i) with (case_combo[i] * 1024 + i);

    // credit for every kept case, matched through E-CIDs of its own
    for (int s = 0; s < NUM_PORTS; s++) set_ecid(s, 12'hE00 + 12'(s));
    for (int s = 0; s < NUM_PORTS; s++)
      for (int tc = 0; tc < NUM_TC; tc++)
        if (slot_cells[s][tc] > 0) give_credit(12'hE00 + 12'(s), tc, slot_cells[s][tc]);
    wait_credit_sent();

    slots_done = 0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      automatic int slot = s;
      automatic int cases[$] = slot_cases[s];
      fork
        case_slot(slot, cases);
      join_none
    end
    while (slots_done < NUM_PORTS) @(negedge clk);
    wait_idle();
    note($sformatf("%0d reference cases (%0d kept) sent", case_list.size(), kept));
  endtask

  // An IP flow, or one whose IP header follows an EtherType that differs
  // from the usual one in one byte, so that it hashes as a plain frame.
  function vl_flow header_flow(int p, frame_kind_e kind, bit with_tag, logic [15:0] l3_type = 0);
    vl_flow flow = new();
    flow.kind = kind;
    flow.l3_type = l3_type;
    flow.vlan_tagged = with_tag;
    flow.vlan_pcp = 3'($urandom);
    flow.ip_version = (kind == KIND_IPV4) ? 4'h4 : 4'h6;
    flow.protocol = $urandom_range(0, 1) ? 8'd6 : 8'd17;
    flow.bucket = bucket_of(flow, cfg_ecid[p]);
    return flow;
  endfunction

  // Every port hashes IPv4 and IPv6 headers, tagged and untagged, and the
  // near misses of their EtherTypes.
  task header_fields();
    logic [15:0] near_v4[$] = '{16'h0801, 16'h8800, 16'h0000};
    logic [15:0] near_v6[$] = '{16'h08DD, 16'h86DC, 16'h88DD};
    for (int p = 0; p < NUM_PORTS; p++) begin
      vl_flow list[$];
      for (int with_tag = 0; with_tag < 2; with_tag++)
        for (int i = 0; i < 3; i++) begin
          list.push_back(header_flow(p, KIND_IPV4, with_tag));
          list.push_back(header_flow(p, KIND_IPV6, with_tag));
          list.push_back(header_flow(p, KIND_IPV4, with_tag, near_v4[(i + with_tag + p) % 3]));
          list.push_back(header_flow(p, KIND_IPV6, with_tag, near_v6[(i + with_tag + p) % 3]));
        end
      foreach (list[i]) begin
        int len = (list[i].stable_length() < MIN_FRAME) ? MIN_FRAME : list[i].stable_length();
        vl_frame f = send(p, list[i], len);
        if (f.cause == KEPT) give_queue_credit(f.queue, f.cells);
      end
      // frames whose last byte is hashed
      for (int len = MIN_FRAME; len <= 64; len += 2) begin
        vl_flow flow = header_flow(p, KIND_IPV6, 1);
        vl_frame f = send(p, flow, len);
        give_queue_credit(f.queue, f.cells);
        flow = header_flow(p, KIND_IPV4, len % 4 == 0);
        flow.ihl = (len % 4 == 0) ? 10 : 11;
        f = send(p, flow, len);
        give_queue_credit(f.queue, f.cells);
      end
      // one drop on every port, for the counter clears below
      void'(send(p, list[0], 40));
    end
    wait_idle();
  endtask

  task clear_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cnt_rx[p] == 0 || cnt_drop[p] == 0) fail($sformatf("port %0d has no frame counted before the clear", p));
      reg_write(PR_RX_FRAMES + p, $urandom);
      reg_write(PR_DROP_FRAMES + p, $urandom);
      reg_write(PR_DROP_CAUSE + p, $urandom);
      cnt_rx[p] = 0;
      cnt_drop[p] = 0;
      cnt_cause[p] = '0;
    end
  endtask

  task test_smoke();
    check_register_map();
    note("register map checked");
    run_cases();
    check_counters("reference cases");
    note("IP headers and near misses on every port");
    header_fields();
    check_counters("header fields");
    clear_counters();
    check_counters("counters cleared");
  endtask

  // ---------------------------------------------------------------------------
  // workload: every port and lane busy
  // ---------------------------------------------------------------------------

  task test_workload();
    longint start, kept = 0, offered;
    configure_ports(12'h600);
    member_flows(1);
    latency_min = 4;
    latency_max = 8;
    traffic_max_len = 400;
    traffic_long_pct = 4;
    traffic_cell_limit = 110;

    note("all four ports at line rate with mixed frames, all four lanes");
    start = cycle;
    traffic_on = 1;
    run_cycles(6000);
    traffic_on = 0;
    wait_idle();
    offered = traffic_frames;
    foreach (frames[n]) if (frames[n].cause == KEPT) kept++;
    note($sformatf("%0d frames offered, %0d delivered in %0d cycles, lane words %0d %0d %0d %0d", offered,
                   frames_delivered, cycle - start, lane_words_seen[0], lane_words_seen[1], lane_words_seen[2],
                   lane_words_seen[3]));
    if (frames_delivered != kept) fail($sformatf("%0d frames delivered, %0d kept", frames_delivered, kept));
    for (int m = 0; m < NUM_MEMBERS; m++)
      if (lane_words_seen[m] == 0) fail($sformatf("lane %0d carried no word", m));
    check_counters("workload");
    lanes_from_backlog();
    check_counters("lanes from a backlog");
  endtask

  // Every grant goes to the lane with the fewest frames in flight and every
  // lane credit comes back in the cycle after its word, so no lane ever
  // waits for credit. Frames of 60 to 400 bytes end rows short, and grants
  // that take 1 to 16 cycles make lanes stop between frames and rejoin at
  // random. The next backlog builds while the last drains, since the ports
  // fill the buffer at a quarter of the rate at which the lanes empty it.
  task lanes_from_backlog();
    vl_frame list[$], backlog[$];
    longint start = cycle;
    configure_ports(12'h680);
    member_flows(0);
    member_override = -2;
    latency_min = 1;
    latency_max = 16;
    credit_delay = 1;
    watch_pauses = 1;
    streaming_cycles = 0;

    note("four lanes streaming from backlogs of 60- to 400-byte frames, lane credit back at once");
    for (int round = 0; round < 2; round++) begin
      backlog.delete();
      for (int p = 0; p < NUM_PORTS; p++) begin
        int cells = 0;
        for (int i = 0; ; i++) begin
          int len = int'($urandom_range(MIN_FRAME, 400));
          if (cells + frame_cells(len) > 28) break;
          backlog.push_back(send(p, port_flows[p][i % NUM_MEMBERS], len));
          cells += backlog[$].cells;
        end
      end
      wait_arrived(backlog);
      foreach (backlog[i]) give_queue_credit(backlog[i].queue, backlog[i].cells);
      list = {list, backlog};
    end
    wait_frames(list, 3000);
    wait_idle();
    note($sformatf("%0d frames in %0d cycles, %0d of them with three or four lanes inside a frame, %0d pauses",
                   list.size(), cycle - start, streaming_cycles, lane_pauses));
    if (streaming_cycles < 400)
      fail($sformatf("only %0d cycles with three or four lanes inside a frame", streaming_cycles));
    watch_pauses = 0;
    credit_delay = 2;
    member_override = -1;
  endtask

  // ---------------------------------------------------------------------------
  // stall: one lane stopped, the others slowed, queues deep
  // ---------------------------------------------------------------------------

  task test_stall();
    configure_ports(12'h700);
    member_flows(0);
    for (int q = 0; q < NUM_QUEUES; q++) set_weight(q, 4'($urandom_range(0, 4)));
    latency_min = 2;
    latency_max = 12;
    traffic_cell_limit = 120;
    traffic_max_len = 300;

    traffic_on = 1;
    run_cycles(400);
    note("lane 2 stopped, lanes 0, 1 and 3 at half rate");
    mac_ready_pct = '{50, 50, 0, 50};
    run_cycles(2500);
    note("lane 2 released");
    mac_ready_pct = '{100, 100, 100, 100};
    run_cycles(1500);
    note("lanes 0 and 3 stopped");
    mac_ready_pct = '{0, 100, 100, 0};
    run_cycles(1500);
    mac_ready_pct = '{100, 100, 100, 100};
    traffic_on = 0;
    wait_idle();
    note($sformatf("%0d frames delivered, %0d requests, %0d refused", frames_delivered, requests, refusals));
    check_counters("stall");
  endtask

  // ---------------------------------------------------------------------------
  // credits
  // ---------------------------------------------------------------------------

  // The grant order of two queues under weighted round robin, with every
  // frame waiting and its credit in place.
  task weighted_round_robin(int weight_a, int weight_b, int expected[$]);
    int queue_a = queue_of(2, 0), queue_b = queue_of(3, 0);
    vl_frame list[$];
    vl_flow flow_a = raw_flow(2), flow_b = raw_flow(3);
    set_weight(queue_a, 4'(weight_a));
    set_weight(queue_b, 4'(weight_b));
    for (int i = 0; i < 6; i++) list.push_back(send(2, flow_a, MIN_FRAME + 4 * i));
    for (int i = 0; i < 6; i++) list.push_back(send(3, flow_b, MIN_FRAME + 4 * i));
    wait_arrived(list);
    run_cycles(20);
    grant_queues.delete();
    give_queue_credit(queue_a, 6 * frame_cells(MIN_FRAME + 20));
    give_queue_credit(queue_b, 6 * frame_cells(MIN_FRAME + 20));
    wait_frames(list, 3000);
    foreach (expected[i])
      if (i >= grant_queues.size() || grant_queues[i] != (expected[i] ? queue_b : queue_a)) begin
        string text = "";
        foreach (grant_queues[k]) text = {text, $sformatf(" %0d", grant_queues[k])};
        fail($sformatf("weights %0d and %0d: grant order of queues %0d and %0d was%s", weight_a, weight_b,
                       queue_a, queue_b, text));
        break;
      end
  endtask

  task test_credits();
    vl_frame a, b, c, d, list[$];
    vl_flow flow;

    // Every queue's credit is 0 from the reset, so the weights and the head
    // of line come first.
    configure_ports(12'h300);
    note("queue weights 3 and 1, then 0 and 2, then 15 and 1");
    member_override = -2;
    latency_min = 1;
    latency_max = 1;
    weighted_round_robin(3, 1, '{0, 0, 0, 1, 0, 0, 0, 1});
    weighted_round_robin(0, 2, '{0, 1, 1, 0, 1, 1, 0, 1});
    weighted_round_robin(15, 1, '{0, 0, 0, 0, 0, 0, 1});
    wait_idle();
    member_override = -1;
    latency_min = 2;
    latency_max = 6;

    note("a frame leaves only with the credit for all its cells");
    flow = class_flow(2, TC_TOP);
    a = send(2, flow, 150);
    b = send(2, flow, 150);
    give_queue_credit(a.queue, 5);
    list = '{a, b};
    wait_arrived(list);
    list = '{a};
    wait_frames(list, 1000);
    run_cycles(100);
    if (b.state != FS_QUEUED) fail($sformatf("a frame without enough credit is %s", b.state.name()));
    check_credit(a.queue, "second frame waiting");
    reg_check(PR_QUEUE_CELLS + a.queue, 3, "second frame waiting: QUEUE_CELLS");
    give_queue_credit(queue_of(2, 0), 10);
    give_queue_credit(queue_of(3, TC_TOP), 10);
    run_cycles(150);
    if (b.state != FS_QUEUED) fail("credit of another queue let a frame leave");
    give_queue_credit(a.queue, 1);
    list = '{b};
    wait_frames(list, 1000);
    check_credit(a.queue, "one cell added");

    note("the head frame holds back the smaller frame behind it");
    flow = raw_flow(3);
    c = send(3, flow, MAX_FRAME);
    d = send(3, flow, MIN_FRAME);
    list = '{c, d};
    wait_arrived(list);
    run_cycles(150);
    if (c.state != FS_QUEUED || d.state != FS_QUEUED) fail("frames left a queue whose head frame lacks credit");
    reg_check(PR_QUEUE_CELLS + c.queue, 26, "head frame waiting: QUEUE_CELLS");
    give_queue_credit(c.queue, 24 - credit[c.queue]);
    list = '{c};
    wait_frames(list, 1000);
    run_cycles(100);
    if (d.state != FS_QUEUED) fail("with credit for the head frame only, the frame behind it left");
    give_queue_credit(c.queue, 2);
    list = '{d};
    wait_frames(list, 1000);
    wait_idle();
    check_credit(c.queue, "head of line");

    note("credit words that match no port, one port and two ports");
    set_ecid(0, 12'h101);
    set_ecid(1, 12'h102);
    set_ecid(2, 12'h102);
    set_ecid(3, 12'h000);
    give_credit(12'h101, 0, 5);
    give_credit(12'h102, TC_TOP, 7);
    give_credit(12'h000, 0, 50);
    give_credit(12'hABC, 0, 9);
    give_credit(12'h101, TC_TOP, 11);
    give_credit(12'h102, 0, 13);
    give_credit(12'h001, 0, 17);
    wait_credit_sent();
    for (int q = 0; q < NUM_QUEUES; q++) check_credit(q, "single and double matches");
    set_ecid(3, 12'h102);
    give_credit(12'h102, TC_TOP, 3);
    wait_credit_sent();
    set_ecid(0, 12'h102);
    give_credit(12'h102, 0, 1);
    wait_credit_sent();
    for (int q = 0; q < NUM_QUEUES; q++) check_credit(q, "three and four matches");

    note("words on consecutive cycles, and saturation at 4095");
    configure_ports(12'h300);
    for (int i = 0; i < 24; i++) give_credit(12'h300 + 12'(i % 4), i % NUM_TC, i + 1);
    give_credit(12'h300, TC_TOP, 4000);
    give_credit(12'h300, TC_TOP, 4000);
    give_credit(12'h301, 0, 4095);
    give_credit(12'h301, 0, 4095);
    wait_credit_sent();
    for (int q = 0; q < NUM_QUEUES; q++) check_credit(q, "saturation");

    note("a frame from a saturated queue");
    list = '{send(0, class_flow(0, TC_TOP), 1000), send(1, raw_flow(1), 200)};
    wait_frames(list, 2000);
    wait_idle();
    check_credit(queue_of(0, TC_TOP), "after a frame from a saturated queue");
    check_credit(queue_of(1, 0), "after a frame from a saturated queue");

    reg_expect_error(PR_CREDIT + queue_of(0, TC_TOP), 1, 32'h0);
    check_credit(queue_of(0, TC_TOP), "write to CREDIT refused");
    check_counters("credits");
  endtask

  // ---------------------------------------------------------------------------
  // errors: drop causes, queue caps, buffer exhaustion
  // ---------------------------------------------------------------------------

  // Frames of one port, one after the other. A dropped frame's cells are
  // released by a chain walk of one cell per cycle, so each frame is
  // followed by 40 quiet cycles.
  task send_in_turn(vl_frame list[$]);
    foreach (list[i]) begin
      vl_frame one[$] = '{list[i]};
      offer(list[i], list[i].dynamic_cause);
      wait_arrived(one);
      run_cycles(40);
    end
  endtask

  function vl_frame make(int p, vl_flow flow, int len, bit mac_error = 0, int cause = KEPT);
    vl_frame f = make_frame(p, flow, len, mac_error);
    f.dynamic_cause = cause;
    return f;
  endfunction

  int          sequences_done;

  task sequence_in_turn(vl_frame list[$]);
    send_in_turn(list);
    sequences_done++;
  endtask

  task run_sequences(vl_frame lists[NUM_PORTS][$]);
    int count = 0;
    sequences_done = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic vl_frame list[$] = lists[p];
      if (list.size() == 0) continue;
      count++;
      fork
        sequence_in_turn(list);
      join_none
    end
    while (sequences_done < count) @(negedge clk);
  endtask

  task check_cells(int free_cells, int q0, int cells0, int q1 = -1, int cells1 = 0, string where = "");
    reg_check(PR_FREE_CELLS, 32'(free_cells), {where, ": FREE_CELLS"});
    reg_check(PR_QUEUE_CELLS + q0, 32'(cells0), $sformatf("%s: QUEUE_CELLS[%0d]", where, q0));
    if (q1 >= 0) reg_check(PR_QUEUE_CELLS + q1, 32'(cells1), $sformatf("%s: QUEUE_CELLS[%0d]", where, q1));
  endtask

  // Frames of the given ports, starting in the same cycle
  function void send_together(ref vl_frame list[$], input int len, input logic [3:0] ports, input bit mac_error);
    longint start = cycle + 4;
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p]) begin
        port_start_at[p] = start;
        list.push_back(send(p, class_flow(p, TC_TOP), len, mac_error));
      end
  endfunction

  // Cells are taken lowest first, so two rounds of long dropped frames, the
  // second above 64 held cells, return every cell through the chain walk.
  // A frame of a port with E-CID 0 takes no cell. Then 128 cells of short
  // frames must fit, and leave in order. The last two frames of port 0 wait
  // in one queue with their head cells at 117 and 119, so the queue's link
  // from cell 117 holds a cell number with bit 1 set.
  task cell_sweep();
    vl_frame list[$], held[$];
    int cells_held [NUM_QUEUES];
    logic [11:0] ecid3 = cfg_ecid[3];

    for (int q = 0; q < NUM_QUEUES; q++) cells_held[q] = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_cap(queue_of(p, TC_TOP), CAP_RESET);
      if (credit[queue_of(p, TC_TOP)] != 0)
        fail($sformatf("queue %0d has %0d cells of credit before the cell sweep", queue_of(p, TC_TOP),
                       credit[queue_of(p, TC_TOP)]));
    end
    send_together(list, MAX_FRAME, 4'b1111, 1);
    wait_arrived(list);
    run_cycles(150);
    set_ecid(3, 12'h000);
    list.delete();
    send_together(list, 300, 4'b1000, 0);
    wait_arrived(list);
    set_ecid(3, ecid3);
    run_cycles(40);

    send_together(held, 1000, 4'b1111, 0);
    wait_arrived(held);
    list.delete();
    send_together(list, MAX_FRAME, 4'b0111, 1);
    wait_arrived(list);
    run_cycles(150);
    foreach (held[i]) give_queue_credit(held[i].queue, held[i].cells);
    wait_frames(held, 4000);
    wait_idle();

    list.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      vl_flow flow = class_flow(p, TC_TOP);
      int left = (p == 0) ? 27 : 30;
      // two to four cells a frame, in random order, 117 in all
      while (left > 0) begin
        int cells = (left <= 4) ? left : int'($urandom_range(2, (left == 5) ? 3 : 4));
        list.push_back(send(p, flow, 64 * cells - 40));
        cells_held[list[$].queue] += list[$].cells;
        left -= cells;
      end
    end
    wait_arrived(list);

    // two cells, then nine behind them
    begin
      vl_flow flow = class_flow(0, TC_TOP);
      list.push_back(send(0, flow, 64 * 2 - 40));
      list.push_back(send(0, flow, 64 * 9 - 40));
      cells_held[list[$].queue] += 11;
    end
    wait_arrived(list);
    run_cycles(40);
    reg_check(PR_FREE_CELLS, 0, "128 cells held: FREE_CELLS");
    for (int q = 0; q < NUM_QUEUES; q++)
      if (cells_held[q] > 0) give_queue_credit(q, cells_held[q]);
    wait_frames(list, 6000);
  endtask

  task test_errors();
    vl_frame lists [NUM_PORTS][$];
    vl_frame list[$];
    vl_frame f;
    vl_flow flow;
    vl_flow fill [NUM_PORTS];
    logic [23:0] new_map;
    int runts[$] = '{1, 2, 13, 14, 59, 60, 61};
    int top0 = queue_of(0, TC_TOP), top1 = queue_of(1, TC_TOP), top2 = queue_of(2, TC_TOP),
        top3 = queue_of(3, TC_TOP);

    configure_ports(12'h200);
    set_ecid(3, 0);
    for (int p = 0; p < 3; p++) give_queue_credit(queue_of(p, 0), 100);
    wait_credit_sent();

    // Port 3 has E-CID 0, so the first cause in the order wins there.
    note("one drop cause on each port");
    flow = raw_flow(0);
    foreach (runts[i]) lists[0].push_back(make(0, flow, runts[i]));
    lists[0].push_back(make(0, flow, MAX_FRAME));
    flow = raw_flow(1);
    lists[1].push_back(make(1, flow, MAX_FRAME + 1));
    lists[1].push_back(make(1, flow, 61));
    // Oversize frames past 2048 and 4096 bytes. A length counted modulo a
    // power of two would make the first a runt and keep the second.
    lists[1].push_back(make(1, flow, 2048 + 40));
    lists[1].push_back(make(1, flow, 4096 + 100));
    lists[1].push_back(make(1, flow, 64));
    flow = raw_flow(2);
    lists[2].push_back(make(2, flow, 1600, 1));
    lists[2].push_back(make(2, flow, 100, 1));
    lists[2].push_back(make(2, flow, 200));
    flow = raw_flow(3);
    lists[3].push_back(make(3, flow, 100));
    lists[3].push_back(make(3, flow, 30, 1));
    lists[3].push_back(make(3, flow, 40));
    lists[3].push_back(make(3, flow, 1600));
    run_sequences(lists);
    wait_idle();
    check_counters("drop causes");

    note("a cap of 10 and a cap of 0");
    set_ecid(3, 12'h203);
    set_cap(top1, 10);
    set_cap(top2, 0);
    for (int p = 0; p < NUM_PORTS; p++) lists[p].delete();
    flow = class_flow(1, TC_TOP);
    lists[1].push_back(make(1, flow, 200));
    lists[1].push_back(make(1, flow, 200));
    lists[1].push_back(make(1, flow, 200, 0, CAUSE_QUEUE_CAP));
    lists[1].push_back(make(1, flow, MIN_FRAME));
    lists[2].push_back(make(2, class_flow(2, TC_TOP), MIN_FRAME, 0, CAUSE_QUEUE_CAP));
    lists[2].push_back(make(2, class_flow(2, 0), MIN_FRAME));
    run_sequences(lists);
    run_cycles(40);
    reg_check(PR_QUEUE_CELLS + top1, 10, "cap of 10: QUEUE_CELLS");
    reg_check(PR_QUEUE_CELLS + top2, 0, "cap of 0: QUEUE_CELLS");
    give_queue_credit(top1, 10);
    wait_idle();

    // The top class has no credit, so its frames stay. Port 0 fills its
    // queue to a cap of 20 cells, ports 1 and 2 take 40 cells each and port
    // 3 takes 15, so 13 stay free.
    note("queue cap and buffer filled");
    set_cap(top0, 20);
    set_cap(top1, CAP_RESET);
    set_cap(top2, CAP_RESET);
    for (int p = 0; p < NUM_PORTS; p++) begin
      lists[p].delete();
      fill[p] = class_flow(p, TC_TOP);
    end
    lists[0].push_back(make(0, fill[0], 600));
    lists[0].push_back(make(0, fill[0], 700, 0, CAUSE_QUEUE_CAP));
    lists[0].push_back(make(0, fill[0], 620));
    lists[0].push_back(make(0, fill[0], MIN_FRAME, 0, CAUSE_QUEUE_CAP));
    for (int p = 1; p <= 2; p++) begin
      lists[p].push_back(make(p, fill[p], MAX_FRAME));
      lists[p].push_back(make(p, fill[p], 1000));
    end
    lists[3].push_back(make(3, fill[3], 900));
    run_sequences(lists);
    check_cells(13, top0, 20, top1, 40, "queues filled");

    send_in_turn('{make(3, fill[3], 850, 0, CAUSE_BUFFER_FULL)});
    check_cells(13, top3, 15, .where("one cell short"));
    send_in_turn('{make(3, fill[3], 800)});
    check_cells(0, top0, 20, top3, 28, "buffer full");
    for (int p = 0; p < NUM_PORTS; p++) lists[p].delete();
    lists[3] = '{make(3, fill[3], MIN_FRAME, 0, CAUSE_BUFFER_FULL), make(3, fill[3], 30)};
    lists[1] = '{make(1, fill[1], 100, 1), make(1, fill[1], MIN_FRAME, 0, CAUSE_BUFFER_FULL)};
    lists[2] = '{make(2, fill[2], 40), make(2, class_flow(2, TC_TOP), 100, 0, CAUSE_BUFFER_FULL)};
    run_sequences(lists);
    check_cells(0, top1, 40, top2, 40, "drops while full");
    for (int p = 0; p < NUM_PORTS; p++)
      reg_check(PR_DROP_CAUSE + p, {26'h0, cnt_cause[p]}, $sformatf("buffer full: DROP_CAUSE[%0d]", p));
    for (int p = 0; p < NUM_PORTS; p++) give_queue_credit(queue_of(p, TC_TOP), queue_cells[queue_of(p, TC_TOP)]);
    wait_idle();

    note("the configuration is read at the first byte only");
    flow = raw_flow(0);
    f = send(0, flow, MAX_FRAME);
    give_queue_credit(f.queue, f.cells);
    while (f.state != FS_SENDING || port_index[0] < 200) @(negedge clk);
    new_map = 24'($urandom);
    reg_write(PR_ECID + 0, 32'h0000_0ABC);
    reg_write(PR_PORT_PCP + 0, 32'h0000_0005);
    reg_write(PR_PCP_MAP, {8'h0, new_map});
    if (f.state != FS_SENDING) fail("the configuration changed after the frame had ended");
    cfg_ecid[0] = 12'hABC;
    cfg_port_pcp[0] = 3'd5;
    cfg_pcp_map = new_map;
    list = '{f, send(0, flow, 300)};
    give_queue_credit(list[1].queue, list[1].cells);
    wait_frames(list, 4000);
    wait_idle();
    set_pcp_map(pcp_map_reset());

    note("every cell through a drop and a queue, then all 128 cells held");
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q % NUM_TC == TC_TOP && credit[q] != 0) fail($sformatf("queue %0d kept %0d cells of credit", q, credit[q]));
    cell_sweep();
    wait_idle();

    // counters clear on a write
    reg_write(PR_RX_FRAMES + 0, $urandom);
    reg_write(PR_DROP_FRAMES + 1, 32'h0);
    reg_write(PR_DROP_CAUSE + 2, 32'hFFFF_FFFF);
    cnt_rx[0] = 0;
    cnt_drop[1] = 0;
    cnt_cause[2] = '0;
    check_counters("errors");
  endtask

  // ---------------------------------------------------------------------------
  // refusals: blocked queues, retries and discarded frames
  // ---------------------------------------------------------------------------

  task test_refusals();
    vl_frame list[$], first;
    vl_flow flows [NUM_PORTS];
    longint refused_before [NUM_QUEUES];
    longint refused_cycle;
    configure_ports(12'h400);
    for (int p = 0; p < NUM_PORTS; p++) flows[p] = raw_flow(p, p, 3);

    // Every queue is retried 64 cycles after its refusal, or a few more, so
    // each of the eight must be refused at least seven times.
    note("every request refused for 600 cycles");
    hold_grants = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int tc = 0; tc < NUM_TC; tc++) begin
        vl_flow flow = class_flow(p, tc);
        for (int i = 0; i < 2; i++) list.push_back(send(p, flow, MIN_FRAME + 60 * i));
      end
    foreach (list[i]) give_queue_credit(list[i].queue, list[i].cells);
    wait_arrived(list);
    for (int q = 0; q < NUM_QUEUES; q++) refused_before[q] = refusal_count[q];
    run_cycles(600);
    for (int q = 0; q < NUM_QUEUES; q++)
      if (refusal_count[q] - refused_before[q] < 7)
        fail($sformatf("queue %0d was refused %0d times in 600 cycles", q, refusal_count[q] - refused_before[q]));
    hold_grants = 0;
    wait_frames(list, 3000);
    wait_idle();

    // Lane 1's MAC holds the first frame in its slot. The refused queue is
    // asked for again soon after that frame completes, long before its 64
    // cycles are out.
    note("a completion ends the wait of a refused queue");
    mac_ready_pct[1] = 0;
    member_override = 1;
    first = send(1, flows[1], MIN_FRAME);
    give_queue_credit(first.queue, first.cells);
    while (slot_last[1].size() < SLOT_WORDS) @(negedge clk);
    member_override = -1;
    hold_grants = 1;
    list = '{send(0, flows[0], MIN_FRAME)};
    give_queue_credit(list[0].queue, list[0].cells);
    while (refused_at[list[0].queue] < 0) @(negedge clk);
    refused_cycle = refused_at[list[0].queue];
    run_cycles(10);
    hold_grants = 0;
    mac_ready_pct[1] = 100;
    while (request_at[list[0].queue] < refused_cycle && cycle < refused_cycle + 200) @(negedge clk);
    if (request_at[list[0].queue] - refused_cycle > 48)
      fail($sformatf("a refused queue was asked for again %0d cycles after its refusal, with a completion at %0d",
                     request_at[list[0].queue] - refused_cycle, last_done_at - refused_cycle));
    wait_frames(list, 200);
    wait_idle();

    note("discarded frames give their cells back to their queues");
    member_flows(1);
    discard_pct = 50;
    latency_min = 1;
    latency_max = 8;
    meet_give_back = 1;
    refuse_pct = 15;
    traffic_on = 1;
    run_cycles(1500);
    note("lane 3 failed");
    lane_failed[3] = 1;
    run_cycles(800);
    lane_failed[3] = 0;
    run_cycles(500);
    traffic_on = 0;
    wait_idle();
    note($sformatf("%0d frames delivered, %0d discarded, %0d refusals", frames_delivered, frames_discarded, refusals));
    if (frames_discarded == 0) fail("no frame was discarded");
    check_counters("refusals");
  endtask

  // ---------------------------------------------------------------------------
  // reset: outputs in reset, a reset with a lane busy, and test mode
  // ---------------------------------------------------------------------------

  task frame_to_lane(int p, logic [11:0] ecid, int len, int member, output vl_frame frame);
    set_ecid(p, ecid);
    member_override = member;
    frame = send(p, raw_flow(p), len);
    give_queue_credit(frame.queue, frame.cells);
  endtask

  // Frames whose first byte comes in the first and in the second cycle with
  // rx_ready high after a reset, rx_valid low until then. The E-CIDs are 0
  // again, so both must be dropped and counted.
  task ready_after_reset();
    vl_frame first, second;
    longint released;
    int ports[$] = '{seed % NUM_PORTS, (seed + 1) % NUM_PORTS};

    quiet_ports = 1;
    reset_on();
    run_cycles(2 + 2 * seed);
    first = send(ports[0], raw_flow(ports[0]), 100);
    second = send(ports[1], raw_flow(ports[1]), 140);

    // rst_n rises at the step of the next falling edge
    @(negedge clk);
    #(period_ns / 16.0);
    released = cycle + 1;
    port_start_at[ports[0]] = 0;
    port_start_at[ports[1]] = released + 3;
    reset_want = 0;
    while (in_reset) @(negedge clk);
    quiet_ports = 0;
    wait_arrived('{first, second});
    run_cycles(40);

    if (first.start_cycle != released + 2 || second.start_cycle != released + 3)
      fail($sformatf("frames began %0d and %0d cycles after rst_n rose, expected 2 and 3",
                     first.start_cycle - released, second.start_cycle - released));
    if (first.state != FS_DROPPED || second.state != FS_DROPPED)
      fail($sformatf("the bench holds the frames %s and %s, expected both dropped", first.state.name(),
                     second.state.name()));
    reg_check(PR_DROP_FRAMES + ports[0], 1,
              $sformatf("frame from the first cycle of rx_ready: DROP_FRAMES[%0d]", ports[0]));
    reg_check(PR_DROP_CAUSE + ports[0], 32'(1 << CAUSE_ECID_ZERO),
              $sformatf("frame from the first cycle of rx_ready: DROP_CAUSE[%0d]", ports[0]));
    reg_check(PR_DROP_FRAMES + ports[1], 1,
              $sformatf("frame from the second cycle of rx_ready: DROP_FRAMES[%0d]", ports[1]));
    reg_check(PR_DROP_CAUSE + ports[1], 32'(1 << CAUSE_ECID_ZERO),
              $sformatf("frame from the second cycle of rx_ready: DROP_CAUSE[%0d]", ports[1]));
  endtask

  task test_reset();
    int busy_lane = seed % NUM_MEMBERS;
    int later_lane = (seed + 1) % NUM_MEMBERS;
    int busy_port = seed % NUM_PORTS;
    int later_port = (seed + 2) % NUM_PORTS;
    int wait_cycles = 0;
    vl_frame frame, list[$];

    note("frames in the first two cycles of rx_ready after a reset");
    ready_after_reset();

    note("reset with a lane busy");
    frame_to_lane(busy_port, 12'h5A0 + 12'(seed), 400, busy_lane, frame);
    while (lane_frames[busy_lane].size() == 0 || lane_word[busy_lane] < 24) begin
      @(negedge clk);
      if (++wait_cycles > 1000) begin
        fail($sformatf("lane %0d sent %0d words of %0d", busy_lane, lane_word[busy_lane], frame.words));
        break;
      end
    end
    if (eg_valid[busy_lane] !== 1'b1 || eg_data[32*busy_lane +: 32] === '0)
      fail($sformatf("lane %0d not busy when rst_n fell: eg_valid %b, eg_data %h", busy_lane,
                     eg_valid[busy_lane], eg_data[32*busy_lane +: 32]));
    note($sformatf("rst_n falls with lane %0d at word %0d of %0d, eg_data %h", busy_lane, lane_word[busy_lane],
                   frame.words, eg_data[32*busy_lane +: 32]));
    reset_on();
    run_cycles(7);
    reset_off();
    run_cycles(20);

    reg_check(PR_ECID + busy_port, 32'h0, "ECID after reset");
    reg_check(PR_FREE_CELLS, 32'(NUM_CELLS), "FREE_CELLS after reset");
    check_config("after reset");

    note("a whole frame after reset");
    frame_to_lane(later_port, 12'h3C0 + 12'(seed), 100, later_lane, frame);
    list = '{frame};
    wait_frames(list, 400);
    wait_idle();
    check_counters("after reset");

    // With test_mode high rst_n reaches every flip-flop at once, so every
    // output is 0 before the next rising edge.
    note("reset in test mode with traffic running");
    member_override = -1;
    configure_ports(12'h3D0);
    member_flows(0);
    traffic_on = 1;
    run_cycles(300 + 40 * seed);
    traffic_on = 0;

    // The bench moves rst_n itself here, after this falling edge's step, so
    // that it falls in the same cycle as test_mode rises.
    @(negedge clk);
    #(period_ns / 16.0);
    rst_n = 1'b0;
    test_mode = 1'b1;
    reset_want = 1;
    #(period_ns / 8.0);
    begin
      string text = nonzero_outputs();
      if (text != "") fail($sformatf("outputs not 0 before the edge after rst_n fell in test mode:%s", text));
    end
    while (!in_reset) @(negedge clk);
    run_cycles(4);
    test_mode = 1'b0;
    run_cycles(4);
    reset_off();
    run_cycles(20);
    configure_ports(12'h3E0);
    member_flows(0);
    traffic_on = 1;
    run_cycles(300);
    traffic_on = 0;
    wait_idle();
    check_counters("after the test mode reset");
  endtask

  // ---------------------------------------------------------------------------
  // random: everything at once
  // ---------------------------------------------------------------------------

  task test_random();
    configure_ports(12'($urandom_range(1, 4000)));
    for (int p = 0; p < NUM_PORTS; p++) set_port_pcp(p, 3'($urandom));
    set_pcp_map(24'($urandom));
    for (int q = 0; q < NUM_QUEUES; q++) begin
      set_weight(q, 4'($urandom));
      set_cap(q, 8'($urandom_range(40, 255)));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_flows[p].delete();
      for (int i = 0; i < 6; i++) begin
        vl_flow flow = new();
        flow.randomize_fields();
        flow.bucket = bucket_of(flow, cfg_ecid[p]);
        port_flows[p].push_back(flow);
      end
    end
    traffic_bad_pct = 10;
    traffic_gap_max = 40;
    traffic_max_len = 700;
    latency_min = 1;
    latency_max = 30;
    refuse_pct = 10;
    discard_pct = 20;
    traffic_on = 1;
    for (int round = 0; round < 8; round++) begin
      for (int m = 0; m < NUM_MEMBERS; m++) mac_ready_pct[m] = int'($urandom_range(0, 4)) * 25;
      for (int b = 0; b < NUM_BUCKETS; b++) table_member[b] = int'($urandom_range(0, NUM_MEMBERS - 1));
      run_cycles(1500);
    end
    mac_ready_pct = '{100, 100, 100, 100};
    traffic_on = 0;
    wait_idle();
    note($sformatf("%0d frames offered, %0d delivered, %0d discarded, %0d refusals", traffic_frames,
                   frames_delivered, frames_discarded, refusals));
    check_counters("random");
  endtask
