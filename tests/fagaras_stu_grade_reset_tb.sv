`timescale 1ns/1ps

module fagaras_stu_grade_reset_tb;

  localparam int CORE_RESET_CYCLES = 13;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int SLICES = 4;
  localparam int TOP = 4;
  localparam int ACCESS_LIMIT = 200;
  localparam int ERROR_LIMIT = 40;

  localparam int TABLE_WRITE = 0;
  localparam int TABLE_READ = 1;
  localparam int RESULT_READ = 2;
  localparam int KINDS = 6;

  localparam int CORE_ALONE = 0;
  localparam int PORT_ALONE = 1;
  localparam int BOTH = 2;

  // run settings
  real period_ns = 0.8;
  real reg_period_ns = 5.0;
  int seed = 1;
  int stride = 1;
  real clk_high;
  real clk_low;
  real reg_phase;
  bit started = 0;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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

  // errors and verdict
  int errors = 0;
  int cases = 0;
  int core_resets = 0;
  int register_resets = 0;
  int abandoned = 0;
  int reads_checked = 0;
  int copies_checked = 0;
  int loose_copies = 0;
  int sequences_checked = 0;
  int clears_checked = 0;
  string case_name = "start-up";

  function automatic void finish();
    $display("%0d cases in %0.1f us: %0d core resets of %0d cycles, %0d register port resets, %0d accesses abandoned",
             cases, $realtime / 1000.0, core_resets, CORE_RESET_CYCLES, register_resets, abandoned);
    $display("%0d reads and %0d copies checked, %0d held copies left unchecked", reads_checked, copies_checked, loose_copies);
    $display("%0d sequence numbers and %0d INFO clears checked", sequences_checked, clears_checked);
    if (errors > 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors, seed %0d", errors, seed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, %s: %s", $realtime, case_name, message);
    if (errors >= ERROR_LIMIT) finish();
  endfunction

  // own random numbers
  bit [63:0] random_state;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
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

  // A reset that lands on an edge of either clock races it, so each reset is moved a few ps off.
  function automatic bit near_edge(realtime rise_at, real period);
    real phase = $realtime - rise_at;
    real margin = 0.02;
    while (phase >= period) phase -= period;
    return phase < margin || period - phase < margin || (phase > period / 2 - margin && phase < period / 2 + margin);
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_rise_at, period_ns) || near_edge(reg_rise_at, reg_period_ns)) #0.01;
  endtask

  // expected contents
  bit [63:0] entry_table [SLICES][512];
  bit entry_known [SLICES][512];
  bit [63:0] entry_other [SLICES][512];
  bit entry_either [SLICES][512];
  bit [127:0] path_table [SLICES][256];
  bit path_known [SLICES][256];
  bit [63:0] counter_table [SLICES][128];
  bit [63:0] template_table [2][256];
  bit template_known [2][256];
  bit [63:0] template_other [2][256];
  bit template_either [2][256];
  bit [31:0] stage [TOP + 1][4];
  bit stage_known [TOP + 1][4];
  bit [63:0] result [TOP + 1];

  // register port
  bit abandon = 0;
  bit port_resetting = 0;
  realtime request_rose_at = 0;
  int requests = 0;
  logic request_at_edge = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit watch_port = 0;
  realtime port_free_at = -1;

  always @(posedge reg_clk) request_at_edge = reg_req;

  // handshake rules
  always @(negedge reg_clk) begin
    if (watch_port) begin
      if (!reg_rst_n || port_resetting) begin
        if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b during the register port reset", reg_ack));
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else begin
        if (reg_ack && !ack_before && !request_at_edge) fail("reg_ack rose while reg_req was low");
        if (!reg_ack && ack_before && request_at_edge) fail("reg_ack fell while reg_req was still high");
        if (reg_ack && ack_before && reg_rdata !== rdata_before) fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_before = reg_ack === 1'b1 && reg_rst_n;
    rdata_before = reg_rdata;
  end

  // one register access
  task automatic access(bit write, int target, int number, bit [31:0] wdata, output bit [31:0] rdata, output bit completed);
    int waited = 0;
    completed = 0;
    rdata = '0;
    if ($realtime != port_free_at) @(negedge reg_clk);
    while (!reg_rst_n || abandon) @(negedge reg_clk);
    reg_write = write;
    reg_addr = {4'(target), 8'(random_word()), 4'(number)};
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_rose_at = $realtime;
    requests++;
    forever begin
      @(negedge reg_clk);
      if (abandon) begin
        abandoned++;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("%s of target %0d register %0d not acknowledged after %0d reg_clk cycles", write ? "write" : "read",
                       target, number, waited));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    completed = 1;
    if (write && rdata !== '0) fail($sformatf("reg_rdata of a write is %08h, not zero", rdata));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
    end while (reg_ack === 1'b1 && !abandon);
    if (!abandon) port_free_at = $realtime;
  endtask

  task automatic write_register(int target, int number, bit [31:0] value);
    bit [31:0] rdata;
    bit completed;
    access(1, target, number, value, rdata, completed);
    if (completed && number < 4) begin
      stage[target][number] = value;
      stage_known[target][number] = 1;
    end
  endtask

  task automatic check_read(int target, int number, bit [31:0] expected, string what);
    bit [31:0] rdata;
    bit completed;
    access(0, target, number, '0, rdata, completed);
    reads_checked += completed;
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

  // table accesses
  task automatic stage_word(int target, bit [63:0] value);
    for (int k = 0; k < 2; k++)
      if (!stage_known[target][k] || stage[target][k] != value[32 * k +: 32]) write_register(target, k, value[32 * k +: 32]);
  endtask

  task automatic write_table(int target, int table_id, int index, bit [127:0] value);
    bit [31:0] rdata;
    bit completed;
    for (int k = 0; k < (target < SLICES && table_id == 1 ? 4 : 2); k++)
      if (!stage_known[target][k] || stage[target][k] != value[32 * k +: 32]) write_register(target, k, value[32 * k +: 32]);
    access(1, target, 8, command_word(table_id, index, 1), rdata, completed);
    if (target == TOP) template_table[table_id][index] = value[63:0];
    else if (table_id == 0) entry_table[target][index] = value[63:0];
    else if (table_id == 1) path_table[target][index] = value;
    else counter_table[target][index] = value[63:0];
  endtask

  task automatic check_table(int target, int table_id, int index, bit [127:0] expected, string what);
    bit [31:0] rdata;
    bit completed;
    access(1, target, 8, command_word(table_id, index, 0), rdata, completed);
    result[target] = expected[63:0];
    for (int k = 0; k < (target < SLICES && table_id == 1 ? 4 : 2); k++)
      check_read(target, 4 + k, expected[32 * k +: 32], what);
  endtask

  // ingress and egress links
  bit [255:0] offers [$];
  bit [255:0] expected [2][$];
  bit ready_low [2] = '{0, 0};
  bit core_resetting = 0;
  bit first_cycle = 0;
  bit watch_core = 0;
  bit [13:0] next_tag = '0;
  bit loose [bit [13:0]];

  function automatic bit [4:0] port_on(bit link, int k);
    return link ? 5'(12 + k % 20) : 5'(k % 12);
  endfunction

  // pass headers and their copies
  function automatic bit [255:0] make_header(int slice, bit [4:0] port, bit [8:0] row = 9'd1);
    bit [255:0] word;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = random_word();
    word[159:144] = 16'h0800;
    word[10:0] = {row, 2'(slice)};
    word[15:11] = port;
    word[63:50] = next_tag;
    next_tag++;
    return word;
  endfunction

  function automatic bit [255:0] copy_of(bit [255:0] header);
    bit [255:0] copy = header;
    copy[49:16] = '0;
    copy[20:16] = 5'd14;
    copy[25:21] = 5'd14;
    copy[49] = 1'b1;
    return copy;
  endfunction

  // Entries COUNTED_ENTRY and COUNTED_ENTRY + 1 of each slice split a header into one copy on link A and on link B,
  // in lanes 0 and 1 of one counter word. MERGE_ENTRY is a merge entry, met by headers without an R-TAG.
  localparam int COUNTED_ENTRY = 460;
  localparam int COUNTED_WORD = COUNTED_ENTRY / 4;
  localparam int COUNTED_PATHS = 400;
  localparam int MERGE_ENTRY = 470;

  bit [63:0] counted_path [SLICES][2];
  bit grade_known = 0;
  bit untagged_flag = 0;
  bit [1:0] probe_role;
  bit probe_seen = 0;

  bit [255:0] own_copies [$];
  bit own_links [$];
  realtime own_taken [$];
  bit [15:0] sequences [$];
  realtime sequence_taken [$];
  realtime sequence_left [$];

  function automatic bit own_row(bit [8:0] row);
    return row == COUNTED_ENTRY || row == COUNTED_ENTRY + 1 || row == MERGE_ENTRY;
  endfunction

  // split copy with its sequence number left as zero
  function automatic bit [255:0] split_copy_of(bit [255:0] header, bit [63:0] path);
    bit [255:0] copy = '0;
    copy[255:160] = header[255:160];
    copy[159:144] = 16'hF1C1;
    copy[111:96] = header[159:144];
    copy[10:0] = path[63:53];
    copy[15:11] = path[52:48];
    copy[20:16] = 5'd14;
    copy[25:21] = 5'd20;
    copy[42] = 1'b1;
    copy[44:43] = 2'd1;
    copy[49] = 1'b1;
    copy[63:50] = header[63:50];
    return copy;
  endfunction

  function automatic void own_header_taken(bit [255:0] header);
    bit [255:0] copy;
    if (!grade_known) return;
    if (header[10:2] == MERGE_ENTRY) begin
      copy = copy_of(header);
      copy[44:43] = 2'd3;
      own_links.push_back(port_link(header[15:11]));
    end else begin
      copy = split_copy_of(header, counted_path[header[1:0]][header[2]]);
      own_links.push_back(port_link(copy[15:11]));
    end
    own_copies.push_back(copy);
    own_taken.push_back($realtime);
  endfunction

  // Before the grade is known, the copy of the header sent to find it is only recorded.
  function automatic void own_copy_left(bit link, bit [255:0] copy);
    bit [15:0] number = copy[41:26];
    bit split;
    if (!grade_known) begin
      probe_role = copy[44:43];
      probe_seen = 1;
      return;
    end
    if (own_copies.size() == 0) begin
      fail($sformatf("a copy left on link %s that no header taken since the last core reset gave: %064h", link ? "B" : "A",
                     copy));
      return;
    end
    split = own_copies[0][44:43] == 2'd1;
    if (split) begin
      if (copy[127:112] !== number)
        fail($sformatf("the R-TAG of a split copy holds sequence number %04h and its descriptor %04h", copy[127:112],
                       number));
      copy[41:26] = '0;
      copy[127:112] = '0;
    end
    if (link != own_links[0] || copy !== own_copies[0]) begin
      fail($sformatf("copy on link %s is %064h, not %064h on link %s", link ? "B" : "A", copy, own_copies[0],
                     own_links[0] ? "B" : "A"));
    end else begin
      copies_checked++;
      if (split) begin
        sequences.push_back(number);
        sequence_taken.push_back(own_taken[0]);
        sequence_left.push_back($realtime);
      end
    end
    void'(own_copies.pop_front());
    void'(own_links.pop_front());
    void'(own_taken.pop_front());
  endfunction

  function automatic void drop_own_copies();
    own_copies.delete();
    own_links.delete();
    own_taken.delete();
  endfunction

  initial begin : link_agent
    bit [255:0] offered;
    static bit offering = 0;
    bit ready_seen;
    bit [1:0] valid_seen;
    bit [255:0] data_seen [2];
    bit [1:0] ready_given;
    bit first;
    int resets_before;
    wait (started);
    forever begin
      @(negedge clk);
      if (!offering && offers.size() > 0) begin
        offered = offers.pop_front();
        offering = 1;
      end
      ingress_valid = offering;
      ingress_data = offering ? offered : '0;
      egress_a_ready = !ready_low[0];
      egress_b_ready = !ready_low[1];
      ready_given = {egress_b_ready, egress_a_ready};
      ready_seen = ingress_ready === 1'b1;
      valid_seen = {egress_b_valid === 1'b1, egress_a_valid === 1'b1};
      data_seen[0] = egress_a_data;
      data_seen[1] = egress_b_data;
      if (watch_core && core_resetting && (ingress_ready !== 1'b0 || egress_a_valid !== 1'b0 || egress_b_valid !== 1'b0))
        fail($sformatf("handshake outputs during the core reset: ingress_ready %b egress_a_valid %b egress_b_valid %b",
                       ingress_ready, egress_a_valid, egress_b_valid));
      if (watch_core && !core_resetting && $isunknown({ingress_ready, egress_a_valid, egress_b_valid}))
        fail("a handshake output is unknown");
      first = first_cycle;
      first_cycle = 0;
      if (first && offering && !ready_seen)
        fail("the header offered in the first cycle after the core reset was not taken");
      resets_before = core_resets;
      @(posedge clk);
      if (core_resets != resets_before || !watch_core) continue;
      if (offering && ready_seen) begin
        offering = 0;
        if (own_row(offered[10:2])) own_header_taken(offered);
        else if (!loose.exists(offered[63:50])) expected[port_link(offered[15:11])].push_back(copy_of(offered));
      end
      for (int link = 0; link < 2; link++)
        if (valid_seen[link] && ready_given[link]) begin
          if (loose.exists(data_seen[link][63:50]))
            loose_copies++;
          else if (own_row(data_seen[link][10:2]))
            own_copy_left(link, data_seen[link]);
          else if (expected[link].size() == 0)
            fail($sformatf("a copy left on link %s that no header taken since the last core reset gave: %064h",
                           link ? "B" : "A", data_seen[link]));
          else if (data_seen[link] !== expected[link][0])
            fail($sformatf("copy on link %s is %064h, not %064h", link ? "B" : "A", data_seen[link], expected[link].pop_front()));
          else begin
            void'(expected[link].pop_front());
            copies_checked++;
          end
        end
    end
  end

  function automatic bit port_link(bit [4:0] port);
    return port >= 12;
  endfunction

  task automatic wait_copies();
    int waited = 0;
    while (offers.size() > 0 || ingress_valid || expected[0].size() > 0 || expected[1].size() > 0
           || own_copies.size() > 0) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail($sformatf("headers or copies still pending: %0d offered, %0d on A, %0d on B, %0d split or merged",
                       offers.size(), expected[0].size(), expected[1].size(), own_copies.size()));
        offers.delete();
        expected[0].delete();
        expected[1].delete();
        drop_own_copies();
        return;
      end
    end
  endtask

  // resets
  realtime ready_fell_at = -1;
  realtime a_valid_fell_at = -1;
  realtime b_valid_fell_at = -1;
  realtime ack_fell_at = -1;

  always @(negedge ingress_ready) ready_fell_at = $realtime;
  always @(negedge egress_a_valid) a_valid_fell_at = $realtime;
  always @(negedge egress_b_valid) b_valid_fell_at = $realtime;
  always @(negedge reg_ack) ack_fell_at = $realtime;

  realtime ack_rose_at = -1;
  always @(posedge reg_ack) ack_rose_at = $realtime;

  int core_pending = 0;
  int port_pending = 0;
  int header_slice = 0;
  bit header_after = 1;
  bit block_after = 0;
  int block_target;
  bit block_link;

  task automatic leave_watch(int resets_now);
    repeat (3) @(posedge clk);
    if (core_resets == resets_now) begin
      core_resetting = 0;
      first_cycle = 1;
    end
  endtask

  // core reset
  task automatic core_reset(real length = CORE_RESET_CYCLES * period_ns);
    bit ready_was;
    bit a_was;
    bit b_was;
    realtime fell_at;
    int resets_now;
    clear_of_edges();
    ready_was = ingress_ready === 1'b1;
    a_was = egress_a_valid === 1'b1;
    b_was = egress_b_valid === 1'b1;
    rst_n = 1'b0;
    fell_at = $realtime;
    core_resets++;
    resets_now = core_resets;
    core_resetting = 1;
    watch_core = 1;
    first_cycle = 0;
    offers.delete();
    expected[0].delete();
    expected[1].delete();
    drop_own_copies();
    ready_low[0] = 0;
    ready_low[1] = 0;
    #0.001;
    if (ingress_ready !== 1'b0 || egress_a_valid !== 1'b0 || egress_b_valid !== 1'b0)
      fail($sformatf("handshake outputs as rst_n fell: ingress_ready %b egress_a_valid %b egress_b_valid %b",
                     ingress_ready, egress_a_valid, egress_b_valid));
    if (ready_was && ready_fell_at != fell_at) fail("ingress_ready did not fall in the time step of rst_n");
    if (a_was && a_valid_fell_at != fell_at) fail("egress_a_valid did not fall in the time step of rst_n");
    if (b_was && b_valid_fell_at != fell_at) fail("egress_b_valid did not fall in the time step of rst_n");
    #(length - 0.001);
    rst_n = 1'b1;
    if (block_after) begin
      bit [255:0] header = make_header(block_target, 5'd0, HELD_ROW);
      loose[header[63:50]] = 1;
      offers.push_back(header);
      ready_low[block_link] = 1;
    end else if (header_after) begin
      offers.push_back(make_header(header_slice, port_on(header_slice % 2 == 1, core_resets)));
      header_slice = (header_slice + 1) % SLICES;
    end
    fork
      begin
        automatic int resets_then = resets_now;
        leave_watch(resets_then);
      end
    join_none
  endtask

  // register port reset
  task automatic register_reset();
    bit ack_was;
    realtime fell_at;
    clear_of_edges();
    ack_was = reg_ack === 1'b1;
    reg_rst_n = 1'b0;
    fell_at = $realtime;
    register_resets++;
    port_resetting = 1;
    watch_port = 1;
    abandon = 1;
    reg_req = 1'b0;
    #0.001;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b as reg_rst_n fell", reg_ack));
    if (ack_was && ack_fell_at != fell_at) fail("reg_ack did not fall in the time step of reg_rst_n");
    #(REGISTER_RESET_CYCLES * reg_period_ns - 0.001);
    reg_rst_n = 1'b1;
    abandon = 0;
    port_resetting = 0;
  endtask

  // Both resets start together at power-up, and rst_n is released up to eight reg_clk cycles after reg_rst_n.
  // An INFO read raised in the first cycle after reg_rst_n waits for the core to leave reset.
  int info_target;
  bit [31:0] info_at_start;

  task automatic start_up();
    real late;
    #(1.0 + below(1000) / 1000.0);
    late = below(8 * int'(reg_period_ns * 1000.0)) / 1000.0;
    info_target = seed % (TOP + 1);
    header_after = 0;
    core_pending = 1;
    port_pending = 1;
    fork
      begin
        register_reset();
        port_pending = 0;
      end
      begin
        wait (!reg_rst_n);
        core_reset(REGISTER_RESET_CYCLES * reg_period_ns + late);
        core_pending = 0;
      end
    join_none

    fork
      begin
        bit completed;
        wait (!port_pending);
        access(0, info_target, 9, '0, info_at_start, completed);
      end
      begin
        wait (!core_pending && !port_pending);
        header_after = 1;
        wait (!core_resetting);
        @(negedge clk);
        if (ingress_ready !== 1'b1)
          fail($sformatf("ingress_ready is %b in the first cycle after the start-up reset", ingress_ready));
      end
    join
  endtask

  // first accesses after start-up
  task automatic first_accesses();
    bit [31:0] value;
    bit completed;
    access(0, info_target, 9, '0, value, completed);
    reads_checked += completed;
    if (completed && value !== info_at_start)
      fail($sformatf("INFO of target %0d read %08h while rst_n was held at start-up, and %08h after", info_target,
                     info_at_start, value));
    check_read(TOP, 12, '0, "first access after start-up");
    for (int target = 0; target <= TOP; target++) begin
      value = random_word();
      write_register(target, 3, value);
      check_read(target, 3, value, "staging after start-up");
    end
    check_read(7, 2, '0, "read of a missing target");
  endtask

  // kept words and pass entries
  int keeper_path [SLICES] = '{5, 77, 140, 255};
  int keeper_counter [SLICES] = '{3, 64, 100, 127};
  int keeper_template [2] = '{7, 200};

  task automatic configure();
    bit [127:0] value;
    for (int slice = 0; slice < SLICES; slice++) begin
      write_table(slice, 0, 1, {64'd0, 64'h8000_0000_0000_0000});
      value = {random_word(), random_word(), random_word(), random_word()};
      value[21:0] = '0;
      value[85:64] = '0;
      write_table(slice, 1, keeper_path[slice], value);
      write_table(slice, 2, keeper_counter[slice], {64'd0, random_word(), random_word()});

      // split and merge entries
      for (int link = 0; link < 2; link++)
        counted_path[slice][link] = {9'(COUNTED_ENTRY + link), 2'(slice), port_on(link, slice), 12'(random_word()),
                                     3'(random_word()), 2'd0, 1'b0, 8'd0, 22'd0};
      write_table(slice, 1, COUNTED_PATHS / 2, {counted_path[slice][1], counted_path[slice][0]});
      path_known[slice][COUNTED_PATHS / 2] = 1;
      for (int link = 0; link < 2; link++)
        write_table(slice, 0, COUNTED_ENTRY + link, {64'd0, 1'b1, 2'd1, 37'd0, 9'(COUNTED_PATHS + link), 4'd1, 11'd0});
      write_table(slice, 2, COUNTED_WORD, {64'd0, random_word(), random_word()});
      write_table(slice, 0, MERGE_ENTRY, {64'd0, 1'b1, 2'd2, 9'(MERGE_ENTRY), 2'(slice), 12'(random_word()),
                                          3'(random_word()), 2'd0, 1'b0, 8'd0, 9'd0, 4'd0, 11'd0});
    end
    for (int link = 0; link < 2; link++) write_table(TOP, link, keeper_template[link], {64'd0, template_value()});
    for (int target = 0; target <= TOP; target++) begin
      write_register(target, 2, random_word());
      write_register(target, 3, random_word());
    end
    find_grade();
  endtask

  // A header without an R-TAG that meets a merge entry leaves unchanged as role 3 and sets INFO bit 8 in the 1.25 GHz
  // grade, and is rebuilt as a merge copy in the 1.125 GHz grade, where bit 8 reads 0.
  task automatic find_grade();
    bit [31:0] value;
    bit completed;
    int waited = 0;
    offers.push_back(make_header(0, port_on(0, 1), 9'(MERGE_ENTRY)));
    while (!probe_seen && ++waited < 400) @(posedge clk);
    grade_known = 1;
    untagged_flag = probe_seen && probe_role == 2'd3;
    access(0, 0, 9, '0, value, completed);
    reads_checked += completed;
    if (!probe_seen) fail("no copy of the header that met the merge entry");
    else if (probe_role != 2'd2 && probe_role != 2'd3)
      fail($sformatf("the header that met the merge entry left as role %0d", probe_role));
    else if (completed && value !== (untagged_flag ? 32'h148 : 32'h48))
      fail($sformatf("INFO of target 0 reads %08h after a header without an R-TAG met its merge entry as role %0d", value,
                     probe_role));
    $display("the header on the merge entry left as role %0d, so INFO bit 8 %s", probe_role,
             untagged_flag ? "is checked" : "reads 0");
    if (untagged_flag) begin
      write_register(0, 9, 32'h100);
      check_read(0, 9, 32'h48, "INFO after its clear");
    end
  endtask

  // a header on one entry every few cycles while streaming is set
  localparam int STREAM_GAP = 5;
  bit streaming = 0;
  int stream_slice;
  int stream_row;
  bit stream_link;

  initial begin : header_stream
    wait (started);
    forever begin
      repeat (STREAM_GAP) @(negedge clk);
      if (streaming && offers.size() == 0)
        offers.push_back(make_header(stream_slice, port_on(stream_link, next_tag), 9'(stream_row)));
    end
  end

  function automatic bit [63:0] template_value();
    return {16'd0, 16'(random_word()), random_word()};
  endfunction

  function automatic bit [63:0] entry_value();
    bit [63:0] value = {random_word(), random_word()};
    value[10:0] = '0;
    return value;
  endfunction

  task automatic check_keepers_of(int target, string what);
    if (target < SLICES) begin
      check_table(target, 1, keeper_path[target], path_table[target][keeper_path[target]], what);
      check_table(target, 0, 1, {64'd0, entry_table[target][1]}, what);
      check_table(target, 2, keeper_counter[target], {64'd0, counter_table[target][keeper_counter[target]]}, what);
    end else begin
      for (int link = 0; link < 2; link++)
        check_table(TOP, link, keeper_template[link], {64'd0, template_table[link][keeper_template[link]]}, what);
    end
  endtask

  // words written by the cases
  bit [8:0] written_entries [SLICES][$];
  bit [7:0] written_templates [2][$];

  task automatic check_written(string what);
    for (int slice = 0; slice < SLICES; slice++)
      for (int k = 0; k < written_entries[slice].size(); k++)
        check_table(slice, 0, written_entries[slice][k], {64'd0, entry_table[slice][written_entries[slice][k]]}, what);
    for (int link = 0; link < 2; link++)
      for (int k = 0; k < written_templates[link].size(); k++)
        check_table(TOP, link, written_templates[link][k], {64'd0, template_table[link][written_templates[link][k]]}, what);
  endtask

  // swept cases
  function automatic string kind_name(int kind);
    string target = kind % 2 == 0 ? "slice" : "top";
    case (kind / 2)
      TABLE_WRITE: return {target, " table write"};
      TABLE_READ: return {target, " table read"};
      default: return {target, " result read"};
    endcase
  endfunction

  function automatic int kind_target(int kind, int step);
    return kind % 2 == 0 ? step % SLICES : TOP;
  endfunction

  function automatic int kind_table(int kind, int step);
    return kind % 2 == 0 ? 0 : step % 2;
  endfunction

  function automatic int kind_index(int kind, int step);
    return kind % 2 == 0 ? 32 + step % 200 : 16 + step % 160;
  endfunction

  // start of reg_rst_n after rst_n, in shares of the length of the reset that starts first
  real overlap [7] = '{-0.9, -0.6, -0.3, 0.0, 0.3, 0.6, 0.9};

  function automatic real port_reset_gap(int overlap_index);
    real share = overlap[overlap_index];
    return share * (share < 0 ? REGISTER_RESET_CYCLES * reg_period_ns : CORE_RESET_CYCLES * period_ns);
  endfunction

  function automatic string both_resets(int overlap_index);
    return $sformatf("rst_n with reg_rst_n %s%0.1f", overlap[overlap_index] < 0 ? "" : "+", overlap[overlap_index]);
  endfunction

  function automatic string reset_name(int resets, int overlap_index);
    case (resets)
      CORE_ALONE: return "rst_n alone";
      PORT_ALONE: return "reg_rst_n alone";
      default: return both_resets(overlap_index);
    endcase
  endfunction

  int swept_step = 0;
  bit swept_done;
  bit swept_completed;
  bit [31:0] swept_rdata;

  realtime swept_rose_at;
  realtime swept_ack_at;

  task automatic swept_access(bit write, int target, int number, bit [31:0] wdata);
    access(write, target, number, wdata, swept_rdata, swept_completed);
    swept_rose_at = request_rose_at;
    swept_ack_at = swept_completed ? ack_rose_at : -1;
    swept_done = 1;
  endtask

  task automatic reset_after(bit core, int requests_then, real delay);
    wait (requests > requests_then);
    #(request_rose_at + delay - $realtime);
    if (core) begin
      core_reset();
      core_pending = 0;
    end else begin
      register_reset();
      port_pending = 0;
    end
  endtask

  task automatic swept_case(int kind, int offset, int resets, int overlap_index, bit own, int quarter = -1);
    int step = swept_step;
    int target = kind_target(kind, step);
    int table_id = kind_table(kind, step);
    int index = kind_index(kind, step);
    int post_target = (step + 1) % (TOP + 1);
    int marker = 2 + step % 2;
    int stall = step % 3;
    bit with_core = resets != PORT_ALONE;
    bit with_port = resets != CORE_ALONE;
    real phase = quarter < 0 ? 0.2 + 0.06 * ((offset * 7 + step) % 11) : 0.125 + 0.25 * quarter;
    real gap = 0;
    bit [31:0] command = '0;
    bit [31:0] rdata;
    bit [63:0] written;
    bit [63:0] earlier;
    bit [63:0] seen;
    bit completed;
    bit abandoned_read = 0;
    int requests_then;

    bit counting = own && kind / 2 != RESULT_READ;
    bit clearing = own && kind / 2 == RESULT_READ;
    bit flag_after = (offset + seed) % 2 == 1;
    bit own_link = stall == 0;
    int number = clearing ? 9 : kind / 2 == RESULT_READ ? 4 + step % 2 : 8;
    string what = clearing ? "slice INFO clear"
                           : counting ? {"slice counter ", kind / 2 == TABLE_WRITE ? "write" : "read"} : kind_name(kind);

    case_name = $sformatf("%s, %s at %0.1f clk cycles into the access", what, reset_name(resets, overlap_index),
                          offset + phase);
    cases++;
    swept_step++;

    // staged data or a known word
    if (counting) begin
      earlier = counter_table[target][COUNTED_WORD];
      written = {random_word(), random_word()};
      written[16 * own_link +: 16] = earlier[16 * own_link +: 16] + 16'(1024 + below(63000));
      if (kind / 2 == TABLE_WRITE) stage_word(target, written);
      command = command_word(2, COUNTED_WORD, kind / 2 == TABLE_WRITE);
    end else if (clearing) begin
      offers.push_back(make_header(target, port_on(own_link, step), 9'(MERGE_ENTRY)));
      wait_copies();
      command = random_word() | 32'h100;
    end else if (kind / 2 == TABLE_WRITE) begin
      if (target == TOP ? !template_known[table_id][index] : !entry_known[target][index]) begin
        write_table(target, table_id, index, {64'd0, target == TOP ? template_value() : entry_value()});
        remember(target, table_id, index);
      end
      written = target == TOP ? template_value() : entry_value();
      stage_word(target, written);
      earlier = word_of(target, table_id, index);
      command = command_word(table_id, index, 1);
    end else if (kind / 2 == TABLE_READ) begin
      if (target == TOP ? !template_known[table_id][index] : !entry_known[target][index]) begin
        write_table(target, table_id, index, {64'd0, target == TOP ? template_value() : entry_value()});
        remember(target, table_id, index);
      end
      command = command_word(table_id, index, 0);
    end

    // a copy held on a stalled link
    if (stall < 2) begin
      ready_low[stall] = 1;
      offers.push_back(make_header(step % SLICES, port_on(stall, step)));
      repeat (60) begin
        @(negedge clk);
        if ((stall ? egress_b_valid : egress_a_valid) === 1'b1) break;
      end
      if ((stall ? egress_b_valid : egress_a_valid) !== 1'b1) fail("bench fault: the stalled copy never became valid");
    end

    // split headers on the counted entry from before the access until after the first access after the resets
    if (counting) begin
      sequences.delete();
      sequence_taken.delete();
      sequence_left.delete();
      stream_slice = target;
      stream_row = COUNTED_ENTRY + own_link;
      stream_link = own_link;
      streaming = 1;
    end

    // An idle port starts the access at the next reg_clk edge, so the positions of the resets repeat.
    repeat (6) @(negedge reg_clk);
    if (resets == BOTH) gap = port_reset_gap(overlap_index);
    swept_done = 0;
    requests_then = requests;
    core_pending = with_core;
    port_pending = with_port;
    fork
      begin
        automatic bit write = kind / 2 != RESULT_READ || clearing;
        automatic int where = target;
        automatic int address = number;
        automatic bit [31:0] wdata = command;
        swept_access(write, where, address, wdata);
      end
      begin
        automatic int since = requests_then;
        automatic real delay = (offset + phase) * period_ns + (gap < 0 ? -gap : 0);
        automatic bit enabled = with_core;
        if (enabled) reset_after(1, since, delay);
      end
      begin
        automatic int since = requests_then;
        automatic real delay = (offset + phase) * period_ns + (gap > 0 ? gap : 0);
        automatic bit enabled = with_port;
        if (enabled) reset_after(0, since, delay);
      end
    join_none

    // first access after the resets
    wait (swept_done && (with_port ? !port_pending : !core_pending));
    check_read(post_target, marker, stage[post_target][marker], "first access after the reset");
    wait (!core_pending && !port_pending);
    ready_low[0] = 0;
    ready_low[1] = 0;
    rdata = swept_rdata;
    completed = swept_completed;

    // outcome of the swept access
    if (!completed && !with_port) fail("the access was not acknowledged");
    if (counting) begin
      repeat (20) @(negedge clk);
      streaming = 0;
      wait_copies();
      if (kind / 2 == TABLE_WRITE) check_sequence(target, own_link, earlier, written, completed);
      else check_counter_read(target, own_link, earlier, completed);
    end else if (clearing) begin
      check_clear(target, own_link, flag_after, completed || with_core);
    end else if (kind / 2 == TABLE_WRITE) begin
      set_word(target, table_id, index, written, !completed, earlier);
      remember(target, table_id, index);
      if (step % 5 == 0 || !completed) resolve(target, table_id, index);
    end else if (kind / 2 == TABLE_READ) begin
      earlier = result[target];
      result[target] = word_of(target, table_id, index);
      if (!completed) abandoned_read = 1;
      for (int k = 0; k < 2; k++) begin
        access(0, target, 4 + k, '0, rdata, completed);
        seen[32 * k +: 32] = rdata;
      end
      if (seen !== result[target] && !(abandoned_read && seen === earlier))
        fail($sformatf("RESULT1 and RESULT0 of target %0d hold %016h, not %016h%s", target, seen, result[target],
                       abandoned_read ? $sformatf(" or the old %016h", earlier) : ""));
      result[target] = seen;
    end else if (completed && rdata !== result[target][32 * (step % 2) +: 32]) begin
      fail($sformatf("the swept read of RESULT%0d returned %08h, not %08h", step % 2, rdata,
                     result[target][32 * (step % 2) +: 32]));
    end
    wait_copies();
  endtask

  // The copies of a counted handle climb from the old value of its lane and, once the write is performed, from the
  // written value, with gaps only where a core reset lost headers. A write performed twice rewinds the counter, so a
  // number seen before comes again or the count goes back.
  localparam int SEQUENCE_SPAN = 512;

  task automatic check_sequence(int slice, bit link, bit [63:0] old_word, bit [63:0] written, bit completed);
    bit [15:0] old_value = old_word[16 * link +: 16];
    bit [15:0] new_value = written[16 * link +: 16];
    bit [15:0] last;
    bit [63:0] word;
    bit seen_new = 0;
    bit any = 0;
    for (int k = 0; k < sequences.size(); k++) begin
      bit [15:0] number = sequences[k];
      bit is_old = 16'(number - old_value) < SEQUENCE_SPAN;
      bit is_new = 16'(number - new_value) < SEQUENCE_SPAN;
      sequences_checked++;
      if (!is_old && !is_new) begin
        fail($sformatf("sequence number %04h of handle %0d is near neither the old counter %04h nor the written %04h",
                       number, {9'(COUNTED_ENTRY + link), 2'(slice)}, old_value, new_value));
      end else if (is_old && seen_new) begin
        fail($sformatf("sequence number %04h of the old counter came after %04h of the written one", number, last));
      end else if (any && is_new == seen_new && (16'(number - last) == 0 || 16'(number - last) >= SEQUENCE_SPAN)) begin
        fail($sformatf("sequence number %04h came after %04h: the counter was rewound, as by a write performed twice",
                       number, last));
      end else if (sequence_left[k] < swept_rose_at && !is_old) begin
        fail($sformatf("a copy that left before reg_req rose carries %04h of the written counter", number));
      end else if (completed && sequence_taken[k] > swept_ack_at && !is_new) begin
        fail($sformatf("a header taken after reg_ack rose carries %04h of the old counter", number));
      end
      seen_new |= is_new;
      last = number;
      any = 1;
    end
    if (!any) fail("bench fault: no copy of the counted handle was seen");

    // the counter word as the last copy left it
    word = seen_new ? written : old_word;
    word[16 * link +: 16] = last + 16'd1;
    check_table(slice, 2, COUNTED_WORD, {64'd0, word}, "counter word after the split headers");
    counter_table[slice][COUNTED_WORD] = word;
  endtask

  // A counter read is performed between two headers, or in a gap that a core reset left. Copies that left before
  // reg_req rose are counted in it, and headers taken after reg_ack rose are not. A read performed twice returns the
  // count at the repeat.
  task automatic check_counter_read(int slice, bit link, bit [63:0] old_word, bit completed);
    bit [15:0] old_value = old_word[16 * link +: 16];
    bit [15:0] count;
    bit [15:0] last;
    bit [63:0] seen;
    bit [63:0] word;
    bit [31:0] rdata;
    bit done;
    bit fresh;
    for (int k = 0; k < 2; k++) begin
      access(0, slice, 4 + k, '0, rdata, done);
      seen[32 * k +: 32] = rdata;
    end
    count = seen[16 * link +: 16];
    word = old_word;
    word[16 * link +: 16] = count;
    fresh = seen === word && 16'(count - old_value) < SEQUENCE_SPAN;

    // an abandoned read that still shows the earlier result may not have been performed
    if (!completed && seen === result[slice]) fresh = 0;
    else if (!fresh)
      fail($sformatf("RESULT1 and RESULT0 of target %0d hold %016h, not the counter word %016h with lane %0d from %04h on",
                     slice, seen, old_word, link, old_value));
    last = old_value - 16'd1;
    for (int k = 0; k < sequences.size(); k++) begin
      bit [15:0] number = sequences[k];
      sequences_checked++;
      if (16'(number - old_value) >= SEQUENCE_SPAN
          || k > 0 && (16'(number - last) == 0 || 16'(number - last) >= SEQUENCE_SPAN))
        fail($sformatf("sequence number %04h came after %04h, with the counter at %04h before the read", number, last,
                       old_value));
      else if (fresh && sequence_left[k] < swept_rose_at && 16'(count - number - 16'd1) >= SEQUENCE_SPAN)
        fail($sformatf("the counter read %04h misses the header of sequence number %04h, whose copy left before reg_req",
                       count, number));
      else if (fresh && completed && sequence_taken[k] > swept_ack_at && 16'(number - count) >= SEQUENCE_SPAN)
        fail($sformatf("the counter read %04h counts the header of sequence number %04h, taken after reg_ack rose", count,
                       number));
      last = number;
    end
    if (sequences.size() == 0) fail("bench fault: no copy of the counted handle was seen");
    result[slice] = seen;

    // the counter word as the last copy left it
    word[16 * link +: 16] = last + 16'd1;
    check_table(slice, 2, COUNTED_WORD, {64'd0, word}, "counter word after the split headers");
    counter_table[slice][COUNTED_WORD] = word;
  endtask

  // After the clear and the first access after the resets, a header without an R-TAG that meets the merge entry must
  // leave bit 8 set. Without it the bit must read 0 once the clear or a core reset has been performed.
  task automatic check_clear(int slice, bit link, bit flag_after, bit cleared);
    bit [31:0] value;
    bit completed;
    if (flag_after) begin
      offers.push_back(make_header(slice, port_on(link, next_tag), 9'(MERGE_ENTRY)));
      wait_copies();
    end
    access(0, slice, 9, '0, value, completed);
    reads_checked += completed;
    clears_checked++;
    if (completed && value !== (flag_after ? 32'h148 : 32'h48) && !(!flag_after && !cleared && value === 32'h148))
      fail($sformatf("INFO of target %0d reads %08h after the clear%s", slice, value,
                     flag_after ? " and a header that met the merge entry" : ""));
    if (!flag_after && value[8]) begin
      write_register(slice, 9, 32'h100);
      check_read(slice, 9, 32'h48, "INFO after its clear");
    end
  endtask

  function automatic bit [63:0] word_of(int target, int table_id, int index);
    return target == TOP ? template_table[table_id][index] : entry_table[target][index];
  endfunction

  function automatic void remember(int target, int table_id, int index);
    if (target == TOP) begin
      template_known[table_id][index] = 1;
      for (int k = 0; k < written_templates[table_id].size(); k++) if (written_templates[table_id][k] == index) return;
      written_templates[table_id].push_back(8'(index));
    end else begin
      entry_known[target][index] = 1;
      for (int k = 0; k < written_entries[target].size(); k++) if (written_entries[target][k] == index) return;
      written_entries[target].push_back(9'(index));
    end
  endfunction

  function automatic void set_word(int target, int table_id, int index, bit [63:0] value, bit either, bit [63:0] other);
    if (target == TOP) begin
      template_table[table_id][index] = value;
      template_either[table_id][index] = either && other != value;
      template_other[table_id][index] = other;
    end else begin
      entry_table[target][index] = value;
      entry_either[target][index] = either && other != value;
      entry_other[target][index] = other;
    end
  endfunction

  // read back, settling an abandoned write
  task automatic resolve(int target, int table_id, int index);
    bit [31:0] rdata;
    bit [63:0] seen;
    bit completed;
    bit either = target == TOP ? template_either[table_id][index] : entry_either[target][index];
    bit [63:0] value = target == TOP ? template_table[table_id][index] : entry_table[target][index];
    bit [63:0] other = target == TOP ? template_other[table_id][index] : entry_other[target][index];
    access(1, target, 8, command_word(table_id, index, 0), rdata, completed);
    for (int k = 0; k < 2; k++) begin
      access(0, target, 4 + k, '0, rdata, completed);
      seen[32 * k +: 32] = rdata;
    end
    if (seen === value || (either && seen === other)) begin
      set_word(target, table_id, index, seen, 0, '0);
    end else begin
      fail($sformatf("table %0d word %0d of target %0d holds %016h, not %016h%s", table_id, index, target, seen, value,
                     either ? $sformatf(" or the old %016h", other) : ""));
      set_word(target, table_id, index, seen, 0, '0);
    end
    result[target] = seen;
  endtask

  // clk cycles swept for each kind, from reg_req rising until the settle count after reg_ack fell has run out
  int span [KINDS];
  int ack_after [KINDS];

  task automatic measure(int kind);
    bit [31:0] rdata;
    bit completed;
    int target = kind_target(kind, 0);
    if (kind / 2 == TABLE_WRITE) stage_word(target, target == TOP ? template_table[0][keeper_template[0]]
                                                                  : entry_table[target][1]);
    repeat (6) @(negedge reg_clk);
    if (kind / 2 == RESULT_READ) access(0, target, 4, '0, rdata, completed);
    else access(1, target, 8, command_word(0, target == TOP ? keeper_template[0] : 1, kind / 2 == TABLE_WRITE), rdata, completed);
    span[kind] = int'(($realtime - request_rose_at + 4 * reg_period_ns) / period_ns);
    ack_after[kind] = int'((ack_rose_at - request_rose_at) / period_ns);
    if (kind / 2 == TABLE_READ) result[target] = target == TOP ? template_table[0][keeper_template[0]] : entry_table[target][1];
  endtask

  task automatic sweep(int kind);
    int start = (seed - 1) % stride;
    if (kind / 2 == RESULT_READ)
      for (int target = 0; target <= TOP; target++)
        if (kind_target(kind, target) == target) check_keepers_of(target, "before the result reads");
    for (int own = 0; own <= int'(own_variant(kind)); own++) begin

      // An answer or read data that a slice loses to rst_n shows only where the reset takes effect in the one cycle
      // that it loads, so counter writes and slice result reads meet rst_n alone at four points of each clk cycle.
      for (int offset = start; offset < span[kind]; offset += stride)
        if (own ? kind == 2 * TABLE_WRITE : kind == 2 * RESULT_READ)
          for (int quarter = 0; quarter < 4; quarter++) swept_case(kind, offset, CORE_ALONE, 0, own, quarter);
        else
          swept_case(kind, offset, CORE_ALONE, 0, own);
      for (int offset = start; offset < span[kind]; offset += stride) swept_case(kind, offset, PORT_ALONE, 0, own);

      // the overlap moves on by one with each seed, so seven seeds give every overlap at every cycle
      for (int offset = start; offset < span[kind]; offset += stride)
        swept_case(kind, offset, BOTH, (offset + kind + seed) % 7, own);
    end
  endtask

  // Slice table writes and reads are swept a second time on the counter file while split headers stream through the
  // slice, and slice result reads in the 1.25 GHz grade a second time as INFO clears.
  function automatic bit own_variant(int kind);
    return kind == 2 * TABLE_WRITE || kind == 2 * TABLE_READ || kind == 2 * RESULT_READ && untagged_flag;
  endfunction

  // Four split headers of fifteen copies each use up a slice's egress credits on a stalled link, so a
  // command to that slice is held until the link is released. Their copies are not checked.
  localparam bit [8:0] HELD_ROW = 9'd300;
  localparam int HELD_WORD = 120;
  localparam int HELD_ENTRY = 240;
  localparam int HELD_MODES = 5;

  task automatic prepare_block(int slice, bit link);
    bit [63:0] path [2];
    for (int word = HELD_WORD; word < HELD_WORD + 8; word++) begin
      for (int k = 0; k < 2; k++)
        path[k] = {11'(random_word()), port_on(link, 2 * word + k), 12'(random_word()), 3'(random_word()), 2'd0, 1'b0,
                   8'd0, 22'd0};
      if (!path_known[slice][word] || path_table[slice][word] != {path[1], path[0]}) begin
        write_table(slice, 1, word, {path[1], path[0]});
        path_known[slice][word] = 1;
      end
    end
    write_table(slice, 0, HELD_ROW, {64'd0, 1'b1, 2'd1, 37'd0, 9'(2 * HELD_WORD), 4'd15, 11'd0});
    write_table(slice, 2, (int'(HELD_ROW) * 4 + slice) >> 4, {64'd0, random_word(), random_word()});
  endtask

  task automatic block_slice(int slice, bit link);
    bit [255:0] header;
    prepare_block(slice, link);
    ready_low[link] = 1;
    for (int k = 0; k < 4; k++) begin
      header = make_header(slice, 5'd0, HELD_ROW);
      loose[header[63:50]] = 1;
      offers.push_back(header);
    end
    repeat (150) @(negedge clk);
  endtask

  // mode 0 resets the core alone, 1 to 3 both at three overlaps, and 4 the register port alone
  task automatic held_case(int slice, int mode);
    int index = HELD_ENTRY + slice;
    int post_target = (slice + 1) % (TOP + 1);
    int marker = 2 + mode % 2;
    bit link = mode % 2;
    bit [63:0] written = entry_value();
    bit [63:0] earlier;
    bit [31:0] command;
    int requests_then;
    real gap;

    case_name = $sformatf("slice %0d table write held behind link %s, %s", slice, link ? "B" : "A",
                          mode == 0 ? "rst_n alone" : mode == HELD_MODES - 1 ? "reg_rst_n alone"
                                    : both_resets(2 * mode - 1));
    cases++;
    if (!entry_known[slice][index]) begin
      write_table(slice, 0, index, {64'd0, entry_value()});
      remember(slice, 0, index);
    end
    earlier = entry_table[slice][index];
    block_slice(slice, link);
    stage_word(slice, written);
    write_register(post_target, marker, random_word() | 32'h1);
    repeat (6) @(negedge reg_clk);
    core_pending = mode < HELD_MODES - 1;
    port_pending = mode > 0;
    swept_done = 0;
    requests_then = requests;
    command = command_word(0, index, 1);
    fork
      begin
        automatic int where = slice;
        automatic bit [31:0] wdata = command;
        swept_access(1, where, 8, wdata);
      end
    join_none
    repeat (30) @(negedge reg_clk);
    if (swept_done) fail("bench fault: the command was not held");
    gap = mode == 0 || mode == HELD_MODES - 1 ? 0 : port_reset_gap(2 * mode - 1);
    fork
      begin
        automatic real delay = $realtime - request_rose_at + period_ns * 0.37 + (gap < 0 ? -gap : 0);
        automatic bit enabled = core_pending;
        automatic int since = requests_then;
        if (enabled) reset_after(1, since, delay);
      end
      begin
        automatic real delay = $realtime - request_rose_at + period_ns * 0.37 + (gap > 0 ? gap : 0);
        automatic bit enabled = port_pending;
        automatic int since = requests_then;
        if (enabled) reset_after(0, since, delay);
      end
    join_none

    // after reg_rst_n alone the core still holds the command, and the next access must wait for it
    wait (swept_done && (mode > 0 ? !port_pending : !core_pending));
    if (mode == HELD_MODES - 1) begin
      fork
        begin
          automatic bit held_link = link;
          repeat (40) @(negedge reg_clk);
          ready_low[held_link] = 0;
        end
      join_none
    end
    check_read(post_target, marker, stage[post_target][marker], "first access after the reset");
    wait (!core_pending && !port_pending);
    ready_low[link] = 0;

    if (!swept_completed && mode == 0) fail("the held command was not acknowledged");
    set_word(slice, 0, index, written, !swept_completed, earlier);
    remember(slice, 0, index);
    repeat (100) @(negedge clk);
    resolve(slice, 0, index);
    wait_copies();
  endtask

  // The command is abandoned by reg_rst_n and rst_n follows while it is still held. The read that waits behind it
  // starts once the settle count after reg_rst_n has run out, and the steps of rst_n move the core's first cycle out
  // of reset across the two reg_clk cycles before that start, one clk cycle at a time.
  localparam int ABANDON_STEPS = 12;

  task automatic abandoned_case(int slice, int step);
    int index = HELD_ENTRY + slice;
    int post_target = 2 + (slice + step) % 2;
    int marker = 2 + step % 2;
    bit link = (slice + step) % 2;
    bit [63:0] written = entry_value();
    bit [63:0] earlier;
    bit [31:0] command;

    case_name = $sformatf("slice %0d table write held behind link %s, abandoned by reg_rst_n, rst_n %0d.4 clk cycles after",
                          slice, link ? "B" : "A", step + 3);
    cases++;
    if (!entry_known[slice][index]) begin
      write_table(slice, 0, index, {64'd0, entry_value()});
      remember(slice, 0, index);
    end
    earlier = entry_table[slice][index];
    block_slice(slice, link);
    stage_word(slice, written);
    write_register(post_target, marker, random_word() | 32'h1);
    repeat (6) @(negedge reg_clk);
    swept_done = 0;
    command = command_word(0, index, 1);
    fork
      begin
        automatic int where = slice;
        automatic bit [31:0] wdata = command;
        swept_access(1, where, 8, wdata);
      end
    join_none
    repeat (30) @(negedge reg_clk);
    if (swept_done) fail("bench fault: the command was not held");

    register_reset();
    core_pending = 1;
    fork
      begin
        automatic real delay = (step + 3.4) * period_ns;
        #(delay);
        core_reset();
        core_pending = 0;
      end
    join_none
    check_read(post_target, marker, stage[post_target][marker], "first access after the resets");
    wait (!core_pending && swept_done);

    if (swept_completed) fail("the abandoned command was acknowledged");
    set_word(slice, 0, index, written, 1, earlier);
    remember(slice, 0, index);
    repeat (100) @(negedge clk);
    resolve(slice, 0, index);
    wait_copies();
  endtask

  // A slice table write meets rst_n near its acknowledge. A split header on a stalled link is offered in the first
  // cycle after the reset, so a command performed again after the reset waits behind it, and STAGE0 is written as
  // soon as reg_ack has fallen. The word must still take the data staged before the command, and RESULT must keep
  // the word read before it.
  localparam int ACKNOWLEDGE_CYCLES = 24;

  task automatic acknowledged_case(int slice, int offset);
    int index = HELD_ENTRY + slice;
    bit link = slice % 2;
    bit [63:0] written = entry_value();
    bit [31:0] restaged;
    bit [31:0] rdata;
    bit [63:0] seen;
    bit completed;
    int requests_then;
    real phase = 0.2 + 0.06 * ((offset * 7 + slice) % 11);

    case_name = $sformatf("slice %0d table write, rst_n at %0.1f clk cycles into the access and a split header after it",
                          slice, offset + phase);
    cases++;
    if (!entry_known[slice][index]) begin
      write_table(slice, 0, index, {64'd0, entry_value()});
      remember(slice, 0, index);
    end
    prepare_block(slice, link);
    check_table(slice, 0, index, {64'd0, entry_table[slice][index]}, "before the reset");
    stage_word(slice, written);
    repeat (6) @(negedge reg_clk);
    swept_done = 0;
    requests_then = requests;
    core_pending = 1;
    block_after = 1;
    block_target = slice;
    block_link = link;
    fork
      begin
        automatic int where = slice;
        automatic bit [31:0] wdata = command_word(0, index, 1);
        swept_access(1, where, 8, wdata);
      end
      begin
        automatic int since = requests_then;
        automatic real delay = (offset + phase) * period_ns;
        reset_after(1, since, delay);
      end
      begin
        automatic bit held_link = link;
        wait (!core_pending);
        repeat (30) @(negedge reg_clk);
        ready_low[held_link] = 0;
      end
    join_none

    wait (swept_done && !core_pending);
    block_after = 0;

    // The new STAGE0 would read as a command for the missing table 3, so a command that takes its fields from the
    // last access would clear RESULT.
    do begin
      restaged = random_word();
      restaged[16] = 1'b0;
      restaged[13:12] = 2'd3;
    end while (restaged == stage[slice][0]);
    write_register(slice, 0, restaged);
    wait (!ready_low[link]);
    repeat (100) @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      access(0, slice, 4 + k, '0, rdata, completed);
      seen[32 * k +: 32] = rdata;
    end
    if (seen !== result[slice])
      fail($sformatf("RESULT1 and RESULT0 of target %0d hold %016h, not %016h", slice, seen, result[slice]));
    result[slice] = seen;

    if (!swept_completed) fail("the access was not acknowledged");
    set_word(slice, 0, index, written, 0, '0);
    remember(slice, 0, index);
    resolve(slice, 0, index);
    wait_copies();
  endtask

  initial begin : watchdog
    wait (started);
    #(reg_period_ns * 400_000 / stride);
    fail("watchdog: the test is still running");
    finish();
  end

  initial begin : main
    int total_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stride=%d", stride));
    if (stride < 1) stride = 1;
    random_state = {32'(seed), ~32'(seed)} ^ 64'h9E37_79B9_7F4A_7C15;
    repeat (8) void'(random_word());
    total_ps = int'(period_ns * 1000.0);
    clk_high = (total_ps / 2) / 1000.0;
    clk_low = (total_ps - total_ps / 2) / 1000.0;
    period_ns = total_ps / 1000.0;
    reg_phase = (1 + 2 * below(2400)) / 1000.0;
    $display("clk %0.3f ns, reg_clk %0.3f ns, core resets of %0d cycles (%0.3f ns), stride %0d, seed %0d", period_ns,
             reg_period_ns, CORE_RESET_CYCLES, CORE_RESET_CYCLES * period_ns, stride, seed);
    started = 1;

    start_up();
    first_accesses();
    case_name = "configuration";
    configure();
    for (int kind = 0; kind < KINDS; kind++) measure(kind);
    $display("access spans in clk cycles: %0d %0d %0d %0d %0d %0d", span[0], span[1], span[2], span[3], span[4], span[5]);

    for (int target = 0; target <= TOP; target++) check_keepers_of(target, "before the resets");
    for (int kind = 0; kind < KINDS; kind++) sweep(kind);

    for (int k = (seed - 1) % stride; k < SLICES * HELD_MODES; k += stride) held_case(k % SLICES, k % HELD_MODES);
    for (int k = (seed - 1) % stride; k < SLICES * ABANDON_STEPS; k += stride) abandoned_case(k % SLICES, k / SLICES);
    for (int k = (seed - 1) % stride; k < ACKNOWLEDGE_CYCLES; k += stride)
      acknowledged_case(k % SLICES, ack_after[0] - ACKNOWLEDGE_CYCLES + 2 + k);

    case_name = "final read-back";
    for (int target = 0; target <= TOP; target++) check_keepers_of(target, "kept through the resets");
    check_written("kept through the resets");
    finish();
  end

endmodule
