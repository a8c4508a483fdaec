// Queue manager. A finished frame is checked against its queue's cap in two
// stages and then either joins the tail of its queue or has its cells
// released by a chain walk, one cell per cycle. The link memories are
// flip-flop rows: next cell for every cell, and next frame, words,
// last-word bytes and bucket for every frame by head cell.
// Each queue keeps its head frame's fields in registers for the scheduler.
// After a dequeue they are reloaded from the link memory in three cycles.
module vg_queue_manager
  import voltri_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,

  input  logic                                        desc_valid,
  input  logic [1:0]                                  desc_port,
  input  logic [CELL_BITS-1:0]                        desc_head,
  input  logic [WORD_COUNT_BITS-1:0]                  desc_words,
  input  logic [1:0]                                  desc_bytes,
  input  logic [CELL_COUNT_BITS-1:0]                  desc_cells,
  input  logic [BUCKET_BITS-1:0]                      desc_bucket,
  input  logic [TC_BITS-1:0]                          desc_class,
  input  logic                                        desc_mac_error,
  input  logic                                        desc_runt,
  input  logic                                        desc_oversize,
  input  logic                                        desc_ecid_zero,
  input  logic                                        desc_full,

  input  logic [NUM_QUEUES-1:0][7:0]                  queue_cap,

  input  logic                                        link_wr_en,
  input  logic [CELL_BITS-1:0]                        link_wr_cell,
  input  logic [CELL_BITS-1:0]                        link_wr_next,
  input  logic                                        link_rd_valid,
  input  logic [CELL_BITS-1:0]                        link_rd_cell,
  output logic [CELL_BITS-1:0]                        link_rd_next,

  output logic                                        release_valid,
  output logic [CELL_BITS-1:0]                        release_cell,
  output logic                                        dropped_valid,
  output logic [CELL_COUNT_BITS-1:0]                  dropped_cells,

  output logic [NUM_QUEUES-1:0]                       queue_ready,
  output logic [NUM_QUEUES-1:0]                       queue_loading,
  output logic [NUM_QUEUES-1:0][CELL_BITS-1:0]        head_cell,
  output logic [NUM_QUEUES-1:0][WORD_COUNT_BITS-1:0]  head_words,
  output logic [NUM_QUEUES-1:0][1:0]                  head_bytes,
  output logic [NUM_QUEUES-1:0][BUCKET_BITS-1:0]      head_bucket,
  output logic [NUM_QUEUES-1:0][CELL_COUNT_BITS-1:0]  head_cells,
  output logic [NUM_QUEUES-1:0][7:0]                  queue_cells,

  input  logic                                        deq_valid,
  input  logic [QUEUE_BITS-1:0]                       deq_queue,

  output logic                                        event_valid,
  output logic [1:0]                                  event_port,
  output logic                                        event_kept,
  output logic [5:0]                                  event_cause
);

  localparam int DROP_DEPTH = 8;

  typedef struct packed {
    logic [WORD_COUNT_BITS-1:0] words;
    logic [1:0]                 bytes;
    logic [BUCKET_BITS-1:0]     bucket;
  } frame_t;

  function automatic logic [CELL_COUNT_BITS-1:0] cells_of(input logic [WORD_COUNT_BITS-1:0] words);
    return words[WORD_COUNT_BITS-1:4] + CELL_COUNT_BITS'(words[3:0] != 4'd0);
  endfunction

  // Per-queue state
  logic [NUM_QUEUES-1:0][CELL_BITS-1:0] tail_cell;
  logic [NUM_QUEUES-1:0]                holding;
  logic [NUM_QUEUES-1:0]                single;
  logic [NUM_QUEUES-1:0]                reloading;

  // Link memories
  logic [CELL_BITS-1:0] next_cell  [NUM_CELLS];
  logic [CELL_BITS-1:0] next_frame [NUM_CELLS];
  frame_t               frame_info [NUM_CELLS];

  // First stage: queue, first drop cause, queue fill and cap
  logic                         check_valid;
  logic [1:0]                   check_port;
  logic [QUEUE_BITS-1:0]        check_queue;
  logic [CELL_BITS-1:0]         check_head;
  frame_t                       check_info;
  logic [CELL_COUNT_BITS-1:0]   check_cells;
  logic [4:0]                   check_cause;
  logic [7:0]                   check_fill;
  logic [7:0]                   check_cap;
  logic [QUEUE_BITS-1:0]        desc_queue;
  logic [4:0]                   desc_cause;

  assign desc_queue = QUEUE_BITS'(int'(desc_port) * NUM_TC + int'(desc_class));

  // Cause bits as in DROP_CAUSE, tested in priority order
  always_comb begin
    desc_cause = '0;
    if (desc_mac_error) begin
      desc_cause[2] = 1'b1;
    end else if (desc_runt) begin
      desc_cause[0] = 1'b1;
    end else if (desc_oversize) begin
      desc_cause[1] = 1'b1;
    end else if (desc_ecid_zero) begin
      desc_cause[3] = 1'b1;
    end else if (desc_full) begin
      desc_cause[4] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_port <= '0;
      check_queue <= '0;
      check_head <= '0;
      check_info <= '0;
      check_cells <= '0;
      check_cause <= '0;
      check_fill <= '0;
      check_cap <= '0;
    end else begin
      check_valid <= desc_valid;
      if (desc_valid) begin
        check_port <= desc_port;
        check_queue <= desc_queue;
        check_head <= desc_head;
        check_info <= {desc_words, desc_bytes, desc_bucket};
        check_cells <= desc_cells;
        check_cause <= desc_cause;
        check_fill <= queue_cells[desc_queue];
        check_cap <= queue_cap[desc_queue];
      end
    end
  end

  // Second stage: cap decision
  logic                         join_valid;
  logic                         join_keep;
  logic [1:0]                   join_port;
  logic [QUEUE_BITS-1:0]        join_queue;
  logic [CELL_BITS-1:0]         join_head;
  logic [CELL_BITS-1:0]         join_tail;
  frame_t                       join_info;
  logic [CELL_COUNT_BITS-1:0]   join_cells;
  logic [5:0]                   join_cause;
  logic                         capped;

  assign capped = ({1'b0, check_fill} + 9'(check_cells)) > {1'b0, check_cap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_keep <= 1'b0;
      join_port <= '0;
      join_queue <= '0;
      join_head <= '0;
      join_tail <= '0;
      join_info <= '0;
      join_cells <= '0;
      join_cause <= '0;
    end else begin
      join_valid <= check_valid;
      if (check_valid) begin
        join_keep <= (check_cause == '0) && !capped;
        join_port <= check_port;
        join_queue <= check_queue;
        join_head <= check_head;
        join_tail <= tail_cell[check_queue];
        join_info <= check_info;
        join_cells <= check_cells;
        join_cause <= {(check_cause == '0) && capped, check_cause};
      end
    end
  end

  // Third stage: join or drop
  logic enqueue;
  logic to_head;

  assign enqueue = join_valid && join_keep;
  assign to_head = !holding[join_queue]
                   || (single[join_queue] && deq_valid && (deq_queue == join_queue));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_port <= '0;
      event_kept <= 1'b0;
      event_cause <= '0;
    end else begin
      event_valid <= join_valid;
      event_port <= join_port;
      event_kept <= join_keep;
      event_cause <= join_cause;
    end
  end

  // Head reload after a dequeue: next frame, then its fields, then the
  // queue registers
  logic                       reload_valid;
  logic [QUEUE_BITS-1:0]      reload_queue;
  logic [CELL_BITS-1:0]       reload_head;
  logic                       fetch_valid;
  logic [QUEUE_BITS-1:0]      fetch_queue;
  logic [CELL_BITS-1:0]       fetch_cell;
  frame_t                     fetch_info;
  logic                       load_valid;
  logic [QUEUE_BITS-1:0]      load_queue;
  logic [CELL_BITS-1:0]       load_cell;
  frame_t                     load_info;
  logic [CELL_COUNT_BITS-1:0] load_cells;

  assign fetch_info = frame_info[fetch_cell];

  // Round the cell count up only after the descriptor read has been
  // registered, because the 128-way read leaves no time for the increment.
  assign load_cells = cells_of(load_info.words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_valid <= 1'b0;
      reload_queue <= '0;
      reload_head <= '0;
      fetch_valid <= 1'b0;
      fetch_queue <= '0;
      fetch_cell <= '0;
      load_valid <= 1'b0;
      load_queue <= '0;
      load_cell <= '0;
      load_info <= '0;
    end else begin
      reload_valid <= deq_valid && !single[deq_queue];
      reload_queue <= deq_queue;
      reload_head <= head_cell[deq_queue];
      fetch_valid <= reload_valid;
      fetch_queue <= reload_queue;
      fetch_cell <= next_frame[reload_head];
      load_valid <= fetch_valid;
      load_queue <= fetch_queue;
      load_cell <= fetch_cell;
      load_info <= fetch_info;
    end
  end

  // Queue registers
  logic [NUM_QUEUES-1:0] joins;
  logic [NUM_QUEUES-1:0] leaves;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      joins[q] = enqueue && (join_queue == QUEUE_BITS'(q));
      leaves[q] = deq_valid && (deq_queue == QUEUE_BITS'(q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_cell <= '0;
      tail_cell <= '0;
      head_words <= '0;
      head_bytes <= '0;
      head_bucket <= '0;
      head_cells <= '0;
      holding <= '0;
      queue_cells <= '0;
      reloading <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (joins[q]) begin
          holding[q] <= 1'b1;
        end else if (leaves[q] && single[q]) begin
          holding[q] <= 1'b0;
        end
        queue_cells[q] <= queue_cells[q] + (joins[q] ? 8'(join_cells) : 8'd0) - (leaves[q] ? 8'(head_cells[q]) : 8'd0);

        if (joins[q]) begin
          tail_cell[q] <= join_head;
        end

        if (joins[q] && to_head) begin
          head_cell[q] <= join_head;
          head_words[q] <= join_info.words;
          head_bytes[q] <= join_info.bytes;
          head_bucket[q] <= join_info.bucket;
          head_cells[q] <= join_cells;
        end else if (load_valid && (load_queue == QUEUE_BITS'(q))) begin
          head_cell[q] <= load_cell;
          head_words[q] <= load_info.words;
          head_bytes[q] <= load_info.bytes;
          head_bucket[q] <= load_info.bucket;
          head_cells[q] <= load_cells;
        end

        if (leaves[q] && !single[q]) begin
          reloading[q] <= 1'b1;
        end else if (load_valid && (load_queue == QUEUE_BITS'(q))) begin
          reloading[q] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      single[q] = (head_cell[q] == tail_cell[q]);
      queue_ready[q] = holding[q] && !reloading[q];
      queue_loading[q] = reloading[q];
    end
  end

  // Link memory rows, in groups of 16 behind one clock gate per group and
  // memory. A gate opens only in a cycle that writes a row of its group, so
  // inside the group the low four address bits select the row.
  localparam int GROUPS = NUM_CELLS / 16;

  logic [GROUPS-1:0] cell_groups;
  logic [GROUPS-1:0] frame_groups;
  logic [GROUPS-1:0] info_groups;
  logic [15:0]       cell_select;
  logic [15:0]       frame_select;
  logic [15:0]       info_select;

  assign cell_groups = GROUPS'(link_wr_en) << link_wr_cell[6:4];
  assign frame_groups = GROUPS'(enqueue && !to_head) << join_tail[6:4];
  assign info_groups = GROUPS'(enqueue) << join_head[6:4];
  assign cell_select = 16'd1 << link_wr_cell[3:0];
  assign frame_select = 16'd1 << join_tail[3:0];
  assign info_select = 16'd1 << join_head[3:0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                 cell_clk;
    logic                 frame_clk;
    logic                 info_clk;
    logic [CELL_BITS-1:0] cell_row  [16];
    logic [CELL_BITS-1:0] frame_row [16];
    frame_t               info_row  [16];

    voltri_clock_gate u_cell_gate (
      .clk       (clk),
      .enable    (cell_groups[g]),
      .test_mode (test_mode),
      .gated_clk (cell_clk)
    );

    voltri_clock_gate u_frame_gate (
      .clk       (clk),
      .enable    (frame_groups[g]),
      .test_mode (test_mode),
      .gated_clk (frame_clk)
    );

    voltri_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (info_groups[g]),
      .test_mode (test_mode),
      .gated_clk (info_clk)
    );

    always_ff @(posedge cell_clk) begin
      for (int r = 0; r < 16; r++) begin
        if (cell_select[r]) begin
          cell_row[r] <= link_wr_next;
        end
      end
    end

    always_ff @(posedge frame_clk) begin
      for (int r = 0; r < 16; r++) begin
        if (frame_select[r]) begin
          frame_row[r] <= join_head;
        end
      end
    end

    always_ff @(posedge info_clk) begin
      for (int r = 0; r < 16; r++) begin
        if (info_select[r]) begin
          info_row[r] <= join_info;
        end
      end
    end

    for (genvar r = 0; r < 16; r++) begin : g_row
      assign next_cell[16*g + r] = cell_row[r];
      assign next_frame[16*g + r] = frame_row[r];
      assign frame_info[16*g + r] = info_row[r];
    end
  end

  // The reader's link lookups and the chain walk share one read port. The
  // walk waits in a cycle with a lookup.
  logic                 walk_step;
  logic [CELL_BITS-1:0] link_cell;

  assign link_cell = link_rd_valid ? link_rd_cell : release_cell;
  assign link_rd_next = next_cell[link_cell];

  // Drop queue
  logic [DROP_DEPTH-1:0][CELL_BITS-1:0]       drop_head;
  logic [DROP_DEPTH-1:0][CELL_COUNT_BITS-1:0] drop_cells;
  logic [2:0]                                 drop_write;
  logic [2:0]                                 drop_read;
  logic [3:0]                                 drop_count;
  logic                                       drop_push;
  logic                                       drop_pop;
  logic                                       walking;
  logic [CELL_COUNT_BITS-1:0]                 walk_left;

  assign drop_push = join_valid && !join_keep && (join_cells != '0);
  assign dropped_valid = drop_push;
  assign dropped_cells = join_cells;
  assign drop_pop = !walking && (drop_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_write <= '0;
      drop_read <= '0;
      drop_count <= '0;
    end else begin
      if (drop_push) begin
        drop_write <= drop_write + 3'd1;
      end
      if (drop_pop) begin
        drop_read <= drop_read + 3'd1;
      end
      drop_count <= drop_count + 4'(drop_push) - 4'(drop_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (drop_push) begin
      drop_head[drop_write] <= join_head;
      drop_cells[drop_write] <= join_cells;
    end
  end

  // Chain walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_left <= '0;
      release_cell <= '0;
    end else if (drop_pop) begin
      walking <= 1'b1;
      walk_left <= drop_cells[drop_read];
      release_cell <= drop_head[drop_read];
    end else if (walk_step) begin
      walking <= (walk_left != CELL_COUNT_BITS'(1));
      walk_left <= walk_left - 1'b1;
      release_cell <= link_rd_next;
    end
  end

  assign walk_step = walking && !link_rd_valid;
  assign release_valid = walk_step;

endmodule
