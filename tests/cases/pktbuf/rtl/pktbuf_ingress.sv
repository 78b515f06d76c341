// Ingress: parses the header word, admits or drops each packet, and writes it into its queue's ring.

module pktbuf_ingress #(
  parameter int QUEUES      = 8,
  parameter int BANKS       = 4,
  parameter int DATA_WIDTH  = 32,
  parameter int COUNT_WIDTH = 32,
  parameter int MAX_WORDS   = 64,
  localparam int PER_BANK   = QUEUES / BANKS,
  localparam int RING_BITS  = 8 - $clog2(PER_BANK),
  localparam int PTR_BITS   = RING_BITS + 1,
  localparam int COUNTERS   = 5 * QUEUES + 1,
  localparam int INDEX_BITS = $clog2(COUNTERS)
) (
  input  logic                         clk,
  input  logic                         rst_n,          // ingress reset, taken on the clock
  input  logic                         rst_async_n,    // the same reset as it falls
  input  logic                         flush_n,        // egress reset, taken on the clock
  input  logic                         flush_async_n,  // the same reset as it falls
  output logic                         alive,

  // PACKET INPUT
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [DATA_WIDTH-1:0]        in_data,
  input  logic                         in_last,

  // CONFIGURATION
  input  logic                         cfg_loaded,
  input  logic                         cfg_accept,
  input  logic [QUEUES-1:0]            cfg_enable,
  input  logic [QUEUES*8-1:0]          cfg_threshold,

  // QUEUE STATE
  input  logic [QUEUES*PTR_BITS-1:0]   ring_rd_ptr,
  input  logic [QUEUES-1:0]            desc_full,
  output logic [QUEUES-1:0]            desc_push,
  output logic [7:0]                   desc_length,

  // BUFFER WRITE PORT
  output logic [BANKS-1:0]             mem_wr_en,
  output logic [7:0]                   mem_wr_addr,
  output logic [DATA_WIDTH-1:0]        mem_wr_data,

  // STATISTICS
  input  logic                         snap_req,
  input  logic [INDEX_BITS-1:0]        snap_index,
  output logic                         snap_ack,
  output logic [COUNT_WIDTH-1:0]       snap_data
);

  localparam int RING_WORDS = 1 << RING_BITS;

  // INPUT REGISTERS
  // One idle cycle follows every last word, so the next header meets room figures that already
  // count the packet before it.
  logic                  ready_q;
  logic                  ready_held;
  logic                  gap;
  logic                  open;
  logic                  take;
  logic                  port_taken;
  logic [DATA_WIDTH-1:0] port_word;
  logic                  port_last;
  logic                  word_held;
  logic                  word_valid;
  logic [DATA_WIDTH-1:0] word;
  logic                  word_last;

  assign open     = ready_held & cfg_loaded & rst_n & flush_n & !gap;
  assign take     = in_valid & open;
  assign in_ready = open & ready_q & flush_async_n;
  assign alive    = ready_q;

  // in_ready falls as soon as a reset is asserted, and rises only after the logic behind it has
  // left the reset that it takes on the clock.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) ready_q <= 1'b0;
    else              ready_q <= rst_n;
  end

  // The word registers take only terms that change on the clock, so a reset asserted between
  // edges cannot split a word. A word that the port refused as a reset was asserted can still be
  // taken here, and word_valid drops it under the clocked reset before it decides anything.
  always_ff @(posedge clk) begin
    ready_held <= rst_n;
    gap        <= take & in_last;
    port_taken <= take;
    port_word  <= in_data;
    port_last  <= in_last;
    word       <= port_word;
    word_last  <= port_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) word_held <= 1'b0;
    else        word_held <= port_taken;
  end

  assign word_valid = word_held & rst_n & flush_n;

  // HEADER FIELDS
  logic [2:0] hdr_queue;
  logic       hdr_eligible;  // discard eligible
  logic [3:0] hdr_type;
  logic [7:0] hdr_length;

  assign hdr_queue    = word[15:13];
  assign hdr_eligible = word[12];
  assign hdr_type     = word[11:8];
  assign hdr_length   = word[7:0];

  // PACKET STATE
  logic                in_packet;
  logic                keep;
  logic [1:0]          cur_reason;
  logic [2:0]          cur_queue;
  logic [7:0]          cur_length;
  logic [7:0]          word_count;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_commit [QUEUES];

  // ADMISSION
  // Room and congestion are registered for every queue, then the header's queue picks.
  logic                header;
  logic                queue_ok;
  logic                length_ok;
  logic                type_ok;
  logic [PTR_BITS-1:0] used [QUEUES];
  logic [PTR_BITS:0]   free_words [QUEUES];
  logic [QUEUES-1:0]   over_threshold;
  logic [QUEUES-1:0]   fits_queue;
  logic                enabled;
  logic                fits;
  logic                congested;
  logic                admit;
  logic [1:0]          reason;  // 1 congested, 2 overflow, 3 other

  assign header    = word_valid && !in_packet;
  assign queue_ok  = 32'(hdr_queue) < QUEUES;
  assign length_ok = hdr_length != 8'd0 && 32'(hdr_length) <= MAX_WORDS;
  assign type_ok   = hdr_type != 4'd0;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) used[q] = wr_commit[q] - ring_rd_ptr[q*PTR_BITS +: PTR_BITS];
  end

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      for (int q = 0; q < QUEUES; q++) free_words[q] <= (PTR_BITS+1)'(RING_WORDS);
      over_threshold <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        free_words[q]     <= (PTR_BITS+1)'(RING_WORDS) - (PTR_BITS+1)'(used[q]);
        over_threshold[q] <= used[q] >= PTR_BITS'(cfg_threshold[q*8 +: 8]);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      fits_queue[q] = !desc_full[q] && free_words[q] >= (PTR_BITS+1)'(hdr_length);
  end

  always_comb begin
    enabled   = 1'b0;
    fits      = 1'b0;
    congested = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (hdr_queue == 3'(q)) begin
        enabled   = cfg_enable[q];
        fits      = fits_queue[q];
        congested = hdr_eligible && over_threshold[q];
      end
    end
    admit = cfg_accept && enabled && length_ok && type_ok && fits && !congested && flush_n;
  end

  always_comb begin
    if (!cfg_accept || !enabled || !length_ok || !type_ok || !flush_n) reason = 2'd3;
    else if (congested)                                                 reason = 2'd1;
    else if (!fits)                                                     reason = 2'd2;
    else                                                                reason = 2'd3;
  end

  // BUFFER WRITE
  logic                 write;
  logic [7:0]           length_now;
  logic [2:0]           queue_now;
  logic [PTR_BITS-1:0]  ptr_now;
  logic                 complete;

  assign length_now = header ? hdr_length : cur_length;
  assign queue_now  = header ? hdr_queue : cur_queue;
  assign write      = word_valid && (header ? admit : keep && word_count < cur_length);

  always_comb begin
    ptr_now = wr_ptr;
    if (header) begin
      for (int q = 0; q < QUEUES; q++)
        if (hdr_queue == 3'(q)) ptr_now = wr_commit[q];
    end
  end

  // The SRAM write port has registers of its own, a cycle behind the word register, so that
  // hold repair at the SRAM pins stays off the header logic. A packet's last word is then
  // written a cycle after its descriptor is pushed, and the egress needs at least three of
  // its own cycles to see that descriptor. Only the flush clears the write enables, so that
  // an ingress reset cannot drop the last word of a packet that has committed.
  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      mem_wr_en <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) mem_wr_en[b] <= write && 32'(queue_now) / PER_BANK == b;
    end
  end

  always_ff @(posedge clk) begin
    mem_wr_addr <= 8'((32'(queue_now) % PER_BANK) * RING_WORDS + 32'(ptr_now[RING_BITS-1:0]));
    mem_wr_data <= word;
  end

  // A packet commits on its last word when the word count matches its header.
  assign complete = word_valid && word_last &&
                    (header ? admit && hdr_length == 8'd1
                            : keep && word_count + 8'd1 == cur_length);

  // The packet state is reset synchronously, since it decides the commit, the descriptor push and
  // the SRAM write, whose registers the ingress reset does not clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      keep       <= 1'b0;
      cur_reason <= '0;
      cur_queue  <= '0;
      cur_length <= '0;
      word_count <= '0;
      wr_ptr     <= '0;
    end else begin
      if (word_valid) begin
        in_packet <= !word_last;
        if (header) begin
          keep       <= admit;
          cur_reason <= reason;
          cur_queue  <= hdr_queue;
          cur_length <= hdr_length;
          word_count <= 8'd1;
          wr_ptr     <= ptr_now + 1'b1;
        end else if (write) begin
          word_count <= word_count + 8'd1;
          wr_ptr     <= wr_ptr + 1'b1;
        end
      end
      if (!flush_n) keep <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      for (int q = 0; q < QUEUES; q++) wr_commit[q] <= '0;
    end else if (complete) begin
      for (int q = 0; q < QUEUES; q++)
        if (queue_now == 3'(q)) wr_commit[q] <= wr_commit[q] + PTR_BITS'(length_now);
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) desc_push[q] = complete && queue_now == 3'(q);
  end

  assign desc_length = length_now;

  // STATISTICS
  logic [COUNTERS-1:0]   stat_inc;
  logic [COUNTERS*8-1:0] stat_step;
  logic                  dropped;
  logic [1:0]            drop_reason;
  logic                  bad_header;

  // A kept packet that ends at the wrong length counts as other.
  assign dropped     = word_valid && word_last && !complete;
  assign drop_reason = header ? reason : keep ? 2'd3 : cur_reason;
  assign bad_header  = header && !(queue_ok && length_ok && type_ok);

  always_comb begin
    stat_inc  = '0;
    stat_step = '0;
    for (int q = 0; q < QUEUES; q++) begin
      stat_inc[5*q]           = complete && queue_now == 3'(q);
      stat_inc[5*q+1]         = complete && queue_now == 3'(q);
      stat_inc[5*q+2]         = dropped && drop_reason == 2'd1 && queue_now == 3'(q);
      stat_inc[5*q+3]         = dropped && drop_reason == 2'd2 && queue_now == 3'(q);
      stat_inc[5*q+4]         = dropped && drop_reason == 2'd3 && queue_now == 3'(q);
      stat_step[40*q +: 8]    = 8'd1;
      stat_step[40*q+8 +: 8]  = length_now;
      stat_step[40*q+16 +: 8] = 8'd1;
      stat_step[40*q+24 +: 8] = 8'd1;
      stat_step[40*q+32 +: 8] = 8'd1;
    end
    stat_inc[5*QUEUES]          = bad_header;
    stat_step[40*QUEUES +: 8]   = 8'd1;
  end

  pktbuf_stats #(
    .COUNTERS(COUNTERS), .COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(8), .INDEX_BITS(INDEX_BITS)
  ) u_stats (
    .clk(clk), .rst_n(rst_n), .inc(stat_inc), .step(stat_step),
    .snap_req(snap_req), .snap_index(snap_index), .snap_ack(snap_ack), .snap_data(snap_data)
  );

endmodule
