module stu_slice_config
  import stu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // register access
  input  logic         request,
  input  logic         write,
  input  logic [3:0]   address,
  input  logic [31:0]  write_data,
  output logic         ack,
  output logic [31:0]  read_data,

  // table access
  input  logic         tables_idle,
  output logic         hold,
  output logic         entry_access,
  output logic         path_access,
  output logic         counter_access,
  output logic         table_write,
  output logic [8:0]   table_index,
  output logic [127:0] table_data,
  input  logic [63:0]  entry_read_data,
  input  logic [127:0] path_read_data,
  input  logic [63:0]  counter_read_data
);

  logic request_q;
  logic write_q;
  logic [3:0] address_q;
  logic [31:0] data_q;
  logic input_clk;

  logic [31:0] stage [4];
  logic [127:0] result;
  logic result_clk;
  logic [127:0] result_next;
  logic [31:0] register_value;

  logic command;
  logic performed;
  logic access;
  logic [1:0] table_select;

  // access registers
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  stu_clock_gate u_input_gate (
    .clk(clk),
    .enable(request),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_q <= write;
    address_q <= address;
    data_q <= write_data;
  end

  // staging registers, kept through reset
  for (genvar i = 0; i < 4; i++) begin : g_stage
    logic gated_clk;
    logic [31:0] data;

    stu_clock_gate u_gate (
      .clk(clk),
      .enable(request_q && write_q && address_q == REG_STAGE0 + 4'(i)),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= data_q;
    end

    assign stage[i] = data;
  end

  assign table_data = {stage[3], stage[2], stage[1], stage[0]};

  // command
  assign command = request_q && write_q && address_q == REG_COMMAND;
  assign table_select = data_q[COMMAND_TABLE_LSB +: 2];
  assign table_write = data_q[COMMAND_WRITE];
  assign table_index = data_q[COMMAND_INDEX_LSB +: 9];

  // the access waits for the stages that read the tables to drain
  assign access = hold && tables_idle && !performed;
  assign entry_access = access && table_select == TABLE_ENTRY;
  assign path_access = access && table_select == TABLE_PATH;
  assign counter_access = access && table_select == TABLE_COUNTER;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else if (command) begin
      hold <= 1'b1;
    end else if (performed) begin
      hold <= 1'b0;
    end
  end

  // answer, kept through reset
  always_ff @(posedge clk) begin
    performed <= access;
  end

  // result registers, kept through reset
  always_comb begin
    case (table_select)
      TABLE_ENTRY: result_next = {64'b0, entry_read_data};
      TABLE_PATH: result_next = path_read_data;
      TABLE_COUNTER: result_next = {64'b0, counter_read_data};
      default: result_next = '0;
    endcase
  end

  stu_clock_gate u_result_gate (
    .clk(clk),
    .enable(performed && (!table_write || table_select == 2'd3)),
    .test_enable(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

  // read data
  always_comb begin
    if (address_q[3:2] == REG_STAGE0[3:2]) begin
      register_value = stage[address_q[1:0]];
    end else if (address_q[3:2] == REG_RESULT0[3:2]) begin
      register_value = result[32 * address_q[1:0] +: 32];
    end else if (address_q == REG_INFO) begin
      register_value = {24'b0, 4'(EGRESS_BUFFER_DEPTH), 4'(INPUT_QUEUE_DEPTH)};
    end else begin
      register_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    ack <= request_q && !command || performed;
    read_data <= request_q && !write_q ? register_value : '0;
  end

endmodule
