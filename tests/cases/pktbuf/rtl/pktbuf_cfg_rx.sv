// Configuration copy of one clock domain, loaded through a four-phase handshake.

module pktbuf_cfg_rx #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_req,   // from the register domain
  input  logic [WIDTH-1:0] load_data,  // held while load_req is high
  output logic             load_ack,
  output logic [WIDTH-1:0] cfg
);

  logic req_sync;

  pktbuf_sync u_req_sync (.clk(clk), .rst_n(rst_n), .d(load_req), .q(req_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ack <= 1'b0;
      cfg      <= RESET_VALUE;
    end else if (req_sync && !load_ack) begin
      load_ack <= 1'b1;
      cfg      <= load_data;
    end else if (!req_sync) begin
      load_ack <= 1'b0;
    end
  end

endmodule
