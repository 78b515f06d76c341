// Register bus of the clk_reg domain, carried to the line domain by a four-phase handshake.

module hdrparse_link #(
  parameter int ADDR_W = 10
) (
  // REGISTER DOMAIN
  input  logic              clk_reg,
  input  logic              reg_rst_n,
  input  logic              reg_valid,
  output logic              reg_ready,
  input  logic              reg_write,
  input  logic [ADDR_W-1:0] reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_resp_valid,
  output logic              reg_resp_error,
  output logic [31:0]       reg_rdata,

  // LINE DOMAIN
  input  logic              clk_line,
  input  logic              line_rst_n,
  output logic              csr_valid,
  output logic              csr_write,
  output logic [ADDR_W-1:0] csr_addr,
  output logic [31:0]       csr_wdata,
  input  logic [31:0]       csr_rdata,
  input  logic              csr_error
);

  // REGISTER SIDE
  logic              reg_alive;
  logic              line_up;       // low while the line domain is in reset
  logic              line_up_meta;
  logic              req;
  logic              ack_seen;
  logic              hold_write;
  logic [ADDR_W-1:0] hold_addr;
  logic [31:0]       hold_wdata;
  logic              hold_load;
  logic              accept;
  logic              complete;
  logic              req_seen;
  logic              ack;
  logic              start;
  logic              rsp_error;
  logic [31:0]       rsp_rdata;

  // Cleared by the line reset itself, so that reg_ready falls as soon as line_rst_n asserts.
  always_ff @(posedge clk_reg or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_up_meta <= 1'b0;
      line_up      <= 1'b0;
    end else begin
      line_up_meta <= 1'b1;
      line_up      <= line_up_meta;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) reg_alive <= 1'b0;
    else            reg_alive <= 1'b1;
  end

  // The held command is loaded without line_up, so that a line reset asserting near a clk_reg edge
  // can only change the req flop and never leaves a half-loaded command.
  assign hold_load = reg_alive && !req && !ack_seen && reg_valid;
  assign reg_ready = reg_alive && line_up && !req && !ack_seen;
  assign accept    = hold_load && line_up;
  assign complete  = req && ack_seen;

  always_ff @(posedge clk_reg) begin
    if (hold_load) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req            <= 1'b0;
      reg_resp_valid <= 1'b0;
      reg_resp_error <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_resp_valid <= complete;
      if (accept) req <= 1'b1;
      else if (complete) req <= 1'b0;
      if (complete) begin
        reg_resp_error <= rsp_error;
        reg_rdata      <= rsp_rdata;
      end
    end
  end

  // LINE SIDE
  hdrparse_sync u_req_sync (.clk(clk_line), .rst_n(line_rst_n), .d(req), .q(req_seen));
  hdrparse_sync u_ack_sync (.clk(clk_reg),  .rst_n(reg_rst_n),  .d(ack), .q(ack_seen));

  always_ff @(posedge clk_line or negedge line_rst_n) begin
    if (!line_rst_n) begin
      start <= 1'b0;
      ack   <= 1'b0;
    end else begin
      start <= req_seen && !ack && !start;
      if (start) ack <= 1'b1;
      else if (!req_seen) ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_line) begin
    if (req_seen && !ack && !start) begin
      csr_write <= hold_write;
      csr_addr  <= hold_addr;
      csr_wdata <= hold_wdata;
    end
  end

  assign csr_valid = start;

  always_ff @(posedge clk_line) begin
    if (start) begin
      rsp_error <= csr_error;
      rsp_rdata <= csr_rdata;
    end
  end

endmodule
