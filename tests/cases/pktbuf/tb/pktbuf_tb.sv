// Self-checking testbench of the packet buffer against a per-queue reference model.
`timescale 1ns/1ps

module pktbuf_tb;

  localparam int QUEUES     = 8;
  localparam int RING       = 128;
  localparam int DESC_DEPTH = 16;
  localparam int MAX_WORDS  = 64;
  localparam int DW         = 32;

  // CLOCKS
  real in_ns   = 6.0;
  real eg_a_ns = 7.5;
  real eg_b_ns = 10.0;
  real reg_ns  = 7.0;

  logic clk_in = 0, clk_eg_a = 0, clk_eg_b = 0, clk_reg = 0;
  logic rst_in_n = 0, rst_eg_n = 0, rst_reg_n = 0;
  logic eg_clk_sel = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", in_ns));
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

  wire clk_eg = eg_clk_sel ? clk_eg_b : clk_eg_a;

  // DESIGN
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
    .clk_in, .rst_in_n, .in_valid, .in_ready, .in_data, .in_last,
    .clk_eg_a, .clk_eg_b, .eg_clk_sel, .rst_eg_n, .out_valid, .out_ready, .out_data, .out_last,
    .out_queue,
    .clk_reg, .rst_reg_n, .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid,
    .reg_rdata
  );

  // CHECKING
  int    errors = 0;
  string test = "traffic";
  int    seed = 1;
  bit    stalls = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // Reference data of packet seq, word index.
  function automatic logic [DW-1:0] body(int seq, int index);
    return {16'(seq) ^ 16'(index * 16'h9e37), 8'(index), 8'(seq * 7)};
  endfunction

  // REFERENCE MODEL
  typedef struct {
    int  seq;
    int  length;
    bit  optional;
    time done;
  } packet_t;

  packet_t expected [QUEUES][$];
  int      rx_packets [QUEUES], rx_words [QUEUES], tx_packets [QUEUES], tx_words [QUEUES];
  int      drop_congested [QUEUES], drop_overflow [QUEUES], drop_other [QUEUES];
  int      bad_headers;
  int      outstanding_words [QUEUES], outstanding_packets [QUEUES];
  time     released [QUEUES][$];
  int      released_words [QUEUES][$];
  int      delivered = 0;
  int      order [$];
  bit      queue_on [QUEUES];
  bit      accepting = 1;

  function automatic void clear_ingress_counts();
    for (int q = 0; q < QUEUES; q++) begin
      rx_packets[q] = 0; rx_words[q] = 0;
      drop_congested[q] = 0; drop_overflow[q] = 0; drop_other[q] = 0;
    end
    bad_headers = 0;
  endfunction

  function automatic void clear_egress_counts();
    for (int q = 0; q < QUEUES; q++) begin
      tx_packets[q] = 0; tx_words[q] = 0;
    end
  endfunction

  // Space that the design may still count as used: queued packets, and those sent out recently.
  function automatic int words_held(int q);
    int held = outstanding_words[q];
    foreach (released[q][i]) if ($time - released[q][i] < time'(12 * in_ns)) held += released_words[q][i];
    return held;
  endfunction

  function automatic int packets_held(int q);
    int held = outstanding_packets[q];
    foreach (released[q][i]) if ($time - released[q][i] < time'(12 * in_ns)) held++;
    return held;
  endfunction

  // OUTPUT MONITOR
  logic [DW-1:0] got [$];
  bit            partial = 0;

  always @(posedge clk_eg) begin
    if (!rst_eg_n && out_valid) fail("out_valid while egress is in reset");
    if (rst_eg_n && out_valid && out_ready) begin
      got.push_back(out_data);
      partial = 1;
      if (out_last) begin
        check_packet(int'(out_queue));
        got.delete();
        partial = 0;
      end
    end
  end

  task automatic check_packet(int q);
    int seq, length;
    bit found = 0;
    seq    = int'(got[0][31:16]);
    length = int'(got[0][7:0]);
    while (expected[q].size() > 0) begin
      packet_t head = expected[q].pop_front();
      outstanding_words[q] -= head.length;
      outstanding_packets[q]--;
      if (head.seq == seq && head.length == got.size()) begin
        found = 1;
        break;
      end
      if (!head.optional) begin
        fail($sformatf("queue %0d sent packet %0d of %0d words, expected packet %0d of %0d",
                       q, seq, got.size(), head.seq, head.length));
        return;
      end
    end
    if (!found) begin
      fail($sformatf("queue %0d sent packet %0d that was never admitted", q, seq));
      return;
    end
    if (int'(got[0][15:13]) != q) fail($sformatf("packet %0d left on queue %0d", seq, q));
    for (int i = 1; i < length; i++)
      if (got[i] !== body(seq, i)) fail($sformatf("packet %0d word %0d is %h", seq, i, got[i]));
    tx_packets[q]++;
    tx_words[q] += length;
    released[q].push_back($time);
    released_words[q].push_back(length);
    order.push_back(q);
    delivered++;
  endtask

  // BACKPRESSURE
  always @(negedge clk_eg) out_ready <= stalls ? ($urandom_range(0, 99) < 60) : 1'b1;

  // PORT RULES
  always @(posedge clk_in) begin
    if (!rst_in_n && in_ready) fail("in_ready while ingress is in reset");
    if (!rst_eg_n && in_ready) fail("in_ready while the buffer is flushed");
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n && (reg_ready || reg_rvalid)) fail("register bus active in reset");
  end

  // SOURCE
  bit  hold_source = 0;
  bit  first_cycle = 0;  // the next packet starts without waiting for a clock edge
  bit  abort_in = 0;  // ingress reset seen by the source
  bit  flushed = 0;   // egress reset after the current packet's first word
  bit  in_flight = 0;
  int  next_seq = 1;
  time in_reset_at = 0;

  // Sends one packet. words may differ from the header's length, to test the length check.
  task automatic send(int q, int length, int kind, bit eligible, int words, int gap_percent = 0);
    int  seq = next_seq++;
    bit  lost = 0;
    time done;
    flushed = 0;
    for (int i = 0; i < words; i++) begin
      if (i > 0 || !first_cycle) @(negedge clk_in);
      first_cycle = 0;
      while (stalls && $urandom_range(0, 99) < gap_percent) begin
        in_valid = 0;
        @(negedge clk_in);
      end
      in_valid = 1;
      in_last  = i == words - 1;
      in_data  = i == 0 ? {16'(seq), 3'(q), eligible, 4'(kind), 8'(length)} : body(seq, i);
      do @(posedge clk_in); while (!(in_ready && rst_in_n) && !abort_in);
      if (abort_in) begin
        lost = 1;
        break;
      end
      in_flight = 1;
    end
    done = $time;
    @(negedge clk_in);
    in_valid  = 0;
    in_last   = 0;
    in_flight = 0;
    if (lost || flushed) return;
    predict(q, length, kind, eligible, words, seq, done);
  endtask

  // Outcome of a packet that arrived whole.
  function automatic void predict(int q, int length, int kind, bit eligible, int words, int seq, time done);
    bit header_ok = length != 0 && length <= MAX_WORDS && kind != 0;
    // a packet that completed just before an ingress reset may or may not have been committed
    if (in_reset_at >= done && in_reset_at - done < time'(2.5 * in_ns)) begin
      if (header_ok && words == length && queue_on[q] && accepting) begin
        expected[q].push_back('{seq, length, 1, done});
        outstanding_words[q] += length;
        outstanding_packets[q]++;
      end
      return;
    end
    if (!header_ok) bad_headers++;
    if (!accepting || !header_ok || !queue_on[q]) begin
      drop_other[q]++;
    end else if (eligible && outstanding_words[q] >= threshold[q]) begin
      drop_congested[q]++;
    end else if (outstanding_words[q] + length > RING || outstanding_packets[q] >= DESC_DEPTH) begin
      drop_overflow[q]++;
    end else if (words != length) begin
      drop_other[q]++;
    end else begin
      expected[q].push_back('{seq, length, 0, done});
      outstanding_words[q] += length;
      outstanding_packets[q]++;
      rx_packets[q]++;
      rx_words[q] += length;
    end
  endfunction

  int threshold [QUEUES];

  // A queue with room for the packet even at the design's lagging view of the read pointers.
  function automatic int pick_queue(int length, bit [QUEUES-1:0] allowed = '1);
    int q = $urandom_range(0, QUEUES - 1);
    for (int k = 0; k < QUEUES; k++) begin
      int c = (q + k) % QUEUES;
      if (allowed[c] && queue_on[c] && words_held(c) + length <= RING - 4 && packets_held(c) < DESC_DEPTH - 1)
        return c;
    end
    return -1;
  endfunction

  task automatic random_traffic(int packets, bit [QUEUES-1:0] allowed = '1);
    for (int n = 0; n < packets; n++) begin
      int length = $urandom_range(0, 3) == 0 ? $urandom_range(1, MAX_WORDS) : $urandom_range(1, 6);
      int q;
      while (hold_source) @(negedge clk_in);
      q = pick_queue(length, allowed);
      while (q < 0) begin
        repeat (4) @(negedge clk_in);
        q = pick_queue(length, allowed);
      end
      send(q, length, $urandom_range(1, 15), 1'b0, length, 30);
    end
  endtask

  // Traffic that every changed RTL treats alike: no type 15, no length 64, and rings kept below
  // their threshold with room for a guard word after each packet, so that bit 12 clear is admitted
  // whichever way the mark is read.
  function automatic int pick_plain_queue(int length, bit [QUEUES-1:0] allowed = '1);
    int q = $urandom_range(0, QUEUES - 1);
    for (int k = 0; k < QUEUES; k++) begin
      int c = (q + k) % QUEUES;
      int held = words_held(c) + packets_held(c);
      if (allowed[c] && queue_on[c] && held + length + 1 <= RING - 4 && held + length < threshold[c] &&
          packets_held(c) < DESC_DEPTH - 1)
        return c;
    end
    return -1;
  endfunction

  task automatic plain_traffic(int packets, bit [QUEUES-1:0] allowed = '1);
    for (int n = 0; n < packets; n++) begin
      int length = $urandom_range(0, 3) == 0 ? $urandom_range(1, MAX_WORDS - 1) : $urandom_range(1, 6);
      int q = pick_plain_queue(length, allowed);
      while (q < 0) begin
        repeat (4) @(negedge clk_in);
        q = pick_plain_queue(length, allowed);
      end
      send(q, length, $urandom_range(1, 14), 1'b0, length, 30);
    end
  endtask

  // REGISTER BUS
  bit abort_reg = 0;

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    rdata = '0;
    @(negedge clk_reg);
    reg_valid = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    do @(posedge clk_reg); while (!(reg_ready && rst_reg_n) && !abort_reg);
    @(negedge clk_reg);
    reg_valid = 0;
    if (write || abort_reg) return;
    while (!reg_rvalid && !abort_reg) @(posedge clk_reg);
    rdata = reg_rdata;
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  // Waits until both domains hold the latest configuration.
  task automatic settle_config();
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read_word(12'h002, status);
      tries++;
    end while (status[2] && tries < 200);
    if (status[2]) fail("configuration never reached both domains");
  endtask

  // Polls STATUS until both domains are out of reset and nothing is pending.
  task automatic wait_status_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read_word(12'h002, status);
      tries++;
    end while (status[2:0] != 3'b011 && tries < 200);
    if (status[2:0] != 3'b011) fail($sformatf("STATUS still reads %h", status));
  endtask

  task automatic set_queue(int q, bit enable, bit strict, int quantum, int limit);
    reg_write_word(12'h100 + 12'(q * 16), {8'd0, 8'(limit), 8'(quantum), 6'd0, strict, enable});
    queue_on[q] = enable;
    threshold[q] = limit;
  endtask

  task automatic check_counter(logic [11:0] addr, int want, string name);
    logic [31:0] value;
    reg_read_word(addr, value);
    if (int'(value) != want) fail($sformatf("%s reads %0d, expected %0d", name, value, want));
  endtask

  task automatic check_stats();
    for (int q = 0; q < QUEUES; q++) begin
      logic [11:0] base = 12'h100 + 12'(q * 16);
      check_counter(base + 4, rx_packets[q], $sformatf("rx_packets[%0d]", q));
      check_counter(base + 5, rx_words[q], $sformatf("rx_words[%0d]", q));
      check_counter(base + 6, drop_congested[q], $sformatf("drop_congested[%0d]", q));
      check_counter(base + 7, drop_overflow[q], $sformatf("drop_overflow[%0d]", q));
      check_counter(base + 8, drop_other[q], $sformatf("drop_other[%0d]", q));
      check_counter(base + 12, tx_packets[q], $sformatf("tx_packets[%0d]", q));
      check_counter(base + 13, tx_words[q], $sformatf("tx_words[%0d]", q));
    end
    check_counter(12'h003, bad_headers, "bad_headers");
  endtask

  // Waits until every packet that must arrive has arrived.
  task automatic drain(int limit_cycles = 20000);
    int waited = 0;
    bit busy;
    do begin
      busy = 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (expected[q][i]) if (!expected[q][i].optional) busy = 1;
      if (busy) @(posedge clk_in);
      waited++;
    end while (busy && waited < limit_cycles);
    if (busy) fail("packets still missing after the drain time");
    repeat (40) @(posedge clk_in);
  endtask

  // RESETS
  // Each reset is asserted between clock edges and released at a falling edge of its own clock.
  task automatic reset_ingress(int cycles);
    #(in_ns * 0.3);
    rst_in_n = 0;
    abort_in = 1;
    in_reset_at = $time;
    // a packet that completed in the last two cycles may or may not have been committed
    for (int q = 0; q < QUEUES; q++)
      foreach (expected[q][i])
        if ($time - expected[q][i].done < time'(2.5 * in_ns)) expected[q][i].optional = 1;
    clear_ingress_counts();
    repeat (cycles) @(negedge clk_in);
    abort_in = 0;
    rst_in_n = 1;
    first_cycle = 1;
  endtask

  task automatic reset_egress(int cycles);
    #(eg_a_ns * 0.4);
    rst_eg_n = 0;
    if (in_flight) flushed = 1;
    for (int q = 0; q < QUEUES; q++) begin
      expected[q].delete();
      released[q].delete();
      released_words[q].delete();
      outstanding_words[q] = 0;
      outstanding_packets[q] = 0;
    end
    got.delete();
    partial = 0;
    clear_egress_counts();
    repeat (cycles) @(negedge clk_eg);
    rst_eg_n = 1;
  endtask

  task automatic hold_register_reset(int cycles);
    #(reg_ns * 0.2);
    rst_reg_n = 0;
    abort_reg = 1;
    for (int q = 0; q < QUEUES; q++) begin
      queue_on[q] = 1;
      threshold[q] = RING * 3 / 4;
    end
    accepting = 1;
    repeat (cycles) @(negedge clk_reg);
    abort_reg = 0;
    rst_reg_n = 1;
  endtask

  // A read offered in the first cycle after the register reset ends.
  task automatic read_after_reset(logic [11:0] addr, output logic [31:0] value);
    reg_valid = 1;
    reg_write = 0;
    reg_addr  = addr;
    do @(posedge clk_reg); while (!reg_ready);
    @(negedge clk_reg);
    reg_valid = 0;
    while (!reg_rvalid) @(posedge clk_reg);
    value = reg_rdata;
  endtask

  task automatic reset_register(int cycles);
    logic [31:0] value;
    hold_register_reset(cycles);
    read_after_reset(12'h000, value);
    if (value != {8'h50, 8'(QUEUES), 8'(DW), 8'(DESC_DEPTH)}) fail($sformatf("ID reads %h after reset", value));
  endtask

  // READS ACROSS A RESET
  // Starts a counter read and returns delay_ns after the read is taken, so that a reset asserted
  // next meets the snapshot on its way back to the register side. The quarter nanosecond keeps
  // that reset off every clock edge.
  bit reading = 0;

  task automatic start_read(logic [11:0] addr, real delay_ns);
    fork
      begin
        logic [31:0] unused;
        reading = 1;
        reg_read_word(addr, unused);
        reading = 0;
      end
    join_none
    @(negedge reg_valid);
    #(delay_ns + 0.25);
  endtask

  function automatic logic [11:0] busiest_counter(bit egress);
    int q = 0;
    for (int c = 1; c < QUEUES; c++) begin
      if (egress ? tx_words[c] > tx_words[q] : rx_words[c] > rx_words[q]) q = c;
    end
    return 12'h100 + 12'(q * 16) + (egress ? 12'hd : 12'h5);
  endfunction

  // TESTS
  task automatic test_traffic();
    random_traffic(400);
    drain();
    check_stats();
  endtask

  task automatic test_errors();
    // bad headers and wrong lengths, on every queue
    for (int n = 0; n < 60; n++) begin
      int q = pick_queue(8);
      while (q < 0) begin
        repeat (4) @(negedge clk_in);
        q = pick_queue(8);
      end
      case (n % 5)
        0: send(q, 0, 3, 0, 2);
        1: send(q, MAX_WORDS + 1 + $urandom_range(0, 20), 3, 0, 3);
        2: send(q, 4, 0, 0, 4);
        3: send(q, 5, 2, 0, 3);
        4: send(q, 3, 2, 0, 6);
      endcase
      random_traffic(2);
    end

    // a disabled queue drops everything, and so does a stopped ingress
    set_queue(5, 0, 0, 64, RING * 3 / 4);
    settle_config();
    for (int n = 0; n < 6; n++) send(5, 4, 1, 0, 4);
    set_queue(5, 1, 0, 64, RING * 3 / 4);
    reg_write_word(12'h001, 32'h1);
    accepting = 0;
    settle_config();
    for (int n = 0; n < 6; n++) send(n, 2, 1, 0, 2);
    reg_write_word(12'h001, 32'h3);
    accepting = 1;
    settle_config();
    random_traffic(40);
    drain();
    check_stats();
  endtask

  // Runs the scheduler's own rules over queued packets and compares the order it sends them in.
  task automatic test_scheduler();
    int deficit [QUEUES];
    int quantum [QUEUES] = '{8, 24, 64, 16, 64, 64, 64, 64};
    int count [QUEUES];
    int model [$];
    int next;

    // deficit round robin with unequal quanta
    reg_write_word(12'h001, 32'h2);
    for (int q = 0; q < 4; q++) set_queue(q, 1, 0, quantum[q], RING * 3 / 4);
    settle_config();
    for (int n = 0; n < 6; n++)
      for (int q = 0; q < 4; q++) send(q, 8 + 4 * (q % 2), 1, 0, 8 + 4 * (q % 2));
    for (int q = 0; q < QUEUES; q++) count[q] = q < 4 ? 6 : 0;
    next = 0;
    while (count[0] + count[1] + count[2] + count[3] > 0) begin
      int q = next;
      while (count[q] == 0) q = (q + 1) % QUEUES;
      if (deficit[q] >= 8 + 4 * (q % 2)) begin
        deficit[q] -= 8 + 4 * (q % 2);
        count[q]--;
        model.push_back(q);
        if (count[q] == 0) deficit[q] = 0;
      end else begin
        deficit[q] += quantum[q];
        next = (q + 1) % QUEUES;
      end
    end
    reg_write_word(12'h001, 32'h3);
    settle_config();
    drain();
    if (order.size() != model.size()) fail("the scheduler sent the wrong number of packets");
    foreach (model[i]) begin
      if (i < order.size() && order[i] != model[i]) begin
        fail($sformatf("scheduler order differs at packet %0d: queue %0d, expected %0d", i, order[i], model[i]));
        break;
      end
    end
    order.delete();

    // strict priority: everything of queue 6 leaves before anything of the others
    reg_write_word(12'h001, 32'h2);
    set_queue(6, 1, 1, 64, RING * 3 / 4);
    settle_config();
    for (int n = 0; n < 12; n++) send(n % 3 == 0 ? 6 : n % 3, 4, 1, 0, 4);
    reg_write_word(12'h001, 32'h3);
    settle_config();
    drain();
    for (int i = 0; i < 4; i++) if (order[i] != 6) fail("a strict queue waited behind another");
    order.delete();
    set_queue(6, 1, 0, 64, RING * 3 / 4);

    // congestion and overflow on a stopped queue
    reg_write_word(12'h001, 32'h2);
    set_queue(7, 1, 0, 64, 20);
    settle_config();
    for (int n = 0; n < 8; n++) send(7, 6, 1, n % 2, 6);
    for (int n = 0; n < 30; n++) send(7, 9, 1, 0, 9);
    for (int n = 0; n < 20; n++) send(4, 1, 1, 0, 1);
    reg_write_word(12'h001, 32'h3);
    settle_config();
    drain();
    check_stats();
  endtask

  task automatic test_reset_ingress();
    logic [31:0] value;
    int          waited;
    fork
      random_traffic(150);
      begin
        repeat (300) @(posedge clk_in);
        start_read(busiest_counter(0), $urandom_range(12, 19));
        hold_source = 1;
        reset_ingress(5);
        // a header offered in the first cycle after the reset ends
        send(2, 1, 1, 0, 1);
        hold_source = 0;
        repeat (200) @(posedge clk_in);
        start_read(busiest_counter(0), $urandom_range(12, 19));
        reset_ingress(12);

        // a reset just ahead of the edge that would take an offered word
        repeat (100) @(posedge clk_in);
        waited = 0;
        do begin
          @(negedge clk_in);
          #(in_ns * 0.1);
          waited++;
        end while (!(in_valid && in_ready) && waited < 1000);
        if (!(in_valid && in_ready)) fail("no word was offered for the reset");
        reset_ingress(4);
      end
    join
    drain();
    reg_read_word(12'h100 + 12'(2 * 16) + 4, value);
    if (int'(value) != rx_packets[2]) fail("ingress counters did not restart with the ingress reset");
  endtask

  task automatic test_reset_egress();
    logic [31:0] value;
    fork
      random_traffic(150);
      begin
        repeat (300) @(posedge clk_eg);
        start_read(busiest_counter(1), $urandom_range(18, 26));
        reset_egress(6);
        // a register read of egress state in the first cycle after the reset ends
        wait (!reading);
        reg_read_word(12'h10c, value);
        repeat (250) @(posedge clk_eg);
        start_read(busiest_counter(1), $urandom_range(18, 26));
        reset_egress(3);
      end
    join
    drain();
    check_counter(12'h100 + 12'(3 * 16) + 12, tx_packets[3], "tx_packets[3] after egress reset");
  endtask

  task automatic test_reset_register();
    set_queue(1, 0, 0, 64, RING * 3 / 4);
    settle_config();
    fork
      random_traffic(120, 8'b1111_1101);
      begin
        repeat (100) @(posedge clk_reg);
        reset_register(4);
        settle_config();
        repeat (100) @(posedge clk_reg);
        reset_register(2);
        settle_config();
      end
    join
    // the reset restored the default, so queue 1 carries traffic again
    for (int n = 0; n < 10; n++) send(1, 3, 1, 0, 3);
    drain();
  endtask

  // CONFIGURATION AFTER A REGISTER RESET
  // The first access after rst_reg_n must see both domains running, and writes made just after it
  // must reach the egress before STATUS shows nothing pending.
  task automatic test_config_after_reg_reset();
    logic [31:0] value;
    int          busiest = 0;

    // first access
    plain_traffic(24);
    drain();
    for (int q = 1; q < QUEUES; q++) if (rx_packets[q] > rx_packets[busiest]) busiest = q;
    for (int round = 0; round < 8; round++) begin
      hold_register_reset($urandom_range(2, 31));
      if (round % 2) begin
        read_after_reset(12'h002, value);
        if (value[1:0] != 2'b11)
          fail($sformatf("STATUS reads %h in the first cycle after a register reset, with both domains running", value));
      end else begin
        read_after_reset(12'h104 + 12'(busiest * 16), value);
        if (int'(value) != rx_packets[busiest])
          fail($sformatf("rx_packets[%0d] reads %0d in the first cycle after a register reset, expected %0d",
                         busiest, value, rx_packets[busiest]));
      end
      settle_config();
    end

    // a queue write and CTRL = 2 just after the reset
    for (int round = 0; round < 280; round++) begin
      int x = $urandom_range(0, QUEUES - 1);
      int q = $urandom_range(0, QUEUES - 1);
      int leaving;
      hold_register_reset($urandom_range(2, 31));
      repeat ($urandom_range(0, 7)) @(negedge clk_reg);
      set_queue(x, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(1, 255), $urandom_range(0, 255));
      reg_write_word(12'h001, 32'h2);
      wait_status_idle();
      reg_read_word(12'h001, value);
      if (value != 32'h2) fail($sformatf("CTRL reads %h after a write of 2", value));
      if (!queue_on[q]) q = (q + 1) % QUEUES;
      leaving = delivered;
      send(q, 3, 1, 0, 3);
      repeat (60) @(posedge clk_eg);
      if (delivered != leaving) fail($sformatf("round %0d: a packet left after CTRL = 2 had reached both domains", round));
      reg_write_word(12'h001, 32'h3);
      settle_config();
      drain();
    end
  endtask

  // REGISTER RESET DURING A TRANSFER
  // One-word packets to a queue that the old, the new and the default settings all admit must go
  // on through register resets that meet a configuration transfer in flight.
  task automatic test_reg_reset_in_transfer();
    int q = $urandom_range(0, QUEUES - 1);
    bit streaming = 1;
    bit paused = 0;

    // q starts enabled, so that its old setting admits the stream too
    set_queue(q, 1, $urandom_range(0, 1), $urandom_range(1, 255), $urandom_range(0, 255));
    settle_config();
    fork
      while (streaming) begin
        if (!paused && packets_held(q) < DESC_DEPTH - 1 && words_held(q) < RING - 8) send(q, 1, 1, 0, 1);
        else @(negedge clk_in);
      end

      begin
        for (int round = 0; round < 36; round++) begin
          logic [31:0] counted;
          int          base, model_base;
          repeat ($urandom_range(10, 40)) @(negedge clk_reg);
          reg_read_word(12'h108 + 12'(q * 16), counted);
          base = int'(counted);
          model_base = drop_other[q];
          case (round % 3)
            // up to three writes that keep q enabled, then the reset
            0: begin
              int writes = $urandom_range(1, 3);
              for (int n = 0; n < writes; n++) begin
                int other = $urandom_range(0, QUEUES - 1);
                case ($urandom_range(0, 2))
                  0: set_queue(q, 1, $urandom_range(0, 1), $urandom_range(1, 255), $urandom_range(0, 255));
                  1: if (other != q) set_queue(other, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(1, 255),
                                               $urandom_range(0, 255));
                     else reg_write_word(12'h001, 32'h3);
                  default: reg_write_word(12'h001, 32'h3);
                endcase
              end
              repeat ($urandom_range(1, writes == 1 ? 2 : 10)) @(negedge clk_reg);
              hold_register_reset(6);
            end

            // a second reset as the defaults go out
            1: begin
              hold_register_reset(6);
              repeat ($urandom_range(2, 7)) @(negedge clk_reg);
              hold_register_reset(6);
            end

            // a reset as the configuration is sent again after an ingress or egress reset
            default: begin
              if (round % 2) begin
                @(posedge clk_in);
                reset_ingress($urandom_range(3, 8));
                base = 0;
                model_base = 0;
              end else begin
                // the source stops first, so that the flush drops no packet
                paused = 1;
                do @(negedge clk_in); while (in_valid);
                repeat (3) @(posedge clk_eg);
                reset_egress($urandom_range(3, 8));
                paused = 0;
              end
              repeat ($urandom_range(6, 8)) @(negedge clk_reg);
              hold_register_reset(6);
            end
          endcase
          settle_config();
          reg_read_word(12'h108 + 12'(q * 16), counted);
          if (int'(counted) - base != drop_other[q] - model_base)
            fail($sformatf("round %0d: drop_other[%0d] went up by %0d, expected %0d", round, q, int'(counted) - base,
                           drop_other[q] - model_base));
        end
        streaming = 0;
      end
    join
    drain();
  endtask

  // STATUS AFTER AN INGRESS RESET
  // Once STATUS shows nothing pending after rst_in_n, the ingress must judge packets against the
  // configured threshold and no longer against its reset value.
  task automatic test_status_after_in_reset();
    for (int round = 0; round < 30; round++) begin
      int q = $urandom_range(0, QUEUES - 1);
      int target = $urandom_range(13, 22);
      int words = 0;
      int length;
      reg_write_word(12'h001, 32'h2);
      set_queue(q, 1, 0, 64, 8);
      settle_config();
      while (words < target) begin
        length = $urandom_range(1, target - words < 6 ? target - words : 6);
        send(q, length, 1, 0, length);
        words += length;
      end
      repeat (10) @(posedge clk_in);

      fork
        reset_ingress($urandom_range(4, 11));
        begin
          @(negedge rst_in_n);
          repeat (3) @(posedge clk_reg);
          wait_status_idle();
        end
      join

      // discard eligible over the threshold of 8
      length = $urandom_range(1, 3);
      send(q, length, 1, 1, length);
      repeat (10) @(posedge clk_in);
      check_counter(12'h106 + 12'(q * 16), drop_congested[q], $sformatf("round %0d: drop_congested[%0d]", round, q));
      reg_write_word(12'h001, 32'h3);
      set_queue(q, 1, 0, 64, RING * 3 / 4);
      settle_config();
      drain();
    end
  endtask

  // INGRESS COUNTER READ DURING AN EGRESS RESET
  // A read of an ingress counter while the egress alone is in reset must be answered within about
  // ten cycles of the slower clock, with the count or with zero.
  function automatic int ingress_count(int q, int field);
    case (field)
      4:       return rx_packets[q];
      5:       return rx_words[q];
      6:       return drop_congested[q];
      7:       return drop_overflow[q];
      8:       return drop_other[q];
      default: return bad_headers;
    endcase
  endfunction

  task automatic test_ingress_read_in_flush();
    real slower = in_ns > reg_ns ? in_ns : reg_ns;
    plain_traffic(60);
    drain();
    for (int round = 0; round < 6; round++) begin
      int hold = $urandom_range(130, 530);
      fork
        reset_egress(hold);
        begin
          @(negedge rst_eg_n);
          for (int n = 0; n < 3; n++) begin
            int          q = $urandom_range(0, QUEUES - 1);
            int          field = $urandom_range(3, 8);
            logic [11:0] addr = field == 3 ? 12'h003 : 12'h100 + 12'(q * 16) + 12'(field);
            int          want = ingress_count(q, field);
            logic [31:0] value;
            realtime     start;
            repeat ($urandom_range(2, hold / 4)) @(negedge clk_reg);
            if (rst_eg_n) break;
            start = $realtime;
            reg_read_word(addr, value);
            if ($realtime - start > 20 * slower)
              fail($sformatf("ingress counter 0x%h took %0.1f ns to read during an egress reset", addr, $realtime - start));
            if (int'(value) != want && value != 0)
              fail($sformatf("ingress counter 0x%h reads %0d during an egress reset, expected %0d or 0", addr, value, want));
          end
        end
      join
      settle_config();
    end
    plain_traffic(20);
    drain();
  endtask

  // ONE-WORD PACKETS OF THE WRONG LENGTH
  // A header that is also the last word must be counted where the same header is counted on a
  // longer packet that ends short of its length.
  task automatic read_drop_counts(int q, output int counts [4]);
    logic [31:0] value;
    int          fields [4] = '{4, 6, 7, 8};
    repeat (6) @(posedge clk_in);
    for (int i = 0; i < 4; i++) begin
      reg_read_word(12'h100 + 12'(q * 16) + 12'(fields[i]), value);
      counts[i] = int'(value);
    end
  endtask

  task automatic test_one_word_wrong_length();
    plain_traffic(20);
    drain();
    for (int round = 0; round < 16; round++) begin
      int q = $urandom_range(0, QUEUES - 1);
      int length = $urandom_range(3, MAX_WORDS - 1);
      int kind = $urandom_range(1, 14);
      bit eligible = round % 2;
      int start [4], longer [4], single [4];
      bit same = 1;
      read_drop_counts(q, start);
      send(q, length, kind, eligible, $urandom_range(2, length - 1));
      read_drop_counts(q, longer);
      send(q, length, kind, eligible, 1);
      read_drop_counts(q, single);
      for (int i = 0; i < 4; i++) if (single[i] - longer[i] != longer[i] - start[i]) same = 0;
      if (!same)
        fail($sformatf("queue %0d, length %0d, bit 12 %0d: a short packet counts %0d %0d %0d %0d, a one-word packet %0d %0d %0d %0d (received, congested, overflow, other)",
                       q, length, eligible, longer[0] - start[0], longer[1] - start[1], longer[2] - start[2],
                       longer[3] - start[3], single[0] - longer[0], single[1] - longer[1], single[2] - longer[2],
                       single[3] - longer[3]));
    end
  endtask

  // DEFICIT AFTER A CHANGE FROM STRICT TO DRR
  // A strict queue made DRR while it sends may send no more than the packets already chosen, a
  // quantum and one packet before another backlogged DRR queue gets its turn. With 2-word packets
  // and a quantum of 4 that is 12 words, 6 of them for the output FIFO and the packet in SEND.
  task automatic test_deficit_mode_change();
    for (int round = 0; round < 40; round++) begin
      int q = $urandom_range(0, QUEUES - 1);
      int r = (q + $urandom_range(1, QUEUES - 1)) % QUEUES;
      bit feeding = 1;
      bit turned = 0;
      int words = 0;
      set_queue(q, 1, 1, 4, RING * 3 / 4);
      set_queue(r, 1, 0, 255, RING * 3 / 4);
      settle_config();
      order.delete();

      fork
        // q backlogged, r with a few packets waiting
        while (feeding) begin
          if (packets_held(q) < DESC_DEPTH - 2) send(q, 2, 1, 0, 2);
          else if (packets_held(r) < 3) send(r, 2, 1, 0, 2);
          else @(negedge clk_in);
        end

        begin
          int sent = 0;
          int next;
          int waited = 0;
          while (sent < 4) begin
            @(posedge clk_eg);
            sent = 0;
            foreach (order[i]) if (order[i] == q) sent++;
          end
          repeat ($urandom_range(0, 8)) @(negedge clk_reg);
          set_queue(q, 1, 0, 4, RING * 3 / 4);
          settle_config();
          next = order.size();
          while (!turned && words <= 600 && waited < 4000) begin
            if (order.size() <= next) begin
              @(posedge clk_eg);
              waited++;
            end else begin
              if (order[next] == r) turned = 1;
              else if (order[next] == q) words += 2;
              next++;
              waited = 0;
            end
          end
          feeding = 0;
        end
      join

      if (words > 12)
        fail($sformatf("round %0d: queue %0d sent %0d words after turning DRR, before queue %0d sent", round, q, words, r));
      else if (!turned)
        fail($sformatf("round %0d: queue %0d never sent after queue %0d turned DRR", round, r, q));
      drain();
      set_queue(q, 1, 0, 64, RING * 3 / 4);
      set_queue(r, 1, 0, 64, RING * 3 / 4);
      settle_config();
      order.delete();
    end
  endtask

  // SETTINGS AFTER A DOMAIN'S OWN RESET
  // A domain that leaves its own reset must admit or send packets only as the configuration held on
  // the register side allows, never on its reset values. Each round sets a configuration that
  // differs from them, resets one domain for 3 to 10 cycles of the slowest clock and offers one-word
  // packets from the first cycle on.
  int shown_out = 0;  // egress cycles with out_valid high

  always @(posedge clk_eg) if (rst_eg_n && out_valid) shown_out++;

  function automatic real slowest_ns();
    real slowest = in_ns;
    if (eg_a_ns > slowest) slowest = eg_a_ns;
    if (eg_b_ns > slowest) slowest = eg_b_ns;
    if (reg_ns > slowest) slowest = reg_ns;
    return slowest;
  endfunction

  task automatic open_every_queue();
    reg_write_word(12'h001, 32'h3);
    accepting = 1;
    for (int q = 0; q < QUEUES; q++) set_queue(q, 1, 0, 64, RING * 3 / 4);
    settle_config();
  endtask

  task automatic test_settings_after_in_reset();
    open_every_queue();
    for (int round = 0; round < 8; round++) begin
      for (int part = 0; part < 2; part++) begin
        int          q = $urandom_range(0, QUEUES - 1);
        int          hold = $urandom_range(3, 10);
        int          shown;
        logic [31:0] value;
        string       setting = part == 0 ? "CTRL = 1" : "queue disabled";

        // ingress closed, or queue q alone disabled
        if (part == 0) begin
          reg_write_word(12'h001, 32'h1);
          accepting = 0;
        end else begin
          set_queue(q, 0, 0, 64, RING * 3 / 4);
        end
        wait_status_idle();
        shown = shown_out;

        @(posedge clk_in);
        reset_ingress(int'($ceil(hold * slowest_ns() / in_ns)));
        for (int n = 0; n < 30; n++) send(q, 1, 1, 0, 1);
        repeat (200) @(posedge clk_in);
        reg_read_word(12'h104 + 12'(q * 16), value);
        if (value != 0)
          fail($sformatf("round %0d, %s: rx_packets[%0d] reads %0d after an ingress reset of %0d cycles", round,
                         setting, q, value, hold));
        if (shown_out != shown)
          fail($sformatf("round %0d, %s: out_valid was high for %0d cycles after an ingress reset", round, setting,
                         shown_out - shown));
        check_counter(12'h108 + 12'(q * 16), drop_other[q], $sformatf("round %0d, %s: drop_other[%0d]", round, setting, q));

        // the queue carries packets again once the settings are restored
        open_every_queue();
        for (int n = 0; n < 2; n++) send(q, 1, 1, 0, 1);
        drain();
      end
    end
  endtask

  // The egress alternates between its two clocks, changing over in the reset, because on the
  // slower clk_eg_b the configuration reaches the egress later, measured against the ingress. Two
  // rounds in three write the current setting again in the last cycles of the reset, so that the
  // egress leaves its reset with a transfer under way and waits for the one after it.
  task automatic test_settings_after_eg_reset();
    bit start_mode = eg_clk_sel;
    open_every_queue();
    for (int round = 0; round < 12; round++) begin
      for (int part = 0; part < 2; part++) begin
        int    q = $urandom_range(0, QUEUES - 1);
        int    hold = $urandom_range(3, 10);
        bit    mode = start_mode ^ round[0];
        int    cycles = int'($ceil(hold * slowest_ns() / (mode ? eg_b_ns : eg_a_ns)));
        int    shown;
        string setting = part == 0 ? "CTRL = 2" : "queue disabled";

        // scheduler stopped, or queue q alone disabled
        if (part == 0) reg_write_word(12'h001, 32'h2);
        else           set_queue(q, 0, 0, 64, RING * 3 / 4);
        wait_status_idle();
        drain();
        shown = shown_out;

        // The packets wait at the port through the reset, so that each goes in as soon as the
        // flush ends and the ingress takes it.
        fork
          reset_egress(cycles);
          begin
            @(negedge rst_eg_n);
            eg_clk_sel = mode;
            for (int n = 0; n < 12; n++) send(part == 0 ? (q + n % 3) % QUEUES : q, 1, 1, 0, 1);
          end
          if (round % 3 != 0) begin
            @(negedge rst_eg_n);
            repeat (cycles - $urandom_range(1, 6)) @(negedge clk_eg);
            if (part == 0) reg_write_word(12'h001, 32'h2);
            else           set_queue(q, 0, 0, 64, RING * 3 / 4);
          end
        join
        repeat (200) @(posedge clk_eg);
        if (shown_out != shown)
          fail($sformatf("round %0d, %s, egress on %s: out_valid was high for %0d cycles after an egress reset of %0d cycles",
                         round, setting, mode ? "clk_eg_b" : "clk_eg_a", shown_out - shown, hold));

        open_every_queue();
        drain();
      end
    end

    // back to the run's own mode, with the queues empty
    fork
      reset_egress(4);
      begin
        @(negedge rst_eg_n);
        eg_clk_sel = start_mode;
      end
    join
    settle_config();
  endtask

  // WATCHDOG
  initial begin
    #(3ms);
    $display("ERROR: watchdog expired in test %s", test);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  // A run may name several tests, separated by commas, to run one after the other.
  function automatic void split_tests(string list, ref string names [$]);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    logic [31:0] id;
    string       tests [$];
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stalls     = test != "traffic";
    eg_clk_sel = test == "mode_b";
    for (int q = 0; q < QUEUES; q++) begin
      queue_on[q] = 1;
      threshold[q] = RING * 3 / 4;
    end
    clear_ingress_counts();
    clear_egress_counts();

    #(3 * reg_ns);
    rst_reg_n = 1;
    rst_in_n  = 1;
    rst_eg_n  = 1;
    reg_read_word(12'h000, id);
    if (id != {8'h50, 8'(QUEUES), 8'(DW), 8'(DESC_DEPTH)}) fail($sformatf("ID reads %h", id));

    split_tests(test, tests);
    foreach (tests[i]) begin
      // a test that follows another starts from empty queues, whatever the one before left behind
      if (i > 0) begin
        drain();
        for (int q = 0; q < QUEUES; q++) begin
          expected[q].delete();
          released[q].delete();
          released_words[q].delete();
          outstanding_words[q] = 0;
          outstanding_packets[q] = 0;
        end
      end
      case (tests[i])
        "traffic", "stalls", "mode_b": test_traffic();
        "errors":                      test_errors();
        "scheduler":                   test_scheduler();
        "reset_in":                    test_reset_ingress();
        "reset_eg":                    test_reset_egress();
        "reset_reg":                   test_reset_register();
        "config_after_reg_reset":      test_config_after_reg_reset();
        "reg_reset_in_transfer":       test_reg_reset_in_transfer();
        "status_after_in_reset":       test_status_after_in_reset();
        "ingress_read_in_flush":       test_ingress_read_in_flush();
        "one_word_wrong_length":       test_one_word_wrong_length();
        "deficit_mode_change":         test_deficit_mode_change();
        "settings_after_in_reset":     test_settings_after_in_reset();
        "settings_after_eg_reset":     test_settings_after_eg_reset();
        default:                       fail({"no test named ", tests[i]});
      endcase
    end

    if (delivered == 0) fail("no packet was delivered");
    $display("%0d packets delivered", delivered);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
