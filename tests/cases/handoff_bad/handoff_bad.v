module handoff_bad (clk, a, b, y, spare);
  input clk;
  input a;
  input b;
  output y;
  output spare;

  wire n1;
  wire q;

  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk), .D(n1), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(y));
  fakeram_256x64 u_table ();
endmodule
