// Checks bound into the packet buffer for hazards that a zero-delay run does not show.

// RUNS
// The Gray check is on in the traffic and reset runs, the others in the reset runs alone.
function automatic bit pktbuf_check_on(bit resets_only);
  string test = "traffic";
  void'($value$plusargs("test=%s", test));
  if (test inside {"reset_in", "reset_eg", "reset_reg"}) return 1'b1;
  return !resets_only && test inside {"traffic", "stalls", "mode_b"};
endfunction

// GRAY POINTERS
// A pointer that crosses into another domain may change by one bit per source cycle at most, so
// that a destination edge can never catch a mix of old and new bits. Reset is left out, since the
// destination is held in the same reset.
module pktbuf_gray_check #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] gray
);

  bit               active;
  bit               primed;
  logic [WIDTH-1:0] last;
  int               steps;

  initial active = pktbuf_check_on(1'b0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      if (active && primed && $countones(gray ^ last) > 1) begin
        steps++;
        if (steps <= 3)
          pktbuf_tb.fail($sformatf("%m: Gray pointer went from %b to %b in one source cycle", last, gray));
      end
      last   <= gray;
      primed <= 1'b1;
    end
  end

endmodule

// RESET ASSERTION
// Neither rst_in_n nor rst_reg_n clears the ring write commits, the write side of the descriptor
// FIFOs or the SRAM write enables and address. What these capture at the next clk_in edge must not
// change when either reset is asserted, because a change inside the setup window can be captured
// half old and half new. The address counts only with its enable. The egress reset is left out,
// since its flush clears the commits, the descriptor FIFOs and the enables.
module pktbuf_reset_check #(
  parameter int QUEUES    = 8,
  parameter int ADDR_BITS = 7
) (
  input logic                 clk,
  input logic                 rst_in_n,
  input logic                 rst_reg_n,
  input logic                 flush_n,
  input logic [QUEUES-1:0]    commit,
  input logic [7:0]           commit_length,
  input logic                 write,
  input logic [2:0]           write_queue,
  input logic [ADDR_BITS-1:0] write_addr
);

  localparam int WIDTH = QUEUES + 8 + 1 + 3 + ADDR_BITS;

  bit               active;
  bit               armed;
  string            cause;
  logic [WIDTH-1:0] settled;
  logic [WIDTH-1:0] capture;

  initial active = pktbuf_check_on(1'b1);

  assign capture = {commit, |commit ? commit_length : 8'd0,
                 write, write ? {write_queue, write_addr} : (3 + ADDR_BITS)'(0)};

  // Taken on the port edge, a delta ahead of the synchronised reset that clears the ingress.
  always @(negedge rst_in_n or negedge rst_reg_n) begin
    if (active && flush_n && !armed) begin
      settled = capture;
      armed  = 1'b1;
      cause  = !rst_in_n ? "rst_in_n" : "rst_reg_n";
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      if (flush_n && capture !== settled)
        pktbuf_tb.fail($sformatf("%s changed the ingress commit and write inputs from %h to %h ahead of the clk_in edge",
                                 cause, settled, capture));
      armed = 1'b0;
    end
  end

endmodule

// PORT CAPTURE
// A word offered as rst_in_n falls must be taken whole or not at all. The capture enables and data
// inputs of the registers behind the ingress port that the reset does not clear must therefore stay
// still from the fall of rst_in_n to the next clk_in edge, or skew can capture a mix of two words.
// A change after the source has moved its own inputs is not the reset's, so the rest of that window
// goes unjudged.
module pktbuf_capture_check #(
  parameter int PORT_WIDTH = 34,
  parameter int WIDTH      = 35
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [PORT_WIDTH-1:0] port,
  input logic [WIDTH-1:0]      capture
);

  bit                    active;
  bit                    armed;
  bit                    moved;
  realtime               moved_at;
  logic [WIDTH-1:0]      latest;
  logic [WIDTH-1:0]      settled;
  logic [WIDTH-1:0]      changed;
  logic [PORT_WIDTH-1:0] port_latest;
  logic [PORT_WIDTH-1:0] port_settled;

  initial active = pktbuf_check_on(1'b1);

  // Transparent only out of reset, so that it keeps the values from before the fall although the
  // asynchronous clears that the fall starts settle in the same time step.
  always @(rst_n or port or capture) begin
    if (rst_n) begin
      latest      = capture;
      port_latest = port;
    end
  end

  always @(negedge rst_n) begin
    if (active && !armed) begin
      settled      = latest;
      port_settled = port_latest;
      armed        = 1'b1;
      moved        = 1'b0;
    end
  end

  always @(port or capture) begin
    if (armed && !moved) begin
      if (port !== port_settled) begin
        armed = 1'b0;
      end else if (capture !== settled) begin
        moved    = 1'b1;
        moved_at = $realtime;
        changed  = capture;
      end
    end
  end

  // A change at the edge itself belongs to the edge.
  always @(posedge clk) begin
    if (armed) begin
      if (!moved && capture !== settled) begin
        moved   = 1'b1;
        changed = capture;
      end else if (moved && moved_at == $realtime) begin
        moved = 1'b0;
      end
      if (moved)
        pktbuf_tb.fail($sformatf("rst_in_n changed what the ingress port registers capture from %h to %h (bits %h) ahead of the clk_in edge",
                                 settled, changed, settled ^ changed));
      armed = 1'b0;
    end
  end

endmodule

// COUNTER SNAPSHOTS
// A snapshot must stay still from the rise of its acknowledge until the register side has answered
// the read, resets included. The register side copies it two edges behind the acknowledge, so a
// bit cleared inside that window is captured at random.
module pktbuf_snapshot_check #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             rst_n,
  input logic             answered,
  input logic             ack,
  input logic [WIDTH-1:0] data
);

  bit               active;
  bit               open;
  logic [WIDTH-1:0] held;

  initial active = pktbuf_check_on(1'b1);

  always @(posedge ack) begin
    if (active && rst_n) begin
      open = 1'b1;
      held = data;
    end
  end

  always @(negedge rst_n) open = 1'b0;

  always @(posedge clk) begin
    if (open) begin
      if (answered) begin
        open = 1'b0;
      end else if (data !== held) begin
        pktbuf_tb.fail($sformatf("%m: snapshot went from %h to %h before the register side took it", held, data));
        open = 1'b0;
      end
    end
  end

endmodule

// BINDINGS
// The signal names below are the design's own. A mend that renames them must rename them here.
bind pktbuf_ptr_sync pktbuf_gray_check #(.WIDTH(WIDTH)) u_gray_check (
  .clk(src_clk), .rst_n(src_rst_n), .gray(src_gray)
);

bind pktbuf pktbuf_reset_check #(.QUEUES(QUEUES), .ADDR_BITS(RING_BITS)) u_reset_check (
  .clk(clk_in), .rst_in_n(rst_in_n), .rst_reg_n(rst_reg_n), .flush_n(flush_n),
  .commit(desc_push), .commit_length(desc_length_in),
  .write(u_ingress.write), .write_queue(u_ingress.queue_now), .write_addr(u_ingress.ptr_now[RING_BITS-1:0])
);

