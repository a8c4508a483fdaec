// Cell-buffer writer. A round robin takes one word per cycle from the four
// packers. The next stage allocates a cell at every cell's first word, links
// it behind the frame's previous cell and writes the word to its bank. At the
// last word the frame descriptor goes to the queue manager. Storing stops
// for a port with E-CID 0, when no cell is free and past the largest frame.
module vg_buffer_writer
  import voltri_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [NUM_PORTS-1:0]                   word_valid,
  input  logic [NUM_PORTS-1:0][31:0]             word_data,
  input  logic [NUM_PORTS-1:0]                   word_last,
  input  logic [NUM_PORTS-1:0][1:0]              word_bytes,
  output logic [NUM_PORTS-1:0]                   word_pop,

  input  logic [NUM_PORTS-1:0]                   frame_ecid_zero,
  input  logic [NUM_PORTS-1:0][TC_BITS-1:0]      frame_class,
  input  logic [NUM_PORTS-1:0][BUCKET_BITS-1:0]  frame_bucket,
  input  logic [NUM_PORTS-1:0]                   frame_mac_error,
  input  logic [NUM_PORTS-1:0]                   frame_runt,
  input  logic [NUM_PORTS-1:0]                   frame_oversize,

  input  logic                                   alloc_valid,
  input  logic [CELL_BITS-1:0]                   alloc_cell,
  output logic                                   alloc_take,

  output logic [NUM_BANKS-1:0]                   mem_wr_en,
  output logic [CELL_BITS+1:0]                   mem_wr_addr,
  output logic [31:0]                            mem_wr_data,

  output logic                                   link_wr_en,
  output logic [CELL_BITS-1:0]                   link_wr_cell,
  output logic [CELL_BITS-1:0]                   link_wr_next,

  output logic                                   desc_valid,
  output logic [1:0]                             desc_port,
  output logic [CELL_BITS-1:0]                   desc_head,
  output logic [WORD_COUNT_BITS-1:0]             desc_words,
  output logic [1:0]                             desc_bytes,
  output logic [CELL_COUNT_BITS-1:0]             desc_cells,
  output logic [BUCKET_BITS-1:0]                 desc_bucket,
  output logic [TC_BITS-1:0]                     desc_class,
  output logic                                   desc_mac_error,
  output logic                                   desc_runt,
  output logic                                   desc_oversize,
  output logic                                   desc_ecid_zero,
  output logic                                   desc_full
);

  localparam logic [WORD_COUNT_BITS-1:0] STORE_WORDS = WORD_COUNT_BITS'(MAX_FRAME_CELLS * CELL_WORDS);

  // Port round robin
  logic [1:0]           last_port;
  logic [1:0]           pick_port;
  logic                 pick_valid;
  logic [1:0]           candidate;

  always_comb begin
    pick_valid = 1'b0;
    pick_port = last_port;
    candidate = last_port;
    for (int step = 1; step <= NUM_PORTS; step++) begin
      candidate = candidate + 2'd1;
      if (!pick_valid && word_valid[candidate]) begin
        pick_valid = 1'b1;
        pick_port = candidate;
      end
    end
  end

  always_comb begin
    word_pop = '0;
    word_pop[pick_port] = pick_valid;
  end

  // Word register
  logic                 take_valid;
  logic [1:0]           take_port;
  logic [31:0]          take_data;
  logic                 take_last;
  logic [1:0]           take_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= '0;
      take_valid <= 1'b0;
      take_port <= '0;
      take_last <= 1'b0;
      take_bytes <= '0;
    end else begin
      take_valid <= pick_valid;
      if (pick_valid) begin
        last_port <= pick_port;
        take_port <= pick_port;
        take_last <= word_last[pick_port];
        take_bytes <= word_bytes[pick_port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      take_data <= word_data[pick_port];
    end
  end

  // Per-port frame state
  logic [NUM_PORTS-1:0][WORD_COUNT_BITS-1:0] word_index;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0]       current_cell;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0]       head_cell;
  logic [NUM_PORTS-1:0][CELL_COUNT_BITS-1:0] cell_count;
  logic [NUM_PORTS-1:0]                      storing;
  logic [NUM_PORTS-1:0]                      ecid_zero;
  logic [NUM_PORTS-1:0]                      full;

  logic [WORD_COUNT_BITS-1:0] index;
  logic                       first;
  logic                       store_ok;
  logic                       need_cell;
  logic                       got_cell;
  logic                       store;
  logic [CELL_BITS-1:0]       write_cell;
  logic [CELL_COUNT_BITS-1:0] cells_now;
  logic                       zero_now;
  logic                       full_now;

  assign index = word_index[take_port];
  assign first = (index == '0);
  assign zero_now = first ? frame_ecid_zero[take_port] : ecid_zero[take_port];
  assign store_ok = first ? !frame_ecid_zero[take_port] : storing[take_port];
  assign need_cell = take_valid && store_ok && (index < STORE_WORDS) && (index[3:0] == 4'd0);
  assign got_cell = need_cell && alloc_valid;
  assign store = take_valid && store_ok && (index < STORE_WORDS) && (!need_cell || alloc_valid);
  assign write_cell = got_cell ? alloc_cell : current_cell[take_port];
  assign cells_now = (first ? '0 : cell_count[take_port]) + CELL_COUNT_BITS'(got_cell);
  assign full_now = (first ? 1'b0 : full[take_port]) || (need_cell && !alloc_valid);
  assign alloc_take = got_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      current_cell <= '0;
      head_cell <= '0;
      cell_count <= '0;
      storing <= '0;
      ecid_zero <= '0;
      full <= '0;
    end else if (take_valid) begin
      if (take_last) begin
        word_index[take_port] <= '0;
      end else if (index != '1) begin
        word_index[take_port] <= index + 1'b1;
      end
      current_cell[take_port] <= write_cell;
      if (first && got_cell) begin
        head_cell[take_port] <= alloc_cell;
      end
      cell_count[take_port] <= cells_now;
      storing[take_port] <= store;
      ecid_zero[take_port] <= zero_now;
      full[take_port] <= full_now;
    end
  end

  // Bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en <= '0;
    end else begin
      mem_wr_en <= '0;
      mem_wr_en[index[1:0]] <= store;
    end
  end

  always_ff @(posedge clk) begin
    mem_wr_addr <= {write_cell, index[3:2]};
    mem_wr_data <= take_data;
  end

  // Cell link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wr_en <= 1'b0;
    end else begin
      link_wr_en <= got_cell && !first;
    end
  end

  always_ff @(posedge clk) begin
    link_wr_cell <= current_cell[take_port];
    link_wr_next <= alloc_cell;
  end

  // Frame descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_port <= '0;
      desc_head <= '0;
      desc_words <= '0;
      desc_bytes <= '0;
      desc_cells <= '0;
      desc_bucket <= '0;
      desc_class <= '0;
      desc_mac_error <= 1'b0;
      desc_runt <= 1'b0;
      desc_oversize <= 1'b0;
      desc_ecid_zero <= 1'b0;
      desc_full <= 1'b0;
    end else begin
      desc_valid <= take_valid && take_last;
      if (take_valid && take_last) begin
        desc_port <= take_port;
        desc_head <= (first && got_cell) ? alloc_cell : head_cell[take_port];
        desc_words <= (index == '1) ? index : index + 1'b1;
        desc_bytes <= take_bytes;
        desc_cells <= cells_now;
        desc_bucket <= frame_bucket[take_port];
        desc_class <= frame_class[take_port];
        desc_mac_error <= frame_mac_error[take_port];
        desc_runt <= frame_runt[take_port];
        desc_oversize <= frame_oversize[take_port];
        desc_ecid_zero <= zero_now;
        desc_full <= full_now;
      end
    end
  end

endmodule
