// Core side of the register access. We take one request at a time from the
// AXI4-Lite slave, answer the top registers and counters directly, pass
// table accesses to the table pipeline and partition registers to the
// configuration bus, and hold the answer until the next axil_clk edge.
module vl_regs
  import voltri_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_quiesce_n,
  input  logic         axil_running,
  input  logic         aclk_phase,

  // request from the AXI4-Lite slave
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [13:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,
  output logic         cfg_idle,

  // table access
  input  logic         sweeping,
  output logic         sw_start,
  output logic         sw_write,
  output logic [7:0]   sw_bucket,
  output logic [1:0]   sw_member,
  input  logic         sw_done,
  input  logic [15:0]  sw_rdata,

  // configuration bus to the partitions
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_error,

  // status
  input  logic [3:0]   member_up,
  input  logic [3:0]   link_up,
  input  logic [3:0]   member_failed,

  // counter events
  input  logic         cr_word_event,
  input  logic         cr_bad_event,
  input  logic         cr_no_match_event,
  input  logic         cr_multi_match_event,
  input  logic [3:0]   frame_event,
  input  logic [3:0]   discard_event,
  input  logic         refuse_event,
  input  logic         move_event
);

  localparam logic [31:0] DESIGN_ID = 32'h564C_0100;
  localparam int NUM_COUNTERS = 14;
  localparam int FIRST_COUNTER = 4;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    CONFIG
  } state_t;

  state_t                  state;
  logic                    req_write;
  logic [13:0]             req_addr;
  logic [31:0]             req_wdata;

  logic                    top_space;
  logic                    table_space;
  logic                    group_space;
  logic [5:0]              top_index;
  logic [1:0]              group;
  logic                    counter_hit;
  logic [3:0]              counter_index;
  logic                    top_read_ok;
  logic [31:0]             top_rdata;

  logic [NUM_COUNTERS-1:0] event_q;
  logic [NUM_COUNTERS-1:0] counter_clear;
  logic [31:0]             counter [NUM_COUNTERS];
  logic [31:0]             status;

  logic                    finish;
  logic                    finish_error;
  logic [31:0]             finish_rdata;

  // address decode
  assign top_space = req_addr[13:6] == 8'h00;
  assign table_space = req_addr[13:8] == 6'h01;
  assign group_space = req_addr[13:10] == 4'h1;
  assign top_index = req_addr[5:0];
  assign group = req_addr[9:8];
  assign counter_hit = top_space & (top_index >= 6'(FIRST_COUNTER)) & (top_index < 6'(FIRST_COUNTER + NUM_COUNTERS));
  assign counter_index = 4'(top_index - 6'(FIRST_COUNTER));
  assign top_read_ok = top_space & ((top_index == 6'd0) | (top_index == 6'd1) | counter_hit);

  assign status = {16'b0, member_failed, link_up, member_up, 3'b0, sweeping};

  always_comb begin
    top_rdata = 32'b0;
    if (top_index == 6'd0) begin
      top_rdata = DESIGN_ID;
    end else if (top_index == 6'd1) begin
      top_rdata = status;
    end else if (counter_hit) begin
      top_rdata = counter[counter_index];
    end
  end

  // request sequence
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = 32'b0;
    case (state)
      DECODE: begin
        if (top_space) begin
          finish = 1'b1;
          finish_error = req_write ? ~counter_hit : ~top_read_ok;
          finish_rdata = (req_write | ~top_read_ok) ? 32'b0 : top_rdata;
        end else if (table_space) begin
          finish = sweeping;
          finish_error = 1'b1;
        end else if (!group_space) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      TABLE: begin
        finish = sw_done;
        finish_rdata = req_write ? 32'b0 : {16'b0, sw_rdata};
      end
      CONFIG: begin
        finish = cfg_rvalid[group];
        finish_error = cfg_error[group];
        finish_rdata = (req_write | cfg_error[group]) ? 32'b0 : cfg_rdata[32*group+:32];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      sw_start <= 1'b0;
      cfg_valid <= 4'b0;
    end else begin
      sw_start <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid && aclk_phase) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= IDLE;
          end else if (table_space) begin
            sw_start <= 1'b1;
            state <= TABLE;
          end else begin
            cfg_valid[group] <= 1'b1;
            state <= CONFIG;
          end
        end
        TABLE: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        CONFIG: begin
          // hold the request until the partition takes it
          if (cfg_ready[group] || cfg_rvalid[group]) begin
            cfg_valid <= 4'b0;
          end
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_idle = state == IDLE;

  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid && aclk_phase) begin
      req_write <= cmd_write;
      req_addr <= cmd_addr;
      req_wdata <= cmd_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      sw_write <= req_write;
      sw_bucket <= req_addr[7:0];
      sw_member <= req_wdata[1:0];
      cfg_write <= req_write;
      cfg_addr <= req_addr[7:0];
      cfg_wdata <= req_wdata;
    end
  end

  // Answer, parked one cycle before the core reset. It stays up until the
  // next axil_clk edge has taken it, and is dropped while the AXI4-Lite
  // side is in reset, so no stale answer reaches a restarted slave.
  always_ff @(posedge clk or negedge core_quiesce_n) begin
    if (!core_quiesce_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= (finish | (resp_valid & ~aclk_phase)) & axil_running;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resp_error <= 1'b0;
      resp_rdata <= 32'b0;
    end else if (finish) begin
      resp_error <= finish_error;
      resp_rdata <= finish_rdata;
    end
  end

  // counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {move_event, refuse_event, discard_event, frame_event, cr_multi_match_event, cr_no_match_event, cr_bad_event, cr_word_event};
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_clear[i] = (state == DECODE) & req_write & counter_hit & (counter_index == 4'(i));
    end
  end

  // A write clears a counter. An event in the same cycle is kept.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        counter[i] <= 32'b0;
      end
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= {31'b0, event_q[i]};
        end else if (event_q[i] && counter[i] != 32'hFFFF_FFFF) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

endmodule
