// Packet buffer with per-queue rings in dual-port SRAM and a deficit round-robin egress scheduler.

module pktbuf #(
  parameter int QUEUES      = 8,
  parameter int BANKS       = 4,
  parameter int DATA_WIDTH  = 32,
  parameter int DESC_DEPTH  = 16,
  parameter int COUNT_WIDTH = 32,
  parameter int MAX_WORDS   = 64
) (
  // INGRESS
  input  logic                  clk_in,
  input  logic                  rst_in_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic                  in_last,

  // EGRESS
  input  logic                  clk_eg_a,
  input  logic                  clk_eg_b,
  input  logic                  eg_clk_sel,  // static, changed only in egress reset
  input  logic                  rst_eg_n,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic                  out_last,
  output logic [2:0]            out_queue,

  // REGISTER BUS
  input  logic                  clk_reg,
  input  logic                  rst_reg_n,
  input  logic                  reg_valid,
  output logic                  reg_ready,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_rvalid,
  output logic [31:0]           reg_rdata
);

  localparam int PER_BANK   = QUEUES / BANKS;
  localparam int RING_BITS  = 8 - $clog2(PER_BANK);
  localparam int RING_WORDS = 1 << RING_BITS;
  localparam int PTR_BITS   = RING_BITS + 1;
  localparam int CFG_BITS   = 2 + 18 * QUEUES;
  localparam int IN_INDEX   = $clog2(5 * QUEUES + 1);
  localparam int EG_INDEX   = $clog2(2 * QUEUES);

  localparam logic [17:0]         QCFG_DEFAULT = {8'(RING_WORDS * 3 / 4), 8'd64, 1'b0, 1'b1};

  // EGRESS CLOCK MUX
  logic clk_eg;

  sg13g2_mux2_1 u_eg_clk_mux (.A0(clk_eg_a), .A1(clk_eg_b), .S(eg_clk_sel), .X(clk_eg));

  // RESETS
  // Logic that decides registers its reset does not clear takes the reset on the clock, two edges
  // after it is caught, so that none of those registers sees it fall between edges. The clocks
  // must therefore run in reset. The ports close at once, and the Gray registers of the pointer
  // crossings clear at once.
  logic in_rst_sync_n, in_rst_async_n, in_rst_n;
  logic eg_rst_n, eg_rst_clocked_n;
  logic reg_rst_sync_n, reg_rst_async_n, reg_rst_n;
  logic flush_sync_n, flush_async_n, flush_n;  // egress reset seen by the ingress side of every queue

  pktbuf_reset_sync u_in_rst    (.clk(clk_in),  .rst_n(rst_in_n),  .rst_sync_n(in_rst_sync_n));
  pktbuf_reset_sync u_eg_rst    (.clk(clk_eg),  .rst_n(rst_eg_n),  .rst_sync_n(eg_rst_n));
  pktbuf_reset_sync u_reg_rst   (.clk(clk_reg), .rst_n(rst_reg_n), .rst_sync_n(reg_rst_sync_n));
  pktbuf_reset_sync u_flush_rst (.clk(clk_in),  .rst_n(rst_eg_n),  .rst_sync_n(flush_sync_n));

  pktbuf_reset_clocked u_in_hold (
    .clk(clk_in), .rst_sync_n(in_rst_sync_n), .rst_async_n(in_rst_async_n), .rst_clocked_n(in_rst_n)
  );
  pktbuf_reset_clocked u_eg_hold (
    .clk(clk_eg), .rst_sync_n(eg_rst_n), .rst_async_n(), .rst_clocked_n(eg_rst_clocked_n)
  );
  pktbuf_reset_clocked u_reg_hold (
    .clk(clk_reg), .rst_sync_n(reg_rst_sync_n), .rst_async_n(reg_rst_async_n), .rst_clocked_n(reg_rst_n)
  );
  pktbuf_reset_clocked u_flush_hold (
    .clk(clk_in), .rst_sync_n(flush_sync_n), .rst_async_n(flush_async_n), .rst_clocked_n(flush_n)
  );

  // CONFIGURATION
  logic                cfg_req;
  logic [CFG_BITS-1:0] cfg_data;
  logic                cfg_ack_in;
  logic                cfg_ack_eg;
  logic [CFG_BITS-1:0] cfg_in;
  logic [CFG_BITS-1:0] cfg_eg;

  // A domain leaving its own reset holds a clear copy, so the egress schedules nothing and the
  // ingress keeps in_ready low until the configuration has arrived.
  logic cfg_in_loaded;

  pktbuf_cfg_rx #(.WIDTH(CFG_BITS)) u_cfg_in (
    .clk(clk_in), .rst_n(in_rst_n), .load_req(cfg_req), .load_data(cfg_data),
    .load_ack(cfg_ack_in), .cfg(cfg_in), .loaded(cfg_in_loaded)
  );

  pktbuf_cfg_rx #(.WIDTH(CFG_BITS)) u_cfg_eg (
    .clk(clk_eg), .rst_n(eg_rst_clocked_n), .load_req(cfg_req), .load_data(cfg_data),
    .load_ack(cfg_ack_eg), .cfg(cfg_eg), .loaded()
  );

  logic [QUEUES-1:0]   in_enable;
  logic [QUEUES*8-1:0] in_threshold;
  logic [QUEUES-1:0]   eg_enable;
  logic [QUEUES-1:0]   eg_strict;
  logic [QUEUES*8-1:0] eg_quantum;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      in_enable[q]           = cfg_in[2 + 18*q];
      in_threshold[q*8 +: 8] = cfg_in[2 + 18*q + 10 +: 8];
      eg_enable[q]           = cfg_eg[2 + 18*q];
      eg_strict[q]           = cfg_eg[2 + 18*q + 1];
      eg_quantum[q*8 +: 8]   = cfg_eg[2 + 18*q + 2 +: 8];
    end
  end

  // QUEUES
  logic [QUEUES-1:0]          desc_push;
  logic [7:0]                 desc_length_in;
  logic [QUEUES-1:0]          desc_full;
  logic [QUEUES-1:0]          desc_pop;
  logic [QUEUES-1:0]          desc_valid;
  logic [QUEUES*8-1:0]        desc_length_eg;
  logic [QUEUES*PTR_BITS-1:0] ring_ptr_eg;
  logic [QUEUES*PTR_BITS-1:0] ring_ptr_in;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    pktbuf_desc_fifo #(.WIDTH(8), .DEPTH(DESC_DEPTH)) u_desc (
      .wr_clk(clk_in), .wr_rst_n(flush_n), .wr_rst_async_n(flush_async_n), .wr_en(desc_push[q]),
      .wr_data(desc_length_in), .wr_full(desc_full[q]),
      .rd_clk(clk_eg), .rd_rst_n(eg_rst_n), .rd_en(desc_pop[q]), .rd_data(desc_length_eg[q*8 +: 8]),
      .rd_valid(desc_valid[q])
    );

    pktbuf_ptr_sync #(.WIDTH(PTR_BITS)) u_ring_ptr (
      .src_clk(clk_eg), .src_rst_n(eg_rst_n), .src_ptr(ring_ptr_eg[q*PTR_BITS +: PTR_BITS]),
      .dst_clk(clk_in), .dst_rst_n(flush_n), .dst_ptr(ring_ptr_in[q*PTR_BITS +: PTR_BITS])
    );
  end

  // BUFFER BANKS
  logic [BANKS-1:0]            mem_wr_en;
  logic [7:0]                  mem_wr_addr;
  logic [DATA_WIDTH-1:0]       mem_wr_data;
  logic [BANKS-1:0]            mem_rd_en;
  logic [7:0]                  mem_rd_addr;
  logic [BANKS*DATA_WIDTH-1:0] mem_rd_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pktbuf_bank #(.DATA_WIDTH(DATA_WIDTH)) u_bank (
      .wr_clk(clk_in), .wr_en(mem_wr_en[b]), .wr_addr(mem_wr_addr), .wr_data(mem_wr_data),
      .rd_clk(clk_eg), .rd_en(mem_rd_en[b]), .rd_addr(mem_rd_addr),
      .rd_data(mem_rd_data[b*DATA_WIDTH +: DATA_WIDTH])
    );
  end

  // INGRESS
  logic                   in_alive;
  logic                   in_snap_req;
  logic [IN_INDEX-1:0]    in_snap_index;
  logic                   in_snap_ack;
  logic [COUNT_WIDTH-1:0] in_snap_data;

  pktbuf_ingress #(
    .QUEUES(QUEUES), .BANKS(BANKS), .DATA_WIDTH(DATA_WIDTH), .COUNT_WIDTH(COUNT_WIDTH),
    .MAX_WORDS(MAX_WORDS)
  ) u_ingress (
    .clk(clk_in), .rst_n(in_rst_n), .rst_async_n(in_rst_async_n), .flush_n(flush_n),
    .flush_async_n(flush_async_n), .alive(in_alive),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_last(in_last),
    .cfg_loaded(cfg_in_loaded), .cfg_accept(cfg_in[1]), .cfg_enable(in_enable),
    .cfg_threshold(in_threshold),
    .ring_rd_ptr(ring_ptr_in), .desc_full(desc_full), .desc_push(desc_push),
    .desc_length(desc_length_in),
    .mem_wr_en(mem_wr_en), .mem_wr_addr(mem_wr_addr), .mem_wr_data(mem_wr_data),
    .snap_req(in_snap_req), .snap_index(in_snap_index), .snap_ack(in_snap_ack),
    .snap_data(in_snap_data)
  );

  // EGRESS
  logic                   eg_alive;
  logic                   eg_snap_req;
  logic [EG_INDEX-1:0]    eg_snap_index;
  logic                   eg_snap_ack;
  logic [COUNT_WIDTH-1:0] eg_snap_data;

  pktbuf_egress #(
    .QUEUES(QUEUES), .BANKS(BANKS), .DATA_WIDTH(DATA_WIDTH), .COUNT_WIDTH(COUNT_WIDTH)
  ) u_egress (
    .clk(clk_eg), .rst_n(eg_rst_n), .rst_clocked_n(eg_rst_clocked_n), .alive(eg_alive),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .out_queue(out_queue),
    .cfg_run(cfg_eg[0]), .cfg_enable(eg_enable), .cfg_strict(eg_strict), .cfg_quantum(eg_quantum),
    .desc_valid(desc_valid), .desc_length(desc_length_eg), .desc_pop(desc_pop),
    .ring_rd_ptr(ring_ptr_eg),
    .mem_rd_en(mem_rd_en), .mem_rd_addr(mem_rd_addr), .mem_rd_data(mem_rd_data),
    .snap_req(eg_snap_req), .snap_index(eg_snap_index), .snap_ack(eg_snap_ack),
    .snap_data(eg_snap_data)
  );

  // REGISTER BUS
  // The bus logic takes its reset on the clock, so reg_ready and reg_rvalid are closed here at once.
  logic regs_ready;
  logic regs_rvalid;

  assign reg_ready  = regs_ready & reg_rst_async_n;
  assign reg_rvalid = regs_rvalid & reg_rst_async_n;

  pktbuf_regs #(
    .QUEUES(QUEUES), .DATA_WIDTH(DATA_WIDTH), .DESC_DEPTH(DESC_DEPTH), .COUNT_WIDTH(COUNT_WIDTH),
    .QCFG_DEFAULT(QCFG_DEFAULT)
  ) u_regs (
    .clk(clk_reg), .rst_n(reg_rst_n),
    .reg_valid(reg_valid), .reg_ready(regs_ready), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rvalid(regs_rvalid), .reg_rdata(reg_rdata),
    .in_alive(in_alive), .eg_alive(eg_alive),
    .cfg_req(cfg_req), .cfg_data(cfg_data), .cfg_ack_in(cfg_ack_in), .cfg_ack_eg(cfg_ack_eg),
    .in_snap_req(in_snap_req), .in_snap_index(in_snap_index), .in_snap_ack(in_snap_ack),
    .in_snap_data(in_snap_data),
    .eg_snap_req(eg_snap_req), .eg_snap_index(eg_snap_index), .eg_snap_ack(eg_snap_ack),
    .eg_snap_data(eg_snap_data)
  );

endmodule
