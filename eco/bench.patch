--- a/tb/fagaras_stu_tb.sv
+++ b/tb/fagaras_stu_tb.sv
@@ -133,6 +133,10 @@
   bit held [2];
   bit [255:0] held_data [2];
 
+  // copies kept with their link for a test's own check
+  bit watching = 0;
+  bit [256:0] watched [$];
+
   function automatic bit next_ready(bit link);
     if (ready_low[link]) return 0;
     if (stall_left[link] > 0) begin
@@ -218,7 +222,10 @@
         leave = '0;
       end
       for (int link = 0; link < 2; link++)
-        if (leave[link]) board.observe(link[0], leaving[link], edge_now, edge_now - release_mark);
+        if (leave[link]) begin
+          board.observe(link[0], leaving[link], edge_now, edge_now - release_mark);
+          if (watching) watched.push_back({link[0], leaving[link]});
+        end
       taken = take;
       if (take && core_checking) board.accept_header(offered, edge_now, edge_now - release_mark);
     end
@@ -1079,6 +1086,149 @@
     drain();
   endtask
 
+  // the copy of an action 3 header, worked out from its shape apart from the scoreboard's rebuild
+  function automatic bit [255:0] translated_window(bit [255:0] header, int shape, bit split, bit [2:0] pcp, bit [11:0] vid,
+                                                   bit [15:0] sequence_number);
+    int ethertype_at [5] = '{12, 16, 18, 22, 18};
+    bit [15:0] input_tci = get_half(header, 14);
+    bit [15:0] ethertype = get_half(header, ethertype_at[shape]);
+    bit [255:0] window = '0;
+    window[255 -: 96] = header[255 -: 96];
+    window = put_half(window, 12, 16'h8100);
+    if (shape == 1 || shape == 3) window = put_half(window, 14, {input_tci[15:12], vid});
+    else window = put_half(window, 14, {pcp, 1'b0, vid});
+    if (split) begin
+      window = put_half(window, 16, 16'hF1C1);
+      window = put_half(window, 20, sequence_number);
+      window = put_half(window, 22, ethertype);
+    end else begin
+      window = put_half(window, 16, ethertype);
+    end
+    return window;
+  endfunction
+
+  // VLAN action 3 on a merge entry and a two-path split of every slice, for each input shape and for
+  // input TCIs that set and clear every PCP and DEI bit. A second merge entry and split pair of each
+  // slice add the DA template on both links.
+  task automatic test_vlan_translate();
+    bit [15:0] tci_values [4] = '{16'hE5A1, 16'h1A5E, 16'hB3C7, 16'h4C38};
+    bit [2:0] merge_pcp [SLICES] = '{3'd2, 3'd5, 3'd7, 3'd0};
+    bit [11:0] merge_vid [SLICES] = '{12'hA5C, 12'h5A3, 12'hFFF, 12'h000};
+    bit [2:0] path_pcp [2] = '{3'd6, 3'd1};
+    bit [11:0] path_vid [2] = '{12'h9C3, 12'h63C};
+    bit [7:0] merge_template [SLICES] = '{8'h13, 8'hEC, 8'h5A, 8'hA5};
+    bit [7:0] path_template [SLICES][2] = '{'{8'h01, 8'hFE}, '{8'h80, 8'h7F}, '{8'h3C, 8'hC3}, '{8'h66, 8'h99}};
+    int in_length [5] = '{14, 18, 20, 24, 20};
+    bit [47:0] template_da [2][256];
+    bit [63:0] template_value;
+    bit [255:0] sent [int];
+    int shape_of [int];
+    int copies_of [int];
+    bit [255:0] word;
+    bit [255:0] copy;
+    bit [255:0] wanted;
+    bit [4:0] port;
+    bit [7:0] template_index;
+    bit link;
+    bit path;
+    bit split;
+    bit templated;
+    bit [13:0] tag;
+    int slice;
+    int shape;
+    int checked = 0;
+    int checked_templated = 0;
+
+    // every template index in use is written on both links, and byte 0 differs between the two
+    for (int s = 0; s < SLICES; s++)
+      for (int k = 0; k < 3; k++) begin
+        template_index = k == 0 ? merge_template[s] : path_template[s][k - 1];
+        for (int table_link = 0; table_link < 2; table_link++) begin
+          template_value = {random_word(), random_word()};
+          template_value[47:40] = table_link == 0 ? 8'h0A : 8'h0B;
+          template_da[table_link][template_index] = template_value[47:0];
+          set_template(table_link[0], int'(template_index), template_value);
+        end
+      end
+
+    for (int s = 0; s < SLICES; s++) begin
+      set_entry({7'd2, 2'd0, 2'(s)}, make_entry(1, 2'd2, 11'h500 + 11'(s), merge_vid[s], merge_pcp[s], 2'd3, 0, '0, '0, '0));
+      set_path_word(s, 20, make_path(11'h600 + 11'(s), 5'(3 + s), path_vid[0], path_pcp[0], 2'd3, 0, '0),
+                    make_path(11'h610 + 11'(s), 5'(20 + s), path_vid[1], path_pcp[1], 2'd3, 0, '0));
+      set_entry({7'd2, 2'd1, 2'(s)}, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'd40, 4'd2));
+      write_counter_for({7'd2, 2'd1, 2'(s)});
+
+      // template pair with path 0 on link B and path 1 on link A, on the ports either side of the boundary
+      set_entry({7'd2, 2'd2, 2'(s)}, make_entry(1, 2'd2, 11'h520 + 11'(s), merge_vid[s], merge_pcp[s], 2'd3, 1,
+                                                merge_template[s], '0, '0));
+      set_path_word(s, 21, make_path(11'h620 + 11'(s), 5'(12 + s), path_vid[0], path_pcp[0], 2'd3, 1, path_template[s][0]),
+                    make_path(11'h630 + 11'(s), 5'(11 - s), path_vid[1], path_pcp[1], 2'd3, 1, path_template[s][1]));
+      set_entry({7'd2, 2'd3, 2'(s)}, make_entry(1, 2'd1, '0, '0, '0, '0, 0, '0, 9'd42, 4'd2));
+      write_counter_for({7'd2, 2'd3, 2'(s)});
+    end
+
+    // behind an R-TAG the TCI goes into the VLAN tag that must not be recognised
+    set_ready(100, 100);
+    offer_percent = 100;
+    watched.delete();
+    watching = 1;
+    foreach (tci_values[t])
+      for (int k = 0; k < 5; k++)
+        for (int s = 0; s < SLICES; s++)
+          for (int role = 0; role < 4; role++) begin
+            word = make_header({7'd2, 2'(role), 2'(s)}, (t % 2 == 1) ? 5'(13 + s) : 5'(1 + s), k);
+            word = put_half(word, k == 4 ? 20 : 14, tci_values[t]);
+            tag = offer(word);
+            word[63:50] = tag;
+            sent[int'(tag)] = word;
+            shape_of[int'(tag)] = k;
+            copies_of[int'(tag)] = 0;
+          end
+    drain();
+    watching = 0;
+
+    foreach (watched[i]) begin
+      link = watched[i][256];
+      copy = watched[i][255:0];
+      if (!sent.exists(int'(copy[63:50]))) begin
+        board.report_error($sformatf("copy on link %s belongs to no header of the test: %s", link ? "B" : "A", describe(copy)));
+        continue;
+      end
+      word = sent[int'(copy[63:50])];
+      shape = shape_of[int'(copy[63:50])];
+      slice = int'(word[1:0]);
+      split = word[2];
+      templated = word[3];
+      path = copy[45];
+      if (split) begin
+        if (templated) port = path ? 5'(11 - slice) : 5'(12 + slice);
+        else port = path ? 5'(20 + slice) : 5'(3 + slice);
+        template_index = path_template[slice][path];
+        wanted = translated_window(word, shape, 1, path_pcp[path], path_vid[path], copy[41:26]);
+        wanted[63:0] = output_descriptor(word[63:50], path, 4'(path), 2'd1, 1'b1, copy[41:26], 24, in_length[shape], port,
+                                         (templated ? (path ? 11'h630 : 11'h620) : (path ? 11'h610 : 11'h600)) + 11'(slice));
+      end else begin
+        port = word[15:11];
+        template_index = merge_template[slice];
+        wanted = translated_window(word, shape, 0, merge_pcp[slice], merge_vid[slice], '0);
+        wanted[63:0] = output_descriptor(word[63:50], 1'b1, 4'd0, 2'd2, shape >= 2, shape >= 2 ? get_half(word, shape == 3 ? 20 : 16) : '0,
+                                         18, in_length[shape], port, (templated ? 11'h520 : 11'h500) + 11'(slice));
+      end
+      if (templated) wanted[255 -: 48] = template_da[link_of(port)][template_index];
+      if (link != link_of(port) || copy != wanted)
+        board.report_error($sformatf("action 3 %s copy%s of shape %0d on link %s\n  seen   %s\n  wanted %s",
+                                     split ? "split" : "merge", templated ? $sformatf(" with DA template %02h", template_index) : "",
+                                     shape, link ? "B" : "A", describe(copy), describe(wanted)));
+      copies_of[int'(copy[63:50])]++;
+      checked++;
+      if (templated) checked_templated++;
+    end
+    foreach (sent[t])
+      if (copies_of[t] != (sent[t][2] ? 2 : 1))
+        board.report_error($sformatf("action 3 header with tag %04h gave %0d copies", t, copies_of[t]));
+    $display("%0d copies of action 3 headers checked, %0d of them with a DA template", checked, checked_templated);
+  endtask
+
   // split handles sharing one counter word, back to back, interleaved and in long runs
   task automatic test_counters();
     bit [10:0] lane_handle [4];
@@ -1831,6 +1981,7 @@
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
+      "vlan_translate": test_vlan_translate();
       "random": test_random();
       "counters": test_counters();
       "tables": test_tables();
--- a/tb/stu_tb_pkg.sv
+++ b/tb/stu_tb_pkg.sv
@@ -115,7 +115,11 @@
       result = put_half(result, offset, 16'h8100);
       result = put_half(result, offset + 2, {pcp, tags.tci[12], vid});
       offset += 4;
-    end else if (action != 2'd1 && tags.vlan) begin
+    end else if (action == 2'd3) begin
+      result = put_half(result, offset, 16'h8100);
+      result = put_half(result, offset + 2, tags.vlan ? {tags.tci[15:12], vid} : {pcp, 1'b0, vid});
+      offset += 4;
+    end else if (action == 2'd0 && tags.vlan) begin
       result = put_half(result, offset, 16'h8100);
       result = put_half(result, offset + 2, tags.tci);
       offset += 4;
--- a/tests/stu_slice_tb.sv
+++ b/tests/stu_slice_tb.sv
@@ -160,8 +160,12 @@
         out_bytes[b] = b < 12 ? header[255 - 8 * b -: 8] : 8'h00;
       end
       position = 12;
-      out_vlan = action == 2'd2 || (action != 2'd1 && vlan);
-      out_tci = action == 2'd2 ? {fields[35:33], vlan & tci[12], fields[47:36]} : tci;
+      out_vlan = action == 2'd2 || action == 2'd3 || (action == 2'd0 && vlan);
+      case (action)
+        2'd2: out_tci = {fields[35:33], vlan & tci[12], fields[47:36]};
+        2'd3: out_tci = vlan ? {tci[15:12], fields[47:36]} : {fields[35:33], 1'b0, fields[47:36]};
+        default: out_tci = tci;
+      endcase
       if (out_vlan) begin
         {out_bytes[12], out_bytes[13], out_bytes[14], out_bytes[15]} = {16'h8100, out_tci};
         position = 16;
