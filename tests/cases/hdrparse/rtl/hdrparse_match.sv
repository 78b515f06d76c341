// Match table with per-rule hit counters; the lowest-numbered rule that hits wins.

module hdrparse_match #(
  parameter int NUM_RULES = 16,
  parameter int COUNT_W   = 32,
  parameter int ADDR_W    = 10,
  parameter int RULE_W    = NUM_RULES > 1 ? $clog2(NUM_RULES) : 1
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              csr_valid,
  input  logic              csr_write,
  input  logic [ADDR_W-1:0] csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_mapped,
  output logic [31:0]       csr_rdata,

  input  logic              rules_enable,
  input  logic              key_valid,
  input  logic [4:0]        key_type,
  input  logic [15:0]       key_ethertype,
  input  logic [11:0]       key_vlan,
  input  logic [7:0]        key_proto,
  input  logic [7:0]        key_tcp_flags,
  input  logic [31:0]       key_src_ip,
  input  logic [31:0]       key_dst_ip,
  input  logic [15:0]       key_src_port,
  input  logic [15:0]       key_dst_port,

  output logic              match_valid,
  output logic              match_hit,
  output logic [RULE_W-1:0] match_rule,
  output logic [7:0]        match_action
);

  // REGISTER DECODE
  logic              rule_region, count_region;
  logic [7:0]        index;
  logic [2:0]        word;

  assign rule_region  = csr_addr[9:8] == 2'b01 && csr_addr[7:3] < 5'(NUM_RULES);
  assign count_region = csr_addr[9:8] == 2'b10 && csr_addr[7:0] < 8'(NUM_RULES);
  assign index        = rule_region ? {3'd0, csr_addr[7:3]} : csr_addr[7:0];
  assign word         = csr_addr[2:0];
  assign csr_mapped   = rule_region || count_region;

  // RULES
  logic [255:0] rule_words [NUM_RULES];
  logic [7:0]   rule_action [NUM_RULES];
  logic [NUM_RULES-1:0] rule_hit;

  for (genvar r = 0; r < NUM_RULES; r++) begin : g_rule
    hdrparse_rule u_rule (
      .clk           (clk),
      .rst_n         (rst_n),
      .write         (csr_valid && csr_write && rule_region && index == 8'(r)),
      .word          (word),
      .wdata         (csr_wdata),
      .words         (rule_words[r]),
      .key_type      (key_type),
      .key_ethertype (key_ethertype),
      .key_vlan      (key_vlan),
      .key_proto     (key_proto),
      .key_tcp_flags (key_tcp_flags),
      .key_src_ip    (key_src_ip),
      .key_dst_ip    (key_dst_ip),
      .key_src_port  (key_src_port),
      .key_dst_port  (key_dst_port),
      .hit           (rule_hit[r]),
      .action        (rule_action[r])
    );
  end

  // STAGE 4: HITS
  logic [NUM_RULES-1:0] hits;
  logic [NUM_RULES-1:0] winner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      hits        <= '0;
    end else begin
      match_valid <= key_valid;
      if (key_valid) hits <= rules_enable ? rule_hit : '0;
    end
  end

  // STAGE 5: PRIORITY
  always_comb begin
    winner       = '0;
    match_rule   = '0;
    match_action = '0;
    for (int r = NUM_RULES - 1; r >= 0; r--) begin
      if (hits[r]) begin
        winner       = '0;
        winner[r]    = 1'b1;
        match_rule   = RULE_W'(r);
        match_action = rule_action[r];
      end
    end
  end

  assign match_hit = hits != '0;

  // HIT COUNTERS
  logic [COUNT_W-1:0] count [NUM_RULES];

  for (genvar r = 0; r < NUM_RULES; r++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) count[r] <= '0;
      else if (csr_valid && csr_write && count_region && index == 8'(r)) count[r] <= COUNT_W'(csr_wdata);
      else if (match_valid && winner[r]) count[r] <= count[r] + 1'b1;
    end
  end

  // READ BACK
  always_comb begin
    csr_rdata = '0;
    if (rule_region) csr_rdata = rule_words[index[RULE_W-1:0]][32*word +: 32];
    else if (count_region) csr_rdata = 32'(count[index[RULE_W-1:0]]);
  end

endmodule
