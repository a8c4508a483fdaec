Worst paths of voltri_lag, mode func, corner fast, written by scripts/flat_timing.tcl
Inputs as in func_fast.txt, the paths in full in build/handoff/flat/func_fast.
Paths: slack (ns), start unit, end unit, start -> end

setup, worst endpoints
    2.079  port     top      up2_tx_ready -> gen_member[2].u_fifo/lane_credit[3]$_DFF_PN0_/D
    2.100  port     top      up2_tx_ready -> gen_member[2].u_fifo/lane_credit[1]$_DFF_PN0_/D
    2.137  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[10]$_DFFE_PN0P_/D
    2.139  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[11]$_DFFE_PN0P_/D
    2.140  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[3]$_DFFE_PN0P_/D
    2.140  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[9]$_DFFE_PN0P_/D
    2.142  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[2]$_DFFE_PN0P_/D
    2.160  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[8]$_DFFE_PN0P_/D
    2.181  port     top      up2_tx_ready -> gen_member[2].u_fifo/read_ptr[1]$_DFFE_PN0P_/D
    2.200  port     top      up3_tx_ready -> gen_member[3].u_fifo/read_ptr[11]$_DFFE_PN0P_/D

setup through a partition pin
    2.292  port     u_group2 scan_in[10] -> u_group2/u_reader.eg_data[15]$_DFFE_PN0P_/SCD
    2.297  port     u_group2 scan_in[11] -> u_group2/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD
    2.378  port     u_group2 scan_in[9] -> u_group2/u_reader.refund[57]$_DFFE_PN0P_/SCD
    2.422  port     u_group0 scan_in[3] -> u_group0/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD
    2.441  port     u_group0 scan_in[2] -> u_group0/u_reader.eg_data[15]$_DFFE_PN0P_/SCD
    2.478  port     u_group0 scan_in[1] -> u_group0/u_reader.refund[57]$_DFFE_PN0P_/SCD
    2.503  port     u_group2 scan_in[8] -> u_group2/u_queues.g_group[0].info_row[1][93]$_DFFE_PP_/SCD
    2.514  port     u_group1 scan_in[5] -> u_group1/u_reader.refund[57]$_DFFE_PN0P_/SCD
    2.533  port     u_group0 scan_in[0] -> u_group0/u_queues.g_group[0].info_row[1][93]$_DFFE_PP_/SCD
    2.627  port     u_group1 scan_in[7] -> u_group1/u_reader.g_lane[3].entries[277]$_DFF_P_/SCD

hold, worst endpoints
    0.042  u_group2 u_group2 u_group2/u_cell_buffer.rd_row[42]$_DFF_P_/Q -> u_group2/u_queues.g_group[5].frame_row[1][30]$_DFFE_PP_/SCD
    0.042  u_group3 u_group3 u_group3/u_cell_buffer.rd_row[42]$_DFF_P_/Q -> u_group3/u_queues.g_group[5].frame_row[1][30]$_DFFE_PP_/SCD
    0.042  u_group0 u_group0 u_group0/u_cell_buffer.rd_row[42]$_DFF_P_/Q -> u_group0/u_queues.g_group[5].frame_row[1][30]$_DFFE_PP_/SCD
    0.042  u_group1 u_group1 u_group1/u_cell_buffer.rd_row[42]$_DFF_P_/Q -> u_group1/u_queues.g_group[5].frame_row[1][30]$_DFFE_PP_/SCD
    0.046  u_group2 u_group2 u_group2/g_port[2].u_packer.entries[4][24]$_DFFE_PP_/Q -> u_group2/g_port[2].u_parser.crc[4]$_DFFE_PN1P_/SCD
    0.046  u_group3 u_group3 u_group3/g_port[2].u_packer.entries[4][24]$_DFFE_PP_/Q -> u_group3/g_port[2].u_parser.crc[4]$_DFFE_PN1P_/SCD
    0.046  u_group1 u_group1 u_group1/g_port[2].u_packer.entries[4][24]$_DFFE_PP_/Q -> u_group1/g_port[2].u_parser.crc[4]$_DFFE_PN1P_/SCD
    0.046  u_group0 u_group0 u_group0/g_port[2].u_packer.entries[4][24]$_DFFE_PP_/Q -> u_group0/g_port[2].u_parser.crc[4]$_DFFE_PN1P_/SCD
    0.048  u_group1 u_group1 u_group1/u_reader.g_lane[1].entries[327]$_DFF_P_/Q -> u_group1/u_reader.g_lane[1].entries[292]$_DFF_P_/SCD
    0.048  u_group2 u_group2 u_group2/u_reader.g_lane[1].entries[327]$_DFF_P_/Q -> u_group2/u_reader.g_lane[1].entries[292]$_DFF_P_/SCD

