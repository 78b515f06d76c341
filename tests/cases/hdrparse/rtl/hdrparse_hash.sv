// CRC-32C of the flow tuple, one byte string per packet.

module hdrparse_hash (
  input  logic [31:0] src_fold,
  input  logic [31:0] dst_fold,
  input  logic [7:0]  proto,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  output logic [31:0] hash
);

  localparam logic [31:0] POLY = 32'h1edc6f41;

  logic [103:0] tuple;

  assign tuple = {src_fold, dst_fold, proto, src_port, dst_port};

  // Bits enter most significant first, from an all-ones start and without a final inversion.
  always_comb begin
    hash = 32'hffffffff;
    for (int i = 103; i >= 0; i--) begin
      hash = {hash[30:0], 1'b0} ^ ((hash[31] ^ tuple[i]) ? POLY : 32'd0);
    end
  end

endmodule
