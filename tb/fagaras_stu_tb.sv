`timescale 1ns/1ps

module fagaras_stu_tb;
  import stu_tb_pkg::*;

  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int REGISTER_RESET_CYCLES = 4;

  // run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.8889;
  bit trace = 0;
  real clk_period = 0.889;
  real clk_high = 0.444;
  real clk_low = 0.445;
  real reg_phase = 1.237;
  bit started = 0;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [255:0] ingress_data = '0;
  logic egress_a_valid;
  logic egress_a_ready = 1'b0;
  logic [255:0] egress_a_data;
  logic egress_b_valid;
  logic egress_b_ready = 1'b0;
  logic [255:0] egress_b_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  fagaras_stu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .egress_a_valid(egress_a_valid),
    .egress_a_ready(egress_a_ready),
    .egress_a_data(egress_a_data),
    .egress_b_valid(egress_b_valid),
    .egress_b_ready(egress_b_ready),
    .egress_b_data(egress_b_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  stu_scoreboard board;

  // random numbers, own generator so that a run repeats under any simulator seed
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // edges and cycles
  longint edge_number = 0;
  longint release_mark = 0;
  realtime core_rise_at = 0;
  realtime reg_rise_at = 0;

  // The bench drives every input on the falling edge, and samples outputs there for the next rising edge.
  // Clock-gated input registers would otherwise capture a value changed at their own edge.
  function automatic longint next_edge();
    return edge_number + 1;
  endfunction

  // resets
  realtime core_reset_at = 0;
  realtime reg_reset_at = 0;
  int core_resets = 0;
  int register_resets = 0;

  // ingress link
  bit [13:0] next_tag = '0;
  bit [255:0] offer_queue [$];
  int offer_percent = 100;
  bit late_valid = 0;
  bit core_checking = 0;
  bit core_reset_window = 0;

  task automatic offer_late(bit [255:0] word);
    bit ready_before;
    #(clk_period * 0.25);
    ready_before = ingress_ready;
    ingress_data = word;
    ingress_valid = 1'b1;
    #(clk_period * 0.2);
    if (ingress_ready !== ready_before && rst_n && !core_reset_window)
      board.report_error("ingress_ready changed inside a cycle when ingress_valid rose");
  endtask

  // egress links
  int ready_percent [2];
  bit ready_low [2];
  int stall_percent [2];
  int stall_length [2];
  int stall_left [2];
  bit held [2];
  bit [255:0] held_data [2];

  function automatic bit next_ready(bit link);
    if (ready_low[link]) return 0;
    if (stall_left[link] > 0) begin
      stall_left[link]--;
      return 0;
    end
    if (stall_percent[link] > 0 && chance(stall_percent[link])) begin
      stall_left[link] = 1 + below(stall_length[link]);
      return 0;
    end
    return chance(ready_percent[link]);
  endfunction

  // a copy transfers at the next edge when this returns 1
  function automatic bit sample_link(bit link, logic valid, logic ready, logic [255:0] data);
    if (!core_checking) return 0;
    if (core_reset_window) begin
      if (valid) board.report_error($sformatf("egress_%s_valid is high while the core is in reset", link ? "b" : "a"));
      held[link] = 0;
      return 0;
    end
    if (held[link] && (!valid || data !== held_data[link]))
      board.report_error($sformatf("link %s %s a copy before its transfer", link ? "B" : "A", valid ? "changed" : "withdrew"));
    held[link] = valid && !ready;
    held_data[link] = data;
    return valid && ready;
  endfunction

  // One process drives both links and books their transfers at the edge, egress first, so that the
  // scoreboard sees them in a fixed order. A core reset between sample and edge cancels the transfer.
  initial begin : link_agent
    bit [255:0] offered;
    bit offering;
    bit taken = 0;
    bit take;
    bit [1:0] leave;
    bit [255:0] leaving [2];
    logic [1:0] valid;
    longint edge_now;
    int resets_before;
    wait (started);
    forever begin
      @(negedge clk);

      // ingress offer for the next edge
      if (!ingress_valid || taken) begin
        offering = offer_queue.size() > 0 && chance(offer_percent);
        if (offering) begin
          offered = offer_queue.pop_front();
          if (late_valid && chance(50)) begin
            ingress_valid = 1'b0;
            fork
              offer_late(offered);
            join_none
          end else begin
            ingress_data = offered;
            ingress_valid = 1'b1;
          end
        end else begin
          ingress_valid = 1'b0;
        end
      end else begin
        offering = 1;
      end
      if (core_checking && core_reset_window && ingress_ready)
        board.report_error("ingress_ready is high while the core is in reset");
      take = offering && ingress_ready === 1'b1;

      // egress ready for the next edge
      valid = {egress_b_valid, egress_a_valid};
      leaving[0] = egress_a_data;
      leaving[1] = egress_b_data;
      egress_a_ready = next_ready(0);
      egress_b_ready = next_ready(1);
      leave[0] = sample_link(0, valid[0], egress_a_ready, leaving[0]);
      leave[1] = sample_link(1, valid[1], egress_b_ready, leaving[1]);

      edge_now = next_edge();
      resets_before = core_resets;
      @(posedge clk);
      if (core_resets != resets_before) begin
        take = 0;
        leave = '0;
      end
      for (int link = 0; link < 2; link++)
        if (leave[link]) board.observe(link[0], leaving[link], edge_now, edge_now - release_mark);
      taken = take;
      if (take && core_checking) board.accept_header(offered, edge_now, edge_now - release_mark);
    end
  end

  task automatic set_ready(int percent_a, int percent_b);
    ready_percent[0] = percent_a;
    ready_percent[1] = percent_b;
    ready_low[0] = 0;
    ready_low[1] = 0;
    stall_percent[0] = 0;
    stall_percent[1] = 0;
  endtask

  // reset edges of the handshake outputs
  realtime ready_fell_at = 0;
  realtime a_valid_fell_at = 0;
  realtime b_valid_fell_at = 0;
  realtime ack_fell_at = 0;

  always @(negedge ingress_ready) ready_fell_at = $realtime;
  always @(negedge egress_a_valid) a_valid_fell_at = $realtime;
  always @(negedge egress_b_valid) b_valid_fell_at = $realtime;
  always @(negedge reg_ack) ack_fell_at = $realtime;

  // register port
  bit reg_checking = 0;
  bit reg_reset_window = 0;
  bit reg_abandon = 0;
  bit address_junk = 0;
  bit command_junk = 0;
  int access_timeout = 2000;
  realtime last_requested_at = 0;
  realtime last_acknowledged_at = 0;
  bit ack_previous = 0;
  bit [31:0] rdata_previous = '0;
  realtime port_free_at = -1;

  always @(posedge reg_ack)
    if (reg_checking && !reg_reset_window) board.acknowledge(reg_req);

  always @(negedge reg_ack)
    if (reg_checking && reg_rst_n && reg_req && !reg_reset_window) board.report_error("reg_ack fell while reg_req was still high");

  always @(negedge reg_clk) begin
    if (reg_checking && reg_reset_window && reg_ack) board.report_error("reg_ack is high while the register port is in reset");
    if (reg_checking && reg_rst_n && !reg_reset_window && reg_ack && ack_previous && reg_rdata !== rdata_previous)
      board.report_error("reg_rdata changed while reg_ack was high");
    ack_previous = reg_ack && reg_rst_n;
    rdata_previous = reg_rdata;
  end

  // one process drives the port and runs whole table operations, so that each call site stays small
  localparam int OPERATION_ACCESS = 0;
  localparam int OPERATION_STAGE = 1;
  localparam int OPERATION_TABLE_WRITE = 2;
  localparam int OPERATION_TABLE_READ = 3;

  typedef struct {
    int kind;
    bit write;
    int target;
    int number;
    int table_id;
    int index;
    bit [31:0] wdata;
    bit [127:0] data;
  } operation_t;

  operation_t operations [$];
  int tickets_issued = 0;
  int tickets_done = 0;
  bit [31:0] answer_rdata = '0;
  bit [127:0] answer_data = '0;
  bit answer_completed = 0;
  bit [31:0] probe_rdata = '0;
  bit probe_completed = 0;
  bit [127:0] scratch = '0;

  task automatic run_operation(operation_t operation);
    int ticket = tickets_issued;
    tickets_issued++;
    operations.push_back(operation);
    wait (tickets_done > ticket);
  endtask

  task automatic register_access(bit write, int target, int number, bit [31:0] wdata, output bit [31:0] rdata,
                                 output bit completed);
    operation_t operation;
    operation.kind = OPERATION_ACCESS;
    operation.write = write;
    operation.target = target;
    operation.number = number;
    operation.wdata = wdata;
    run_operation(operation);
    rdata = answer_rdata;
    completed = answer_completed;
  endtask

  task automatic probe_read(int target, int number);
    bit [31:0] rdata;
    bit completed;
    register_access(0, target, number, '0, rdata, completed);
    probe_rdata = rdata;
    probe_completed = completed;
  endtask

  task automatic write_register(int target, int number, bit [31:0] value);
    bit [31:0] rdata;
    bit completed;
    register_access(1, target, number, value, rdata, completed);
  endtask

  task automatic read_register(int target, int number, output bit [31:0] value);
    bit completed;
    register_access(0, target, number, '0, value, completed);
  endtask

  task automatic stage_data(int target, bit [127:0] data, int words);
    operation_t operation;
    operation.kind = OPERATION_STAGE;
    operation.target = target;
    operation.number = words;
    operation.data = data;
    run_operation(operation);
  endtask

  task automatic table_write(int target, int table_id, int index, bit [127:0] data);
    operation_t operation;
    operation.kind = OPERATION_TABLE_WRITE;
    operation.target = target;
    operation.table_id = table_id;
    operation.index = index;
    operation.data = data;
    run_operation(operation);
  endtask

  task automatic table_read(int target, int table_id, int index, output bit [127:0] data);
    operation_t operation;
    operation.kind = OPERATION_TABLE_READ;
    operation.target = target;
    operation.table_id = table_id;
    operation.index = index;
    run_operation(operation);
    data = answer_data;
  endtask

  // one access on the port; answer_completed stays low when a port reset abandons it
  task automatic drive_access(bit write, int target, int number, bit [31:0] wdata);
    int waited = 0;
    bit [7:0] junk = address_junk ? 8'(random_word()) : 8'd0;
    answer_completed = 0;
    answer_rdata = '0;
    if ($realtime != port_free_at) @(negedge reg_clk);
    while (!reg_rst_n || reg_abandon) @(negedge reg_clk);
    board.begin_access(write, target, number, wdata);
    last_requested_at = $realtime;
    reg_write = write;
    reg_addr = {4'(target), junk, 4'(number)};
    reg_wdata = wdata;
    reg_req = 1'b1;
    forever begin
      @(negedge reg_clk);
      if (reg_abandon) break;
      if (reg_ack) begin
        answer_rdata = reg_rdata;
        answer_completed = 1;
        break;
      end
      if (++waited > access_timeout) begin
        board.report_error($sformatf("register access to target %0d register %0d not acknowledged after %0d reg_clk cycles",
                                     target, number, waited));
        reg_req = 1'b0;
        break;
      end
    end
    if (answer_completed) begin
      last_acknowledged_at = board.access_now.acknowledged_at;
      board.finish_access(answer_rdata, 1);
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_abandon || !reg_ack) break;
        if (++waited > access_timeout) begin
          board.report_error("reg_ack stayed high after reg_req fell");
          break;
        end
      end
      if (!reg_abandon) port_free_at = $realtime;
    end
    board.access_now.active = 0;
  endtask

  task automatic drive_stage(int target, bit [127:0] data, int words);
    answer_completed = 1;
    for (int k = 0; k < words && answer_completed; k++)
      if (!board.stage_known[target][k] || board.stage_either[target][k] || board.stage[target][k] != data[32 * k +: 32])
        drive_access(1, target, k, data[32 * k +: 32]);
  endtask

  initial begin : register_agent
    operation_t operation;
    counter_read_t read;
    int words;
    int resets_before;
    wait (started);
    forever begin
      wait (operations.size() > 0);
      operation = operations.pop_front();
      words = board.table_words(operation.target, operation.table_id);
      case (operation.kind)
        OPERATION_ACCESS: drive_access(operation.write, operation.target, operation.number, operation.wdata);
        OPERATION_STAGE: drive_stage(operation.target, operation.data, operation.number);
        OPERATION_TABLE_WRITE: begin
          drive_stage(operation.target, operation.data, words);
          if (answer_completed)
            drive_access(1, operation.target, 8, command_word(operation.table_id, operation.index, 1));
        end
        default: begin
          resets_before = core_resets;
          drive_access(1, operation.target, 8, command_word(operation.table_id, operation.index, 0));
          read.requested_at = last_requested_at;
          read.acknowledged_at = last_acknowledged_at;
          answer_data = '0;
          for (int k = 0; k < words && answer_completed; k++) begin
            drive_access(0, operation.target, 4 + k, '0);
            answer_data[32 * k +: 32] = answer_rdata;
          end
          if (words == 2 && chance(25) && answer_completed) begin
            drive_access(0, operation.target, 6, '0);
            drive_access(0, operation.target, 7, '0);
          end
          if (operation.target < SLICES && operation.table_id == 2 && answer_completed) begin
            if (core_resets != resets_before) read.acknowledged_at = last_acknowledged_at;
            read.slice = operation.target;
            read.word = 7'(operation.index);
            read.value = answer_data[63:0];
            board.counter_reads.push_back(read);
          end
        end
      endcase
      tickets_done++;
    end
  end

  // processes forked by the tests
  int background = 0;

  task automatic wait_background();
    wait (background == 0);
  endtask

  function automatic void assert_core_reset();
    core_reset_at = $realtime;
    rst_n = 1'b0;
    core_reset_window = 1;
    held[0] = 0;
    held[1] = 0;
    board.lose_all();
    core_resets++;
  endfunction

  function automatic void abandon_access();
    reg_req = 1'b0;
    reg_abandon = 1;
    board.abandon_access();
  endfunction

  function automatic void assert_register_reset();
    reg_reset_at = $realtime;
    reg_rst_n = 1'b0;
    reg_reset_window = 1;
    register_resets++;
    abandon_access();
  endfunction

  function automatic void check_core_levels(bit ready_was, bit a_was, bit b_was);
    if (ingress_ready || egress_a_valid || egress_b_valid)
      board.report_error($sformatf("handshake outputs still high after rst_n fell (ready %b, valid A %b, valid B %b)",
                             ingress_ready, egress_a_valid, egress_b_valid));
    if (ready_was && ready_fell_at != core_reset_at) board.report_error("ingress_ready did not fall in the time step of rst_n");
    if (a_was && a_valid_fell_at != core_reset_at) board.report_error("egress_a_valid did not fall in the time step of rst_n");
    if (b_was && b_valid_fell_at != core_reset_at) board.report_error("egress_b_valid did not fall in the time step of rst_n");
  endfunction

  function automatic void check_register_levels(bit ack_was);
    if (reg_ack) board.report_error("reg_ack still high after reg_rst_n fell");
    if (ack_was && ack_fell_at != reg_reset_at) board.report_error("reg_ack did not fall in the time step of reg_rst_n");
  endfunction

  // the core leaves reset at the third edge after release and takes a header offered in the next cycle;
  // the link agent checks the handshake outputs on every falling edge before that
  task automatic core_release_watch(bit expect_header);
    int resets_before = core_resets;
    repeat (3) @(posedge clk);
    if (core_resets != resets_before) return;
    core_reset_window = 0;
    @(negedge clk);
    #(clk_period * 0.1);
    if (expect_header && core_resets == resets_before && ingress_valid && !ingress_ready)
      board.report_error($sformatf("a header offered in the first cycle after core reset was not taken (valid %b, ready %b)",
                             ingress_valid, ingress_ready));
  endtask

  task automatic register_release_watch();
    int resets_before = register_resets;
    @(posedge reg_clk);
    @(negedge reg_clk);
    if (register_resets != resets_before) return;
    if (reg_ack) board.report_error("reg_ack high after the first reg_clk edge after reg_rst_n rose");
    @(posedge reg_clk);
    if (register_resets == resets_before) reg_reset_window = 0;
  endtask

  // Resets that tests place at arbitrary times are moved off the clock edges, where their
  // effect on the design would depend on event order.
  function automatic bit near_edge(realtime rise_at, real period);
    real phase = $realtime - rise_at;
    real margin = 0.015;
    while (phase >= period) phase -= period;
    return phase < margin || period - phase < margin || (phase > period / 2 - margin && phase < period / 2 + margin);
  endfunction

  task automatic clear_of_edges(bit core, bit register);
    while ((core && near_edge(core_rise_at, clk_period)) || (register && near_edge(reg_rise_at, REG_PERIOD))) #0.01;
  endtask

  // a reset asserted now and held for whole cycles of its clock
  task automatic core_reset_now(int cycles, bit expect_header);
    bit ready_was;
    bit a_was;
    bit b_was;
    clear_of_edges(1, 0);
    ready_was = ingress_ready;
    a_was = egress_a_valid;
    b_was = egress_b_valid;
    assert_core_reset();
    #0.001;
    check_core_levels(ready_was, a_was, b_was);
    #(cycles * clk_period - 0.001);
    rst_n = 1'b1;
    release_mark = edge_number;
    background++;
    fork
      begin
        core_release_watch(expect_header);
        background--;
      end
    join_none
  endtask

  task automatic register_reset_now(int cycles);
    bit ack_was;
    clear_of_edges(0, 1);
    ack_was = reg_ack;
    assert_register_reset();
    #0.001;
    check_register_levels(ack_was);
    #(cycles * REG_PERIOD - 0.001);
    reg_rst_n = 1'b1;
    reg_abandon = 0;
    background++;
    fork
      begin
        register_release_watch();
        background--;
      end
    join_none
  endtask

  task automatic core_reset_pulse(int cycles, real phase, bit expect_header);
    @(posedge clk);
    #(clk_period * phase);
    core_reset_now(cycles, expect_header);
  endtask

  task automatic register_reset_pulse(int cycles, real phase);
    @(posedge reg_clk);
    #(REG_PERIOD * phase);
    register_reset_now(cycles);
  endtask

  // both resets at their minimum lengths, asserted at one instant
  task automatic both_resets_now(bit expect_header);
    bit ready_was;
    bit a_was;
    bit b_was;
    bit ack_was;
    clear_of_edges(1, 1);
    ready_was = ingress_ready;
    a_was = egress_a_valid;
    b_was = egress_b_valid;
    ack_was = reg_ack;
    assert_core_reset();
    assert_register_reset();
    #0.001;
    check_core_levels(ready_was, a_was, b_was);
    check_register_levels(ack_was);
    background += 2;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period - 0.001);
        rst_n = 1'b1;
        release_mark = edge_number;
        core_release_watch(expect_header);
        background--;
      end
      begin
        #(REGISTER_RESET_CYCLES * REG_PERIOD - 0.001);
        reg_rst_n = 1'b1;
        reg_abandon = 0;
        register_release_watch();
        background--;
      end
    join_none
    #(REGISTER_RESET_CYCLES * REG_PERIOD - 0.002);
  endtask

  // table access helpers
  function automatic bit [31:0] command_word(int table_id, int index, bit write);
    bit [31:0] word = '0;
    if (command_junk && chance(50)) word = random_word();
    word[8:0] = 9'(index);
    word[13:12] = 2'(table_id);
    word[16] = write;
    return word;
  endfunction

  task automatic set_entry(bit [10:0] handle, bit [63:0] value);
    table_write(int'(handle[1:0]), 0, int'(handle[10:2]), {64'd0, value});
  endtask

  task automatic set_path_word(int slice, int word, bit [63:0] even, bit [63:0] odd);
    table_write(slice, 1, word | (command_junk ? 256 * below(2) : 0), {odd, even});
  endtask

  task automatic set_path(int slice, int path, bit [63:0] value);
    bit known;
    bit [127:0] word = board.path_word_at(slice, board.versions_of(slice), 8'(path >> 1), known);
    if (!known) word = '0;
    if (path % 2 == 1) word[127:64] = value;
    else word[63:0] = value;
    table_write(slice, 1, path >> 1, word);
  endtask

  task automatic set_counter_word(int slice, int word, bit [63:0] value);
    table_write(slice, 2, word | (command_junk ? 128 * below(4) : 0), {64'd0, value});
  endtask

  task automatic set_template(bit link, int index, bit [63:0] value);
    table_write(TOP, link, index | (command_junk ? 256 * below(2) : 0), {64'd0, value});
  endtask

  task automatic read_counter_word(int slice, int word);
    bit [127:0] data;
    table_read(slice, 2, word, data);
  endtask

  // read back every table word that the model knows
  task automatic verify_tables();
    bit [127:0] data;
    bit known;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 512; index++) begin
        void'(board.entry_at(slice, board.versions_of(slice), 9'(index), known));
        if (known) table_read(slice, 0, index, data);
      end
      for (int word = 0; word < 256; word++) begin
        void'(board.path_word_at(slice, board.versions_of(slice), 8'(word), known));
        if (known) table_read(slice, 1, word, data);
      end
    end
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 256; index++) begin
        void'(board.template_at(link, board.templates_requested(link), 8'(index), known));
        if (known) table_read(TOP, link, index, data);
      end
  endtask

  bit counter_word_used [SLICES][128];

  task automatic verify_counters();
    for (int slice = 0; slice < SLICES; slice++)
      for (int word = 0; word < 128; word++)
        if (counter_word_used[slice][word]) read_counter_word(slice, word);
  endtask

  // headers
  function automatic bit [15:0] plain_ethertype();
    bit [15:0] value;
    do value = 16'(random_word()); while (value == 16'h8100 || value == 16'hF1C1);
    return value;
  endfunction

  // shape: 0 untagged, 1 VLAN, 2 R-TAG, 3 VLAN and R-TAG, 4 R-TAG ahead of a VLAN tag
  function automatic bit [255:0] make_header(bit [10:0] handle, bit [4:0] port, int shape);
    bit [255:0] word;
    int offset = 12;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = random_word();
    if (shape == 1 || shape == 3) begin
      word = put_half(word, 12, 16'h8100);
      offset = 16;
    end
    if (shape == 2 || shape == 3 || shape == 4) begin
      word = put_half(word, offset, 16'hF1C1);
      offset += 6;
    end
    if (shape == 4) begin
      word = put_half(word, offset, 16'h8100);
    end else begin
      word = put_half(word, offset, plain_ethertype());
    end
    word[10:0] = handle;
    word[15:11] = port;
    return word;
  endfunction

  function automatic int random_shape();
    int pick = below(100);
    if (pick < 25) return 0;
    if (pick < 50) return 1;
    if (pick < 70) return 2;
    if (pick < 90) return 3;
    return 4;
  endfunction

  function automatic bit [13:0] offer(bit [255:0] word);
    bit [13:0] tag = next_tag;
    word[63:50] = tag;
    next_tag++;
    offer_queue.push_back(word);
    return tag;
  endfunction

  task automatic wait_offered();
    int waited = 0;
    while (offer_queue.size() > 0 || ingress_valid) begin
      @(posedge clk);
      if (++waited > 200000) begin
        board.report_error("headers were not taken at the ingress");
        return;
      end
    end
  endtask

  // all offered headers taken, the links quiet, and every header resolved
  task automatic drain();
    int quiet = 0;
    int waited = 0;
    set_ready(100, 100);
    wait_offered();
    while (quiet < 48) begin
      @(negedge clk);
      quiet = (egress_a_valid || egress_b_valid) ? 0 : quiet + 1;
      if (++waited > 100000) begin
        board.report_error("the egress links did not go quiet");
        break;
      end
    end
    board.resolve_all();
    board.fold_quiet();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // random tables
  bit [10:0] handle_pool [SLICES][$];

  // template indices spread so that every index bit is used, and never 7
  function automatic bit [7:0] template_slot(int k);
    return 8'(k * 37);
  endfunction

  function automatic bit [63:0] random_path(int templates);
    return make_path(11'(random_word()), 5'(below(32)), 12'(random_word()), 3'(random_word()), 2'(below(4)), chance(50),
                     template_slot(below(templates)));
  endfunction

  function automatic bit [8:0] random_head();
    if (chance(85)) return 9'(496 + below(16));
    return 9'(below(2));
  endfunction

  function automatic bit [63:0] random_entry(int templates, int kind, int length);
    bit valid = 1;
    bit [1:0] role;
    case (kind)
      0: role = 2'd0;
      1: role = 2'd1;
      2: role = 2'd2;
      3: role = 2'd3;
      default: begin
        valid = 0;
        role = 2'(below(4));
      end
    endcase
    return make_entry(valid, role, 11'(random_word()), 12'(random_word()), 3'(random_word()), 2'(below(4)), chance(50),
                      template_slot(below(templates)), random_head(), 4'(length));
  endfunction

  function automatic int random_kind();
    int pick = below(100);
    if (pick < 45) return 1;
    if (pick < 60) return 0;
    if (pick < 80) return 2;
    if (pick < 90) return 3;
    return 4;
  endfunction

  function automatic int random_length();
    int pick = below(100);
    if (pick < 8) return 0;
    if (pick < 60) return 1 + below(4);
    return below(16);
  endfunction

  task automatic write_counter_for(bit [10:0] handle);
    bit [63:0] lanes;
    if (counter_word_used[handle[1:0]][handle[10:4]]) return;
    for (int lane = 0; lane < 4; lane++) lanes[16 * lane +: 16] = chance(20) ? 16'(16'hFFFD + below(3)) : 16'(random_word());
    counter_word_used[handle[1:0]][handle[10:4]] = 1;
    set_counter_word(handle[1:0], int'(handle[10:4]), lanes);
  endtask

  task automatic configure_random(int per_slice, int templates);
    bit [10:0] handle;
    bit used [HANDLES];
    int kind;
    int length;
    foreach (used[i]) used[i] = 0;
    for (int link = 0; link < 2; link++)
      for (int k = 0; k < templates; k++) set_template(link, template_slot(k), {random_word(), random_word()});
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int word = 248; word < 264; word++)
        set_path_word(slice, word % 256, random_path(templates), random_path(templates));
      handle_pool[slice].delete();
      for (int k = 0; k < per_slice; k++) begin
        do handle = {9'(random_word()), 2'(slice)}; while (used[handle]);
        used[handle] = 1;
        kind = (k < 5) ? k : random_kind();
        length = (kind == 1 && k < 5) ? 15 : random_length();
        set_entry(handle, random_entry(templates, kind, length));
        write_counter_for(handle);
        handle_pool[slice].push_back(handle);
      end
    end
  endtask

  function automatic bit [10:0] pool_handle();
    int slice = below(SLICES);
    return handle_pool[slice][below(handle_pool[slice].size())];
  endfunction

  task automatic random_traffic(int count);
    for (int k = 0; k < count; k++) void'(offer(make_header(pool_handle(), 5'(below(32)), random_shape())));
  endtask

  // a random change to a table that traffic is using
  task automatic random_table_change(int templates);
    bit [10:0] handle = pool_handle();
    int pick = below(100);
    if (pick < 40) begin
      set_entry(handle, random_entry(templates, random_kind(), random_length()));
      write_counter_for(handle);
    end else if (pick < 70) begin
      set_path(int'(handle[1:0]), (496 + below(32)) % 512, random_path(templates));
    end else if (pick < 85) begin
      set_template(below(2), template_slot(below(templates)), {random_word(), random_word()});
    end else begin
      set_counter_word(int'(handle[1:0]), int'(handle[10:4]), {random_word(), random_word()});
      counter_word_used[handle[1:0]][handle[10:4]] = 1;
    end
  endtask

  // a table write leaves the result registers as the last table read filled them
  task automatic check_results_after_write();
    bit [127:0] data;
    bit [31:0] value;
    bit known;
    for (int slice = 0; slice < SLICES; slice++) begin
      table_read(slice, 0, int'(handle_pool[slice][0][10:2]), data);
      set_entry(handle_pool[slice][1], board.entry_latest(handle_pool[slice][1]));
      for (int k = 0; k < 4; k++) read_register(slice, 4 + k, value);
    end
    table_read(TOP, 1, template_slot(0), data);
    set_template(1, template_slot(1), board.template_at(1, board.templates_requested(1), template_slot(1), known));
    for (int k = 0; k < 4; k++) read_register(TOP, 4 + k, value);
  endtask

  // register map outside the tables
  task automatic check_register_map();
    bit [31:0] value;
    for (int target = 0; target <= TOP; target++) begin
      read_register(target, 9, value);
      read_register(target, 8, value);
      for (int number = 10; number < 16; number++) read_register(target, number, value);
      write_register(target, 10 + below(6), random_word());
      write_register(target, 8, command_word(target == TOP ? 2 + below(2) : 3, below(512), 0));
      for (int k = 0; k < 4; k++) read_register(target, 4 + k, value);
      write_register(target, 4 + below(4), random_word());
      for (int k = 0; k < 4; k++) read_register(target, 4 + k, value);
      write_register(target, 8, command_word(target == TOP ? 2 + below(2) : 3, below(512), 1));
      read_register(target, 4 + below(4), value);
    end
    for (int target = 5; target < 16; target++) begin
      write_register(target, below(9), random_word());
      read_register(target, below(16), value);
    end
    for (int target = 0; target <= TOP; target++)
      for (int k = 0; k < 4; k++) begin
        write_register(target, k, random_word());
        read_register(target, k, value);
      end
  endtask

  // tests
  task automatic test_random();
    int templates = 8;
    address_junk = 1;
    command_junk = 1;
    configure_random(10, templates);
    check_register_map();

    offer_percent = 90;
    set_ready(85, 85);
    random_traffic(600);
    wait_offered();

    late_valid = 1;
    offer_percent = 100;
    set_ready(100, 100);
    random_traffic(300);
    wait_offered();
    late_valid = 0;

    set_ready(90, 70);
    stall_percent[0] = 2;
    stall_length[0] = 40;
    stall_percent[1] = 1;
    stall_length[1] = 80;
    random_traffic(400);
    wait_offered();

    offer_percent = 95;
    set_ready(95, 95);
    random_traffic(500);
    for (int k = 0; k < 12; k++) random_table_change(templates);
    drain();

    verify_tables();
    verify_counters();
    check_results_after_write();
  endtask

  // a header every cycle, slices in turn, pass and two-path split alternating, each link 0.75 copies a cycle
  task automatic test_workload();
    bit [10:0] pass_handle [SLICES][2];
    bit [10:0] split_handle [SLICES][2];
    int slice;
    int split;
    int which;
    bit [4:0] port;
    longint ingress_start;
    longint egress_start;
    longint ingress_count;
    longint egress_count;
    int warm = 400;
    int window = 2000;

    for (int index = 0; index < 4; index++) begin
      set_template(0, index, {random_word(), random_word()});
      set_template(1, index, {random_word(), random_word()});
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 2; k++) begin
        pass_handle[s][k] = {7'(3 + k), 2'(0), 2'(s)};
        split_handle[s][k] = {7'(8 + k), 2'(k), 2'(s)};
        set_entry(pass_handle[s][k], make_entry(1, 2'd0, '0, '0, '0, '0, 0, '0, '0, '0));
        set_path_word(s, 8 + k, make_path(11'(random_word()), 5'(2 + s + k), 12'(random_word()), 3'(k), 2'(k), k == 1, 8'(s)),
                      make_path(11'(random_word()), 5'(14 + s + 2 * k), 12'(random_word()), 3'(s), 2'(2 + k), k == 0, 8'(s)));
        set_entry(split_handle[s][k], make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'(16 + 2 * k), 4'd2));
        write_counter_for(split_handle[s][k]);
      end
    end

    for (int i = 0; i < warm + window + 200; i++) begin
      slice = i % 4;
      split = (i / 4 + slice) % 2;
      which = (i / 16) % 2;
      port = ((i / 8) % 2 == 0) ? 5'(1 + slice) : 5'(12 + slice);
      if (split) void'(offer(make_header(split_handle[slice][which], port, random_shape())));
      else void'(offer(make_header(pass_handle[slice][which], port, random_shape())));
    end
    offer_percent = 100;
    set_ready(100, 100);

    while (board.ingress_transfers < warm) @(posedge clk);
    @(posedge clk);
    #(clk_period / 2);
    ingress_start = board.ingress_transfers;
    egress_start = board.egress_transfers[0] + board.egress_transfers[1];
    repeat (window) @(posedge clk);
    #(clk_period / 2);
    ingress_count = board.ingress_transfers - ingress_start;
    egress_count = board.egress_transfers[0] + board.egress_transfers[1] - egress_start;
    $display("FIGURE headers_per_kcycle %0.1f", real'(ingress_count) * 1000.0 / window);
    $display("FIGURE copies_per_kcycle %0.1f", real'(egress_count) * 1000.0 / window);
    drain();
    verify_counters();
  endtask

  // first-copy latency of each role through each slice, with the block idle
  task automatic test_latency();
    bit [10:0] handle;
    bit [13:0] tag;
    longint worst;
    longint measured;
    int expected;
    int waited;
    set_template(0, 1, {random_word(), random_word()});
    set_template(1, 1, {random_word(), random_word()});
    for (int s = 0; s < SLICES; s++) begin
      set_path_word(s, 0, make_path(11'h123, 5'd4, 12'h045, 3'd5, 2'd2, 1, 8'd1), make_path(11'h124, 5'd20, 12'h046, 3'd1, 2'd1, 1, 8'd1));
      set_entry({7'd1, 2'd0, 2'(s)}, make_entry(1, 2'd0, '0, '0, '0, '0, 0, '0, '0, '0));
      set_entry({7'd1, 2'd1, 2'(s)}, make_entry(1, 2'd2, 11'h3AB, 12'h123, 3'd6, 2'd2, 1, 8'd1, '0, '0));
      set_entry({7'd1, 2'd2, 2'(s)}, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'd0, 4'd2));
      set_entry({7'd1, 2'd3, 2'(s)}, make_entry(0, 2'd1, '0, '0, '0, '0, 0, '0, 9'd0, 4'd2));
      write_counter_for({7'd1, 2'd2, 2'(s)});
    end
    set_ready(100, 100);
    offer_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      worst = 0;
      expected = (s < 2) ? 11 : 13;
      for (int role = 0; role < 4; role++) begin
        for (int link = 0; link < 2; link++) begin
          drain();
          handle = {7'd1, 2'(role), 2'(s)};
          tag = offer(make_header(handle, link ? 5'd17 : 5'd3, random_shape()));
          waited = 0;
          while (board.latency_of_tag[tag] < 0 && waited < 200) begin
            @(posedge clk);
            #(clk_period / 2);
            waited++;
          end
          measured = (board.latency_of_tag[tag] < 0) ? 999 : board.latency_of_tag[tag];
          if (measured != expected)
            board.report_error($sformatf("first copy through slice %0d (role %0d, port link %s) left %0d cycles after its header, not %0d",
                                   s, role, link ? "B" : "A", measured, expected));
          if (measured > worst) worst = measured;
        end
      end
      $display("FIGURE first_copy_latency_slice%0d %0d", s, worst);
    end
    drain();
  endtask

  // split handles sharing one counter word, back to back, interleaved and in long runs
  task automatic test_counters();
    bit [10:0] lane_handle [4];
    bit [10:0] between = 11'h004;
    bit [10:0] other_word = 11'h020;
    bit [10:0] pick;
    for (int lane = 0; lane < 4; lane++) lane_handle[lane] = 11'h010 + 11'(4 * lane);
    set_template(0, 0, {random_word(), random_word()});
    set_template(1, 0, {random_word(), random_word()});
    set_path_word(0, 20, make_path(11'h111, 5'd2, 12'h001, 3'd1, 2'd0, 0, 8'd0), make_path(11'h112, 5'd13, 12'h002, 3'd2, 2'd2, 1, 8'd0));
    set_path_word(0, 21, make_path(11'h113, 5'd15, 12'h003, 3'd3, 2'd1, 0, 8'd0), make_path(11'h114, 5'd7, 12'h004, 3'd4, 2'd0, 0, 8'd0));
    for (int lane = 0; lane < 4; lane++)
      set_entry(lane_handle[lane], make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'(40 + lane), 4'd1));
    set_entry(between, make_entry(1, 2'd0, '0, '0, '0, '0, 0, '0, '0, '0));
    set_entry(other_word, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'd40, 4'd2));
    for (int s = 1; s < SLICES; s++) set_entry(11'(s), make_entry(1, 2'd0, '0, '0, '0, '0, 0, '0, '0, '0));
    set_counter_word(0, 1, {16'h7FFF, 16'h0000, 16'hFFFF, 16'hFFFE});
    set_counter_word(0, 2, {16'h4444, 16'h3333, 16'h2222, 16'hFFFE});
    counter_word_used[0][1] = 1;
    counter_word_used[0][2] = 1;
    offer_percent = 100;
    set_ready(100, 100);

    for (int k = 0; k < 120; k++) void'(offer(make_header(lane_handle[k % 2], 5'(below(32)), random_shape())));
    wait_offered();
    for (int k = 0; k < 120; k++) begin
      void'(offer(make_header(lane_handle[k % 2], 5'(below(32)), random_shape())));
      void'(offer(make_header(between, 5'(below(32)), random_shape())));
    end
    wait_offered();
    for (int k = 0; k < 160; k++) void'(offer(make_header(lane_handle[k % 4], 5'(below(32)), random_shape())));
    for (int k = 0; k < 200; k++) void'(offer(make_header(lane_handle[0], 5'(below(32)), random_shape())));
    for (int k = 0; k < 100; k++) void'(offer(make_header(other_word, 5'(below(32)), random_shape())));
    wait_offered();
    for (int k = 0; k < 200; k++) begin
      void'(offer(make_header(lane_handle[k % 4], 5'(below(32)), random_shape())));
      void'(offer(make_header(11'(1 + k % 3), 5'(below(32)), random_shape())));
    end
    wait_offered();
    drain();

    // reads and writes of the counter file while its handles run
    set_ready(80, 80);
    for (int k = 0; k < 1200; k++) begin
      pick = chance(15) ? (chance(50) ? between : other_word) : lane_handle[below(4)];
      void'(offer(make_header(pick, 5'(below(32)), random_shape())));
    end
    for (int k = 0; k < 6; k++) begin
      read_counter_word(0, 1);
      read_counter_word(0, 2);
    end
    set_counter_word(0, 1, {16'hFFFE, 16'h1000, 16'h0FFF, 16'hFFFF});
    read_counter_word(0, 2);
    set_counter_word(0, 2, {16'h0001, 16'h0002, 16'h0003, 16'hFFFE});
    read_counter_word(0, 1);
    set_counter_word(0, 1, {random_word(), random_word()});
    drain();
    verify_counters();
    counter_cases(lane_handle[0], lane_handle[1], between);
    counter_carries();
  endtask

  function automatic void expect_sequence(bit [13:0] tag, bit [15:0] value, string name);
    if (board.latency_of_tag[tag] < 0)
      board.report_error($sformatf("%s: header with tag %04h left no copy", name, tag));
    else if (board.sequence_of_tag[tag] != {1'b1, value})
      board.report_error($sformatf("%s: header with tag %04h carries sequence number %04h (valid %b), not %04h", name, tag,
                                   board.sequence_of_tag[tag][15:0], board.sequence_of_tag[tag][16], value));
  endfunction

  task automatic offer_in_turn(bit [10:0] handles [$], output bit [13:0] tags [$]);
    tags.delete();
    foreach (handles[k]) tags.push_back(offer(make_header(handles[k], 5'(below(32)), random_shape())));
    wait_offered();
    drain();
  endtask

  // Sequences that broke counter forwarding in the model check, in slice 0. Handles 010 and 014 share
  // counter word 1, their split entries have one path each, and 004 is a pass handle of the slice.
  task automatic counter_cases(bit [10:0] first, bit [10:0] second, bit [10:0] plain);
    bit [63:0] start_word = {16'h4444, 16'h3333, 16'd5, 16'd3};
    bit [63:0] later_word = {16'h4444, 16'h3333, 16'd5, 16'd9};
    bit [10:0] blocker = 11'h7F0;
    bit [10:0] handles [$];
    bit [13:0] tags [$];
    bit [127:0] data;
    set_ready(100, 100);

    // back to back, then the first handle again
    set_counter_word(0, 1, start_word);
    handles = '{first, second, first};
    offer_in_turn(handles, tags);
    expect_sequence(tags[0], 16'd3, "back to back");
    expect_sequence(tags[1], 16'd5, "back to back");
    expect_sequence(tags[2], 16'd4, "back to back");
    table_read(0, 2, 1, data);
    if (data[31:0] != {16'd6, 16'd5})
      board.report_error($sformatf("counter word 1 reads %08h in lanes 1 and 0, not 00060005", data[31:0]));

    // one header between
    set_counter_word(0, 1, start_word);
    handles = '{first, plain, second, first};
    offer_in_turn(handles, tags);
    expect_sequence(tags[0], 16'd3, "one header between");
    expect_sequence(tags[2], 16'd5, "one header between");
    expect_sequence(tags[3], 16'd4, "one header between");

    set_counter_word(0, 1, start_word);
    handles = '{first, plain, first};
    offer_in_turn(handles, tags);
    expect_sequence(tags[0], 16'd3, "one handle, one header between");
    expect_sequence(tags[2], 16'd4, "one handle, one header between");

    // A counter write waits behind a busy walker while a header of its word queues in the slice,
    // and the header issues as soon as the write is done. The header reaches the slice long after
    // the command, so it must see the write.
    set_counter_word(0, 1, start_word);
    block_slice(0, 0, blocker, 1);
    background++;
    fork
      begin
        set_counter_word(0, 1, later_word);
        background--;
      end
    join_none
    while (!board.access_now.active || board.access_now.number != 8) @(negedge clk);
    wait_cycles(100);
    tags.delete();
    tags.push_back(offer(make_header(first, 5'(below(32)), random_shape())));
    wait_offered();
    wait_cycles(20);
    if (!board.access_now.active || board.access_now.number != 8 || board.access_now.acknowledged)
      $display("NOTE: the counter write completed before its header arrived");
    ready_low[0] = 0;
    wait_background();
    tags.push_back(offer(make_header(first, 5'(below(32)), random_shape())));
    drain();
    expect_sequence(tags[0], 16'd9, "queued behind a counter write");
    expect_sequence(tags[1], 16'd10, "queued behind a counter write");
    verify_counters();
  endtask

  // a header a lane of counter word 3, the word read back, and a header a lane again
  task automatic carry_round(int slice, bit [63:0] start_word, ref bit [13:0] tags [$], ref bit [15:0] values [$]);
    bit [10:0] handle;
    bit [63:0] expected;
    bit [127:0] data;
    set_counter_word(slice, 3, start_word);
    for (int lane = 0; lane < 4; lane++) begin
      handle = {7'd3, 2'(lane), 2'(slice)};
      tags.push_back(offer(make_header(handle, 5'(below(32)), random_shape())));
      values.push_back(start_word[16 * lane +: 16]);
      expected[16 * lane +: 16] = start_word[16 * lane +: 16] + 16'd1;
    end
    wait_offered();
    wait_cycles(24);

    // the read and the later headers come long after the last write that forwarding could supply
    table_read(slice, 2, 3, data);
    if (data[63:0] != expected)
      board.report_error($sformatf("slice %0d counter word 3 reads %016h after one header a lane from %016h, not %016h", slice,
                                   data[63:0], start_word, expected));
    for (int lane = 0; lane < 4; lane++) begin
      handle = {7'd3, 2'(lane), 2'(slice)};
      tags.push_back(offer(make_header(handle, 5'(below(32)), random_shape())));
      values.push_back(expected[16 * lane +: 16]);
    end
    wait_offered();
    wait_cycles(24);
  endtask

  // an increment that carries into each counter bit, in every lane of every slice
  task automatic counter_carries();
    bit [63:0] pattern = 64'hA5C3_3C5A_96E1_0FF0;
    bit [63:0] start_word;
    bit [13:0] tags [$];
    bit [15:0] values [$];
    for (int s = 1; s < SLICES; s++) begin
      set_path_word(s, 20, make_path(11'h111, 5'd2, 12'h001, 3'd1, 2'd0, 0, 8'd0), make_path(11'h112, 5'd13, 12'h002, 3'd2, 2'd2, 1, 8'd0));
      set_path_word(s, 21, make_path(11'h113, 5'd15, 12'h003, 3'd3, 2'd1, 0, 8'd0), make_path(11'h114, 5'd7, 12'h004, 3'd4, 2'd0, 0, 8'd0));
    end
    for (int s = 0; s < SLICES; s++)
      for (int lane = 0; lane < 4; lane++)
        set_entry({7'd3, 2'(lane), 2'(s)}, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'(40 + lane), 4'd1));
    set_ready(100, 100);

    for (int s = 0; s < SLICES; s++) begin
      counter_word_used[s][3] = 1;
      for (int k = 0; k < 16; k++) carry_round(s, {4{16'((1 << k) - 1)}}, tags, values);

      // A write mask bit stuck at 1 clears that bit in another lane, which shows only where the bit is set.
      // Lanes 0 to 2 end at the pattern and lane 3 starts at it, so the pattern and its inverse set every bit
      // of every lane while another lane of the word is written.
      for (int round = 0; round < 2; round++) begin
        start_word = round == 0 ? pattern : ~pattern;
        for (int lane = 0; lane < 3; lane++) start_word[16 * lane +: 16] -= 16'd1;
        carry_round(s, start_word, tags, values);
      end
    end
    drain();
    foreach (tags[k]) expect_sequence(tags[k], values[k], "carry into each counter bit");
    verify_counters();
  endtask

  // slice and template writes meeting traffic
  task automatic test_tables();
    int templates = 8;
    bit [10:0] handle;
    bit [10:0] busy [$];
    bit [10:0] stalled;
    address_junk = 1;
    command_junk = 1;
    configure_random(8, templates);

    // entry, path and counter writes on handles in use
    for (int s = 0; s < SLICES; s++) begin
      busy.push_back(handle_pool[s][0]);
      busy.push_back(handle_pool[s][1]);
    end
    offer_percent = 100;
    set_ready(100, 100);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 200; k++) void'(offer(make_header(chance(70) ? busy[below(busy.size())] : pool_handle(), 5'(below(32)),
                                                            random_shape())));
      for (int k = 0; k < 5; k++) begin
        handle = busy[below(busy.size())];
        case (below(4))
          0: set_entry(handle, random_entry(templates, 1, 1 + below(15)));
          1: set_entry(handle, random_entry(templates, random_kind(), random_length()));
          2: set_path(int'(handle[1:0]), (496 + below(32)) % 512, random_path(templates));
          default: set_counter_word(int'(handle[1:0]), int'(handle[10:4]), {random_word(), random_word()});
        endcase
        write_counter_for(handle);
      end
      wait_offered();
    end
    drain();

    // template writes while copies that use the template wait behind a stalled link
    stalled = {9'h1F0, 2'd1};
    set_template(0, 7, 64'h0000_0A0A_0A0A_0A0A);
    set_template(1, 7, 64'h0000_0B0B_0B0B_0B0B);
    set_path_word(1, 100, make_path(11'h201, 5'd3, 12'h010, 3'd1, 2'd0, 1, 8'd7), make_path(11'h202, 5'd5, 12'h011, 3'd2, 2'd2, 1, 8'd7));
    set_path_word(1, 101, make_path(11'h203, 5'd18, 12'h012, 3'd3, 2'd1, 1, 8'd7), make_path(11'h204, 5'd9, 12'h013, 3'd4, 2'd0, 0, 8'd7));
    set_entry(stalled, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'd200, 4'd4));
    write_counter_for(stalled);
    for (int round = 0; round < 2; round++) begin
      set_ready(100, 100);
      ready_low[0] = 1;
      for (int k = 0; k < 24; k++) void'(offer(make_header(stalled, 5'd0, random_shape())));
      wait_cycles(60);
      for (int k = 0; k < 3; k++) begin
        access_timeout = 400;
        set_template(0, 7, {random_word(), random_word()});
        if (!board.access_now.acknowledged) board.report_error("a template write did not complete with link A held low");
        wait_cycles(20);
      end
      set_template(1, 7, {random_word(), random_word()});
      access_timeout = 2000;
      for (int k = 0; k < 8; k++) void'(offer(make_header(stalled, 5'd0, random_shape())));
      wait_cycles(100);
      if (round == 0) begin
        ready_low[0] = 0;
        ready_percent[0] = 30;
      end else begin
        ready_low[0] = 0;
      end
      drain();
    end

    // template writes under full load on the link, ready high and ready held low
    for (int k = 0; k < 1200; k++) begin
      void'(offer(make_header(chance(50) ? stalled : pool_handle(), 5'(below(32)), random_shape())));
    end
    set_ready(100, 100);
    access_timeout = 400;
    for (int k = 0; k < 10; k++) set_template(below(2), chance(50) ? 7 : template_slot(below(templates)), {random_word(), random_word()});
    ready_low[1] = 1;
    ready_low[0] = 1;
    wait_cycles(50);
    for (int k = 0; k < 4; k++) set_template(k % 2, 7, {random_word(), random_word()});
    ready_low[1] = 0;
    ready_low[0] = 0;
    access_timeout = 2000;
    drain();
    verify_tables();
    verify_counters();
  endtask

  // egress backpressure patterns and the hold rule
  task automatic test_backpressure();
    configure_random(8, 8);
    offer_percent = 100;
    late_valid = 1;

    set_ready(50, 50);
    random_traffic(500);
    wait_offered();

    set_ready(100, 60);
    ready_low[0] = 1;
    random_traffic(300);
    wait_cycles(400);
    ready_low[0] = 0;
    wait_offered();

    set_ready(100, 100);
    ready_low[0] = 1;
    ready_low[1] = 1;
    random_traffic(300);
    wait_cycles(300);
    ready_low[1] = 0;
    wait_cycles(100);
    ready_low[0] = 0;
    wait_offered();

    set_ready(97, 97);
    stall_percent[0] = 3;
    stall_length[0] = 120;
    stall_percent[1] = 3;
    stall_length[1] = 120;
    random_traffic(800);
    wait_offered();

    set_ready(20, 90);
    random_traffic(300);
    wait_offered();
    late_valid = 0;
    drain();
    verify_counters();
  endtask

  // a header that keeps a slice table command waiting: fifteen copies on a stalled link
  task automatic block_slice(int slice, bit link, bit [10:0] handle, int headers);
    set_path_word(slice, 120, make_path(11'h301, link ? 5'd20 : 5'd2, '0, '0, 2'd0, 0, '0), make_path(11'h302, link ? 5'd21 : 5'd3, '0, '0, 2'd0, 0, '0));
    for (int word = 121; word < 128; word++)
      set_path_word(slice, word, make_path(11'(word), link ? 5'd22 : 5'd4, '0, '0, 2'd1, 0, '0), make_path(11'(word + 1), link ? 5'd23 : 5'd5, '0, '0, 2'd0, 0, '0));
    set_entry(handle, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'd240, 4'd15));
    write_counter_for(handle);
    ready_low[link] = 1;
    for (int k = 0; k < headers; k++) void'(offer(make_header(handle, 5'd0, random_shape())));
    wait_cycles(150);
  endtask

  // mid-cycle, at a cycle where a header and copies on both links are offered, or after a bounded search
  task automatic wait_busy_cycle(int limit);
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      #(clk_period * 0.4);
      if (ingress_valid && ingress_ready && egress_a_valid && egress_b_valid) return;
    end
  endtask

  task automatic read_back_sample(int percent);
    bit [127:0] data;
    for (int slice = 0; slice < SLICES; slice++)
      foreach (handle_pool[slice][k])
        if (chance(percent)) table_read(slice, 0, int'(handle_pool[slice][k][10:2]), data);
  endtask

  task automatic test_core_reset();
    bit [127:0] data;
    bit [31:0] value;
    bit [10:0] blocker = {9'h0F5, 2'd1};
    bit [10:0] target_handle;
    bit [63:0] staged;
    configure_random(8, 8);
    offer_percent = 100;

    // mid-traffic, with the handshake outputs high
    for (int round = 0; round < 4; round++) begin
      set_ready(60, 60);
      random_traffic(400);
      wait_cycles(60 + below(100));
      if (round % 2 == 1) begin
        ready_low[0] = 1;
        ready_low[1] = 1;
        wait_cycles(30);
        @(posedge clk);
        #(clk_period * (0.2 + 0.15 * round));
      end else begin
        wait_busy_cycle(300);
      end
      core_reset_now(CORE_RESET_CYCLES + round * (round % 2), 1);
      background++;
      fork
        begin
          table_read(1, 0, int'(handle_pool[1][0][10:2]), scratch);
          background--;
        end
      join_none
      set_ready(80, 80);
      wait_offered();
      wait_background();
    end
    drain();

    // tables, counters, staging and result registers survive a core reset
    table_read(2, 1, 250, data);
    table_read(TOP, 1, 3, data);
    core_reset_pulse(CORE_RESET_CYCLES + 2, 0.6, 0);
    wait_cycles(10);
    for (int target = 0; target <= TOP; target++)
      for (int k = 0; k < 4; k++) read_register(target, k, value);
    for (int k = 0; k < 4; k++) read_register(2, 4 + k, value);
    for (int k = 0; k < 4; k++) read_register(TOP, 4 + k, value);
    verify_tables();
    verify_counters();

    // a command held by backpressure when the core resets is performed after it
    block_slice(1, 1, blocker, 4);
    target_handle = handle_pool[1][1];
    staged = random_entry(8, 0, 0);
    background++;
    fork
      begin
        set_entry(target_handle, staged);
        background--;
      end
    join_none
    wait_cycles(200);
    if (board.access_now.acknowledged) $display("NOTE: the slice table command completed before the core reset");
    core_reset_pulse(CORE_RESET_CYCLES, 0.4, 0);
    ready_low[1] = 0;
    wait_background();
    drain();
    table_read(1, 0, int'(target_handle[10:2]), data);

    // the core reset swept over a command write, whose acknowledge stands for the staged data
    for (int step = 0; step < 40; step++) begin
      target_handle = handle_pool[step % 4][2];
      staged = random_entry(8, 0, 0);
      stage_data(int'(target_handle[1:0]), {64'd0, staged}, 2);
      background++;
      fork
        begin
          write_register(int'(target_handle[1:0]), 8, command_word(0, int'(target_handle[10:2]), 1));
          background--;
        end
      join_none
      @(posedge reg_clk);
      #(0.37 + step * 1.31);
      core_reset_now(CORE_RESET_CYCLES, 0);
      wait_background();
      write_register(int'(target_handle[1:0]), 0, random_word());
      write_register(int'(target_handle[1:0]), 1, random_word());
      table_read(int'(target_handle[1:0]), 0, int'(target_handle[10:2]), data);
    end

    // the core reset in the reg_clk cycle after reg_ack rose, and the next read raised as soon as reg_ack fell
    write_register(TOP, 0, 32'h0A0A_0A0A);
    write_register(TOP, 1, 32'h0B0B_0B0B);
    for (int step = 0; step < 8; step++) begin
      background++;
      fork
        begin
          read_register(TOP, 0, value);
          read_register(TOP, 1, value);
          background--;
        end
      join_none
      @(posedge reg_ack);
      @(posedge reg_clk);
      #(0.3 + 0.6 * step);
      core_reset_now(CORE_RESET_CYCLES, 0);
      wait_background();
    end

    // the core reset swept over a counter read, whose result must not change under the register side
    for (int step = 0; step < 50; step++) begin
      target_handle = handle_pool[3 - step % 2][0];
      repeat (8) @(negedge reg_clk);
      background++;
      fork
        begin
          read_counter_word(int'(target_handle[1:0]), int'(target_handle[10:4]));
          background--;
        end
      join_none
      @(posedge reg_req);
      #(REG_PERIOD / 2 + 0.3 + 0.45 * step);
      core_reset_now(CORE_RESET_CYCLES, 0);
      wait_background();
    end

    set_ready(100, 100);
    random_traffic(200);
    drain();
    verify_counters();
  endtask

  task automatic test_register_reset();
    int target;
    bit [31:0] value;
    bit [31:0] known_value;
    bit [127:0] data;
    bit [10:0] blocker = {9'h0E3, 2'd2};
    bit [10:0] target_handle;
    bit held_command;
    configure_random(8, 8);
    offer_percent = 100;

    // in mid-traffic, while reg_ack is high
    set_ready(90, 90);
    random_traffic(1500);
    for (int round = 0; round < 8; round++) begin
      background++;
      fork
        begin
          table_read(round % 4, 0, int'(handle_pool[round % 4][round % 3][10:2]), scratch);
          background--;
        end
      join_none
      wait (reg_ack === 1'b1);
      #(REG_PERIOD * (0.2 + 0.07 * round));
      register_reset_now(REGISTER_RESET_CYCLES + round % 3);
      probe_read(TOP, 3);
      wait_background();
      known_value = random_word();
      write_register(TOP, 3, known_value);
      read_register(TOP, 3, value);
      table_read(round % 4, 0, int'(handle_pool[round % 4][0][10:2]), data);
    end
    wait_offered();

    // a far slice's command held by backpressure, the port reset at its minimum and a new access at once
    write_register(TOP, 0, 32'h5A5A_0F0F);
    block_slice(2, 0, blocker, 4);
    target_handle = handle_pool[2][1];
    stage_data(2, {64'd0, board.entry_latest(target_handle)}, 2);
    background++;
    fork
      begin
        write_register(2, 8, command_word(0, int'(target_handle[10:2]), 1));
        background--;
      end
    join_none
    repeat (60) @(negedge reg_clk);
    held_command = !board.access_now.acknowledged;
    if (!held_command) $display("NOTE: the slice table command completed before the port reset");
    @(posedge reg_clk);
    #(REG_PERIOD * 0.6);
    register_reset_now(REGISTER_RESET_CYCLES);
    background += 2;
    fork
      begin
        probe_read(TOP, 0);
        background--;
      end
      begin
        repeat (60) @(negedge reg_clk);
        if (held_command && board.access_now.acknowledged)
          board.report_error("an access after the port reset was acknowledged while the core still held the abandoned command");
        ready_low[0] = 0;
        background--;
      end
    join_none
    wait_background();
    if (!probe_completed || probe_rdata != 32'h5A5A_0F0F)
      board.report_error($sformatf("the access after the port reset returned %08h", probe_rdata));
    drain();
    table_read(2, 0, int'(target_handle[10:2]), data);

    // The port reset swept over a request while it crosses to the core, each from an idle port so that the
    // register side takes it at the next edge. A read abandoned there must not answer the next read, and
    // an abandoned write leaves its register old or new, never another value.
    write_register(TOP, 2, 32'h2222_2222);
    write_register(TOP, 3, 32'h3333_3333);
    for (int step = 0; step < 24; step++) begin
      target = step % 5;
      repeat (8) @(negedge reg_clk);
      background++;
      fork
        begin
          if (step % 2 == 0) probe_read(TOP, 2);
          else write_register(target, step % 4, random_word());
          background--;
        end
      join_none
      @(posedge reg_req);
      #(REG_PERIOD / 2 + 0.25 + 0.45 * (step / 2));
      register_reset_now(REGISTER_RESET_CYCLES);
      wait_background();
      if (step % 2 == 0) read_register(TOP, 3, value);
      else for (int k = 0; k < 4; k++) read_register(target, k, value);
    end

    // staging and result registers survive a port reset
    table_read(3, 1, 250, data);
    for (int k = 0; k < 4; k++) write_register(3, k, random_word());
    register_reset_pulse(REGISTER_RESET_CYCLES, 0.3);
    for (int k = 0; k < 8; k++) read_register(3, k, value);
    read_back_sample(30);
    verify_counters();
  endtask

  // both resets together from a random start, then swept over a register access
  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] marker;
    bit [10:0] handle;
    int kind;
    configure_random(6, 8);
    offer_percent = 100;
    set_ready(90, 90);
    for (int step = 0; step < 30; step++) begin
      marker = random_word();
      write_register(TOP, 2, marker);
      random_traffic(150);
      handle = pool_handle();
      kind = step % 4;
      if (kind == 1) stage_data(int'(handle[1:0]), {64'd0, board.entry_latest(handle)}, 2);
      background++;
      fork
        begin
          case (kind)
            0: write_register(int'(handle[1:0]), 3, random_word());
            1: write_register(int'(handle[1:0]), 8, command_word(0, int'(handle[10:2]), 1));
            2: write_register(int'(handle[1:0]), 8, command_word(1, below(256), 0));
            default: read_register(int'(handle[1:0]), 2, value);
          endcase
          background--;
        end
      join_none
      @(posedge reg_clk);
      #(0.61 + step * 2.25);
      if (step % 3 == 0) begin
        @(posedge clk);
        #(clk_period * 0.45);
      end
      both_resets_now(1);
      background++;
      fork
        begin
          probe_read(TOP, 2);
          background--;
        end
      join_none
      wait_background();
      if (!probe_completed || probe_rdata != marker)
        board.report_error($sformatf("the first access after both resets returned %08h, not %08h", probe_rdata, marker));
      for (int k = 0; k < 4; k++) read_register(int'(handle[1:0]), k, value);
      set_ready(90, 90);
    end
    drain();
    read_back_sample(50);
    verify_counters();
  endtask

  // start-up
  // The register side's request register powers up unknown, so rst_n is released no earlier than reg_rst_n.
  // The shortest start releases it in the same time step, or just after if that step falls at a clk edge.
  task automatic initial_reset(bit shortest);
    int extra_cycles;
    #(2.0 + below(1000) / 1000.0);
    clear_of_edges(1, 1);
    assert_core_reset();
    assert_register_reset();
    extra_cycles = shortest ? 0 : below(3);
    background += 2;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period + (shortest ? 0.0 : clk_period));
        wait (reg_rst_n);
        #(extra_cycles * clk_period);
        clear_of_edges(1, 0);
        rst_n = 1'b1;
        release_mark = edge_number;
        core_checking = 1;
        core_release_watch(0);
        background--;
      end
      begin
        #(REGISTER_RESET_CYCLES * REG_PERIOD + (shortest ? 0.0 : 2 * REG_PERIOD));
        reg_rst_n = 1'b1;
        reg_abandon = 0;
        reg_checking = 1;
        register_release_watch();
        background--;
      end
    join_none
    wait_background();
  endtask

  task automatic clear_settings();
    for (int slice = 0; slice < SLICES; slice++)
      for (int word = 0; word < 128; word++) counter_word_used[slice][word] = 0;
    for (int link = 0; link < 2; link++) begin
      ready_percent[link] = 100;
      ready_low[link] = 0;
      stall_percent[link] = 0;
      stall_length[link] = 1;
      stall_left[link] = 0;
      held[link] = 0;
      held_data[link] = '0;
    end
  endtask

  initial begin : core_clock
    wait (started);
    forever begin
      #(clk_low);
      edge_number++;
      core_rise_at = $realtime;
      clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : register_clock
    wait (started);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2);
      if (!reg_clk) reg_rise_at = $realtime;
      reg_clk = ~reg_clk;
    end
  end

  initial begin : watchdog
    real limit;
    wait (started);
    limit = (test_name == "latency" || test_name == "workload") ? 100_000 : 400_000;
    #(limit);
    board.report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    board.finish_run();
  end

  initial begin : main
    int total_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = {32'(seed), ~32'(seed)} ^ 64'h9E37_79B9_7F4A_7C15;
    repeat (8) void'(random_word());
    total_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high = (total_ps / 2) / 1000.0;
    clk_low = (total_ps - total_ps / 2) / 1000.0;
    clk_period = total_ps / 1000.0;
    reg_phase = (1 + 2 * below(2400)) / 1000.0;
    board = new(test_name, seed, trace);
    void'($value$plusargs("errors=%d", board.error_limit));
    clear_settings();
    started = 1;

    initial_reset(test_name == "resets");
    repeat (4) @(posedge reg_clk);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "counters": test_counters();
      "tables": test_tables();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "resets": test_resets();
      default: board.report_error($sformatf("no test named %s", test_name));
    endcase

    drain();
    board.check_counter_reads();
    $display("test %s seed %0d: %0d headers in, %0d copies out on A, %0d on B, %0d table writes, %0d core resets",
             test_name, seed, board.ingress_transfers, board.egress_transfers[0], board.egress_transfers[1], board.table_writes_acknowledged,
             core_resets);
    board.finish_run();
  end

endmodule
