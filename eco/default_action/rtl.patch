diff -ruN a/rtl/top/cls_action_table.sv b/rtl/top/cls_action_table.sv
--- a/rtl/top/cls_action_table.sv
+++ b/rtl/top/cls_action_table.sv
@@ -19,6 +19,7 @@
   output logic [3:0]   read_hit,
   output logic [31:0]  read_tag,
   output logic [255:0] read_action,
+  input  logic [63:0]  default_action,           // action of a miss
 
   // UPDATE WRITE
   input  logic         write_valid,
@@ -142,7 +143,7 @@
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
-      read_action[64*i +: 64] = read_hit[i] ? bank_rdata[64*read_bank[2*i +: 2] +: 64] : 64'd0;
+      read_action[64*i +: 64] = read_hit[i] ? bank_rdata[64*read_bank[2*i +: 2] +: 64] : default_action;
     end
   end
 
diff -ruN a/rtl/top/cls_register_file.sv b/rtl/top/cls_register_file.sv
--- a/rtl/top/cls_register_file.sv
+++ b/rtl/top/cls_register_file.sv
@@ -16,6 +16,7 @@
   // CONTROL
   output logic        ingress_open,
   output logic [63:0] root,
+  output logic [63:0] default_action,            // applied to every miss
   output logic        commit_start,
   output logic        stage_write,
   output logic [6:0]  stage_index,
@@ -51,6 +52,8 @@
   logic is_commit;
   logic is_root_lo;
   logic is_root_hi;
+  logic is_default_lo;
+  logic is_default_hi;
   logic is_bist_ctrl;
   logic is_fail_lo;
   logic is_fail_hi;
@@ -65,6 +68,8 @@
   assign is_commit = access_addr == 12'h00C;
   assign is_root_lo = access_addr == 12'h010;
   assign is_root_hi = access_addr == 12'h014;
+  assign is_default_lo = access_addr == 12'h024;
+  assign is_default_hi = access_addr == 12'h028;
   assign is_bist_ctrl = access_addr == 12'h018;
   assign is_fail_lo = access_addr == 12'h01C;
   assign is_fail_hi = access_addr == 12'h020;
@@ -79,7 +84,7 @@
       write_error = strobe_bad || (access_wdata[0] && bist_claim);
     end else if (is_commit) begin
       write_error = strobe_bad || commit_busy || bist_claim || stage_count == 8'd0 || !commit_ready;
-    end else if (is_root_lo || is_root_hi) begin
+    end else if (is_root_lo || is_root_hi || is_default_lo || is_default_hi) begin
       write_error = strobe_bad;
     end else if (is_bist_ctrl) begin
       write_error = strobe_bad || (access_wdata[0] && !bist_accept);
@@ -90,6 +95,7 @@
 
   logic write_ok;
   logic [31:0] stage_low;
+  logic [31:0] default_low;
 
   assign write_ok = write && !write_error;
   assign commit_start = write_ok && is_commit;
@@ -103,6 +109,8 @@
       ingress_open <= 1'b0;
       root <= 64'd0;
       stage_low <= 32'd0;
+      default_low <= 32'd0;
+      default_action <= 64'd0;
     end else if (write_ok) begin
       if (is_ctrl) begin
         ingress_open <= access_wdata[0];
@@ -116,6 +124,14 @@
       if (is_stage && !access_addr[2]) begin
         stage_low <= access_wdata;
       end
+
+      // The low half is held, so a result never sees half a new word.
+      if (is_default_lo) begin
+        default_low <= access_wdata;
+      end
+      if (is_default_hi) begin
+        default_action <= {access_wdata, default_low};
+      end
     end
   end
 
@@ -153,6 +169,10 @@
       read_data = root[31:0];
     end else if (is_root_hi) begin
       read_data = root[63:32];
+    end else if (is_default_lo) begin
+      read_data = default_low;
+    end else if (is_default_hi) begin
+      read_data = default_action[63:32];
     end else if (is_fail_lo) begin
       read_data = bist_fail[31:0];
     end else if (is_fail_hi) begin
diff -ruN a/rtl/top/coati_cls.sv b/rtl/top/coati_cls.sv
--- a/rtl/top/coati_cls.sv
+++ b/rtl/top/coati_cls.sv
@@ -371,6 +371,7 @@
   logic [3:0]       read_hit;
   logic [31:0]      read_tag;
   logic [255:0]     read_action;
+  logic [63:0]      default_action;
   logic             action_write_valid;
   logic [9:0]       action_write_index;
   logic [63:0]      action_write_data;
@@ -404,6 +405,7 @@
     .read_hit        (read_hit),
     .read_tag        (read_tag),
     .read_action     (read_action),
+    .default_action  (default_action),
     .write_valid     (action_write_valid),
     .write_index     (action_write_index),
     .write_data      (action_write_data),
@@ -606,6 +608,7 @@
     .access_rdata  (access_rdata),
     .ingress_open  (ingress_open),
     .root          (root),
+    .default_action (default_action),
     .commit_start  (commit_start),
     .stage_write   (stage_write),
     .stage_index   (stage_index),
