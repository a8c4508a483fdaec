Worst paths of voltri_lag, mode shift, corner fast, written by scripts/flat_timing.tcl
Inputs as in shift_fast.txt, the paths in full in build/handoff/flat/shift_fast.
Paths: slack (ns), start unit, end unit, start -> end

setup, worst endpoints
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[63]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[65]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[59]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[67]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[85]$_DFFE_PN0P_/RESET_B
   17.500  port     u_group2 rst_n -> u_group2/u_reader.eg_data[46]$_DFFE_PN0P_/RESET_B
   17.500  port     u_group2 rst_n -> u_group2/u_reader.eg_data[52]$_DFFE_PN0P_/RESET_B
   17.500  port     u_group2 rst_n -> u_group2/u_reader.eg_data[95]$_DFFE_PN0P_/RESET_B
   17.508  port     u_group2 rst_n -> u_group2/u_reader.waiting[15]$_DFFE_PN0P_/RESET_B
   17.508  port     u_group2 rst_n -> u_group2/u_reader.waiting[13]$_DFFE_PN0P_/RESET_B

setup through a partition pin
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[63]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[65]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[59]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[67]$_DFFE_PN0P_/RESET_B
   17.499  port     u_group2 rst_n -> u_group2/u_reader.eg_data[85]$_DFFE_PN0P_/RESET_B
   17.500  port     u_group2 rst_n -> u_group2/u_reader.eg_data[46]$_DFFE_PN0P_/RESET_B
   17.500  port     u_group2 rst_n -> u_group2/u_reader.eg_data[52]$_DFFE_PN0P_/RESET_B
   17.500  port     u_group2 rst_n -> u_group2/u_reader.eg_data[95]$_DFFE_PN0P_/RESET_B
   17.508  port     u_group2 rst_n -> u_group2/u_reader.waiting[16]$_DFFE_PN0P_/RESET_B
   17.508  port     u_group2 rst_n -> u_group2/u_reader.waiting[15]$_DFFE_PN0P_/RESET_B

hold, worst endpoints
    0.042  u_group3 u_group3 u_group3/u_cell_buffer.rd_row[42]$_DFF_P_/Q -> u_group3/u_queues.g_group[5].frame_row[1][30]$_DFFE_PP_/SCD
    0.042  u_group2 u_group2 u_group2/u_cell_buffer.rd_row[42]$_DFF_P_/Q -> u_group2/u_queues.g_group[5].frame_row[1][30]$_DFFE_PP_/SCD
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
  partition cfg_addr           input    32    38.877     0.196
  partition cfg_error          output    4    38.842     0.306
  partition cfg_rdata          output  128    38.748     0.211
  partition cfg_ready          output    4    39.027     0.182
  partition cfg_rvalid         output    4    39.011     0.285
  partition cfg_valid          input     4    38.485     0.458
  partition cfg_wdata          input   128    38.772     0.291
  partition cfg_write          input     4    39.076     0.179
  partition crd_count          input    48    38.842     0.278
  partition crd_ecid           input    48    38.854     0.184
  partition crd_match          output    8    38.754     0.136
  partition crd_tc             input    12    38.854     0.286
  partition crd_valid          input     4    38.984     0.298
  partition done_discard       input    16    38.802     0.368
  partition done_valid         input    16    38.087     0.714
  partition eg_bytes           output   32    38.889     0.134
  partition eg_credit          input    16    38.785     0.325
  partition eg_data            output  512    38.630     0.146
  partition eg_last            output   16    38.796     0.174
  partition eg_valid           output   16    38.852     0.118
  partition req_bucket         output   32    38.582     0.296
  partition req_cells          output   20      none      none
  partition req_valid          output    4    38.804     0.329
  partition req_words          output   36      none      none
  partition rsp_grant          input     4    38.369     0.586
  partition rsp_member         input     8    38.909     0.332
  partition rsp_valid          input     4    38.385     0.744
  partition rst_n              input     4    17.499      none
  partition rx_data            input   128    38.749     0.203
  partition rx_error           input    16    38.733     0.321
  partition rx_last            input    16    38.791     0.325
  partition rx_ready           output   16      none      none
  partition rx_valid           input    16    38.757     0.218
  partition scan_en            input     4      none      none
  partition scan_in            input    16    18.292     0.375
  partition scan_out           output   16    18.479     0.529
  partition test_mode          input     4      none      none
  top       aclk_phase         output    1    19.462     0.201
  top       ag*_rx_data        input   128    18.753     0.328
  top       ag*_rx_error       input    16    18.773     0.321
  top       ag*_rx_last        input    16    18.777     0.345
  top       ag*_rx_ready       output   16    19.033     0.256
  top       ag*_rx_valid       input    16    18.788     0.347
  top       axil_araddr        input    16    18.262     0.378
  top       axil_arready       output    1    19.430     0.241
  top       axil_arvalid       input     1    18.242     0.292
  top       axil_awaddr        input    16    18.247     0.610
  top       axil_awready       output    1    19.459     0.219
  top       axil_awvalid       input     1    18.237     0.233
  top       axil_bready        input     1    18.532     0.203
  top       axil_bresp         output    2    19.460     0.217
  top       axil_bvalid        output    1    19.467     0.213
  top       axil_rdata         output   32    19.425     0.208
  top       axil_rready        input     1    18.756     0.215
  top       axil_rresp         output    2    19.446     0.229
  top       axil_rvalid        output    1    19.475     0.206
  top       axil_wdata         input    32    18.282     0.363
  top       axil_wready        output    1    19.426     0.244
  top       axil_wstrb         input     4    18.520     0.382
  top       axil_wvalid        input     1    18.664     0.174
  top       cr_data            input    32    18.940     0.123
  top       cr_ready           output    1    19.302     0.328
  top       cr_valid           input     1    18.956     0.214
  top       rst_axil_n         input     1    18.919      none
  top       rst_n              input     1    17.499      none
  top       scan_en            input     1      none      none
  top       scan_in            input    20    18.292     0.088
  top       scan_out           output   20    18.479     0.529
  top       test_mode          input     1      none      none
  top       up*_tx_bytes       output    8    19.123     0.194
  top       up*_tx_data        output  128    19.165     0.167
  top       up*_tx_error       output    4    18.942     0.360
  top       up*_tx_last        output    4    18.934     0.444
  top       up*_tx_ready       input     4    18.078     0.193
  top       up*_tx_valid       output    4    18.850     0.457
  top       up_link_up         input     4    18.546     0.130
