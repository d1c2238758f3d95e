module stu_config_master
  import stu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // request held by the register port on reg_clk
  input  logic        port_request,
  input  logic        port_write,
  input  logic [7:0]  port_address,
  input  logic [31:0] port_wdata,
  output logic        busy,
  output logic        ack,
  output logic [31:0] rdata,

  // slice configuration buses, bit 0 for the near slice and bit 1 for the far one
  output logic [1:0]  west_valid,
  output logic [1:0]  east_valid,
  output logic        cfg_write,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        west_ack,
  input  logic [31:0] west_rdata,
  input  logic        east_ack,
  input  logic [31:0] east_rdata,

  // the top's own target
  output logic        top_request,
  input  logic        top_ack,
  input  logic [31:0] top_rdata
);

  logic       request;
  logic       accept;
  logic       start;
  logic       done;
  logic       response;
  logic [3:0] target;
  logic       slice_command;

  stu_sync u_request_sync (
    .clk(clk),
    .async_in(port_request),
    .sync_out(request)
  );

  // handshake: busy from acceptance until ack falls
  assign accept = request & !busy;
  assign done = ack & !request;

  // address and data are held by the register port while its request is high
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_write <= port_write;
      target <= port_address[7:4];
      cfg_addr <= port_address[3:0];
      cfg_wdata <= port_wdata;
    end
  end

  // target decode
  assign slice_command = start & (target[3:2] == 2'b00);
  assign response = west_ack | east_ack | top_ack | (start & (target > TARGET_TOP));

  // A core reset clears a command on its way to its target, which then never performs it. One
  // performed before the reset is answered within the reset, since the answers have no reset, so
  // busy keeps an answered access and the core accepts only an unanswered one again.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= ack & request;
      start <= 1'b0;
      west_valid <= 2'b00;
      east_valid <= 2'b00;
      top_request <= 1'b0;
    end else begin
      busy <= accept | (busy & !done);
      start <= accept;
      west_valid[0] <= slice_command & (target[1:0] == 2'd0);
      east_valid[0] <= slice_command & (target[1:0] == 2'd1);
      west_valid[1] <= slice_command & (target[1:0] == 2'd2);
      east_valid[1] <= slice_command & (target[1:0] == 2'd3);
      top_request <= start & (target == TARGET_TOP);
    end
  end

  // An answer that arrives in the reset after its request has fallen is dropped, or the register
  // side could take it for the acknowledge of its next request.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= (response | ack) & request;
    end else begin
      ack <= response | (ack & request);
    end
  end

  // every target returns zero outside its acknowledge
  always_ff @(posedge clk) begin
    if (response) begin
      rdata <= west_rdata | east_rdata | top_rdata;
    end
  end

endmodule
