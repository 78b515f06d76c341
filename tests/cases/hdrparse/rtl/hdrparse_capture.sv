// Accepts the line word stream and keeps the first words and the length of each packet.

module hdrparse_capture #(
  parameter int DATA_BYTES = 8,
  parameter int HDR_WORDS  = 13,
  parameter int DESC_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [DATA_BYTES*8-1:0]       in_data,
  input  logic                          in_last,
  input  logic [$clog2(DATA_BYTES)-1:0] in_empty,

  input  logic [15:0]                   tpid,
  input  logic                          desc_pop,
  output logic                          hdr_valid,
  output logic [HDR_WORDS*DATA_BYTES*8-1:0] hdr_data,
  output logic [15:0]                   hdr_length,
  output logic [20:0]                   hdr_csum      // IPv4 header words summed, valid with hdr_valid
);

  localparam int INDEX_W  = $clog2(HDR_WORDS + 1);
  localparam int CREDIT_W = $clog2(DESC_DEPTH + 1);

  logic                alive;
  logic                accept;
  logic                packet_end;
  logic [INDEX_W-1:0]  word_index;
  logic [15:0]         byte_count;
  logic [16:0]         byte_sum;
  logic [CREDIT_W-1:0] outstanding;   // packets ended and not yet popped as descriptors

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else        alive <= 1'b1;
  end

  assign in_ready   = alive && (outstanding != CREDIT_W'(DESC_DEPTH));
  assign accept     = in_valid && in_ready;
  assign packet_end = accept && in_last;

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) outstanding <= '0;
    else if (packet_end && !desc_pop) outstanding <= outstanding + 1'b1;
    else if (!packet_end && desc_pop) outstanding <= outstanding - 1'b1;
  end

  // HEADER WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) word_index <= '0;
    else if (packet_end) word_index <= '0;
    else if (accept && word_index != INDEX_W'(HDR_WORDS)) word_index <= word_index + 1'b1;
  end

  for (genvar w = 0; w < HDR_WORDS; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (accept && word_index == INDEX_W'(w)) hdr_data[w*DATA_BYTES*8 +: DATA_BYTES*8] <= in_data;
    end
  end

  // LENGTH
  assign byte_sum = {1'b0, byte_count} + 17'(in_last ? DATA_BYTES - int'(in_empty) : DATA_BYTES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      hdr_valid  <= 1'b0;
      hdr_length <= '0;
    end else begin
      hdr_valid <= packet_end;
      if (packet_end) begin
        byte_count <= '0;
        hdr_length <= byte_sum[16] ? 16'hffff : byte_sum[15:0];
      end else if (accept) begin
        byte_count <= byte_sum[16] ? 16'hffff : byte_sum[15:0];
      end
    end
  end

  // IPV4 HEADER SUM
  // Each word is summed in the cycle after it arrives, when the tags and the header length it
  // needs are known from the same word or earlier ones.
  logic               last_valid, last_end;
  logic [INDEX_W-1:0] last_index;
  logic [63:0]        last_word;
  logic [7:0]         lb [8];
  logic [15:0]        lane [4];
  logic [6:0]         lane_pos [4];
  logic               tag1_now, tag2_now, v4_now;
  logic [3:0]         ihl_now;
  logic [4:0]         l3_now;
  logic               tag1, v4;
  logic [4:0]         l3;
  logic [3:0]         ihl;
  logic [20:0]        csum_acc, csum_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_end   <= 1'b0;
      last_index <= '0;
    end else begin
      last_valid <= accept;
      last_end   <= packet_end;
      last_index <= word_index;
    end
  end

  always_ff @(posedge clk) last_word <= in_data;

  for (genvar b = 0; b < 8; b++) begin : g_last_byte
    assign lb[b] = last_word[8*b +: 8];
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane[j]     = {lb[2*j], lb[2*j + 1]};
    assign lane_pos[j] = 7'({last_index, 3'd0}) + 7'(2 * j);
  end

  always_comb begin
    tag1_now = 1'b0;
    tag2_now = 1'b0;
    v4_now   = v4;
    ihl_now  = ihl;
    l3_now   = l3;
    if (last_index == INDEX_W'(1)) begin
      tag1_now = lane[2] == 16'h8100 || lane[2] == tpid;
      v4_now   = !tag1_now && lane[2] == 16'h0800;
      ihl_now  = lb[6][3:0];
      l3_now   = 5'd14;
    end else if (last_index == INDEX_W'(2) && tag1) begin
      tag2_now = lane[0] == 16'h8100 || lane[0] == tpid;
      v4_now   = tag2_now ? lane[2] == 16'h0800 : lane[0] == 16'h0800;
      ihl_now  = tag2_now ? lb[6][3:0] : lb[2][3:0];
      l3_now   = tag2_now ? 5'd22 : 5'd18;
    end
  end

  logic [15:0] lane_in [4];
  logic [17:0] lane_sum;

  for (genvar j = 0; j < 4; j++) begin : g_lane_in
    assign lane_in[j] = (v4_now && lane_pos[j] >= 7'(l3_now) && lane_pos[j] < 7'(l3_now) + {1'b0, ihl_now, 2'b00})
                      ? lane[j] : 16'd0;
  end

  assign lane_sum  = (18'(lane_in[0]) + 18'(lane_in[1])) + (18'(lane_in[2]) + 18'(lane_in[3]));
  assign csum_next = csum_acc + 21'(lane_sum);

  assign hdr_csum = csum_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csum_acc <= '0;
      tag1     <= 1'b0;
      v4       <= 1'b0;
      l3       <= 5'd14;
      ihl      <= '0;
    end else if (last_valid) begin
      csum_acc <= last_end ? '0 : csum_next;
      if (last_index == INDEX_W'(1)) tag1 <= tag1_now;
      if (last_index == INDEX_W'(1) || (last_index == INDEX_W'(2) && tag1)) begin
        v4  <= v4_now;
        ihl <= ihl_now;
        l3  <= l3_now;
      end
    end
  end

endmodule
