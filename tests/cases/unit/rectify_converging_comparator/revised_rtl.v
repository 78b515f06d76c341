// Descriptor rows written when the word count reaches the header length.
module length_compare (count, length, hit);
  input [7:0] count;
  input [7:0] length;
  output hit;

  assign hit = count + 8'd1 >= length;
endmodule

module rectify_converging_comparator (clk, rst_n, hdr, offset, word_valid, wr_row, wr_data, rows, commit);
  input clk;
  input rst_n;
  input [511:0] hdr;
  input [5:0] offset;
  input word_valid;
  input [4:0] wr_row;
  input [1:0] wr_data;
  output [63:0] rows;
  output commit;

  reg [7:0] word_count;
  reg [1:0] row_q [0:31];
  reg commit_q;
  wire [7:0] cur_length = hdr[offset * 8 +: 8];
  wire row_hit;
  wire commit_hit;

  length_compare u_row_compare (.count(word_count), .length(cur_length), .hit(row_hit));
  length_compare u_commit_compare (.count(word_count), .length(cur_length), .hit(commit_hit));

  always @(posedge clk or negedge rst_n)
    if (!rst_n) word_count <= 8'd0;
    else if (word_valid) word_count <= word_count + 8'd1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) commit_q <= 1'b0;
    else if (word_valid) commit_q <= commit_hit;

  integer i;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) for (i = 0; i < 32; i = i + 1) row_q[i] <= 2'd0;
    else if (row_hit) row_q[wr_row] <= wr_data;

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : out
      assign rows[2 * r +: 2] = row_q[r];
    end
  endgenerate
  assign commit = commit_q;
endmodule
