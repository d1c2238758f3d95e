--- a/rtl/stu_pkg.sv
+++ b/rtl/stu_pkg.sv
@@ -56,6 +56,7 @@
   localparam logic [1:0] VLAN_KEEP = 2'd0;
   localparam logic [1:0] VLAN_STRIP = 2'd1;
   localparam logic [1:0] VLAN_SET = 2'd2;
+  localparam logic [1:0] VLAN_TRANSLATE = 2'd3;
 
   // tag identifiers
   localparam logic [15:0] TPID_VLAN = 16'h8100;
--- a/rtl/stu_rewriter.sv
+++ b/rtl/stu_rewriter.sv
@@ -33,7 +33,9 @@
   logic insert_tag;
   logic set_vlan;
   logic strip_vlan;
+  logic translate_vlan;
   logic output_vlan;
+  logic [2:0] output_pcp;
   logic [15:0] output_tci;
   logic [15:0] tail [6];
   logic [WINDOW_WIDTH-1:0] rebuilt_window;
@@ -68,8 +70,10 @@
   assign insert_tag = path_copy.role == ROLE_SPLIT;
   assign set_vlan = target.vlan_action == VLAN_SET;
   assign strip_vlan = target.vlan_action == VLAN_STRIP;
-  assign output_vlan = set_vlan || !strip_vlan && vlan_tag;
-  assign output_tci = set_vlan ? {target.pcp, vlan_tag && input_tci[12], target.vid} : input_tci;
+  assign translate_vlan = target.vlan_action == VLAN_TRANSLATE;
+  assign output_vlan = set_vlan || translate_vlan || !strip_vlan && vlan_tag;
+  assign output_pcp = translate_vlan && vlan_tag ? input_tci[15:13] : target.pcp;
+  assign output_tci = set_vlan || translate_vlan ? {output_pcp, vlan_tag && input_tci[12], target.vid} : input_tci;
 
   // bytes 12 to 23 of a rebuilt window, by pairs
   assign tail[0] = output_vlan ? TPID_VLAN : insert_tag ? ETHERTYPE_RTAG : ethertype;
