// Descriptor queue between the parse pipeline and the out port.

module hdrparse_descq #(
  parameter int WIDTH = 240,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pop
);

  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr, read_ptr;
  logic [PTR_W:0]   used;

  assign out_valid = used != '0;
  assign out_data  = entry[read_ptr];
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (push) entry[write_ptr] <= push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)  read_ptr  <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      if (push && !pop) used <= used + 1'b1;
      else if (!push && pop) used <= used - 1'b1;
    end
  end

endmodule
