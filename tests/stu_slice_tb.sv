module stu_slice_tb;

  import stu_pkg::*;

  typedef struct packed {
    logic link;
    logic da_enable;
    logic [7:0] da_index;
    logic [255:0] data;
  } copy_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [1:0] hdr_valid = '0;
  logic [255:0] hdr_data = '0;
  logic [1:0] hdr_credit;
  logic copy_valid;
  logic copy_link;
  logic copy_da_enable;
  logic [7:0] copy_da_index;
  logic [255:0] copy_data;
  logic copy_credit = 1'b0;
  logic pass_valid;
  logic pass_link;
  logic pass_da_enable;
  logic [7:0] pass_da_index;
  logic [255:0] pass_data;
  logic pass_credit = 1'b0;
  logic [1:0] cfg_valid = '0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic north_hdr_valid;
  logic [255:0] north_hdr_data;
  logic north_hdr_credit = 1'b0;
  logic north_copy_valid = 1'b0;
  logic north_copy_link = 1'b0;
  logic north_copy_da_enable = 1'b0;
  logic [7:0] north_copy_da_index = '0;
  logic [255:0] north_copy_data = '0;
  logic north_copy_credit;
  logic north_cfg_valid;
  logic north_cfg_write;
  logic [3:0] north_cfg_addr;
  logic [31:0] north_cfg_wdata;
  logic north_cfg_ack = 1'b0;
  logic [31:0] north_cfg_rdata = '0;

  stu_slice dut (.*);

  // clock
  realtime half_period = 0.44445;
  int cycle = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever begin
      #(half_period) clk = 1'b1;
      cycle++;
      #(half_period) clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // reference tables, counters by handle bits 10 to 2
  logic [63:0] entry_table [512];
  logic [63:0] path_table [512];
  logic [15:0] counter_table [512];

  copy_t expected [$];
  int sent_headers = 0;
  int seen_copies = 0;

  function automatic logic [15:0] pair(logic [255:0] word, int first_byte);
    return word[255 - 8 * first_byte -: 16];
  endfunction

  function automatic void translate(logic [255:0] header);
    logic [10:0] handle;
    logic [4:0] port;
    logic [63:0] entry;
    logic [1:0] role;
    logic vlan;
    logic rtag;
    int input_length;
    logic [15:0] tci;
    logic [15:0] ethertype;
    logic [15:0] sequence_number;
    int copies;

    handle = header[10:0];
    port = header[15:11];
    entry = entry_table[handle[10:2]];
    role = entry[63] ? entry[62:61] : 2'd3;
    vlan = pair(header, 12) == 16'h8100;
    rtag = pair(header, vlan ? 16 : 12) == 16'hF1C1;
    input_length = 14 + (vlan ? 4 : 0) + (rtag ? 6 : 0);
    tci = pair(header, 14);
    ethertype = pair(header, input_length - 2);
    sequence_number = rtag ? pair(header, input_length - 4) : 16'h0;

    if (role == 2'd0 || role == 2'd3) begin
      copy_t c;
      c.data = header;
      c.data[20:16] = 5'(input_length);
      c.data[25:21] = 5'(input_length);
      c.data[41:26] = sequence_number;
      c.data[42] = rtag;
      c.data[44:43] = role;
      c.data[48:45] = '0;
      c.data[49] = 1'b1;
      c.link = port >= 12;
      c.da_enable = 1'b0;
      c.da_index = '0;
      expected.push_back(c);
      return;
    end

    copies = role == 2'd2 ? 1 : int'(entry[14:11]);
    if (role == 2'd1 && copies > 0) begin
      sequence_number = counter_table[handle[10:2]];
      counter_table[handle[10:2]] = sequence_number + 1'b1;
    end

    for (int k = 0; k < copies; k++) begin
      logic [63:0] fields;
      logic [4:0] out_port;
      logic [1:0] action;
      logic out_vlan;
      logic [15:0] out_tci;
      logic [7:0] out_bytes [24];
      int position;
      copy_t c;

      // merge fields moved into the path layout
      if (role == 2'd2) begin
        fields = {entry[60:50], port, entry[49:24], 22'h0};
      end else begin
        fields = path_table[(int'(entry[23:15]) + k) % 512];
      end
      out_port = fields[52:48];
      action = fields[32:31];

      for (int b = 0; b < 24; b++) begin
        out_bytes[b] = b < 12 ? header[255 - 8 * b -: 8] : 8'h00;
      end
      position = 12;
      out_vlan = action == 2'd2 || (action != 2'd1 && vlan);
      out_tci = action == 2'd2 ? {fields[35:33], vlan & tci[12], fields[47:36]} : tci;
      if (out_vlan) begin
        {out_bytes[12], out_bytes[13], out_bytes[14], out_bytes[15]} = {16'h8100, out_tci};
        position = 16;
      end
      if (role == 2'd1) begin
        {out_bytes[position], out_bytes[position + 1]} = 16'hF1C1;
        {out_bytes[position + 4], out_bytes[position + 5]} = sequence_number;
        position = position + 6;
      end
      {out_bytes[position], out_bytes[position + 1]} = ethertype;

      for (int b = 0; b < 24; b++) begin
        c.data[255 - 8 * b -: 8] = out_bytes[b];
      end
      c.data[10:0] = fields[63:53];
      c.data[15:11] = out_port;
      c.data[20:16] = 5'(input_length);
      c.data[25:21] = 5'(position + 2);
      c.data[41:26] = sequence_number;
      c.data[42] = role == 2'd1 || rtag;
      c.data[44:43] = role;
      c.data[48:45] = 4'(k);
      c.data[49] = k == copies - 1;
      c.data[63:50] = header[63:50];
      c.link = out_port >= 12;
      c.da_enable = fields[30];
      c.da_index = fields[29:22];
      expected.push_back(c);
    end
  endfunction

  // register target
  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited = 0;
    @(negedge clk);
    cfg_valid[0] = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid[0] = 1'b0;
    {cfg_write, cfg_addr, cfg_wdata} = {$urandom, $urandom};
    while (cfg_ack !== 1'b1) begin
      if (cfg_rdata !== '0) fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("no cfg_ack");
        $fatal(1);
      end
    end
    value = cfg_rdata;
    if (write && value !== '0) fail($sformatf("write answered with %h", value));
    @(negedge clk);
    if (cfg_ack !== 1'b0) fail("cfg_ack longer than a cycle");
  endtask

  task automatic command(input logic write, input int table_number, input int index);
    logic [31:0] value;
    access(1'b1, REG_COMMAND, {15'b0, write, 2'b0, 2'(table_number), 3'b0, 9'(index)}, value);
  endtask

  task automatic stage(input logic [127:0] data, input int words);
    logic [31:0] value;
    for (int i = 0; i < words; i++) begin
      access(1'b1, REG_STAGE0 + 4'(i), data[32 * i +: 32], value);
    end
  endtask

  task automatic write_entry(input int index, input logic [63:0] data);
    stage(128'(data), 2);
    command(1'b1, TABLE_ENTRY, index);
    entry_table[index] = data;
  endtask

  task automatic write_paths(input int index, input logic [127:0] data);
    stage(data, 4);
    command(1'b1, TABLE_PATH, index);
    {path_table[2 * index + 1], path_table[2 * index]} = data;
  endtask

  task automatic write_counters(input int index, input logic [63:0] data);
    stage(128'(data), 2);
    command(1'b1, TABLE_COUNTER, index);
    for (int lane = 0; lane < 4; lane++) begin
      counter_table[4 * index + lane] = data[16 * lane +: 16];
    end
  endtask

  task automatic read(input int table_number, input int index, output logic [127:0] data);
    logic [31:0] value;
    command(1'b0, table_number, index);
    for (int i = 0; i < 4; i++) begin
      access(1'b0, REG_RESULT0 + 4'(i), 32'h0, value);
      data[32 * i +: 32] = value;
    end
  endtask

  task automatic expect_equal(input logic [127:0] got, input logic [127:0] want, input string what);
    if (got !== want) fail($sformatf("%s read %h, expected %h", what, got, want));
  endtask

  function automatic logic [127:0] counter_word(int index);
    return {64'h0, counter_table[4 * index + 3], counter_table[4 * index + 2], counter_table[4 * index + 1], counter_table[4 * index]};
  endfunction

  // handles in traffic and their entries
  int pool [$];
  int only_handle = -1;

  function automatic logic [63:0] random_entry(int role);
    logic [63:0] data = {$urandom, $urandom};
    data[10:0] = '0;
    data[63] = role < 4;
    data[62:61] = 2'(role);
    return data;
  endfunction

  function automatic logic [255:0] random_header();
    logic [255:0] header;
    for (int i = 0; i < 8; i++) header[32 * i +: 32] = $urandom;
    header[10:0] = 11'(only_handle >= 0 ? only_handle : pool[$urandom_range(pool.size() - 1)]);
    header[1:0] = 2'($urandom);
    case ($urandom_range(5))
      1: header[159:144] = 16'h8100;
      2: header[159:144] = 16'hF1C1;
      3: {header[159:144], header[127:112]} = {16'h8100, 16'hF1C1};
      4: {header[159:144], header[111:96]} = {16'hF1C1, 16'h8100};
      default: ;
    endcase
    return header;
  endfunction

  // header bus, with the slice beyond sharing hdr_data
  int header_credits = INPUT_QUEUE_DEPTH;
  bit traffic = 0;
  bit north_traffic = 0;
  int send_percent = 100;
  int first_header_cycle = -1;

  always @(negedge clk) begin
    hdr_valid = '0;
    if (hdr_credit[0] === 1'b1) header_credits++;
    if (header_credits > INPUT_QUEUE_DEPTH) fail("header credit without a header");
    if (traffic && header_credits > 0 && $urandom_range(99) < send_percent) begin
      hdr_data = random_header();
      hdr_valid[0] = 1'b1;
      header_credits--;
      translate(hdr_data);
      sent_headers++;
    end

    north_hdr_credit = 1'b0;
    north_copy_valid = 1'b0;
    pass_credit = 1'b0;
    cfg_valid[1] = 1'b0;
    north_cfg_ack = 1'b0;
    north_cfg_rdata = '0;
    if (north_traffic) begin
      hdr_valid[1] = 1'($urandom);
      if (!hdr_valid[0]) begin
        for (int i = 0; i < 8; i++) hdr_data[32 * i +: 32] = $urandom;
      end
      north_hdr_credit = 1'($urandom);
      {north_copy_valid, north_copy_link, north_copy_da_enable, north_copy_da_index} = 11'($urandom);
      for (int i = 0; i < 8; i++) north_copy_data[32 * i +: 32] = $urandom;
      pass_credit = 1'($urandom);
      {cfg_valid[1], cfg_write, cfg_addr} = 6'($urandom);
      cfg_wdata = $urandom;
      north_cfg_ack = 1'($urandom);
      north_cfg_rdata = north_cfg_ack ? $urandom : '0;
    end
  end

  // egress buffer of the top
  int held = 0;
  int release_percent = 100;
  int first_copy_cycle = -1;

  always @(negedge clk) begin
    copy_credit = 1'b0;
    if (held > 0 && $urandom_range(99) < release_percent) begin
      held--;
      copy_credit = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (hdr_valid[0] === 1'b1 && first_header_cycle < 0) first_header_cycle = cycle;
    if (!rst && copy_valid === 1'b1) begin
      held++;
      seen_copies++;
      if (first_copy_cycle < 0) first_copy_cycle = cycle;
      if (held > EGRESS_BUFFER_DEPTH) fail("copy without a credit");
      if (expected.size() == 0) begin
        fail($sformatf("copy %h not expected", copy_data));
      end else begin
        copy_t want;
        want = expected.pop_front();
        if ($isunknown({copy_link, copy_da_enable, copy_data}) || copy_data !== want.data || copy_link !== want.link
            || copy_da_enable !== want.da_enable || (want.da_enable && copy_da_index !== want.da_index)) begin
          fail($sformatf("copy\n  got  %b %b %h %h\n  want %b %b %h %h", copy_link, copy_da_enable, copy_da_index,
                         copy_data, want.link, want.da_enable, want.da_index, want.data));
        end
      end
    end
  end

  // feedthroughs, each one register
  logic last_hdr_valid;
  logic [255:0] last_hdr_data;
  logic last_north_hdr_credit;
  logic last_copy_valid;
  logic [265:0] last_copy;
  logic last_pass_credit;
  logic last_cfg_valid;
  logic [36:0] last_cfg;
  logic last_ack;
  logic [31:0] last_rdata;

  always @(posedge clk) begin
    if (!rst && north_traffic) begin
      if (north_hdr_valid !== last_hdr_valid || (last_hdr_valid && north_hdr_data !== last_hdr_data)) fail("header feedthrough");
      if (hdr_credit[1] !== last_north_hdr_credit || north_copy_credit !== last_pass_credit) fail("credit feedthrough");
      if (pass_valid !== last_copy_valid || (last_copy_valid && {pass_link, pass_da_enable, pass_da_index, pass_data} !== last_copy)) begin
        fail("copy feedthrough");
      end
      if (north_cfg_valid !== last_cfg_valid || (last_cfg_valid && {north_cfg_write, north_cfg_addr, north_cfg_wdata} !== last_cfg)) begin
        fail("configuration feedthrough");
      end
      if (cfg_ack !== last_ack || cfg_rdata !== last_rdata) fail("configuration answer of the slice beyond");
    end
    last_hdr_valid <= hdr_valid[1];
    last_hdr_data <= hdr_data;
    last_north_hdr_credit <= north_hdr_credit;
    last_copy_valid <= north_copy_valid;
    last_copy <= {north_copy_link, north_copy_da_enable, north_copy_da_index, north_copy_data};
    last_pass_credit <= pass_credit;
    last_cfg_valid <= cfg_valid[1];
    last_cfg <= {cfg_write, cfg_addr, cfg_wdata};
    last_ack <= north_cfg_ack;
    last_rdata <= north_cfg_rdata;
  end

  task automatic drain();
    int waited = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%0d copies missing", expected.size()));
        $fatal(1);
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic run(input int cycles);
    traffic = 1;
    repeat (cycles) @(negedge clk);
    traffic = 0;
    drain();
  endtask

  initial begin
    int seed = 1;
    logic [63:0] entry;
    logic [127:0] data;
    logic [31:0] value;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // registers
    access(1'b0, REG_INFO, 32'h0, value);
    expect_equal(128'(value), 128'({EGRESS_BUFFER_DEPTH[3:0], INPUT_QUEUE_DEPTH[3:0]}), "INFO");
    access(1'b1, REG_STAGE0 + 4'd2, 32'hCAFE0002, value);
    access(1'b0, REG_STAGE0 + 4'd2, 32'h0, value);
    expect_equal(128'(value), 128'(32'hCAFE0002), "STAGE2");
    access(1'b0, REG_COMMAND, 32'h0, value);
    expect_equal(128'(value), 128'h0, "COMMAND");
    access(1'b0, 4'd12, 32'h0, value);
    expect_equal(128'(value), 128'h0, "register 12");

    // tables
    for (int w = 0; w < 256; w++) begin
      write_paths(w, {$urandom, 10'($urandom), 22'h0, $urandom, 10'($urandom), 22'h0});
    end
    for (int w = 0; w < 8; w++) begin
      write_counters(w, {$urandom, $urandom});
    end

    // four split handles in counter word 1, then a mix of roles
    for (int h = 16; h < 128; h += 4) begin
      entry = random_entry(h < 32 ? 1 : $urandom_range(4));
      if (entry[62:61] == 2'd1) entry[14:11] = 4'($urandom_range(h < 32 ? 1 : 0, 4));
      if (h == 32) entry = random_entry(0);
      if (h == 36) entry = random_entry(1) & ~64'h7800;
      if (h == 40) begin
        entry = random_entry(1);
        entry[23:11] = {9'd505, 4'd15};
      end
      write_entry(h >> 2, entry);
      pool.push_back(h);
    end

    read(TABLE_ENTRY, 10, data);
    expect_equal(data, {64'h0, entry_table[10]}, "entry 10");
    read(TABLE_PATH, 7, data);
    expect_equal(data, {path_table[15], path_table[14]}, "path word 7");
    read(TABLE_COUNTER, 1, data);
    expect_equal(data, counter_word(1), "counter word 1");
    read(2'd3, 1, data);
    expect_equal(data, 128'h0, "table 3");
    read(TABLE_PATH, 7, data);
    command(1'b1, 2'd3, 7);
    for (int i = 0; i < 4; i++) begin
      access(1'b0, REG_RESULT0 + 4'(i), 32'h0, value);
      expect_equal(128'(value), 128'h0, "RESULT after a write to table 3");
    end

    // one header through an idle slice
    only_handle = 32;
    traffic = 1;
    wait (sent_headers == 1);
    traffic = 0;
    only_handle = -1;
    drain();
    if (first_copy_cycle - first_header_cycle != 6) begin
      fail($sformatf("%0d cycles from hdr_valid to copy_valid", first_copy_cycle - first_header_cycle));
    end

    // full rate into a free egress
    run(2000);
    $display("full rate: %0d headers, %0d copies by cycle %0d", sent_headers, seen_copies, cycle);

    // stalls on both sides with the feedthroughs busy
    north_traffic = 1;
    send_percent = 60;
    release_percent = 30;
    run(3000);
    north_traffic = 0;

    // table writes under traffic and stalls, to handles and words out of traffic
    traffic = 1;
    for (int i = 0; i < 20; i++) begin
      release_percent = i < 10 ? 20 : 100;
      write_entry(300 + i, random_entry(0));
      write_counters(100 + i, {$urandom, $urandom});
      repeat ($urandom_range(20)) @(negedge clk);
    end
    traffic = 0;
    drain();
    release_percent = 100;
    send_percent = 100;
    for (int i = 0; i < 20; i++) begin
      read(TABLE_ENTRY, 300 + i, data);
      expect_equal(data, {64'h0, entry_table[300 + i]}, "entry written under traffic");
      read(TABLE_COUNTER, 100 + i, data);
      expect_equal(data, counter_word(100 + i), "counter word written under traffic");
    end
    for (int w = 1; w < 8; w++) begin
      read(TABLE_COUNTER, w, data);
      expect_equal(data, counter_word(w), "counter word after traffic");
    end

    // reset in traffic keeps the tables, STAGE and RESULT
    read(TABLE_ENTRY, 10, data);
    traffic = 1;
    repeat (200) @(negedge clk);
    traffic = 0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    expected.delete();
    held = 0;
    header_credits = INPUT_QUEUE_DEPTH;
    rst = 1'b0;
    repeat (2) @(negedge clk);
    access(1'b0, REG_RESULT0, 32'h0, value);
    expect_equal(128'(value), 128'(entry_table[10][31:0]), "RESULT0 after reset");
    for (int w = 1; w < 8; w++) begin
      read(TABLE_COUNTER, w, data);
      if ($isunknown(data)) fail("counter word unknown after reset");
      for (int lane = 0; lane < 4; lane++) begin
        counter_table[4 * w + lane] = data[16 * lane +: 16];
      end
    end
    run(500);

    $display("%0d headers, %0d copies, %0d errors", sent_headers, seen_copies, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle == 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
