`timescale 1ns/1ps

package stu_tb_pkg;
  import stu_pkg::*;

  localparam int SLICES = 4;
  localparam int TOP = 4;
  localparam int TAGS = 16384;
  localparam int HANDLES = 2048;

  // expected and observed copies
  typedef struct {
    bit link;
    bit [255:0] data;
    bit da_enable;
    bit [7:0] da_index;
    bit sequence_free;
    int sequence_byte;
  } copy_t;

  typedef struct {
    bit link;
    bit [255:0] data;
    int templates_requested;
    longint edge_number;
    realtime at;
  } seen_t;

  // tags found in a window
  typedef struct {
    bit vlan;
    bit rtag;
    bit [15:0] tci;
    bit [15:0] sequence_number;
    bit [15:0] ethertype;
    int length;
  } tags_t;

  // a table write, in request order
  typedef struct {
    bit [1:0] table_id;
    bit [8:0] index;
    bit [127:0] data;
    realtime requested_at;
    realtime acknowledged_at;
    bit acknowledged;
    bit abandoned;
  } table_write_t;

  // counter value after a split header or a counter write, for reads that meet traffic
  typedef struct {
    realtime earliest;
    realtime latest;
    bit [15:0] value;
    int slack;
  } counter_event_t;

  typedef struct {
    int slice;
    bit [6:0] word;
    bit [63:0] value;
    realtime requested_at;
    realtime acknowledged_at;
  } counter_read_t;

  // window bytes, byte 0 in the top bits
  function automatic bit [7:0] get_byte(bit [255:0] word, int k);
    return word[255 - 8 * k -: 8];
  endfunction

  function automatic bit [255:0] put_byte(bit [255:0] word, int k, bit [7:0] value);
    word[255 - 8 * k -: 8] = value;
    return word;
  endfunction

  function automatic bit [15:0] get_half(bit [255:0] word, int k);
    return {get_byte(word, k), get_byte(word, k + 1)};
  endfunction

  function automatic bit [255:0] put_half(bit [255:0] word, int k, bit [15:0] value);
    word = put_byte(word, k, value[15:8]);
    return put_byte(word, k + 1, value[7:0]);
  endfunction

  function automatic tags_t parse_window(bit [255:0] word);
    tags_t tags;
    int offset = 12;
    tags.vlan = 0;
    tags.rtag = 0;
    tags.tci = '0;
    tags.sequence_number = '0;
    if (get_half(word, 12) == 16'h8100) begin
      tags.vlan = 1;
      tags.tci = get_half(word, 14);
      offset = 16;
    end
    if (get_half(word, offset) == 16'hF1C1) begin
      tags.rtag = 1;
      tags.sequence_number = get_half(word, offset + 4);
      offset += 6;
    end
    tags.ethertype = get_half(word, offset);
    tags.length = offset + 2;
    return tags;
  endfunction

  // the sequence number goes in later, at sequence_byte
  function automatic bit [255:0] rebuild_window(bit [255:0] word, tags_t tags, bit [1:0] action, bit [2:0] pcp,
                                                bit [11:0] vid, bit add_rtag, output int length, output int sequence_byte);
    bit [255:0] result = '0;
    int offset = 12;
    result[255 -: 96] = word[255 -: 96];
    sequence_byte = -1;
    if (action == 2'd2) begin
      result = put_half(result, offset, 16'h8100);
      result = put_half(result, offset + 2, {pcp, tags.tci[12], vid});
      offset += 4;
    end else if (action != 2'd1 && tags.vlan) begin
      result = put_half(result, offset, 16'h8100);
      result = put_half(result, offset + 2, tags.tci);
      offset += 4;
    end
    if (add_rtag) begin
      result = put_half(result, offset, 16'hF1C1);
      sequence_byte = offset + 4;
      offset += 6;
    end
    result = put_half(result, offset, tags.ethertype);
    length = offset + 2;
    return result;
  endfunction

  function automatic bit [63:0] output_descriptor(bit [13:0] kept, bit last, bit [3:0] copy_index, bit [1:0] role,
                                                  bit sequence_valid, bit [15:0] sequence_number, int out_length,
                                                  int in_length, bit [4:0] port, bit [10:0] handle);
    bit [4:0] out_bits = out_length[4:0];
    bit [4:0] in_bits = in_length[4:0];
    return {kept, last, copy_index, role, sequence_valid, sequence_number, out_bits, in_bits, port, handle};
  endfunction

  function automatic bit link_of(bit [4:0] port);
    return port >= 5'd12;
  endfunction

  // table records
  function automatic bit [63:0] make_entry(bit valid, bit [1:0] role, bit [10:0] compound, bit [11:0] vid, bit [2:0] pcp,
                                           bit [1:0] action, bit da_enable, bit [7:0] da_index, bit [8:0] head,
                                           bit [3:0] length);
    return {valid, role, compound, vid, pcp, action, da_enable, da_index, head, length, 11'd0};
  endfunction

  function automatic bit [63:0] make_path(bit [10:0] member, bit [4:0] port, bit [11:0] vid, bit [2:0] pcp,
                                          bit [1:0] action, bit da_enable, bit [7:0] da_index);
    return {member, port, vid, pcp, action, da_enable, da_index, 22'd0};
  endfunction

  function automatic string describe(bit [255:0] word);
    return $sformatf("handle %03h port %0d in %0d out %0d seq %04h/%0d role %0d copy %0d last %0d kept %04h window %h",
                     word[10:0], word[15:11], word[20:16], word[25:21], word[41:26], word[42], word[44:43],
                     word[48:45], word[49], word[63:50], word[255:64]);
  endfunction

  // register access in progress
  typedef struct {
    bit active;
    bit write;
    int target;
    int number;
    bit [31:0] wdata;
    int slot_kind;
    int slot_where;
    int slot_index;
    bit acknowledged;
    realtime requested_at;
    realtime acknowledged_at;
  } access_t;

  // headers in flight
  class candidate;
    int low_version;
    int high_version;
    bit split;
    copy_t copies [2][$];

    function new();
      low_version = 0;
      high_version = 0;
      split = 0;
    endfunction
  endclass

  class header_record;
    int serial;
    bit [13:0] tag;
    bit [255:0] data;
    int slice;
    bit [10:0] handle;
    realtime at;
    longint edge_number;
    longint cycle;
    int low;
    int template_low [2];
    int examined;
    candidate candidates [$];
    seen_t seen [2][$];
    realtime last_seen;

    function new();
      serial = 0;
      tag = '0;
      data = '0;
      slice = 0;
      handle = '0;
      at = 0;
      edge_number = 0;
      cycle = 0;
      low = 0;
      template_low[0] = 0;
      template_low[1] = 0;
      examined = 0;
      last_seen = 0;
    endfunction
  endclass

  // the bench's model of the tables, and the scoreboard of every copy
  class stu_scoreboard;
    string test_name;
    int seed;
    bit trace;
    int error_limit = 12;

    function new(string name, int number, bit tracing);
      test_name = name;
      seed = number;
      trace = tracing;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < 512; index++) begin
          entry_table[slice][index] = '0;
          entry_known[slice][index] = 0;
        end
        for (int word = 0; word < 256; word++) begin
          path_table[slice][word] = '0;
          path_known[slice][word] = 0;
        end
        folded[slice] = 0;
        unresolved[slice] = 0;
      end
      for (int link = 0; link < 2; link++) begin
        for (int index = 0; index < 256; index++) begin
          template_table[link][index] = '0;
          template_known[link][index] = 0;
        end
        template_folded[link] = 0;
        egress_transfers[link] = 0;
      end
      for (int handle = 0; handle < HANDLES; handle++) begin
        chain_next[handle] = '0;
        chain_slack[handle] = 0;
        chain_known[handle] = 0;
        chain_version[handle] = 0;
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        by_tag[tag] = null;
        latency_of_tag[tag] = -1;
        sequence_of_tag[tag] = '0;
      end
      for (int target = 0; target < 5; target++)
        for (int k = 0; k < 4; k++) begin
          stage[target][k] = '0;
          stage_known[target][k] = 0;
          stage_either[target][k] = 0;
          stage_alternative[target][k] = '0;
          result[target][k] = '0;
          result_known[target][k] = 0;
        end
      access_now.active = 0;
      access_now.acknowledged = 0;
      access_now.slot_kind = 0;
    endfunction

    // errors and verdict
    int error_count = 0;

    function void finish_run();
      if (trace) print_held();
      if (error_count > 0) begin
        $display("BENCH FAIL: %0d errors in test %s, seed %0d", error_count, test_name, seed);
        $error("bench failed");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    function void report_error(string message);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count >= error_limit) finish_run();
    endfunction

    // table models
    bit [63:0] entry_table [SLICES][512];
    bit entry_known [SLICES][512];
    bit [127:0] path_table [SLICES][256];
    bit path_known [SLICES][256];
    bit [63:0] template_table [2][256];
    bit template_known [2][256];
    table_write_t history [SLICES][$];
    int folded [SLICES];
    table_write_t template_history [2][$];
    int template_folded [2];

    // chain of sequence numbers, one per handle
    bit [15:0] chain_next [HANDLES];
    int chain_slack [HANDLES];
    bit chain_known [HANDLES];
    int chain_version [HANDLES];
    counter_event_t counter_events [HANDLES][$];
    counter_read_t counter_reads [$];

    function int versions_of(int slice);
      return folded[slice] + history[slice].size();
    endfunction

    function int templates_requested(bit link);
      return template_folded[link] + template_history[link].size();
    endfunction

    function int acknowledged_before(int slice, realtime at);
      for (int j = history[slice].size() - 1; j >= 0; j--)
        if (history[slice][j].acknowledged && history[slice][j].acknowledged_at < at) return folded[slice] + j + 1;
      return folded[slice];
    endfunction

    function int templates_acknowledged_before(bit link, realtime at);
      for (int j = template_history[link].size() - 1; j >= 0; j--)
        if (template_history[link][j].acknowledged && template_history[link][j].acknowledged_at < at)
          return template_folded[link] + j + 1;
      return template_folded[link];
    endfunction

    function bit [63:0] entry_at(int slice, int version, bit [8:0] index, output bit known);
      for (int j = version - folded[slice] - 1; j >= 0; j--)
        if (history[slice][j].table_id == 2'd0 && history[slice][j].index == index) begin
          known = 1;
          return history[slice][j].data[63:0];
        end
      known = entry_known[slice][index];
      return entry_table[slice][index];
    endfunction

    function bit [127:0] path_word_at(int slice, int version, bit [7:0] word, output bit known);
      for (int j = version - folded[slice] - 1; j >= 0; j--)
        if (history[slice][j].table_id == 2'd1 && history[slice][j].index[7:0] == word) begin
          known = 1;
          return history[slice][j].data;
        end
      known = path_known[slice][word];
      return path_table[slice][word];
    endfunction

    function bit [63:0] path_at(int slice, int version, bit [8:0] path, output bit known);
      bit [127:0] word = path_word_at(slice, version, path[8:1], known);
      return path[0] ? word[127:64] : word[63:0];
    endfunction

    function bit [63:0] template_at(bit link, int version, bit [7:0] index, output bit known);
      for (int j = version - template_folded[link] - 1; j >= 0; j--)
        if (template_history[link][j].index[7:0] == index) begin
          known = 1;
          return template_history[link][j].data[63:0];
        end
      known = template_known[link][index];
      return template_table[link][index];
    endfunction

    function bit template_allowed(bit link, bit [7:0] index, int low, int high, bit [47:0] value);
      bit known;
      bit [63:0] word;
      for (int version = (low > template_folded[link]) ? low : template_folded[link]; version <= high; version++) begin
        word = template_at(link, version, index, known);
        if (known && word[47:0] == value) return 1;
      end
      return 0;
    endfunction

    // headers in flight
    header_record by_tag [TAGS];
    header_record pending [HANDLES][$];
    longint latency_of_tag [TAGS];
    bit [16:0] sequence_of_tag [TAGS];
    int unresolved [SLICES];
    int unresolved_total = 0;
    int serial_count = 0;
    longint ingress_transfers = 0;
    longint egress_transfers [2];

    function copy_t unchanged_copy(header_record header, tags_t tags, bit [1:0] role);
      copy_t copy;
      copy.link = link_of(header.data[15:11]);
      copy.data = header.data;
      copy.data[63:0] = output_descriptor(header.data[63:50], 1'b1, 4'd0, role, tags.rtag, tags.sequence_number, tags.length,
                                          tags.length, header.data[15:11], header.handle);
      copy.da_enable = 0;
      copy.da_index = '0;
      copy.sequence_free = 0;
      copy.sequence_byte = -1;
      return copy;
    endfunction

    function candidate build_candidate(header_record header, int version);
      candidate result = new();
      tags_t tags = parse_window(header.data);
      bit known;
      bit [63:0] entry;
      bit [63:0] path;
      bit [8:0] path_index;
      copy_t copy;
      int out_length;
      int sequence_byte;

      result.low_version = version;
      result.high_version = version;
      entry = entry_at(header.slice, version, header.handle[10:2], known);
      if (!known) report_error($sformatf("bench fault: handle %03h has no stream entry", header.handle));

      if (!entry[63] || entry[62:61] == 2'd3) begin
        copy = unchanged_copy(header, tags, 2'd3);
        result.copies[copy.link].push_back(copy);
      end else if (entry[62:61] == 2'd0) begin
        copy = unchanged_copy(header, tags, 2'd0);
        result.copies[copy.link].push_back(copy);
      end else if (entry[62:61] == 2'd2) begin
        copy.data = rebuild_window(header.data, tags, entry[34:33], entry[37:35], entry[49:38], 1'b0, out_length, sequence_byte);
        copy.data[63:0] = output_descriptor(header.data[63:50], 1'b1, 4'd0, 2'd2, tags.rtag, tags.sequence_number, out_length,
                                            tags.length, header.data[15:11], entry[60:50]);
        copy.link = link_of(header.data[15:11]);
        copy.da_enable = entry[32];
        copy.da_index = entry[31:24];
        copy.sequence_free = 0;
        copy.sequence_byte = -1;
        result.copies[copy.link].push_back(copy);
      end else begin
        for (int i = 0; i < int'(entry[14:11]); i++) begin
          path_index = entry[23:15] + 9'(i);
          path = path_at(header.slice, version, path_index, known);
          if (!known) report_error($sformatf("bench fault: slice %0d path %0d was never written", header.slice, path_index));
          copy.data = rebuild_window(header.data, tags, path[32:31], path[35:33], path[47:36], 1'b1, out_length, sequence_byte);
          copy.data[63:0] = output_descriptor(header.data[63:50], i == int'(entry[14:11]) - 1, 4'(i), 2'd1, 1'b1, 16'd0,
                                              out_length, tags.length, path[52:48], path[63:53]);
          copy.link = link_of(path[52:48]);
          copy.da_enable = path[30];
          copy.da_index = path[29:22];
          copy.sequence_free = 1;
          copy.sequence_byte = sequence_byte;
          result.copies[copy.link].push_back(copy);
        end
        result.split = entry[14:11] != 4'd0;
      end
      return result;
    endfunction

    function bit same_copies(candidate first, candidate second);
      if (first.split != second.split) return 0;
      for (int link = 0; link < 2; link++) begin
        if (first.copies[link].size() != second.copies[link].size()) return 0;
        foreach (first.copies[link][i]) begin
          if (first.copies[link][i].data != second.copies[link][i].data) return 0;
          if (first.copies[link][i].da_enable != second.copies[link][i].da_enable) return 0;
          if (first.copies[link][i].da_index != second.copies[link][i].da_index) return 0;
          if (first.copies[link][i].sequence_free != second.copies[link][i].sequence_free) return 0;
          if (first.copies[link][i].sequence_byte != second.copies[link][i].sequence_byte) return 0;
        end
      end
      return 1;
    endfunction

    function void extend_candidates(header_record header, int top);
      candidate next_candidate;
      while (header.examined <= top) begin
        next_candidate = build_candidate(header, header.examined);
        if (header.candidates.size() > 0 && header.candidates[$].high_version == header.examined - 1 &&
            same_copies(header.candidates[$], next_candidate))
          header.candidates[$].high_version = header.examined;
        else
          header.candidates.push_back(next_candidate);
        header.examined++;
      end
    endfunction

    function bit copy_matches(copy_t expected, seen_t seen, int template_low);
      bit [255:0] wanted = expected.data;
      if (seen.link != expected.link) return 0;
      if (expected.sequence_free) begin
        wanted[41:26] = seen.data[41:26];
        if (expected.sequence_byte >= 0) wanted = put_half(wanted, expected.sequence_byte, seen.data[41:26]);
      end
      if (expected.da_enable) begin
        if (!template_allowed(expected.link, expected.da_index, template_low, seen.templates_requested, seen.data[255 -: 48]))
          return 0;
        wanted[255 -: 48] = seen.data[255 -: 48];
      end
      return wanted == seen.data;
    endfunction

    function bit consistent(header_record header, candidate option);
      bit [15:0] first_sequence = '0;
      bit have_sequence = 0;
      for (int link = 0; link < 2; link++) begin
        if (header.seen[link].size() > option.copies[link].size()) return 0;
        foreach (header.seen[link][i]) begin
          if (!copy_matches(option.copies[link][i], header.seen[link][i], header.template_low[link])) return 0;
          if (option.split) begin
            if (have_sequence && header.seen[link][i].data[41:26] != first_sequence) return 0;
            first_sequence = header.seen[link][i].data[41:26];
            have_sequence = 1;
          end
        end
      end
      return 1;
    endfunction

    function bit complete(header_record header, candidate option);
      return header.seen[0].size() == option.copies[0].size() && header.seen[1].size() == option.copies[1].size();
    endfunction

    function int seen_count(header_record header);
      return header.seen[0].size() + header.seen[1].size();
    endfunction

    function string header_name(header_record header);
      return $sformatf("header #%0d (handle %03h, tag %04h, in at cycle %0d)", header.serial, header.handle, header.tag,
                       header.cycle);
    endfunction

    function void explain_mismatch(header_record header, candidate options [$], bit link);
      int position = header.seen[link].size() - 1;
      $display("  seen   on %s: %s", link ? "B" : "A", describe(header.seen[link][position].data));
      foreach (options[i]) begin
        if (position < options[i].copies[link].size())
          $display("  wanted on %s: %s (tables %0d..%0d%s)", link ? "B" : "A", describe(options[i].copies[link][position].data),
                   options[i].low_version, options[i].high_version,
                   options[i].copies[link][position].da_enable ? $sformatf(", DA template %0d", options[i].copies[link][position].da_index) : "");
        else
          $display("  wanted on %s: no copy %0d (tables %0d..%0d, %0d copies on A, %0d on B)", link ? "B" : "A", position,
                   options[i].low_version, options[i].high_version, options[i].copies[0].size(), options[i].copies[1].size());
      end
    endfunction

    function void retire(header_record header);
      if (pending[header.handle].size() > 0 && pending[header.handle][0] == header) void'(pending[header.handle].pop_front());
      else
        foreach (pending[header.handle][i])
          if (pending[header.handle][i] == header) begin
            pending[header.handle].delete(i);
            break;
          end
      if (by_tag[header.tag] == header) by_tag[header.tag] = null;
      unresolved[header.slice]--;
      unresolved_total--;
      fold_quiet();
    endfunction

    function bit sequence_within(bit [15:0] value, bit [15:0] lowest, int slack);
      bit [15:0] distance = value - lowest;
      return int'(distance) <= slack;
    endfunction

    // headers of one handle take counter values in arrival order, and see table versions that never go back
    function void resolve(header_record header, int mode);
      candidate usable [$];
      int handle = header.handle;
      bit [15:0] sequence_number = '0;
      bit has_sequence = 0;
      bit chosen = 0;
      bit [15:0] next_value;
      int slack;
      bit known;
      table_write_t write;
      counter_event_t applied [$];
      counter_event_t event_now;

      for (int link = 0; link < 2; link++)
        if (header.seen[link].size() > 0) begin
          sequence_number = header.seen[link][0].data[41:26];
          has_sequence = 1;
        end
      foreach (header.candidates[i])
        if (mode == 2 || complete(header, header.candidates[i])) usable.push_back(header.candidates[i]);
      if (usable.size() == 0) begin
        report_error($sformatf("%s is missing copies: %0d seen on A, %0d on B", header_name(header), header.seen[0].size(),
                               header.seen[1].size()));
        foreach (header.candidates[i])
          $display("  tables %0d..%0d give %0d copies on A, %0d on B", header.candidates[i].low_version,
                   header.candidates[i].high_version, header.candidates[i].copies[0].size(), header.candidates[i].copies[1].size());
        chain_known[handle] = 0;
        retire(header);
        return;
      end

      foreach (usable[i]) begin
        for (int version = (usable[i].low_version > chain_version[handle]) ? usable[i].low_version : chain_version[handle];
             version <= usable[i].high_version && !chosen; version++) begin
          next_value = chain_next[handle];
          slack = chain_slack[handle];
          known = chain_known[handle];
          applied.delete();
          for (int j = (chain_version[handle] > folded[header.slice]) ? chain_version[handle] : folded[header.slice];
               j < version; j++) begin
            write = history[header.slice][j - folded[header.slice]];
            if (write.table_id == 2'd2 && write.index[6:0] == header.handle[10:4] && !write.abandoned) begin
              next_value = write.data[16 * header.handle[3:2] +: 16];
              slack = 0;
              known = 1;
              event_now.earliest = write.requested_at;
              event_now.latest = write.acknowledged ? write.acknowledged_at : $realtime;
              event_now.value = next_value;
              event_now.slack = 0;
              applied.push_back(event_now);
            end
          end
          if (usable[i].split && has_sequence) begin
            if (!known || sequence_within(sequence_number, next_value, slack)) begin
              chosen = 1;
              next_value = sequence_number + 16'd1;
              slack = 0;
              known = 1;
            end
          end else if (usable[i].split) begin
            chosen = 1;
            slack = slack + 1;
          end else begin
            chosen = 1;
          end
          if (chosen) begin
            foreach (applied[k]) counter_events[handle].push_back(applied[k]);
            chain_version[handle] = version;
            chain_next[handle] = next_value;
            chain_slack[handle] = slack;
            chain_known[handle] = known;
            if (usable[i].split) begin
              event_now.earliest = header.at;
              event_now.latest = (seen_count(header) > 0 && mode != 2) ? header.last_seen : $realtime;
              event_now.value = next_value;
              event_now.slack = slack;
              counter_events[handle].push_back(event_now);
            end
          end
        end
        if (chosen) break;
      end

      if (!chosen) begin
        if (has_sequence)
          report_error($sformatf("%s carries sequence number %04h, the counter of handle %03h should give %04h (%0d more allowed)",
                                 header_name(header), sequence_number, handle, chain_next[handle], chain_slack[handle]));
        else
          report_error($sformatf("%s saw tables older than an earlier header of its handle", header_name(header)));
        chain_next[handle] = sequence_number + 16'd1;
        chain_known[handle] = has_sequence;
        chain_slack[handle] = 0;
      end
      retire(header);
    endfunction

    function bit closable(header_record header);
      if (seen_count(header) == 0 || header.candidates.size() == 0) return 0;
      foreach (header.candidates[i])
        if (!complete(header, header.candidates[i])) return 0;
      return 1;
    endfunction

    function void settle(int handle);
      while (pending[handle].size() > 0 && closable(pending[handle][0])) resolve(pending[handle][0], 0);
    endfunction

    function void force_through(header_record header);
      header_record front;
      while (pending[header.handle].size() > 0) begin
        front = pending[header.handle][0];
        extend_candidates(front, versions_of(front.slice));
        resolve(front, 1);
        if (front == header) break;
      end
    endfunction

    function void resolve_all();
      header_record front;
      for (int handle = 0; handle < HANDLES; handle++)
        while (pending[handle].size() > 0) begin
          front = pending[handle][0];
          extend_candidates(front, versions_of(front.slice));
          resolve(front, 1);
        end
    endfunction

    function void lose_all();
      if (trace) trace_timed("TRACE RESET", to_ps($realtime), -1);
      for (int handle = 0; handle < HANDLES; handle++)
        while (pending[handle].size() > 0) resolve(pending[handle][0], 2);
    endfunction

    function void drop_broken(header_record header);
      chain_known[header.handle] = 0;
      retire(header);
    endfunction

    // the copies of earlier headers of one handle must be complete on a link before a later header uses it
    function void order_check(header_record header, bit link);
      header_record earlier;
      candidate kept [$];
      for (int i = 0; i < pending[header.handle].size(); i++) begin
        earlier = pending[header.handle][i];
        if (earlier == header) break;
        extend_candidates(earlier, versions_of(earlier.slice));
        kept.delete();
        foreach (earlier.candidates[k])
          if (earlier.candidates[k].copies[link].size() == earlier.seen[link].size() && consistent(earlier, earlier.candidates[k]))
            kept.push_back(earlier.candidates[k]);
        if (kept.size() == 0) begin
          report_error($sformatf("a copy of %s left link %s while %s still owed copies there", header_name(header),
                                 link ? "B" : "A", header_name(earlier)));
          foreach (earlier.candidates[k])
            $display("  tables %0d..%0d give %0d copies on %s, %0d seen", earlier.candidates[k].low_version,
                     earlier.candidates[k].high_version, earlier.candidates[k].copies[link].size(), link ? "B" : "A",
                     earlier.seen[link].size());
          drop_broken(earlier);
          i--;
        end else begin
          earlier.candidates = kept;
        end
      end
    endfunction

    function void accept_header(bit [255:0] data, longint edge_number, longint cycle);
      header_record header = new();
      header.serial = serial_count++;
      header.tag = data[63:50];
      header.data = data;
      header.slice = int'(data[1:0]);
      header.handle = data[10:0];
      header.at = $realtime;
      header.edge_number = edge_number;
      header.cycle = cycle;
      header.low = acknowledged_before(header.slice, $realtime);
      header.template_low[0] = templates_acknowledged_before(0, $realtime);
      header.template_low[1] = templates_acknowledged_before(1, $realtime);
      header.examined = header.low;
      if (trace) begin
        note_edge(edge_number);
        $display("TRACE IN %0d %064h", edge_number, data);
      end
      if (by_tag[header.tag] != null) force_through(by_tag[header.tag]);
      extend_candidates(header, versions_of(header.slice));
      by_tag[header.tag] = header;
      latency_of_tag[header.tag] = -1;
      sequence_of_tag[header.tag] = '0;
      pending[header.handle].push_back(header);
      unresolved[header.slice]++;
      unresolved_total++;
      ingress_transfers++;
    endfunction

    function void observe(bit link, bit [255:0] data, longint edge_number, longint cycle);
      seen_t seen;
      header_record header = by_tag[data[63:50]];
      candidate earlier_options [$];
      candidate kept [$];

      egress_transfers[link]++;
      if (trace) begin
        note_edge(edge_number);
        $display("TRACE OUT %s %0d %064h", link ? "B" : "A", edge_number, data);
      end
      if (header == null) begin
        report_error($sformatf("copy on link %s belongs to no header in flight: %s", link ? "B" : "A", describe(data)));
        return;
      end
      seen.link = link;
      seen.data = data;
      seen.templates_requested = templates_requested(link);
      seen.edge_number = edge_number;
      seen.at = $realtime;
      if (seen_count(header) == 0) begin
        latency_of_tag[header.tag] = edge_number - header.edge_number;
        sequence_of_tag[header.tag] = data[42:26];
      end
      header.seen[link].push_back(seen);
      header.last_seen = $realtime;
      extend_candidates(header, versions_of(header.slice));
      earlier_options = header.candidates;
      foreach (header.candidates[i])
        if (consistent(header, header.candidates[i])) kept.push_back(header.candidates[i]);
      header.candidates = kept;
      if (kept.size() == 0) begin
        report_error($sformatf("copy %0d on link %s of %s is wrong", header.seen[link].size() - 1, link ? "B" : "A",
                               header_name(header)));
        explain_mismatch(header, earlier_options, link);
        drop_broken(header);
        return;
      end
      order_check(header, link);
      settle(header.handle);
    endfunction

    // fold table writes into the base once no header can see an older version
    function void fold_quiet();
      table_write_t write;
      bit [10:0] lane_handle;
      counter_event_t event_now;
      for (int slice = 0; slice < SLICES; slice++) begin
        while (unresolved[slice] == 0 && history[slice].size() > 0 &&
               (history[slice][0].acknowledged || history[slice][0].abandoned)) begin
          write = history[slice].pop_front();
          if (!write.abandoned) begin
            case (write.table_id)
              2'd0: begin
                entry_table[slice][write.index] = write.data[63:0];
                entry_known[slice][write.index] = 1;
              end
              2'd1: begin
                path_table[slice][write.index[7:0]] = write.data;
                path_known[slice][write.index[7:0]] = 1;
              end
              default: begin
                for (int lane = 0; lane < 4; lane++) begin
                  lane_handle = {write.index[6:0], 2'(lane), 2'(slice)};
                  if (chain_version[lane_handle] <= folded[slice]) begin
                    chain_next[lane_handle] = write.data[16 * lane +: 16];
                    chain_slack[lane_handle] = 0;
                    chain_known[lane_handle] = 1;
                    chain_version[lane_handle] = folded[slice] + 1;
                    event_now.earliest = write.requested_at;
                    event_now.latest = write.acknowledged_at;
                    event_now.value = write.data[16 * lane +: 16];
                    event_now.slack = 0;
                    counter_events[lane_handle].push_back(event_now);
                  end
                end
              end
            endcase
          end
          folded[slice]++;
        end
      end
      for (int link = 0; link < 2; link++) begin
        while (unresolved_total == 0 && template_history[link].size() > 0 &&
               (template_history[link][0].acknowledged || template_history[link][0].abandoned)) begin
          write = template_history[link].pop_front();
          if (!write.abandoned) begin
            template_table[link][write.index[7:0]] = write.data[63:0];
            template_known[link][write.index[7:0]] = 1;
          end
          template_folded[link]++;
        end
      end
    endfunction

    // counter reads that met traffic are judged once every header is resolved
    function void check_counter_reads();
      counter_read_t read;
      bit [10:0] lane_handle;
      bit [15:0] value;
      int lowest;
      int highest;
      bit allowed;
      foreach (counter_reads[r]) begin
        read = counter_reads[r];
        for (int lane = 0; lane < 4; lane++) begin
          lane_handle = {read.word, 2'(lane), 2'(read.slice)};
          value = read.value[16 * lane +: 16];
          lowest = -1;
          highest = -1;
          foreach (counter_events[lane_handle][i]) begin
            if (counter_events[lane_handle][i].latest < read.requested_at) lowest = i;
            if (counter_events[lane_handle][i].earliest < read.acknowledged_at) highest = i;
          end
          if (lowest < 0 || highest < lowest) continue;
          allowed = 0;
          for (int i = lowest; i <= highest; i++)
            if (sequence_within(value, counter_events[lane_handle][i].value, counter_events[lane_handle][i].slack)) allowed = 1;
          if (!allowed)
            report_error($sformatf("counter of handle %03h read as %04h at %0.3f ns, expected %04h%s", lane_handle, value,
                                   read.acknowledged_at, counter_events[lane_handle][lowest].value,
                                   highest > lowest ? $sformatf(" to %04h", counter_events[lane_handle][highest].value) : ""));
        end
      end
      counter_reads.delete();
    endfunction

    access_t access_now;
    bit [31:0] stage [5][4];
    bit stage_known [5][4];
    bit stage_either [5][4];
    bit [31:0] stage_alternative [5][4];
    bit [31:0] result [5][4];
    bit result_known [5][4];
    int table_writes_acknowledged = 0;

    function bit table_exists(int target, int table_id);
      if (target < SLICES) return table_id <= 2;
      if (target == TOP) return table_id <= 1;
      return 0;
    endfunction

    function bit [8:0] index_mask(int target, int table_id, bit [8:0] index);
      if (target < SLICES && table_id == 0) return index;
      if (target < SLICES && table_id == 2) return {2'b00, index[6:0]};
      return {1'b0, index[7:0]};
    endfunction

    function int table_words(int target, int table_id);
      return (target < SLICES && table_id == 1) ? 4 : 2;
    endfunction

    function bit [127:0] staged_data(int target, int words);
      bit [127:0] data = '0;
      for (int k = 0; k < words; k++) begin
        if (!stage_known[target][k] || stage_either[target][k]) report_error($sformatf("bench fault: STAGE%0d of target %0d is not known", k, target));
        data[32 * k +: 32] = stage[target][k];
      end
      return data;
    endfunction

    function bit [127:0] latest_table(int target, int table_id, bit [8:0] index, output bit known);
      bit [127:0] data = '0;
      known = 0;
      if (target < SLICES && table_id == 0) data[63:0] = entry_at(target, versions_of(target), index, known);
      if (target < SLICES && table_id == 1) data = path_word_at(target, versions_of(target), index[7:0], known);
      if (target == TOP) data[63:0] = template_at(table_id[0], templates_requested(table_id[0]), index[7:0], known);
      return data;
    endfunction

    function void begin_access(bit write, int target, int number, bit [31:0] wdata);
      table_write_t record;
      int table_id = int'(wdata[13:12]);
      access_now.active = 1;
      access_now.write = write;
      access_now.target = target;
      access_now.number = number;
      access_now.wdata = wdata;
      access_now.slot_kind = 0;
      access_now.acknowledged = 0;
      access_now.requested_at = $realtime;
      if (write && number == 8 && wdata[16] && table_exists(target, table_id)) begin
        record.table_id = 2'(table_id);
        record.index = index_mask(target, table_id, wdata[8:0]);
        record.data = staged_data(target, table_words(target, table_id));
        record.requested_at = $realtime;
        record.acknowledged_at = 0;
        record.acknowledged = 0;
        record.abandoned = 0;
        if (target < SLICES) begin
          access_now.slot_kind = 1;
          access_now.slot_where = target;
          access_now.slot_index = versions_of(target);
          history[target].push_back(record);
        end else begin
          access_now.slot_kind = 2;
          access_now.slot_where = table_id;
          access_now.slot_index = templates_requested(table_id[0]);
          template_history[table_id].push_back(record);
        end
      end
    endfunction

    function void acknowledge(bit request);
      if (!access_now.active || !request) begin
        report_error("reg_ack rose with no request");
      end else if (access_now.acknowledged) begin
        report_error("reg_ack rose twice for one access");
      end else begin
        access_now.acknowledged = 1;
        access_now.acknowledged_at = $realtime;
        if (access_now.slot_kind == 1) begin
          history[access_now.slot_where][access_now.slot_index - folded[access_now.slot_where]].acknowledged = 1;
          history[access_now.slot_where][access_now.slot_index - folded[access_now.slot_where]].acknowledged_at = $realtime;
        end else if (access_now.slot_kind == 2) begin
          template_history[access_now.slot_where][access_now.slot_index - template_folded[access_now.slot_where]].acknowledged = 1;
          template_history[access_now.slot_where][access_now.slot_index - template_folded[access_now.slot_where]].acknowledged_at = $realtime;
        end
        if (access_now.slot_kind != 0) begin
          table_writes_acknowledged++;
          if (trace) trace_table_write();
        end
        fold_quiet();
      end
    endfunction

    function void trace_table_write();
      table_write_t record;
      bit [127:0] data;
      if (access_now.slot_kind == 1) record = history[access_now.slot_where][access_now.slot_index - folded[access_now.slot_where]];
      else record = template_history[access_now.slot_where][access_now.slot_index - template_folded[access_now.slot_where]];
      data = record.data;
      if (table_words(access_now.target, int'(record.table_id)) == 2) data[127:64] = '0;
      trace_timed($sformatf("TRACE CFG %0d %0d %0d %032h", access_now.target, record.table_id, record.index, data),
                  to_ps(record.requested_at), to_ps(record.acknowledged_at));
    endfunction

    // The trace counts clk edges from the start of the run. Register and reset events fall between
    // edges, so their edge numbers are worked out from the edge period seen at the transfers, and a
    // line waits until two transfers have shown it.
    longint known_edge = -1;
    longint known_edge_ps = 0;
    longint edge_period_ps = 0;
    bit edges_broken = 0;
    string held_text [$];
    longint held_first_ps [$];
    longint held_second_ps [$];

    function longint to_ps(realtime at);
      return longint'(at * 1000.0);
    endfunction

    // the last edge at or before a time, or the first at or after it
    function longint edge_at(longint at_ps, bit later);
      longint offset = at_ps - known_edge_ps;
      longint steps = offset / edge_period_ps;
      if (steps * edge_period_ps != offset) begin
        if (offset < 0 && !later) steps--;
        if (offset > 0 && later) steps++;
      end
      return known_edge + steps;
    endfunction

    function void note_edge(longint edge_number);
      longint at_ps = to_ps($realtime);
      if (known_edge >= 0 && edge_number > known_edge) begin
        if (edge_period_ps == 0) edge_period_ps = (at_ps - known_edge_ps) / (edge_number - known_edge);
        if (at_ps - known_edge_ps != (edge_number - known_edge) * edge_period_ps) edges_broken = 1;
      end
      known_edge = edge_number;
      known_edge_ps = at_ps;
      if (edge_period_ps > 0) print_held();
    endfunction

    // a reset line has one time, a table write the rise of reg_req and of reg_ack
    function void trace_timed(string text, longint first_ps, longint second_ps);
      held_text.push_back(text);
      held_first_ps.push_back(first_ps);
      held_second_ps.push_back(second_ps);
      if (edge_period_ps > 0) print_held();
    endfunction

    // with no edge period known the edges are printed as unknown, which the trace check refuses
    function void print_held();
      string text;
      longint first_ps;
      longint second_ps;
      while (held_text.size() > 0) begin
        text = held_text.pop_front();
        first_ps = held_first_ps.pop_front();
        second_ps = held_second_ps.pop_front();
        if (edge_period_ps == 0 || edges_broken) $display("%s unknown", text);
        else if (second_ps < 0) $display("%s %0d", text, edge_at(first_ps, 0));
        else $display("%s %0d %0d", text, edge_at(first_ps, 1), edge_at(second_ps, 0));
      end
    endfunction

    // model effects of a completed access, and the check of its read data
    function void finish_access(bit [31:0] rdata, bit sampled);
      access_t access = access_now;
      int table_id = int'(access.wdata[13:12]);
      bit known;
      bit [127:0] data;
      bit [31:0] expected;
      bit expected_known;

      if (access.write) begin
        if (sampled && rdata != '0) report_error($sformatf("reg_rdata is %08h for a write, not zero", rdata));
        if (access.target <= TOP && access.number < 4) begin
          stage[access.target][access.number] = access.wdata;
          stage_known[access.target][access.number] = 1;
          stage_either[access.target][access.number] = 0;
        end
        if (access.target <= TOP && access.number == 8) begin
          if (!table_exists(access.target, table_id)) begin
            for (int k = 0; k < 4; k++) begin
              result[access.target][k] = '0;
              result_known[access.target][k] = 1;
            end
          end else if (!access.wdata[16]) begin
            data = latest_table(access.target, table_id, index_mask(access.target, table_id, access.wdata[8:0]), known);
            if (access.target < SLICES && table_id == 2) known = 0;
            for (int k = 0; k < 4; k++) begin
              result[access.target][k] = data[32 * k +: 32];
              result_known[access.target][k] = known || k >= table_words(access.target, table_id);
            end
          end
        end
      end else if (sampled) begin
        expected = '0;
        expected_known = 1;
        if (access.target <= TOP) begin
          if (access.number < 4) begin
            expected = stage[access.target][access.number];
            expected_known = stage_known[access.target][access.number];
          end else if (access.number < 8) begin
            expected = result[access.target][access.number - 4];
            expected_known = result_known[access.target][access.number - 4];
          end else if (access.number == 9) begin
            expected = {24'd0, 4'(stu_pkg::EGRESS_BUFFER_DEPTH), 4'(stu_pkg::INPUT_QUEUE_DEPTH)};
            rdata[31:8] = '0;
          end
        end
        if (access.target <= TOP && access.number < 4 && stage_either[access.target][access.number] &&
            rdata == stage_alternative[access.target][access.number])
          expected = rdata;
        if (expected_known && rdata != expected)
          report_error($sformatf("read of target %0d register %0d gave %08h, expected %08h", access.target, access.number,
                                 rdata, expected));
        if (access.target <= TOP && access.number >= 4 && access.number < 8 && !expected_known) begin
          result[access.target][access.number - 4] = rdata;
          result_known[access.target][access.number - 4] = 1;
        end
        if (access.target <= TOP && access.number < 4) begin
          stage[access.target][access.number] = rdata;
          stage_known[access.target][access.number] = 1;
          stage_either[access.target][access.number] = 0;
        end
      end
    endfunction

    // an access cut by the register port reset may have been performed or not
    function void abandon_access();
      bit known;
      bit [127:0] previous_data;
      table_write_t record;
      if (!access_now.active) return;
      if (access_now.acknowledged) begin
        finish_access('0, 0);
      end else begin
        // the old value or the abandoned write's, never another
        if (access_now.write && access_now.number < 4 && access_now.target <= TOP) begin
          stage_either[access_now.target][access_now.number] = stage_known[access_now.target][access_now.number];
          stage_alternative[access_now.target][access_now.number] = access_now.wdata;
        end
        if (access_now.number == 8 && access_now.target <= TOP)
          for (int k = 0; k < 4; k++) result_known[access_now.target][k] = 0;
        if (access_now.slot_kind == 1) begin
          record = history[access_now.slot_where][access_now.slot_index - folded[access_now.slot_where]];
          history[access_now.slot_where][access_now.slot_index - folded[access_now.slot_where]].abandoned = 1;
          history[access_now.slot_where][access_now.slot_index - folded[access_now.slot_where]].acknowledged = 0;
          if (record.table_id == 2'd2)
            report_error("bench fault: an abandoned counter write leaves the counters unknown");
          previous_data = latest_table(access_now.target, int'(record.table_id), record.index, known);
          if (!known || previous_data != record.data) report_error("bench fault: an abandoned table write must not change the table");
        end else if (access_now.slot_kind == 2) begin
          record = template_history[access_now.slot_where][access_now.slot_index - template_folded[access_now.slot_where]];
          template_history[access_now.slot_where][access_now.slot_index - template_folded[access_now.slot_where]].abandoned = 1;
          previous_data = latest_table(TOP, access_now.slot_where, record.index, known);
          if (!known || previous_data[63:0] != record.data[63:0]) report_error("bench fault: an abandoned template write must not change the table");
        end
      end
      access_now.active = 0;
    endfunction

    function bit [63:0] entry_latest(bit [10:0] handle);
      bit known;
      return entry_at(int'(handle[1:0]), versions_of(int'(handle[1:0])), handle[10:2], known);
    endfunction


  endclass

endpackage
