// One rule of the match table: its registers and its comparison against the packet key.

module hdrparse_rule (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [2:0]   word,
  input  logic [31:0]  wdata,
  output logic [255:0] words,

  input  logic [4:0]   key_type,      // {error, l3 type, l4 type}
  input  logic [15:0]  key_ethertype,
  input  logic [11:0]  key_vlan,
  input  logic [7:0]   key_proto,
  input  logic [7:0]   key_tcp_flags,
  input  logic [31:0]  key_src_ip,
  input  logic [31:0]  key_dst_ip,
  input  logic [15:0]  key_src_port,
  input  logic [15:0]  key_dst_port,
  output logic         hit,
  output logic [7:0]   action
);

  // RULE REGISTERS
  logic        enable;
  logic [4:0]  type_value, type_mask;
  logic [15:0] ethertype;
  logic [11:0] vlan;
  logic        ethertype_care, vlan_care;
  logic [7:0]  proto;
  logic        proto_care;
  logic [7:0]  flags_value, flags_mask;
  logic [31:0] src_ip, dst_ip;
  logic [5:0]  src_len, dst_len;
  logic [15:0] src_port_lo, src_port_hi, dst_port_lo, dst_port_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      action         <= '0;
      type_value     <= '0;
      type_mask      <= '0;
      ethertype      <= '0;
      vlan           <= '0;
      ethertype_care <= 1'b0;
      vlan_care      <= 1'b0;
      proto          <= '0;
      proto_care     <= 1'b0;
      flags_value    <= '0;
      flags_mask     <= '0;
      src_ip         <= '0;
      dst_ip         <= '0;
      src_len        <= '0;
      dst_len        <= '0;
      src_port_lo    <= '0;
      src_port_hi    <= '0;
      dst_port_lo    <= '0;
      dst_port_hi    <= '0;
    end else if (write) begin
      case (word)
        3'd0: {type_mask, type_value, action, enable} <= {wdata[28:24], wdata[20:16], wdata[15:8], wdata[0]};
        3'd1: {vlan_care, ethertype_care, vlan, ethertype} <= wdata[29:0];
        3'd2: {flags_mask, flags_value, proto_care, proto} <= {wdata[31:16], wdata[8:0]};
        3'd3: src_ip <= wdata;
        3'd4: dst_ip <= wdata;
        3'd5: {dst_len, src_len} <= {wdata[13:8], wdata[5:0]};
        3'd6: {src_port_hi, src_port_lo} <= wdata;
        3'd7: {dst_port_hi, dst_port_lo} <= wdata;
      endcase
    end
  end

  assign words = {
    dst_port_hi, dst_port_lo,
    src_port_hi, src_port_lo,
    18'd0, dst_len, 2'd0, src_len,
    dst_ip,
    src_ip,
    flags_mask, flags_value, 7'd0, proto_care, proto,
    2'd0, vlan_care, ethertype_care, vlan, ethertype,
    3'd0, type_mask, 3'd0, type_value, action, 7'd0, enable
  };

  // COMPARISON
  logic [31:0] src_mask, dst_mask;
  logic        type_ok, ethertype_ok, vlan_ok, proto_ok, flags_ok;
  logic        src_ok, dst_ok, src_port_ok, dst_port_ok;

  // A prefix length above 32 counts as 32.
  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign src_mask[b] = src_len > 6'(31 - b);
    assign dst_mask[b] = dst_len > 6'(31 - b);
  end

  assign type_ok      = ((key_type ^ type_value) & type_mask) == '0;
  assign ethertype_ok = !ethertype_care || key_ethertype == ethertype;
  assign vlan_ok      = !vlan_care || key_vlan == vlan;
  assign proto_ok     = !proto_care || key_proto == proto;
  assign flags_ok     = ((key_tcp_flags ^ flags_value) & flags_mask) == '0;
  assign src_ok       = ((key_src_ip ^ src_ip) & src_mask) == '0;
  assign dst_ok       = ((key_dst_ip ^ dst_ip) & dst_mask) == '0;
  assign src_port_ok  = key_src_port >= src_port_lo && key_src_port <= src_port_hi;
  assign dst_port_ok  = key_dst_port >= dst_port_lo && key_dst_port <= dst_port_hi;

  assign hit = enable && type_ok && ethertype_ok && vlan_ok && proto_ok && flags_ok
            && src_ok && dst_ok && src_port_ok && dst_port_ok;

endmodule
