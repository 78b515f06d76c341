// Credit rows written when the fill level reaches the threshold.
module level_compare (level, limit, hit);
  input [5:0] level;
  input [5:0] limit;
  output hit;

  assign hit = level + 6'd1 == limit;
endmodule

module rectify_shared_function (clk, rst_n, push, limit, wr_row, wr_data, rows, full);
  input clk;
  input rst_n;
  input push;
  input [5:0] limit;
  input [2:0] wr_row;
  input [1:0] wr_data;
  output [15:0] rows;
  output full;

  reg [5:0] level;
  reg [1:0] row_q [0:7];
  reg full_q;
  wire row_hit;
  wire full_hit;

  level_compare u_row_compare (.level(level), .limit(limit), .hit(row_hit));
  level_compare u_full_compare (.level(level), .limit(limit), .hit(full_hit));

  always @(posedge clk or negedge rst_n)
    if (!rst_n) level <= 6'd0;
    else if (push) level <= level + 6'd1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) full_q <= 1'b0;
    else if (push) full_q <= full_hit;

  integer i;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) for (i = 0; i < 8; i = i + 1) row_q[i] <= 2'd0;
    else if (row_hit) row_q[wr_row] <= wr_data;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : out
      assign rows[2 * r +: 2] = row_q[r];
    end
  endgenerate
  assign full = full_q;
endmodule
