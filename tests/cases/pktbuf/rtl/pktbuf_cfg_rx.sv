// Configuration copy of one clock domain, loaded through a four-phase handshake.

module pktbuf_cfg_rx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,      // taken on the clock
  input  logic             load_req,   // from the register domain
  input  logic [WIDTH-1:0] load_data,  // held while load_req is high
  output logic             load_ack,
  output logic [WIDTH-1:0] cfg,
  output logic             loaded      // a word has arrived since the reset
);

  logic req_sync;

  // The handshake takes no reset. A domain in reset still acknowledges, without loading, so that
  // no reset on either side can leave a request half answered. The copy is cleared on the clock,
  // since in the ingress it decides writes that the ingress reset does not clear, and it stays
  // clear until the register domain sends the configuration again.
  pktbuf_sync u_req_sync (.clk(clk), .rst_n(1'b1), .d(load_req), .q(req_sync));

  always_ff @(posedge clk) begin
    load_ack <= req_sync;
    if (!rst_n) begin
      cfg    <= '0;
      loaded <= 1'b0;
    end else if (req_sync && !load_ack) begin
      cfg    <= load_data;
      loaded <= 1'b1;
    end
  end

endmodule
