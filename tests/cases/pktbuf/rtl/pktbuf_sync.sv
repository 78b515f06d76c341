// Two-stage synchronisers for single bits and for resets.

module pktbuf_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule

module pktbuf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta       <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_sync_n <= meta;
    end
  end

endmodule

// A synchronised reset taken on the clock as well, and a copy of it released one edge late for
// the logic that must not run before the clocked reset has been asserted.
module pktbuf_reset_clocked (
  input  logic clk,
  input  logic rst_sync_n,     // from the pktbuf_reset_sync of the same clock
  output logic rst_async_n,    // asserted with rst_sync_n, released an edge after it
  output logic rst_clocked_n   // asserted and released two edges after rst_sync_n
);

  logic meta;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) rst_async_n <= 1'b0;
    else             rst_async_n <= 1'b1;
  end

  // rst_sync_n falls between clock edges, so it gets two stages here too.
  always_ff @(posedge clk) begin
    meta          <= rst_sync_n;
    rst_clocked_n <= meta;
  end

endmodule
