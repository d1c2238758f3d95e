module stu_register_port (
  input  logic        reg_clk,
  input  logic        reset,
  input  logic        gate,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  // bits 11 to 4 of the address are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // request to the core, held while request is high
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] wdata,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic       busy;
  logic       answered;
  logic       acked;
  logic [1:0] settle;
  logic       start;

  stu_sync u_busy_sync (
    .clk(reg_clk),
    .async_in(core_busy),
    .sync_out(busy)
  );

  stu_sync u_ack_sync (
    .clk(reg_clk),
    .async_in(core_ack),
    .sync_out(answered)
  );

  // A new request also waits out the settle count after a reset and after each
  // request falls. The synchronizers lag the core by two cycles, and after a core
  // reset the core can take the old request again just as it falls.
  assign start = reg_req & !request & (settle == 2'd0) & !busy & !answered;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      acked <= 1'b0;
      settle <= SETTLE_CYCLES;
    end else begin
      request <= start | (request & (!acked | reg_req));
      acked <= request & (acked ? reg_req : answered);
      if (request) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  assign reg_ack = acked & !gate;

  // request capture
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write <= reg_write;
      address <= {reg_addr[15:12], reg_addr[3:0]};
      wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request & !acked & answered) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
