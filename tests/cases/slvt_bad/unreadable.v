module stu_slice (a, y);
 input [9:0] a;
 output [9:0] y;
 wire [9:0] a;
 wire [9:0] y;
 INVx1_ASAP7_75t_SL u_inv0 (.A(a[0]), .Y(y[0]));
 INVx1_ASAP7_75t_SL u_inv1 (.A(a[1]), .Y(y[1]));
 INVx1_ASAP7_75t_L u_inv2 (.A(a[2]), .Y(y[2]));
 INVx1_ASAP7_75t_L u_inv3 (.A(a[3]), .Y(y[3]));
 INVx1_ASAP7_75t_R u_inv4 (.A(a[4]), .Y(y[4]));
 INVx1_ASAP7_75t_R u_inv5 (.A(a[5]), .Y(y[5]));
 INVx1_ASAP7_75t_R u_inv6 (.A(a[6]), .Y(y[6]));
 INVx1_ASAP7_75t_R u_inv7 (.A(a[7]), .Y(y[7]));
 INVx1_ASAP7_75t_R u_inv8 (.A(a[8]), .Y(y[8]));
 INVx1_ASAP7_75t_R u_inv9 (.A(a[9]), .Y(y[9])) extra;
 FILLER_ASAP7_75t_SL FILLER_0_1 ();
 TAPCELL_ASAP7_75t_SL TAP_1 ();
 DECAPx10_ASAP7_75t_SL DECAP_1 ();
endmodule
