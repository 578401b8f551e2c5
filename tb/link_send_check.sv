module link_send_check (
  input logic src_clk,
  input logic src_rst,
  input logic src_send,
  input logic src_busy
);

  import tb_pkg::*;

  int link;

  initial link = tb_link_register($sformatf("%m"));

  // a send refused while busy is lost, and a send held past its load is taken again once busy falls,
  // so outside the reset every send must find the link free
  assert property (@(posedge src_clk) src_send && !src_rst |-> !src_busy)
    else $error("send raised while the link is busy");

  always @(posedge src_clk)
    if (src_send && !src_rst)
      tb_link_checked(link);

endmodule

bind cdc_handshake link_send_check send_check (.src_clk, .src_rst, .src_send, .src_busy);
