module stu_slice
  import stu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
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

endmodule
