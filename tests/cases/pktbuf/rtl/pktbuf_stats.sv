// Statistics counters of one clock domain, read out through a four-phase handshake.

module pktbuf_stats #(
  parameter int COUNTERS    = 8,
  parameter int COUNT_WIDTH = 32,
  parameter int STEP_WIDTH  = 8,
  parameter int INDEX_BITS  = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [COUNTERS-1:0]             inc,
  input  logic [COUNTERS*STEP_WIDTH-1:0]  step,

  input  logic                            snap_req,    // from the register domain
  input  logic [INDEX_BITS-1:0]           snap_index,  // held while snap_req is high
  output logic                            snap_ack,
  output logic [COUNT_WIDTH-1:0]          snap_data
);

  logic [COUNT_WIDTH-1:0]           count [COUNTERS];
  logic [COUNTERS-1:0]              inc_q;
  logic [COUNTERS*STEP_WIDTH-1:0]   step_q;
  logic                             req_sync;

  // COUNTERS
  // Events are registered first and counted a cycle later, to keep the counters off the
  // paths that decide them. The steps have no reset, since they count only with inc_q, and
  // so their constant bits fold away instead of merging with other flops that hold a one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) inc_q <= '0;
    else        inc_q <= inc;
  end

  always_ff @(posedge clk) step_q <= step;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)        count[i] <= '0;
      else if (inc_q[i]) count[i] <= count[i] + COUNT_WIDTH'(step_q[i*STEP_WIDTH +: STEP_WIDTH]);
    end
  end

  // SNAPSHOT
  // The handshake and the snapshot take no reset, so that every request is answered whatever
  // resets either side sees, and the snapshot never changes while the register domain may be
  // copying it. A domain in reset answers zero.
  pktbuf_sync u_req_sync (.clk(clk), .rst_n(1'b1), .d(snap_req), .q(req_sync));

  always_ff @(posedge clk) begin
    snap_ack <= req_sync;
    if (req_sync && !snap_ack)
      snap_data <= (rst_n && 32'(snap_index) < COUNTERS) ? count[snap_index] : '0;
  end

endmodule
