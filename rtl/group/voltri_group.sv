// Access-group partition of VOLTRI-LAG: four access ports, one cell buffer,
// the port queues and four egress lanes. Every input is registered here and
// every output leaves from a flip-flop.
module voltri_group
  import voltri_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_PORTS-1:0]      rx_valid,
  input  logic [8*NUM_PORTS-1:0]    rx_data,
  input  logic [NUM_PORTS-1:0]      rx_last,
  input  logic [NUM_PORTS-1:0]      rx_error,
  output logic [NUM_PORTS-1:0]      rx_ready,

  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  // No partition register has bits above 23, and the scan ports are
  // connected only once the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ready,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_error,

  input  logic                      crd_valid,
  input  logic [11:0]               crd_ecid,
  input  logic [2:0]                crd_tc,
  input  logic [CREDIT_BITS-1:0]    crd_count,
  output logic [1:0]                crd_match,

  output logic                      req_valid,
  output logic [BUCKET_BITS-1:0]    req_bucket,
  output logic [CELL_COUNT_BITS-1:0] req_cells,
  output logic [WORD_COUNT_BITS-1:0] req_words,
  input  logic                      rsp_valid,
  input  logic                      rsp_grant,
  input  logic [1:0]                rsp_member,

  output logic [NUM_MEMBERS-1:0]    eg_valid,
  output logic [32*NUM_MEMBERS-1:0] eg_data,
  output logic [NUM_MEMBERS-1:0]    eg_last,
  output logic [2*NUM_MEMBERS-1:0]  eg_bytes,
  input  logic [NUM_MEMBERS-1:0]    eg_credit,
  input  logic [NUM_MEMBERS-1:0]    done_valid,
  input  logic [NUM_MEMBERS-1:0]    done_discard,

  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      test_mode,
  output logic [3:0]                scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Reset distribution
  // Each unit has its own reset register next to it, so rst_n reaches only
  // a few D pins within the input budget and every unit's reset tree has a
  // whole cycle. The registers are kept apart in synthesis and release
  // together, one cycle after rst_n. The valid and ready outputs are parked
  // by rst_n itself, one cycle before the clear. In test_mode rst_n drives
  // every reset, for scan.
  localparam int RESET_INPUTS = NUM_PORTS;
  localparam int RESET_REGS = NUM_PORTS + 1;
  localparam int RESET_WRITER = NUM_PORTS + 2;
  localparam int RESET_FREE = NUM_PORTS + 3;
  localparam int RESET_QUEUES = NUM_PORTS + 4;
  localparam int RESET_CREDITS = NUM_PORTS + 5;
  localparam int RESET_SCHEDULER = NUM_PORTS + 6;
  localparam int RESET_READER = NUM_PORTS + 7;
  localparam int UNITS = NUM_PORTS + 8;

  logic [UNITS-1:0] unit_rst_q;
  logic [UNITS-1:0] unit_rst_n;

  for (genvar u = 0; u < UNITS; u++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_q[u] <= rst_n;
    end
  end

  assign unit_rst_n = test_mode ? {UNITS{rst_n}} : unit_rst_q;

  // Input registers
  logic [NUM_PORTS-1:0]       rx_valid_q;
  logic [NUM_PORTS-1:0][7:0]  rx_data_q;
  logic [NUM_PORTS-1:0]       rx_last_q;
  logic [NUM_PORTS-1:0]       rx_error_q;
  logic                       cfg_valid_q;
  logic                       cfg_write_q;
  logic [7:0]                 cfg_addr_q;
  logic [23:0]                cfg_wdata_q;
  logic                       crd_valid_q;
  logic [11:0]                crd_ecid_q;
  logic [2:0]                 crd_tc_q;
  logic [CREDIT_BITS-1:0]     crd_count_q;
  logic                       rsp_valid_q;
  logic                       rsp_grant_q;
  logic [1:0]                 rsp_member_q;
  logic [NUM_MEMBERS-1:0]     eg_credit_q;
  logic [NUM_MEMBERS-1:0]     done_valid_q;
  logic [NUM_MEMBERS-1:0]     done_discard_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= '0;
    end else begin
      rx_ready <= '1;
    end
  end

  always_ff @(posedge clk or negedge unit_rst_n[RESET_INPUTS]) begin
    if (!unit_rst_n[RESET_INPUTS]) begin
      rx_last_q <= '0;
      rx_error_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      crd_valid_q <= 1'b0;
      crd_tc_q <= '0;
      rsp_valid_q <= 1'b0;
      rsp_grant_q <= 1'b0;
      rsp_member_q <= '0;
      eg_credit_q <= '0;
      done_valid_q <= '0;
      done_discard_q <= '0;
    end else begin
      rx_last_q <= rx_last;
      rx_error_q <= rx_error;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      crd_valid_q <= crd_valid;
      crd_tc_q <= crd_tc;
      rsp_valid_q <= rsp_valid;
      rsp_grant_q <= rsp_grant;
      rsp_member_q <= rsp_member;
      eg_credit_q <= eg_credit;
      done_valid_q <= done_valid;
      done_discard_q <= done_discard;
    end
  end

  // rx_valid_q runs through the reset, so the parsers see valid in the cycle
  // before rx_ready rises and take a frame that starts with ready.
  always_ff @(posedge clk) begin
    rx_valid_q <= rx_valid;
    rx_data_q <= rx_data;
    cfg_wdata_q <= cfg_wdata[23:0];
    crd_ecid_q <= crd_ecid;
    crd_count_q <= crd_count;
  end

  // Registers
  logic [NUM_PORTS-1:0][11:0]                port_ecid;
  logic [NUM_PORTS-1:0][2:0]                 port_pcp;
  logic [23:0]                               pcp_map;
  logic [NUM_QUEUES-1:0][7:0]                queue_cap;
  logic [NUM_QUEUES-1:0][3:0]                queue_weight;
  logic                                      event_valid;
  logic [1:0]                                event_port;
  logic                                      event_kept;
  logic [5:0]                                event_cause;
  logic [7:0]                                free_cells;
  logic [NUM_QUEUES-1:0][CREDIT_BITS-1:0]    credit;
  logic [NUM_QUEUES-1:0][7:0]                queue_cells;

  vg_regs u_regs (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_REGS]),
    .port_rst_n   (rst_n),
    .test_mode    (test_mode),
    .cfg_valid    (cfg_valid_q),
    .cfg_write    (cfg_write_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .cfg_ready    (cfg_ready),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .cfg_error    (cfg_error),
    .port_ecid    (port_ecid),
    .port_pcp     (port_pcp),
    .pcp_map      (pcp_map),
    .queue_cap    (queue_cap),
    .queue_weight (queue_weight),
    .event_valid  (event_valid),
    .event_port   (event_port),
    .event_kept   (event_kept),
    .event_cause  (event_cause),
    .free_cells   (free_cells),
    .credit       (credit),
    .queue_cells  (queue_cells)
  );

  // Access ports
  logic [NUM_PORTS-1:0]                  word_valid;
  logic [NUM_PORTS-1:0][31:0]            word_data;
  logic [NUM_PORTS-1:0]                  word_last;
  logic [NUM_PORTS-1:0][1:0]             word_bytes;
  logic [NUM_PORTS-1:0]                  word_pop;
  logic [NUM_PORTS-1:0]                  frame_ecid_zero;
  logic [NUM_PORTS-1:0][TC_BITS-1:0]     frame_class;
  logic [NUM_PORTS-1:0][BUCKET_BITS-1:0] frame_bucket;
  logic [NUM_PORTS-1:0]                  frame_mac_error;
  logic [NUM_PORTS-1:0]                  frame_runt;
  logic [NUM_PORTS-1:0]                  frame_oversize;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic        byte_last;
    logic [11:0] frame_ecid;
    logic        tag_valid;
    logic [2:0]  tag_pcp;
    logic        tag_dei;

    vg_rx_parser u_parser (
      .clk             (clk),
      .rst_n           (unit_rst_n[p]),
      .in_valid        (rx_valid_q[p]),
      .in_data         (rx_data_q[p]),
      .in_last         (rx_last_q[p]),
      .in_error        (rx_error_q[p]),
      .cfg_ecid        (port_ecid[p]),
      .cfg_pcp         (port_pcp[p]),
      .cfg_pcp_map     (pcp_map),
      .byte_valid      (byte_valid),
      .byte_data       (byte_data),
      .byte_last       (byte_last),
      .frame_ecid      (frame_ecid),
      .frame_ecid_zero (frame_ecid_zero[p]),
      .tag_valid       (tag_valid),
      .tag_pcp         (tag_pcp),
      .tag_dei         (tag_dei),
      .frame_class     (frame_class[p]),
      .frame_bucket    (frame_bucket[p]),
      .frame_mac_error (frame_mac_error[p]),
      .frame_runt      (frame_runt[p]),
      .frame_oversize  (frame_oversize[p])
    );

    vg_rx_packer u_packer (
      .clk        (clk),
      .rst_n      (unit_rst_n[p]),
      .test_mode  (test_mode),
      .byte_valid (byte_valid),
      .byte_data  (byte_data),
      .byte_last  (byte_last),
      .frame_ecid (frame_ecid),
      .tag_valid  (tag_valid),
      .tag_pcp    (tag_pcp),
      .tag_dei    (tag_dei),
      .word_valid (word_valid[p]),
      .word_data  (word_data[p]),
      .word_last  (word_last[p]),
      .word_bytes (word_bytes[p]),
      .word_pop   (word_pop[p])
    );
  end

  // Buffer write
  logic                         alloc_valid;
  logic [CELL_BITS-1:0]         alloc_cell;
  logic                         alloc_take;
  logic [NUM_BANKS-1:0]         mem_wr_en;
  logic [CELL_BITS+1:0]         mem_wr_addr;
  logic [31:0]                  mem_wr_data;
  logic                         link_wr_en;
  logic [CELL_BITS-1:0]         link_wr_cell;
  logic [CELL_BITS-1:0]         link_wr_next;
  logic                         desc_valid;
  logic [1:0]                   desc_port;
  logic [CELL_BITS-1:0]         desc_head;
  logic [WORD_COUNT_BITS-1:0]   desc_words;
  logic [1:0]                   desc_bytes;
  logic [CELL_COUNT_BITS-1:0]   desc_cells;
  logic [BUCKET_BITS-1:0]       desc_bucket;
  logic [TC_BITS-1:0]           desc_class;
  logic                         desc_mac_error;
  logic                         desc_runt;
  logic                         desc_oversize;
  logic                         desc_ecid_zero;
  logic                         desc_full;

  vg_buffer_writer u_writer (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_WRITER]),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_bytes      (word_bytes),
    .word_pop        (word_pop),
    .frame_ecid_zero (frame_ecid_zero),
    .frame_class     (frame_class),
    .frame_bucket    (frame_bucket),
    .frame_mac_error (frame_mac_error),
    .frame_runt      (frame_runt),
    .frame_oversize  (frame_oversize),
    .alloc_valid     (alloc_valid),
    .alloc_cell      (alloc_cell),
    .alloc_take      (alloc_take),
    .mem_wr_en       (mem_wr_en),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_data     (mem_wr_data),
    .link_wr_en      (link_wr_en),
    .link_wr_cell    (link_wr_cell),
    .link_wr_next    (link_wr_next),
    .desc_valid      (desc_valid),
    .desc_port       (desc_port),
    .desc_head       (desc_head),
    .desc_words      (desc_words),
    .desc_bytes      (desc_bytes),
    .desc_cells      (desc_cells),
    .desc_bucket     (desc_bucket),
    .desc_class      (desc_class),
    .desc_mac_error  (desc_mac_error),
    .desc_runt       (desc_runt),
    .desc_oversize   (desc_oversize),
    .desc_ecid_zero  (desc_ecid_zero),
    .desc_full       (desc_full)
  );

  // Free cells
  logic                       read_release_valid;
  logic [CELL_BITS-1:0]       read_release_cell;
  logic                       drop_release_valid;
  logic [CELL_BITS-1:0]       drop_release_cell;
  logic                       dropped_valid;
  logic [CELL_COUNT_BITS-1:0] dropped_cells;

  vg_free_list u_free_list (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_FREE]),
    .alloc_valid     (alloc_valid),
    .alloc_cell      (alloc_cell),
    .alloc_take      (alloc_take),
    .release_a_valid (read_release_valid),
    .release_a_cell  (read_release_cell),
    .release_b_valid (drop_release_valid),
    .release_b_cell  (drop_release_cell),
    .dropped_valid   (dropped_valid),
    .dropped_cells   (dropped_cells),
    .free_cells      (free_cells)
  );

  // Cell buffer
  logic                          mem_rd_en;
  logic [CELL_BITS+1:0]          mem_rd_addr;
  logic [NUM_BANKS-1:0][31:0]    mem_rd_row;

  vg_cell_buffer u_cell_buffer (
    .clk       (clk),
    .rst_n     (unit_rst_n[RESET_READER]),
    .test_mode (test_mode),
    .wr_en     (mem_wr_en),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data),
    .rd_en     (mem_rd_en),
    .rd_addr   (mem_rd_addr),
    .rd_row    (mem_rd_row)
  );

  // Queues
  logic                                           link_rd_valid;
  logic [CELL_BITS-1:0]                           link_rd_cell;
  logic [CELL_BITS-1:0]                           link_rd_next;
  logic [NUM_QUEUES-1:0]                          queue_ready;
  logic [NUM_QUEUES-1:0]                          queue_loading;
  logic [NUM_QUEUES-1:0][CELL_BITS-1:0]           head_cell;
  logic [NUM_QUEUES-1:0][WORD_COUNT_BITS-1:0]     head_words;
  logic [NUM_QUEUES-1:0][1:0]                     head_bytes;
  logic [NUM_QUEUES-1:0][BUCKET_BITS-1:0]         head_bucket;
  logic [NUM_QUEUES-1:0][CELL_COUNT_BITS-1:0]     head_cells;
  logic                                           deq_valid;
  logic [QUEUE_BITS-1:0]                          deq_queue;

  vg_queue_manager u_queues (
    .clk            (clk),
    .rst_n          (unit_rst_n[RESET_QUEUES]),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_port      (desc_port),
    .desc_head      (desc_head),
    .desc_words     (desc_words),
    .desc_bytes     (desc_bytes),
    .desc_cells     (desc_cells),
    .desc_bucket    (desc_bucket),
    .desc_class     (desc_class),
    .desc_mac_error (desc_mac_error),
    .desc_runt      (desc_runt),
    .desc_oversize  (desc_oversize),
    .desc_ecid_zero (desc_ecid_zero),
    .desc_full      (desc_full),
    .queue_cap      (queue_cap),
    .link_wr_en     (link_wr_en),
    .link_wr_cell   (link_wr_cell),
    .link_wr_next   (link_wr_next),
    .link_rd_valid  (link_rd_valid),
    .link_rd_cell   (link_rd_cell),
    .link_rd_next   (link_rd_next),
    .release_valid  (drop_release_valid),
    .release_cell   (drop_release_cell),
    .dropped_valid  (dropped_valid),
    .dropped_cells  (dropped_cells),
    .queue_ready    (queue_ready),
    .queue_loading  (queue_loading),
    .head_cell      (head_cell),
    .head_words     (head_words),
    .head_bytes     (head_bytes),
    .head_bucket    (head_bucket),
    .head_cells     (head_cells),
    .queue_cells    (queue_cells),
    .deq_valid      (deq_valid),
    .deq_queue      (deq_queue),
    .event_valid    (event_valid),
    .event_port     (event_port),
    .event_kept     (event_kept),
    .event_cause    (event_cause)
  );

  // Credits
  logic                         take_valid;
  logic [QUEUE_BITS-1:0]        take_queue;
  logic [CELL_COUNT_BITS-1:0]   take_cells;
  logic                         give_valid;
  logic                         give_ready;
  logic [QUEUE_BITS-1:0]        give_queue;
  logic [CELL_COUNT_BITS-1:0]   give_cells;

  vg_credits u_credits (
    .clk        (clk),
    .rst_n      (unit_rst_n[RESET_CREDITS]),
    .port_rst_n (rst_n),
    .crd_valid  (crd_valid_q),
    .crd_ecid   (crd_ecid_q),
    .crd_tc     (crd_tc_q),
    .crd_count  (crd_count_q),
    .port_ecid  (port_ecid),
    .crd_match  (crd_match),
    .take_valid (take_valid),
    .take_queue (take_queue),
    .take_cells (take_cells),
    .give_valid (give_valid),
    .give_ready (give_ready),
    .give_queue (give_queue),
    .give_cells (give_cells),
    .credit     (credit)
  );

  // Scheduler
  logic                         grant_valid;
  logic [1:0]                   grant_member;
  logic [CELL_BITS-1:0]         grant_head;
  logic [WORD_COUNT_BITS-1:0]   grant_words;
  logic [1:0]                   grant_bytes;
  logic [QUEUE_BITS-1:0]        grant_queue;
  logic [CELL_COUNT_BITS-1:0]   grant_cells;

  vg_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (unit_rst_n[RESET_SCHEDULER]),
    .port_rst_n   (rst_n),
    .queue_ready  (queue_ready),
    .queue_loading (queue_loading),
    .head_cell    (head_cell),
    .head_words   (head_words),
    .head_bytes   (head_bytes),
    .head_bucket  (head_bucket),
    .head_cells   (head_cells),
    .credit       (credit),
    .queue_weight (queue_weight),
    .req_valid    (req_valid),
    .req_bucket   (req_bucket),
    .req_cells    (req_cells),
    .req_words    (req_words),
    .rsp_valid    (rsp_valid_q),
    .rsp_grant    (rsp_grant_q),
    .rsp_member   (rsp_member_q),
    .any_done     (|done_valid_q),
    .deq_valid    (deq_valid),
    .deq_queue    (deq_queue),
    .take_valid   (take_valid),
    .take_queue   (take_queue),
    .take_cells   (take_cells),
    .grant_valid  (grant_valid),
    .grant_member (grant_member),
    .grant_head   (grant_head),
    .grant_words  (grant_words),
    .grant_bytes  (grant_bytes),
    .grant_queue  (grant_queue),
    .grant_cells  (grant_cells)
  );

  // Buffer read and egress lanes
  logic [NUM_MEMBERS-1:0][31:0] lane_data;
  logic [NUM_MEMBERS-1:0][1:0]  lane_bytes;

  vg_buffer_reader u_reader (
    .clk           (clk),
    .rst_n         (unit_rst_n[RESET_READER]),
    .port_rst_n    (rst_n),
    .test_mode     (test_mode),
    .grant_valid   (grant_valid),
    .grant_member  (grant_member),
    .grant_head    (grant_head),
    .grant_words   (grant_words),
    .grant_bytes   (grant_bytes),
    .grant_queue   (grant_queue),
    .grant_cells   (grant_cells),
    .mem_rd_en     (mem_rd_en),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_row    (mem_rd_row),
    .link_rd_valid (link_rd_valid),
    .link_rd_cell  (link_rd_cell),
    .link_rd_next  (link_rd_next),
    .release_valid (read_release_valid),
    .release_cell  (read_release_cell),
    .credit_in     (eg_credit_q),
    .done_valid    (done_valid_q),
    .done_discard  (done_discard_q),
    .give_valid    (give_valid),
    .give_ready    (give_ready),
    .give_queue    (give_queue),
    .give_cells    (give_cells),
    .eg_valid      (eg_valid),
    .eg_data       (lane_data),
    .eg_last       (eg_last),
    .eg_bytes      (lane_bytes)
  );

  assign eg_data = lane_data;
  assign eg_bytes = lane_bytes;

endmodule
