// Row bits written at a keyed address
module rectify_kept_patterns #(parameter ROWS = 1100) (
  input clk,
  input rst_n,
  input [10:0] addr,
  input [15:0] key,
  input din,
  output [ROWS-1:0] rows
);
  reg [ROWS-1:0] rows_q;
  wire key_hit = key == 16'ha5c7;

  genvar i;
  generate
    for (i = 0; i < ROWS; i = i + 1) begin : g_row
      always @(posedge clk or negedge rst_n)
        if (!rst_n) rows_q[i] <= 1'b0;
        else if (key_hit && addr == i) rows_q[i] <= din;
    end
  endgenerate

  assign rows = rows_q;
endmodule
