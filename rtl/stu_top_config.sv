module stu_top_config
  import stu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // register access from the configuration master
  input  logic                      request,
  input  logic                      write,
  input  logic [3:0]                address,
  input  logic [31:0]               wdata,
  output logic                      ack,
  output logic [31:0]               rdata,

  // template tables, bit 0 for link A and bit 1 for link B
  output logic [1:0]                access_valid,
  output logic                      access_write,
  output logic [DA_INDEX_WIDTH-1:0] access_index,
  output logic [63:0]               access_wdata,
  input  logic [1:0]                access_taken,
  input  logic [63:0]               template_a_rdata,
  input  logic [63:0]               template_b_rdata
);

  localparam logic [31:0] INFO = {24'd0, 4'(EGRESS_BUFFER_DEPTH), 4'(INPUT_QUEUE_DEPTH)};

  logic [3:0][31:0] stage;
  logic [1:0][31:0] result;
  logic [1:0]       finished;
  logic             command;
  logic [1:0]       command_table;
  logic             template_command;
  logic             missing_table;
  logic             result_load;
  logic [63:0]      template_rdata;
  logic [31:0]      read_value;

  assign command = request & write & (address == REG_COMMAND);
  assign command_table = wdata[COMMAND_TABLE_LSB +: 2];
  assign template_command = command & !command_table[1];
  assign missing_table = command & command_table[1];

  // staging registers, kept through reset
  always_ff @(posedge clk) begin
    if (request & write & (address < REG_RESULT0)) begin
      stage[address[1:0]] <= wdata;
    end
  end

  assign access_wdata = {stage[1], stage[0]};

  // template access, held until the link has drained its template stage
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 2'b00;
    end else begin
      access_valid[0] <= (access_valid[0] & !access_taken[0]) | (template_command & !command_table[0]);
      access_valid[1] <= (access_valid[1] & !access_taken[1]) | (template_command & command_table[0]);
    end
  end

  // answer, kept through reset
  always_ff @(posedge clk) begin
    finished <= access_taken;
  end

  always_ff @(posedge clk) begin
    if (template_command) begin
      access_write <= wdata[COMMAND_WRITE];
      access_index <= wdata[COMMAND_INDEX_LSB +: DA_INDEX_WIDTH];
    end
  end

  // results, kept through reset; RESULT2 and RESULT3 read zero, as every top table is 64 bits
  assign template_rdata = finished[1] ? template_b_rdata : template_a_rdata;
  assign result_load = ((finished != 2'b00) & !access_write) | missing_table;

  always_ff @(posedge clk) begin
    if (result_load) begin
      result <= missing_table ? 64'd0 : template_rdata;
    end
  end

  // register reads
  always_comb begin
    case (address)
      4'd0, 4'd1, 4'd2, 4'd3: read_value = stage[address[1:0]];
      REG_RESULT0: read_value = result[0];
      REG_RESULT0 + 4'd1: read_value = result[1];
      REG_INFO: read_value = INFO;
      default: read_value = 32'd0;
    endcase
  end

  // a template command is answered once the access is done
  always_ff @(posedge clk) begin
    ack <= (request & !template_command) | (finished != 2'b00);
  end

  always_ff @(posedge clk) begin
    rdata <= (request & !write) ? read_value : 32'd0;
  end

endmodule
