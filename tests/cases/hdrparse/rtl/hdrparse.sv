// Header parser: one descriptor per packet of the line stream, with a rule table on a register bus.

module hdrparse #(
  parameter int NUM_RULES  = 6,
  parameter int COUNT_W    = 32,
  parameter int DESC_DEPTH = 2,
  parameter int MAX_IHL    = 15,
  parameter bit IPV6       = 1'b1,
  parameter bit HASH       = 1'b1,
  parameter int RULE_W     = NUM_RULES > 1 ? $clog2(NUM_RULES) : 1
) (
  // LINE DOMAIN
  input  logic              clk_line,
  input  logic              rst_line_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [63:0]       in_data,
  input  logic              in_last,
  input  logic [2:0]        in_empty,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [15:0]       out_length,
  output logic [7:0]        out_flags,
  output logic [1:0]        out_tags,
  output logic [11:0]       out_vlan,
  output logic [15:0]       out_ethertype,
  output logic [5:0]        out_dscp,
  output logic [7:0]        out_ttl,
  output logic [7:0]        out_proto,
  output logic [31:0]       out_src_ip,
  output logic [31:0]       out_dst_ip,
  output logic [15:0]       out_src_port,
  output logic [15:0]       out_dst_port,
  output logic [7:0]        out_tcp_flags,
  output logic [7:0]        out_hdr_len,
  output logic [31:0]       out_hash,
  output logic              out_hit,
  output logic [RULE_W-1:0] out_rule,
  output logic [7:0]        out_action,

  // REGISTER DOMAIN
  input  logic              clk_reg,
  input  logic              rst_reg_n,

  input  logic              reg_valid,
  output logic              reg_ready,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_resp_valid,
  output logic              reg_resp_error,
  output logic [31:0]       reg_rdata
);

  localparam int DATA_BYTES = 8;
  localparam int L3_MAX     = (IPV6 && MAX_IHL < 10) ? 40 : MAX_IHL * 4;
  localparam int HDR_WORDS  = (22 + L3_MAX + 14 + DATA_BYTES - 1) / DATA_BYTES;
  localparam int DESC_W     = 229 + RULE_W;

  logic               rules_enable, check_csum;
  logic [7:0]         default_action;
  logic [15:0]        tpid;
  logic [COUNT_W-1:0] packets, misses, csum_errors, truncated, hdr_errors;
  logic               global_region, global_mapped, global_write;
  logic [31:0]        global_rdata;

  // RESETS
  logic line_rst_n, reg_rst_n;

  hdrparse_reset_sync u_line_reset (.clk(clk_line), .rst_n(rst_line_n), .rst_sync_n(line_rst_n));
  hdrparse_reset_sync u_reg_reset  (.clk(clk_reg),  .rst_n(rst_reg_n),  .rst_sync_n(reg_rst_n));

  // REGISTER BUS CROSSING
  logic        csr_valid, csr_write, csr_error, csr_mapped;
  logic [9:0]  csr_addr;
  logic [31:0] csr_wdata, csr_rdata, match_rdata;

  hdrparse_link #(.ADDR_W(10)) u_link (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .reg_valid      (reg_valid),
    .reg_ready      (reg_ready),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_resp_valid (reg_resp_valid),
    .reg_resp_error (reg_resp_error),
    .reg_rdata      (reg_rdata),
    .clk_line       (clk_line),
    .line_rst_n     (line_rst_n),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .csr_error      (csr_error)
  );

  // CAPTURE
  logic                              desc_pop;
  logic                              hdr_valid;
  logic [HDR_WORDS*DATA_BYTES*8-1:0] hdr_data;
  logic [15:0]                       hdr_length;
  logic [20:0]                       hdr_csum;

  hdrparse_capture #(
    .DATA_BYTES (DATA_BYTES),
    .HDR_WORDS  (HDR_WORDS),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_capture (
    .clk        (clk_line),
    .rst_n      (line_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_empty   (in_empty),
    .tpid       (tpid),
    .desc_pop   (desc_pop),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_length (hdr_length),
    .hdr_csum   (hdr_csum)
  );

  // GLOBAL REGISTERS

  assign global_region = csr_addr[9:8] == 2'b00;
  assign global_write  = csr_valid && csr_write && global_region;

  always_comb begin
    global_mapped = 1'b1;
    global_rdata  = '0;
    case (csr_addr[7:0])
      8'h00:   global_rdata = {8'h48, 8'h50, 8'(NUM_RULES), 8'h01};
      8'h01:   global_rdata = {16'd0, default_action, 6'd0, check_csum, rules_enable};
      8'h02:   global_rdata = {16'd0, tpid};
      8'h04:   global_rdata = 32'(packets);
      8'h05:   global_rdata = 32'(misses);
      8'h06:   global_rdata = 32'(csum_errors);
      8'h07:   global_rdata = 32'(truncated);
      8'h08:   global_rdata = 32'(hdr_errors);
      default: global_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk_line or negedge line_rst_n) begin
    if (!line_rst_n) begin
      rules_enable   <= 1'b1;
      check_csum     <= 1'b1;
      default_action <= '0;
      tpid           <= 16'h88a8;
    end else if (global_write && csr_addr[7:0] == 8'h01) begin
      {default_action, check_csum, rules_enable} <= {csr_wdata[15:8], csr_wdata[1:0]};
    end else if (global_write && csr_addr[7:0] == 8'h02) begin
      tpid <= csr_wdata[15:0];
    end
  end

  assign csr_rdata = global_region ? global_rdata : match_rdata;
  assign csr_error = global_region ? !global_mapped : !csr_mapped;

  // PARSE
  logic        key_valid;
  logic [15:0] p_length, p_ethertype, p_src_port, p_dst_port;
  logic [1:0]  p_tags, p_l3_type, p_l4_type;
  logic [11:0] p_vlan;
  logic        p_trunc, p_hdr_err, p_csum_err, p_frag;
  logic [5:0]  p_dscp;
  logic [7:0]  p_ttl, p_proto, p_tcp_flags, p_hdr_len;
  logic [31:0] p_src_ip, p_dst_ip, p_src_fold, p_dst_fold;

  hdrparse_extract #(
    .DATA_BYTES (DATA_BYTES),
    .HDR_WORDS  (HDR_WORDS),
    .MAX_IHL    (MAX_IHL),
    .IPV6       (IPV6)
  ) u_extract (
    .clk           (clk_line),
    .rst_n         (line_rst_n),
    .tpid          (tpid),
    .check_csum    (check_csum),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_length    (hdr_length),
    .hdr_csum      (hdr_csum),
    .out_valid     (key_valid),
    .out_length    (p_length),
    .out_tags      (p_tags),
    .out_vlan      (p_vlan),
    .out_ethertype (p_ethertype),
    .out_l3_type   (p_l3_type),
    .out_l4_type   (p_l4_type),
    .out_trunc     (p_trunc),
    .out_hdr_err   (p_hdr_err),
    .out_csum_err  (p_csum_err),
    .out_frag      (p_frag),
    .out_dscp      (p_dscp),
    .out_ttl       (p_ttl),
    .out_proto     (p_proto),
    .out_src_ip    (p_src_ip),
    .out_dst_ip    (p_dst_ip),
    .out_src_fold  (p_src_fold),
    .out_dst_fold  (p_dst_fold),
    .out_src_port  (p_src_port),
    .out_dst_port  (p_dst_port),
    .out_tcp_flags (p_tcp_flags),
    .out_hdr_len   (p_hdr_len)
  );

  // MATCH
  logic              match_valid, match_hit;
  logic [RULE_W-1:0] match_rule;
  logic [7:0]        match_action;

  hdrparse_match #(
    .NUM_RULES (NUM_RULES),
    .COUNT_W   (COUNT_W),
    .ADDR_W    (10),
    .RULE_W    (RULE_W)
  ) u_match (
    .clk           (clk_line),
    .rst_n         (line_rst_n),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_mapped    (csr_mapped),
    .csr_rdata     (match_rdata),
    .rules_enable  (rules_enable),
    .key_valid     (key_valid),
    .key_type      ({p_trunc || p_hdr_err || p_csum_err, p_l3_type, p_l4_type}),
    .key_ethertype (p_ethertype),
    .key_vlan      (p_vlan),
    .key_proto     (p_proto),
    .key_tcp_flags (p_tcp_flags),
    .key_src_ip    (p_src_ip),
    .key_dst_ip    (p_dst_ip),
    .key_src_port  (p_src_port),
    .key_dst_port  (p_dst_port),
    .match_valid   (match_valid),
    .match_hit     (match_hit),
    .match_rule    (match_rule),
    .match_action  (match_action)
  );

  // STAGE 4: FIELDS AND HASH
  logic [31:0] hash;
  logic [15:0] s4_length, s4_ethertype, s4_src_port, s4_dst_port;
  logic [7:0]  s4_flags, s4_ttl, s4_proto, s4_tcp_flags, s4_hdr_len;
  logic [1:0]  s4_tags;
  logic [11:0] s4_vlan;
  logic [5:0]  s4_dscp;
  logic [31:0] s4_src_ip, s4_dst_ip, s4_hash;

  if (HASH) begin : g_hash
    hdrparse_hash u_hash (
      .src_fold (p_src_fold),
      .dst_fold (p_dst_fold),
      .proto    (p_proto),
      .src_port (p_src_port),
      .dst_port (p_dst_port),
      .hash     (hash)
    );
  end else begin : g_no_hash
    assign hash = '0;
  end

  always_ff @(posedge clk_line) begin
    s4_length    <= p_length;
    s4_flags     <= {p_frag, p_hdr_err, p_csum_err, p_trunc, p_l4_type, p_l3_type};
    s4_tags      <= p_tags;
    s4_vlan      <= p_vlan;
    s4_ethertype <= p_ethertype;
    s4_dscp      <= p_dscp;
    s4_ttl       <= p_ttl;
    s4_proto     <= p_proto;
    s4_src_ip    <= p_src_ip;
    s4_dst_ip    <= p_dst_ip;
    s4_src_port  <= p_src_port;
    s4_dst_port  <= p_dst_port;
    s4_tcp_flags <= p_tcp_flags;
    s4_hdr_len   <= p_hdr_len;
    s4_hash      <= hash;
  end

  // GLOBAL COUNTERS
  always_ff @(posedge clk_line or negedge line_rst_n) begin
    if (!line_rst_n) begin
      packets     <= '0;
      misses      <= '0;
      csum_errors <= '0;
      truncated   <= '0;
      hdr_errors  <= '0;
    end else begin
      if (global_write && csr_addr[7:0] == 8'h04) packets <= COUNT_W'(csr_wdata);
      else if (match_valid) packets <= packets + 1'b1;
      if (global_write && csr_addr[7:0] == 8'h05) misses <= COUNT_W'(csr_wdata);
      else if (match_valid && !match_hit) misses <= misses + 1'b1;
      if (global_write && csr_addr[7:0] == 8'h06) csum_errors <= COUNT_W'(csr_wdata);
      else if (match_valid && s4_flags[5]) csum_errors <= csum_errors + 1'b1;
      if (global_write && csr_addr[7:0] == 8'h07) truncated <= COUNT_W'(csr_wdata);
      else if (match_valid && s4_flags[4]) truncated <= truncated + 1'b1;
      if (global_write && csr_addr[7:0] == 8'h08) hdr_errors <= COUNT_W'(csr_wdata);
      else if (match_valid && s4_flags[6]) hdr_errors <= hdr_errors + 1'b1;
    end
  end

  // DESCRIPTOR QUEUE
  logic [DESC_W-1:0] push_data, out_data;

  assign push_data = {
    s4_length, s4_flags, s4_tags, s4_vlan, s4_ethertype, s4_dscp, s4_ttl, s4_proto,
    s4_src_ip, s4_dst_ip, s4_src_port, s4_dst_port, s4_tcp_flags, s4_hdr_len, s4_hash,
    match_hit, match_rule, match_hit ? match_action : default_action
  };

  hdrparse_descq #(
    .WIDTH (DESC_W),
    .DEPTH (DESC_DEPTH)
  ) u_descq (
    .clk       (clk_line),
    .rst_n     (line_rst_n),
    .push      (match_valid),
    .push_data (push_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .pop       (desc_pop)
  );

  assign {
    out_length, out_flags, out_tags, out_vlan, out_ethertype, out_dscp, out_ttl, out_proto,
    out_src_ip, out_dst_ip, out_src_port, out_dst_port, out_tcp_flags, out_hdr_len, out_hash,
    out_hit, out_rule, out_action
  } = out_data;

endmodule