hold through a partition pin
    0.118  u_group2 top      u_group2/u_reader.eg_valid[1]$_DFF_PN0_/Q -> gen_group[2].u_port/top_eg_valid[1]$_DFF_PN0_/D
    0.134  u_group2 top      u_group2/u_reader.eg_bytes[2]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_bytes[2]$_DFF_P_/D
    0.136  u_group3 top      u_group3/u_credits.crd_match[0]$_DFF_PN0_/Q -> gen_group[3].u_port/top_crd_match[0]$_DFF_PN0_/D
    0.146  u_group2 top      u_group2/u_reader.eg_data[91]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[91]$_DFF_P_/D
    0.148  u_group2 top      u_group2/u_reader.eg_data[67]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[67]$_DFF_P_/D
    0.149  u_group2 top      u_group2/u_reader.eg_data[50]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[50]$_DFF_P_/D
    0.150  u_group2 top      u_group2/u_reader.eg_data[16]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[16]$_DFF_P_/D
    0.157  u_group2 top      u_group2/u_reader.eg_data[30]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[30]$_DFF_P_/D
    0.158  u_group2 top      u_group2/u_reader.eg_data[68]$_DFFE_PN0P_/Q -> gen_group[2].u_port/top_eg_data[68]$_DFF_P_/D
    0.159  u_group2 top      u_group2/u_reader.eg_valid[2]$_DFF_PN0_/Q -> gen_group[2].u_port/top_eg_valid[2]$_DFF_PN0_/D

hold between the spine and each partition's port registers, worst of each direction
    0.179  top      u_group0 gen_group[0].u_port/group_cfg_write$_DFF_P_/Q -> u_group0/cfg_write_q$_DFF_PN0_/D
    0.205  u_group0 top      u_group0/u_reader.eg_valid[1]$_DFF_PN0_/Q -> gen_group[0].u_port/top_eg_valid[1]$_DFF_PN0_/D
    0.203  top      u_group1 gen_group[1].u_port/group_rx_data[14]$_DFF_P_/Q -> u_group1/rx_data_q[14]$_DFF_P_/D
    0.168  u_group1 top      u_group1/u_reader.eg_data[106]$_DFFE_PN0P_/Q -> gen_group[1].u_port/top_eg_data[106]$_DFF_P_/D
    0.196  top      u_group2 gen_group[2].u_port/group_cfg_addr[2]$_DFF_P_/Q -> u_group2/cfg_addr_q[2]$_DFF_PN0_/D
    0.118  u_group2 top      u_group2/u_reader.eg_valid[1]$_DFF_PN0_/Q -> gen_group[2].u_port/top_eg_valid[1]$_DFF_PN0_/D
    0.189  top      u_group3 gen_group[3].u_port/group_crd_ecid[0]$_DFF_P_/Q -> u_group3/crd_ecid_q[0]$_DFF_P_/D
    0.136  u_group3 top      u_group3/u_credits.crd_match[0]$_DFF_PN0_/Q -> gen_group[3].u_port/top_crd_match[0]$_DFF_PN0_/D

