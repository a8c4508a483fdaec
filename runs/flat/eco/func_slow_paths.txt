Worst paths of voltri_lag, mode func, corner slow, written by scripts/flat_timing.tcl
Inputs as in func_slow.txt, the paths in full in build/handoff/flat/func_slow.
Paths: slack (ns), start unit, end unit, start -> end

setup, worst endpoints
    0.048  port     top      up1_tx_ready -> gen_member[1].u_egress/tx_data[5]$_DFFE_PN0P_/D
    0.071  top      top      gen_member[1].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q -> gen_member[1].u_egress/tx_data[16]$_DFFE_PN0P_/D
    0.074  port     top      up2_tx_ready -> gen_member[2].u_fifo/lane_credit[3]$_DFF_PN0_/D
    0.081  top      top      gen_member[1].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q -> gen_member[1].u_egress/tx_data[28]$_DFFE_PN0P_/D
    0.095  top      top      gen_member[1].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q -> gen_member[1].u_egress/tx_data[11]$_DFFE_PN0P_/D
    0.098  top      top      gen_member[1].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q -> gen_member[1].u_egress/tx_data[9]$_DFFE_PN0P_/D
    0.114  port     top      up2_tx_ready -> gen_member[2].u_fifo/lane_credit[1]$_DFF_PN0_/D
    0.182  port     top      up2_tx_ready -> gen_member[2].u_egress/tx_bytes[0]$_DFFE_PN0P_/D
    0.186  top      top      gen_member[1].u_egress/order_read_ptr[1]$_DFFE_PN0P_/Q -> gen_member[1].u_egress/tx_data[6]$_DFFE_PN0P_/D
    0.207  u_group0 u_group0 u_group0/u_cell_buffer.g_bank[2].u_sram.u_sram/B_DOUT[24] -> u_group0/u_cell_buffer.rd_row[88]$_DFF_P_/D

setup through a partition pin
    0.312  port     u_group2 scan_in[11] -> u_group2/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD
    0.315  port     u_group2 scan_in[10] -> u_group2/u_reader.eg_data[15]$_DFFE_PN0P_/SCD
    0.445  port     u_group0 scan_in[3] -> u_group0/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD
    0.529  port     u_group1 scan_in[5] -> u_group1/u_reader.refund[57]$_DFFE_PN0P_/SCD
    0.555  port     u_group0 scan_in[2] -> u_group0/u_reader.eg_data[15]$_DFFE_PN0P_/SCD
    0.661  port     u_group2 scan_in[9] -> u_group2/u_reader.refund[57]$_DFFE_PN0P_/SCD
    0.730  port     u_group1 scan_in[7] -> u_group1/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD
    0.805  port     u_group3 scan_in[15] -> u_group3/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD
    0.835  port     u_group0 scan_in[1] -> u_group0/u_reader.refund[57]$_DFFE_PN0P_/SCD
    0.851  port     u_group2 scan_in[8] -> u_group2/u_queues.g_group[0].info_row[1][93]$_DFFE_PP_/SCD

hold, worst endpoints
    0.148  u_group2 u_group2 u_group2/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group2/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.148  u_group3 u_group3 u_group3/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group3/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.148  u_group0 u_group0 u_group0/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group0/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.148  u_group1 u_group1 u_group1/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group1/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.156  u_group2 u_group2 u_group2/u_reader.g_lane[2].entries[387]$_DFF_P_/Q -> u_group2/u_reader.g_lane[2].entries[492]$_DFF_P_/SCD
    0.156  u_group0 u_group0 u_group0/u_reader.g_lane[2].entries[387]$_DFF_P_/Q -> u_group0/u_reader.g_lane[2].entries[492]$_DFF_P_/SCD
    0.156  u_group1 u_group1 u_group1/u_reader.g_lane[2].entries[387]$_DFF_P_/Q -> u_group1/u_reader.g_lane[2].entries[492]$_DFF_P_/SCD
    0.156  u_group3 u_group3 u_group3/u_reader.g_lane[2].entries[387]$_DFF_P_/Q -> u_group3/u_reader.g_lane[2].entries[492]$_DFF_P_/SCD
    0.157  u_group3 u_group3 u_group3/u_queues.g_group[5].info_row[0][137]$_DFFE_PP_/Q -> u_group3/u_queues.g_group[7].info_row[0][42]$_DFFE_PP_/SCD
    0.157  u_group1 u_group1 u_group1/u_queues.g_group[5].info_row[0][137]$_DFFE_PP_/Q -> u_group1/u_queues.g_group[7].info_row[0][42]$_DFFE_PP_/SCD

