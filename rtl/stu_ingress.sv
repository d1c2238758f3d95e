module stu_ingress
  import stu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  gate,
  input  logic                  ingress_valid,
  output logic                  ingress_ready,
  input  logic [LINK_WIDTH-1:0] ingress_data,
  output logic                  head_valid,
  output logic [LINK_WIDTH-1:0] head_data,
  input  logic                  pop
);

  logic                  ready;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  push;
  logic                  single;
  logic                  full_next;
  logic                  entry0_clk;
  logic                  entry1_clk;
  logic [LINK_WIDTH-1:0] entry0;
  logic [LINK_WIDTH-1:0] entry1;

  assign ingress_ready = ready & !gate;
  assign push = ingress_valid & ingress_ready;

  // two entries while ready is low, else one when the pointers differ
  assign single = write_pointer != read_pointer;
  assign head_valid = !ready | single;
  assign full_next = !pop & (!ready | (push & single));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready <= !full_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // entries
  stu_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(push & !write_pointer),
    .test_enable(test_mode),
    .gated_clk(entry0_clk)
  );

  stu_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(push & write_pointer),
    .test_enable(test_mode),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= ingress_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= ingress_data;
  end

  assign head_data = read_pointer ? entry1 : entry0;

endmodule