worst slack through each port group (level, group, direction, pins, setup, hold in ns)
  partition cfg_addr           input    32     6.877     0.196
  partition cfg_error          output    4     6.842     0.306
  partition cfg_rdata          output  128     6.748     0.211
  partition cfg_ready          output    4     7.027     0.182
  partition cfg_rvalid         output    4     7.011     0.285
  partition cfg_valid          input     4     6.485     0.458
  partition cfg_wdata          input   128     6.772     0.291
  partition cfg_write          input     4     7.076     0.179
  partition crd_count          input    48     6.842     0.278
  partition crd_ecid           input    48     6.854     0.184
  partition crd_match          output    8     6.754     0.136
  partition crd_tc             input    12     6.854     0.286
  partition crd_valid          input     4     6.984     0.298
  partition done_discard       input    16     6.802     0.368
  partition done_valid         input    16     6.087     0.714
  partition eg_bytes           output   32     6.889     0.134
  partition eg_credit          input    16     6.785     0.325
  partition eg_data            output  512     6.630     0.146
  partition eg_last            output   16     6.797     0.174
  partition eg_valid           output   16     6.852     0.118
  partition req_bucket         output   32     6.582     0.296
  partition req_cells          output   20      none      none
  partition req_valid          output    4     6.804     0.329
  partition req_words          output   36      none      none
  partition rsp_grant          input     4     6.369     0.586
  partition rsp_member         input     8     6.909     0.332
  partition rsp_valid          input     4     6.385     0.744
  partition rst_n              input     4     6.624     0.303
  partition rx_data            input   128     6.748     0.203
  partition rx_error           input    16     6.733     0.321
  partition rx_last            input    16     6.791     0.325
  partition rx_ready           output   16      none      none
  partition rx_valid           input    16     6.758     0.218
  partition scan_en            input     4      none      none
  partition scan_in            input    16     2.292     0.375
  partition scan_out           output   16      none      none
  partition test_mode          input     4      none      none
  top       aclk_phase         output    1     3.462     0.201
  top       ag*_rx_data        input   128     3.154     0.328
  top       ag*_rx_error       input    16     3.173     0.321
  top       ag*_rx_last        input    16     3.177     0.344
  top       ag*_rx_ready       output   16     3.433     0.257
  top       ag*_rx_valid       input    16     3.188     0.346
  top       axil_araddr        input    16     5.579     0.622
  top       axil_arready       output    1     6.697     0.181
  top       axil_arvalid       input     1     5.559     0.537
  top       axil_awaddr        input    16     5.564     0.855
  top       axil_awready       output    1     6.726     0.158
  top       axil_awvalid       input     1     5.554     0.478
  top       axil_bready        input     1     5.849     0.447
  top       axil_bresp         output    2     6.727     0.156
  top       axil_bvalid        output    1     6.734     0.152
  top       axil_rdata         output   32     6.692     0.148
  top       axil_rready        input     1     6.073     0.460
  top       axil_rresp         output    2     6.713     0.168
  top       axil_rvalid        output    1     6.742     0.145
  top       axil_wdata         input    32     5.599     0.608
  top       axil_wready        output    1     6.693     0.183
  top       axil_wstrb         input     4     5.837     0.626
  top       axil_wvalid        input     1     5.981     0.418
  top       cr_data            input    32     2.940     0.123
  top       cr_ready           output    1     3.302     0.328
  top       cr_valid           input     1     2.956     0.214
  top       rst_axil_n         input     1     3.430      none
  top       rst_n              input     1     2.778      none
  top       scan_en            input     1      none      none
  top       scan_in            input    20     2.292     0.088
  top       scan_out           output   20      none      none
  top       test_mode          input     1      none      none
  top       up*_tx_bytes       output    8     3.122     0.194
  top       up*_tx_data        output  128     3.165     0.167
  top       up*_tx_error       output    4     2.941     0.361
  top       up*_tx_last        output    4     2.934     0.444
  top       up*_tx_ready       input     4     2.079     0.193
  top       up*_tx_valid       output    4     2.850     0.457
  top       up_link_up         input     4     2.546     0.130
