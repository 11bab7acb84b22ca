// Header builder for the testbench

`timescale 1ns/1ps

package rse_tb_hdr_pkg;

  import rse_ref_pkg::*;

  // outer network layer
  localparam int NET_IPV4 = 0;
  localparam int NET_IPV6 = 1;
  localparam int NET_GRH = 2;

  // defects that make a header not steered
  localparam int DEFECT_NONE = 0;
  localparam int DEFECT_ETHERTYPE = 1;
  localparam int DEFECT_QINQ = 2;
  localparam int DEFECT_DOUBLE_TAG = 3;
  localparam int DEFECT_IHL = 4;
  localparam int DEFECT_IPV4_VERSION = 5;
  localparam int DEFECT_PROTOCOL = 6;
  localparam int DEFECT_PORT = 7;
  localparam int DEFECT_VXLAN_FLAG = 8;
  localparam int DEFECT_INNER_ETHERTYPE = 9;
  localparam int DEFECT_INNER_IHL = 10;
  localparam int DEFECT_INNER_PROTOCOL = 11;
  localparam int DEFECT_INNER_PORT = 12;
  localparam int DEFECT_INNER_QINQ = 13;
  localparam int DEFECTS = 14;

  typedef struct {
    bit outer_tag;
    int outer_net;
    bit tunnel;
    bit inner_tag;
    int inner_net;
  } layout_t;

  function automatic string layout_text(layout_t layout);
    string text;
    text = $sformatf("%s%s", layout.outer_tag ? "tag+" : "",
                     layout.outer_net == NET_IPV4 ? "ipv4" : layout.outer_net == NET_IPV6 ? "ipv6" : "grh");
    if (layout.tunnel)
      text = {text, $sformatf("/vxlan/%s%s", layout.inner_tag ? "tag+" : "",
                              layout.inner_net == NET_IPV4 ? "ipv4" : "ipv6")};
    return text;
  endfunction

  // Last byte that the parser needs for a layout, and the form it gives
  function automatic int layout_last_byte(layout_t layout);
    int ip;
    int udp;
    int inner_ip;
    ip = layout.outer_tag ? 18 : 14;
    if (layout.outer_net == NET_GRH) return ip + 39;
    udp = ip + (layout.outer_net == NET_IPV4 ? 20 : 40);
    if (!layout.tunnel) return udp + 3;
    inner_ip = udp + 30 + (layout.inner_tag ? 4 : 0);
    return inner_ip + (layout.inner_net == NET_IPV4 ? 23 : 43);
  endfunction

  function automatic int layout_form(layout_t layout);
    if (layout_last_byte(layout) > 127) return FORM_NONE;
    if (layout.outer_net == NET_GRH) return FORM_V1;
    if (!layout.tunnel) return layout.outer_net == NET_IPV4 ? FORM_V4 : FORM_V6;
    return layout.inner_net == NET_IPV4 ? FORM_VXLAN_V4 : FORM_VXLAN_V6;
  endfunction

  // The key fits a layout when its VNI and GID can be written there
  function automatic bit key_fits(layout_t layout, key_t key);
    bit mapped;
    bit v4;
    mapped = key[127:32] == {80'h0, 16'hffff};
    if (layout.tunnel) begin
      v4 = layout.inner_net == NET_IPV4;
      return !v4 || mapped;
    end
    if (key[151:128] != 0) return 0;
    if (layout.outer_net == NET_IPV4) return mapped;
    return 1;
  endfunction

  // Every layout of the byte offsets table, in table order
  function automatic layout_t layout_by_number(int number);
    layout_t layout;
    layout.tunnel = number < 16;
    if (number < 16) begin
      layout.inner_net = number / 8 ? NET_IPV6 : NET_IPV4;
      layout.outer_net = (number / 4) % 2 ? NET_IPV6 : NET_IPV4;
      layout.outer_tag = (number / 2) % 2;
      layout.inner_tag = number % 2;
    end else begin
      layout.inner_net = NET_IPV4;
      layout.inner_tag = 0;
      layout.outer_net = number < 18 ? NET_IPV4 : number < 20 ? NET_IPV6 : NET_GRH;
      layout.outer_tag = number % 2;
    end
    return layout;
  endfunction

  localparam int LAYOUTS = 22;

  class rse_tb_header;
    bit [7:0] bytes [128];

    function void put(int index, bit [7:0] value);
      if (index >= 0 && index < 128) bytes[index] = value;
    endfunction

    function void put16(int index, bit [15:0] value);
      put(index, value[15:8]);
      put(index + 1, value[7:0]);
    endfunction

    function void put_gid(int index, bit [127:0] gid);
      for (int n = 0; n < 16; n++) put(index + n, gid[127 - 8 * n -: 8]);
    endfunction

    function void put_random(int index, int count);
      for (int n = 0; n < count; n++) put(index + n, 8'($urandom));
    endfunction

    function bit [1023:0] pack();
      bit [1023:0] hdr;
      for (int n = 0; n < 128; n++) hdr[1023 - 8 * n -: 8] = bytes[n];
      return hdr;
    endfunction

    // Ethernet header with its optional tag; returns the EtherType's offset
    function int put_ethernet(int start, bit tag, bit [15:0] ethertype, bit qinq, bit double_tag);
      int ether;
      put_random(start, 12);
      ether = start + 12;
      if (tag || qinq || double_tag) begin
        put16(ether, qinq ? 16'h88A8 : 16'h8100);
        put16(ether + 2, 16'($urandom));
        ether = ether + 4;
        if (double_tag) begin
          put16(ether, 16'h8100);
          put16(ether + 2, 16'($urandom));
          ether = ether + 4;
        end
      end
      put16(ether, ethertype);
      return ether;
    endfunction

    // IPv4 header with UDP; the checksum, length and TTL are random
    function void put_ipv4(int ip, bit [31:0] destination, bit [7:0] version_ihl, bit [7:0] protocol,
                           bit [15:0] port);
      put(ip, version_ihl);
      put_random(ip + 1, 8);
      put(ip + 9, protocol);
      put_random(ip + 10, 6);
      put(ip + 16, destination[31:24]);
      put(ip + 17, destination[23:16]);
      put(ip + 18, destination[15:8]);
      put(ip + 19, destination[7:0]);
      put_random(ip + 20, 2);
      put16(ip + 22, port);
      put_random(ip + 24, 4);
    endfunction

    function void put_ipv6(int ip, bit [127:0] destination, bit [7:0] next_header, bit [15:0] port);
      put(ip, {4'h6, 4'($urandom)});
      put_random(ip + 1, 5);
      put(ip + 6, next_header);
      put_random(ip + 7, 17);
      put_gid(ip + 24, destination);
      put_random(ip + 40, 2);
      put16(ip + 42, port);
      put_random(ip + 44, 4);
    endfunction

    // Build a header of a layout for a key, with at most one defect
    function bit [1023:0] build(layout_t layout, key_t key, int defect);
      int ether;
      int ip;
      int udp;
      int inner_ether;
      int inner_ip;
      bit [15:0] ethertype;
      bit [15:0] outer_port;
      bit [15:0] inner_port;
      bit [7:0] outer_protocol;
      bit [7:0] inner_protocol;
      bit [7:0] version_ihl;
      bit [7:0] inner_version_ihl;
      bit [127:0] outer_gid;
      for (int n = 0; n < 128; n++) bytes[n] = 8'($urandom);

      // outer Ethernet
      ethertype = layout.outer_net == NET_IPV4 ? 16'h0800 : layout.outer_net == NET_IPV6 ? 16'h86DD : 16'h8915;
      if (defect == DEFECT_ETHERTYPE) ethertype = ($urandom % 2) ? 16'h0806 : 16'h88CC;
      ether = put_ethernet(0, layout.outer_tag, ethertype, defect == DEFECT_QINQ, defect == DEFECT_DOUBLE_TAG);
      ip = ether + 2;

      // RoCE v1 GRH
      if (layout.outer_net == NET_GRH) begin
        put(ip, 8'h60);
        put_random(ip + 1, 23);
        put_gid(ip + 24, key[127:0]);
        return pack();
      end

      // outer IP and UDP
      outer_port = layout.tunnel ? 16'd4789 : 16'd4791;
      if (defect == DEFECT_PORT) outer_port = layout.tunnel ? 16'd4790 : 16'd4792;
      outer_protocol = defect == DEFECT_PROTOCOL ? 8'd6 : 8'd17;
      version_ihl = defect == DEFECT_IHL ? 8'h46 : defect == DEFECT_IPV4_VERSION ? 8'h65 : 8'h45;
      outer_gid = layout.tunnel ? {$urandom, $urandom, $urandom, $urandom} : key[127:0];
      if (layout.outer_net == NET_IPV4) begin
        put_ipv4(ip, layout.tunnel ? $urandom : key[31:0], version_ihl, outer_protocol, outer_port);
        udp = ip + 20;
      end else begin
        put_ipv6(ip, outer_gid, defect == DEFECT_PROTOCOL ? 8'd0 : 8'd17, outer_port);
        udp = ip + 40;
      end
      if (!layout.tunnel) return pack();

      // VXLAN
      put(udp + 8, defect == DEFECT_VXLAN_FLAG ? 8'h00 : 8'h08 | (8'($urandom) & 8'hF7));
      put_random(udp + 9, 3);
      put(udp + 12, key[151:144]);
      put(udp + 13, key[143:136]);
      put(udp + 14, key[135:128]);
      put_random(udp + 15, 1);

      // inner Ethernet, IP and UDP
      ethertype = layout.inner_net == NET_IPV4 ? 16'h0800 : 16'h86DD;
      if (defect == DEFECT_INNER_ETHERTYPE) ethertype = 16'h8915;
      inner_ether = put_ethernet(udp + 16, layout.inner_tag, ethertype, defect == DEFECT_INNER_QINQ, 0);
      inner_ip = inner_ether + 2;
      inner_port = defect == DEFECT_INNER_PORT ? 16'd4789 : 16'd4791;
      inner_protocol = defect == DEFECT_INNER_PROTOCOL ? 8'd6 : 8'd17;
      inner_version_ihl = defect == DEFECT_INNER_IHL ? 8'h47 : 8'h45;
      if (layout.inner_net == NET_IPV4)
        put_ipv4(inner_ip, key[31:0], inner_version_ihl, inner_protocol, inner_port);
      else
        put_ipv6(inner_ip, key[127:0], defect == DEFECT_INNER_PROTOCOL ? 8'd43 : inner_protocol, inner_port);
      return pack();
    endfunction

    // Whether a defect applies to a layout at all
    function bit defect_applies(layout_t layout, int defect);
      case (defect)
        DEFECT_NONE, DEFECT_ETHERTYPE, DEFECT_QINQ, DEFECT_DOUBLE_TAG: return 1;
        DEFECT_IHL, DEFECT_IPV4_VERSION: return layout.outer_net == NET_IPV4;
        DEFECT_PROTOCOL, DEFECT_PORT: return layout.outer_net != NET_GRH;
        DEFECT_INNER_IHL: return layout.tunnel && layout.inner_net == NET_IPV4;
        DEFECT_VXLAN_FLAG, DEFECT_INNER_ETHERTYPE, DEFECT_INNER_PROTOCOL, DEFECT_INNER_PORT: return layout.tunnel;
        DEFECT_INNER_QINQ: return layout.tunnel;
        default: return 0;
      endcase
    endfunction

    // Form that a built header must give
    function int expected_form(layout_t layout, int defect);
      if (defect != DEFECT_NONE) return FORM_NONE;
      return layout_form(layout);
    endfunction

    // A random layout that gives a steered header for the key
    function layout_t random_layout(key_t key);
      layout_t layout;
      for (int attempt = 0; attempt < 64; attempt++) begin
        layout = layout_by_number($urandom % LAYOUTS);
        if (layout_form(layout) != FORM_NONE && key_fits(layout, key)) return layout;
      end
      layout = layout_by_number(0);
      layout.inner_net = NET_IPV6;
      return layout;
    endfunction
  endclass

endpackage
