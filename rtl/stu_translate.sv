module stu_translate
  import stu_pkg::*;
  import stu_record_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // input queue
  input  logic                        queue_filled,
  input  header_t                     queue_head,
  output logic                        issue,

  // walker
  input  logic [WALK_COUNT_WIDTH-1:0] walk_count,
  output logic                        decode_valid,
  output walk_t                       decode,

  // table access
  input  logic                        hold,
  input  logic                        entry_access,
  input  logic                        counter_access,
  input  logic                        table_write,
  input  logic [8:0]                  table_index,
  input  logic [63:0]                 table_data,
  output logic [63:0]                 entry_read_data,
  output logic [63:0]                 counter_read_data,
  output logic                        empty
);

  logic [WALK_COUNT_WIDTH:0] in_flight;
  logic [1:0] bank_enable;
  logic [7:0] entry_address;
  logic entry_bank;
  logic bank_select;
  logic [63:0] bank_data [2];

  logic s4_valid;
  logic s4_clk;
  header_t s4_header;
  logic s4_vlan_tag;
  logic s4_redundancy_tag;

  logic s5_valid;
  logic s5_clk;
  header_t s5_header;
  logic [63:ENTRY_LIST_LENGTH_LSB] s5_entry;
  logic [63:0] s5_counter_word;
  logic s5_vlan_tag;
  logic s5_redundancy_tag;

  logic [1:0] role;
  logic split;
  logic merge;
  logic [SEQUENCE_WIDTH-1:0] input_sequence;
  logic [6:0] word_address;
  logic [1:0] lane;
  logic hit_recent;
  logic hit_older;
  logic [63:0] counter_word;
  logic [SEQUENCE_WIDTH-1:0] counter_value;
  logic [63:0] updated_word;
  logic [63:0] lane_mask;

  logic counter_write;
  logic [6:0] counter_write_address;
  logic [63:0] counter_write_data;
  logic [63:0] counter_write_mask;
  logic recent_valid;
  logic [6:0] recent_address;
  logic [63:0] recent_word;
  logic older_valid;
  logic [6:0] older_address;
  logic [63:0] older_word;

  // issue
  assign in_flight = (WALK_COUNT_WIDTH + 1)'(s4_valid) + (WALK_COUNT_WIDTH + 1)'(s5_valid) + (WALK_COUNT_WIDTH + 1)'(walk_count);
  assign issue = queue_filled && !hold && in_flight < (WALK_COUNT_WIDTH + 1)'(WALK_QUEUE_DEPTH);
  assign empty = !s4_valid && !s5_valid;

  // entry banks
  assign entry_bank = entry_access ? table_index[0] : queue_head.handle[2];
  assign entry_address = entry_access ? table_index[8:1] : queue_head.handle[10:3];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = (issue || entry_access) && entry_bank == 1'(b);

    stu_ram_256x64 u_entries (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(entry_access && table_write),
      .address(entry_address),
      .write_data(table_data),
      .read_data(bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    bank_select <= entry_bank;
  end

  assign entry_read_data = bank_data[bank_select];

  // counter file
  stu_counter_file u_counters (
    .clk(clk),
    .read_enable(issue || counter_access),
    .read_address(counter_access ? table_index[6:0] : queue_head.handle[10:4]),
    .read_data(counter_read_data),
    .write_enable(counter_write),
    .write_address(counter_write_address),
    .write_data(counter_write_data),
    .write_mask(counter_write_mask)
  );

  // s4
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= issue;
    end
  end

  stu_clock_gate u_s4_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_mode),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_header <= queue_head;
  end

  // tag recognition
  assign s4_vlan_tag = window_pair(s4_header.window, 12) == TPID_VLAN;
  assign s4_redundancy_tag = window_pair(s4_header.window, s4_vlan_tag ? 16 : 12) == ETHERTYPE_RTAG;

  // s5
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  stu_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(test_mode),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_header <= s4_header;
    s5_entry <= entry_read_data[63:ENTRY_LIST_LENGTH_LSB];
    s5_counter_word <= counter_read_data;
    s5_vlan_tag <= s4_vlan_tag;
    s5_redundancy_tag <= s4_redundancy_tag;
  end

  // entry decode, role 3 already reads as not valid
  assign role = s5_entry[ENTRY_VALID] ? s5_entry[ENTRY_ROLE_LSB +: 2] : ROLE_INVALID;
  assign split = role == ROLE_SPLIT;
  assign merge = role == ROLE_MERGE;
  assign input_sequence = window_pair(s5_header.window, s5_vlan_tag ? 20 : 16);

  // counter forwarding
  // Four handles share a counter word, so the word address is compared, not the handle. A hit takes
  // the whole written word, which also holds the latest values of the other lanes. The older write
  // lands at the edge of this header's read, which the register file leaves undefined.
  assign word_address = s5_header.handle[10:4];
  assign lane = s5_header.handle[3:2];
  assign hit_recent = recent_valid && recent_address == word_address;
  assign hit_older = older_valid && older_address == word_address;
  assign counter_word = hit_recent ? recent_word : hit_older ? older_word : s5_counter_word;
  assign counter_value = counter_word[SEQUENCE_WIDTH * lane +: SEQUENCE_WIDTH];
  assign lane_mask = 64'({SEQUENCE_WIDTH{1'b1}}) << (SEQUENCE_WIDTH * lane);

  assign updated_word = (counter_word & ~lane_mask) | ({48'd0, counter_value + 1'b1} << (SEQUENCE_WIDTH * lane));

  assign counter_write = s5_valid && split && s5_entry[ENTRY_LIST_LENGTH_LSB +: LIST_LENGTH_WIDTH] != '0 || counter_access && table_write;
  assign counter_write_address = counter_access ? table_index[6:0] : word_address;
  assign counter_write_data = counter_access ? table_data : updated_word;
  assign counter_write_mask = counter_access ? '1 : lane_mask;

  // write history, one entry per edge
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      recent_valid <= counter_write;
      older_valid <= recent_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_address <= counter_write_address;
    recent_word <= counter_write_data;
    older_address <= recent_address;
    older_word <= recent_word;
  end

  // to the walker
  assign decode_valid = s5_valid;
  assign decode.copy.window = s5_header.window;
  assign decode.copy.metadata = s5_header.metadata;
  assign decode.copy.role = role;
  assign decode.copy.vlan_tag = s5_vlan_tag;
  assign decode.copy.redundancy_tag = s5_redundancy_tag;
  assign decode.copy.sequence_number = split ? counter_value : s5_redundancy_tag ? input_sequence : '0;
  assign decode.copy.target.handle = merge ? s5_entry[ENTRY_HANDLE_LSB +: HANDLE_WIDTH] : s5_header.handle;
  assign decode.copy.target.port = s5_header.port;
  assign decode.copy.target.vid = s5_entry[ENTRY_VID_LSB +: 12];
  assign decode.copy.target.pcp = s5_entry[ENTRY_PCP_LSB +: 3];
  assign decode.copy.target.vlan_action = s5_entry[ENTRY_VLAN_ACTION_LSB +: 2];
  assign decode.copy.target.da_enable = merge && s5_entry[ENTRY_DA_ENABLE];
  assign decode.copy.target.da_index = s5_entry[ENTRY_DA_INDEX_LSB +: DA_INDEX_WIDTH];
  assign decode.list_head = s5_entry[ENTRY_LIST_HEAD_LSB +: PATH_INDEX_WIDTH];
  assign decode.list_length = s5_entry[ENTRY_LIST_LENGTH_LSB +: LIST_LENGTH_WIDTH];

endmodule
