// Header parser

module rse_parser
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                valid0,
  input  logic [HDR_BITS-1:0] data0,
  output logic                lookup1,
  output form_t               form1,
  output logic [KEY_BITS-1:0] key1
);

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] TYPE_ROCE_V1 = 16'h8915;
  localparam logic [15:0] PORT_VXLAN = 16'd4789;
  localparam logic [15:0] PORT_ROCE_V2 = 16'd4791;
  localparam logic [7:0] IPV4_VERSION_IHL = 8'h45;
  localparam logic [7:0] PROTO_UDP = 8'd17;

  // The outer UDP header can start at four offsets: IPv4 or IPv6 underlay,
  // each with or without a VLAN tag.
  localparam int UDP_OFFSET [4] = '{34, 38, 54, 58};

  logic [7:0] hdr_byte [128];

  logic [1:0] outer_tag_ok;
  logic [1:0] outer_ipv4;
  logic [1:0] outer_ipv6;
  logic [1:0] roce_v1;
  logic [3:0] udp_present;
  logic [3:0] roce_direct;
  logic [3:0] vxlan;
  logic [3:0][1:0] inner_ipv4;
  logic [3:0][1:0] inner_ipv6;
  logic [3:0][1:0] vxlan_ipv4;
  logic [3:0][1:0] vxlan_ipv6;

  logic [5:0] gid_select;
  logic [7:0] address_select;
  logic [3:0] vni_select;
  form_t form;
  logic [127:0] gid_ipv6;
  logic [31:0] gid_ipv4;
  logic [23:0] vni;
  logic [127:0] gid;
  logic gated_clk;

  function automatic logic [15:0] word_at(input logic [7:0] bytes [128], input int offset);
    word_at = {bytes[offset], bytes[offset + 1]};
  endfunction

  function automatic logic [127:0] gid_at(input logic [7:0] bytes [128], input int offset);
    for (int i = 0; i < 16; i++) begin
      gid_at[127 - 8 * i -: 8] = bytes[offset + i];
    end
  endfunction

  function automatic logic [31:0] address_at(input logic [7:0] bytes [128], input int offset);
    for (int i = 0; i < 4; i++) begin
      address_at[31 - 8 * i -: 8] = bytes[offset + i];
    end
  endfunction

  function automatic logic [23:0] vni_at(input logic [7:0] bytes [128], input int offset);
    for (int i = 0; i < 3; i++) begin
      vni_at[23 - 8 * i -: 8] = bytes[offset + i];
    end
  endfunction

  // split the window into bytes, byte 0 first on the wire
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      hdr_byte[b] = data0[HDR_BITS - 1 - 8 * b -: 8];
    end
  end

  // outer Ethernet, with and without a VLAN tag
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      outer_tag_ok[t] = (t == 0) || (word_at(hdr_byte, 12) == TPID_VLAN);
      outer_ipv4[t] = outer_tag_ok[t] & (word_at(hdr_byte, 12 + 4 * t) == TYPE_IPV4)
                      & (hdr_byte[14 + 4 * t] == IPV4_VERSION_IHL);
      outer_ipv6[t] = outer_tag_ok[t] & (word_at(hdr_byte, 12 + 4 * t) == TYPE_IPV6);
      roce_v1[t] = outer_tag_ok[t] & (word_at(hdr_byte, 12 + 4 * t) == TYPE_ROCE_V1);
    end
  end

  // outer UDP, then VXLAN or RoCEv2
  always_comb begin
    udp_present[0] = outer_ipv4[0] & (hdr_byte[23] == PROTO_UDP);
    udp_present[1] = outer_ipv4[1] & (hdr_byte[27] == PROTO_UDP);
    udp_present[2] = outer_ipv6[0] & (hdr_byte[20] == PROTO_UDP);
    udp_present[3] = outer_ipv6[1] & (hdr_byte[24] == PROTO_UDP);
    for (int u = 0; u < 4; u++) begin
      roce_direct[u] = udp_present[u] & (word_at(hdr_byte, UDP_OFFSET[u] + 2) == PORT_ROCE_V2);
      vxlan[u] = udp_present[u] & (word_at(hdr_byte, UDP_OFFSET[u] + 2) == PORT_VXLAN)
                 & hdr_byte[UDP_OFFSET[u] + 8][3];
    end
  end

  // Inner Ethernet and IP, tagged or not. An inner IPv6 header is only
  // classified when its UDP destination port lies inside the window.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int t = 0; t < 2; t++) begin
        automatic int type_offset = UDP_OFFSET[u] + 28 + 4 * t;
        automatic int inner_ip = UDP_OFFSET[u] + 30 + 4 * t;
        automatic logic inner_tag_ok = (t == 0) || (word_at(hdr_byte, UDP_OFFSET[u] + 28) == TPID_VLAN);
        inner_ipv4[u][t] = inner_tag_ok & (word_at(hdr_byte, type_offset) == TYPE_IPV4)
                           & (hdr_byte[inner_ip] == IPV4_VERSION_IHL)
                           & (hdr_byte[inner_ip + 9] == PROTO_UDP)
                           & (word_at(hdr_byte, inner_ip + 22) == PORT_ROCE_V2);
        if (inner_ip + 43 < 128) begin
          inner_ipv6[u][t] = inner_tag_ok & (word_at(hdr_byte, type_offset) == TYPE_IPV6)
                             & (hdr_byte[inner_ip + 6] == PROTO_UDP)
                             & (word_at(hdr_byte, inner_ip + 42) == PORT_ROCE_V2);
        end else begin
          inner_ipv6[u][t] = 1'b0;
        end
        vxlan_ipv4[u][t] = vxlan[u] & inner_ipv4[u][t];
        vxlan_ipv6[u][t] = vxlan[u] & inner_ipv6[u][t];
      end
    end
  end

  // GID sources, one-hot: bytes 38, 42, 88, 92, 96 and 108
  always_comb begin
    gid_select[0] = roce_direct[2] | roce_v1[0];
    gid_select[1] = roce_direct[3] | roce_v1[1];
    gid_select[2] = vxlan_ipv6[0][0];
    gid_select[3] = vxlan_ipv6[0][1] | vxlan_ipv6[1][0];
    gid_select[4] = vxlan_ipv6[1][1];
    gid_select[5] = vxlan_ipv6[2][0];
  end

  // IPv4 destination sources, one-hot: bytes 30, 34, 80, 84, 88, 100, 104 and 108
  always_comb begin
    address_select[0] = roce_direct[0];
    address_select[1] = roce_direct[1];
    address_select[2] = vxlan_ipv4[0][0];
    address_select[3] = vxlan_ipv4[0][1] | vxlan_ipv4[1][0];
    address_select[4] = vxlan_ipv4[1][1];
    address_select[5] = vxlan_ipv4[2][0];
    address_select[6] = vxlan_ipv4[2][1] | vxlan_ipv4[3][0];
    address_select[7] = vxlan_ipv4[3][1];
  end

  // VNI sources, one-hot: bytes 46, 50, 66 and 70
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      vni_select[u] = |vxlan_ipv4[u] | |vxlan_ipv6[u];
    end
  end

  // form code
  always_comb begin
    if (|vxlan_ipv4) begin
      form = FORM_V2_VXLAN_V4;
    end else if (|vxlan_ipv6) begin
      form = FORM_V2_VXLAN_V6;
    end else if (roce_direct[0] | roce_direct[1]) begin
      form = FORM_V2_V4;
    end else if (roce_direct[2] | roce_direct[3]) begin
      form = FORM_V2_V6;
    end else if (|roce_v1) begin
      form = FORM_V1;
    end else begin
      form = FORM_NONE;
    end
  end

  // select the fields with AND-OR multiplexers
  always_comb begin
    gid_ipv6 = '0;
    gid_ipv6 |= {128{gid_select[0]}} & gid_at(hdr_byte, 38);
    gid_ipv6 |= {128{gid_select[1]}} & gid_at(hdr_byte, 42);
    gid_ipv6 |= {128{gid_select[2]}} & gid_at(hdr_byte, 88);
    gid_ipv6 |= {128{gid_select[3]}} & gid_at(hdr_byte, 92);
    gid_ipv6 |= {128{gid_select[4]}} & gid_at(hdr_byte, 96);
    gid_ipv6 |= {128{gid_select[5]}} & gid_at(hdr_byte, 108);

    gid_ipv4 = '0;
    gid_ipv4 |= {32{address_select[0]}} & address_at(hdr_byte, 30);
    gid_ipv4 |= {32{address_select[1]}} & address_at(hdr_byte, 34);
    gid_ipv4 |= {32{address_select[2]}} & address_at(hdr_byte, 80);
    gid_ipv4 |= {32{address_select[3]}} & address_at(hdr_byte, 84);
    gid_ipv4 |= {32{address_select[4]}} & address_at(hdr_byte, 88);
    gid_ipv4 |= {32{address_select[5]}} & address_at(hdr_byte, 100);
    gid_ipv4 |= {32{address_select[6]}} & address_at(hdr_byte, 104);
    gid_ipv4 |= {32{address_select[7]}} & address_at(hdr_byte, 108);

    vni = '0;
    for (int u = 0; u < 4; u++) begin
      vni |= {24{vni_select[u]}} & vni_at(hdr_byte, UDP_OFFSET[u] + 12);
    end
  end

  // An IPv4 destination a.b.c.d becomes ::ffff:a.b.c.d.
  assign gid = gid_ipv6 | {80'd0, {16{|address_select}}, gid_ipv4};

  // form and lookup flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1 <= 1'b0;
    end else begin
      lookup1 <= valid0 & ((|vxlan_ipv4) | (|vxlan_ipv6) | (|roce_direct) | (|roce_v1));
    end
  end

  always_ff @(posedge clk) begin
    form1 <= valid0 ? form : FORM_NONE;
  end

  // key register
  rse_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid0),
    .scan_en     (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    key1 <= {vni, gid};
  end

endmodule
