Worst paths of voltri_lag, mode shift, corner slow, written by scripts/flat_timing.tcl
Inputs as in shift_slow.txt, the paths in full in build/handoff/flat/shift_slow.
Paths: slack (ns), start unit, end unit, start -> end

setup, worst endpoints
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_last$_DFF_PN0_/RESET_B
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_valid$_DFF_PN0_/RESET_B
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_count[0]$_DFF_PN0_/RESET_B
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_count[2]$_DFF_PN0_/RESET_B
   13.606  port     u_group2 rst_n -> u_group2/u_reader.data_count[2]$_DFF_PN0_/RESET_B
   13.606  port     u_group2 rst_n -> u_group2/u_reader.data_valid$_DFF_PN0_/RESET_B
   13.607  port     u_group2 rst_n -> u_group2/u_reader.row_count[1]$_DFF_PN0_/RESET_B
   13.608  port     u_group2 rst_n -> u_group2/u_reader.eg_data[65]$_DFFE_PN0P_/RESET_B
   13.608  port     u_group2 rst_n -> u_group2/u_reader.eg_data[63]$_DFFE_PN0P_/RESET_B
   13.608  port     u_group2 rst_n -> u_group2/u_reader.eg_data[67]$_DFFE_PN0P_/RESET_B

setup through a partition pin
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_last$_DFF_PN0_/RESET_B
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_valid$_DFF_PN0_/RESET_B
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_count[0]$_DFF_PN0_/RESET_B
   13.604  port     u_group2 rst_n -> u_group2/u_reader.row_count[2]$_DFF_PN0_/RESET_B
   13.606  port     u_group2 rst_n -> u_group2/u_reader.data_count[2]$_DFF_PN0_/RESET_B
   13.606  port     u_group2 rst_n -> u_group2/u_reader.data_valid$_DFF_PN0_/RESET_B
   13.607  port     u_group2 rst_n -> u_group2/u_reader.row_count[1]$_DFF_PN0_/RESET_B
   13.608  port     u_group2 rst_n -> u_group2/u_reader.eg_data[65]$_DFFE_PN0P_/RESET_B
   13.608  port     u_group2 rst_n -> u_group2/u_reader.eg_data[63]$_DFFE_PN0P_/RESET_B
   13.608  port     u_group2 rst_n -> u_group2/u_reader.eg_data[67]$_DFFE_PN0P_/RESET_B

hold, worst endpoints
    0.148  u_group3 u_group3 u_group3/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group3/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.148  u_group0 u_group0 u_group0/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group0/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.148  u_group1 u_group1 u_group1/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group1/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
    0.148  u_group2 u_group2 u_group2/u_queues.g_group[2].info_row[1][102]$_DFFE_PP_/Q -> u_group2/u_queues.g_group[3].info_row[1][7]$_DFFE_PP_/SCD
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
    0.427  u_group2 top      u_group2/u_reader.eg_data[30]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[30]$_DFF_P_/D
    0.429  u_group1 top      u_group1/u_regs.cfg_ready$_DFF_PN0_/Q -> gen_group[1].u_port/top_cfg_ready$_DFF_PN0_/D

hold between the spine and each partition's port registers, worst of each direction
    0.806  top      u_group0 gen_group[0].u_port/group_cfg_write$_DFF_P_/Q -> u_group0/cfg_write_q$_DFF_PN0_/D
    0.552  u_group0 top      u_group0/u_reader.eg_data[16]$_DFFE_PN0P_/Q -> gen_group[0].u_port/top_eg_data[16]$_DFF_P_/D
    0.881  top      u_group1 gen_group[1].u_port/group_rx_data[14]$_DFF_P_/Q -> u_group1/rx_data_q[14]$_DFF_P_/D
    0.419  u_group1 top      u_group1/u_reader.eg_data[106]$_DFFE_PN0P_/Q -> gen_group[1].u_port/top_eg_data[106]$_DFF_P_/D
    0.878  top      u_group2 gen_group[2].u_port/group_cfg_addr[2]$_DFF_P_/Q -> u_group2/cfg_addr_q[2]$_DFF_PN0_/D
    0.369  u_group2 top      u_group2/u_reader.eg_bytes[2]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_bytes[2]$_DFF_P_/D
    0.867  top      u_group3 gen_group[3].u_port/group_crd_ecid[0]$_DFF_P_/Q -> u_group3/crd_ecid_q[0]$_DFF_P_/D
    0.411  u_group3 top      u_group3/u_credits.crd_match[0]$_DFF_PN0_/Q -> gen_group[3].u_port/top_crd_match[0]$_DFF_PN0_/D

