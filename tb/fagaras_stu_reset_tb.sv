`timescale 1ns/1ps

module fagaras_stu_reset_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic ingress_ready;
  logic egress_a_valid;
  logic egress_b_valid;
  logic [255:0] egress_a_data;
  logic [255:0] egress_b_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  int failures = 0;

  fagaras_stu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(1'b0),
    .ingress_ready(ingress_ready),
    .ingress_data(256'd0),
    .egress_a_valid(egress_a_valid),
    .egress_a_ready(1'b1),
    .egress_a_data(egress_a_data),
    .egress_b_valid(egress_b_valid),
    .egress_b_ready(1'b1),
    .egress_b_data(egress_b_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.4445 clk = ~clk;

  initial begin
    #1.237;
    forever #2.5 reg_clk = ~reg_clk;
  end

  task automatic check_controls(string when);
    if ($isunknown({ingress_ready, egress_a_valid, egress_b_valid, reg_ack})) begin
      failures++;
      $display("unknown control output %s at %0.3f ns: ingress_ready %b egress_a_valid %b egress_b_valid %b reg_ack %b",
               when, $realtime, ingress_ready, egress_a_valid, egress_b_valid, reg_ack);
    end
  endtask

  // both resets from an unknown start, longer than their minimum lengths
  initial begin
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #3.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40;
    check_controls("during reset");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (60) begin
      @(negedge clk);
      check_controls("after reset");
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d samples with an unknown control output", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
