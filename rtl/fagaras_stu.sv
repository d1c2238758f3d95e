module fagaras_stu
  import stu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress link from the parser
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [255:0] ingress_data,

  // egress links to the queue manager
  output logic         egress_a_valid,
  input  logic         egress_a_ready,
  output logic [255:0] egress_a_data,
  output logic         egress_b_valid,
  input  logic         egress_b_ready,
  output logic [255:0] egress_b_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);


  // resets
  logic       core_reset;
  logic [3:0] slice_reset;
  logic       core_gate;
  logic       ingress_gate;
  logic       reg_reset;
  logic       reg_gate;

  stu_reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_reset(core_reset),
    .slice_reset(slice_reset),
    .core_gate(core_gate),
    .ingress_gate(ingress_gate),
    .reg_reset(reg_reset),
    .reg_gate(reg_gate)
  );

  // ingress and dispatch
  logic                  skid_valid;
  logic [LINK_WIDTH-1:0] skid_data;
  logic                  skid_pop;
  logic [3:0]            header_credit;
  logic [1:0]            west_hdr_valid;
  logic [LINK_WIDTH-1:0] west_hdr_data;
  logic [1:0]            east_hdr_valid;
  logic [LINK_WIDTH-1:0] east_hdr_data;

  stu_ingress u_ingress (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .gate(ingress_gate),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .head_valid(skid_valid),
    .head_data(skid_data),
    .pop(skid_pop)
  );

  stu_dispatch u_dispatch (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .head_valid(skid_valid),
    .head_data(skid_data),
    .pop(skid_pop),
    .credit_return(header_credit),
    .west_valid(west_hdr_valid),
    .west_data(west_hdr_data),
    .east_valid(east_hdr_valid),
    .east_data(east_hdr_data)
  );

  // copies arriving at the egress buffers, indexed by slice
  logic [3:0]                     copy_valid;
  logic [3:0]                     copy_link;
  logic [3:0]                     copy_da_enable;
  logic [3:0][DA_INDEX_WIDTH-1:0] copy_da_index;
  logic [3:0][LINK_WIDTH-1:0]     copy_data;
  logic [3:0]                     copy_credit;

  // near to far slice wiring, indexed by column
  logic [1:0][1:0]                near_hdr_credit;
  logic [1:0][1:0]                far_hdr_credit;
  logic [1:0]                     north_hdr_valid;
  logic [1:0][LINK_WIDTH-1:0]     north_hdr_data;
  logic [1:0]                     far_copy_valid;
  logic [1:0]                     far_copy_link;
  logic [1:0]                     far_copy_da_enable;
  logic [1:0][DA_INDEX_WIDTH-1:0] far_copy_da_index;
  logic [1:0][LINK_WIDTH-1:0]     far_copy_data;
  logic [1:0]                     far_copy_credit;
  logic [1:0]                     north_cfg_valid;
  logic [1:0]                     north_cfg_write;
  logic [1:0][3:0]                north_cfg_addr;
  logic [1:0][31:0]               north_cfg_wdata;
  logic [1:0]                     far_cfg_ack;
  logic [1:0][31:0]               far_cfg_rdata;
  logic [1:0]                     near_cfg_ack;
  logic [1:0][31:0]               near_cfg_rdata;
  logic [2:0][7:0]                scan_chain;

  // configuration buses
  logic [1:0]  west_cfg_valid;
  logic [1:0]  east_cfg_valid;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  // header credits, bit 1 of a near slice returns its far slice's
  assign header_credit = {near_hdr_credit[1][1], near_hdr_credit[0][1], near_hdr_credit[1][0], near_hdr_credit[0][0]};

  // slices
  stu_slice u_slice0 (
    .clk(clk),
    .rst(slice_reset[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_chain[0]),
    .hdr_valid(west_hdr_valid),
    .hdr_data(west_hdr_data),
    .hdr_credit(near_hdr_credit[0]),
    .copy_valid(copy_valid[0]),
    .copy_link(copy_link[0]),
    .copy_da_enable(copy_da_enable[0]),
    .copy_da_index(copy_da_index[0]),
    .copy_data(copy_data[0]),
    .copy_credit(copy_credit[0]),
    .pass_valid(copy_valid[2]),
    .pass_link(copy_link[2]),
    .pass_da_enable(copy_da_enable[2]),
    .pass_da_index(copy_da_index[2]),
    .pass_data(copy_data[2]),
    .pass_credit(copy_credit[2]),
    .cfg_valid(west_cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(near_cfg_ack[0]),
    .cfg_rdata(near_cfg_rdata[0]),
    .north_hdr_valid(north_hdr_valid[0]),
    .north_hdr_data(north_hdr_data[0]),
    .north_hdr_credit(far_hdr_credit[0][0]),
    .north_copy_valid(far_copy_valid[0]),
    .north_copy_link(far_copy_link[0]),
    .north_copy_da_enable(far_copy_da_enable[0]),
    .north_copy_da_index(far_copy_da_index[0]),
    .north_copy_data(far_copy_data[0]),
    .north_copy_credit(far_copy_credit[0]),
    .north_cfg_valid(north_cfg_valid[0]),
    .north_cfg_write(north_cfg_write[0]),
    .north_cfg_addr(north_cfg_addr[0]),
    .north_cfg_wdata(north_cfg_wdata[0]),
    .north_cfg_ack(far_cfg_ack[0]),
    .north_cfg_rdata(far_cfg_rdata[0])
  );

  stu_slice u_slice1 (
    .clk(clk),
    .rst(slice_reset[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .hdr_valid(east_hdr_valid),
    .hdr_data(east_hdr_data),
    .hdr_credit(near_hdr_credit[1]),
    .copy_valid(copy_valid[1]),
    .copy_link(copy_link[1]),
    .copy_da_enable(copy_da_enable[1]),
    .copy_da_index(copy_da_index[1]),
    .copy_data(copy_data[1]),
    .copy_credit(copy_credit[1]),
    .pass_valid(copy_valid[3]),
    .pass_link(copy_link[3]),
    .pass_da_enable(copy_da_enable[3]),
    .pass_da_index(copy_da_index[3]),
    .pass_data(copy_data[3]),
    .pass_credit(copy_credit[3]),
    .cfg_valid(east_cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(near_cfg_ack[1]),
    .cfg_rdata(near_cfg_rdata[1]),
    .north_hdr_valid(north_hdr_valid[1]),
    .north_hdr_data(north_hdr_data[1]),
    .north_hdr_credit(far_hdr_credit[1][0]),
    .north_copy_valid(far_copy_valid[1]),
    .north_copy_link(far_copy_link[1]),
    .north_copy_da_enable(far_copy_da_enable[1]),
    .north_copy_da_index(far_copy_da_index[1]),
    .north_copy_data(far_copy_data[1]),
    .north_copy_credit(far_copy_credit[1]),
    .north_cfg_valid(north_cfg_valid[1]),
    .north_cfg_write(north_cfg_write[1]),
    .north_cfg_addr(north_cfg_addr[1]),
    .north_cfg_wdata(north_cfg_wdata[1]),
    .north_cfg_ack(far_cfg_ack[1]),
    .north_cfg_rdata(far_cfg_rdata[1])
  );

  // The far slices leave their north edge and the second bus bits unused. Their
  // inputs there are tied low and their outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  stu_slice u_slice2 (
    .clk(clk),
    .rst(slice_reset[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .hdr_valid({1'b0, north_hdr_valid[0]}),
    .hdr_data(north_hdr_data[0]),
    .hdr_credit(far_hdr_credit[0]),
    .copy_valid(far_copy_valid[0]),
    .copy_link(far_copy_link[0]),
    .copy_da_enable(far_copy_da_enable[0]),
    .copy_da_index(far_copy_da_index[0]),
    .copy_data(far_copy_data[0]),
    .copy_credit(far_copy_credit[0]),
    .pass_valid(),
    .pass_link(),
    .pass_da_enable(),
    .pass_da_index(),
    .pass_data(),
    .pass_credit(1'b0),
    .cfg_valid({1'b0, north_cfg_valid[0]}),
    .cfg_write(north_cfg_write[0]),
    .cfg_addr(north_cfg_addr[0]),
    .cfg_wdata(north_cfg_wdata[0]),
    .cfg_ack(far_cfg_ack[0]),
    .cfg_rdata(far_cfg_rdata[0]),
    .north_hdr_valid(),
    .north_hdr_data(),
    .north_hdr_credit(1'b0),
    .north_copy_valid(1'b0),
    .north_copy_link(1'b0),
    .north_copy_da_enable(1'b0),
    .north_copy_da_index('0),
    .north_copy_data('0),
    .north_copy_credit(),
    .north_cfg_valid(),
    .north_cfg_write(),
    .north_cfg_addr(),
    .north_cfg_wdata(),
    .north_cfg_ack(1'b0),
    .north_cfg_rdata('0)
  );

  stu_slice u_slice3 (
    .clk(clk),
    .rst(slice_reset[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_out),
    .hdr_valid({1'b0, north_hdr_valid[1]}),
    .hdr_data(north_hdr_data[1]),
    .hdr_credit(far_hdr_credit[1]),
    .copy_valid(far_copy_valid[1]),
    .copy_link(far_copy_link[1]),
    .copy_da_enable(far_copy_da_enable[1]),
    .copy_da_index(far_copy_da_index[1]),
    .copy_data(far_copy_data[1]),
    .copy_credit(far_copy_credit[1]),
    .pass_valid(),
    .pass_link(),
    .pass_da_enable(),
    .pass_da_index(),
    .pass_data(),
    .pass_credit(1'b0),
    .cfg_valid({1'b0, north_cfg_valid[1]}),
    .cfg_write(north_cfg_write[1]),
    .cfg_addr(north_cfg_addr[1]),
    .cfg_wdata(north_cfg_wdata[1]),
    .cfg_ack(far_cfg_ack[1]),
    .cfg_rdata(far_cfg_rdata[1]),
    .north_hdr_valid(),
    .north_hdr_data(),
    .north_hdr_credit(1'b0),
    .north_copy_valid(1'b0),
    .north_copy_link(1'b0),
    .north_copy_da_enable(1'b0),
    .north_copy_da_index('0),
    .north_copy_data('0),
    .north_copy_credit(),
    .north_cfg_valid(),
    .north_cfg_write(),
    .north_cfg_addr(),
    .north_cfg_wdata(),
    .north_cfg_ack(1'b0),
    .north_cfg_rdata('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // egress buffers, one a slice
  logic [3:0]                     head_valid;
  logic [3:0]                     head_link;
  logic [3:0]                     head_da_enable;
  logic [3:0][DA_INDEX_WIDTH-1:0] head_da_index;
  logic [3:0][LINK_WIDTH-1:0]     head_data;
  logic [3:0]                     grant_a;
  logic [3:0]                     grant_b;

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    stu_egress_buffer u_buffer (
      .clk(clk),
      .reset(core_reset),
      .test_mode(test_mode),
      .copy_valid(copy_valid[s]),
      .copy_link(copy_link[s]),
      .copy_da_enable(copy_da_enable[s]),
      .copy_da_index(copy_da_index[s]),
      .copy_data(copy_data[s]),
      .copy_credit(copy_credit[s]),
      .head_valid(head_valid[s]),
      .head_link(head_link[s]),
      .head_da_enable(head_da_enable[s]),
      .head_da_index(head_da_index[s]),
      .head_data(head_data[s]),
      .pop(grant_a[s] | grant_b[s])
    );
  end

  // egress links
  logic [1:0]                access_valid;
  logic                      access_write;
  logic [DA_INDEX_WIDTH-1:0] access_index;
  logic [63:0]               access_wdata;
  logic [1:0]                access_taken;
  logic [63:0]               template_a_rdata;
  logic [63:0]               template_b_rdata;

  stu_egress_link u_link_a (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .gate(core_gate),
    .request(head_valid & ~head_link),
    .head_da_enable(head_da_enable),
    .head_da_index(head_da_index),
    .head_data(head_data),
    .grant(grant_a),
    .access_valid(access_valid[0]),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_taken(access_taken[0]),
    .access_rdata(template_a_rdata),
    .egress_valid(egress_a_valid),
    .egress_ready(egress_a_ready),
    .egress_data(egress_a_data)
  );

  stu_egress_link u_link_b (
    .clk(clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .gate(core_gate),
    .request(head_valid & head_link),
    .head_da_enable(head_da_enable),
    .head_da_index(head_da_index),
    .head_data(head_data),
    .grant(grant_b),
    .access_valid(access_valid[1]),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_taken(access_taken[1]),
    .access_rdata(template_b_rdata),
    .egress_valid(egress_b_valid),
    .egress_ready(egress_b_ready),
    .egress_data(egress_b_data)
  );

  // register port
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        top_request;
  logic        top_ack;
  logic [31:0] top_rdata;

  stu_register_port u_register_port (
    .reg_clk(reg_clk),
    .reset(reg_reset),
    .gate(reg_gate),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(port_request),
    .write(port_write),
    .address(port_address),
    .wdata(port_wdata),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  stu_config_master u_config_master (
    .clk(clk),
    .reset(core_reset),
    .port_request(port_request),
    .port_write(port_write),
    .port_address(port_address),
    .port_wdata(port_wdata),
    .busy(core_busy),
    .ack(core_ack),
    .rdata(core_rdata),
    .west_valid(west_cfg_valid),
    .east_valid(east_cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .west_ack(near_cfg_ack[0]),
    .west_rdata(near_cfg_rdata[0]),
    .east_ack(near_cfg_ack[1]),
    .east_rdata(near_cfg_rdata[1]),
    .top_request(top_request),
    .top_ack(top_ack),
    .top_rdata(top_rdata)
  );

  stu_top_config u_top_config (
    .clk(clk),
    .reset(core_reset),
    .request(top_request),
    .write(cfg_write),
    .address(cfg_addr),
    .wdata(cfg_wdata),
    .ack(top_ack),
    .rdata(top_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_taken(access_taken),
    .template_a_rdata(template_a_rdata),
    .template_b_rdata(template_b_rdata)
  );

endmodule
