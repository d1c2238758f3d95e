module stu_dispatch
  import stu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  head_valid,
  input  logic [LINK_WIDTH-1:0] head_data,
  output logic                  pop,
  input  logic [3:0]            credit_return,
  output logic [1:0]            west_valid,
  output logic [LINK_WIDTH-1:0] west_data,
  output logic [1:0]            east_valid,
  output logic [LINK_WIDTH-1:0] east_data
);

  localparam int CREDIT_WIDTH = $clog2(INPUT_QUEUE_DEPTH + 1);

  logic [1:0] target;
  logic [3:0] available;
  logic [3:0] taken;
  logic       west_clk;
  logic       east_clk;

  // handle bit 0 picks the column, bit 1 near or far
  assign target = head_data[DESC_HANDLE_LSB +: 2];
  assign pop = head_valid & available[target];
  assign taken[0] = pop & (target == 2'd0);
  assign taken[1] = pop & (target == 2'd1);
  assign taken[2] = pop & (target == 2'd2);
  assign taken[3] = pop & (target == 2'd3);

  // input queue credits, one counter a slice
  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] count;

    assign available[s] = count != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= CREDIT_WIDTH'(INPUT_QUEUE_DEPTH);
      end else begin
        count <= count - CREDIT_WIDTH'(taken[s]) + CREDIT_WIDTH'(credit_return[s]);
      end
    end
  end

  // column registers
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 2'b00;
      east_valid <= 2'b00;
    end else begin
      west_valid <= {taken[2], taken[0]};
      east_valid <= {taken[3], taken[1]};
    end
  end

  stu_clock_gate u_west_gate (
    .clk(clk),
    .enable(taken[0] | taken[2]),
    .test_enable(test_mode),
    .gated_clk(west_clk)
  );

  stu_clock_gate u_east_gate (
    .clk(clk),
    .enable(taken[1] | taken[3]),
    .test_enable(test_mode),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= head_data;
  end

  always_ff @(posedge east_clk) begin
    east_data <= head_data;
  end

endmodule