worst slack through each port group (level, group, direction, pins, setup, hold in ns)
  partition cfg_addr           input    32    37.326     0.836
  partition cfg_error          output    4    37.426     0.823
  partition cfg_rdata          output  128    37.009     0.604
  partition cfg_ready          output    4    37.926     0.429
  partition cfg_rvalid         output    4    37.852     0.752
  partition cfg_valid          input     4    36.253     1.467
  partition cfg_wdata          input   128    37.079     0.889
  partition cfg_write          input     4    37.795     0.806
  partition crd_count          input    48    37.214     0.870
  partition crd_ecid           input    48    37.071     0.816
  partition crd_match          output    8    37.182     0.411
  partition crd_tc             input    12    37.329     0.907
  partition crd_valid          input     4    37.730     0.951
  partition done_discard       input    16    37.142     1.191
  partition done_valid         input    16    35.003     2.117
  partition eg_bytes           output   32    37.541     0.369
  partition eg_credit          input    16    37.068     1.073
  partition eg_data            output  512    36.900     0.418
  partition eg_last            output   16    37.295     0.470
  partition eg_valid           output   16    37.444     0.394
  partition req_bucket         output   32    36.727     0.847
  partition req_cells          output   20      none      none
  partition req_valid          output    4    37.303     1.013
  partition req_words          output   36      none      none
  partition rsp_grant          input     4    35.895     1.776
  partition rsp_member         input     8    37.423     1.069
  partition rsp_valid          input     4    35.936     2.128
  partition rst_n              input     4    13.604      none
  partition rx_data            input   128    36.874     0.881
  partition rx_error           input    16    36.856     1.083
  partition rx_last            input    16    37.114     1.090
  partition rx_ready           output   16      none      none
  partition rx_valid           input    16    36.969     0.882
  partition scan_en            input     4      none      none
  partition scan_in            input    16    16.311     1.105
  partition scan_out           output   16    16.653     1.394
  partition test_mode          input     4      none      none
  top       aclk_phase         output    1    18.930     0.650
  top       ag*_rx_data        input   128    17.420     0.659
  top       ag*_rx_error       input    16    17.483     0.632
  top       ag*_rx_last        input    16    17.450     0.730
  top       ag*_rx_ready       output   16    17.996     0.931
  top       ag*_rx_valid       input    16    17.487     0.737
  top       axil_araddr        input    16    16.056     1.063
  top       axil_arready       output    1    19.001     0.618
  top       axil_arvalid       input     1    16.002     0.935
  top       axil_awaddr        input    16    16.014     1.611
  top       axil_awready       output    1    19.087     0.549
  top       axil_awvalid       input     1    16.019     0.751
  top       axil_bready        input     1    16.758     0.694
  top       axil_bresp         output    2    19.075     0.558
  top       axil_bvalid        output    1    19.102     0.537
  top       axil_rdata         output   32    18.965     0.522
  top       axil_rready        input     1    17.219     0.721
  top       axil_rresp         output    2    19.041     0.586
  top       axil_rvalid        output    1    19.122     0.520
  top       axil_wdata         input    32    16.094     1.016
  top       axil_wready        output    1    18.984     0.632
  top       axil_wstrb         input     4    16.654     1.096
  top       axil_wvalid        input     1    17.011     0.671
  top       cr_data            input    32    17.560     0.540
  top       cr_ready           output    1    18.485     1.001
  top       cr_valid           input     1    17.605     0.794
  top       rst_axil_n         input     1    17.015      none
  top       rst_n              input     1    13.604      none
  top       scan_en            input     1      none      none
  top       scan_in            input    20    16.311     0.236
  top       scan_out           output   20    16.653     1.394
  top       test_mode          input     1      none      none
  top       up*_tx_bytes       output    8    18.170     0.608
  top       up*_tx_data        output  128    18.115     0.522
  top       up*_tx_error       output    4    17.490     0.827
  top       up*_tx_last        output    4    17.487     1.281
  top       up*_tx_ready       input     4    16.048     0.456
  top       up*_tx_valid       output    4    17.665     1.320
  top       up_link_up         input     4    16.608     0.331
