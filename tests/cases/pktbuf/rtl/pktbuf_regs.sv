// Register bus: configuration registers and statistics reads across the clock domains.

module pktbuf_regs #(
  parameter int QUEUES      = 8,
  parameter int DATA_WIDTH  = 32,
  parameter int DESC_DEPTH  = 8,
  parameter int COUNT_WIDTH = 32,
  parameter logic [17:0] QCFG_DEFAULT = '0,
  localparam int CFG_BITS   = 2 + 18 * QUEUES,
  localparam int IN_INDEX   = $clog2(5 * QUEUES + 1),
  localparam int EG_INDEX   = $clog2(2 * QUEUES)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // REGISTER BUS
  input  logic                   reg_valid,
  output logic                   reg_ready,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rvalid,
  output logic [31:0]            reg_rdata,

  // DOMAIN STATUS
  input  logic                   in_alive,
  input  logic                   eg_alive,

  // CONFIGURATION HANDSHAKE
  output logic                   cfg_req,
  output logic [CFG_BITS-1:0]    cfg_data,
  input  logic                   cfg_ack_in,
  input  logic                   cfg_ack_eg,

  // STATISTICS HANDSHAKES
  output logic                   in_snap_req,
  output logic [IN_INDEX-1:0]    in_snap_index,
  input  logic                   in_snap_ack,
  input  logic [COUNT_WIDTH-1:0] in_snap_data,
  output logic                   eg_snap_req,
  output logic [EG_INDEX-1:0]    eg_snap_index,
  input  logic                   eg_snap_ack,
  input  logic [COUNT_WIDTH-1:0] eg_snap_data
);

  // SYNCHRONISERS
  // They take no reset, so that the first access after a register reset sees the domains and
  // their acknowledges as they are.
  logic in_alive_s, eg_alive_s;
  logic cfg_ack_in_s, cfg_ack_eg_s;
  logic in_snap_ack_s, eg_snap_ack_s;

  pktbuf_sync #(.WIDTH(6)) u_sync (
    .clk(clk), .rst_n(1'b1),
    .d({in_alive, eg_alive, cfg_ack_in, cfg_ack_eg, in_snap_ack, eg_snap_ack}),
    .q({in_alive_s, eg_alive_s, cfg_ack_in_s, cfg_ack_eg_s, in_snap_ack_s, eg_snap_ack_s})
  );

  // CONFIGURATION REGISTERS
  logic        up;
  logic [1:0]  ctrl;  // [0] scheduler run, [1] ingress accept
  logic [17:0] qcfg [QUEUES];
  logic        accept;
  logic        write_ctrl;
  logic        write_qcfg;
  logic [3:0]  addr_queue;
  logic [3:0]  addr_field;

  assign accept     = reg_valid && reg_ready;
  assign addr_queue = reg_addr[7:4];
  assign addr_field = reg_addr[3:0];
  assign write_ctrl = accept && reg_write && reg_addr == 12'h001;
  assign write_qcfg = accept && reg_write && reg_addr[11:8] == 4'h1 && addr_field == 4'h0 &&
                      32'(addr_queue) < QUEUES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up   <= 1'b0;
      ctrl <= 2'b11;
      for (int q = 0; q < QUEUES; q++) qcfg[q] <= QCFG_DEFAULT;
    end else begin
      up <= 1'b1;
      if (write_ctrl) ctrl <= reg_wdata[1:0];
      if (write_qcfg) begin
        for (int q = 0; q < QUEUES; q++)
          if (addr_queue == 4'(q)) qcfg[q] <= {reg_wdata[23:16], reg_wdata[15:8], reg_wdata[1:0]};
      end
    end
  end

  // REQUEST CLEAR
  // A request falls without its acknowledge only while this domain is in reset and sees the domains
  // it goes to in reset, as from power-up, where the clear gives the handshake a known state. The word
  // and the index stay still, since nothing starts in reset. A domain may still answer a request
  // it saw, and its answer ends within four of its cycles, three of clk_reg and two crossing
  // delays, so nothing starts for fourteen cycles after a clear while no domain clock period
  // exceeds twice that of clk_reg.
  logic        clear_in;
  logic        clear_eg;
  logic [13:0] quiet;
  logic        settled;

  assign clear_in = !rst_n && !in_alive_s;
  assign clear_eg = !rst_n && !eg_alive_s;

  always_ff @(posedge clk) quiet <= clear_in || clear_eg ? '0 : {quiet[12:0], 1'b1};

  assign settled = rst_n && quiet[13];

  // CONFIGURATION TRANSFER
  // The request and the word take no reset, and outside the clear the request falls only when
  // both domains have acknowledged it, since each domain acknowledges in its own reset too. A
  // domain that leaves reset is sent the configuration again, and counts as pending from the
  // cycle in which STATUS shows it.
  logic                cfg_stale;  // written or reset since the last transfer began
  logic                cfg_dirty;
  logic                cfg_send;
  logic                in_alive_d, eg_alive_d;
  logic [CFG_BITS-1:0] cfg_live;

  always_comb begin
    cfg_live[1:0] = ctrl;
    for (int q = 0; q < QUEUES; q++) cfg_live[2 + 18*q +: 18] = qcfg[q];
  end

  assign cfg_dirty = cfg_stale || (in_alive_s && !in_alive_d) || (eg_alive_s && !eg_alive_d);
  assign cfg_send  = settled && !cfg_req && !cfg_ack_in_s && !cfg_ack_eg_s && cfg_dirty;

  always_ff @(posedge clk) begin
    in_alive_d <= in_alive_s;
    eg_alive_d <= eg_alive_s;
    if (cfg_send) begin
      cfg_req  <= 1'b1;
      cfg_data <= cfg_live;
    end else if ((clear_in && clear_eg) || (cfg_ack_in_s && cfg_ack_eg_s)) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cfg_stale <= 1'b1;
    else        cfg_stale <= write_ctrl || write_qcfg || (cfg_dirty && !cfg_send);
  end

  // READ DECODE
  typedef enum logic [1:0] {R_IDLE, R_WAIT_IN, R_WAIT_EG, R_DRAIN} read_state_t;

  read_state_t        read_state;
  logic               read_in;
  logic               read_eg;
  logic [31:0]        read_word;
  logic [IN_INDEX-1:0] index_in;
  logic [EG_INDEX-1:0] index_eg;

  assign reg_ready = up && read_state == R_IDLE;

  always_comb begin
    read_in   = 1'b0;
    read_eg   = 1'b0;
    read_word = '0;
    index_in  = IN_INDEX'(5 * QUEUES);
    index_eg  = '0;
    case (reg_addr[11:8])
      4'h0: begin
        case (reg_addr[7:0])
          8'h00: read_word = {8'h50, 8'(QUEUES), 8'(DATA_WIDTH), 8'(DESC_DEPTH)};
          8'h01: read_word = {30'd0, ctrl};
          8'h02: read_word = {29'd0, cfg_req | cfg_dirty, eg_alive_s, in_alive_s};
          8'h03: read_in   = 1'b1;
          default: ;
        endcase
      end
      4'h1: begin
        if (32'(addr_queue) < QUEUES) begin
          case (addr_field)
            4'h0: begin
              for (int q = 0; q < QUEUES; q++)
                if (addr_queue == 4'(q))
                  read_word = {8'd0, qcfg[q][17:10], qcfg[q][9:2], 6'd0, qcfg[q][1:0]};
            end
            4'h4, 4'h5, 4'h6, 4'h7, 4'h8: begin
              read_in  = 1'b1;
              index_in = IN_INDEX'(5 * 32'(addr_queue) + 32'(addr_field) - 4);
            end
            4'hc, 4'hd: begin
              read_eg  = 1'b1;
              index_eg = EG_INDEX'(2 * 32'(addr_queue) + 32'(addr_field) - 12);
            end
            default: ;
          endcase
        end
      end
      default: ;
    endcase
  end

  // SNAPSHOT REQUESTS
  // Like the configuration request, each stays high until acknowledged or cleared.
  logic start_in;
  logic start_eg;

  assign start_in = rst_n && accept && !reg_write && read_in && in_alive_s;
  assign start_eg = rst_n && accept && !reg_write && read_eg && eg_alive_s;

  always_ff @(posedge clk) begin
    if (start_in) begin
      in_snap_req   <= 1'b1;
      in_snap_index <= index_in;
    end else if (clear_in || in_snap_ack_s) begin
      in_snap_req <= 1'b0;
    end
    if (start_eg) begin
      eg_snap_req   <= 1'b1;
      eg_snap_index <= index_eg;
    end else if (clear_eg || eg_snap_ack_s) begin
      eg_snap_req <= 1'b0;
    end
  end

  // READ SEQUENCE
  // A register reset waits in R_DRAIN until no snapshot handshake is left under way and the
  // handshake has settled after a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= R_DRAIN;
      reg_rvalid <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reg_rvalid <= 1'b0;
      case (read_state)
        R_IDLE: begin
          if (start_in) begin
            read_state <= R_WAIT_IN;
          end else if (start_eg) begin
            read_state <= R_WAIT_EG;
          end else if (accept && !reg_write) begin
            reg_rvalid <= 1'b1;
            reg_rdata  <= read_word;
          end
        end

        // A domain that enters reset mid-read answers zero at once, and its request is left to
        // finish in R_DRAIN.
        R_WAIT_IN: begin
          if (in_snap_ack_s || !in_alive_s) begin
            reg_rvalid <= 1'b1;
            reg_rdata  <= in_snap_ack_s ? 32'(in_snap_data) : '0;
            read_state <= R_DRAIN;
          end
        end

        R_WAIT_EG: begin
          if (eg_snap_ack_s || !eg_alive_s) begin
            reg_rvalid <= 1'b1;
            reg_rdata  <= eg_snap_ack_s ? 32'(eg_snap_data) : '0;
            read_state <= R_DRAIN;
          end
        end

        R_DRAIN: begin
          if (settled && !in_snap_req && !eg_snap_req && !in_snap_ack_s && !eg_snap_ack_s)
            read_state <= R_IDLE;
        end

        default: read_state <= R_IDLE;
      endcase
    end
  end

endmodule
