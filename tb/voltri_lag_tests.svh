  // Tests of the top-level bench, included in its class

  localparam int TC_TOP = NUM_TC - 1;

  // ---------------------------------------------------------------------------
  // Shared helpers
  // ---------------------------------------------------------------------------

  function void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function bit port_mid_frame();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (port_frame[g][p] != null && port_index[g][p] > 0) return 1;
    return 0;
  endfunction

  task wait_arrived(vl_frame list[$]);
    bit busy = 1;
    while (busy) begin
      @(negedge clk);
      busy = 0;
      foreach (list[i]) if (list[i].state == FS_WAITING || list[i].state == FS_SENDING) busy = 1;
    end
  endtask

  task check_moved_buckets(int buckets[$], int member, bit pending, int target, string where);
    // a few entries of each list, since every read costs about 18 cycles
    foreach (buckets[i])
      if (i < 3) check_table_entry(buckets[i], member, pending, target, 0, where);
  endtask

  task check_table_sample(string where, int count = 6);
    for (int i = 0; i < count; i++) begin
      int b = (i < 2) ? 255 * i : int'($urandom_range(0, NUM_BUCKETS - 1));
      if (table_member[b] >= 0) check_table_entry(b, table_member[b], 0, 0, 0, where);
    end
  endtask

  // ---------------------------------------------------------------------------
  // smoke: register map and the reference cases
  // ---------------------------------------------------------------------------

  task check_register_map();
    logic [31:0] value;
    logic [1:0] bresp, rresp;
    bit done;
    int unmapped_top[$] = '{'h0008, 'h004C, 'h0100, 'h0800, 'h2000, 'hFFFC};
    int unmapped_part[$] = '{'h09, 'h0F, 'h1C, 'h21, 'h3F, 'hBF, 'hC0, 'hFF};
    int queue_bases[$] = '{PR_QUEUE_CAP, PR_QUEUE_WEIGHT, PR_CREDIT, PR_QUEUE_CELLS};

    // queue registers stop at NUM_QUEUES
    if (NUM_QUEUES < 32) foreach (queue_bases[i]) unmapped_part.push_back(queue_bases[i] + NUM_QUEUES);

    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_STATUS, 32'h0000_0FF0, "STATUS after the sweep");

    // reset values: group 0 in full, a port and a queue of the others
    check_config("reset values", 4'b0001);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      reg_check(part_reg(g, PR_FREE_CELLS), NUM_CELLS, $sformatf("reset values: FREE_CELLS[%0d]", g));
      if (g % 2 == 0) reg_check(part_reg(g, PR_CREDIT + NUM_QUEUES - 1 - g), 0, $sformatf("reset values: CREDIT[%0d]", g));
      else reg_check(part_reg(g, PR_QUEUE_CELLS + g), 0, $sformatf("reset values: QUEUE_CELLS[%0d]", g));
    end
    for (int i = 0; i < 4; i++) check_table_entry(i * 85, (i * 85) % NUM_MEMBERS, 0, 0, 0, "reset values");

    // widths: all ones into every configuration register of group 1
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(part_reg(1, PR_ECID + p), 32'hFFFF_FFFF);
      reg_write(part_reg(1, PR_PORT_PCP + p), 32'hFFFF_FFFF);
      cfg_ecid[1][p] = 12'hFFF;
      cfg_port_pcp[1][p] = 3'h7;
    end
    reg_write(part_reg(1, PR_PCP_MAP), 32'hFFFF_FFFF);
    cfg_pcp_map[1] = 24'hFF_FFFF;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_write(part_reg(1, PR_QUEUE_CAP + q), 32'hFFFF_FFFF);
      reg_write(part_reg(1, PR_QUEUE_WEIGHT + q), 32'hFFFF_FFFF);
      cfg_cap[1][q] = 8'hFF;
      cfg_weight[1][q] = 4'hF;
    end
    check_config("all ones written", 4'b0010, 0);

    // random values into a port, the map and a queue of group 2
    set_ecid(2, 1, 12'($urandom));
    set_port_pcp(2, 3, 3'($urandom));
    set_pcp_map(2, 24'($urandom));
    set_cap(2, 1, 8'($urandom_range(64, 255)));
    set_weight(2, NUM_QUEUES - 2, 4'($urandom));
    reg_check(part_reg(2, PR_ECID + 1), {20'h0, cfg_ecid[2][1]}, "random values: ECID[2][1]");
    reg_check(part_reg(2, PR_PORT_PCP + 3), {29'h0, cfg_port_pcp[2][3]}, "random values: PORT_PCP[2][3]");
    reg_check(part_reg(2, PR_PCP_MAP), {8'h0, cfg_pcp_map[2]}, "random values: PCP_MAP[2]");
    reg_check(part_reg(2, PR_QUEUE_CAP + 1), {24'h0, cfg_cap[2][1]}, "random values: QUEUE_CAP[2][1]");
    reg_check(part_reg(2, PR_QUEUE_WEIGHT + NUM_QUEUES - 2), {28'h0, cfg_weight[2][NUM_QUEUES - 2]},
              "random values: QUEUE_WEIGHT[2]");

    // refused accesses change nothing
    reg_expect_error(REG_ID, 1);
    reg_expect_error(REG_STATUS, 1);
    foreach (unmapped_top[i]) reg_expect_error(unmapped_top[i], i % 2);
    foreach (unmapped_part[i]) begin
      int g = i % NUM_GROUPS;
      if (i % 2 == 0) reg_expect_error(part_reg(g, unmapped_part[i]), 0);
      else reg_expect_error(part_reg(g, unmapped_part[i]), 1, 32'h0000_0001);
    end
    reg_expect_error(part_reg(0, PR_FREE_CELLS), 1, 32'h0);
    reg_expect_error(part_reg(1, PR_CREDIT + NUM_QUEUES - 1), 1, 32'h0000_0FFF);
    reg_expect_error(part_reg(2, PR_QUEUE_CELLS + 1), 1, 32'h0000_00FF);
    reg_expect_error(part_reg(0, PR_ECID + 1), 1, 32'h0000_0ABC, 4'h0);
    reg_expect_error(part_reg(1, PR_ECID + 2), 1, 32'h0000_0ABC, 4'h7);
    reg_expect_error(part_reg(2, PR_PCP_MAP), 1, 32'h0000_0000, 4'hE);
    reg_expect_error(part_reg(3, PR_QUEUE_CAP + NUM_QUEUES - 1), 1, 32'h0000_0001, 4'h1);
    reg_expect_error(part_reg(1, PR_ECID + 1) + 1, 1, 32'h0000_0123);
    reg_expect_error(part_reg(3, PR_PCP_MAP) + 2, 0);
    reg_expect_error(REG_ID + 1, 0);
    reg_expect_error(REG_CR_WORDS + 2, 1);
    reg_expect_error(table_reg(7) + 1, 1, 32'h0000_0002);
    reg_expect_error(table_reg(7), 1, 32'h0000_0002, 4'h1);
    reg_check(REG_ID, ID_VALUE, "ID after refused accesses");
    check_table_entry(7, 3, 0, 0, 0, "refused table writes");
    reg_check(part_reg(0, PR_ECID + 1), 0, "refused accesses: ECID[0][1]");
    reg_check(part_reg(1, PR_ECID + 2), 32'hFFF, "refused accesses: ECID[1][2]");
    reg_check(part_reg(1, PR_ECID + 1), 32'hFFF, "refused accesses: ECID[1][1]");
    reg_check(part_reg(2, PR_PCP_MAP), {8'h0, cfg_pcp_map[2]}, "refused accesses: PCP_MAP[2]");
    reg_check(part_reg(3, PR_QUEUE_CAP + NUM_QUEUES - 1), CAP_RESET, "refused accesses: QUEUE_CAP[3]");

    // a write and a read on the same edge: the write is served first
    for (int i = 0; i < 2; i++) begin
      logic [11:0] ecid = 12'($urandom);
      int g = 2 * i + 1;
      axi_access(1, part_reg(g, PR_ECID + 2), {20'hABCDE, ecid}, 4'hF, 1, part_reg(g, PR_ECID + 2),
                 bresp, rresp, value, done, 0);
      if (bresp !== OKAY || rresp !== OKAY || value !== {20'h0, ecid})
        fail($sformatf("write and read on one edge: responses %0d %0d, read %h, expected %h",
                       bresp, rresp, value, ecid));
      cfg_ecid[g][2] = ecid;
    end

    // Every configuration register of every group, the weights first. The
    // later writes to the same word index carry other low bits, so a write
    // that also lands in a second register shows.
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int q = 0; q < NUM_QUEUES; q++) set_weight(g, q, 4'($urandom));
      for (int q = 0; q < NUM_QUEUES; q++) set_cap(g, q, {4'($urandom_range(4, 15)), ~cfg_weight[g][q]});
      for (int p = 0; p < NUM_PORTS; p++) begin
        set_ecid(g, p, {8'($urandom), ~cfg_weight[g][PR_ECID + p]});
        set_port_pcp(g, p, ~cfg_weight[g][PR_PORT_PCP + p][2:0]);
      end
      set_pcp_map(g, 24'($urandom));
    end
    check_config("every register written", 4'hF, 0);

    // the cases expect the reset PCP map
    for (int g = 0; g < NUM_GROUPS; g++) set_pcp_map(g, pcp_map_reset());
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

  // Offer case i at a port whose E-CID and PCP it needs are in place. The
  // reference model's expectation is what the design is held to, and the
  // bench's own prediction must agree with it.
  function void offer_case(int g, int p, int i);
    vl_case c = case_list[i];
    vl_frame f = new();
    f.numbered = 0;
    f.number = i;
    f.group = g;
    f.port = p;
    f.data = c.data;
    f.mac_error = c.mac_error;
    f.predict(c.ecid, c.pcp, cfg_pcp_map[g], KEPT);
    if (f.cause != c.cause)
      fail($sformatf("case %0d: the reference model drops with cause %0d, the bench with %0d", i, c.cause, f.cause));
    if (c.cause == KEPT && (f.bucket != c.bucket || f.tc != c.tc))
      fail($sformatf("case %0d: the reference model gives bucket %0d class %0d, the bench %0d and %0d",
                     i, c.bucket, c.tc, f.bucket, f.tc));
    if (c.cause == KEPT && f.upstream[12:19] != c.tag)
      fail($sformatf("case %0d: the reference model gives E-tag %s, the bench %s", i,
                     bytes_text(c.tag, 0, 8), bytes_text(f.upstream, 12, 8)));
    f.cause = c.cause;
    f.bucket = c.bucket;
    f.tc = c.tc;
    f.queue = queue_of(p, c.tc);
    for (int k = 0; k < 8 && c.cause == KEPT; k++) f.upstream[12 + k] = c.tag[k];
    f.member = (c.cause == KEPT) ? c.bucket % NUM_MEMBERS : -1;
    f.fixed = 1;
    offer(f);
  endfunction

  // One port works through its share of the cases. The port reads its
  // configuration at a frame's first byte, so a new E-CID is written only
  // once the previous frame has begun.
  task case_slot(int g, int p, int cases[$]);
    foreach (cases[k]) begin
      vl_case c = case_list[cases[k]];
      if (cfg_ecid[g][p] != c.ecid || cfg_port_pcp[g][p] != c.pcp) begin
        while (port_queue[g][p].size() > 0 || (port_frame[g][p] != null && port_index[g][p] < 8))
          @(negedge clk);
        if (cfg_ecid[g][p] != c.ecid) set_ecid(g, p, c.ecid);
        if (cfg_port_pcp[g][p] != c.pcp) set_port_pcp(g, p, c.pcp);
      end
      offer_case(g, p, cases[k]);
    end
    slots_done++;
  endtask

  // The cases run on all 16 ports at once. Each case goes to the port with
  // the least work, where a change of E-CID or PCP counts as 40 bytes, and
  // a port takes its cases grouped by the configuration they need.
  task run_cases();
    int order[$];
    int slot_bytes [NUM_GROUPS * NUM_PORTS];
    int slot_cases [NUM_GROUPS * NUM_PORTS][$];
    int slot_cells [NUM_GROUPS * NUM_PORTS][NUM_TC];
    int kept = 0, longest = 0;

    read_cases();
    foreach (case_list[i]) begin
      int found = -1;
      foreach (combo_first[c])
        if (case_list[combo_first[c]].ecid == case_list[i].ecid &&
            case_list[combo_first[c]].pcp == case_list[i].pcp) found = c;
      if (found < 0) begin
        found = combo_first.size();
        combo_first.push_back(i);
      end
      case_combo.push_back(found);
    end
    for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++) begin
      slot_bytes[s] = 0;
      for (int tc = 0; tc < NUM_TC; tc++) slot_cells[s][tc] = 0;
    end

    // longest cases first, each combination's cases in file order
    foreach (case_list[i]) order.push_back(i);
    order.sort(i) with (-case_list[i].data.size() * 256 + i);
    foreach (order[k]) begin
      int i = order[k];
      int best = -1, best_cost = 0;
      for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++) begin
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
    for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++) begin
      slot_cases[s].sort(i) with (case_combo[i] * 1024 + i);
      if (slot_bytes[s] > longest) longest = slot_bytes[s];
    end

    // credit for every kept case, matched through E-CIDs of its own
    for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++) set_ecid(s / NUM_PORTS, s % NUM_PORTS, 12'hE00 + 12'(s));
    for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++)
      for (int tc = 0; tc < NUM_TC; tc++)
        if (slot_cells[s][tc] > 0) give_credit(12'hE00 + 12'(s), tc, slot_cells[s][tc]);
    wait_credit_sent();

    slots_done = 0;
    for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++) begin
      automatic int slot = s;
      automatic int cases[$] = slot_cases[s];
      fork
        case_slot(slot / NUM_PORTS, slot % NUM_PORTS, cases);
      join_none
    end
    while (slots_done < NUM_GROUPS * NUM_PORTS) @(negedge clk);
    wait_idle();
    $display("cycle %0d: %0d reference cases (%0d kept) sent over %0d ports, at most %0d byte times on one",
             cycle, case_list.size(), kept, NUM_GROUPS * NUM_PORTS, longest);
  endtask

  // An IP flow, or one whose IP header follows an EtherType that differs
  // from the usual one in one byte, so that it hashes as a plain frame.
  function vl_flow header_flow(int g, int p, frame_kind_e kind, bit with_tag, logic [15:0] l3_type = 0);
    vl_flow flow = new();
    flow.kind = kind;
    flow.l3_type = l3_type;
    flow.vlan_tagged = with_tag;
    flow.vlan_pcp = 3'($urandom);
    flow.ip_version = (kind == KIND_IPV4) ? 4'h4 : 4'h6;
    flow.protocol = $urandom_range(0, 1) ? 8'd6 : 8'd17;
    flow.bucket = bucket_of(flow, cfg_ecid[g][p]);
    return flow;
  endfunction

  // Every port hashes IPv4 and IPv6 headers, tagged and untagged, and the
  // near misses of their EtherTypes. A wrong bucket shows as a wrong member
  // for three frames in four, so each case has two flows.
  task header_fields();
    logic [15:0] near_v4[$] = '{16'h0801, 16'h8800, 16'h0000};
    logic [15:0] near_v6[$] = '{16'h08DD, 16'h86DC, 16'h88DD};
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        vl_flow list[$];
        for (int with_tag = 0; with_tag < 2; with_tag++)
          for (int i = 0; i < 2; i++) begin
            list.push_back(header_flow(g, p, KIND_IPV4, with_tag));
            list.push_back(header_flow(g, p, KIND_IPV6, with_tag));
            list.push_back(header_flow(g, p, KIND_IPV4, with_tag, near_v4[(2 * i + with_tag + p) % 3]));
            list.push_back(header_flow(g, p, KIND_IPV6, with_tag, near_v6[(2 * i + with_tag + p) % 3]));
          end
        foreach (list[i]) begin
          int len = (list[i].stable_length() < MIN_FRAME) ? MIN_FRAME : list[i].stable_length();
          vl_frame f = send(g, p, list[i], len);
          if (f.cause == KEPT) give_queue_credit(g, f.queue, f.cells);
        end
        // one drop on every port, for the counter clears below
        void'(send(g, p, list[0], 40));
      end
    wait_idle();
  endtask

  // A write clears every counter of every port, and the top counters.
  task clear_counters();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (cnt_rx[g][p] == 0 || cnt_drop[g][p] == 0)
          fail($sformatf("port %0d of group %0d has no frame counted before the clear", p, g));
        reg_write(part_reg(g, PR_RX_FRAMES + p), $urandom);
        reg_write(part_reg(g, PR_DROP_FRAMES + p), $urandom);
        reg_write(part_reg(g, PR_DROP_CAUSE + p), $urandom);
        cnt_rx[g][p] = 0;
        cnt_drop[g][p] = 0;
        cnt_cause[g][p] = '0;
      end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      reg_write(REG_MEMBER_FRAMES + 4 * m, $urandom);
      reg_write(REG_MEMBER_DISCARDS + 4 * m, $urandom);
      cnt_member_frames[m] = 0;
    end
    reg_write(REG_REFUSALS, $urandom);
    reg_write(REG_MOVES, $urandom);
    cnt_refusals = 0;
    cnt_moves = 0;
  endtask

  task test_smoke();
    cnt_refusals = -1;
    check_register_map();
    note("register map checked");
    run_cases();
    check_counters("smoke");
    note("IP headers and near misses on every port");
    header_fields();
    note("counters cleared by a write");
    clear_counters();
    check_counters("counters cleared");
  endtask

  // ---------------------------------------------------------------------------
  // workload: the throughput figures
  // ---------------------------------------------------------------------------

  // words per cycle of each member in the window that meas_on opened
  function int member_pct(int m);
    if (meas_words[m] == 0) return 0;
    return int'((100 * meas_words[m]) / (meas_last[m] - meas_first[m] + 1));
  endfunction

  task start_measure(logic [3:0] members);
    for (int m = 0; m < NUM_MEMBERS; m++)
      if (members[m]) begin
        meas_on[m] = 1;
        meas_words[m] = 0;
      end
  endtask

  task test_workload();
    vl_frame offered[$], backlog[$], single[$], pair[$];
    longint delivered = 0;
    longint start;
    int accept_pct, worst_pct = 100, changes = 0;

    configure_ports(12'h600);
    cnt_refusals = -1;
    watch_pauses = 1;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_flows[g][p].delete();
        for (int i = 0; i < 4; i++) port_flows[g][p].push_back(raw_flow(g, p, p, 3));
        give_queue_credit(g, queue_of(p, 0), 16 * frame_cells(MIN_FRAME));
      end
    wait_credit_sent();

    note("every port at line rate with 60-byte frames, port j to member j");
    start = cycle + 4;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_start_at[g][p] = start;
        for (int i = 0; i < 16; i++) offered.push_back(send(g, p, port_flows[g][p][i % 4], MIN_FRAME));
      end
    wait_idle();
    foreach (offered[i]) if (offered[i].state == FS_DELIVERED) delivered++;
    accept_pct = int'((100 * delivered) / offered.size());
    $display("cycle %0d: %0d of %0d frames delivered", cycle, delivered, offered.size());
    $display("FIGURE ingress_accept_pct %0d", accept_pct);
    if (accept_pct < 100) fail($sformatf("ingress_accept_pct is %0d", accept_pct));

    note("a backlog of mixed sizes behind MACs that are not ready, then released");
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_LOW;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        int cells = 0;
        for (int i = 0; i < 8; i++) begin
          int len = (i == 0) ? int'($urandom_range(500, 800)) : int'($urandom_range(MIN_FRAME, 250));
          vl_frame f;
          if (cells + frame_cells(len) > 16) break;
          cells += frame_cells(len);
          f = send(g, p, port_flows[g][p][i % 4], len);
          give_queue_credit(g, f.queue, f.cells);
          backlog.push_back(f);
        end
      end
    while (ports_busy() || credit_busy()) @(negedge clk);
    run_cycles(200);
    start_measure(4'hF);
    @(negedge clk);
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_ALWAYS;
    wait_idle();
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      longint words = 0;
      int pct;
      meas_on[m] = 0;
      foreach (backlog[i]) if (backlog[i].sent_member == m) words += backlog[i].words;
      if (words != meas_words[m])
        fail($sformatf("member %0d moved %0d words after the release, the backlog held %0d", m, meas_words[m], words));
      pct = member_pct(m);
      $display("member %0d: %0d backlogged words in %0d cycles", m, meas_words[m], meas_last[m] - meas_first[m] + 1);
      if (pct < worst_pct) worst_pct = pct;
    end
    $display("FIGURE uplink_words_per_cycle_pct %0d", worst_pct);
    if (worst_pct < 100) fail($sformatf("uplink_words_per_cycle_pct is %0d", worst_pct));

    // Back-to-back 17-word frames: from one partition to member 0, and from
    // two partitions whose grants alternate to member 1.
    note("back-to-back 17-word frames from one and from two partitions");
    up_mode[0] = READY_LOW;
    up_mode[1] = READY_LOW;
    for (int p = 0; p < NUM_PORTS; p++) begin
      vl_flow flow = raw_flow(0, p, 0, 3);
      for (int i = 0; i < 8; i++) begin
        vl_frame f = send(0, p, flow, MIN_FRAME);
        give_queue_credit(0, f.queue, f.cells);
        single.push_back(f);
      end
    end
    for (int g = 1; g <= 2; g++) begin
      vl_flow flow = raw_flow(g, 0, 1, 3);
      for (int i = 0; i < 12; i++) begin
        vl_frame f = send(g, 0, flow, MIN_FRAME);
        give_queue_credit(g, f.queue, f.cells);
        pair.push_back(f);
      end
    end
    while (ports_busy() || credit_busy()) @(negedge clk);
    run_cycles(200);
    start_measure(4'b0011);
    @(negedge clk);
    up_mode[0] = READY_ALWAYS;
    up_mode[1] = READY_ALWAYS;
    wait_idle();
    meas_on[0] = 0;
    meas_on[1] = 0;
    $display("member 0: %0d words of one partition's 17-word frames in %0d cycles", meas_words[0],
             meas_last[0] - meas_first[0] + 1);
    $display("member 1: %0d words of two partitions' 17-word frames in %0d cycles", meas_words[1],
             meas_last[1] - meas_first[1] + 1);
    if (meas_words[0] != 17 * single.size() || member_pct(0) < 100)
      fail($sformatf("back-to-back frames of one partition: %0d words in %0d cycles", meas_words[0],
                     meas_last[0] - meas_first[0] + 1));
    if (meas_words[1] != 17 * pair.size() || member_pct(1) < 100)
      fail($sformatf("frames of two partitions on one member: %0d words in %0d cycles", meas_words[1],
                     meas_last[1] - meas_first[1] + 1));

    // the member's grant order alternated between the two partitions
    foreach (pair[i]) begin
      int from = -1;
      foreach (pair[k])
        if (pair[k].done_cycle < pair[i].done_cycle && (from < 0 || pair[k].done_cycle > pair[from].done_cycle))
          from = k;
      if (from >= 0 && pair[from].group != pair[i].group) changes++;
    end
    $display("member 1: the partition changed %0d times in %0d frames", changes, pair.size());
    if (changes < pair.size() / 4)
      fail($sformatf("member 1 changed partition only %0d times in %0d frames", changes, pair.size()));

    check_counters("workload", 0, 0);
    mixed_line_rate();
  endtask

  // Every port at line rate with 60- to 400-byte frames, port j to member j,
  // every MAC ready. Frame ends cut the partitions' buffer reads short, which
  // must not stop a member inside a frame.
  task mixed_line_rate();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_flows[g][p].delete();
        flow_turn[g][p] = 0;
        for (int i = 0; i < 4; i++) port_flows[g][p].push_back(raw_flow(g, p, p, 3));
      end
    traffic_min_len = MIN_FRAME;
    traffic_max_len = 400;
    traffic_long_pct = 0;
    traffic_gap_max = MIN_GAP;

    note("every port at line rate with 60- to 400-byte frames, port j to member j");
    traffic_on = 1;
    run_cycles(3000);
    traffic_on = 0;
    wait_idle();
    watch_pauses = 0;
    note($sformatf("%0d frames, %0d pauses inside a frame in the workload run", traffic_frames, up_pauses));
    check_counters("mixed frames at line rate", 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // failover
  // ---------------------------------------------------------------------------

  longint      return_cycles;

  // Three frames of every partition wait at every member, from several
  // queues and of several sizes. All links fall for three cycles, every
  // frame is discarded, and each queue gets the cells of its own frames
  // back.
  task discards_on_every_lane();
    vl_frame list[$];
    int queues[$];
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_LOW;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int m = 0; m < NUM_MEMBERS; m++)
        for (int k = 0; k < MAX_IN_FLIGHT; k++) begin
          int p = (m + k) % NUM_PORTS;
          int tc = (g + k) % NUM_TC;
          list.push_back(send(g, p, class_flow(g, p, tc, m, 3), MIN_FRAME + 64 * ((g + m + 2 * k) % 5) + k));
          give_queue_credit(g, list[$].queue, list[$].cells);
        end
    wait_arrived(list);
    wait_credit_sent();
    run_cycles(200);
    foreach (list[i])
      if (list[i].state == FS_DELIVERED) fail($sformatf("%s left while its MAC was not ready", list[i].name()));
    link_up = 4'h0;
    run_cycles(3);
    link_up = 4'hF;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      up_mode[m] = READY_RANDOM;
      wait_member_state(m, 0);
    end
    wait_idle();
    foreach (list[i]) begin
      if (list[i].state != FS_DISCARDED) fail($sformatf("%s is %s, not discarded", list[i].name(), list[i].state.name()));
      if (!(list[i].group * NUM_QUEUES + list[i].queue inside {queues}))
        queues.push_back(list[i].group * NUM_QUEUES + list[i].queue);
    end
    foreach (queues[i])
      if (credit_known[queues[i] / NUM_QUEUES][queues[i] % NUM_QUEUES])
        check_credit(queues[i] / NUM_QUEUES, queues[i] % NUM_QUEUES, "discards on every lane");
  endtask

  task test_failover();
    int orig [NUM_MEMBERS][$];
    logic [31:0] value, moves_before;
    vl_frame held[$], long_frames[$];
    vl_flow flow;
    longint start;
    int discards_before, credit_before, q0 = queue_of(0, 0);

    configure_ports(12'h400);
    discards_allowed = 1;
    cnt_refusals = -1;
    member_flows();
    for (int m = 0; m < NUM_MEMBERS; m++) orig[m] = flow_buckets(m);
    for (int b = 0; b < NUM_BUCKETS; b++) table_member[b] = -1;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      up_mode[m] = READY_RANDOM;
      up_ready_pct[m] = 90;
    end
    // light traffic, so that two members can carry it
    traffic_min_len = MIN_FRAME;
    traffic_max_len = 300;
    traffic_long_pct = 3;
    traffic_gap_max = 300;
    traffic_cell_limit = 30;

    note("member 1 fails in mid-frame and returns in mid-traffic");
    traffic_on = 1;
    run_cycles(500);
    while (up_buffer[1].size() == 0) @(negedge clk);
    link_up[1] = 1'b0;
    run_cycles(400);
    check_status(32'h0000_2DD0, "member 1 down");
    traffic_on = 0;
    wait_idle();
    cover_flows(4'b0010);
    wait_idle();
    check_moved_buckets(orig[1], 2, 1, 1, "member 1 down");
    check_moved_buckets(orig[2], 2, 0, 0, "member 1 down");
    cnt_moves = orig[1].size();
    reg_check(REG_MOVES, 32'(cnt_moves), "member 1 down: MOVES");

    traffic_on = 1;
    run_cycles(200);
    link_up[1] = 1'b1;
    start = cycle;
    cnt_moves += orig[1].size();
    do begin
      reg_read(REG_MOVES, value);
      if (cycle - start > 4000) begin
        fail($sformatf("MOVES is %0d, not %0d, 4000 cycles after member 1 returned", value, cnt_moves));
        break;
      end
    end while (value < cnt_moves);
    return_cycles = cycle - start;
    $display("cycle %0d: moves back to member 1 completed %0d cycles after its return", cycle, return_cycles);
    $display("FIGURE failover_return_cycles %0d", return_cycles);
    traffic_on = 0;
    wait_idle();
    check_moved_buckets(orig[1], 1, 0, 0, "member 1 returned");
    check_status(32'h0000_0FF0, "member 1 returned");

    // Member 2 fails for three cycles while granted frames (7 cells each)
    // wait at it. It stays failed until they are discarded, and their cells
    // go back to the queue's credit. The frame behind them goes to member 3.
    note("member 2 fails for three cycles with granted frames waiting");
    flow = raw_flow(2, 0, 2, 3);
    credit_before = credit[2][q0];
    give_queue_credit(2, q0, 7 * (MAX_IN_FLIGHT + 1));
    up_mode[2] = READY_LOW;
    for (int i = 0; i <= MAX_IN_FLIGHT; i++) held.push_back(send(2, 0, flow, 400));
    wait_arrived(held);
    run_cycles(150);
    reg_check(part_reg(2, PR_CREDIT + q0), 32'(credit_before + 7), "frames granted: CREDIT");
    reg_check(part_reg(2, PR_QUEUE_CELLS + q0), 7, "one frame waiting: QUEUE_CELLS");
    check_table_entry(flow.bucket, 2, 0, 0, MAX_IN_FLIGHT, "frames granted");
    reg_read(REG_MEMBER_DISCARDS + 8, value);
    discards_before = int'(value);
    held[MAX_IN_FLIGHT].member_override = 3;
    held[MAX_IN_FLIGHT].member = 3;
    up_mode[2] = READY_ALWAYS;
    link_up[2] = 1'b0;
    run_cycles(3);
    link_up[2] = 1'b1;
    wait_frames(held[MAX_IN_FLIGHT:MAX_IN_FLIGHT], 2000);
    wait_member_state(2, 0);
    run_cycles(20);
    for (int i = 0; i < MAX_IN_FLIGHT; i++)
      if (held[i].state == FS_DELIVERED) fail("a frame granted to a member before its failure was sent");
    reg_check(REG_MEMBER_DISCARDS + 8, 32'(discards_before + MAX_IN_FLIGHT), "member 2 failed: MEMBER_DISCARDS[2]");
    reg_check(part_reg(2, PR_CREDIT + q0), 32'(credit_before + 7 * MAX_IN_FLIGHT), "discards gave credit back: CREDIT");
    up_mode[2] = READY_RANDOM;
    wait_idle();
    cnt_moves += 1;
    check_table_entry(flow.bucket, 3, 1, 2, 0, "member 2 returned, before a lookup");
    held.delete();
    held.push_back(send(2, 0, flow, 100));
    give_queue_credit(2, q0, held[0].cells);
    held[0].member_override = 2;
    held[0].member = 2;
    wait_idle();
    cnt_moves += 1;
    check_table_entry(flow.bucket, 2, 0, 0, 0, "member 2 returned");
    check_counters("credit give-back");

    note("every member fails for three cycles with frames of every partition waiting");
    discards_on_every_lane();

    // The link of member 3 is down for 100 cycles while long frames are
    // being discarded. Their flows move to member 0 meanwhile, and no older
    // frame of a flow may leave after a newer one.
    note("link of member 3 down for 100 cycles while long frames are discarded");
    reg_read(REG_MOVES, moves_before);
    up_ready_pct[3] = 60;
    for (int g = 0; g < 2; g++)
      foreach (port_flows[g][1][i])
        if (port_flows[g][1][i].bucket % NUM_MEMBERS == 3) begin
          vl_frame f = send(g, 1, port_flows[g][1][i], 1000);
          give_queue_credit(g, f.queue, f.cells);
          long_frames.push_back(f);
        end
    traffic_on = 1;
    wait_arrived(long_frames);
    run_cycles(50);
    while (up_buffer[3].size() < 64) @(negedge clk);
    link_up[3] = 1'b0;
    run_cycles(100);
    link_up[3] = 1'b1;
    run_cycles(600);
    traffic_on = 0;
    wait_idle();
    wait_member_state(3, 0);
    cover_flows(4'b1000);
    wait_idle();
    check_moved_buckets(orig[3], 3, 0, 0, "short failure of member 3");
    reg_read(REG_MOVES, value);
    if (value < moves_before || value - moves_before > 2 * orig[3].size() || (value - moves_before) % 2 != 0)
      fail($sformatf("short failure: MOVES went from %0d to %0d with %0d buckets on member 3",
                     moves_before, value, orig[3].size()));
    cnt_moves = value;

    note("member 1 fails while member 0 is down, then both return");
    up_ready_pct[3] = 90;
    traffic_long_pct = 0;
    traffic_on = 1;
    run_cycles(300);
    link_up[0] = 1'b0;
    run_cycles(300);
    traffic_on = 0;
    wait_idle();
    cover_flows(4'b0001);
    wait_idle();
    link_up[1] = 1'b0;
    traffic_on = 1;
    run_cycles(300);
    traffic_on = 0;
    wait_idle();
    cover_flows(4'b0011);
    wait_idle();
    check_status(32'h0000_3CC0, "members 0 and 1 down");
    check_moved_buckets(orig[0], 2, 1, 0, "members 0 and 1 down");
    check_moved_buckets(orig[1], 2, 1, 1, "members 0 and 1 down");
    cnt_moves += 2 * orig[0].size() + orig[1].size();
    reg_check(REG_MOVES, 32'(cnt_moves), "members 0 and 1 down: MOVES");

    link_up[1] = 1'b1;
    wait_member_state(1, 0);
    cover_flows(4'b0011);
    wait_idle();
    check_moved_buckets(orig[1], 1, 0, 0, "member 1 returned first");
    check_moved_buckets(orig[0], 2, 1, 0, "member 1 returned first");
    cnt_moves += orig[1].size();

    traffic_on = 1;
    run_cycles(200);
    link_up[0] = 1'b1;
    run_cycles(400);
    traffic_on = 0;
    wait_idle();
    wait_member_state(0, 0);
    cover_flows(4'b0001);
    wait_idle();
    cnt_moves += orig[0].size();
    for (int m = 0; m < NUM_MEMBERS; m++) check_moved_buckets(orig[m], m, 0, 0, "both returned");
    check_status(32'h0000_0FF0, "both returned");
    check_counters("failover", 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // stall: one MAC not ready for 100 us
  // ---------------------------------------------------------------------------

  // Each queue other than queue 0's last class carries flows of one member
  // of 1 to 3, so that no member waits behind another member's head frame.
  task stall_flows();
    int k = 0;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_flows[g][p].delete();
        flow_turn[g][p] = 0;
        for (int tc = 0; tc < NUM_TC; tc++) begin
          if (p == 0 && tc == TC_TOP) continue;
          port_flows[g][p].push_back(class_flow(g, p, tc, 1 + (g + k) % (NUM_MEMBERS - 1), 3));
          k++;
        end
      end
  endtask

  task test_stall();
    int worst_pct = 100;
    vl_frame stuck[$];
    longint start;

    configure_ports(12'h500);
    cnt_refusals = -1;
    up_mode[0] = READY_LOW;
    start = cycle;

    // frames for member 0 that wait for the whole stall
    for (int g = 0; g < NUM_GROUPS; g++) begin
      vl_flow flow = class_flow(g, 0, TC_TOP, 0, 3);
      for (int i = 0; i < 2; i++) begin
        vl_frame f = send(g, 0, flow, 300);
        give_queue_credit(g, f.queue, f.cells);
        stuck.push_back(f);
      end
    end
    stall_flows();
    traffic_balance = 1;
    traffic_min_len = MIN_FRAME;
    traffic_max_len = 600;
    traffic_long_pct = 0;
    traffic_cell_limit = 110;
    traffic_on = 1;
    run_cycles(300);
    stall_meas_on = 1;
    run_cycles(12500 - int'(cycle - start));
    stall_meas_on = 0;
    if (s_up_valid[0] !== 1'b1) fail("member 0 presents no word at the end of the stall");
    foreach (stuck[i])
      if (stuck[i].state == FS_DELIVERED) fail($sformatf("%s left during the stall", stuck[i].name()));
    $display("cycle %0d: member 0 released after %0d cycles not ready", cycle, cycle - start);
    up_mode[0] = READY_ALWAYS;
    traffic_on = 0;
    wait_idle();
    for (int m = 1; m < NUM_MEMBERS; m++) begin
      int pct = (stall_cycles[m] == 0) ? 0 : int'((100 * stall_moves[m]) / stall_cycles[m]);
      $display("member %0d: %0d words in %0d backlogged cycles of the stall", m, stall_moves[m], stall_cycles[m]);
      if (stall_cycles[m] < 10000) fail($sformatf("member %0d was backlogged for only %0d cycles", m, stall_cycles[m]));
      if (pct < worst_pct) worst_pct = pct;
    end
    $display("FIGURE stall_words_per_cycle_pct %0d", worst_pct);
    if (worst_pct < 100) fail($sformatf("members 1 to 3 moved %0d%% words per backlogged cycle during the stall", worst_pct));
    check_counters("stall", 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // credits
  // ---------------------------------------------------------------------------

  task check_credit(int g, int q, string where);
    reg_check(part_reg(g, PR_CREDIT + q), 32'(credit[g][q]), $sformatf("%s: CREDIT[%0d][%0d]", where, g, q));
  endtask

  // In each partition g, queue A of weight 3 and queue B of weight 1 hold
  // frames for member g, whose MAC is not ready. A third queue was served
  // last, so the pointer comes to A or B fresh, and A gets its credit
  // first. With three frames in flight allowed, A's first three frames
  // must be the first to leave.
  task weighted_round_robin();
    int queue_a = queue_of(2, 0), queue_b = queue_of(3, 0);
    vl_frame list[$], first[$];
    for (int g = 0; g < NUM_GROUPS; g++) begin
      set_ecid(g, 2, 12'h600 + 12'(4 * g + 2));
      set_ecid(g, 3, 12'h600 + 12'(4 * g + 3));
      set_weight(g, queue_a, 4'd3);
      set_weight(g, queue_b, 4'd1);
      list.push_back(send(g, 3, class_flow(g, 3, TC_TOP), MIN_FRAME));
      give_queue_credit(g, list[$].queue, list[$].cells);
    end
    wait_frames(list, 2000);

    list.delete();
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_LOW;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      vl_flow flow_a = raw_flow(g, 2, g, 3);
      vl_flow flow_b = raw_flow(g, 3, g, 3);
      for (int i = 0; i < 4; i++) list.push_back(send(g, 2, flow_a, MIN_FRAME + i));
      for (int i = 0; i < 2; i++) list.push_back(send(g, 3, flow_b, MIN_FRAME + i));
    end
    wait_arrived(list);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      give_queue_credit(g, queue_a, 4 * frame_cells(MIN_FRAME));
      give_queue_credit(g, queue_b, 2 * frame_cells(MIN_FRAME));
    end
    wait_credit_sent();
    run_cycles(200);
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_ALWAYS;
    wait_frames(list, 3000);

    for (int g = 0; g < NUM_GROUPS; g++) begin
      first.delete();
      foreach (list[i]) if (list[i].group == g) first.push_back(list[i]);
      first.sort(f) with (f.first_cycle);
      for (int i = 0; i < 3; i++)
        if (first[i].queue != queue_a)
          fail($sformatf("partition %0d: frame %0d to leave member %0d is %s, expected one of queue %0d",
                         g, i + 1, g, first[i].name(), queue_a));
    end
  endtask

  task test_credits();
    vl_frame a, b, c, d, sat, list[$];
    vl_flow flow;
    int bad = 0;

    configure_ports(12'h300);
    set_ecid(0, 0, 12'h101);
    set_ecid(0, 1, 12'h102);
    set_ecid(0, 2, 12'h103);
    set_ecid(0, 3, 12'h000);
    set_ecid(1, 0, 12'h101);
    set_ecid(1, 1, 12'h201);
    set_ecid(1, 2, 12'h201);
    set_ecid(1, 3, 12'h202);

    note("taken, refused and unmatched words");
    give_credit(12'h102, TC_TOP, 5);
    if (NUM_TC < 8) begin
      credit_words.push_back(credit_word(12'h102, NUM_TC, 100));
      bad++;
    end
    if (NUM_TC < 7) begin
      credit_words.push_back(credit_word(12'h102, 7, 100));
      bad++;
    end
    for (int bit_index = 27; bit_index < 32; bit_index++) begin
      credit_words.push_back(credit_word(12'h102, TC_TOP, 100) | (32'h1 << bit_index));
      bad++;
    end
    give_credit(12'h000, 0, 50);
    give_credit(12'hABC, 0, 50);
    give_credit(12'h101, 0, 7);
    give_credit(12'h201, TC_TOP, 9);
    give_credit(12'h202, TC_TOP, 0);
    wait_credit_sent();
    check_credit(0, queue_of(1, TC_TOP), "single match");
    check_credit(0, queue_of(3, 0), "E-CID 0");
    check_credit(0, queue_of(0, 0), "match in two partitions");
    check_credit(1, queue_of(0, 0), "match in two partitions");
    check_credit(1, queue_of(1, TC_TOP), "two ports of one partition");
    check_credit(1, queue_of(2, TC_TOP), "two ports of one partition");
    reg_check(REG_CR_WORDS, 32'(cnt_cr_words), "CR_WORDS");
    reg_check(REG_CR_BAD, 32'(bad), "CR_BAD");
    reg_check(REG_CR_NO_MATCH, 2, "CR_NO_MATCH");
    reg_check(REG_CR_MULTI_MATCH, 2, "CR_MULTI_MATCH");

    note("words on consecutive cycles, and saturation at 4095");
    for (int i = 0; i < 24; i++) give_credit(12'h300 + 12'(8 + i % 8), i % NUM_TC, i + 1);
    give_credit(12'h308, TC_TOP, 4000);
    give_credit(12'h308, TC_TOP, 4000);
    wait_credit_sent();
    check_credit(2, queue_of(0, TC_TOP), "saturation");

    note("a frame leaves only with the credit for all its cells");
    flow = class_flow(0, 1, TC_TOP);
    a = send(0, 1, flow, 150);
    b = send(0, 1, flow, 150);
    list = '{a, b};
    wait_arrived(list);
    list = '{a};
    wait_frames(list, 1000);
    run_cycles(100);
    if (b.state != FS_QUEUED) fail($sformatf("a frame without enough credit is %s", b.state.name()));
    check_credit(0, queue_of(1, TC_TOP), "second frame waiting");
    reg_check(part_reg(0, PR_QUEUE_CELLS + queue_of(1, TC_TOP)), 3, "second frame waiting: QUEUE_CELLS");
    if (NUM_TC < 8) credit_words.push_back(credit_word(12'h102, NUM_TC, 10));
    credit_words.push_back(credit_word(12'h102, TC_TOP, 10) | 32'h8000_0000);
    if (NUM_TC > 1) give_credit(12'h102, 0, 10);
    give_credit(12'h103, TC_TOP, 10);
    run_cycles(150);
    if (b.state != FS_QUEUED) fail("a refused or misdirected credit word let a frame leave");
    give_credit(12'h102, TC_TOP, 1);
    list = '{b};
    wait_frames(list, 1000);
    check_credit(0, queue_of(1, TC_TOP), "one cell added");

    // The head frame holds back the smaller frame behind it. A saturated
    // queue of group 2 still pays for its frame meanwhile.
    note("head of line and saturated queue");
    flow = raw_flow(0, 2);
    c = send(0, 2, flow, MAX_FRAME);
    d = send(0, 2, flow, MIN_FRAME);
    sat = send(2, 0, class_flow(2, 0, TC_TOP), MAX_FRAME);
    give_credit(12'h103, 0, 10);
    list = '{c, d};
    wait_arrived(list);
    run_cycles(150);
    if (c.state != FS_QUEUED || d.state != FS_QUEUED) fail("frames left a queue whose head frame lacks credit");
    reg_check(part_reg(0, PR_QUEUE_CELLS + queue_of(2, 0)), 26, "head frame waiting: QUEUE_CELLS");
    check_credit(0, queue_of(2, 0), "head frame waiting");
    give_credit(12'h103, 0, 14);
    list = '{c};
    wait_frames(list, 1000);
    run_cycles(100);
    if (d.state != FS_QUEUED) fail("with credit for the head frame only, the frame behind it left");
    give_credit(12'h103, 0, 2);
    list = '{c, d, sat};
    wait_frames(list, 1000);
    check_credit(2, queue_of(0, TC_TOP), "after a frame from a saturated queue");

    note("credit that reached two ports is usable on both");
    list = '{send(0, 0, raw_flow(0, 0), 400), send(1, 0, raw_flow(1, 0), 400),
             send(1, 1, class_flow(1, 1, TC_TOP), 520), send(1, 2, class_flow(1, 2, TC_TOP), 520)};
    wait_frames(list, 3000);
    check_credit(0, queue_of(0, 0), "multi match used");
    check_credit(1, queue_of(0, 0), "multi match used");
    check_credit(1, queue_of(1, TC_TOP), "multi match used");
    check_credit(1, queue_of(2, TC_TOP), "multi match used");

    note("the port with E-CID 0 got nothing from the word with E-CID 0");
    set_ecid(0, 3, 12'h104);
    list = '{send(0, 3, raw_flow(0, 3), 100)};
    wait_arrived(list);
    run_cycles(150);
    if (list[0].state != FS_QUEUED) fail("a frame left on credit from a word with E-CID 0");
    give_credit(12'h104, 0, 2);
    wait_frames(list, 1000);

    // counters clear on a write, CREDIT is read-only
    reg_expect_error(part_reg(2, PR_CREDIT + queue_of(0, TC_TOP)), 1, 32'h0);
    check_credit(2, queue_of(0, TC_TOP), "write to CREDIT refused");
    reg_write(REG_CR_WORDS, $urandom);
    reg_write(REG_CR_BAD, 32'h0);
    reg_write(REG_CR_NO_MATCH, 32'hFFFF_FFFF);
    reg_write(REG_CR_MULTI_MATCH, 32'h1);
    cnt_cr_words = 0;
    cnt_cr_bad = 0;
    cnt_cr_no_match = 0;
    cnt_cr_multi = 0;
    give_credit(12'h101, 0, 3);
    if (NUM_TC < 8) credit_words.push_back(credit_word(12'h101, 7, 3));
    wait_credit_sent();

    // The fourth frame of a queue on a member that is not ready is refused,
    // and retried, a number of times that the bench does not model.
    note("queue weights 3 and 1 on every partition");
    cnt_refusals = -1;
    weighted_round_robin();

    wait_idle();
    check_counters("credits");
  endtask

  // ---------------------------------------------------------------------------
  // errors: drop causes, buffer exhaustion, queue caps
  // ---------------------------------------------------------------------------

  task check_cells(int g, int free_cells, int q0, int cells0, int q1 = -1, int cells1 = 0,
                             int q2 = -1, int cells2 = 0, string where = "");
    reg_check(part_reg(g, PR_FREE_CELLS), 32'(free_cells), $sformatf("%s: FREE_CELLS[%0d]", where, g));
    reg_check(part_reg(g, PR_QUEUE_CELLS + q0), 32'(cells0), $sformatf("%s: QUEUE_CELLS[%0d][%0d]", where, g, q0));
    if (q1 >= 0) reg_check(part_reg(g, PR_QUEUE_CELLS + q1), 32'(cells1), $sformatf("%s: QUEUE_CELLS[%0d][%0d]", where, g, q1));
    if (q2 >= 0) reg_check(part_reg(g, PR_QUEUE_CELLS + q2), 32'(cells2), $sformatf("%s: QUEUE_CELLS[%0d][%0d]", where, g, q2));
  endtask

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

  function vl_frame make(int g, int p, vl_flow flow, int len, bit mac_error = 0, int cause = KEPT);
    vl_frame f = make_frame(g, p, flow, len, mac_error);
    f.dynamic_cause = cause;
    return f;
  endfunction

  int          errors_done;

  task errors_sequence(vl_frame list[$]);
    send_in_turn(list);
    errors_done++;
  endtask

  // Frames of all ports of every group at once, starting in the same cycle
  function void send_together(ref vl_frame list[$], input int len, input logic [3:0] ports,
                              input bit mac_error);
    longint start = cycle + 4;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (ports[p]) begin
          port_start_at[g][p] = start;
          list.push_back(send(g, p, class_flow(g, p, TC_TOP), len, mac_error));
        end
  endfunction

  // Cells are taken lowest first, so two rounds of long dropped frames, the
  // second above 64 held cells, return every cell through the chain walk.
  // A frame of a port with E-CID 0 takes no cell. Then 128 cells of
  // short frames must fit, and leave in order. The last two frames of
  // port 0 wait in one queue with their head cells at 117 and 119, so the
  // queue's link from cell 117 holds a cell number with bit 1 set.
  task cell_sweep();
    vl_frame list[$], held[$];
    int queue_cells_held [NUM_GROUPS][NUM_QUEUES];
    logic [11:0] ecid3 [NUM_GROUPS];

    // frames wait in the top class, which has no credit left
    set_cap(1, queue_of(0, 0), CAP_RESET);
    set_cap(2, queue_of(1, TC_TOP), CAP_RESET);
    set_cap(2, queue_of(2, TC_TOP), CAP_RESET);
    set_pcp_map(3, pcp_map_reset());
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (credit[g][queue_of(p, TC_TOP)] != 0)
          fail($sformatf("queue %0d of group %0d has %0d cells of credit before the cell sweep",
                         queue_of(p, TC_TOP), g, credit[g][queue_of(p, TC_TOP)]));
    send_together(list, MAX_FRAME, 4'b1111, 1);
    wait_arrived(list);
    run_cycles(150);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      ecid3[g] = (cfg_ecid[g][3] != 0) ? cfg_ecid[g][3] : 12'h2F3;
      set_ecid(g, 3, 12'h000);
    end
    list.delete();
    send_together(list, 300, 4'b1000, 0);
    wait_arrived(list);
    for (int g = 0; g < NUM_GROUPS; g++) set_ecid(g, 3, ecid3[g]);
    run_cycles(40);

    send_together(held, 1000, 4'b1111, 0);
    wait_arrived(held);
    list.delete();
    send_together(list, MAX_FRAME, 4'b0111, 1);
    wait_arrived(list);
    run_cycles(150);
    foreach (held[i]) give_queue_credit(held[i].group, held[i].queue, held[i].cells);
    wait_frames(held, 4000);

    list.delete();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int q = 0; q < NUM_QUEUES; q++) queue_cells_held[g][q] = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        vl_flow flow = class_flow(g, p, TC_TOP);
        int left = (p == 0) ? 27 : 30;
        // two to four cells a frame, in random order, 117 in all
        while (left > 0) begin
          int cells = (left <= 4) ? left : int'($urandom_range(2, (left == 5) ? 3 : 4));
          list.push_back(send(g, p, flow, 64 * cells - 40));
          queue_cells_held[g][list[$].queue] += list[$].cells;
          left -= cells;
        end
      end
    end
    wait_arrived(list);

    // two cells, then nine behind them
    for (int g = 0; g < NUM_GROUPS; g++) begin
      vl_flow flow = class_flow(g, 0, TC_TOP);
      list.push_back(send(g, 0, flow, 64 * 2 - 40));
      list.push_back(send(g, 0, flow, 64 * 9 - 40));
      queue_cells_held[g][list[$].queue] += 11;
    end
    wait_arrived(list);
    run_cycles(40);
    for (int g = 0; g < NUM_GROUPS; g++)
      reg_check(part_reg(g, PR_FREE_CELLS), 0, $sformatf("128 cells held: FREE_CELLS[%0d]", g));
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int q = 0; q < NUM_QUEUES; q++)
        if (queue_cells_held[g][q] > 0) give_queue_credit(g, q, queue_cells_held[g][q]);
    wait_frames(list, 6000);
  endtask

  task test_errors();
    vl_frame list[$];
    vl_frame f;
    vl_flow flow;
    vl_flow fill [NUM_PORTS];
    logic [23:0] new_map;
    vl_frame port_list [NUM_GROUPS * NUM_PORTS][$];
    int runts[$] = '{1, 2, 13, 14, 59, 60, 61};
    int sequences = 0;
    int q1 = queue_of(1, 0), q2 = queue_of(2, 0), q3 = queue_of(3, 0), q0 = queue_of(0, 0);

    configure_ports(12'h200);
    cnt_refusals = -1;
    set_ecid(0, 3, 0);
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (g != 1 && cfg_ecid[g][p] != 0) give_queue_credit(g, queue_of(p, 0), 100);
    set_cap(1, q0, 20);
    set_cap(2, queue_of(1, TC_TOP), 10);
    set_cap(2, queue_of(2, TC_TOP), 0);
    wait_credit_sent();

    // Group 0: one cause on each port. Port 3 has E-CID 0, so the first
    // cause in the order wins there.
    note("group 0: one drop cause on each port");
    flow = raw_flow(0, 0);
    foreach (runts[i]) port_list[0].push_back(make(0, 0, flow, runts[i]));
    port_list[0].push_back(make(0, 0, flow, MAX_FRAME));
    flow = raw_flow(0, 1);
    port_list[1].push_back(make(0, 1, flow, MAX_FRAME + 1));
    port_list[1].push_back(make(0, 1, flow, 61));

    // Oversize frames past 2048 and 4096 bytes. A length counted modulo a
    // power of two would make the first a runt and keep the second.
    port_list[1].push_back(make(0, 1, flow, 2048 + 40));
    port_list[1].push_back(make(0, 1, flow, 4096 + 100));
    port_list[1].push_back(make(0, 1, flow, 64));
    flow = raw_flow(0, 2);
    port_list[2].push_back(make(0, 2, flow, 1600, 1));
    port_list[2].push_back(make(0, 2, flow, 100, 1));
    port_list[2].push_back(make(0, 2, flow, 200));
    flow = raw_flow(0, 3);
    port_list[3].push_back(make(0, 3, flow, 100));
    port_list[3].push_back(make(0, 3, flow, 30, 1));
    port_list[3].push_back(make(0, 3, flow, 40));
    port_list[3].push_back(make(0, 3, flow, 1600));

    // Group 1 has no credit, so its frames stay. Port 0 fills its queue to a
    // cap of 20 cells, ports 1 and 2 take 40 cells each and port 3 takes 15,
    // so 13 stay free.
    note("group 1: queue cap and buffer filled");
    for (int p = 0; p < NUM_PORTS; p++) fill[p] = raw_flow(1, p);
    port_list[4].push_back(make(1, 0, fill[0], 600));
    port_list[4].push_back(make(1, 0, fill[0], 700, 0, CAUSE_QUEUE_CAP));
    port_list[4].push_back(make(1, 0, fill[0], 620));
    port_list[4].push_back(make(1, 0, fill[0], MIN_FRAME, 0, CAUSE_QUEUE_CAP));
    for (int p = 1; p <= 2; p++) begin
      port_list[4 + p].push_back(make(1, p, fill[p], MAX_FRAME));
      port_list[4 + p].push_back(make(1, p, fill[p], 1000));
    end
    port_list[7].push_back(make(1, 3, fill[3], 900));

    note("Group 2: a cap of 10 and a cap of 0");
    flow = class_flow(2, 1, TC_TOP);
    port_list[9].push_back(make(2, 1, flow, 200));
    port_list[9].push_back(make(2, 1, flow, 200));
    port_list[9].push_back(make(2, 1, flow, 200, 0, CAUSE_QUEUE_CAP));
    port_list[9].push_back(make(2, 1, flow, MIN_FRAME));
    port_list[10].push_back(make(2, 2, class_flow(2, 2, TC_TOP), MIN_FRAME, 0, CAUSE_QUEUE_CAP));
    port_list[10].push_back(make(2, 2, class_flow(2, 2, 0), MIN_FRAME));

    errors_done = 0;
    for (int s = 0; s < NUM_GROUPS * NUM_PORTS; s++) begin
      automatic vl_frame seq[$] = port_list[s];
      if (seq.size() == 0) continue;
      sequences++;
      fork
        errors_sequence(seq);
      join_none
    end

    note("Group 3: the configuration is read at the first byte only");
    flow = raw_flow(3, 0);
    f = send(3, 0, flow, MAX_FRAME);
    while (f.state != FS_SENDING || port_index[3][0] < 200) @(negedge clk);
    new_map = 24'($urandom);
    reg_write(part_reg(3, PR_ECID + 0), 32'h0000_0ABC);
    reg_write(part_reg(3, PR_PORT_PCP + 0), 32'h0000_0005);
    reg_write(part_reg(3, PR_PCP_MAP), {8'h0, new_map});
    if (f.state != FS_SENDING) fail("the configuration changed after the frame had ended");
    cfg_ecid[3][0] = 12'hABC;
    cfg_port_pcp[3][0] = 3'd5;
    cfg_pcp_map[3] = new_map;
    list = '{f, send(3, 0, flow, 300)};
    give_queue_credit(3, list[1].queue, list[1].cells);

    while (errors_done < sequences) @(negedge clk);
    wait_frames(list, 4000);
    check_cells(1, 13, q0, 20, q1, 40, q2, 40, "queues filled");
    reg_check(part_reg(2, PR_QUEUE_CELLS + queue_of(1, TC_TOP)), 10, "cap of 10: QUEUE_CELLS[2]");
    reg_check(part_reg(2, PR_QUEUE_CELLS + queue_of(2, TC_TOP)), 0, "cap of 0: QUEUE_CELLS[2]");

    note("buffer exhaustion in group 1");
    send_in_turn('{make(1, 3, fill[3], 850, 0, CAUSE_BUFFER_FULL)});
    check_cells(1, 13, q3, 15, .where("one cell short"));
    send_in_turn('{make(1, 3, fill[3], 800)});
    check_cells(1, 0, q0, 20, q1, 40, q3, 28, "buffer full");
    fork
      send_in_turn('{make(1, 3, fill[3], MIN_FRAME, 0, CAUSE_BUFFER_FULL), make(1, 3, fill[3], 30)});
      send_in_turn('{make(1, 1, fill[1], 100, 1), make(1, 1, fill[1], MIN_FRAME, 0, CAUSE_BUFFER_FULL)});
      send_in_turn('{make(1, 2, fill[2], 40), make(1, 2, raw_flow(1, 2), 100, 0, CAUSE_BUFFER_FULL)});
    join
    check_cells(1, 0, q0, 20, q1, 40, q2, 40, "drops while full");
    for (int p = 0; p < NUM_PORTS; p++)
      reg_check(part_reg(1, PR_DROP_CAUSE + p), {26'h0, cnt_cause[1][p]}, $sformatf("buffer full: DROP_CAUSE[1][%0d]", p));
    for (int p = 0; p < NUM_PORTS; p++) give_queue_credit(1, queue_of(p, 0), 48);
    give_queue_credit(2, queue_of(1, TC_TOP), 10);
    wait_idle();

    note("every cell through a drop and a queue, then all 128 cells held");
    cell_sweep();

    // counters clear on a write
    reg_write(part_reg(0, PR_RX_FRAMES + 0), $urandom);
    reg_write(part_reg(0, PR_DROP_FRAMES + 1), 32'h0);
    reg_write(part_reg(2, PR_DROP_CAUSE + 2), 32'hFFFF_FFFF);
    reg_write(REG_MEMBER_FRAMES + 4 * 2, 32'hFFFF_FFFF);
    cnt_rx[0][0] = 0;
    cnt_drop[0][1] = 0;
    cnt_cause[2][2] = '0;
    cnt_member_frames[2] = 0;
    check_counters("errors");
    reg_check(part_reg(3, PR_ECID), {20'h0, cfg_ecid[3][0]}, "errors: ECID[3][0]");
    reg_check(part_reg(3, PR_PCP_MAP), {8'h0, cfg_pcp_map[3]}, "errors: PCP_MAP[3]");
  endtask

  // ---------------------------------------------------------------------------
  // core_reset
  // ---------------------------------------------------------------------------

  task start_core_traffic(logic [11:0] base);
    configure_ports(base);
    member_flows();
    port_flows[3][3].delete();
    traffic_min_len = MIN_FRAME;
    traffic_max_len = 600;
    traffic_long_pct = 20;
    traffic_gap_max = 100;
    traffic_cell_limit = 40;
    traffic_on = 1;
  endtask

  // Frames that have not begun are withdrawn at a core reset, because the
  // first configuration writes after it race with them.
  function void withdraw_queued();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (port_queue[g][p][i]) begin
          port_queue[g][p][i].state = FS_LOST;
          release_cells(port_queue[g][p][i]);
        end
        port_queue[g][p].delete();
      end
  endfunction

  task reset_during_access(bit write, int addr);
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
    bit done;
    fork
      axi_access(write, addr, 32'h0000_0003, 4'hF, !write, addr, bresp, rresp, rdata, done);
      begin
        @(negedge clk);
        while (!axil_arvalid && !axil_awvalid) @(negedge clk);
        traffic_on = 0;
        core_reset_on();
        withdraw_queued();
      end
    join
    if (write && bresp !== SLVERR)
      fail($sformatf("write outstanding at a core reset ended with %0d, expected SLVERR", bresp));
    if (!write && (rresp !== SLVERR || rdata !== 32'h0))
      fail($sformatf("read outstanding at a core reset ended with %0d and %h, expected SLVERR and 0", rresp, rdata));
  endtask

  task test_core_reset();
    logic [1:0] resp;
    logic [31:0] value;
    vl_frame edge_frame, next_frame, sweep_frame;
    vl_flow flow;
    int buckets2[$];

    cnt_refusals = -1;
    for (int round = 0; round < 2; round++) begin
      // state to be cleared: configuration, credit, table moves, counters
      for (int b = 200; b < 204; b++) table_member[b] = -1;
      start_core_traffic(12'h700 + 12'(round * 16));
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        up_mode[m] = READY_RANDOM;
        up_ready_pct[m] = 80;
      end
      set_pcp_map(1, 24'($urandom));
      set_port_pcp(2, 1, 3'd6);
      set_cap(3, NUM_QUEUES - 1, 8'd200);
      set_weight(0, NUM_QUEUES - 1, 4'd7);
      give_credit(12'h700 + 12'(round * 16), TC_TOP, 77);
      for (int b = 200; b < 204; b++) reg_write(table_reg(b), 32'((b + 1) % NUM_MEMBERS));
      run_cycles(400);

      note($sformatf("core reset %0d", round));
      if (round == 0) begin
        // uplinks and access ports in mid-frame, a read outstanding
        while (up_buffer[0].size() == 0 || up_buffer[1].size() == 0 || !port_mid_frame()) @(negedge clk);
        reset_during_access(0, part_reg(2, PR_QUEUE_CAP + 1));
      end else begin
        // a word held by a MAC that is not ready, a write outstanding, and
        // member 2 down when the reset ends
        up_mode[1] = READY_LOW;
        while (s_up_valid[1] !== 1'b1) @(negedge clk);
        run_cycles(5);
        reset_during_access(1, part_reg(1, PR_QUEUE_WEIGHT + 2));
        link_up[2] = 1'b0;
      end
      up_mode[1] = READY_RANDOM;

      // the slave answers during the reset with SLVERR
      run_cycles(6);
      reg_expect_error(REG_ID, 0);
      reg_expect_error(part_reg(0, PR_ECID), 1, 32'h0000_0123);

      // a frame that starts in the first cycle after the reset is lost
      // whole, and the next frame of its port is taken
      edge_frame = make_frame(3, 3, raw_flow(3, 3), 120);
      next_frame = make_frame(3, 3, raw_flow(3, 3), 80);
      port_start_at[3][3] = cycle + 2;
      offer(edge_frame);
      offer(next_frame);
      core_reset_off();

      // an access in the first AXI cycle after the reset
      axi_write(part_reg(0, PR_ECID + 1), 32'h0000_00A5, resp);
      if (resp === OKAY) cfg_ecid[0][1] = 12'h0A5;
      else if (resp !== SLVERR) fail($sformatf("first write after the core reset ended with %0d", resp));
      reg_check(part_reg(0, PR_ECID + 1), {20'h0, cfg_ecid[0][1]}, "first write after the core reset");
      set_ecid(0, 1, 12'h0A5);
      reg_check(REG_REFUSALS, 0, "after core reset: REFUSALS");
      reg_check(REG_MOVES, 0, "after core reset: MOVES");
      cnt_refusals = -1;

      // the sweep refuses table accesses, and lookups wait for it
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b1) fail($sformatf("STATUS %h does not show the sweep", value));
      reg_expect_error(table_reg(5), 0);
      reg_expect_error(table_reg(6), 1, 32'h0000_0003);
      give_credit(12'h0A5, 0, 10);
      flow = raw_flow(0, 1, 0, 3);
      sweep_frame = send(0, 1, flow, 100);
      wait_sweep_done();
      for (int m = 0; m < NUM_MEMBERS; m++)
        if (up_close_due[m])
          fail($sformatf("member %0d sent no closing word after the core reset", m));
      check_table_entry(6, 2, 0, 0, 0, "after the sweep");
      wait_idle();
      if (sweep_frame.first_cycle < core_reset_end + SWEEP_CYCLES)
        fail("a frame left during the sweep");
      if (edge_frame.state != FS_LOST)
        fail($sformatf("the frame that began in the first cycle after the reset is %s", edge_frame.state.name()));
      if (next_frame.state != FS_DROPPED)
        fail($sformatf("the frame after it is %s, expected dropped for E-CID 0", next_frame.state.name()));

      // everything back at reset values
      check_config("after core reset", 4'b0000);
      reg_check(part_reg(1, PR_PCP_MAP), {8'h0, pcp_map_reset()}, "after core reset: PCP_MAP[1]");
      reg_check(part_reg(2, PR_PORT_PCP + 1), 0, "after core reset: PORT_PCP[2][1]");
      reg_check(part_reg(3, PR_QUEUE_CAP + NUM_QUEUES - 1), CAP_RESET, "after core reset: QUEUE_CAP[3]");
      reg_check(part_reg(0, PR_QUEUE_WEIGHT + NUM_QUEUES - 1), 1, "after core reset: QUEUE_WEIGHT[0]");
      for (int b = 200; b < 204; b++) check_table_entry(b, b % NUM_MEMBERS, 0, 0, 0, "after core reset");
      check_table_sample("after core reset", 3);
      check_counters("after core reset");

      // A member whose link was down across the reset is failed, the others
      // are not. Its buckets move to member 3 and come back.
      if (round == 1) begin
        check_status(32'h0000_4BB0, "member 2 down across the reset");
        for (int p = 0; p < NUM_PORTS; p++) set_ecid(0, p, 12'h7A0 + 12'(p));
        member_flows();
        for (int g = 1; g < NUM_GROUPS; g++)
          for (int p = 0; p < NUM_PORTS; p++) port_flows[g][p].delete();
        buckets2 = flow_buckets(2);
        foreach (buckets2[i]) table_member[buckets2[i]] = 3;
        cover_flows(4'b0100);
        wait_idle();
        cnt_moves += buckets2.size();
        check_moved_buckets(buckets2, 3, 1, 2, "member 2 failed after the reset");
        link_up[2] = 1'b1;
        wait_member_state(2, 0);
        foreach (buckets2[i]) table_member[buckets2[i]] = 2;
        cover_flows(4'b0100);
        wait_idle();
        cnt_moves += buckets2.size();
        check_moved_buckets(buckets2, 2, 0, 0, "member 2 returned after the reset");
      end
    end
    ready_at_rise();
    test_mode_resets();
    check_counters("core_reset");
  endtask

  // One frame on each port, their first bytes one cycle apart from the cycle
  // after rst_n rises on, so that some begin while agN_rx_ready is still low.
  // The rise is taken from the ready outputs. A frame that began with ready
  // low must be lost with nothing counted, and one that began later must be
  // dropped for E-CID 0 and counted.
  task ready_at_rise();
    vl_frame list [NUM_GROUPS][NUM_PORTS];
    longint rise [NUM_GROUPS];
    bit seen_before = 0, seen_first = 0;

    note("frames around the rise of rx_ready after a core reset");
    wait_idle();
    core_reset_on();
    run_cycles(int'($urandom_range(2, 39)));
    core_reset_off();
    for (int g = 0; g < NUM_GROUPS; g++) begin
      rise[g] = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_start_at[g][p] = core_reset_end + 2 + NUM_PORTS * g + p;
        list[g][p] = send(g, p, raw_flow(g, p), 100);
      end
    end

    // rx_ready seen high at a falling edge rose at the rising edge before it
    while (cycle < core_reset_end + 40) begin
      bit waiting = 0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (rise[g] < 0 && rx_ready[g] === 4'hF) begin
          rise[g] = cycle;
          if (cycle <= core_reset_end)
            fail($sformatf("group %0d rx_ready high while rst_n was low", g));
        end
        if (rise[g] < 0) waiting = 1;
      end
      if (!waiting) break;
      @(negedge clk);
    end
    while (ports_busy()) @(negedge clk);
    run_cycles(40);

    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (rise[g] < 0) begin
        fail($sformatf("group %0d rx_ready did not rise within 40 cycles of the core reset", g));
        continue;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        vl_frame f = list[g][p];
        int after = int'(f.start_cycle - rise[g] - 1);
        bit taken = (after >= 0);
        string what = $sformatf("group %0d port %0d, first byte %0d cycles after the first with rx_ready high", g,
                                p, after);
        if (after == -1) what = $sformatf("group %0d port %0d, first byte in the last cycle before rx_ready rose", g, p);
        if (after == 0) what = $sformatf("group %0d port %0d, first byte in the first cycle with rx_ready high", g, p);
        if (after == -1) seen_before = 1;
        if (after == 0) seen_first = 1;
        if (f.state != (taken ? FS_DROPPED : FS_LOST))
          fail($sformatf("%s: the bench holds it %s", what, f.state.name()));
        reg_check(part_reg(g, PR_DROP_FRAMES + p), taken ? 1 : 0, {what, ": DROP_FRAMES"});
        reg_check(part_reg(g, PR_DROP_CAUSE + p), taken ? 32'(1 << CAUSE_ECID_ZERO) : 0, {what, ": DROP_CAUSE"});
      end
    end
    if (!seen_before || !seen_first)
      fail("no frame began in the last cycle before rx_ready rose, or none in the first after");
    wait_sweep_done();
  endtask

  // With test_mode high the reset ports reach the flip-flops directly, so
  // both resets park their outputs before the next clock edge. Test mode
  // ends while the resets are held, and they are released as usual.
  task test_mode_resets();
    bit phase_high;

    note("both resets asserted in test mode");
    start_core_traffic(12'h760);
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_ALWAYS;
    run_cycles(300);

    // aclk_phase low at this falling edge is high at the next, where the
    // resets assert, so a divider that was not reset at once shows
    while (aclk_phase !== 1'b0 || up_buffer[0].size() == 0 || !port_mid_frame()) @(negedge clk);
    traffic_on = 0;
    fork
      core_reset_on();
      axi_reset_on();
    join
    test_mode = 1'b1;
    withdraw_queued();
    phase_high = (aclk_phase === 1'b1);

    // between the pins' change and the next rising edge
    #(period_ns * 3.0 / 8.0);
    for (int g = 0; g < NUM_GROUPS; g++)
      if (rx_ready[g] !== 4'b0)
        fail($sformatf("test mode: group %0d rx_ready %b in the cycle the core reset asserts", g, rx_ready[g]));
    if (cr_ready !== 1'b0) fail("test mode: cr_ready high in the cycle the core reset asserts");
    for (int m = 0; m < NUM_MEMBERS; m++)
      if (up_valid[m] !== 1'b0)
        fail($sformatf("test mode: member %0d valid in the cycle the core reset asserts", m));
    if (aclk_phase !== 1'b0)
      fail($sformatf("test mode: aclk_phase %b in the cycle the AXI reset asserts (high before: %0d)",
                     aclk_phase, phase_high));
    if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
      fail($sformatf("test mode: AXI ready %b%b%b in the cycle the AXI reset asserts",
                     axil_awready, axil_wready, axil_arready));

    run_cycles(12);
    test_mode = 1'b0;
    run_cycles(4);
    axi_reset_off();
    core_reset_off();
    cnt_refusals = -1;
    wait_sweep_done();
    for (int m = 0; m < NUM_MEMBERS; m++)
      if (up_close_due[m])
        fail($sformatf("member %0d sent no closing word after the reset in test mode", m));
    check_config("after the reset in test mode", 4'b0001);

    // traffic as before
    configure_ports(12'h780);
    member_flows();
    cover_flows(4'hF);
    wait_idle();
    check_table_sample("after the reset in test mode", 3);
  endtask

  // ---------------------------------------------------------------------------
  // axi_reset
  // ---------------------------------------------------------------------------

  bit          axi_responded /*verilator public*/;

  task test_axi_reset();
    logic [1:0] bresp, rresp;
    logic [31:0] rdata, value;
    bit done;
    int completed_without_response = 0;
    vl_frame edge_frame;
    vl_frame list[$];

    configure_ports(12'h800);
    cnt_refusals = -1;
    member_flows();
    port_flows[3][3].delete();
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      up_mode[m] = READY_RANDOM;
      up_ready_pct[m] = 85;
    end
    for (int q = 0; q < NUM_QUEUES; q++) set_weight(1, q, 4'(q + 1));
    give_queue_credit(3, queue_of(3, 0), 2);
    traffic_on = 1;
    run_cycles(300);

    // In mid-traffic, with uplinks and ports in mid-frame. A frame begins in
    // the first cycle after the reset and an access follows at once.
    note("AXI reset in mid-traffic, frame and access right after it");
    while (up_buffer[0].size() == 0 || up_buffer[2].size() == 0 || !port_mid_frame()) @(negedge clk);
    axi_reset_on();
    run_cycles(16);
    edge_frame = make_frame(3, 3, raw_flow(3, 3), 100);
    port_start_at[3][3] = cycle + 2;
    offer(edge_frame);
    axi_reset_off();
    reg_check(REG_ID, ID_VALUE, "first access after the AXI reset");

    note("a write taken before the reset, then the reset before its response");
    for (int delay = 0; delay < 6; delay += 2) begin
      int q = delay / 2;
      logic [3:0] old_weight = cfg_weight[1][q];
      logic [3:0] new_weight = old_weight ^ 4'hA;
      axi_responded = 0;
      fork
        begin
          axi_access(1, part_reg(1, PR_QUEUE_WEIGHT + q), {28'h0, new_weight}, 4'hF, 0, 0,
                     bresp, rresp, rdata, done);
          axi_responded = done;
        end
        begin
          while (!axi_handshake_seen) @(negedge clk);
          run_cycles(delay);
          if (!axi_responded) axi_reset_on();
        end
      join
      if (axi_reset_active) begin
        run_cycles(12);
        axi_reset_off();
      end
      reg_read(part_reg(1, PR_QUEUE_WEIGHT + q), value);
      if (value !== {28'h0, old_weight} && value !== {28'h0, new_weight})
        fail($sformatf("QUEUE_WEIGHT[1][%0d] reads %h after a write cut by the AXI reset", q, value));
      if (!axi_responded && value === {28'h0, new_weight}) completed_without_response++;
      if (axi_responded && value !== {28'h0, new_weight}) fail("a write that was answered has no effect");
      cfg_weight[1][q] = value[3:0];
    end
    $display("cycle %0d: %0d writes completed in the core after their response was cut", cycle,
             completed_without_response);
    if (completed_without_response == 0) fail("no write reached the core before the AXI reset");

    note("a write whose data never came has no effect");
    axi_acquire();
    axi_edge(done);
    axil_awvalid = 1'b1;
    axil_awaddr = 16'(part_reg(3, PR_ECID + 3));
    axi_edge(done);
    axi_edge(done);
    axi_lock = 0;
    axi_reset_on();
    run_cycles(12);
    axi_reset_off();
    reg_check(part_reg(3, PR_ECID + 3), {20'h0, cfg_ecid[3][3]}, "write without data before the AXI reset");

    note("a read outstanding at the reset is never answered");
    fork
      axi_access(0, 0, 0, 0, 1, part_reg(2, PR_RX_FRAMES + 1), bresp, rresp, rdata, done);
      begin
        while (!axi_handshake_seen) @(negedge clk);
        axi_reset_on();
      end
    join
    run_cycles(12);
    axi_reset_off();
    run_cycles(40);
    reg_check(REG_ID, ID_VALUE, "read after an outstanding read was cut");

    traffic_on = 0;
    wait_idle();
    if (edge_frame.state != FS_DELIVERED)
      fail($sformatf("the frame that began as the AXI reset ended is %s", edge_frame.state.name()));
    check_counters("axi_reset", 0, 0);
    check_config("axi_reset", 4'b0010);
    check_table_sample("axi_reset");
  endtask

  // ---------------------------------------------------------------------------
  // table
  // ---------------------------------------------------------------------------

  bit          table_reading /*verilator public*/;
  int          table_bucket /*verilator public*/;
  int          table_max_count /*verilator public*/;

  // TABLE accesses right behind the lookups and completions of one bucket.
  // Writes name the current member, which changes nothing, so a write that
  // used a stale entry shows as a wrong count later.
  task table_accesses(int member);
    while (table_reading) begin
      logic [31:0] entry;
      reg_read(table_reg(table_bucket), entry);
      if (entry[31:16] != 0 || entry[15:5] > table_max_count || entry[1:0] != 2'(member))
        fail($sformatf("TABLE[%0d] reads %h during traffic", table_bucket, entry));
      if (!entry[2]) reg_write(table_reg(table_bucket), 32'(member));
    end
  endtask

  // Every queue of every partition asks for the bucket of its own head
  // frame. The buckets have an even number of ones, and each moves to
  // member (b mod 4) xor 3, which no bucket one bit away is on. In the
  // first round the queues' lookups meet. In the second the frames of a
  // partition end 80 cycles apart, so each request leaves an idle scheduler.
  task queue_buckets();
    int buckets[$];
    int even = 0;
    vl_flow flows[$];
    vl_frame list[$];
    longint start;
    for (int b = 1; b < NUM_BUCKETS; b++)
      if ($countones(b) % 2 == 0) begin
        if (even % 3 == 0) buckets.push_back(b);
        even++;
      end
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int b = buckets[g * NUM_QUEUES + q];
        flows.push_back(class_flow(g, q / NUM_TC, q % NUM_TC, b));
        reg_write(table_reg(b), 32'((b % NUM_MEMBERS) ^ 3));
        table_member[b] = (b % NUM_MEMBERS) ^ 3;
        list.push_back(send(g, q / NUM_TC, flows[$], MIN_FRAME));
        give_queue_credit(g, q, list[$].cells);
      end
    wait_frames(list, 3000);
    cnt_moves += list.size();

    list.delete();
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int q = 0; q < NUM_QUEUES; q++) give_queue_credit(g, q, frame_cells(MIN_FRAME));
    wait_credit_sent();
    start = cycle + 4;
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int q = 0; q < NUM_QUEUES; q++) begin
        port_start_at[g][q / NUM_TC] = start + 160 * (q / NUM_TC);
        list.push_back(send(g, q / NUM_TC, flows[g * NUM_QUEUES + q], MIN_FRAME));
      end
    wait_frames(list, 3000);
  endtask

  // With every link down each lookup is refused, and no completion comes,
  // so a refused queue asks again only after 64 cycles. One queue of every
  // partition waits at a time.
  task refusal_rounds();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      vl_frame list[$];
      logic [31:0] first_count, last_count;
      longint start;
      int limit;
      link_up = 4'h0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        list.push_back(send(g, q / NUM_TC, class_flow(g, q / NUM_TC, q % NUM_TC), MIN_FRAME));
        give_queue_credit(g, q, list[$].cells);
      end
      wait_arrived(list);
      run_cycles(20);
      reg_read(REG_REFUSALS, first_count);
      start = cycle;
      run_cycles(250);
      reg_read(REG_REFUSALS, last_count);
      // both reads sample the counter a few cycles before they end
      limit = NUM_GROUPS * int'((cycle - start + 8) / 64 + 1);
      $display("cycle %0d: queue %0d of every partition refused %0d times in %0d cycles", cycle, q,
               last_count - first_count, cycle - start);
      if (last_count - first_count > limit || last_count - first_count < NUM_GROUPS)
        fail($sformatf("queue %0d of every partition refused %0d times in %0d cycles, expected %0d to %0d",
                       q, last_count - first_count, cycle - start, NUM_GROUPS, limit));
      link_up = 4'hF;
      wait_frames(list, 2000);
    end
  endtask

  task test_table();
    vl_flow same [NUM_GROUPS];
    vl_frame list[$], later[$];
    logic [31:0] value, now;
    int b1 = 37, b2 = 150, b3 = 201, b4 = 90;
    int c2 = b2 % NUM_MEMBERS, m2 = (b2 + 2) % NUM_MEMBERS;
    int c4 = b4 % NUM_MEMBERS, m4 = (b4 + 1) % NUM_MEMBERS;
    int c3 = b3 % NUM_MEMBERS, m3 = (b3 + 3) % NUM_MEMBERS;
    int offsets [6][NUM_GROUPS] = '{'{0, 1, 2, 3}, '{0, 2, 4, 6}, '{0, 3, 6, 9}, '{0, 0, 0, 0},
                                    '{3, 2, 1, 0}, '{0, 1, 3, 6}};
    int q1 = queue_of(1, 0), q2 = queue_of(2, 0), q3 = queue_of(3, 0);
    int b5 = 13, b6 = 28;
    vl_flow busy_flow, failed_flow;

    configure_ports(12'h900);

    note("software moves without traffic");
    reg_write(table_reg(10), 32'h3);
    check_table_entry(10, 2, 1, 3, 0, "move recorded");
    reg_write(table_reg(10), 32'hDEAD_BEE1);
    check_table_entry(10, 2, 1, 1, 0, "move changed");
    reg_write(table_reg(10), 32'h0000_0002);
    check_table_entry(10, 2, 0, 0, 0, "move cleared");
    reg_expect_error(table_reg(10), 1, 32'h0000_0001, 4'h3);
    check_table_entry(10, 2, 0, 0, 0, "write with strobes refused");

    note("every queue looks up the bucket of its head frame");
    queue_buckets();

    note("a move completes at the next lookup");
    reg_write(table_reg(b1), 32'h3);
    table_member[b1] = 3;
    list = '{send(0, 0, raw_flow(0, 0, b1), 100)};
    give_queue_credit(0, queue_of(0, 0), 2);
    wait_frames(list, 1000);
    check_table_entry(b1, 3, 0, 0, 0, "move completed");
    cnt_moves++;
    reg_check(REG_MOVES, 32'(cnt_moves), "move completed: MOVES");

    // A move waits for the frames in flight, and a lookup of its bucket is
    // refused even from a partition that could take a frame on the current
    // member.
    note("a move waits for the frames in flight, lookups are refused");
    up_mode[c2] = READY_LOW;
    for (int g = 0; g < 3; g++) same[g] = raw_flow(g, 1, b2);
    list.delete();
    for (int i = 0; i < 4; i++) begin
      list.push_back(send(i / 2, 1, same[i / 2], 200 + 40 * i));
      give_queue_credit(i / 2, q1, list[i].cells);
    end
    wait_arrived(list);
    run_cycles(60);
    check_table_entry(b2, c2, 0, 0, 4, "four frames in flight");
    reg_write(table_reg(b2), 32'(m2));
    check_table_entry(b2, c2, 1, m2, 4, "move behind frames in flight");
    table_member[b2] = m2;
    later = '{send(2, 1, same[2], 130)};
    give_queue_credit(2, q1, later[0].cells);
    reg_read(REG_REFUSALS, value);
    wait_arrived(later);
    run_cycles(150);
    if (later[0].state != FS_QUEUED) fail("a frame passed a move that waits for frames in flight");
    reg_read(REG_REFUSALS, now);
    if (now - value < 1 || now - value > 10)
      fail($sformatf("REFUSALS grew by %0d in 150 cycles of a pending move", now - value));
    cnt_refusals = -1;
    check_table_entry(b2, c2, 1, m2, 4, "lookup refused");
    up_mode[c2] = READY_ALWAYS;
    wait_frames(later, 3000);
    cnt_moves++;
    check_table_entry(b2, m2, 0, 0, 0, "move completed after frames left");

    // A move stays pending when the last frame in flight completes, until
    // the next lookup of its bucket.
    note("a move stays pending after the completions, until a lookup");
    up_mode[c4] = READY_LOW;
    list = '{send(3, 2, raw_flow(3, 2, b4), 300), send(3, 2, raw_flow(3, 2, b4), 120)};
    give_queue_credit(3, q2, 10);
    wait_arrived(list);
    run_cycles(60);
    reg_write(table_reg(b4), 32'(m4));
    check_table_entry(b4, c4, 1, m4, 2, "move behind two frames");
    up_mode[c4] = READY_ALWAYS;
    wait_frames(list, 2000);
    run_cycles(20);
    check_table_entry(b4, c4, 1, m4, 0, "completions alone");
    table_member[b4] = m4;
    list = '{send(3, 2, raw_flow(3, 2, b4), 100)};
    wait_frames(list, 1000);
    cnt_moves++;
    check_table_entry(b4, m4, 0, 0, 0, "lookup after the completions");

    // Member 0 is failed and partition 1 has three frames in flight on
    // member 1. A lookup of a bucket on member 0 moves the entry to member 1
    // and is refused there, and the move stays. The frame leaves on member 1
    // after a completion, and the entry goes back at the first lookup after
    // member 0 returns.
    note("failover onto a member where the partition has three frames in flight");
    link_up[0] = 1'b0;
    wait_member_state(0, 1);
    up_mode[1] = READY_LOW;
    busy_flow = raw_flow(1, 3, b5);
    failed_flow = raw_flow(1, 3, b6);
    list.delete();
    for (int i = 0; i < MAX_IN_FLIGHT; i++) begin
      list.push_back(send(1, 3, busy_flow, 200));
      give_queue_credit(1, q3, list[i].cells);
    end
    later = '{send(1, 3, failed_flow, 100)};
    later[0].member_override = 1;
    later[0].member = 1;
    give_queue_credit(1, q3, later[0].cells);
    wait_arrived(later);
    run_cycles(150);
    check_table_entry(b5, 1, 0, 0, MAX_IN_FLIGHT, "three frames in flight");
    check_table_entry(b6, 1, 1, 0, 0, "failover refused");
    if (later[0].state != FS_QUEUED) fail("a fourth frame of one partition went to member 1");
    up_mode[1] = READY_ALWAYS;
    wait_idle();
    check_table_entry(b6, 1, 1, 0, 0, "sent on the new member");
    link_up[0] = 1'b1;
    wait_member_state(0, 0);
    later = '{send(1, 3, failed_flow, 100)};
    give_queue_credit(1, q3, later[0].cells);
    wait_frames(later, 1000);
    cnt_moves += 2;
    check_table_entry(b6, 0, 0, 0, 0, "lookup after member 0 returned");

    // Lookups of one bucket from every partition, zero to nine cycles apart,
    // with TABLE accesses behind them.
    note("lookups of one bucket zero to nine cycles apart, TABLE accesses");
    for (int g = 0; g < NUM_GROUPS; g++) same[g] = raw_flow(g, 2, b3);
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      up_mode[m] = READY_RANDOM;
      up_ready_pct[m] = 70;
    end
    table_bucket = b3;
    table_max_count = NUM_GROUPS * MAX_IN_FLIGHT;
    for (int round = 0; round < 12; round++) begin
      longint at;
      int len = int'($urandom_range(MIN_FRAME, 160));
      if (round == 6) begin
        // a software move in mid-traffic
        table_reading = 0;
        while (axi_lock) @(negedge clk);
        wait_idle();
        reg_write(table_reg(b3), 32'(m3));
        table_member[b3] = m3;
        cnt_moves++;
      end
      while (ports_busy()) @(negedge clk);
      run_cycles(MIN_GAP + 2);
      if (round == 0 || round == 7) begin
        table_reading = 1;
        fork
          table_accesses((round == 0) ? c3 : m3);
        join_none
      end
      at = cycle + 4;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        vl_frame f;
        port_start_at[g][2] = at + offsets[round % 6][g];
        f = send(g, 2, same[g], len);
        give_queue_credit(g, f.queue, f.cells);
      end
    end
    table_reading = 0;
    wait_idle();
    run_cycles(40);
    check_table_entry(b3, m3, 0, 0, 0, "after lookups that met");

    // While the member holds its MAC not ready, only lookups change the
    // count, and reads must never go back. Then only completions follow.
    note("TABLE reads while only lookups, then only completions, change the count");
    up_mode[m3] = READY_LOW;
    begin
      logic [31:0] entry;
      int last = 0;
      longint start;
      list.delete();
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int i = 0; i < MAX_IN_FLIGHT; i++) begin
          list.push_back(send(g, 2, same[g], int'($urandom_range(MIN_FRAME, 90))));
          give_queue_credit(g, list[$].queue, list[$].cells);
        end
      start = cycle;
      while (last < MAX_IN_FLIGHT * NUM_GROUPS) begin
        reg_read(table_reg(b3), entry);
        if (int'(entry[15:5]) < last || entry[15:5] > MAX_IN_FLIGHT * NUM_GROUPS || entry[4:0] != 5'(m3))
          fail($sformatf("TABLE[%0d] reads %h after %0d frames in flight", b3, entry, last));
        last = int'(entry[15:5]);
        if (cycle - start > 3000) begin
          fail($sformatf("TABLE[%0d] shows %0d frames in flight, not %0d", b3, last, MAX_IN_FLIGHT * NUM_GROUPS));
          break;
        end
      end
      up_mode[m3] = READY_ALWAYS;
      while (last > 0) begin
        reg_read(table_reg(b3), entry);
        if (int'(entry[15:5]) > last || entry[4:0] != 5'(m3))
          fail($sformatf("TABLE[%0d] reads %h after %0d frames in flight", b3, entry, last));
        last = int'(entry[15:5]);
      end
    end
    wait_idle();

    note("a refused queue waits 64 cycles before it asks again");
    refusal_rounds();
    check_table_sample("end");
    check_counters("table", 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // random
  // ---------------------------------------------------------------------------

  task test_random();
    int used [NUM_GROUPS][NUM_QUEUES];

    // random configuration with distinct E-CIDs
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [11:0] ecid = 12'(g * 1000 + p * 250 + int'($urandom_range(1, 249)));
        if ($urandom_range(0, 15) == 0) ecid = 0;
        set_ecid(g, p, ecid);
        if ($urandom_range(0, 1) == 0) set_port_pcp(g, p, 3'($urandom));
        port_flows[g][p].delete();
        for (int i = 0; i < 6; i++) begin
          vl_flow flow = new();
          flow.randomize_fields();
          port_flows[g][p].push_back(flow);
        end
      end
      set_pcp_map(g, 24'($urandom));
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if ($urandom_range(0, 1) == 0) set_weight(g, q, 4'($urandom));
        if ($urandom_range(0, 2) == 0) set_cap(g, q, 8'($urandom_range(30, 255)));
        used[g][q] = 0;
      end
    end
    cnt_refusals = -1;
    traffic_min_len = MIN_FRAME;
    traffic_max_len = 300;
    traffic_long_pct = 8;
    traffic_bad_pct = 6;
    traffic_gap_max = 60;
    traffic_cell_limit = 48;
    traffic_credit = 0;
    traffic_on = 1;

    for (int step = 0; step < 120; step++) begin
      if (step % 20 == 0)
        for (int m = 0; m < NUM_MEMBERS; m++) begin
          up_mode[m] = ($urandom_range(0, 9) == 0) ? READY_LOW : READY_RANDOM;
          up_ready_pct[m] = int'($urandom_range(30, 100));
        end
      // credit for queues with frames waiting, now and then a word to no one
      for (int word = 0; word < 4; word++) begin
        int waiting[$];
        int pick, g, q, cells;
        for (int i = 0; i < NUM_GROUPS * NUM_QUEUES; i++)
          if (queue_cells[i / NUM_QUEUES][i % NUM_QUEUES] > 0) waiting.push_back(i);
        cells = int'($urandom_range(1, 30));
        case ($urandom_range(0, 19))
          0: credit_words.push_back(credit_word(12'($urandom), int'($urandom_range(0, 7)), cells) |
                                    (32'($urandom_range(0, 1)) << 27));
          1: give_credit(12'hFFF, int'($urandom_range(0, NUM_TC)), cells);
          default:
            if (waiting.size() > 0) begin
              pick = waiting[$urandom_range(0, waiting.size() - 1)];
              g = pick / NUM_QUEUES;
              q = pick % NUM_QUEUES;
              if (used[g][q] + cells < 3500) begin
                give_queue_credit(g, q, cells);
                used[g][q] += cells;
              end
            end
        endcase
      end
      run_cycles(25);
    end
    traffic_on = 0;
    for (int m = 0; m < NUM_MEMBERS; m++) up_mode[m] = READY_RANDOM;
    while (ports_busy()) @(negedge clk);

    // credit for whatever still waits
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int q = 0; q < NUM_QUEUES; q++)
        if (queue_cells[g][q] > 0) give_queue_credit(g, q, queue_cells[g][q]);
    wait_idle(60000);
    $display("cycle %0d: %0d frames offered", cycle, traffic_frames);
    if (traffic_frames < 100) fail($sformatf("only %0d frames were offered", traffic_frames));
    check_counters("random");
    check_config("random", 4'b0000);
    check_table_sample("random");
  endtask
