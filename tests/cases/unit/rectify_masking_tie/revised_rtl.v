module compare (input [4:0] a, input [4:0] b, output reached);
  assign reached = a > b;
endmodule

module decode (input pkt_valid, input credit, input sop, input [5:0] state, input [2:0] qsel, output valid);
  assign valid = pkt_valid & credit & sop & (state == 6'd37) & (qsel == 3'd5);
endmodule

module write_enable (input valid, input last_word, input room, output wr);
  assign wr = valid & last_word & room;
endmodule

module rectify_masking_tie (
  input clk,
  input rst_n,
  input [5:0] state,
  input [2:0] qsel,
  input sop,
  input pkt_valid,
  input credit,
  input [4:0] cnt,
  input [4:0] len,
  input [4:0] free,
  input [4:0] need,
  input [1:0] data,
  input [2:0] row,
  output reg [15:0] rows,
  output reg [3:0] beats
);
  wire valid, last_word, room, wr;
  decode u_decode (.pkt_valid(pkt_valid), .credit(credit), .sop(sop), .state(state), .qsel(qsel), .valid(valid));
  compare u_last (.a(cnt), .b(len), .reached(last_word));
  compare u_room (.a(free), .b(need), .reached(room));
  write_enable u_wr (.valid(valid), .last_word(last_word), .room(room), .wr(wr));

  integer i;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rows <= 16'd0;
      beats <= 4'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1)
        if (wr && row == i) rows[2*i +: 2] <= data;
      if (valid) beats <= beats + 4'd1;
    end
endmodule
