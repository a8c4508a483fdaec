// Register stage at the pins of one voltri_group partition, both directions
module vl_group_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         core_rst_n,
  input  logic         core_quiesce_n,
  output logic         group_rst_n,

  // access streams
  input  logic [3:0]   top_rx_valid,
  input  logic [31:0]  top_rx_data,
  input  logic [3:0]   top_rx_last,
  input  logic [3:0]   top_rx_error,
  output logic [3:0]   top_rx_ready,
  output logic [3:0]   group_rx_valid,
  output logic [31:0]  group_rx_data,
  output logic [3:0]   group_rx_last,
  output logic [3:0]   group_rx_error,
  input  logic [3:0]   group_rx_ready,

  // configuration bus
  input  logic         top_cfg_valid,
  input  logic         top_cfg_write,
  input  logic [7:0]   top_cfg_addr,
  input  logic [31:0]  top_cfg_wdata,
  output logic         top_cfg_ready,
  output logic         top_cfg_rvalid,
  output logic [31:0]  top_cfg_rdata,
  output logic         top_cfg_error,
  output logic         group_cfg_valid,
  output logic         group_cfg_write,
  output logic [7:0]   group_cfg_addr,
  output logic [31:0]  group_cfg_wdata,
  input  logic         group_cfg_ready,
  input  logic         group_cfg_rvalid,
  input  logic [31:0]  group_cfg_rdata,
  input  logic         group_cfg_error,

  // credit broadcast
  input  logic         top_crd_valid,
  input  logic [11:0]  top_crd_ecid,
  input  logic [2:0]   top_crd_tc,
  input  logic [11:0]  top_crd_count,
  output logic [1:0]   top_crd_match,
  output logic         group_crd_valid,
  output logic [11:0]  group_crd_ecid,
  output logic [2:0]   group_crd_tc,
  output logic [11:0]  group_crd_count,
  input  logic [1:0]   group_crd_match,

  // frame request and response
  output logic         top_req_valid,
  output logic [7:0]   top_req_bucket,
  input  logic         group_req_valid,
  input  logic [7:0]   group_req_bucket,
  input  logic         top_rsp_valid,
  input  logic         top_rsp_grant,
  input  logic [1:0]   top_rsp_member,
  output logic         group_rsp_valid,
  output logic         group_rsp_grant,
  output logic [1:0]   group_rsp_member,

  // egress lanes, credits and completions
  output logic [3:0]   top_eg_valid,
  output logic [127:0] top_eg_data,
  output logic [3:0]   top_eg_last,
  output logic [7:0]   top_eg_bytes,
  input  logic [3:0]   group_eg_valid,
  input  logic [127:0] group_eg_data,
  input  logic [3:0]   group_eg_last,
  input  logic [7:0]   group_eg_bytes,
  input  logic [3:0]   top_eg_credit,
  output logic [3:0]   group_eg_credit,
  input  logic [3:0]   top_done_valid,
  input  logic [3:0]   top_done_discard,
  output logic [3:0]   group_done_valid,
  output logic [3:0]   group_done_discard
);

  logic group_rst_q;

  // partition reset
  // The partition is cleared with the top and released one edge after it,
  // so its first inputs come from registers that are already running.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_rst_q <= 1'b0;
    end else begin
      group_rst_q <= 1'b1;
    end
  end

  assign group_rst_n = test_mode ? rst_n : group_rst_q;

  // access ready, parked one cycle before the core reset
  // Ready rises one edge after the core reset, in the cycle whose bytes
  // reach the partition in its first cycle with rx_ready high.
  always_ff @(posedge clk or negedge core_quiesce_n) begin
    if (!core_quiesce_n) begin
      top_rx_ready <= 4'b0;
    end else begin
      top_rx_ready <= {4{core_rst_n}};
    end
  end

  // control toward the partition
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_rx_valid <= 4'b0;
      group_cfg_valid <= 1'b0;
      group_crd_valid <= 1'b0;
      group_rsp_valid <= 1'b0;
      group_eg_credit <= 4'b0;
      group_done_valid <= 4'b0;
    end else begin
      group_rx_valid <= top_rx_valid;
      group_cfg_valid <= top_cfg_valid;
      group_crd_valid <= top_crd_valid;
      group_rsp_valid <= top_rsp_valid;
      group_eg_credit <= top_eg_credit;
      group_done_valid <= top_done_valid;
    end
  end

  // data toward the partition
  always_ff @(posedge clk) begin
    group_rx_data <= top_rx_data;
    group_rx_last <= top_rx_last;
    group_rx_error <= top_rx_error;
    group_cfg_write <= top_cfg_write;
    group_cfg_addr <= top_cfg_addr;
    group_cfg_wdata <= top_cfg_wdata;
    group_crd_ecid <= top_crd_ecid;
    group_crd_tc <= top_crd_tc;
    group_crd_count <= top_crd_count;
    group_rsp_grant <= top_rsp_grant;
    group_rsp_member <= top_rsp_member;
    group_done_discard <= top_done_discard;
  end

  // control from the partition
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      top_cfg_ready <= 1'b0;
      top_cfg_rvalid <= 1'b0;
      top_crd_match <= 2'b0;
      top_req_valid <= 1'b0;
      top_eg_valid <= 4'b0;
    end else begin
      top_cfg_ready <= group_cfg_ready;
      top_cfg_rvalid <= group_cfg_rvalid;
      top_crd_match <= group_crd_match;
      top_req_valid <= group_req_valid;
      top_eg_valid <= group_eg_valid;
    end
  end

  // data from the partition
  always_ff @(posedge clk) begin
    top_cfg_rdata <= group_cfg_rdata;
    top_cfg_error <= group_cfg_error;
    top_req_bucket <= group_req_bucket;
    top_eg_data <= group_eg_data;
    top_eg_last <= group_eg_last;
    top_eg_bytes <= group_eg_bytes;
  end

  // The partition's rx_ready follows the top's one edge later.
  logic ready_seen;

  always_ff @(posedge clk or negedge core_quiesce_n) begin
    if (!core_quiesce_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= top_rx_ready[0];
    end
  end

  always_ff @(posedge clk) begin
    if (ready_seen && !test_mode) begin
      assert (group_rx_ready == 4'hF);
    end
  end

endmodule
