// Four-state check that the packet buffer's control outputs are known once its resets end.
`timescale 1ns/1ps

module pktbuf_xstate_tb;

  localparam int QUEUES = 8;
  localparam int DW     = 32;

  // CLOCKS
  // Periods and the power-up reset default to the clock table and 100 ns, and plusargs
  // (+in_ns, +eg_a_ns, +eg_b_ns, +reg_ns, +reset_ns) set them for runs at the reset rule's limits.
  logic clk_in = 0, clk_eg_a = 0, clk_eg_b = 0, clk_reg = 0;
  real  in_ns = 6.0, eg_a_ns = 7.5, eg_b_ns = 10.0, reg_ns = 7.0, reset_ns = 100.0;
  real  slowest_ns;

  initial begin
    void'($value$plusargs("in_ns=%f", in_ns));
    void'($value$plusargs("eg_a_ns=%f", eg_a_ns));
    void'($value$plusargs("eg_b_ns=%f", eg_b_ns));
    void'($value$plusargs("reg_ns=%f", reg_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    slowest_ns = in_ns;
    if (eg_a_ns > slowest_ns) slowest_ns = eg_a_ns;
    if (eg_b_ns > slowest_ns) slowest_ns = eg_b_ns;
    if (reg_ns > slowest_ns)  slowest_ns = reg_ns;
  end

  initial begin
    #0;
    forever #(in_ns / 2) clk_in = ~clk_in;
  end
  initial begin
    #1.3;
    forever #(eg_a_ns / 2) clk_eg_a = ~clk_eg_a;
  end
  initial begin
    #2.9;
    forever #(eg_b_ns / 2) clk_eg_b = ~clk_eg_b;
  end
  initial begin
    #0.7;
    forever #(reg_ns / 2) clk_reg = ~clk_reg;
  end

  // DESIGN
  logic          rst_in_n = 0, rst_eg_n = 0, rst_reg_n = 0;
  logic          eg_clk_sel = 0;
  logic          in_valid = 0;
  logic          in_ready;
  logic [DW-1:0] in_data = '0;
  logic          in_last = 0;
  logic          out_valid;
  logic          out_ready = 1;
  logic [DW-1:0] out_data;
  logic          out_last;
  logic [2:0]    out_queue;
  logic          reg_valid = 0;
  logic          reg_ready;
  logic          reg_write = 0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_rvalid;
  logic [31:0]   reg_rdata;

  pktbuf dut (
    .clk_in(clk_in), .rst_in_n(rst_in_n), .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .in_last(in_last),
    .clk_eg_a(clk_eg_a), .clk_eg_b(clk_eg_b), .eg_clk_sel(eg_clk_sel), .rst_eg_n(rst_eg_n),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .out_queue(out_queue),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .reg_valid(reg_valid), .reg_ready(reg_ready),
    .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata)
  );

  // CHECKING
  int errors = 0;
  bit judging = 0;
  bit seen_reg_ready = 0, seen_reg_rvalid = 0, seen_in_ready = 0, seen_out_valid = 0, seen_out_last = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Each output is judged mid-cycle of its own clock, where the zero-delay model has settled, and
  // only its first unknown is reported.
  always @(negedge clk_reg) begin
    if (judging && unknown(reg_ready) && !seen_reg_ready) begin
      seen_reg_ready = 1;
      fail($sformatf("reg_ready is %b", reg_ready));
    end
    if (judging && unknown(reg_rvalid) && !seen_reg_rvalid) begin
      seen_reg_rvalid = 1;
      fail($sformatf("reg_rvalid is %b", reg_rvalid));
    end
  end

  always @(negedge clk_in) begin
    if (judging && unknown(in_ready) && !seen_in_ready) begin
      seen_in_ready = 1;
      fail($sformatf("in_ready is %b", in_ready));
    end
  end

  always @(negedge clk_eg_a) begin
    if (judging && unknown(out_valid) && !seen_out_valid) begin
      seen_out_valid = 1;
      fail($sformatf("out_valid is %b", out_valid));
    end
    if (judging && out_valid === 1'b1 && unknown(out_last) && !seen_out_last) begin
      seen_out_last = 1;
      fail($sformatf("out_last is %b while out_valid is high", out_last));
    end
  end

  // OUTPUT
  int packets_out = 0;

  always @(posedge clk_eg_a) begin
    if (out_valid === 1'b1 && out_ready && out_last === 1'b1) packets_out++;
  end

  // REGISTER BUS
  // Every wait is bounded. After the first access that is never taken or answered, the bus counts
  // as dead and later accesses return at once, so that the packets still run.
  bit bus_dead = 0;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    if (bus_dead) return;
    @(negedge clk_reg);
    reg_valid = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ready !== 1'b1 && waited < 200);
    @(negedge clk_reg);
    reg_valid = 0;
    if (waited >= 200) begin
      bus_dead = 1;
      fail($sformatf("reg_ready stayed %b for 200 cycles with register 0x%h offered", reg_ready, addr));
      return;
    end
    if (write) return;
    waited = 0;
    while (reg_rvalid !== 1'b1 && waited < 200) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_rvalid === 1'b1) begin
      rdata = reg_rdata;
    end else begin
      bus_dead = 1;
      fail($sformatf("reg_rvalid stayed %b for 200 cycles after a read of register 0x%h", reg_rvalid, addr));
    end
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic expect_word(input logic [11:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    reg_access(0, addr, '0, value);
    if (!bus_dead && value !== want) fail($sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_access(0, 12'h002, '0, status);
      tries++;
    end while (!bus_dead && status[2:0] !== 3'b011 && tries < 100);
    if (!bus_dead && status[2:0] !== 3'b011) fail($sformatf("STATUS still reads %h", status));
  endtask

  // PACKET SOURCE
  task automatic send(input int q, input int length, input int seq);
    for (int i = 0; i < length; i++) begin
      int waited = 0;
      @(negedge clk_in);
      in_valid = 1;
      in_last  = i == length - 1;
      in_data  = i == 0 ? {16'(seq), 3'(q), 1'b0, 4'd1, 8'(length)} : {16'(seq), 16'(i)};
      do begin
        @(posedge clk_in);
        waited++;
      end while (in_ready !== 1'b1 && waited < 500);
      if (in_ready !== 1'b1) begin
        fail($sformatf("word %0d of packet %0d never taken", i, seq));
        break;
      end
    end
    @(negedge clk_in);
    in_valid = 0;
    in_last  = 0;
  endtask

  // WATCHDOG
  initial begin
    #200us;
    $display("ERROR %0t: watchdog expired", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    int          sent = 0;
    int          waited;
    logic [31:0] value;

    // every clock runs through the resets, and judging starts four cycles of the slowest clock after them
    #0;
    #(reset_ns);
    rst_in_n  = 1;
    rst_eg_n  = 1;
    rst_reg_n = 1;
    #(4 * slowest_ns);
    judging = 1;

    // the packets go out on the reset settings, which the writes repeat
    fork
      begin
        expect_word(12'h000, {8'h50, 8'(QUEUES), 8'(DW), 8'd16}, "ID");
        reg_write_word(12'h001, 32'h3);
        for (int q = 0; q < QUEUES; q += 3) reg_write_word(12'h100 + 12'(q * 16), 32'h0060_4001);
        wait_status_idle();
        for (int round = 0; round < 3; round++) begin
          repeat (60) @(negedge clk_reg);
          reg_access(0, 12'h002, '0, value);
          if (!bus_dead && value[1:0] !== 2'b11) fail($sformatf("STATUS reads %h in traffic", value));
          reg_access(0, 12'h104 + 12'(round * 16), '0, value);
          reg_access(0, 12'h10d + 12'(round * 16), '0, value);
        end
      end

      for (int round = 0; round < 3; round++) begin
        for (int q = 0; q < QUEUES; q++) begin
          send(q, 1 + (q + round) % 5, sent + 1);
          sent++;
        end
      end
    join

    waited = 0;
    while (packets_out < sent && waited < 2000) begin
      @(posedge clk_eg_a);
      waited++;
    end
    if (packets_out != sent) fail($sformatf("%0d of %0d packets left", packets_out, sent));
    for (int q = 0; q < QUEUES; q += 2) begin
      expect_word(12'h104 + 12'(q * 16), 32'd3, $sformatf("RX_PACKETS[%0d]", q));
      expect_word(12'h10c + 12'(q * 16), 32'd3, $sformatf("TX_PACKETS[%0d]", q));
    end
    expect_word(12'h003, 32'd0, "BAD_HEADERS");
    repeat (50) @(posedge clk_reg);

    $display("%0d packets delivered", packets_out);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
