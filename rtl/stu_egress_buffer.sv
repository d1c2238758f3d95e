module stu_egress_buffer
  import stu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,
  input  logic                      copy_valid,
  input  logic                      copy_link,
  input  logic                      copy_da_enable,
  input  logic [DA_INDEX_WIDTH-1:0] copy_da_index,
  input  logic [LINK_WIDTH-1:0]     copy_data,
  output logic                      copy_credit,
  output logic                      head_valid,
  output logic                      head_link,
  output logic                      head_da_enable,
  output logic [DA_INDEX_WIDTH-1:0] head_da_index,
  output logic [LINK_WIDTH-1:0]     head_data,
  input  logic                      pop
);

  localparam int INDEX_WIDTH = $clog2(EGRESS_BUFFER_DEPTH);
  localparam int ENTRY_WIDTH = 2 + DA_INDEX_WIDTH + LINK_WIDTH;

  // no full check, because the slice sends only against a credit
  logic [INDEX_WIDTH:0]                              write_pointer;
  logic [INDEX_WIDTH:0]                              read_pointer;
  logic [EGRESS_BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  for (genvar i = 0; i < EGRESS_BUFFER_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] word;

    stu_clock_gate u_gate (
      .clk(clk),
      .enable(copy_valid & (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {copy_link, copy_da_enable, copy_da_index, copy_data};
    end

    assign entry[i] = word;
  end

  assign head_valid = write_pointer != read_pointer;
  assign {head_link, head_da_enable, head_da_index, head_data} = entry[read_pointer[INDEX_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      copy_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (INDEX_WIDTH + 1)'(copy_valid);
      read_pointer <= read_pointer + (INDEX_WIDTH + 1)'(pop);
      copy_credit <= pop;
    end
  end

endmodule
