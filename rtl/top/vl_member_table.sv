// Member table: one read-modify-write operation per cycle on the 256x16
// SRAM, in four stages (select and read address, SRAM access, modify, write).
// Completions go first, then lookups, then software. A read cannot see the
// writes of the three operations ahead of it, so the modify stage forwards
// from the write stage and the two writes retired before it. After every
// core reset the sweep writes all 256 entries before any other operation.
module vl_member_table
  import voltri_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  // lookup offered by the frame arbiter
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_partition,
  input  logic [7:0]  lookup_bucket,
  output logic        lookup_take,
  input  logic [31:0] inflight,

  // completions from the member egress stages
  input  logic [3:0]  done_valid,
  input  logic [31:0] done_bucket,

  // software access
  input  logic        sw_start,
  input  logic        sw_write,
  input  logic [7:0]  sw_bucket,
  input  logic [1:0]  sw_member,
  output logic        sw_done,
  output logic [15:0] sw_rdata,

  // member state
  input  logic [3:0]  member_failed,
  output logic        sweeping,
  output logic [3:0]  member_up,

  // lookup result
  output logic        result_valid,
  output logic [1:0]  result_partition,
  output logic        result_grant,
  output logic [1:0]  result_member,
  output logic [7:0]  result_bucket,
  output logic        move_event
);

  // lookup refused at this many frames of the partition on the member
  localparam logic [1:0] MAX_IN_FLIGHT = 2'd3;

  typedef enum logic [2:0] {
    OP_SWEEP,
    OP_DONE,
    OP_LOOKUP,
    OP_READ,
    OP_WRITE
  } op_t;

  // pending completions and software access
  logic [3:0]  done_pending;
  logic [7:0]  done_pending_bucket [NUM_MEMBERS];
  logic        sw_pending;
  logic [7:0]  sweep_addr;

  // stage 1
  logic        s1_valid;
  op_t         s1_op;
  logic [7:0]  s1_bucket;
  logic [1:0]  s1_done_member;
  logic        s1_take_done;
  logic        s1_take_sw;

  // stage 2
  logic        s2_valid;
  op_t         s2_op;
  logic [7:0]  s2_bucket;
  logic [1:0]  s2_partition;
  logic [1:0]  s2_member;
  logic [3:0]  s2_full;
  logic [15:0] sram_rdata;

  // stage 3
  logic        s3_valid;
  op_t         s3_op;
  logic [7:0]  s3_bucket;
  logic [1:0]  s3_partition;
  logic [1:0]  s3_member;
  logic [3:0]  s3_full;
  logic [15:0] s3_rdata;
  logic        s3_from_s4;
  logic        s3_from_r1;
  logic        s3_from_r2;

  // stage 4 and retired writes
  logic        s4_valid;
  logic [7:0]  s4_addr;
  logic [15:0] s4_data;
  logic        r1_valid;
  logic [7:0]  r1_addr;
  logic [15:0] r1_data;
  logic [15:0] r2_data;

  // member state as the table sees it
  logic [3:0]  up_q;
  logic [1:0]  next_up_q [NUM_MEMBERS];
  logic [1:0]  next_up [NUM_MEMBERS];

  // modify
  logic [15:0] entry;
  logic [1:0]  current;
  logic        pending;
  logic [1:0]  target;
  logic [10:0] count;
  logic        any_up;
  logic        move_ready;
  logic        move_done;
  logic        move_wait;
  logic        failover;
  logic [1:0]  current_after;
  logic        pending_after;
  logic [1:0]  target_after;
  logic        full;
  logic        grant;
  logic [15:0] lookup_entry;
  logic [15:0] write_entry;
  logic [15:0] new_entry;
  logic        moved;

  // pending completions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_pending <= 4'b0;
      sw_pending <= 1'b0;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (done_valid[m]) begin
          done_pending[m] <= 1'b1;
        end else if (s1_take_done && s1_done_member == 2'(m)) begin
          done_pending[m] <= 1'b0;
        end
      end
      if (sw_start) begin
        sw_pending <= 1'b1;
      end else if (s1_take_sw) begin
        sw_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (done_valid[m]) begin
        done_pending_bucket[m] <= done_bucket[8*m+:8];
      end
    end
  end

  // sweep after reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  // stage 1: select, completions by member number first
  always_comb begin
    s1_done_member = 2'd0;
    for (int m = NUM_MEMBERS - 1; m >= 0; m--) begin
      if (done_pending[m]) begin
        s1_done_member = 2'(m);
      end
    end
  end

  always_comb begin
    s1_valid = 1'b1;
    s1_op = OP_SWEEP;
    s1_bucket = sweep_addr;
    s1_take_done = 1'b0;
    lookup_take = 1'b0;
    s1_take_sw = 1'b0;
    if (sweeping) begin
      s1_op = OP_SWEEP;
    end else if (|done_pending) begin
      s1_op = OP_DONE;
      s1_bucket = done_pending_bucket[s1_done_member];
      s1_take_done = 1'b1;
    end else if (lookup_valid) begin
      s1_op = OP_LOOKUP;
      s1_bucket = lookup_bucket;
      lookup_take = 1'b1;
    end else if (sw_pending) begin
      s1_op = OP_READ;
      if (sw_write) begin
        s1_op = OP_WRITE;
      end
      s1_bucket = sw_bucket;
      s1_take_sw = 1'b1;
    end else begin
      s1_valid = 1'b0;
    end
  end

  voltri_sram_256x16 u_sram (
    .clk     (clk),
    .wr_en   (s4_valid),
    .wr_addr (s4_addr),
    .wr_data (s4_data),
    .rd_en   (s1_valid & ~sweeping),
    .rd_addr (s1_bucket),
    .rd_data (sram_rdata)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_bucket <= s1_bucket;
    s2_partition <= lookup_partition;
    s2_member <= sw_member;
  end

  // stage 2: the SRAM answers late, so forwarding and the in-flight check
  // are prepared here from registers alone
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_from_s4 <= 1'b0;
      s3_from_r1 <= 1'b0;
      s3_from_r2 <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_from_s4 <= s3_valid & (s3_bucket == s2_bucket);
      s3_from_r1 <= s4_valid & (s4_addr == s2_bucket);
      s3_from_r2 <= r1_valid & (r1_addr == s2_bucket);
    end
  end

  always_ff @(posedge clk) begin
    s3_op <= s2_op;
    s3_bucket <= s2_bucket;
    s3_partition <= s2_partition;
    s3_member <= s2_member;
    s3_rdata <= sram_rdata;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      s3_full[m] <= s2_full[m];
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      s2_full[m] = inflight[8*s2_partition+2*m+:2] == MAX_IN_FLIGHT;
    end
  end

  // member state, with the next member that is up above each one
  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      next_up[m] = 2'(m);
      for (int i = NUM_MEMBERS - 1; i >= 1; i--) begin
        if (!member_failed[(m + i) % NUM_MEMBERS]) begin
          next_up[m] = 2'((m + i) % NUM_MEMBERS);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_q <= 4'b0;
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        next_up_q[m] <= 2'(m);
      end
    end else begin
      up_q <= ~member_failed;
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        next_up_q[m] <= next_up[m];
      end
    end
  end

  assign member_up = up_q;

  // stage 3: modify
  always_comb begin
    if (s3_from_s4) begin
      entry = s4_data;
    end else if (s3_from_r1) begin
      entry = r1_data;
    end else if (s3_from_r2) begin
      entry = r2_data;
    end else begin
      entry = s3_rdata;
    end
  end

  assign current = entry[1:0];
  assign pending = entry[2];
  assign target = entry[4:3];
  assign count = entry[15:5];

  // lookup, steps 2 to 6
  assign any_up = |up_q;
  assign move_ready = pending & up_q[target];
  assign move_done = move_ready & (count == 11'd0);
  assign move_wait = move_ready & (count != 11'd0);
  assign failover = ~move_ready & ~up_q[current];

  always_comb begin
    current_after = current;
    pending_after = pending;
    target_after = target;
    full = s3_full[current];
    if (move_done) begin
      current_after = target;
      pending_after = 1'b0;
      target_after = 2'd0;
      full = s3_full[target];
    end else if (failover) begin
      current_after = next_up_q[current];
      pending_after = 1'b1;
      full = s3_full[next_up_q[current]];
      if (!pending) begin
        target_after = current;
      end
    end
  end

  assign grant = any_up & ~move_wait & ~full;
  assign moved = any_up & ~move_wait & (move_done | failover);

  always_comb begin
    lookup_entry = entry;
    if (any_up && !move_wait) begin
      lookup_entry = {count + {10'd0, grant}, target_after, pending_after, current_after};
    end
  end

  // software write: a move to the named member, or none if it is current
  always_comb begin
    write_entry = entry;
    if (s3_member == current) begin
      write_entry[4:2] = 3'b000;
    end else begin
      write_entry[4:2] = {s3_member, 1'b1};
    end
  end

  always_comb begin
    case (s3_op)
      OP_SWEEP: new_entry = {14'd0, s3_bucket[1:0]};
      OP_DONE: new_entry = {count - 11'd1, entry[4:0]};
      OP_LOOKUP: new_entry = lookup_entry;
      OP_WRITE: new_entry = write_entry;
      default: new_entry = entry;
    endcase
  end

  // stage 4: write, and the results
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
      r1_valid <= 1'b0;
      result_valid <= 1'b0;
      sw_done <= 1'b0;
      move_event <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      r1_valid <= s4_valid;
      result_valid <= s3_valid & (s3_op == OP_LOOKUP);
      sw_done <= s3_valid & ((s3_op == OP_READ) | (s3_op == OP_WRITE));
      move_event <= s3_valid & (s3_op == OP_LOOKUP) & moved;
    end
  end

  always_ff @(posedge clk) begin
    s4_addr <= s3_bucket;
    s4_data <= new_entry;
    r1_addr <= s4_addr;
    r1_data <= s4_data;
    r2_data <= r1_data;
    result_partition <= s3_partition;
    result_grant <= grant;
    result_member <= current_after;
    result_bucket <= s3_bucket;
    sw_rdata <= entry;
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

  // A completion always finds a frame in flight.
  always_ff @(posedge clk) begin
    if (checking && s3_valid && s3_op == OP_DONE) begin
      assert (count != 11'd0);
    end
  end

endmodule
