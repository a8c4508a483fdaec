// Egress of one uplink member. We read the slots in the member's grant order
// into the output register, one word per cycle while the MAC is ready, and
// report each completed frame to the table, the arbiter and the partition.
// When the link falls, the member is latched failed: a partly sent frame is
// closed with an error word and every frame granted so far is discarded.
module vl_member_egress
  import voltri_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_quiesce_n,

  // grants to this member
  input  logic        grant_valid,
  input  logic [1:0]  grant_partition,
  input  logic [7:0]  grant_bucket,

  // slots
  output logic [1:0]  fifo_select,
  output logic        fifo_pop,
  input  logic        fifo_head_valid,
  input  logic [31:0] fifo_head_data,
  input  logic        fifo_head_last,
  input  logic [1:0]  fifo_head_bytes,

  // uplink MAC
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic        tx_last,
  output logic [1:0]  tx_bytes,
  output logic        tx_error,
  input  logic        tx_ready,
  input  logic        link_up,

  // member state
  output logic        link,
  output logic        failed,

  // completions
  output logic        done_valid,
  output logic [1:0]  done_partition,
  output logic [7:0]  done_bucket,
  output logic        done_discard,
  output logic        frame_event,
  output logic        discard_event
);

  // four partitions with up to three frames each in flight on the member
  localparam int ORDER_DEPTH = 12;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  logic [9:0]          order_mem [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write_ptr;
  logic [ORDER_BITS-1:0] order_read_ptr;
  logic [ORDER_BITS:0] order_count;
  logic [ORDER_BITS:0] order_count_next;
  logic                head_present;
  logic [1:0]          head_partition;
  logic [7:0]          head_bucket;

  logic                running;
  logic                close_pending;
  logic                frame_active;
  logic                frame_active_next;
  logic [1:0]          tx_partition;
  logic [7:0]          tx_bucket;

  logic [1:0]          fail_age;
  logic [ORDER_BITS:0] discard_left;
  logic                discarding;
  logic                fail_rise;
  logic                fail_clear;

  logic                advance;
  logic                holds_last;
  logic                send_pop;
  logic                drop_pop;
  logic                frame_end;
  logic                load_close;
  logic                sent_done;
  logic                drop_done;

  // order FIFO
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      order_mem[order_write_ptr] <= {grant_partition, grant_bucket};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_write_ptr <= '0;
      order_read_ptr <= '0;
      order_count <= '0;
    end else begin
      if (grant_valid && order_write_ptr == ORDER_BITS'(ORDER_DEPTH - 1)) begin
        order_write_ptr <= '0;
      end else if (grant_valid) begin
        order_write_ptr <= order_write_ptr + 1'b1;
      end
      if (frame_end && order_read_ptr == ORDER_BITS'(ORDER_DEPTH - 1)) begin
        order_read_ptr <= '0;
      end else if (frame_end) begin
        order_read_ptr <= order_read_ptr + 1'b1;
      end
      order_count <= order_count_next;
    end
  end

  assign order_count_next = order_count + {{ORDER_BITS{1'b0}}, grant_valid} - {{ORDER_BITS{1'b0}}, frame_end};
  assign head_present = order_count != '0;
  assign {head_partition, head_bucket} = order_mem[order_read_ptr];
  assign fifo_select = head_partition;

  // word movement
  assign discarding = discard_left != '0;
  assign advance = ~tx_valid | tx_ready;
  assign holds_last = tx_valid & tx_last;
  assign load_close = running & close_pending & advance;
  assign send_pop = running & head_present & ~discarding & ~close_pending & fifo_head_valid & advance;

  // A discard waits while the output holds a last word, so a sent and a
  // discarded frame never complete in the same cycle.
  assign drop_pop = head_present & discarding & fifo_head_valid & ~holds_last;
  assign fifo_pop = send_pop | drop_pop;
  assign frame_end = fifo_pop & fifo_head_last;
  assign sent_done = tx_valid & tx_ready & tx_last & ~tx_error;
  assign drop_done = drop_pop & fifo_head_last;

  // The output stage may only start once the egress has left reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // output register, parked one cycle before the core reset
  always_ff @(posedge clk or negedge core_quiesce_n) begin
    if (!core_quiesce_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= load_close | send_pop | (tx_valid & ~tx_ready);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_data <= 32'b0;
      tx_last <= 1'b0;
      tx_bytes <= 2'b0;
      tx_error <= 1'b0;
    end else if (load_close) begin
      tx_data <= 32'b0;
      tx_last <= 1'b1;
      tx_bytes <= 2'd3;
      tx_error <= 1'b1;
    end else if (send_pop) begin
      tx_data <= fifo_head_data;
      tx_last <= fifo_head_last;
      tx_bytes <= fifo_head_bytes;
      tx_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pop) begin
      tx_partition <= head_partition;
      tx_bucket <= head_bucket;
    end
  end

  // frame in progress at the output
  assign frame_active_next = frame_end ? 1'b0 : (frame_active | send_pop);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= frame_active_next;
    end
  end

  // Reset leaves a closing word pending, so the MAC ends a frame that the
  // reset cut before it sees the first new one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      close_pending <= 1'b1;
    end else begin
      close_pending <= (close_pending & ~load_close) | (fail_rise & frame_active_next);
    end
  end

  // failure latch
  // The member stays failed for at least four cycles. A grant that the table
  // made before it saw the failure reaches the order FIFO within three, and
  // is then counted for discard.
  assign fail_rise = ~failed & ~link_up;
  assign fail_clear = failed & link_up & (fail_age == 2'd3) & ~discarding & ~grant_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link <= 1'b0;
      failed <= 1'b0;
      fail_age <= 2'd0;
      discard_left <= '0;
    end else begin
      link <= link_up;
      failed <= fail_rise | (failed & ~fail_clear);
      if (!failed) begin
        fail_age <= 2'd0;
      end else if (fail_age != 2'd3) begin
        fail_age <= fail_age + 2'd1;
      end
      if (fail_rise) begin
        discard_left <= order_count_next;
      end else begin
        discard_left <= discard_left + {{ORDER_BITS{1'b0}}, failed & grant_valid} - {{ORDER_BITS{1'b0}}, drop_done};
      end
    end
  end

  // completions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_valid <= 1'b0;
      done_discard <= 1'b0;
      frame_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      done_valid <= sent_done | drop_done;
      done_discard <= drop_done;
      frame_event <= sent_done;
      discard_event <= drop_done;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_done) begin
      done_partition <= head_partition;
      done_bucket <= head_bucket;
    end else begin
      done_partition <= tx_partition;
      done_bucket <= tx_bucket;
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

  // Each partition has at most three frames in flight on a member.
  always_ff @(posedge clk) begin
    if (checking && grant_valid) begin
      assert (order_count != (ORDER_BITS + 1)'(ORDER_DEPTH));
    end
  end

endmodule
