module stu_egress_link
  import stu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,
  input  logic                           gate,

  // egress buffer heads that want this link
  input  logic [3:0]                     request,
  input  logic [3:0]                     head_da_enable,
  input  logic [3:0][DA_INDEX_WIDTH-1:0] head_da_index,
  input  logic [3:0][LINK_WIDTH-1:0]     head_data,
  output logic [3:0]                     grant,

  // template table access
  input  logic                           access_valid,
  input  logic                           access_write,
  input  logic [DA_INDEX_WIDTH-1:0]      access_index,
  input  logic [63:0]                    access_wdata,
  output logic                           access_taken,
  output logic [63:0]                    access_rdata,

  // egress link
  output logic                           egress_valid,
  input  logic                           egress_ready,
  output logic [LINK_WIDTH-1:0]          egress_data
);

  localparam int OUTPUT_DEPTH = 3;
  localparam int DA_WIDTH = 48;

  logic [3:1]                above;
  logic [3:0]                masked;
  logic [3:0]                candidates;
  logic [3:0]                first;
  logic [1:0]                skid_count;
  logic [2:0]                occupancy;
  logic                      allow;
  logic                      read_template;
  logic [DA_INDEX_WIDTH-1:0] selected_da_index;
  logic [LINK_WIDTH-1:0]     selected_data;
  logic [63:0]               template_word;
  logic                      stage_valid;
  logic                      stage_da_enable;
  logic [LINK_WIDTH-1:0]     stage_data;
  logic [LINK_WIDTH-1:0]     overlay;
  logic                      head_valid;
  logic [1:0]                skid_write;
  logic [1:0]                skid_read;
  logic                      skid_empty;
  logic                      pop;
  logic                      head_free;
  logic                      head_load;
  logic                      skid_push;
  logic                      skid_pop;
  logic                      head_clk;
  logic                      skid0_clk;
  logic                      skid1_clk;
  logic [LINK_WIDTH-1:0]     skid0;
  logic [LINK_WIDTH-1:0]     skid1;

  // grants only when the output buffer has room for every copy granted so far,
  // counted from registers so that egress_ready never reaches the arbiter
  assign skid_count = skid_write - skid_read;
  assign occupancy = 3'(skid_count) + 3'(head_valid) + 3'(stage_valid);
  assign allow = (occupancy < 3'(OUTPUT_DEPTH)) & !access_valid;

  // round robin, starting above the last grant
  assign masked = request & {above, 1'b0};
  assign candidates = (masked != 4'b0000) ? masked : request;
  assign first = candidates & (~candidates + 4'b0001);
  assign grant = allow ? first : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      above <= 3'b000;
    end else if (grant != 4'b0000) begin
      above <= {|grant[2:0], |grant[1:0], grant[0]};
    end
  end

  // granted copy
  assign read_template = |(grant & head_da_enable);
  assign selected_da_index = ({DA_INDEX_WIDTH{grant[0]}} & head_da_index[0])
                           | ({DA_INDEX_WIDTH{grant[1]}} & head_da_index[1])
                           | ({DA_INDEX_WIDTH{grant[2]}} & head_da_index[2])
                           | ({DA_INDEX_WIDTH{grant[3]}} & head_da_index[3]);
  assign selected_data = ({LINK_WIDTH{grant[0]}} & head_data[0])
                       | ({LINK_WIDTH{grant[1]}} & head_data[1])
                       | ({LINK_WIDTH{grant[2]}} & head_data[2])
                       | ({LINK_WIDTH{grant[3]}} & head_data[3]);

  // a table access waits until the template stage is empty; grants are held off meanwhile
  assign access_taken = access_valid & !stage_valid;
  assign access_rdata = template_word;

  stu_ram_256x64 u_template (
    .clk(clk),
    .enable(access_taken | read_template),
    .write(access_taken & access_write),
    .address(access_taken ? access_index : selected_da_index),
    .write_data(access_wdata),
    .read_data(template_word)
  );

  // template stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= grant != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    stage_da_enable <= read_template;
    stage_data <= selected_data;
  end

  // da overlay on window bytes 0 to 5
  assign overlay = stage_da_enable ? {template_word[DA_WIDTH-1:0], stage_data[LINK_WIDTH-DA_WIDTH-1:0]} : stage_data;

  // output buffer: the egress register and two skid entries
  assign egress_valid = head_valid & !gate;
  assign pop = egress_valid & egress_ready;
  assign skid_empty = skid_write == skid_read;
  assign head_free = !head_valid | pop;
  assign head_load = head_free & (!skid_empty | stage_valid);
  assign skid_pop = head_free & !skid_empty;
  assign skid_push = stage_valid & !(head_free & skid_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_write <= 2'b00;
      skid_read <= 2'b00;
    end else begin
      head_valid <= !head_free | !skid_empty | stage_valid;
      skid_write <= skid_write + 2'(skid_push);
      skid_read <= skid_read + 2'(skid_pop);
    end
  end

  stu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  stu_clock_gate u_skid0_gate (
    .clk(clk),
    .enable(skid_push & !skid_write[0]),
    .test_enable(test_mode),
    .gated_clk(skid0_clk)
  );

  stu_clock_gate u_skid1_gate (
    .clk(clk),
    .enable(skid_push & skid_write[0]),
    .test_enable(test_mode),
    .gated_clk(skid1_clk)
  );

  always_ff @(posedge head_clk) begin
    egress_data <= skid_empty ? overlay : (skid_read[0] ? skid1 : skid0);
  end

  always_ff @(posedge skid0_clk) begin
    skid0 <= overlay;
  end

  always_ff @(posedge skid1_clk) begin
    skid1 <= overlay;
  end

endmodule
