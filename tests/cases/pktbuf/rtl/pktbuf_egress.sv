// Egress: deficit round-robin scheduler with strict-priority queues, buffer reader and output FIFO.

module pktbuf_egress #(
  parameter int QUEUES      = 8,
  parameter int BANKS       = 4,
  parameter int DATA_WIDTH  = 32,
  parameter int COUNT_WIDTH = 32,
  localparam int QUEUE_BITS = QUEUES > 1 ? $clog2(QUEUES) : 1,
  localparam int PER_BANK   = QUEUES / BANKS,
  localparam int RING_BITS  = 8 - $clog2(PER_BANK),
  localparam int PTR_BITS   = RING_BITS + 1,
  localparam int COUNTERS   = 2 * QUEUES,
  localparam int INDEX_BITS = $clog2(COUNTERS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_clocked_n,  // the same reset, taken on the clock
  output logic                         alive,

  // PACKET OUTPUT
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [DATA_WIDTH-1:0]        out_data,
  output logic                         out_last,
  output logic [2:0]                   out_queue,

  // CONFIGURATION
  input  logic                         cfg_run,
  input  logic [QUEUES-1:0]            cfg_enable,
  input  logic [QUEUES-1:0]            cfg_strict,
  input  logic [QUEUES*8-1:0]          cfg_quantum,

  // QUEUE STATE
  input  logic [QUEUES-1:0]            desc_valid,
  input  logic [QUEUES*8-1:0]          desc_length,
  output logic [QUEUES-1:0]            desc_pop,
  output logic [QUEUES*PTR_BITS-1:0]   ring_rd_ptr,

  // BUFFER READ PORT
  output logic [BANKS-1:0]             mem_rd_en,
  output logic [7:0]                   mem_rd_addr,
  input  logic [BANKS*DATA_WIDTH-1:0]  mem_rd_data,

  // STATISTICS
  input  logic                         snap_req,
  input  logic [INDEX_BITS-1:0]        snap_index,
  output logic                         snap_ack,
  output logic [COUNT_WIDTH-1:0]       snap_data
);

  localparam int RING_WORDS  = 1 << RING_BITS;
  localparam int FIFO_DEPTH  = 4;
  localparam int FIFO_BITS   = 2;

  typedef enum logic [2:0] {IDLE, ARBITRATE, LOAD, CHECK, SEND} state_t;

  // SCHEDULER STATE
  state_t                state;
  logic [QUEUE_BITS-1:0] sel_queue;
  logic                  sel_strict;
  logic [QUEUE_BITS-1:0] rr_next;
  logic [8:0]            deficit [QUEUES];
  logic [6:0]            remaining;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [PTR_BITS-1:0]   ring_ptr [QUEUES];

  // ARBITRATION
  logic [QUEUES-1:0]     eligible;
  logic                  pick_found;
  logic                  pick_strict;
  logic [QUEUE_BITS-1:0] pick_queue;

  assign eligible = desc_valid & cfg_enable & {QUEUES{cfg_run}};

  always_comb begin
    pick_found  = 1'b0;
    pick_strict = 1'b0;
    pick_queue  = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (eligible[q] && cfg_strict[q]) begin
        pick_found  = 1'b1;
        pick_strict = 1'b1;
        pick_queue  = QUEUE_BITS'(q);
      end
    end
    if (!pick_found) begin
      for (int k = QUEUES - 1; k >= 0; k--) begin
        if (eligible[(32'(rr_next) + k) % QUEUES]) begin
          pick_found = 1'b1;
          pick_queue = QUEUE_BITS'((32'(rr_next) + k) % QUEUES);
        end
      end
    end
  end

  // HEAD OF THE SELECTED QUEUE
  // Loaded in a cycle of its own, so that the check reads registers only.
  logic [7:0]          sel_length;
  logic [8:0]          sel_deficit;
  logic [7:0]          sel_quantum;
  logic [PTR_BITS-1:0] sel_ptr;
  logic [7:0]          head_length;
  logic [8:0]          head_deficit;
  logic [7:0]          head_quantum;
  logic [PTR_BITS-1:0] head_ptr;

  always_comb begin
    sel_length  = '0;
    sel_deficit = '0;
    sel_quantum = '0;
    sel_ptr     = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (sel_queue == QUEUE_BITS'(q)) begin
        sel_length  = desc_length[q*8 +: 8];
        sel_deficit = deficit[q];
        sel_quantum = cfg_quantum[q*8 +: 8];
        sel_ptr     = ring_ptr[q];
      end
    end
  end

  // BUFFER READ
  logic [FIFO_BITS:0] fifo_count;
  logic               inflight;   // SRAM read under way
  logic               returning;  // its data in the read registers
  logic               issue;
  logic               issue_last;

  assign issue      = state == SEND && 32'(fifo_count) + 32'(inflight) + 32'(returning) < FIFO_DEPTH;
  assign issue_last = issue && remaining == 7'd1;

  logic [PTR_BITS-1:0] ring_cross [QUEUES];

  assign mem_rd_addr = 8'((32'(sel_queue) % PER_BANK) * RING_WORDS + 32'(rd_ptr[RING_BITS-1:0]));

  always_comb begin
    for (int b = 0; b < BANKS; b++) mem_rd_en[b] = issue && 32'(sel_queue) / PER_BANK == b;
    for (int q = 0; q < QUEUES; q++) desc_pop[q] = issue_last && sel_queue == QUEUE_BITS'(q);
    for (int q = 0; q < QUEUES; q++) ring_rd_ptr[q*PTR_BITS +: PTR_BITS] = ring_cross[q];
  end

  // SCHEDULER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      sel_queue    <= '0;
      sel_strict   <= 1'b0;
      rr_next      <= '0;
      remaining    <= '0;
      rd_ptr       <= '0;
      head_length  <= '0;
      head_deficit <= '0;
      head_quantum <= '0;
      head_ptr     <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        deficit[q]  <= '0;
        ring_ptr[q] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          for (int q = 0; q < QUEUES; q++)
            if (!desc_valid[q]) deficit[q] <= '0;
          if (|eligible) state <= ARBITRATE;
        end

        ARBITRATE: begin
          sel_queue  <= pick_queue;
          sel_strict <= pick_strict;
          state      <= state_t'(pick_found ? LOAD : IDLE);
        end

        LOAD: begin
          head_length  <= sel_length;
          head_deficit <= sel_deficit;
          head_quantum <= sel_quantum;
          head_ptr     <= sel_ptr;
          state        <= CHECK;
        end

        CHECK: begin
          if (sel_strict || head_deficit >= 9'(head_length)) begin
            remaining <= 7'(head_length);
            rd_ptr    <= head_ptr;
            state     <= SEND;
          end else begin
            deficit[sel_queue] <= head_deficit + 9'(head_quantum);
            rr_next            <= QUEUE_BITS'((32'(sel_queue) + 1) % QUEUES);
            state              <= IDLE;
          end
        end

        SEND: begin
          if (issue) begin
            remaining <= remaining - 7'd1;
            rd_ptr    <= rd_ptr + 1'b1;
          end
          if (issue_last) begin
            ring_ptr[sel_queue] <= head_ptr + PTR_BITS'(head_length);
            if (!sel_strict) deficit[sel_queue] <= head_deficit - 9'(head_length);
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else        alive <= rst_clocked_n;
  end

  // RING POINTER CROSSING
  // The ingress sees each ring pointer through a copy that moves by one word a cycle, so that
  // its Gray code changes in one bit at a time. While its queue is read the copy follows the
  // reads, and afterwards it catches up with ring_ptr, so it never passes a word still to be read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) ring_cross[q] <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (state == SEND && sel_queue == QUEUE_BITS'(q) ? issue : ring_cross[q] != ring_ptr[q])
          ring_cross[q] <= ring_cross[q] + 1'b1;
      end
    end
  end

  // READ RETURN
  // Every SRAM output goes straight into a register of its own, and the bank is chosen a
  // cycle later, so that the slow clock-to-output of the SRAM meets only a wire.
  localparam int BANK_BITS = $clog2(BANKS > 1 ? BANKS : 2);

  logic [BANK_BITS-1:0]        rd_bank;
  logic                        rd_last;
  logic [2:0]                  rd_queue;
  logic [BANK_BITS-1:0]        ret_bank;
  logic                        ret_last;
  logic [2:0]                  ret_queue;
  logic [BANKS*DATA_WIDTH-1:0] ret_data;
  logic [DATA_WIDTH-1:0]       rd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight  <= 1'b0;
      returning <= 1'b0;
      rd_bank   <= '0;
      rd_last   <= 1'b0;
      rd_queue  <= '0;
      ret_bank  <= '0;
      ret_last  <= 1'b0;
      ret_queue <= '0;
    end else begin
      inflight  <= issue;
      returning <= inflight;
      if (issue) begin
        rd_bank  <= BANK_BITS'(32'(sel_queue) / PER_BANK);
        rd_last  <= remaining == 7'd1;
        rd_queue <= 3'(sel_queue);
      end
      if (inflight) begin
        ret_bank  <= rd_bank;
        ret_last  <= rd_last;
        ret_queue <= rd_queue;
      end
    end
  end

  always_ff @(posedge clk) ret_data <= mem_rd_data;

  assign rd_word = ret_data[32'(ret_bank) * DATA_WIDTH +: DATA_WIDTH];

  // OUTPUT FIFO
  logic [DATA_WIDTH-1:0] fifo_data  [FIFO_DEPTH];
  logic                  fifo_last  [FIFO_DEPTH];
  logic [2:0]            fifo_queue [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]  fifo_wr;
  logic [FIFO_BITS-1:0]  fifo_rd;
  logic                  take;

  assign out_valid = fifo_count != '0 && rst_n;
  assign out_data  = fifo_data[fifo_rd];
  assign out_last  = fifo_last[fifo_rd];
  assign out_queue = fifo_queue[fifo_rd];
  assign take      = fifo_count != '0 && out_ready;

  // The FIFO pointers take the reset on the clock, and only out_valid falls at once, so the word
  // on the port stays whole while out_valid falls and the counters never see the reset between
  // edges. What they capture once the reset is asserted is cleared before anything reads it.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      fifo_count <= '0;
      fifo_wr    <= '0;
      fifo_rd    <= '0;
    end else begin
      fifo_count <= fifo_count + (FIFO_BITS+1)'(returning) - (FIFO_BITS+1)'(take);
      if (returning) fifo_wr <= fifo_wr + 1'b1;
      if (take)     fifo_rd <= fifo_rd + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      fifo_data[fifo_wr]  <= rd_word;
      fifo_last[fifo_wr]  <= ret_last;
      fifo_queue[fifo_wr] <= ret_queue;
    end
  end

  // STATISTICS
  logic [COUNTERS-1:0]   stat_inc;
  logic [COUNTERS*8-1:0] stat_step;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      stat_inc[2*q]          = take && out_last && out_queue == 3'(q);
      stat_inc[2*q+1]        = take && out_queue == 3'(q);
      stat_step[16*q +: 8]   = 8'd1;
      stat_step[16*q+8 +: 8] = 8'd1;
    end
  end

  pktbuf_stats #(
    .COUNTERS(COUNTERS), .COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(8), .INDEX_BITS(INDEX_BITS)
  ) u_stats (
    .clk(clk), .rst_n(rst_clocked_n), .inc(stat_inc), .step(stat_step),
    .snap_req(snap_req), .snap_index(snap_index), .snap_ack(snap_ack), .snap_data(snap_data)
  );

endmodule
