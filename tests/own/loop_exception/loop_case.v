// Two single-cycle loops: a toggle with enable and a one-bit accumulator
module loop_case (clk, enable, term, out);
  input clk;
  input enable;
  input term;
  output [1:0] out;
  wire toggle_n;
  wire toggle_next;
  wire sum_n;
  wire sum_next;

  DFFHQNx1_ASAP7_75t_L \toggle[0]  (.CLK(clk), .D(toggle_next), .QN(toggle_n));
  XNOR2xp5_ASAP7_75t_L u_toggle (.A(toggle_n), .B(enable), .Y(toggle_next));
  INVx1_ASAP7_75t_L u_out0 (.A(toggle_n), .Y(out[0]));

  DFFHQNx1_ASAP7_75t_L \sum[0]  (.CLK(clk), .D(sum_next), .QN(sum_n));
  XNOR2xp5_ASAP7_75t_L u_sum (.A(sum_n), .B(term), .Y(sum_next));
  INVx1_ASAP7_75t_L u_out1 (.A(sum_n), .Y(out[1]));
endmodule
