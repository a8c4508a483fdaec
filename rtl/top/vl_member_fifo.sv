// Slots of one uplink member: an eight-word FIFO for each partition, written
// by that partition's egress lane and read by the member egress in grant
// order. Every word that leaves a slot returns one credit to its partition,
// and eight credits go to each partition shortly after reset.
module vl_member_fifo
  import voltri_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  // lanes of this member, one per partition
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_data,
  input  logic [3:0]   lane_last,
  input  logic [7:0]   lane_bytes,
  output logic [3:0]   lane_credit,

  // slot read
  input  logic [1:0]   select,
  input  logic         pop,
  output logic         head_valid,
  output logic [31:0]  head_data,
  output logic         head_last,
  output logic [1:0]   head_bytes
);

  localparam int SLOT_BITS = $clog2(LANE_FIFO_WORDS);
  localparam int WORD_BITS = 35;
  localparam int CREDIT_DELAY = 4;
  localparam int START_BITS = $clog2(LANE_FIFO_WORDS + CREDIT_DELAY + 1);

  logic [WORD_BITS-1:0]  slot_mem [NUM_GROUPS][LANE_FIFO_WORDS];
  logic [SLOT_BITS:0]    write_ptr [NUM_GROUPS];
  logic [SLOT_BITS:0]    read_ptr [NUM_GROUPS];
  logic [WORD_BITS-1:0]  slot_head [NUM_GROUPS];
  logic [3:0]            slot_filled;
  logic [3:0]            slot_pop;
  logic [START_BITS-1:0] initial_credits;
  logic                  initial_credit;

  // slot writes
  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (lane_valid[g]) begin
        slot_mem[g][write_ptr[g][SLOT_BITS-1:0]] <= {lane_bytes[2*g+:2], lane_last[g], lane_data[32*g+:32]};
      end
    end
  end

  // slot pointers
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      slot_pop[g] = pop & (select == 2'(g));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        write_ptr[g] <= '0;
        read_ptr[g] <= '0;
      end
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (lane_valid[g]) begin
          write_ptr[g] <= write_ptr[g] + 1'b1;
        end
        if (slot_pop[g]) begin
          read_ptr[g] <= read_ptr[g] + 1'b1;
        end
      end
    end
  end

  // slot heads, first word falls through
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      slot_head[g] = slot_mem[g][read_ptr[g][SLOT_BITS-1:0]];
      slot_filled[g] = write_ptr[g] != read_ptr[g];
    end
  end

  assign head_valid = slot_filled[select];
  assign head_data = slot_head[select][31:0];
  assign head_last = slot_head[select][32];
  assign head_bytes = slot_head[select][34:33];

  // credits
  // The initial credits start CREDIT_DELAY cycles after reset. The partition
  // leaves reset a few registers later than we do, and a credit sent before
  // it runs would be lost for good.
  assign initial_credit = (initial_credits != '0) && (initial_credits <= START_BITS'(LANE_FIFO_WORDS));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      initial_credits <= START_BITS'(LANE_FIFO_WORDS + CREDIT_DELAY);
      lane_credit <= 4'b0;
    end else begin
      if (initial_credits != '0) begin
        initial_credits <= initial_credits - 1'b1;
      end
      lane_credit <= slot_pop | {4{initial_credit}};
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

  // A partition writes only with a credit in hand.
  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (checking && lane_valid[g]) begin
        assert (write_ptr[g] != (read_ptr[g] ^ {1'b1, {SLOT_BITS{1'b0}}}));
      end
    end
  end

endmodule
