package stu_pkg;

  // sizing
  parameter int INPUT_QUEUE_DEPTH = 8;
  parameter int EGRESS_BUFFER_DEPTH = 4;
  parameter int WALK_QUEUE_DEPTH = 3;

  // link word
  localparam int LINK_WIDTH = 256;
  localparam int WINDOW_BYTES = 24;
  localparam int HANDLE_WIDTH = 11;
  localparam int PORT_WIDTH = 5;
  localparam int SEQUENCE_WIDTH = 16;
  localparam int DA_INDEX_WIDTH = 8;

  // descriptor fields, input and output
  localparam int DESC_HANDLE_LSB = 0;
  localparam int DESC_PORT_LSB = 11;
  localparam int DESC_IN_LENGTH_LSB = 16;
  localparam int DESC_OUT_LENGTH_LSB = 21;
  localparam int DESC_SEQUENCE_LSB = 26;
  localparam int DESC_SEQUENCE_VALID = 42;
  localparam int DESC_ROLE_LSB = 43;
  localparam int DESC_COPY_INDEX_LSB = 45;
  localparam int DESC_LAST_COPY = 49;
  localparam int DESC_KEPT_LSB = 50;

  // stream entry fields
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_ROLE_LSB = 61;
  localparam int ENTRY_HANDLE_LSB = 50;
  localparam int ENTRY_VID_LSB = 38;
  localparam int ENTRY_PCP_LSB = 35;
  localparam int ENTRY_VLAN_ACTION_LSB = 33;
  localparam int ENTRY_DA_ENABLE = 32;
  localparam int ENTRY_DA_INDEX_LSB = 24;
  localparam int ENTRY_LIST_HEAD_LSB = 15;
  localparam int ENTRY_LIST_LENGTH_LSB = 11;

  // path fields
  localparam int PATH_HANDLE_LSB = 53;
  localparam int PATH_PORT_LSB = 48;
  localparam int PATH_VID_LSB = 36;
  localparam int PATH_PCP_LSB = 33;
  localparam int PATH_VLAN_ACTION_LSB = 31;
  localparam int PATH_DA_ENABLE = 30;
  localparam int PATH_DA_INDEX_LSB = 22;

  // roles
  localparam logic [1:0] ROLE_PASS = 2'd0;
  localparam logic [1:0] ROLE_SPLIT = 2'd1;
  localparam logic [1:0] ROLE_MERGE = 2'd2;
  localparam logic [1:0] ROLE_INVALID = 2'd3;

  // vlan actions
  localparam logic [1:0] VLAN_KEEP = 2'd0;
  localparam logic [1:0] VLAN_STRIP = 2'd1;
  localparam logic [1:0] VLAN_SET = 2'd2;

  // tag identifiers
  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_RTAG = 16'hF1C1;

  // egress ports 12 and up leave on link B
  localparam logic [4:0] FIRST_LINK_B_PORT = 5'd12;

  // register map, per target
  localparam logic [3:0] REG_STAGE0 = 4'd0;
  localparam logic [3:0] REG_RESULT0 = 4'd4;
  localparam logic [3:0] REG_COMMAND = 4'd8;
  localparam logic [3:0] REG_INFO = 4'd9;

  // command fields
  localparam int COMMAND_INDEX_LSB = 0;
  localparam int COMMAND_TABLE_LSB = 12;
  localparam int COMMAND_WRITE = 16;

  // tables
  localparam logic [1:0] TABLE_ENTRY = 2'd0;
  localparam logic [1:0] TABLE_PATH = 2'd1;
  localparam logic [1:0] TABLE_COUNTER = 2'd2;
  localparam logic [1:0] TABLE_TEMPLATE_A = 2'd0;
  localparam logic [1:0] TABLE_TEMPLATE_B = 2'd1;

  // register port targets
  localparam logic [3:0] TARGET_TOP = 4'd4;

endpackage
