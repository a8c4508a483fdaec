// Credit return: we check each credit word, broadcast the good ones to the
// four partitions and add up the match counts that come back a fixed number
// of cycles later. Bad words are dropped and counted, and cr_ready is low
// only around a core reset.
module vl_credit_decoder
  import voltri_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_quiesce_n,

  input  logic        cr_valid,
  input  logic [31:0] cr_data,
  output logic        cr_ready,

  output logic        crd_valid,
  output logic [11:0] crd_ecid,
  output logic [2:0]  crd_tc,
  output logic [11:0] crd_count,
  input  logic [7:0]  crd_match,

  output logic        word_event,
  output logic        bad_event,
  output logic        no_match_event,
  output logic        multi_match_event
);

  // Broadcast register to group port (1), group port to partition pins,
  // two cycles in the partition, and the group port again (1).
  localparam int MATCH_DELAY = 4;

  logic                   running;
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   word_bad;
  logic [MATCH_DELAY-1:0] sent;
  logic                   match_valid;
  logic [7:0]             match_q;
  logic [3:0]             match_one;
  logic [3:0]             match_many;
  logic                   match_none;
  logic                   match_multi;

  // ready, parked one cycle before the core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_quiesce_n) begin
    if (!core_quiesce_n) begin
      cr_ready <= 1'b0;
    end else begin
      cr_ready <= running;
    end
  end

  // input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cr_valid & cr_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= cr_data;
  end

  // word check
  assign word_bad = (32'(word_data[26:24]) >= NUM_TC) | (|word_data[31:27]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crd_valid <= 1'b0;
      word_event <= 1'b0;
      bad_event <= 1'b0;
    end else begin
      crd_valid <= word_valid & ~word_bad;
      word_event <= word_valid;
      bad_event <= word_valid & word_bad;
    end
  end

  always_ff @(posedge clk) begin
    crd_count <= word_data[11:0];
    crd_ecid <= word_data[23:12];
    crd_tc <= word_data[26:24];
  end

  // match answers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sent <= '0;
      match_valid <= 1'b0;
      match_q <= 8'b0;
    end else begin
      sent <= {sent[MATCH_DELAY-2:0], crd_valid};
      match_valid <= sent[MATCH_DELAY-1];
      match_q <= crd_match;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      match_one[g] = match_q[2*g+:2] == 2'd1;
      match_many[g] = match_q[2*g+1];
    end
  end

  assign match_none = ~|match_q;
  // more than one partition with a single match also makes a multiple match
  assign match_multi = (|match_many) | (|(match_one & (match_one - 4'd1)));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      no_match_event <= 1'b0;
      multi_match_event <= 1'b0;
    end else begin
      no_match_event <= match_valid & match_none;
      multi_match_event <= match_valid & match_multi;
    end
  end

endmodule
