module fagaras_stu
  import stu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress link from the parser
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [255:0] ingress_data,

  // egress links to the queue manager
  output logic         egress_a_valid,
  input  logic         egress_a_ready,
  output logic [255:0] egress_a_data,
  output logic         egress_b_valid,
  input  logic         egress_b_ready,
  output logic [255:0] egress_b_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