hold through a partition pin
    0.369  u_group2 top      u_group2/u_reader.eg_bytes[2]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_bytes[2]$_DFF_P_/D
    0.394  u_group2 top      u_group2/u_reader.eg_valid[1]$_DFF_PN0_/Q -> gen_group[2].u_port/top_eg_valid[1]$_DFF_PN0_/D
    0.411  u_group3 top      u_group3/u_credits.crd_match[0]$_DFF_PN0_/Q -> gen_group[3].u_port/top_crd_match[0]$_DFF_PN0_/D
    0.418  u_group3 top      u_group3/u_credits.crd_match[1]$_DFF_PN0_/Q -> gen_group[3].u_port/top_crd_match[1]$_DFF_PN0_/D
    0.418  u_group3 top      u_group3/u_reader.eg_data[4]$_DFFE_PN0P_/Q -> gen_group[3].u_port/top_eg_data[4]$_DFF_P_/D
    0.419  u_group3 top      u_group3/u_reader.eg_data[7]$_DFFE_PN0P_/Q -> gen_group[3].u_port/top_eg_data[7]$_DFF_P_/D
    0.419  u_group1 top      u_group1/u_reader.eg_data[106]$_DFFE_PN0P_/Q -> gen_group[1].u_port/top_eg_data[106]$_DFF_P_/D
    0.425  u_group2 top      u_group2/u_reader.eg_data[76]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[76]$_DFF_P_/D
    0.426  u_group2 top      u_group2/u_reader.eg_data[30]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[30]$_DFF_P_/D
    0.429  u_group1 top      u_group1/u_regs.cfg_ready$_DFF_PN0_/Q -> gen_group[1].u_port/top_cfg_ready$_DFF_PN0_/D

hold between the spine and each partition's port registers, worst of each direction
    0.806  top      u_group0 gen_group[0].u_port/group_cfg_write$_DFF_P_/Q -> u_group0/cfg_write_q$_DFF_PN0_/D
    0.552  u_group0 top      u_group0/u_reader.eg_data[16]$_DFFE_PN0P_/Q -> gen_group[0].u_port/top_eg_data[16]$_DFF_P_/D
    0.882  top      u_group1 gen_group[1].u_port/group_rx_data[14]$_DFF_P_/Q -> u_group1/rx_data_q[14]$_DFF_P_/D
    0.419  u_group1 top      u_group1/u_reader.eg_data[106]$_DFFE_PN0P_/Q -> gen_group[1].u_port/top_eg_data[106]$_DFF_P_/D
    0.878  top      u_group2 gen_group[2].u_port/group_cfg_addr[2]$_DFF_P_/Q -> u_group2/cfg_addr_q[2]$_DFF_PN0_/D
    0.369  u_group2 top      u_group2/u_reader.eg_bytes[2]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_bytes[2]$_DFF_P_/D
    0.867  top      u_group3 gen_group[3].u_port/group_crd_ecid[0]$_DFF_P_/Q -> u_group3/crd_ecid_q[0]$_DFF_P_/D
    0.411  u_group3 top      u_group3/u_credits.crd_match[0]$_DFF_PN0_/Q -> gen_group[3].u_port/top_crd_match[0]$_DFF_PN0_/D

