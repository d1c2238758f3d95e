module stu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  // asserts with reset_n, releases two edges after it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset <= first_stage;
    end
  end

endmodule
