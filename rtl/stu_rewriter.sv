module stu_rewriter
  import stu_pkg::*;
  import stu_record_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  // path register
  input  logic                         path_valid,
  input  copy_t                        path_copy,
  input  logic [LIST_LENGTH_WIDTH-1:0] path_copy_index,
  input  logic                         path_last,

  // copy output
  output logic                         copy_valid,
  output logic                         copy_link,
  output logic                         copy_da_enable,
  output logic [DA_INDEX_WIDTH-1:0]    copy_da_index,
  output logic [LINK_WIDTH-1:0]        copy_data
);

  logic [WINDOW_WIDTH-1:0] window;
  target_t target;
  logic vlan_tag;
  logic redundancy_tag;
  logic [SEQUENCE_WIDTH-1:0] sequence_number;
  logic [15:0] input_tci;
  logic [15:0] ethertype;
  logic [4:0] input_length;

  logic rebuild;
  logic insert_tag;
  logic set_vlan;
  logic strip_vlan;
  logic output_vlan;
  logic [15:0] output_tci;
  logic [15:0] tail [6];
  logic [WINDOW_WIDTH-1:0] rebuilt_window;
  logic [4:0] rebuilt_length;

  logic [WINDOW_WIDTH-1:0] output_window;
  logic [4:0] output_length;
  logic [63:0] descriptor;
  logic output_clk;

  assign window = path_copy.window;
  assign target = path_copy.target;
  assign vlan_tag = path_copy.vlan_tag;
  assign redundancy_tag = path_copy.redundancy_tag;
  assign sequence_number = path_copy.sequence_number;

  // input header
  assign input_tci = window_pair(window, 14);
  assign input_length = 5'd14 + (vlan_tag ? 5'd4 : 5'd0) + (redundancy_tag ? 5'd6 : 5'd0);

  always_comb begin
    case ({vlan_tag, redundancy_tag})
      2'b00: ethertype = window_pair(window, 12);
      2'b10: ethertype = window_pair(window, 16);
      2'b01: ethertype = window_pair(window, 18);
      default: ethertype = window_pair(window, 22);
    endcase
  end

  // vlan action
  assign rebuild = path_copy.role == ROLE_SPLIT || path_copy.role == ROLE_MERGE;
  assign insert_tag = path_copy.role == ROLE_SPLIT;
  assign set_vlan = target.vlan_action == VLAN_SET;
  assign strip_vlan = target.vlan_action == VLAN_STRIP;
  assign output_vlan = set_vlan || !strip_vlan && vlan_tag;
  assign output_tci = set_vlan ? {target.pcp, vlan_tag && input_tci[12], target.vid} : input_tci;

  // bytes 12 to 23 of a rebuilt window, by pairs
  assign tail[0] = output_vlan ? TPID_VLAN : insert_tag ? ETHERTYPE_RTAG : ethertype;
  assign tail[1] = output_vlan ? output_tci : '0;
  assign tail[2] = output_vlan ? (insert_tag ? ETHERTYPE_RTAG : ethertype) : (insert_tag ? sequence_number : '0);
  assign tail[3] = !output_vlan && insert_tag ? ethertype : '0;
  assign tail[4] = output_vlan && insert_tag ? sequence_number : '0;
  assign tail[5] = output_vlan && insert_tag ? ethertype : '0;

  assign rebuilt_window = {window[WINDOW_WIDTH-1 -: 96], tail[0], tail[1], tail[2], tail[3], tail[4], tail[5]};
  assign rebuilt_length = 5'd14 + (output_vlan ? 5'd4 : 5'd0) + (insert_tag ? 5'd6 : 5'd0);

  assign output_window = rebuild ? rebuilt_window : window;
  assign output_length = rebuild ? rebuilt_length : input_length;

  // output descriptor
  assign descriptor[DESC_HANDLE_LSB +: HANDLE_WIDTH] = target.handle;
  assign descriptor[DESC_PORT_LSB +: PORT_WIDTH] = target.port;
  assign descriptor[DESC_IN_LENGTH_LSB +: 5] = input_length;
  assign descriptor[DESC_OUT_LENGTH_LSB +: 5] = output_length;
  assign descriptor[DESC_SEQUENCE_LSB +: SEQUENCE_WIDTH] = sequence_number;
  assign descriptor[DESC_SEQUENCE_VALID] = insert_tag || redundancy_tag;
  assign descriptor[DESC_ROLE_LSB +: 2] = path_copy.role;
  assign descriptor[DESC_COPY_INDEX_LSB +: LIST_LENGTH_WIDTH] = path_copy_index;
  assign descriptor[DESC_LAST_COPY] = path_last;
  assign descriptor[DESC_KEPT_LSB +: METADATA_WIDTH] = path_copy.metadata;

  // copy output register
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= path_valid;
    end
  end

  stu_clock_gate u_gate (
    .clk(clk),
    .enable(path_valid),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    copy_link <= target.port >= FIRST_LINK_B_PORT;
    copy_da_enable <= target.da_enable;
    copy_da_index <= target.da_index;
    copy_data <= {output_window, descriptor};
  end

endmodule
