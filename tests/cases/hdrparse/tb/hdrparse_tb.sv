`timescale 1ns/1ps
// Self-checking testbench of hdrparse against a reference model of the parser, rules and counters.

module hdrparse_tb;

  localparam int NUM_RULES = 6;
  localparam int RULE_W    = 3;

  // CLOCKS AND RESETS
  real  line_period = 8.8;
  real  reg_period  = 10.0;
  bit   clocks_on   = 1'b0;
  logic clk_line    = 1'b0;
  logic clk_reg     = 1'b0;
  logic rst_line_n  = 1'b0;
  logic rst_reg_n   = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(line_period / 2.0) clk_line = ~clk_line;
  end

  initial begin
    wait (clocks_on);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // DUT
  logic              in_valid = 1'b0, in_ready, in_last = 1'b0;
  logic [63:0]       in_data = '0;
  logic [2:0]        in_empty = '0;
  logic              out_valid, out_ready = 1'b0;
  logic [15:0]       out_length, out_ethertype, out_src_port, out_dst_port;
  logic [7:0]        out_flags, out_ttl, out_proto, out_tcp_flags, out_hdr_len, out_action;
  logic [1:0]        out_tags;
  logic [11:0]       out_vlan;
  logic [5:0]        out_dscp;
  logic [31:0]       out_src_ip, out_dst_ip, out_hash;
  logic              out_hit;
  logic [RULE_W-1:0] out_rule;
  logic              reg_valid = 1'b0, reg_ready, reg_write = 1'b0;
  logic [9:0]        reg_addr = '0;
  logic [31:0]       reg_wdata = '0, reg_rdata;
  logic              reg_resp_valid, reg_resp_error;

  hdrparse dut (.*);

  // MODEL TYPES
  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    bit [15:0]         length;
    bit [7:0]          flags;      // frag, hdr_err, csum_err, trunc, l4 type, l3 type
    bit [1:0]          tags;
    bit [11:0]         vlan;
    bit [15:0]         ethertype;
    bit [5:0]          dscp;
    bit [7:0]          ttl;
    bit [7:0]          proto;
    bit [31:0]         src_ip, dst_ip;
    bit [15:0]         src_port, dst_port;
    bit [7:0]          tcp_flags, hdr_len;
    bit [31:0]         hash;
    bit                hit;
    bit [RULE_W-1:0]   rule;
    bit [7:0]          action;
  } desc_t;

  // REGISTER MAP
  localparam bit [9:0] ID = 10'h000, CTRL = 10'h001, TPID = 10'h002;
  localparam bit [9:0] PACKETS = 10'h004, MISSES = 10'h005, CSUM_ERRORS = 10'h006;
  localparam bit [9:0] TRUNCATED = 10'h007, HDR_ERRORS = 10'h008;
  localparam bit [31:0] ID_VALUE = {8'h48, 8'h50, 8'(NUM_RULES), 8'h01};
  localparam bit [31:0] WORD_MASK [8] = '{32'h1f1fff01, 32'h3fffffff, 32'hffff01ff, 32'hffffffff,
                                          32'hffffffff, 32'h00003f3f, 32'hffffffff, 32'hffffffff};

  function automatic bit [9:0] rule_addr(int rule, int word);
    return 10'h100 + 10'(8 * rule + word);
  endfunction

  function automatic bit [9:0] count_addr(int rule);
    return 10'h200 + 10'(rule);
  endfunction

  // SHADOW STATE
  bit [31:0] rule_word [NUM_RULES][8];
  bit [31:0] ctrl_value, tpid_value;
  bit [31:0] global_count [5];       // packets, misses, csum errors, truncated, header errors
  bit [31:0] hit_count [NUM_RULES];
  bit        rules_on  = 1'b1;       // CTRL bit 0 while the rules apply
  bit        miss_gate = 1'b0;       // MISSES counts only while the rules apply

  function automatic void shadow_reset();
    foreach (rule_word[r, w]) rule_word[r][w] = '0;
    foreach (hit_count[r]) hit_count[r] = '0;
    foreach (global_count[i]) global_count[i] = '0;
    ctrl_value = 32'h3;
    tpid_value = 32'h88a8;
  endfunction

  function automatic bit shadow_mapped(bit [9:0] addr);
    if (addr inside {ID, CTRL, TPID} || (addr >= PACKETS && addr <= HDR_ERRORS)) return 1'b1;
    if (addr[9:8] == 2'b01) return addr[7:3] < NUM_RULES;
    if (addr[9:8] == 2'b10) return addr[7:0] < NUM_RULES;
    return 1'b0;
  endfunction

  function automatic bit [31:0] shadow_read(bit [9:0] addr);
    if (addr == ID) return ID_VALUE;
    if (addr == CTRL) return ctrl_value;
    if (addr == TPID) return tpid_value;
    if (addr >= PACKETS && addr <= HDR_ERRORS) return global_count[addr - PACKETS];
    if (addr[9:8] == 2'b01 && addr[7:3] < NUM_RULES) return rule_word[addr[7:3]][addr[2:0]];
    if (addr[9:8] == 2'b10 && addr[7:0] < NUM_RULES) return hit_count[addr[7:0]];
    return 32'd0;
  endfunction

  function automatic bit [31:0] write_mask(bit [9:0] addr);
    if (addr == CTRL) return 32'h0000ff03;
    if (addr == TPID) return 32'h0000ffff;
    if (addr[9:8] == 2'b01) return WORD_MASK[addr[2:0]];
    if (addr == ID) return 32'd0;
    return 32'hffffffff;
  endfunction

  function automatic void shadow_write(bit [9:0] addr, bit [31:0] data);
    bit [31:0] value = data & write_mask(addr);
    if (!shadow_mapped(addr) || addr == ID) return;
    if (addr == CTRL) ctrl_value = value;
    else if (addr == TPID) tpid_value = value;
    else if (addr >= PACKETS && addr <= HDR_ERRORS) global_count[addr - PACKETS] = value;
    else if (addr[9:8] == 2'b01) rule_word[addr[7:3]][addr[2:0]] = value;
    else hit_count[addr[7:0]] = value;
  endfunction

  // REFERENCE PARSER
  function automatic bit [15:0] be16(const ref bytes_t p, input int at);
    return {p[at], p[at + 1]};
  endfunction

  function automatic bit [31:0] be32(const ref bytes_t p, input int at);
    return {p[at], p[at + 1], p[at + 2], p[at + 3]};
  endfunction

  function automatic bit [31:0] crc32c(const ref bytes_t data);
    bit [31:0] crc = 32'hffffffff;
    foreach (data[i]) begin
      crc ^= {data[i], 24'd0};
      repeat (8) crc = crc[31] ? (crc << 1) ^ 32'h1edc6f41 : crc << 1;
    end
    return crc;
  endfunction

  function automatic bit is_tag(bit [15:0] value);
    return value == 16'h8100 || value == tpid_value[15:0];
  endfunction

  function automatic desc_t model_parse(const ref bytes_t p);
    desc_t d;
    int n = p.size();
    int l3, l4, ihl;
    bit [15:0] etype;
    bit l3_ok = 0, later = 0, trunc = 0, hdr_err = 0, csum_err = 0, frag = 0;
    bit [1:0] l3_type = 0, l4_type = 0;
    bit [31:0] src_fold = 0, dst_fold = 0;
    bytes_t tuple;

    d = '0;
    d.length = 16'(n);

    // ETHERNET
    if (n < 14) begin
      trunc = 1;
    end else begin
      l3 = 14;
      etype = be16(p, 12);
      if (is_tag(etype)) begin
        if (n < 18) trunc = 1;
        else begin
          d.vlan = be16(p, 14) & 16'h0fff;
          d.tags = 1;
          l3 = 18;
          etype = be16(p, 16);
          if (is_tag(etype)) begin
            if (n < 22) trunc = 1;
            else begin
              d.tags = 2;
              l3 = 22;
              etype = be16(p, 20);
            end
          end
        end
      end
      if (trunc) begin
        d.vlan = 0;
        d.tags = 0;
      end else begin
        d.ethertype = etype;
        d.hdr_len = 8'(l3);
      end
    end

    // IPV4 AND IPV6
    if (!trunc && etype == 16'h0800) begin
      if (n < l3 + 20) trunc = 1;
      else begin
        ihl = p[l3] & 15;
        if (p[l3] >> 4 != 4 || ihl < 5) hdr_err = 1;
        else if (n < l3 + 4 * ihl) trunc = 1;
        else begin
          int sum = 0;
          l3_ok = 1;
          l3_type = 1;
          l4 = l3 + 4 * ihl;
          d.dscp = 6'(p[l3 + 1] >> 2);
          d.ttl = p[l3 + 8];
          d.proto = p[l3 + 9];
          d.src_ip = be32(p, l3 + 12);
          d.dst_ip = be32(p, l3 + 16);
          src_fold = d.src_ip;
          dst_fold = d.dst_ip;
          later = (be16(p, l3 + 6) & 16'h1fff) != 0;
          frag = later || (p[l3 + 6] & 8'h20) != 0;
          for (int k = 0; k < 2 * ihl; k++) sum += be16(p, l3 + 2 * k);
          while (sum > 16'hffff) sum = (sum & 16'hffff) + (sum >> 16);
          csum_err = ctrl_value[1] && sum != 16'hffff;
        end
      end
    end else if (!trunc && etype == 16'h86dd) begin
      if (n < l3 + 40) trunc = 1;
      else if (p[l3] >> 4 != 6) hdr_err = 1;
      else begin
        l3_ok = 1;
        l3_type = 2;
        l4 = l3 + 40;
        d.dscp = 6'({p[l3], p[l3 + 1]} >> 6);
        d.ttl = p[l3 + 7];
        d.proto = p[l3 + 6];
        d.src_ip = be32(p, l3 + 20);
        d.dst_ip = be32(p, l3 + 36);
        for (int k = 0; k < 4; k++) begin
          src_fold ^= be32(p, l3 + 8 + 4 * k);
          dst_fold ^= be32(p, l3 + 24 + 4 * k);
        end
      end
    end
    if (l3_ok) d.hdr_len = 8'(l4);

    // TCP AND UDP
    if (l3_ok && !later && d.proto == 6) begin
      if (n < l4 + 20) trunc = 1;
      else if (p[l4 + 12] >> 4 < 5) hdr_err = 1;
      else begin
        l4_type = 1;
        d.tcp_flags = p[l4 + 13];
        d.hdr_len = 8'(l4 + 4 * (p[l4 + 12] >> 4));
      end
    end else if (l3_ok && !later && d.proto == 17) begin
      if (n < l4 + 8) trunc = 1;
      else begin
        l4_type = 2;
        d.hdr_len = 8'(l4 + 8);
      end
    end
    if (l4_type != 0) begin
      d.src_port = be16(p, l4);
      d.dst_port = be16(p, l4 + 2);
    end

    d.flags = {frag, hdr_err, csum_err, trunc, l4_type, l3_type};
    tuple = {src_fold[31:24], src_fold[23:16], src_fold[15:8], src_fold[7:0],
             dst_fold[31:24], dst_fold[23:16], dst_fold[15:8], dst_fold[7:0],
             d.proto, d.src_port[15:8], d.src_port[7:0], d.dst_port[15:8], d.dst_port[7:0]};
    d.hash = crc32c(tuple);
    return d;
  endfunction

  function automatic bit [31:0] prefix_mask(bit [5:0] length);
    if (length >= 32) return 32'hffffffff;
    if (length == 0) return 32'd0;
    return ~((32'd1 << (32 - length)) - 1);
  endfunction

  function automatic bit rule_hits(int r, const ref desc_t d);
    bit [31:0] w [8];
    bit [4:0] key_type = {d.flags[6:4] != 0, d.flags[1:0], d.flags[3:2]};
    w = rule_word[r];
    if (!w[0][0]) return 0;
    if (((key_type ^ w[0][20:16]) & w[0][28:24]) != 0) return 0;
    if (w[1][28] && d.ethertype != w[1][15:0]) return 0;
    if (w[1][29] && d.vlan != w[1][27:16]) return 0;
    if (w[2][8] && d.proto != w[2][7:0]) return 0;
    if (((d.tcp_flags ^ w[2][23:16]) & w[2][31:24]) != 0) return 0;
    if (((d.src_ip ^ w[3]) & prefix_mask(w[5][5:0])) != 0) return 0;
    if (((d.dst_ip ^ w[4]) & prefix_mask(w[5][13:8])) != 0) return 0;
    if (d.src_port < w[6][15:0] || d.src_port > w[6][31:16]) return 0;
    if (d.dst_port < w[7][15:0] || d.dst_port > w[7][31:16]) return 0;
    return 1;
  endfunction

  // Classifies a parsed packet and counts it as the block does.
  function automatic void model_classify(ref desc_t d);
    d.hit = 0;
    d.rule = 0;
    d.action = ctrl_value[15:8];
    if (ctrl_value[0] == rules_on) begin
      for (int r = 0; r < NUM_RULES; r++) begin
        if (rule_hits(r, d)) begin
          d.hit = 1;
          d.rule = RULE_W'(r);
          d.action = rule_word[r][0][15:8];
          break;
        end
      end
    end
    global_count[0]++;
    if (!d.hit && (!miss_gate || ctrl_value[0] == rules_on)) global_count[1]++;
    if (d.flags[5]) global_count[2]++;
    if (d.flags[4]) global_count[3]++;
    if (d.flags[6]) global_count[4]++;
    if (d.hit) hit_count[d.rule]++;
  endfunction

  // TEST STATE
  string test = "workload";
  int    seed = 1;
  int    errors = 0;
  int    line_epoch = 0, reg_epoch = 0;
  bit    traffic_done = 0;
  bit    match_only = 0;
  int    in_gap_pct = 0, out_stall_pct = 0, short_pct = 5, error_pct = 5, trunc_pct = 5;
  int    sent = 0, checked = 0, progress = 0;
  int    rule_wins [NUM_RULES];
  int    seen_hits = 0, seen_csum = 0, seen_trunc = 0, seen_hdr_err = 0, seen_tcp = 0, seen_udp = 0, seen_v6 = 0;
  longint line_cycles = 0;
  desc_t expected[$];

  task automatic fail(string what);
    errors++;
    if (errors <= 10) $display("[%0t] mismatch: %s", $time, what);
  endtask

  task automatic line_step();
    @(posedge clk_line);
    #0.001;
  endtask

  task automatic reg_step();
    @(posedge clk_reg);
    #0.001;
  endtask

  // Handshakes are judged by the ready and valid that each clock edge saw, because a reset can
  // drop them between the testbench's own steps.
  logic in_ready_edge, out_valid_edge, reg_ready_edge;

  always @(posedge clk_line) begin
    line_cycles++;
    in_ready_edge  <= in_ready;
    out_valid_edge <= out_valid;
  end

  always @(posedge clk_reg) reg_ready_edge <= reg_ready;

  // PACKET GENERATOR
  bit [31:0] ip_pool [8] = '{32'h0a000001, 32'h0a0000fe, 32'h0a010203, 32'hc0a80101,
                            32'hc0a80a0a, 32'hac100001, 32'h08080808, 32'h7f000001};
  bit [15:0] port_pool [8] = '{16'd80, 16'd443, 16'd53, 16'd22, 16'd8080, 16'd1024, 16'd65535, 16'd0};

  function automatic int pick(int range);
    return $urandom_range(range - 1);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void put16(ref bytes_t p, input bit [15:0] value);
    p.push_back(value[15:8]);
    p.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t p, input bit [31:0] value);
    put16(p, value[31:16]);
    put16(p, value[15:0]);
  endfunction

  function automatic void put_random(ref bytes_t p, input int count);
    repeat (count) p.push_back(8'($urandom));
  endfunction

  function automatic bit [31:0] pool_ip();
    return chance(75) ? ip_pool[pick(8)] : $urandom;
  endfunction

  function automatic bit [15:0] pool_port();
    return chance(70) ? port_pool[pick(8)] : 16'($urandom);
  endfunction

  function automatic bytes_t make_packet();
    bytes_t p;
    int tags = chance(60) ? 0 : chance(60) ? 1 : 2;
    int kind = pick(100);
    int end_of_headers;
    bit [7:0] proto;

    put_random(p, 12);
    for (int t = 0; t < tags; t++) begin
      put16(p, chance(50) ? 16'h8100 : chance(70) ? tpid_value[15:0] : 16'h9100);
      put16(p, chance(70) ? 16'(pick(4)) : 16'($urandom));
    end

    if (kind < 55) begin
      int ihl = chance(70) ? 5 : 5 + pick(11);
      int start = p.size();
      int sum = 0;
      bit [15:0] checksum;
      put16(p, 16'h0800);
      start = p.size();
      if (chance(error_pct)) ihl = pick(5);
      p.push_back({chance(error_pct) ? 4'(pick(16)) : 4'd4, 4'(ihl)});
      p.push_back(8'($urandom));
      put16(p, 16'($urandom));
      put16(p, 16'($urandom));
      put16(p, chance(85) ? 16'h4000 : chance(50) ? 16'h2000 : 16'($urandom));
      p.push_back(8'($urandom));
      proto = chance(45) ? 8'd6 : chance(60) ? 8'd17 : chance(50) ? 8'd1 : 8'($urandom);
      p.push_back(proto);
      put16(p, 16'd0);
      put32(p, pool_ip());
      put32(p, pool_ip());
      put_random(p, ihl > 5 ? 4 * (ihl - 5) : 0);
      for (int k = 0; k < 2 * (ihl > 5 ? ihl : 5); k++) sum += {p[start + 2 * k], p[start + 2 * k + 1]};
      while (sum > 16'hffff) sum = (sum & 16'hffff) + (sum >> 16);
      checksum = ~16'(sum);
      if (chance(error_pct)) checksum ^= 16'(1 << pick(16));
      p[start + 10] = checksum[15:8];
      p[start + 11] = checksum[7:0];
    end else if (kind < 80) begin
      put16(p, 16'h86dd);
      p.push_back({chance(error_pct) ? 4'(pick(16)) : 4'd6, 4'($urandom)});
      put_random(p, 3);
      put16(p, 16'($urandom));
      proto = chance(45) ? 8'd6 : chance(60) ? 8'd17 : chance(50) ? 8'd58 : 8'd44;
      p.push_back(proto);
      p.push_back(8'($urandom));
      put_random(p, 12);
      put32(p, pool_ip());
      put_random(p, 12);
      put32(p, pool_ip());
    end else begin
      put16(p, chance(50) ? 16'h0806 : 16'($urandom));
      put_random(p, 28);
      proto = 0;
    end

    if (proto == 6) begin
      int offset = chance(error_pct) ? pick(5) : chance(80) ? 5 : 5 + pick(11);
      put16(p, pool_port());
      put16(p, pool_port());
      put_random(p, 8);
      p.push_back({4'(offset), 4'($urandom)});
      p.push_back(8'($urandom));
      put_random(p, 6);
      put_random(p, offset > 5 ? 4 * (offset - 5) : 0);
    end else if (proto == 17) begin
      put16(p, pool_port());
      put16(p, pool_port());
      put_random(p, 4);
    end
    end_of_headers = p.size();

    if (chance(short_pct)) begin
      int keep = 1 + pick(end_of_headers < 32 ? end_of_headers : 32);
      while (p.size() > keep) void'(p.pop_back());
    end else if (chance(trunc_pct)) begin
      int keep = 1 + pick(end_of_headers);
      while (p.size() > keep) void'(p.pop_back());
    end else begin
      put_random(p, chance(50) ? pick(16) : pick(300));
    end
    return p;
  endfunction

  // Ports stay below 0xFFFF, which change 09 takes out of the destination range.
  function automatic bytes_t make_good_packet();
    bytes_t p;
    bit tcp = chance(50);
    int start, sum = 0;
    bit [15:0] checksum;

    put_random(p, 12);
    put16(p, 16'h0800);
    start = p.size();
    p.push_back(8'h45);
    p.push_back(8'($urandom));
    put16(p, 16'($urandom));
    put16(p, 16'($urandom));
    put16(p, 16'h4000);
    p.push_back(8'd64);
    p.push_back(tcp ? 8'd6 : 8'd17);
    put16(p, 16'd0);
    put32(p, pool_ip());
    put32(p, pool_ip());
    for (int k = 0; k < 10; k++) sum += {p[start + 2 * k], p[start + 2 * k + 1]};
    while (sum > 16'hffff) sum = (sum & 16'hffff) + (sum >> 16);
    checksum = ~16'(sum);
    p[start + 10] = checksum[15:8];
    p[start + 11] = checksum[7:0];

    put16(p, 16'(pick(16'hffff)));
    put16(p, 16'(pick(16'hffff)));
    if (tcp) begin
      put_random(p, 8);
      p.push_back(8'h50);
      p.push_back(8'($urandom));
      put_random(p, 6);
    end else begin
      put_random(p, 4);
    end
    put_random(p, pick(64));
    return p;
  endfunction

  // STREAM DRIVER
  task automatic send_packet(bytes_t p, output bit aborted);
    int words = (p.size() + 7) / 8;
    int epoch = line_epoch;
    int w = 0;
    aborted = 0;
    while (w < words) begin
      if (in_gap_pct != 0 && chance(in_gap_pct)) begin
        in_valid = 0;
      end else begin
        in_valid = 1;
        in_last  = w == words - 1;
        in_empty = in_last ? 3'(8 * words - p.size()) : 3'd0;
        for (int b = 0; b < 8; b++) in_data[8 * b +: 8] = 8 * w + b < p.size() ? p[8 * w + b] : 8'($urandom);
      end
      line_step();
      if (line_epoch != epoch) begin
        aborted = 1;
        in_valid = 0;
        return;
      end
      if (in_valid && in_ready_edge) w++;
    end
    in_valid = 0;
  endtask

  task automatic stream(int count);
    bytes_t p;
    bit aborted;
    desc_t d;
    for (int i = 0; i < count; i++) begin
      if (!rst_line_n) wait (rst_line_n);
      p = make_packet();
      send_packet(p, aborted);
      if (!aborted) begin
        d = model_parse(p);
        model_classify(d);
        expected.push_back(d);
        sent++;
      end
    end
  endtask

  // DESCRIPTOR MONITOR
  function automatic desc_t observed();
    desc_t d;
    d.length = out_length;
    d.flags = out_flags;
    d.tags = out_tags;
    d.vlan = out_vlan;
    d.ethertype = out_ethertype;
    d.dscp = out_dscp;
    d.ttl = out_ttl;
    d.proto = out_proto;
    d.src_ip = out_src_ip;
    d.dst_ip = out_dst_ip;
    d.src_port = out_src_port;
    d.dst_port = out_dst_port;
    d.tcp_flags = out_tcp_flags;
    d.hdr_len = out_hdr_len;
    d.hash = out_hash;
    d.hit = out_hit;
    d.rule = out_rule;
    d.action = out_action;
    return d;
  endfunction

  function automatic string show(desc_t d);
    return $sformatf("len %0d flags %02h tags %0d vlan %03h type %04h dscp %02h ttl %02h proto %02h src %08h dst %08h ports %04h %04h tcp %02h hdr %0d hash %08h hit %0d rule %0d action %02h",
      d.length, d.flags, d.tags, d.vlan, d.ethertype, d.dscp, d.ttl, d.proto, d.src_ip, d.dst_ip,
      d.src_port, d.dst_port, d.tcp_flags, d.hdr_len, d.hash, d.hit, d.rule, d.action);
  endfunction

  // Hit, action, and the rule number of a hit
  function automatic bit same_match(desc_t seen, desc_t want);
    return seen.hit == want.hit && seen.action == want.action && (!want.hit || seen.rule == want.rule);
  endfunction

  initial begin : monitor
    desc_t seen, held, want;
    bit valid, ready, holding;
    int epoch;
    holding = 0;
    wait (clocks_on);
    forever begin
      out_ready = out_stall_pct == 0 || !chance(out_stall_pct);
      ready = out_ready;
      seen = observed();
      if (holding && out_valid && seen != held) fail("descriptor changed while stalled");
      epoch = line_epoch;
      line_step();
      valid = out_valid_edge;
      holding = valid && !ready && line_epoch == epoch;
      held = seen;
      if (!rst_line_n && (in_ready || out_valid)) fail("line port ready or valid in reset");
      if (valid && ready && line_epoch == epoch) begin
        if (expected.size() == 0) fail($sformatf("unexpected descriptor: %s", show(seen)));
        else begin
          want = expected.pop_front();
          if (match_only ? !same_match(seen, want) : seen != want) fail($sformatf("descriptor %0d\n  got  %s\n  want %s", checked, show(seen), show(want)));
          checked++;
          progress++;
          seen_hits += want.hit;
          if (want.hit) rule_wins[want.rule]++;
          seen_csum += want.flags[5];
          seen_trunc += want.flags[4];
          seen_hdr_err += want.flags[6];
          seen_tcp += want.flags[3:2] == 1;
          seen_udp += want.flags[3:2] == 2;
          seen_v6 += want.flags[1:0] == 2;
        end
      end
    end
  end

  // REGISTER MASTER
  typedef enum {DONE, ABORTED, TIMEOUT} status_t;

  task automatic reg_access(input bit write, input bit [9:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output status_t status,
                            output bit crossed_line_reset);
    int epoch = reg_epoch;
    int started_line = line_epoch;
    int waited = 0;
    status = DONE;
    rdata = 0;
    error = 0;
    reg_valid = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      reg_step();
      if (reg_epoch != epoch) begin
        reg_valid = 0;
        status = ABORTED;
        crossed_line_reset = line_epoch != started_line;
        return;
      end
      if (reg_resp_valid) fail("response without an access");
      if (++waited > 5000) begin
        reg_valid = 0;
        status = TIMEOUT;
        fail("register access never accepted");
        return;
      end
    end while (!reg_ready_edge);
    reg_valid = 0;
    waited = 0;
    while (!reg_resp_valid) begin
      reg_step();
      if (reg_epoch != epoch) begin
        status = ABORTED;
        crossed_line_reset = line_epoch != started_line;
        return;
      end
      if (++waited > 5000) begin
        status = TIMEOUT;
        fail("register response missing");
        return;
      end
    end
    rdata = reg_rdata;
    error = reg_resp_error;
    crossed_line_reset = line_epoch != started_line;
    progress++;
  endtask

  // Writes and reads back, or reads and compares with the shadow. A write that a reset may or may
  // not have carried out is settled by reading it back.
  task automatic reg_checked(input bit write, input bit [9:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata, old_value, new_value;
    bit error, crossed;
    status_t status;
    old_value = shadow_read(addr);
    reg_access(write, addr, wdata, rdata, error, status, crossed);
    if (status == TIMEOUT) return;
    if (status == DONE && error != !shadow_mapped(addr))
      fail($sformatf("access to %03h: error %0d", addr, error));
    if (write && (status == ABORTED || crossed)) begin
      if (!rst_reg_n) wait (rst_reg_n);
      reg_access(0, addr, 0, rdata, error, status, crossed);
      if (status != DONE || crossed) return;
      new_value = wdata & write_mask(addr);
      if (rdata == new_value) shadow_write(addr, wdata);
      else if (rdata != shadow_read(addr))
        fail($sformatf("write to %03h across a reset: read %08h, neither %08h nor %08h", addr, rdata, new_value, shadow_read(addr)));
    end else if (write && status == DONE) begin
      shadow_write(addr, wdata);
    end else if (!write && status == DONE && !crossed && rdata != old_value) begin
      fail($sformatf("read of %03h: %08h, want %08h", addr, rdata, old_value));
    end
  endtask

  task automatic reg_read_any(input bit [9:0] addr);
    bit [31:0] rdata;
    bit error, crossed;
    status_t status;
    reg_access(0, addr, 0, rdata, error, status, crossed);
  endtask

  // RULE SETS
  function automatic bit [5:0] random_prefix();
    return chance(60) ? 6'd0 : chance(40) ? 6'd8 : chance(85) ? 6'(8 * (2 + pick(3))) : 6'($urandom);
  endfunction

  // Most fields are left free, so that a fair share of packets hits some rule.
  function automatic bit [31:0] random_rule_word(int word);
    bit [15:0] lo, hi, centre;
    case (word)
      0: return {3'd0, chance(85) ? 5'd0 : 5'($urandom), 3'd0, 5'($urandom), 8'($urandom), 7'd0, 1'(chance(85))};
      1: return {2'd0, 1'(chance(15)), 1'(chance(25)), chance(80) ? 12'(pick(4)) : 12'($urandom),
                 chance(60) ? 16'h0800 : chance(50) ? 16'h86dd : 16'($urandom)};
      2: return {chance(85) ? 8'd0 : 8'($urandom), 8'($urandom), 7'($urandom), 1'(chance(30)),
                 chance(50) ? 8'd6 : chance(50) ? 8'd17 : 8'($urandom)};
      3, 4: return pool_ip();
      5: return {16'($urandom), 2'($urandom), random_prefix(), 2'($urandom), random_prefix()};
      default: begin
        if (chance(80)) return {16'hffff, 16'h0000} ^ (chance(5) ? 32'($urandom) : 32'd0);
        centre = pool_port();
        lo = centre - 16'(chance(50) ? 0 : pick(3));
        hi = centre + 16'(chance(50) ? 0 : pick(3));
        if (lo > centre) lo = 0;
        if (hi < centre) hi = 16'hffff;
        return {hi, lo};
      end
    endcase
  endfunction

  // The last rule is often a catch-all, so that the counters of the others see misses as well as hits.
  task automatic load_rules();
    bit catch_all = chance(50);
    for (int r = 0; r < NUM_RULES; r++) begin
      for (int w = 0; w < 8; w++) begin
        if (catch_all && r == NUM_RULES - 1) reg_checked(1, rule_addr(r, w), w == 0 ? 32'h0000_ab01 : w == 5 ? 32'd0 : w > 5 ? 32'hffff_0000 : 32'd0);
        else reg_checked(1, rule_addr(r, w), random_rule_word(w));
      end
    end
  endtask

  task automatic check_counters();
    for (int i = 0; i < 5; i++) reg_checked(0, PACKETS + 10'(i), 0);
    for (int r = 0; r < NUM_RULES; r++) reg_checked(0, count_addr(r), 0);
  endtask

  // Register traffic that leaves the classification unchanged: reads, and writes to disabled rules.
  task automatic reg_background();
    int r, w;
    while (!traffic_done) begin
      if (!rst_line_n || !rst_reg_n) begin
        wait (rst_line_n && rst_reg_n);
        reg_checked(0, TPID, 0);
      end
      case (pick(6))
        0: reg_checked(0, ID, 0);
        1: reg_checked(0, chance(50) ? CTRL : TPID, 0);
        2: reg_read_any(chance(50) ? PACKETS + 10'(pick(5)) : count_addr(pick(NUM_RULES)));
        3: reg_checked(0, chance(90) ? rule_addr(pick(NUM_RULES), pick(8)) : 10'(12'h3ff - pick(16)), 0);
        default: begin
          r = pick(NUM_RULES);
          w = 1 + pick(7);
          if (!rule_word[r][0][0]) reg_checked(1, rule_addr(r, w), random_rule_word(w));
        end
      endcase
      repeat (pick(4)) reg_step();
    end
  endtask

  // RESETS
  task automatic line_reset(int cycles);
    @(negedge clk_line);
    rst_line_n = 0;
    line_epoch++;
    expected.delete();
    shadow_reset();
    repeat (cycles) @(negedge clk_line);
    rst_line_n = 1;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge clk_reg);
    rst_reg_n = 0;
    reg_epoch++;
    reg_valid = 0;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1;
  endtask

  initial begin : reg_port_check
    wait (clocks_on);
    forever begin
      reg_step();
      if ((!rst_reg_n || !rst_line_n) && reg_ready) fail("register port ready while a domain is in reset");
    end
  end

  // Resets of one domain in mid-traffic. The register reset is held for at least eight line cycles.
  task automatic reset_storm(bit line, int count);
    repeat (count) begin
      if (line) begin
        repeat (300 + pick(900)) @(posedge clk_line);
        if (traffic_done) return;
        line_reset(8 + pick(20));
      end else begin
        repeat (100 + pick(400)) @(posedge clk_reg);
        if (traffic_done) return;
        reg_reset(8 + pick(20));
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      line_step();
      waited++;
    end
    repeat (50) line_step();
    if (expected.size() != 0) fail($sformatf("%0d descriptors never came", expected.size()));
  endtask

  task automatic traffic(int count, int line_resets = 0, int reg_resets = 0, bit background = 1);
    traffic_done = 0;
    fork
      begin
        stream(count);
        drain();
        traffic_done = 1;
      end
      if (background) reg_background();
      reset_storm(1, line_resets);
      reset_storm(0, reg_resets);
    join
  endtask

  task automatic configure(bit rules_on = 1, bit csum_on = 1);
    reg_checked(1, CTRL, {16'd0, 8'($urandom), 6'd0, csum_on, rules_on});
    reg_checked(1, TPID, chance(50) ? 32'h88a8 : 32'h9100);
    load_rules();
  endtask

  // COUNTS AND RULE ENABLE
  task automatic reg_value(input bit [9:0] addr, output bit [31:0] value);
    bit error, crossed;
    status_t status;
    reg_access(0, addr, 0, value, error, status, crossed);
    if (status != DONE || error) fail($sformatf("read of %03h failed", addr));
  endtask

  task automatic check_rise(input bit [9:0] addr, inout bit [31:0] last, input int want, input string what);
    bit [31:0] value;
    reg_value(addr, value);
    if (value - last != want) fail($sformatf("%s rose by %0d, want %0d", what, value - last, want));
    last = value;
  endtask

  task automatic send_batch(ref bytes_t packets [10]);
    bytes_t p;
    bit aborted;
    desc_t d;
    foreach (packets[i]) begin
      p = packets[i];
      send_packet(p, aborted);
      d = model_parse(p);
      model_classify(d);
      expected.push_back(d);
      sent++;
    end
    drain();
  endtask

  task automatic rules_enable_test();
    bytes_t packets [10];
    bit [31:0] on_ctrl = {30'd0, 1'b1, rules_on};
    bit [31:0] off_ctrl = {30'd0, 1'b1, !rules_on};
    bit [31:0] misses, count;

    match_only = 1;
    for (int r = 0; r < NUM_RULES; r++) for (int w = 0; w < 8; w++) reg_checked(1, rule_addr(r, w), 0);

    // MISSES
    reg_checked(1, rule_addr(0, 0), 32'h0000_0001);
    reg_checked(1, rule_addr(0, 6), 32'h0000_0001);     // source ports 1 to 0, so it never hits
    reg_checked(1, rule_addr(0, 7), 32'hffff_0000);
    foreach (packets[i]) packets[i] = make_good_packet();
    reg_checked(1, CTRL, on_ctrl);
    reg_value(MISSES, misses);
    send_batch(packets);
    check_rise(MISSES, misses, 10, "MISSES while the rules apply");
    reg_checked(1, CTRL, off_ctrl);
    send_batch(packets);
    check_rise(MISSES, misses, miss_gate ? 0 : 10, "MISSES while the rules are off");

    // HIT COUNTERS
    reg_checked(1, CTRL, on_ctrl);
    for (int r = 0; r < NUM_RULES; r++) begin
      if (r > 0) reg_checked(1, rule_addr(r - 1, 0), 0);
      reg_checked(1, rule_addr(r, 0), 32'h0000_2201);
      reg_checked(1, rule_addr(r, 6), 32'hffff_0000);
      reg_checked(1, rule_addr(r, 7), 32'hffff_0000);
      foreach (packets[i]) packets[i] = make_good_packet();
      reg_value(count_addr(r), count);
      send_batch(packets);
      check_rise(count_addr(r), count, 10, $sformatf("hit counter %0d while the rules apply", r));
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    int last;
    last = -1;
    wait (clocks_on);
    forever begin
      #(50000.0 * line_period);
      if (progress == last) begin
        $display("watchdog: no progress for 50000 line cycles");
        $display("BENCH FAIL");
        $finish;
      end
      last = progress;
    end
  end

  // MAIN
  initial begin : main
    real reg_drift;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", line_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("rules_on=%d", rules_on));
    void'($value$plusargs("miss_gate=%d", miss_gate));
    void'($urandom(seed));
    shadow_reset();
    clocks_on = 1;

    repeat (10) @(negedge clk_reg);
    repeat (4) @(negedge clk_line);
    rst_line_n = 1;
    rst_reg_n = 1;
    reg_checked(0, ID, 0);

    case (test)
      "workload": begin
        configure();
        traffic(3000, 0, 0, 0);
        check_counters();
        $display("FIGURE cycles %0d", line_cycles);
      end
      "short": begin
        short_pct = 70;
        configure();
        traffic(1500);
        check_counters();
      end
      "stalls": begin
        in_gap_pct = 30;
        out_stall_pct = 60;
        configure();
        traffic(800);
        check_counters();
        configure(1, 0);
        out_stall_pct = 90;
        traffic(300);
        check_counters();
      end
      "errors": begin
        error_pct = 30;
        trunc_pct = 30;
        configure();
        traffic(1200);
        check_counters();
        configure(0, 0);
        traffic(300);
        check_counters();
      end
      "line_reset": begin
        in_gap_pct = 10;
        repeat (3) begin
          configure();
          traffic(600, 3, 0);
          check_counters();
        end
      end
      "reg_reset": begin
        out_stall_pct = 20;
        repeat (2) begin
          configure();
          traffic(600, 0, 5);
          check_counters();
        end
      end
      "regs": begin
        for (int a = 0; a < 16; a++) reg_checked(1, 10'(a), $urandom);
        for (int a = 0; a < 16; a++) reg_checked(0, 10'(a), 0);
        for (int a = 16; a < 1024; a += 1 + pick(40)) reg_checked(pick(2), 10'(a), $urandom);
        configure();
        for (int r = 0; r < NUM_RULES; r++) for (int w = 0; w < 8; w++) reg_checked(0, rule_addr(r, w), 0);
        for (int r = 0; r < NUM_RULES; r++) reg_checked(1, count_addr(r), $urandom);
        for (int i = 0; i < 5; i++) reg_checked(1, PACKETS + 10'(i), $urandom);
        reg_checked(1, CTRL, 32'h0000_5a02);
        check_counters();
        reg_checked(1, CTRL, 32'h0000_5a03);
        traffic(300);
        check_counters();
      end
      "drift": begin
        fork
          begin
            configure();
            traffic(1000);
            check_counters();
            traffic_done = 1;
          end
          begin
            reg_drift = reg_period;
            while (!traffic_done) begin
              #(200.0 * line_period);
              reg_period = reg_drift * (0.3 + 0.1 * pick(18));
            end
          end
        join
      end
      "rules_enable": rules_enable_test();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d packets sent, %0d descriptors checked: %0d hits, %0d checksum errors, %0d truncated, %0d header errors, %0d TCP, %0d UDP, %0d IPv6",
             sent, checked, seen_hits, seen_csum, seen_trunc, seen_hdr_err, seen_tcp, seen_udp, seen_v6);
    $display("wins by rule: %p", rule_wins);
    $display("%0d errors", errors);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
