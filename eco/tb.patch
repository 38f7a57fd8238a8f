Release 1.2 bench: tb/izola_acl_tb.sv with table 19 (slot disable, access edge E1, reset) among the tables.
Applied by flow/eco1/eco1.mk with patch -p1 in build/eco1/src.

--- a/tb/izola_acl_tb.sv
+++ b/tb/izola_acl_tb.sv
@@ -4,6 +4,7 @@
 module izola_acl_tb;
 
   localparam int LATENCY = 12;
+  localparam int LAST_TABLE = 19;
   localparam int MAX_LINES = 65536;
   localparam int SHOWN_ERRORS = 12;
   localparam int TAIL_CYCLES = 16;
@@ -43,7 +44,7 @@
   logic [543:0] expected [0:MAX_LINES-1];
   logic [31:0] counts [0:1];
   bit unknown_prior [0:MAX_LINES-1];
-  logic [255:0] written [0:18];
+  logic [255:0] written [0:LAST_TABLE];
 
   string test_name;
   string case_root;
@@ -139,7 +140,7 @@
     table_id = header[507:503];
     if (kind == 2'd0)
       return result[511:510] == 2'd0 && result[447:0] == header[447:0];
-    if (kind == 2'd1 && opcode <= 2'd1 && table_id <= 5'd18)
+    if (kind == 2'd1 && opcode <= 2'd1 && table_id <= 5'(LAST_TABLE))
       return result[511:256] == header[511:256];
 `ifdef IZOLA_RULE_LOG
     // log tables, opcodes 2 and 3
@@ -154,7 +155,7 @@
   // words that a landed write has defined.
   function automatic int access_edge(input int table_id);
     case (table_id)
-      0, 1: return 1;
+      0, 1, 19: return 1;
       3, 4, 8: return 2;
       5, 9: return 3;
       6, 10: return 4;
@@ -199,7 +200,7 @@
   endtask
 
   function automatic bit table_access(input int line);
-    return accepted(line) && stim[line][511:510] == 2'd1 && stim[line][509] == 1'b0 && stim[line][507:503] <= 5'd18;
+    return accepted(line) && stim[line][511:510] == 2'd1 && stim[line][509] == 1'b0 && stim[line][507:503] <= 5'(LAST_TABLE);
   endfunction
 
   task automatic load_case();
@@ -257,7 +258,7 @@
     case_passed++;
 
     // expected outputs against the transfer and reset rules
-    for (int table_id = 0; table_id <= 18; table_id++)
+    for (int table_id = 0; table_id <= LAST_TABLE; table_id++)
       written[table_id] = '0;
     for (int index = 0; index < expect_lines; index++)
       unknown_prior[index] = 1'b0;