// port_taken, port_word and port_last are the registers behind the ingress port that rst_in_n does
// not clear at once, and word_held takes port_taken. Their enable and inputs are written out here,
// since no net carries them all. A mend that captures them from other terms must change this binding.
bind pktbuf pktbuf_capture_check #(.PORT_WIDTH(DATA_WIDTH + 2), .WIDTH(DATA_WIDTH + 3)) u_capture_check (
  .clk(clk_in), .rst_n(rst_in_n), .port({in_valid, in_data, in_last}),
  .capture({u_ingress.take,
            u_ingress.port_taken,
            u_ingress.take ? {u_ingress.in_data, u_ingress.in_last} : (DATA_WIDTH + 1)'(0)})
);

bind pktbuf pktbuf_snapshot_check #(.WIDTH(COUNT_WIDTH)) u_in_snapshot_check (
  .clk(clk_reg), .rst_n(rst_reg_n), .answered(reg_rvalid), .ack(in_snap_ack), .data(in_snap_data)
);

bind pktbuf pktbuf_snapshot_check #(.WIDTH(COUNT_WIDTH)) u_eg_snapshot_check (
  .clk(clk_reg), .rst_n(rst_reg_n), .answered(reg_rvalid), .ack(eg_snap_ack), .data(eg_snap_data)
);
