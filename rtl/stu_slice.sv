module stu_slice
  import stu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // scan is inserted into the netlist, so the rtl leaves these unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // header bus, bit 0 for this slice and bit 1 for the slice beyond
  input  logic [1:0]   hdr_valid,
  input  logic [255:0] hdr_data,
  output logic [1:0]   hdr_credit,

  // own copies
  output logic         copy_valid,
  output logic         copy_link,
  output logic         copy_da_enable,
  output logic [7:0]   copy_da_index,
  output logic [255:0] copy_data,
  input  logic         copy_credit,

  // copies of the slice beyond
  output logic         pass_valid,
  output logic         pass_link,
  output logic         pass_da_enable,
  output logic [7:0]   pass_da_index,
  output logic [255:0] pass_data,
  input  logic         pass_credit,

  // configuration
  input  logic [1:0]   cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // header feedthrough
  output logic         north_hdr_valid,
  output logic [255:0] north_hdr_data,
  input  logic         north_hdr_credit,

  // copy feedthrough
  input  logic         north_copy_valid,
  input  logic         north_copy_link,
  input  logic         north_copy_da_enable,
  input  logic [7:0]   north_copy_da_index,
  input  logic [255:0] north_copy_data,
  output logic         north_copy_credit,

  // configuration feedthrough
  output logic         north_cfg_valid,
  output logic         north_cfg_write,
  output logic [3:0]   north_cfg_addr,
  output logic [31:0]  north_cfg_wdata,
  input  logic         north_cfg_ack,
  input  logic [31:0]  north_cfg_rdata
);

  import stu_record_pkg::*;

  header_t arriving;
  logic queue_filled;
  header_t queue_head;
  logic issue;

  logic [WALK_COUNT_WIDTH-1:0] walk_count;
  logic decode_valid;
  walk_t decode;
  logic translate_empty;

  logic path_valid;
  copy_t path_copy;
  logic [LIST_LENGTH_WIDTH-1:0] path_copy_index;
  logic path_last;

  logic hold;
  logic entry_access;
  logic path_access;
  logic counter_access;
  logic table_write;
  logic [8:0] table_index;
  logic [127:0] table_data;
  logic [63:0] entry_read_data;
  logic [127:0] path_read_data;
  logic [63:0] counter_read_data;
  logic own_ack;
  logic [31:0] own_rdata;
  logic own_credit;
  logic far_credit;
  logic north_ack;
  logic [31:0] north_rdata;

  // scan chains are stitched into the netlist after placement
  assign scan_out = '0;

  // input queue
  assign arriving.window = hdr_data[LINK_WIDTH-1:64];
  assign arriving.metadata = hdr_data[63:DESC_KEPT_LSB];
  assign arriving.port = hdr_data[DESC_PORT_LSB +: PORT_WIDTH];
  assign arriving.handle = hdr_data[DESC_HANDLE_LSB +: HANDLE_WIDTH];

  stu_input_queue #(
    .DEPTH(INPUT_QUEUE_DEPTH),
    .WIDTH($bits(header_t))
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .push(hdr_valid[0]),
    .push_data(arriving),
    .pop(issue),
    .filled(queue_filled),
    .head(queue_head),
    .credit(own_credit)
  );

  // lookup and sequence numbers
  stu_translate u_translate (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .queue_filled(queue_filled),
    .queue_head(queue_head),
    .issue(issue),
    .walk_count(walk_count),
    .decode_valid(decode_valid),
    .decode(decode),
    .hold(hold),
    .entry_access(entry_access),
    .counter_access(counter_access),
    .table_write(table_write),
    .table_index(table_index),
    .table_data(table_data[63:0]),
    .entry_read_data(entry_read_data),
    .counter_read_data(counter_read_data),
    .empty(translate_empty)
  );

  // path walk
  stu_walker u_walker (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .decode_valid(decode_valid),
    .decode(decode),
    .walk_count(walk_count),
    .copy_credit(copy_credit),
    .path_access(path_access),
    .table_write(table_write),
    .table_index(table_index[7:0]),
    .table_data(table_data),
    .path_read_data(path_read_data),
    .path_valid(path_valid),
    .path_copy(path_copy),
    .path_copy_index(path_copy_index),
    .path_last(path_last)
  );

  // copy output
  stu_rewriter u_rewriter (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .path_valid(path_valid),
    .path_copy(path_copy),
    .path_copy_index(path_copy_index),
    .path_last(path_last),
    .copy_valid(copy_valid),
    .copy_link(copy_link),
    .copy_da_enable(copy_da_enable),
    .copy_da_index(copy_da_index),
    .copy_data(copy_data)
  );

  // register target
  stu_slice_config u_config (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .request(cfg_valid[0]),
    .write(cfg_write),
    .address(cfg_addr),
    .write_data(cfg_wdata),
    .ack(own_ack),
    .read_data(own_rdata),
    .tables_idle(translate_empty && walk_count == '0),
    .hold(hold),
    .entry_access(entry_access),
    .path_access(path_access),
    .counter_access(counter_access),
    .table_write(table_write),
    .table_index(table_index),
    .table_data(table_data),
    .entry_read_data(entry_read_data),
    .path_read_data(path_read_data),
    .counter_read_data(counter_read_data)
  );

  // feedthroughs
  stu_station #(
    .WIDTH(LINK_WIDTH)
  ) u_header_station (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .valid_in(hdr_valid[1]),
    .data_in(hdr_data),
    .valid_out(north_hdr_valid),
    .data_out(north_hdr_data)
  );

  stu_station #(
    .WIDTH(LINK_WIDTH + DA_INDEX_WIDTH + 2)
  ) u_copy_station (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .valid_in(north_copy_valid),
    .data_in({north_copy_link, north_copy_da_enable, north_copy_da_index, north_copy_data}),
    .valid_out(pass_valid),
    .data_out({pass_link, pass_da_enable, pass_da_index, pass_data})
  );

  stu_station #(
    .WIDTH(37)
  ) u_config_station (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .valid_in(cfg_valid[1]),
    .data_in({cfg_write, cfg_addr, cfg_wdata}),
    .valid_out(north_cfg_valid),
    .data_out({north_cfg_write, north_cfg_addr, north_cfg_wdata})
  );

  // returns from the slice beyond
  always_ff @(posedge clk) begin
    if (rst) begin
      far_credit <= 1'b0;
      north_copy_credit <= 1'b0;
    end else begin
      far_credit <= north_hdr_credit;
      north_copy_credit <= pass_credit;
    end
  end

  // register answers, kept through reset
  always_ff @(posedge clk) begin
    north_ack <= north_cfg_ack;
    north_rdata <= north_cfg_rdata;
  end

  assign hdr_credit = {far_credit, own_credit};
  assign cfg_ack = own_ack || north_ack;
  assign cfg_rdata = own_rdata | north_rdata;

endmodule
