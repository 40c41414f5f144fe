// ==========================================================================
// final.v  top netlist of the hand-made IR case
// ==========================================================================
module bressay_ste (clk);
  input clk;
  ste_tile u_tile0 (.clk(clk));
  ste_tile u_tile1 (.clk(clk));
  ste_tile u_tile2 (.clk(clk));
  ste_tile u_tile3 (.clk(clk));
  ste_xbar u_xbar (.clk(clk));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk));
endmodule
