// Descriptor and drop rows written on two comparisons of the header length.
module length_compare (count, length, hit);
  input [7:0] count;
  input [7:0] length;
  output hit;

  assign hit = count + 8'd1 >= length;
endmodule

module limit_compare (length, limit, hit);
  input [7:0] length;
  input [7:0] limit;
  output hit;

  assign hit = length > limit;
endmodule

module rectify_covering_set (clk, rst_n, hdr, offset, limit, word_valid, wr_row, wr_data, rows, drops);
  input clk;
  input rst_n;
  input [511:0] hdr;
  input [5:0] offset;
  input [7:0] limit;
  input word_valid;
  input [3:0] wr_row;
  input [1:0] wr_data;
  output [31:0] rows;
  output [15:0] drops;

  reg [7:0] word_count;
  reg [1:0] row_q [0:15];
  reg [1:0] drop_q [0:7];
  wire [7:0] cur_length = hdr[offset * 8 +: 8];
  wire row_hit;
  wire drop_hit;

  length_compare u_row_compare (.count(word_count), .length(cur_length), .hit(row_hit));
  limit_compare u_drop_compare (.length(cur_length), .limit(limit), .hit(drop_hit));

  always @(posedge clk or negedge rst_n)
    if (!rst_n) word_count <= 8'd0;
    else if (word_valid) word_count <= word_count + 8'd1;

  integer i;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) for (i = 0; i < 16; i = i + 1) row_q[i] <= 2'd0;
    else if (row_hit) row_q[wr_row] <= wr_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) for (i = 0; i < 8; i = i + 1) drop_q[i] <= 2'd0;
    else if (drop_hit) drop_q[wr_row[2:0]] <= wr_data;

  genvar r;
  generate
    for (r = 0; r < 16; r = r + 1) begin : row_out
      assign rows[2 * r +: 2] = row_q[r];
    end
    for (r = 0; r < 8; r = r + 1) begin : drop_out
      assign drops[2 * r +: 2] = drop_q[r];
    end
  endgenerate
endmodule
