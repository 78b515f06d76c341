// CRC-32C of the flow tuple, computed as one parallel XOR per hash bit.

module hdrparse_hash (
  input  logic [31:0] src_fold,
  input  logic [31:0] dst_fold,
  input  logic [7:0]  proto,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  output logic [31:0] hash
);

  localparam int          TUPLE_W = 104;
  localparam logic [31:0] POLY    = 32'h1edc6f41;

  typedef logic [TUPLE_W-1:0] tuple_t;

  // Bits enter most significant first, from an all-ones start and without a final inversion.
  function automatic logic [31:0] serial_crc(logic [31:0] start, tuple_t data);
    logic [31:0] crc = start;
    for (int i = TUPLE_W - 1; i >= 0; i--) crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? POLY : 32'd0);
    return crc;
  endfunction

  function automatic tuple_t taps(logic [4:0] bit_index);
    tuple_t      mask;
    logic [31:0] column;
    for (int i = 0; i < TUPLE_W; i++) begin
      column  = serial_crc(32'd0, tuple_t'(1) << i);
      mask[i] = column[bit_index];
    end
    return mask;
  endfunction

  localparam logic [31:0] START_TERM = serial_crc(32'hffffffff, '0);

  tuple_t tuple;

  assign tuple = {src_fold, dst_fold, proto, src_port, dst_port};

  for (genvar k = 0; k < 32; k++) begin : g_bit
    localparam tuple_t TAPS = taps(k);
    assign hash[k] = START_TERM[k] ^ (^(tuple & TAPS));
  end

endmodule
