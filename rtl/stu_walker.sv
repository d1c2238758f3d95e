module stu_walker
  import stu_pkg::*;
  import stu_record_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  // decoded headers
  input  logic                         decode_valid,
  input  walk_t                        decode,
  output logic [WALK_COUNT_WIDTH-1:0]  walk_count,

  // egress credit
  input  logic                         copy_credit,

  // table access
  input  logic                         path_access,
  input  logic                         table_write,
  input  logic [7:0]                   table_index,
  input  logic [127:0]                 table_data,
  output logic [127:0]                 path_read_data,

  // to the rewriter
  output logic                         path_valid,
  output copy_t                        path_copy,
  output logic [LIST_LENGTH_WIDTH-1:0] path_copy_index,
  output logic                         path_last
);

  localparam int POINTER_WIDTH = $clog2(WALK_QUEUE_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(EGRESS_BUFFER_DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  walk_t stored [WALK_QUEUE_DEPTH];
  logic queue_empty;
  logic push;
  logic pop;

  walk_t head;
  logic head_valid;
  logic head_split;
  logic empty_list;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic launch;
  logic last;
  logic done;
  logic [LIST_LENGTH_WIDTH-1:0] copy_index;
  logic [PATH_INDEX_WIDTH-1:0] path_index;

  logic s6_valid;
  logic s6_clk;
  copy_t s6_copy;
  logic [LIST_LENGTH_WIDTH-1:0] s6_copy_index;
  logic s6_last;
  logic s6_upper;
  logic [63:PATH_DA_INDEX_LSB] path_word;
  copy_t s6_result;
  logic s7_clk;

  function automatic logic [POINTER_WIDTH-1:0] advance(logic [POINTER_WIDTH-1:0] pointer);
    return pointer == POINTER_WIDTH'(WALK_QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // walk queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      walk_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      walk_count <= walk_count + WALK_COUNT_WIDTH'(push) - WALK_COUNT_WIDTH'(pop);
    end
  end

  for (genvar i = 0; i < WALK_QUEUE_DEPTH; i++) begin : g_entry
    logic gated_clk;
    walk_t data;

    stu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= decode;
    end

    assign stored[i] = data;
  end

  // an empty queue lets s5 launch its first copy directly
  assign queue_empty = walk_count == '0;
  assign head = queue_empty ? decode : stored[read_pointer];
  assign head_valid = decode_valid || !queue_empty;

  // launch
  assign head_split = head.copy.role == ROLE_SPLIT;
  assign empty_list = head_split && head.list_length == '0;
  assign launch = head_valid && !empty_list && credit_count != '0;
  assign last = !head_split || copy_index == head.list_length - 1'b1;
  assign done = launch && last || head_valid && empty_list;
  assign pop = done && !queue_empty;
  assign push = decode_valid && !(done && queue_empty);
  assign path_index = head.list_head + PATH_INDEX_WIDTH'(copy_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_index <= '0;
      credit_count <= CREDIT_WIDTH'(EGRESS_BUFFER_DEPTH);
    end else begin
      if (done) begin
        copy_index <= '0;
      end else if (launch) begin
        copy_index <= copy_index + 1'b1;
      end
      credit_count <= credit_count + CREDIT_WIDTH'(copy_credit) - CREDIT_WIDTH'(launch);
    end
  end

  // path table
  stu_ram_256x128 u_paths (
    .clk(clk),
    .enable(launch && head_split || path_access),
    .write(path_access && table_write),
    .address(path_access ? table_index : path_index[PATH_INDEX_WIDTH-1:1]),
    .write_data(table_data),
    .read_data(path_read_data)
  );

  // s6
  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= launch;
    end
  end

  stu_clock_gate u_s6_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(test_mode),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_copy <= head.copy;
    s6_copy_index <= copy_index;
    s6_last <= last;
    s6_upper <= path_index[0];
  end

  // s7 registers the path at once, because the macro output turns unknown after a cycle without enable
  assign path_word = s6_upper ? path_read_data[127:64 + PATH_DA_INDEX_LSB] : path_read_data[63:PATH_DA_INDEX_LSB];

  always_comb begin
    s6_result = s6_copy;
    if (s6_copy.role == ROLE_SPLIT) begin
      s6_result.target.handle = path_word[PATH_HANDLE_LSB +: HANDLE_WIDTH];
      s6_result.target.port = path_word[PATH_PORT_LSB +: PORT_WIDTH];
      s6_result.target.vid = path_word[PATH_VID_LSB +: 12];
      s6_result.target.pcp = path_word[PATH_PCP_LSB +: 3];
      s6_result.target.vlan_action = path_word[PATH_VLAN_ACTION_LSB +: 2];
      s6_result.target.da_enable = path_word[PATH_DA_ENABLE];
      s6_result.target.da_index = path_word[PATH_DA_INDEX_LSB +: DA_INDEX_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= s6_valid;
    end
  end

  stu_clock_gate u_s7_gate (
    .clk(clk),
    .enable(s6_valid),
    .test_enable(test_mode),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    path_copy <= s6_result;
    path_copy_index <= s6_copy_index;
    path_last <= s6_last;
  end

endmodule
