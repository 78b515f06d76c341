// Three-stage parse of the captured header bytes into Ethernet, IP and TCP or UDP fields.

module hdrparse_extract #(
  parameter int DATA_BYTES = 8,
  parameter int HDR_WORDS  = 12,
  parameter int MAX_IHL    = 15,
  parameter bit IPV6       = 1'b1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [15:0]                       tpid,
  input  logic                              check_csum,

  input  logic                              hdr_valid,
  input  logic [HDR_WORDS*DATA_BYTES*8-1:0] hdr_data,
  input  logic [15:0]                       hdr_length,
  input  logic [20:0]                       hdr_csum,

  output logic                              out_valid,
  output logic [15:0]                       out_length,
  output logic [1:0]                        out_tags,
  output logic [11:0]                       out_vlan,
  output logic [15:0]                       out_ethertype,
  output logic [1:0]                        out_l3_type,   // 0 none, 1 IPv4, 2 IPv6
  output logic [1:0]                        out_l4_type,   // 0 none, 1 TCP, 2 UDP
  output logic                              out_trunc,
  output logic                              out_hdr_err,
  output logic                              out_csum_err,
  output logic                              out_frag,
  output logic [5:0]                        out_dscp,
  output logic [7:0]                        out_ttl,
  output logic [7:0]                        out_proto,
  output logic [31:0]                       out_src_ip,
  output logic [31:0]                       out_dst_ip,
  output logic [31:0]                       out_src_fold,
  output logic [31:0]                       out_dst_fold,
  output logic [15:0]                       out_src_port,
  output logic [15:0]                       out_dst_port,
  output logic [7:0]                        out_tcp_flags,
  output logic [7:0]                        out_hdr_len
);

  localparam int L3_MAX    = (IPV6 && MAX_IHL < 10) ? 40 : MAX_IHL * 4;
  localparam int L4_BYTES  = 14;
  localparam int L3_WINDOW = L3_MAX + L4_BYTES;
  localparam int HDR_BYTES = HDR_WORDS * DATA_BYTES;

  logic [7:0] hb [HDR_BYTES];

  for (genvar i = 0; i < HDR_BYTES; i++) begin : g_byte
    assign hb[i] = hdr_data[8*i +: 8];
  end

  // STAGE 1: ETHERNET AND VLAN TAGS
  logic [15:0] type0, type1, type2;
  logic        tag1, tag2;
  logic [4:0]  l3_off;
  logic        l2_short;

  assign type0 = {hb[12], hb[13]};
  assign type1 = {hb[16], hb[17]};
  assign type2 = {hb[20], hb[21]};
  assign tag1  = (type0 == 16'h8100) || (type0 == tpid);
  assign tag2  = tag1 && ((type1 == 16'h8100) || (type1 == tpid));
  assign l3_off   = tag2 ? 5'd22 : tag1 ? 5'd18 : 5'd14;
  assign l2_short = hdr_length < 16'(l3_off);

  logic        s1_valid;
  logic [15:0] s1_length;
  logic        s1_trunc;
  logic [1:0]  s1_tags;
  logic [11:0] s1_vlan;
  logic [15:0] s1_ethertype;
  logic [4:0]  s1_l3_off;
  logic [20:0] s1_csum;
  logic [7:0]  s1_l3 [L3_WINDOW];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s1_valid <= 1'b0;
    else        s1_valid <= hdr_valid;
  end

  always_ff @(posedge clk) begin
    s1_length    <= hdr_length;
    s1_trunc     <= l2_short;
    s1_tags      <= l2_short ? 2'd0 : {tag2, tag1 && !tag2};
    s1_vlan      <= (l2_short || !tag1) ? 12'd0 : {hb[14][3:0], hb[15]};
    s1_ethertype <= l2_short ? 16'd0 : tag2 ? type2 : tag1 ? type1 : type0;
    s1_l3_off    <= l3_off;
    s1_csum      <= hdr_csum;
    for (int i = 0; i < L3_WINDOW; i++) begin
      s1_l3[i] <= tag2 ? hb[22 + i] : tag1 ? hb[18 + i] : hb[14 + i];
    end
  end

  // STAGE 2: IPV4 OR IPV6
  logic        is_v4, is_v6;
  logic [3:0]  version, ihl;
  logic        l3_short, v4_bad, v6_bad, l3_err, l3_ok, l3_trunc;
  logic [7:0]  l3_len, l3_end;
  logic [12:0] frag_offset;
  logic [7:0]  l4 [L4_BYTES];

  assign is_v4   = s1_ethertype == 16'h0800;
  assign is_v6   = IPV6 && s1_ethertype == 16'h86dd;
  assign version = s1_l3[0][7:4];
  assign ihl     = s1_l3[0][3:0];
  assign v4_bad  = version != 4'd4 || ihl < 4'd5 || ihl > 4'(MAX_IHL);
  assign v6_bad  = version != 4'd6;
  assign l3_len  = is_v6 ? 8'd40 : {2'b00, ihl, 2'b00};
  assign l3_end  = 8'(s1_l3_off) + l3_len;

  assign l3_short = s1_length < 16'(s1_l3_off) + (is_v6 ? 16'd40 : 16'd20);
  assign l3_err   = !l3_short && (is_v4 && v4_bad || is_v6 && v6_bad);
  assign l3_trunc = (is_v4 || is_v6) && !l3_err && (l3_short || s1_length < 16'(l3_end));
  assign l3_ok    = (is_v4 || is_v6) && !l3_err && !l3_trunc;
  assign frag_offset = {s1_l3[6][4:0], s1_l3[7]};

  always_comb begin
    for (int j = 0; j < L4_BYTES; j++) l4[j] = 8'd0;
    for (int offset = 20; offset <= L3_MAX; offset += 4) begin
      if (l3_len == 8'(offset)) begin
        for (int j = 0; j < L4_BYTES; j++) l4[j] = s1_l3[offset + j];
      end
    end
  end

  logic [5:0]  v6_dscp;
  logic [7:0]  v6_ttl, v6_proto;
  logic [31:0] v6_src_ip, v6_dst_ip, v6_src_fold, v6_dst_fold;

  if (IPV6) begin : g_v6
    assign v6_dscp     = {s1_l3[0][3:0], s1_l3[1][7:6]};
    assign v6_ttl      = s1_l3[7];
    assign v6_proto    = s1_l3[6];
    assign v6_src_ip   = {s1_l3[20], s1_l3[21], s1_l3[22], s1_l3[23]};
    assign v6_dst_ip   = {s1_l3[36], s1_l3[37], s1_l3[38], s1_l3[39]};
    assign v6_src_fold = {s1_l3[8],  s1_l3[9],  s1_l3[10], s1_l3[11]} ^ {s1_l3[12], s1_l3[13], s1_l3[14], s1_l3[15]}
                       ^ {s1_l3[16], s1_l3[17], s1_l3[18], s1_l3[19]} ^ {s1_l3[20], s1_l3[21], s1_l3[22], s1_l3[23]};
    assign v6_dst_fold = {s1_l3[24], s1_l3[25], s1_l3[26], s1_l3[27]} ^ {s1_l3[28], s1_l3[29], s1_l3[30], s1_l3[31]}
                       ^ {s1_l3[32], s1_l3[33], s1_l3[34], s1_l3[35]} ^ {s1_l3[36], s1_l3[37], s1_l3[38], s1_l3[39]};
  end else begin : g_v4_only
    assign {v6_dscp, v6_ttl, v6_proto, v6_src_ip, v6_dst_ip, v6_src_fold, v6_dst_fold} = '0;
  end

  logic        s2_valid;
  logic [15:0] s2_length;
  logic        s2_trunc, s2_hdr_err, s2_frag, s2_later_frag, s2_v4;
  logic [1:0]  s2_tags;
  logic [11:0] s2_vlan;
  logic [15:0] s2_ethertype;
  logic [1:0]  s2_l3_type;
  logic [5:0]  s2_dscp;
  logic [7:0]  s2_ttl, s2_proto, s2_l4_off, s2_hdr_base;
  logic [31:0] s2_src_ip, s2_dst_ip, s2_src_fold, s2_dst_fold;
  logic [7:0]  s2_l4 [L4_BYTES];
  logic [20:0] s2_csum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s2_valid <= 1'b0;
    else        s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_length     <= s1_length;
    s2_tags       <= s1_tags;
    s2_vlan       <= s1_vlan;
    s2_ethertype  <= s1_ethertype;
    s2_trunc      <= s1_trunc || l3_trunc;
    s2_hdr_err    <= l3_err;
    s2_v4         <= l3_ok && is_v4;
    s2_l3_type    <= !l3_ok ? 2'd0 : is_v6 ? 2'd2 : 2'd1;
    s2_frag       <= l3_ok && is_v4 && (s1_l3[6][5] || frag_offset != '0);
    s2_later_frag <= is_v4 && frag_offset != '0;
    s2_l4_off     <= l3_end;
    s2_hdr_base   <= s1_trunc ? 8'd0 : l3_ok ? l3_end : 8'(s1_l3_off);
    s2_l4         <= l4;
    s2_csum       <= s1_csum;
    if (!l3_ok) begin
      s2_dscp     <= '0;
      s2_ttl      <= '0;
      s2_proto    <= '0;
      s2_src_ip   <= '0;
      s2_dst_ip   <= '0;
      s2_src_fold <= '0;
      s2_dst_fold <= '0;
    end else if (is_v6) begin
      s2_dscp     <= v6_dscp;
      s2_ttl      <= v6_ttl;
      s2_proto    <= v6_proto;
      s2_src_ip   <= v6_src_ip;
      s2_dst_ip   <= v6_dst_ip;
      s2_src_fold <= v6_src_fold;
      s2_dst_fold <= v6_dst_fold;
    end else begin
      s2_dscp     <= s1_l3[1][7:2];
      s2_ttl      <= s1_l3[8];
      s2_proto    <= s1_l3[9];
      s2_src_ip   <= {s1_l3[12], s1_l3[13], s1_l3[14], s1_l3[15]};
      s2_dst_ip   <= {s1_l3[16], s1_l3[17], s1_l3[18], s1_l3[19]};
      s2_src_fold <= {s1_l3[12], s1_l3[13], s1_l3[14], s1_l3[15]};
      s2_dst_fold <= {s1_l3[16], s1_l3[17], s1_l3[18], s1_l3[19]};
    end
  end

  // STAGE 3: CHECKSUM, TCP OR UDP
  logic [16:0] csum_fold1;
  logic [15:0] csum_fold2;
  logic        is_tcp, is_udp, l4_short, tcp_bad, l4_ok;
  logic [3:0]  data_offset;

  assign csum_fold1 = 17'(s2_csum[15:0]) + 17'(s2_csum[20:16]);
  assign csum_fold2 = csum_fold1[15:0] + 16'(csum_fold1[16]);

  assign is_tcp      = s2_l3_type != 2'd0 && !s2_later_frag && s2_proto == 8'd6;
  assign is_udp      = s2_l3_type != 2'd0 && !s2_later_frag && s2_proto == 8'd17;
  assign data_offset = s2_l4[12][7:4];
  assign l4_short    = s2_length < 16'(s2_l4_off) + (is_tcp ? 16'd20 : 16'd8);
  assign tcp_bad     = is_tcp && !l4_short && data_offset < 4'd5;
  assign l4_ok       = (is_tcp || is_udp) && !l4_short && !tcp_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    out_length    <= s2_length;
    out_tags      <= s2_tags;
    out_vlan      <= s2_vlan;
    out_ethertype <= s2_ethertype;
    out_l3_type   <= s2_l3_type;
    out_l4_type   <= !l4_ok ? 2'd0 : is_tcp ? 2'd1 : 2'd2;
    out_trunc     <= s2_trunc || ((is_tcp || is_udp) && l4_short);
    out_hdr_err   <= s2_hdr_err || tcp_bad;
    out_csum_err  <= check_csum && s2_v4 && csum_fold2 != 16'hffff;
    out_frag      <= s2_frag;
    out_dscp      <= s2_dscp;
    out_ttl       <= s2_ttl;
    out_proto     <= s2_proto;
    out_src_ip    <= s2_src_ip;
    out_dst_ip    <= s2_dst_ip;
    out_src_fold  <= s2_src_fold;
    out_dst_fold  <= s2_dst_fold;
    out_src_port  <= l4_ok ? {s2_l4[0], s2_l4[1]} : 16'd0;
    out_dst_port  <= l4_ok ? {s2_l4[2], s2_l4[3]} : 16'd0;
    out_tcp_flags <= (l4_ok && is_tcp) ? s2_l4[13] : 8'd0;
    out_hdr_len   <= !l4_ok ? s2_hdr_base : is_tcp ? s2_l4_off + {2'b00, data_offset, 2'b00} : s2_l4_off + 8'd8;
  end

endmodule
