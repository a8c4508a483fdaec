// Frame arbiter: we hold one request per partition and offer them round
// robin to the table pipeline, which takes a lookup when no completion needs
// the slot. During the sweep the offered request is refused here. We answer
// each partition, count its frames in flight on each member and record every
// grant in the order FIFO of its member.
module vl_frame_arbiter
  import voltri_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  // requests and responses, one per partition
  input  logic [3:0]  req_valid,
  input  logic [31:0] req_bucket,
  output logic [3:0]  rsp_valid,
  output logic [3:0]  rsp_grant,
  output logic [7:0]  rsp_member,

  // table pipeline
  input  logic        sweeping,
  output logic        lookup_valid,
  output logic [1:0]  lookup_partition,
  output logic [7:0]  lookup_bucket,
  input  logic        lookup_take,
  input  logic        result_valid,
  input  logic [1:0]  result_partition,
  input  logic        result_grant,
  input  logic [1:0]  result_member,
  input  logic [7:0]  result_bucket,

  // frames in flight, two bits for partition g and member m at 8g+2m
  input  logic [3:0]  done_valid,
  input  logic [7:0]  done_partition,
  output logic [31:0] inflight,

  // order FIFO writes
  output logic [3:0]  grant_valid,
  output logic [1:0]  grant_partition,
  output logic [7:0]  grant_bucket,

  output logic        refuse_event
);

  localparam logic [1:0] MAX_IN_FLIGHT = 2'd3;

  logic [3:0]  waiting;
  logic [7:0]  waiting_bucket [NUM_GROUPS];
  logic [1:0]  pointer;
  logic        sweep_refuse;
  logic        offer_free;
  logic        offer_load;
  logic [1:0]  pick;
  logic        pick_found;
  logic        result_taken;
  logic [3:0]  grant_to;
  logic [3:0]  done_from [NUM_GROUPS];

  // round robin from the pointer
  always_comb begin
    pick = pointer;
    pick_found = 1'b0;
    for (int i = NUM_GROUPS - 1; i >= 0; i--) begin
      if (waiting[(32'(pointer) + i) % NUM_GROUPS]) begin
        pick = 2'((32'(pointer) + i) % NUM_GROUPS);
        pick_found = 1'b1;
      end
    end
  end

  assign sweep_refuse = lookup_valid & sweeping;
  assign offer_free = ~lookup_valid | lookup_take | sweep_refuse;
  assign offer_load = offer_free & pick_found;

  // waiting requests and the offer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 4'b0;
      pointer <= 2'd0;
      lookup_valid <= 1'b0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (req_valid[g]) begin
          waiting[g] <= 1'b1;
        end else if (offer_load && pick == 2'(g)) begin
          waiting[g] <= 1'b0;
        end
      end
      if (offer_load) begin
        pointer <= pick + 2'd1;
      end
      if (offer_free) begin
        lookup_valid <= pick_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (req_valid[g]) begin
        waiting_bucket[g] <= req_bucket[8*g+:8];
      end
    end
    if (offer_load) begin
      lookup_partition <= pick;
      lookup_bucket <= waiting_bucket[pick];
    end
  end

  // responses
  assign result_taken = result_valid & result_grant;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_valid <= 4'b0;
      rsp_grant <= 4'b0;
      refuse_event <= 1'b0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        rsp_valid[g] <= (result_valid & (result_partition == 2'(g))) | (sweep_refuse & (lookup_partition == 2'(g)));
        rsp_grant[g] <= result_taken & (result_partition == 2'(g));
      end
      refuse_event <= (result_valid & ~result_grant) | sweep_refuse;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      rsp_member[2*g+:2] <= result_member;
    end
  end

  // order FIFO records
  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      grant_to[m] = result_taken & (result_member == 2'(m));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_valid <= 4'b0;
    end else begin
      grant_valid <= grant_to;
    end
  end

  always_ff @(posedge clk) begin
    grant_partition <= result_partition;
    grant_bucket <= result_bucket;
  end

  // frames in flight for each partition and member
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        done_from[g][m] = done_valid[m] & (done_partition[2*m+:2] == 2'(g));
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inflight <= 32'b0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int m = 0; m < NUM_MEMBERS; m++) begin
          if (grant_to[m] && result_partition == 2'(g) && !done_from[g][m]) begin
            inflight[8*g+2*m+:2] <= inflight[8*g+2*m+:2] + 2'd1;
          end else if (done_from[g][m] && !(grant_to[m] && result_partition == 2'(g))) begin
            inflight[8*g+2*m+:2] <= inflight[8*g+2*m+:2] - 2'd1;
          end
        end
      end
    end
  end

  // Assertions
  // The checks wait for the reset to clear reset_pending, which is set at
  // the start of simulation, because gate-level runs begin from random state.
  logic reset_pending;
  logic checking;

  initial reset_pending = 1'b1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_pending <= 1'b0;
    end else begin
      reset_pending <= reset_pending;
    end
  end

  assign checking = core_rst_n && !reset_pending;

  // A partition never has more than three frames on one member.
  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (checking && grant_to[m] && result_partition == 2'(g)) begin
          assert (inflight[8*g+2*m+:2] != MAX_IN_FLIGHT);
        end
      end
    end
  end

endmodule
