// Asynchronous descriptor FIFO with Gray-coded pointers and flip-flop storage.

module pktbuf_desc_fifo #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,        // taken on the clock
  input  logic             wr_rst_async_n,  // the same reset as it falls, for the Gray register
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]   mem [DEPTH];
  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] wr_ptr_at_rd;  // write pointer seen by the reader
  logic [ADDR_BITS:0] rd_ptr_at_wr;  // read pointer seen by the writer

  // WRITE SIDE
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)  wr_ptr <= '0;
    else if (wr_en) wr_ptr <= wr_ptr + 1'b1;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
  end

  assign wr_full = (wr_ptr[ADDR_BITS] != rd_ptr_at_wr[ADDR_BITS]) &&
                   (wr_ptr[ADDR_BITS-1:0] == rd_ptr_at_wr[ADDR_BITS-1:0]);

  // READ SIDE
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)  rd_ptr <= '0;
    else if (rd_en) rd_ptr <= rd_ptr + 1'b1;
  end

  assign rd_valid = rd_ptr != wr_ptr_at_rd;
  assign rd_data  = mem[rd_ptr[ADDR_BITS-1:0]];

  // POINTER CROSSINGS
  // Both Gray registers clear as the reset falls. The write side takes the read pointer through a
  // synchroniser that takes the reset on the clock with the rest of the write side, so nothing there
  // sees it between edges. The jump to zero that this synchroniser may sample is cleared by the
  // same reset before anything behind it can capture it.
  pktbuf_ptr_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_to_rd (
    .src_clk(wr_clk), .src_rst_n(wr_rst_async_n), .src_ptr(wr_ptr),
    .dst_clk(rd_clk), .dst_rst_n(rd_rst_n), .dst_ptr(wr_ptr_at_rd)
  );

  pktbuf_ptr_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_to_wr (
    .src_clk(rd_clk), .src_rst_n(rd_rst_n), .src_ptr(rd_ptr),
    .dst_clk(wr_clk), .dst_rst_n(wr_rst_n), .dst_ptr(rd_ptr_at_wr)
  );

endmodule
