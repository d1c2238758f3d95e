module stu_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic       core_reset,
  output logic [3:0] slice_reset,
  output logic       core_gate,
  output logic       ingress_gate,
  output logic       reg_reset,
  output logic       reg_gate
);

  logic core_reset_sync;

  // core domain
  stu_reset_sync u_core_gate (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_gate)
  );

  stu_sync u_core_sync (
    .clk(clk),
    .async_in(!rst_n),
    .sync_out(core_reset_sync)
  );

  // the top and every slice take their reset from this one stage
  always_ff @(posedge clk) begin
    core_reset <= core_reset_sync;
    slice_reset <= {4{core_reset_sync}};
  end

  // ingress_ready resets high, so its gate must also span the core reset
  assign ingress_gate = core_gate | core_reset;

  // register port domain
  stu_reset_sync u_reg_gate (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .reset(reg_gate)
  );

  stu_sync u_reg_sync (
    .clk(reg_clk),
    .async_in(!reg_rst_n),
    .sync_out(reg_reset)
  );

endmodule
