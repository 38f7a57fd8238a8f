Release 1.2 RTL change: table 19 (slot disable), applied by make to a copy of rtl/ under build/eco1/src (flow/eco1/eco1.mk).
Written as diff -ru of the frozen 1.1 rtl/ (a) against the patched copy (b); apply with patch -p1.
diff -ru a/rtl/izola_acl.sv b/rtl/izola_acl.sv
--- a/rtl/izola_acl.sv
+++ b/rtl/izola_acl.sv
@@ -27,12 +27,15 @@
   // flop tables
   control_t control;
   offsets_t offsets;
+  logic [7:0] slot_off;
   seeds_t seeds;
   range_entry_t range_word;
   logic [255:0] mask_word;
 
   // lookup state
   control_t control_e1;
+  logic [7:0] slot_off_e1;
+  control_t lookup_control_e1;
   logic [31:0] src_address_e1;
   logic [31:0] dst_address_e1;
   logic [15:0] src_port_e1;
@@ -82,9 +85,16 @@
     .vector_e0(stage_vector[0]),
     .control(control),
     .offsets(offsets),
-    .control_e1(control_e1)
+    .slot_off(slot_off),
+    .control_e1(control_e1),
+    .slot_off_e1(slot_off_e1)
   );
 
+  // A lookup of a disabled slot is carried out as with lookups disabled
+  // (release 1.2). Rule match and rule logging both take this enable.
+  assign lookup_control_e1.default_deny = control_e1.default_deny;
+  assign lookup_control_e1.enable = control_e1.enable && !slot_off_e1[slot_e1];
+
   izola_extract u_extract (
     .clk(clk),
     .header(stage_vector[0][447:0]),
@@ -161,7 +171,7 @@
     .clk(clk),
     .scan_en(scan_en),
     .rst_q(rst_q),
-    .control_e1(control_e1),
+    .control_e1(lookup_control_e1),
     .port_class_e3(port_class_e3),
     .src_group_e6(src_group_e6),
     .dst_group_e6(dst_group_e6),
@@ -189,7 +199,7 @@
     .clk(clk),
     .scan_en(scan_en),
     .rst_q(rst_q),
-    .enable_e1(control_e1.enable),
+    .enable_e1(lookup_control_e1.enable),
     .slot_e1(slot_e1),
     .hit_e8(hit_e8),
     .access_valid(stage_valid[9]),
@@ -210,6 +220,7 @@
     .vector_e0(stage_vector[0]),
     .control(control),
     .offsets(offsets),
+    .slot_off(slot_off),
     .range_word(range_word),
     .src_read_data(src_read_data),
     .dst_read_data(dst_read_data),
diff -ru a/rtl/izola_ingress.sv b/rtl/izola_ingress.sv
--- a/rtl/izola_ingress.sv
+++ b/rtl/izola_ingress.sv
@@ -1,8 +1,9 @@
-// Input port register (E0), reset sampling, and the control and offset tables.
-// The control word and the offsets are written and read at E1 by the packet in
-// E0, and rst_q returns them to their reset values. The control word is also
-// copied at E1 into the lookup's own state, so a control write affects only
-// the packets behind it.
+// Input port register (E0), reset sampling, and the control, offset and slot
+// disable tables. The control word, the offsets and the slot disable word are
+// written and read at E1 by the packet in E0, and rst_q returns them to their
+// reset values. The control word and the slot disable word are also copied at
+// E1 into the lookup's own state, so a write to either affects only the
+// packets behind it. The slot disable word (table 19) is new in release 1.2.
 module izola_ingress
   import izola_pkg::*;
 (
@@ -16,14 +17,18 @@
   output vector_t vector_e0,
   output control_t control,
   output offsets_t offsets,
-  output control_t control_e1
+  output logic [7:0] slot_off,
+  output control_t control_e1,
+  output logic [7:0] slot_off_e1
 );
 
   command_t command;
   logic control_write;
   logic offsets_write;
+  logic slot_off_write;
   logic control_clk;
   logic offsets_clk;
+  logic slot_off_clk;
 
   // reset sampling
   always_ff @(posedge clk) begin
@@ -44,6 +49,7 @@
   assign command = command_of(vector_e0);
   assign control_write = table_write(valid_e0, command, TABLE_CONTROL) && !rst_q;
   assign offsets_write = table_write(valid_e0, command, TABLE_OFFSETS) && !rst_q;
+  assign slot_off_write = table_write(valid_e0, command, TABLE_SLOT_OFF) && !rst_q;
 
   izola_clock_gate u_control_gate (
     .clk(clk),
@@ -67,9 +73,21 @@
     offsets <= rst_q ? '0 : word_to_offsets(vector_e0[48:0]);
   end
 
+  izola_clock_gate u_slot_off_gate (
+    .clk(clk),
+    .enable(slot_off_write || rst_q),
+    .scan_en(scan_en),
+    .gated_clk(slot_off_clk)
+  );
+
+  always_ff @(posedge slot_off_clk) begin
+    slot_off <= rst_q ? '0 : vector_e0[7:0];
+  end
+
   // lookup state from E1
   always_ff @(posedge clk) begin
     control_e1 <= control;
+    slot_off_e1 <= slot_off;
   end
 
 endmodule
diff -ru a/rtl/izola_pkg.sv b/rtl/izola_pkg.sv
--- a/rtl/izola_pkg.sv
+++ b/rtl/izola_pkg.sv
@@ -40,6 +40,8 @@
   localparam logic [4:0] TABLE_CLASS_LOW = 5'd16;
   localparam logic [4:0] TABLE_CLASS_HIGH = 5'd17;
   localparam logic [4:0] TABLE_DENY = 5'd18;
+  // release 1.2: per-slot lookup disable
+  localparam logic [4:0] TABLE_SLOT_OFF = 5'd19;
 
   // output field positions of a lookup
   localparam int RESULT_DENY = 509;
diff -ru a/rtl/izola_vector_pipe.sv b/rtl/izola_vector_pipe.sv
--- a/rtl/izola_vector_pipe.sv
+++ b/rtl/izola_vector_pipe.sv
@@ -13,6 +13,7 @@
   // words read by configuration packets
   input control_t control,
   input offsets_t offsets,
+  input logic [7:0] slot_off,
   input range_entry_t range_word,
   input logic [3:0][127:0] src_read_data,
   input logic [3:0][127:0] dst_read_data,
@@ -44,7 +45,7 @@
     capture = '0;
     readback = '0;
 
-    // E1: control and offsets
+    // E1: control, offsets and slot disable
     if (table_access(valid_in[0], command_of(vector_in[0]), TABLE_CONTROL)) begin
       capture[1] = 1'b1;
       readback[1] = 256'(control);
@@ -53,6 +54,10 @@
       capture[1] = 1'b1;
       readback[1] = 256'(offsets_to_word(offsets));
     end
+    if (table_access(valid_in[0], command_of(vector_in[0]), TABLE_SLOT_OFF)) begin
+      capture[1] = 1'b1;
+      readback[1] = 256'(slot_off);
+    end
 
     // E2: port ranges
     if (table_access(valid_in[1], command_of(vector_in[1]), TABLE_RANGES)) begin
