package stu_record_pkg;

  import stu_pkg::*;

  localparam int WINDOW_WIDTH = 8 * WINDOW_BYTES;
  localparam int METADATA_WIDTH = 64 - DESC_KEPT_LSB;
  localparam int PATH_INDEX_WIDTH = 9;
  localparam int LIST_LENGTH_WIDTH = 4;
  localparam int WALK_COUNT_WIDTH = $clog2(WALK_QUEUE_DEPTH + 1);

  // the part of a link word that a slice keeps
  typedef struct packed {
    logic [WINDOW_WIDTH-1:0] window;
    logic [METADATA_WIDTH-1:0] metadata;
    logic [PORT_WIDTH-1:0] port;
    logic [HANDLE_WIDTH-1:0] handle;
  } header_t;

  // fields given to a copy by its entry or path
  typedef struct packed {
    logic [HANDLE_WIDTH-1:0] handle;
    logic [PORT_WIDTH-1:0] port;
    logic [11:0] vid;
    logic [2:0] pcp;
    logic [1:0] vlan_action;
    logic da_enable;
    logic [DA_INDEX_WIDTH-1:0] da_index;
  } target_t;

  typedef struct packed {
    logic [WINDOW_WIDTH-1:0] window;
    logic [METADATA_WIDTH-1:0] metadata;
    logic [1:0] role;
    logic vlan_tag;
    logic redundancy_tag;
    logic [SEQUENCE_WIDTH-1:0] sequence_number;
    target_t target;
  } copy_t;

  typedef struct packed {
    copy_t copy;
    logic [PATH_INDEX_WIDTH-1:0] list_head;
    logic [LIST_LENGTH_WIDTH-1:0] list_length;
  } walk_t;

  // two window bytes starting at the given byte
  function automatic logic [15:0] window_pair(logic [WINDOW_WIDTH-1:0] window, int first_byte);
    return window[WINDOW_WIDTH - 8 * first_byte - 1 -: 16];
  endfunction

endpackage