worst slack through each port group (level, group, direction, pins, setup, hold in ns)
  partition cfg_addr           input    32     5.326     0.836
  partition cfg_error          output    4     5.426     0.822
  partition cfg_rdata          output  128     5.009     0.604
  partition cfg_ready          output    4     5.926     0.429
  partition cfg_rvalid         output    4     5.852     0.752
  partition cfg_valid          input     4     4.253     1.467
  partition cfg_wdata          input   128     5.079     0.889
  partition cfg_write          input     4     5.795     0.806
  partition crd_count          input    48     5.214     0.870
  partition crd_ecid           input    48     5.071     0.816
  partition crd_match          output    8     5.182     0.411
  partition crd_tc             input    12     5.329     0.907
  partition crd_valid          input     4     5.730     0.951
  partition done_discard       input    16     5.142     1.191
  partition done_valid         input    16     3.003     2.117
  partition eg_bytes           output   32     5.541     0.369
  partition eg_credit          input    16     5.068     1.073
  partition eg_data            output  512     4.900     0.418
  partition eg_last            output   16     5.295     0.470
  partition eg_valid           output   16     5.444     0.394
  partition req_bucket         output   32     4.727     0.847
  partition req_cells          output   20      none      none
  partition req_valid          output    4     5.302     1.013
  partition req_words          output   36      none      none
  partition rsp_grant          input     4     3.895     1.776
  partition rsp_member         input     8     5.423     1.069
  partition rsp_valid          input     4     3.936     2.128
  partition rst_n              input     4     4.548     1.168
  partition rx_data            input   128     4.874     0.882
  partition rx_error           input    16     4.855     1.083
  partition rx_last            input    16     5.114     1.090
  partition rx_ready           output   16      none      none
  partition rx_valid           input    16     4.968     0.882
  partition scan_en            input     4      none      none
  partition scan_in            input    16     0.312     1.104
  partition scan_out           output   16      none      none
  partition test_mode          input     4      none      none
  top       aclk_phase         output    1     2.930     0.650
  top       ag*_rx_data        input   128     1.820     0.659
  top       ag*_rx_error       input    16     1.883     0.632
  top       ag*_rx_last        input    16     1.851     0.729
  top       ag*_rx_ready       output   16     2.396     0.932
  top       ag*_rx_valid       input    16     1.887     0.736
  top       axil_araddr        input    16     3.572     1.563
  top       axil_arready       output    1     6.297     0.531
  top       axil_arvalid       input     1     3.518     1.435
  top       axil_awaddr        input    16     3.531     2.110
  top       axil_awready       output    1     6.383     0.462
  top       axil_awvalid       input     1     3.536     1.251
  top       axil_bready        input     1     4.275     1.194
  top       axil_bresp         output    2     6.371     0.471
  top       axil_bvalid        output    1     6.398     0.450
  top       axil_rdata         output   32     6.261     0.435
  top       axil_rready        input     1     4.735     1.221
  top       axil_rresp         output    2     6.337     0.499
  top       axil_rvalid        output    1     6.418     0.433
  top       axil_wdata         input    32     3.611     1.516
  top       axil_wready        output    1     6.280     0.544
  top       axil_wstrb         input     4     4.171     1.596
  top       axil_wvalid        input     1     4.528     1.171
  top       cr_data            input    32     1.560     0.539
  top       cr_ready           output    1     2.484     1.001
  top       cr_valid           input     1     1.606     0.794
  top       rst_axil_n         input     1     2.337      none
  top       rst_n              input     1     0.863      none
  top       scan_en            input     1      none      none
  top       scan_in            input    20     0.312     0.236
  top       scan_out           output   20      none      none
  top       test_mode          input     1      none      none
  top       up*_tx_bytes       output    8     2.169     0.609
  top       up*_tx_data        output  128     2.115     0.522
  top       up*_tx_error       output    4     1.490     0.827
  top       up*_tx_last        output    4     1.486     1.281
  top       up*_tx_ready       input     4     0.048     0.456
  top       up*_tx_valid       output    4     1.665     1.320
  top       up_link_up         input     4     0.608     0.331
