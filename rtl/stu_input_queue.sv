module stu_input_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             filled,
  output logic [WIDTH-1:0] head,
  output logic             credit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH-1:0] stored [DEPTH];

  function automatic logic [POINTER_WIDTH-1:0] advance(logic [POINTER_WIDTH-1:0] pointer);
    return pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      credit <= pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] data;

    stu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign stored[i] = data;
  end

  assign filled = count != '0;
  assign head = stored[read_pointer];

endmodule
