// Configuration copy of one clock domain, loaded through a four-phase handshake.

module pktbuf_cfg_rx #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,      // taken on the clock
  input  logic             load_req,   // from the register domain
  input  logic [WIDTH-1:0] load_data,  // held while load_req is high
  output logic             load_ack,
  output logic [WIDTH-1:0] cfg
);

  logic req_sync;

  // The handshake takes no reset. A domain in reset still acknowledges, without loading, so that
  // no reset on either side can leave a request half answered. The copy is reset synchronously,
  // since in the ingress it decides writes that the ingress reset does not clear.
  pktbuf_sync u_req_sync (.clk(clk), .rst_n(1'b1), .d(load_req), .q(req_sync));

  always_ff @(posedge clk) begin
    load_ack <= req_sync;
    if (!rst_n)                     cfg <= RESET_VALUE;
    else if (req_sync && !load_ack) cfg <= load_data;
  end

endmodule
