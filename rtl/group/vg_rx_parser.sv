// Access-port frame parser. It qualifies the byte stream of one port, reads
// the L2 to L4 fields that go into the flow hash and runs the CRC-16 one
// cycle behind the bytes. It also resolves the E-PCP and traffic class at
// byte 14 and the drop causes at the last byte, and holds the frame's
// results until the next frame ends.
module vg_rx_parser
  import voltri_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [7:0]         in_data,
  input  logic               in_last,
  input  logic               in_error,

  input  logic [11:0]        cfg_ecid,
  input  logic [2:0]         cfg_pcp,
  input  logic [23:0]        cfg_pcp_map,

  output logic               byte_valid,
  output logic [7:0]         byte_data,
  output logic               byte_last,

  output logic [11:0]        frame_ecid,
  output logic               frame_ecid_zero,
  output logic               tag_valid,
  output logic [2:0]         tag_pcp,
  output logic               tag_dei,
  output logic [TC_BITS-1:0] frame_class,
  output logic [7:0]         frame_bucket,
  output logic               frame_mac_error,
  output logic               frame_runt,
  output logic               frame_oversize
);

  localparam logic [10:0] RUNT_LAST = 11'(MIN_FRAME_BYTES - 1);
  localparam logic [10:0] OVERSIZE_LAST = 11'(MAX_FRAME_BYTES);

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      if (value[15] ^ data[i]) begin
        value = {value[14:0], 1'b0} ^ 16'h1021;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic logic [TC_BITS-1:0] class_of(input logic [23:0] map, input logic [2:0] pcp);
    logic [2:0] entry;
    entry = map[3*pcp +: 3];
    if (int'(entry) >= NUM_TC) begin
      entry = 3'(NUM_TC - 1);
    end
    return entry;
  endfunction

  // Port arming after reset
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!in_valid) begin
      armed <= 1'b1;
    end
  end

  assign byte_valid = armed && in_valid;
  assign byte_data = in_data;
  assign byte_last = in_last;

  // Byte index within the frame
  logic [10:0] index;
  logic        first;

  assign first = (index == 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (byte_valid) begin
      if (in_last) begin
        index <= '0;
      end else if (index != 11'h7FF) begin
        index <= index + 11'd1;
      end
    end
  end

  // Port configuration, taken at the first byte
  logic [2:0]  pcp_default;
  logic [23:0] pcp_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ecid <= '0;
      frame_ecid_zero <= 1'b0;
      pcp_default <= '0;
      pcp_map <= '0;
    end else if (byte_valid && first) begin
      frame_ecid <= cfg_ecid;
      frame_ecid_zero <= (cfg_ecid == 12'd0);
      pcp_default <= cfg_pcp;
      pcp_map <= cfg_pcp_map;
    end
  end

  // L2 and L3 field decode
  logic       type_hi_8100;
  logic       type_hi_0800;
  logic       type_hi_86dd;
  logic       vlan_tagged;
  logic       type_ipv4;
  logic       type_ipv6;
  logic       in_header;
  logic [6:0] header_index;
  logic       ipv4;
  logic       ipv6;
  logic [3:0] ipv4_ihl;
  logic       ipv4_more_fragments;
  logic       ipv4_offset;
  logic       ipv4_ports;
  logic       ipv6_ports;
  logic       tag_now;
  logic       header_next;
  logic       l4_protocol;

  assign tag_now = type_hi_8100 && (in_data == 8'h00);
  assign header_next = ((index == 11'd13) && !tag_now) || ((index == 11'd17) && vlan_tagged);
  assign l4_protocol = (in_data == 8'd6) || (in_data == 8'd17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      type_hi_8100 <= 1'b0;
      type_hi_0800 <= 1'b0;
      type_hi_86dd <= 1'b0;
      vlan_tagged <= 1'b0;
      type_ipv4 <= 1'b0;
      type_ipv6 <= 1'b0;
      in_header <= 1'b0;
      header_index <= '0;
      ipv4 <= 1'b0;
      ipv6 <= 1'b0;
      ipv4_ihl <= '0;
      ipv4_more_fragments <= 1'b0;
      ipv4_offset <= 1'b0;
      ipv4_ports <= 1'b0;
      ipv6_ports <= 1'b0;
    end else if (byte_valid && in_last) begin
      vlan_tagged <= 1'b0;
      type_ipv4 <= 1'b0;
      type_ipv6 <= 1'b0;
      in_header <= 1'b0;
      ipv4 <= 1'b0;
      ipv6 <= 1'b0;
      ipv4_ports <= 1'b0;
      ipv6_ports <= 1'b0;
    end else if (byte_valid) begin
      if (index == 11'd12) begin
        type_hi_8100 <= (in_data == 8'h81);
      end

      if ((index == 11'd12) || ((index == 11'd16) && vlan_tagged)) begin
        type_hi_0800 <= (in_data == 8'h08);
        type_hi_86dd <= (in_data == 8'h86);
      end

      if (index == 11'd13) begin
        vlan_tagged <= tag_now;
      end

      if ((index == 11'd13) || ((index == 11'd17) && vlan_tagged)) begin
        type_ipv4 <= type_hi_0800 && (in_data == 8'h00);
        type_ipv6 <= type_hi_86dd && (in_data == 8'hDD);
      end

      if (header_next) begin
        in_header <= 1'b1;
        header_index <= '0;
      end else if (in_header && (header_index != 7'h7F)) begin
        header_index <= header_index + 7'd1;
      end

      if (in_header && (header_index == 7'd0)) begin
        ipv4 <= type_ipv4 && (in_data[7:4] == 4'd4) && (in_data[3:0] >= 4'd5);
        ipv6 <= type_ipv6 && (in_data[7:4] == 4'd6);
        ipv4_ihl <= in_data[3:0];
      end

      if (in_header && (header_index == 7'd6)) begin
        ipv4_more_fragments <= in_data[5];
        ipv4_offset <= (in_data[4:0] != 5'd0);
        ipv6_ports <= l4_protocol;
      end

      if (in_header && (header_index == 7'd7) && (in_data != 8'd0)) begin
        ipv4_offset <= 1'b1;
      end

      if (in_header && (header_index == 7'd9)) begin
        ipv4_ports <= l4_protocol && !ipv4_more_fragments && !ipv4_offset;
      end
    end
  end

  // Bytes that enter the hash
  logic hash_l2;
  logic hash_vlan;
  logic hash_ipv4;
  logic hash_ipv6;
  logic hash_enable;

  assign hash_l2 = (index < 11'd12);
  assign hash_vlan = vlan_tagged && ((index == 11'd14) || (index == 11'd15));
  assign hash_ipv4 = in_header && ipv4
                     && ((header_index == 7'd9)
                         || ((header_index >= 7'd12) && (header_index <= 7'd19))
                         || (ipv4_ports && (header_index[6:2] == {1'b0, ipv4_ihl})));
  assign hash_ipv6 = in_header && ipv6
                     && ((header_index == 7'd6)
                         || ((header_index >= 7'd8) && (header_index <= 7'd39))
                         || (ipv6_ports && (header_index >= 7'd40) && (header_index <= 7'd43)));
  assign hash_enable = hash_l2 || hash_vlan || hash_ipv4 || hash_ipv6;

  // CRC-16, one cycle behind the bytes
  logic        hash_valid;
  logic        hash_first;
  logic [7:0]  hash_data;
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic        end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      hash_first <= 1'b0;
      hash_data <= '0;
    end else begin
      hash_valid <= byte_valid && hash_enable;
      hash_first <= first;
      if (index == 11'd14) begin
        hash_data <= {4'd0, in_data[3:0]};
      end else begin
        hash_data <= in_data;
      end
    end
  end

  // The E-CID bytes go first, so the first frame byte starts from their CRC.
  assign crc_start = hash_first ? crc_byte(crc_byte(16'hFFFF, {4'd0, frame_ecid[11:8]}), frame_ecid[7:0]) : crc;
  assign crc_next = crc_byte(crc_start, hash_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (hash_valid) begin
      crc <= crc_next;
    end
  end

  // Frame results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      frame_bucket <= '0;
      frame_mac_error <= 1'b0;
      frame_runt <= 1'b0;
      frame_oversize <= 1'b0;
    end else begin
      end_pending <= byte_valid && in_last;
      if (end_pending) begin
        frame_bucket <= hash_valid ? crc_next[7:0] : crc[7:0];
      end
      if (byte_valid && in_last) begin
        frame_mac_error <= in_error;
        frame_runt <= (index < RUNT_LAST);
        frame_oversize <= (index >= OVERSIZE_LAST);
      end
    end
  end

  // E-PCP and class at byte 14
  logic [2:0] pcp_now;

  assign pcp_now = vlan_tagged ? in_data[7:5] : pcp_default;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_pcp <= '0;
      tag_dei <= 1'b0;
      frame_class <= '0;
    end else begin
      tag_valid <= byte_valid && (index == 11'd14);
      if (byte_valid && (index == 11'd14)) begin
        tag_pcp <= pcp_now;
        tag_dei <= vlan_tagged && in_data[4];
        frame_class <= class_of(pcp_map, pcp_now);
      end
    end
  end

endmodule
