`timescale 1ns/1ps

module fagaras_stu_counter_reset_tb;

  localparam int SLICES = 4;
  localparam int CORE_RESET_CYCLES = 13;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int ACCESS_LIMIT = 200;
  localparam int HOLD_AFTER_ACK = 2;
  localparam int AFTER_ACK_CYCLES = 40;
  localparam int LATE_CYCLES = 60;
  localparam int QUIET_CYCLES = 16;
  localparam int HEADERS_AFTER = 24;
  localparam int MARGIN = 64;
  localparam int DRAIN_LIMIT = 600;
  localparam int WARM_HEADERS = 8;

  // scenario kinds
  localparam int LATE = 0;
  localparam int FIRST = 1;
  localparam int PORT_RESET = 2;
  localparam int KINDS = 3;

  // registers and tables of a slice
  localparam int STAGE0 = 0;
  localparam int RESULT0 = 4;
  localparam int COMMAND = 8;
  localparam int ENTRIES = 0;
  localparam int PATHS = 1;
  localparam int COUNTERS = 2;

  // run settings
  real period_ns = 0.8889;
  real reg_period_ns = 5.0;
  int seed = 1;
  int error_limit = 40;
  real clk_high;
  real clk_low;
  real reg_phase;
  bit started = 0;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ingress_valid = 1'b0;
  logic ingress_ready;
  logic [255:0] ingress_data = '0;
  logic egress_a_valid;
  logic egress_a_ready = 1'b1;
  logic [255:0] egress_a_data;
  logic egress_b_valid;
  logic egress_b_ready = 1'b1;
  logic [255:0] egress_b_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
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

  // one split stream a slice
  bit [10:0] handle [SLICES];
  bit [10:0] member [SLICES];
  bit [4:0] port [SLICES];
  bit [1:0] action [SLICES];
  bit [8:0] path_index [SLICES];
  int start_value [SLICES];

  // sequence numbers seen
  int seen_in [SLICES][65536];
  int last_number [SLICES];
  int expected_next [SLICES];
  int written_value [SLICES];
  int taken_since_write [SLICES];
  int write_checked_from [SLICES];
  realtime write_acked_at [SLICES];

  // errors and verdict
  int errors = 0;
  string case_name = "start-up";
  int scenario_count = 0;
  int kind_cases [KINDS];
  int kind_repeats [KINDS];
  int kind_repeated_cases [KINDS];
  int kind = LATE;
  bit scenario_repeated = 0;
  int copies_checked = 0;
  int headers_lost = 0;
  int core_resets = 0;
  int register_resets = 0;
  int abandoned = 0;
  int reply_cycles [SLICES];

  function automatic void finish();
    $display("%0d scenarios in %0.1f us: %0d with headers %0d cycles after the core reset, %0d with headers from its first cycle, %0d with reg_rst_n inside it",
             scenario_count, $realtime / 1000.0, kind_cases[LATE], LATE_CYCLES, kind_cases[FIRST], kind_cases[PORT_RESET]);
    $display("reg_ack of a counter write %0d %0d %0d %0d clk cycles after reg_req, last sequence numbers %0d %0d %0d %0d, by slice",
             reply_cycles[0], reply_cycles[1], reply_cycles[2], reply_cycles[3], last_number[0], last_number[1],
             last_number[2], last_number[3]);
    $display("%0d copies checked, %0d headers lost in %0d core resets, %0d accesses abandoned in %0d register port resets",
             copies_checked, headers_lost, core_resets, abandoned, register_resets);
    $display("repeated numbers: %0d in %0d scenarios with late headers, %0d in %0d with headers from the first cycle, %0d in %0d with reg_rst_n",
             kind_repeats[LATE], kind_repeated_cases[LATE], kind_repeats[FIRST], kind_repeated_cases[FIRST],
             kind_repeats[PORT_RESET], kind_repeated_cases[PORT_RESET]);
    if (errors > 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, %s: %s", $realtime, case_name, message);
    if (errors >= error_limit) finish();
  endfunction

  // random numbers
  bit [63:0] random_state;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // clocks
  realtime core_rise_at = 0;
  realtime reg_rise_at = 0;

  initial begin : core_clock
    wait (started);
    forever begin
      #(clk_low);
      core_rise_at = $realtime;
      clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : register_clock
    wait (started);
    #(reg_phase);
    forever begin
      #(reg_period_ns / 2);
      if (!reg_clk) reg_rise_at = $realtime;
      reg_clk = ~reg_clk;
    end
  end

  // A reset edge that lands on a clock edge races it, so every reset edge is moved a few ps clear of both clocks.
  function automatic bit near_edge(realtime rise_at, real period);
    real phase = $realtime - rise_at;
    real margin = 0.02;
    while (phase >= period) phase -= period;
    return phase < margin || period - phase < margin || (phase > period / 2 - margin && phase < period / 2 + margin);
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_rise_at, period_ns) || near_edge(reg_rise_at, reg_period_ns)) #0.01;
  endtask

  function automatic bit ahead(int from, int to);
    int distance = (to - from) & 16'hFFFF;
    return distance != 0 && distance < 32768;
  endfunction

  function automatic void check_number(int slice, int number, realtime taken);
    if (seen_in[slice][number] >= 0) begin
      kind_repeats[kind]++;
      scenario_repeated = 1;
      fail($sformatf("handle %0d took sequence number %0d again, first seen in scenario %0d", handle[slice], number,
                     seen_in[slice][number]));
    end else if (last_number[slice] >= 0 && !ahead(last_number[slice], number)) begin
      fail($sformatf("handle %0d went back from sequence number %0d to %0d", handle[slice], last_number[slice], number));
    end
    if (expected_next[slice] >= 0) begin
      if (number != expected_next[slice])
        fail($sformatf("handle %0d took sequence number %0d, not %0d", handle[slice], number, expected_next[slice]));
      expected_next[slice] = (number + 1) & 16'hFFFF;
    end
    if (write_checked_from[slice] >= 0 && taken > write_acked_at[slice] && number != write_checked_from[slice]
        && !ahead(write_checked_from[slice], number))
      fail($sformatf("a header of handle %0d transferred after reg_ack of the counter write of %0d took %0d",
                     handle[slice], write_checked_from[slice], number));
    if (seen_in[slice][number] < 0) seen_in[slice][number] = scenario_count;
    if (last_number[slice] < 0 || ahead(last_number[slice], number)) last_number[slice] = number;
  endfunction

  // ingress
  int offer_slice = 0;
  int offers_left = 0;
  int offer_spacing = 1;
  realtime offers_stop_at = 0;
  bit offer_taken = 0;
  bit [13:0] next_tag = '0;
  int edges_since_release = 0;
  bit first_after_reset = 0;

  bit [255:0] sent [16384];
  bit waiting [16384];
  realtime taken_at [16384];
  int waiting_count = 0;

  function automatic bit [255:0] make_header(int slice);
    bit [255:0] word;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = random_word();
    word[159:144] = 16'h0800;
    word[10:0] = handle[slice];
    word[63:50] = next_tag;
    next_tag++;
    return word;
  endfunction

  initial begin : ingress_driver
    int idle;
    wait (started);
    forever begin
      @(negedge clk);
      if (ingress_valid && !offer_taken && rst_n) continue;
      offer_taken = 0;
      ingress_valid = 1'b0;
      if (idle > 0) begin
        idle--;
      end else if (rst_n && offers_left > 0 && $realtime < offers_stop_at) begin
        ingress_data = make_header(offer_slice);
        ingress_valid = 1'b1;
        offers_left--;
        idle = offer_spacing;
      end
    end
  end

  // copies
  function automatic void check_copy(bit link, bit [255:0] data);
    bit [13:0] tag = data[63:50];
    int slice = -1;
    int offset;
    int number;
    bit [255:0] header;
    bit [47:0] tag_field;
    bit [63:0] descriptor;

    for (int k = 0; k < SLICES; k++) if (data[10:0] == member[k]) slice = k;
    if (slice < 0) begin
      fail($sformatf("a copy on link %s carries handle %0d of no stream: %064h", link ? "B" : "A", data[10:0], data));
      return;
    end
    if (!waiting[tag] || sent[tag][10:0] != handle[slice]) begin
      fail($sformatf("a copy on link %s of handle %0d has no header waiting for it: %064h", link ? "B" : "A",
                     handle[slice], data));
      return;
    end
    header = sent[tag];
    waiting[tag] = 0;
    waiting_count--;
    copies_checked++;

    if (link != (port[slice] >= 12)) fail($sformatf("a copy for port %0d left on link %s", port[slice], link ? "B" : "A"));
    if (data[255:160] != header[255:160]) fail($sformatf("DA and SA of a copy changed: %064h", data));

    // R-TAG after any VLAN tag
    offset = data[159:144] == 16'h8100 ? 16 : 12;
    if (offset != (action[slice] == 2'd2 ? 16 : 12))
      fail($sformatf("a copy of handle %0d has the wrong VLAN tag: %064h", handle[slice], data));
    tag_field = data[255 - 8 * offset -: 48];
    if (tag_field[47:16] != 32'hF1C1_0000) begin
      fail($sformatf("a copy of handle %0d has no R-TAG at byte %0d: %064h", handle[slice], offset, data));
      return;
    end
    number = tag_field[15:0];
    if (data[255 - 8 * (offset + 6) -: 16] != 16'h0800)
      fail($sformatf("a copy of handle %0d lost its EtherType: %064h", handle[slice], data));
    for (int k = offset + 8; k < 24; k++)
      if (data[255 - 8 * k -: 8] != 8'h00) fail($sformatf("byte %0d of a rebuilt window is not zero: %064h", k, data));

    descriptor = {tag, 1'b1, 4'd0, 2'd1, 1'b1, 16'(number), 5'(offset + 8), 5'd14, port[slice], member[slice]};
    if (data[63:0] != descriptor)
      fail($sformatf("output descriptor %016h, not %016h", data[63:0], descriptor));

    check_number(slice, number, taken_at[tag]);
  endfunction

  always @(posedge clk) begin : links
    bit [13:0] tag;
    edges_since_release++;
    if (ingress_valid === 1'b1 && ingress_ready === 1'b1) begin
      tag = ingress_data[63:50];
      if (waiting[tag]) fail("bench fault: a header tag was used again before its copy left");
      sent[tag] = ingress_data;
      waiting[tag] = 1;
      waiting_count++;
      taken_at[tag] = $realtime;
      taken_since_write[ingress_data[1:0]]++;
      offer_taken = 1;
      if (first_after_reset) begin
        first_after_reset = 0;
        if (edges_since_release != 4)
          fail($sformatf("the first header after the core reset was taken at edge %0d after rst_n rose, not 4",
                         edges_since_release));
      end
    end
    if (egress_a_valid === 1'b1 && egress_a_ready === 1'b1) check_copy(0, egress_a_data);
    if (egress_b_valid === 1'b1 && egress_b_ready === 1'b1) check_copy(1, egress_b_data);
  end

  task automatic drain();
    int waited = 0;
    while (waiting_count > 0 || offers_left > 0 || ingress_valid === 1'b1) begin
      @(posedge clk);
      if (++waited > DRAIN_LIMIT) begin
        fail($sformatf("%0d headers still to offer and %0d copies still due after %0d cycles", offers_left,
                       waiting_count, DRAIN_LIMIT));
        offers_left = 0;
        forget_waiting();
        return;
      end
    end
  endtask

  function automatic void forget_waiting();
    for (int k = 0; k < 16384; k++) waiting[k] = 0;
    waiting_count = 0;
  endfunction

  // register port
  int requests = 0;
  int acks = 0;
  realtime request_rose_at = 0;
  realtime ack_rose_at = 0;

  always @(posedge reg_ack) ack_rose_at = $realtime;

  task automatic access(bit write, int target, int number, bit [31:0] wdata, output bit [31:0] rdata,
                        output bit completed);
    int waited = 0;
    int resets_then;
    completed = 0;
    rdata = '0;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail("reg_ack did not fall before a new access");
        return;
      end
    end
    resets_then = register_resets;
    reg_write = write;
    reg_addr = {4'(target), 8'(random_word()), 4'(number)};
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_rose_at = $realtime;
    requests++;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (register_resets != resets_then) begin
        abandoned++;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("%s of target %0d register %0d not acknowledged after %0d reg_clk cycles",
                       write ? "write" : "read", target, number, ACCESS_LIMIT));
        reg_req = 1'b0;
        return;
      end
    end
    completed = 1;
    acks++;
    rdata = reg_rdata;

    // A master on reg_clk sees reg_ack at the next rising edge and drops reg_req two cycles after it. The
    // handshake allows the wait, and it keeps the request high well into a core reset that follows reg_ack.
    repeat (HOLD_AFTER_ACK + 1) begin
      @(negedge reg_clk);
      if (register_resets != resets_then) return;
      if (reg_ack !== 1'b1) fail("reg_ack fell while reg_req was still high");
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (register_resets != resets_then) return;
      if (++waited > ACCESS_LIMIT) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(int target, int number, bit [31:0] value);
    bit [31:0] rdata;
    bit completed;
    access(1, target, number, value, rdata, completed);
  endtask

  task automatic check_register(int target, int number, bit [31:0] expected, string what);
    bit [31:0] rdata;
    bit completed;
    access(0, target, number, '0, rdata, completed);
    if (completed && rdata !== expected)
      fail($sformatf("%s: target %0d register %0d read %08h, not %08h", what, target, number, rdata, expected));
  endtask

  function automatic bit [31:0] command_word(int table_id, int index, bit write);
    bit [31:0] word = random_word();
    word[8:0] = 9'(index);
    word[13:12] = 2'(table_id);
    word[16] = write;
    return word;
  endfunction

  task automatic write_table(int slice, int table_id, int index, bit [127:0] value);
    for (int k = 0; k < (table_id == PATHS ? 4 : 2); k++) write_register(slice, STAGE0 + k, value[32 * k +: 32]);
    write_register(slice, COMMAND, command_word(table_id, index, 1));
  endtask

  task automatic check_table(int slice, int table_id, int index, bit [127:0] expected);
    write_register(slice, COMMAND, command_word(table_id, index, 0));
    for (int k = 0; k < (table_id == PATHS ? 4 : 2); k++)
      check_register(slice, RESULT0 + k, expected[32 * k +: 32], $sformatf("table %0d word %0d", table_id, index));
  endtask

  // resets
  bit port_resetting = 0;

  task automatic register_reset();
    clear_of_edges();
    reg_rst_n = 1'b0;
    register_resets++;
    reg_req = 1'b0;
    #0.001;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b as reg_rst_n fell", reg_ack));
    #(REGISTER_RESET_CYCLES * reg_period_ns - 0.001);
    reg_rst_n = 1'b1;
    port_resetting = 0;
  endtask

  // core reset, with reg_rst_n inside it unless port_delay is negative
  task automatic core_reset(real port_delay);
    clear_of_edges();
    rst_n = 1'b0;
    core_resets++;
    offers_left = 0;
    headers_lost += waiting_count;
    forget_waiting();
    if (port_delay >= 0) begin
      port_resetting = 1;
      fork
        begin
          #(port_delay * period_ns);
          register_reset();
        end
      join_none
    end
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    edges_since_release = 0;
    first_after_reset = 1;
  endtask

  task automatic start_up();
    repeat (6) @(posedge reg_clk);
    #(reg_period_ns / 4);
    clear_of_edges();
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #(reg_period_ns / 4);
    clear_of_edges();
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (ingress_ready !== 1'b1) fail($sformatf("ingress_ready is %b after the start-up reset", ingress_ready));
  endtask

  // tables
  task automatic configure();
    bit [63:0] path;
    bit [63:0] entry;
    bit [63:0] counters;
    bit [127:0] path_word;
    for (int slice = 0; slice < SLICES; slice++) begin
      handle[slice] = 11'(slice | slice << 2 | (20 + 3 * slice) << 4);
      member[slice] = handle[slice] ^ 11'h400;
      port[slice] = slice % 2 == 0 ? 5'(2 + 3 * slice) : 5'(12 + 5 * slice);
      action[slice] = slice < 2 ? 2'd1 : 2'd2;
      path_index[slice] = 9'(40 + 3 * slice);
      start_value[slice] = 1 + 97 * slice;

      path = {member[slice], port[slice], 12'(random_word()), 3'(random_word()), action[slice], 1'b0, 8'd0, 22'd0};
      path_word = path_index[slice][0] ? {path, 64'd0} : {64'd0, path};
      write_table(slice, PATHS, path_index[slice] >> 1, path_word);

      entry = {1'b1, 2'd1, 11'd0, 12'd0, 3'd0, 2'd0, 1'b0, 8'd0, path_index[slice], 4'd1, 11'd0};
      write_table(slice, ENTRIES, handle[slice] >> 2, {64'd0, entry});

      counters = {random_word(), random_word()};
      counters[16 * handle[slice][3:2] +: 16] = 16'(start_value[slice]);
      write_table(slice, COUNTERS, handle[slice] >> 4, {64'd0, counters});

      check_table(slice, PATHS, path_index[slice] >> 1, path_word);
      check_table(slice, ENTRIES, handle[slice] >> 2, {64'd0, entry});
      check_table(slice, COUNTERS, handle[slice] >> 4, {64'd0, counters});

      written_value[slice] = start_value[slice];
      taken_since_write[slice] = 0;
      last_number[slice] = -1;
      write_checked_from[slice] = -1;
      for (int number = 0; number < 65536; number++) seen_in[slice][number] = -1;
    end
  endtask

  // first headers of each stream
  task automatic warm_up();
    for (int slice = 0; slice < SLICES; slice++) begin
      case_name = $sformatf("first headers of handle %0d", handle[slice]);
      expected_next[slice] = start_value[slice];
      offer_slice = slice;
      offer_spacing = slice % 2;
      offers_stop_at = 1e12;
      offers_left = WARM_HEADERS;
      drain();
      if (expected_next[slice] != start_value[slice] + WARM_HEADERS)
        fail($sformatf("%0d of %0d copies of handle %0d left", expected_next[slice] - start_value[slice], WARM_HEADERS,
                       handle[slice]));
      expected_next[slice] = -1;
    end
  endtask

  // counter write without a reset
  bit command_done;
  bit command_completed;

  task automatic counter_command(int slice);
    bit [31:0] rdata;
    access(1, slice, COMMAND, command_word(COUNTERS, handle[slice] >> 4, 1), rdata, command_completed);
    command_done = 1;
  endtask

  // The new value lies beyond every number the counter can have reached, so a write performed once never repeats a
  // number and the stream only moves on.
  function automatic int next_value(int slice);
    int value = written_value[slice] + taken_since_write[slice] + MARGIN;
    if (value > 65535 - 1000) begin
      fail($sformatf("bench fault: the stream of handle %0d would wrap", handle[slice]));
      finish();
    end
    return value;
  endfunction

  task automatic stage_counters(int slice, int value, output bit [63:0] counters);
    counters = {random_word(), random_word()};
    counters[16 * handle[slice][3:2] +: 16] = 16'(value);
    write_register(slice, STAGE0, counters[31:0]);
    write_register(slice, STAGE0 + 1, counters[63:32]);
    written_value[slice] = value;
    taken_since_write[slice] = 0;
  endtask

  task automatic start_command(int slice, int value);
    int requests_then = requests;
    int acks_then = acks;
    command_done = 0;
    fork
      begin
        automatic int target = slice;
        counter_command(target);
      end
      begin
        automatic int target = slice;
        automatic int written = value;
        automatic int since = acks_then;
        wait (acks > since || command_done);
        if (acks > since) begin
          write_checked_from[target] = written;
          write_acked_at[target] = ack_rose_at;
        end
      end
    join_none
    wait (requests > requests_then);
  endtask

  task automatic measure(int slice);
    bit [63:0] counters;
    case_name = $sformatf("counter write of handle %0d without a reset", handle[slice]);
    stage_counters(slice, next_value(slice), counters);
    offer_slice = slice;
    offer_spacing = 1;
    offers_stop_at = 1e12;
    offers_left = 1000;
    repeat (4) @(negedge reg_clk);
    start_command(slice, written_value[slice]);
    wait (command_done);
    if (!command_completed) fail("the counter write was not acknowledged");
    reply_cycles[slice] = int'((ack_rose_at - request_rose_at) / period_ns);
    repeat (10) @(negedge clk);
    offers_left = 0;
    drain();
  endtask

  // one counter write against a core reset
  task automatic scenario(int scenario_kind, bit late, bit from_ack, int offset, real port_delay);
    int slice = scenario_count % SLICES;
    real phase = 0.2 + 0.06 * ((offset * 7 + scenario_count) % 11);
    bit [63:0] counters;
    realtime fall_at;

    kind = scenario_kind;
    scenario_repeated = 0;
    kind_cases[kind]++;
    case_name = $sformatf("scenario %0d, counter write of handle %0d, rst_n %0.2f clk cycles after reg_%s%s, headers %s",
                          scenario_count, handle[slice], offset + phase, from_ack ? "ack" : "req",
                          port_delay >= 0 ? $sformatf(", reg_rst_n %0.2f cycles into it", port_delay) : "",
                          late ? "late" : "from the first cycle");
    stage_counters(slice, next_value(slice), counters);

    // Headers stop QUIET_CYCLES ahead of the reset, so their copies have left and a repeat of their numbers shows.
    offer_slice = slice;
    offer_spacing = 1;
    offers_stop_at = 1e12;
    offers_left = 1000;
    repeat (4) @(negedge reg_clk);
    start_command(slice, written_value[slice]);
    if (from_ack) begin
      offers_stop_at = request_rose_at + (reply_cycles[slice] + offset - QUIET_CYCLES) * period_ns;
      wait (ack_rose_at > request_rose_at || command_done);
      fall_at = ack_rose_at + (offset + phase) * period_ns;
    end else begin
      fall_at = request_rose_at + (offset + phase) * period_ns;
      offers_stop_at = fall_at - QUIET_CYCLES * period_ns;
    end
    if (fall_at > $realtime) #(fall_at - $realtime);
    core_reset(port_delay);

    // headers after the reset
    offer_spacing = 0;
    offers_stop_at = 1e12;
    if (late) begin
      repeat (3 + LATE_CYCLES) @(posedge clk);
      first_after_reset = 0;
    end
    offers_left = HEADERS_AFTER;

    wait (command_done && !port_resetting);
    if (kind != PORT_RESET && !command_completed) fail("the counter write was not acknowledged");
    drain();

    // staging kept through the resets
    check_register(slice, STAGE0, counters[31:0], "staged data after the resets");
    check_register(slice, STAGE0 + 1, counters[63:32], "staged data after the resets");
    if (scenario_repeated) kind_repeated_cases[kind]++;
    scenario_count++;
  endtask

  initial begin : watchdog
    #(5_000_000.0);
    fail("watchdog: the test is still running");
    finish();
  end

  initial begin : main
    int total_ps;
    int reach;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = {32'(seed), ~32'(seed)} ^ 64'h9E37_79B9_7F4A_7C15;
    repeat (8) void'(random_word());
    total_ps = int'(period_ns * 1000.0);
    clk_high = (total_ps / 2) / 1000.0;
    clk_low = (total_ps - total_ps / 2) / 1000.0;
    period_ns = total_ps / 1000.0;
    reg_phase = (1 + 2 * (random_word() % 2400)) / 1000.0;
    for (int slice = 0; slice < SLICES; slice++) expected_next[slice] = -1;
    $display("clk %0.3f ns, reg_clk %0.3f ns, core resets of %0d cycles (%0.3f ns), seed %0d", period_ns, reg_period_ns,
             CORE_RESET_CYCLES, CORE_RESET_CYCLES * period_ns, seed);
    started = 1;

    start_up();
    case_name = "configuration";
    configure();
    warm_up();
    for (int slice = 0; slice < SLICES; slice++) measure(slice);
    reach = 0;
    for (int slice = 0; slice < SLICES; slice++) if (reply_cycles[slice] + 4 > reach) reach = reply_cycles[slice] + 4;

    // rst_n from reg_req to 40 cycles past reg_ack
    for (int from_ack = 0; from_ack < 2; from_ack++)
      for (int offset = 0; offset <= (from_ack ? AFTER_ACK_CYCLES : reach); offset++) begin
        scenario(LATE, 1, from_ack, offset, -1);
        scenario(FIRST, 0, from_ack, offset, -1);
      end

    // reg_rst_n in each cycle of the core reset
    for (int from_ack = 0; from_ack < 2; from_ack++)
      for (int offset = 0; offset <= (from_ack ? AFTER_ACK_CYCLES : reach); offset++)
        for (int delay = 0; delay < CORE_RESET_CYCLES; delay++)
          scenario(PORT_RESET, (offset + delay) % 2, from_ack, offset, delay + 0.3 + 0.05 * (offset % 8));

    case_name = "end";
    finish();
  end

endmodule
