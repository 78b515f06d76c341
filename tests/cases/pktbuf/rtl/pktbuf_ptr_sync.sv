// Gray-coded transfer of a binary pointer into another clock domain.

module pktbuf_ptr_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_ptr,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_ptr
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) src_gray <= '0;
    else            src_gray <= src_ptr ^ (src_ptr >> 1);
  end

  pktbuf_sync #(.WIDTH(WIDTH)) u_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_gray), .q(dst_gray)
  );

  // The decoded pointer is registered, so the XOR chain stays off the paths that use it.
  logic [WIDTH-1:0] dst_binary;

  always_comb begin
    dst_binary[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_binary[i] = dst_binary[i+1] ^ dst_gray[i];
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) dst_ptr <= '0;
    else            dst_ptr <= dst_binary;
  end

endmodule
