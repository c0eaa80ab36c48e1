diff -ru a/rtl/input_unit.sv b/rtl/input_unit.sv
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -229,6 +229,7 @@
         .up_port     (up_port),
         .up_valid    (up_valid),
         .port        (route_port),
+        .port_select (route_port_select),
         .down        (route_down),
         .agent       (route_agent),
         .drop        (route_drop),
@@ -239,10 +240,6 @@
     // the input error check, so a discarded head sets the flag too.
     assign down_miss = write_head & route_miss;
 
-    for (genvar o = 0; o < 8; o++) begin : g_route_port
-        assign route_port_select[o] = ~route_agent & ~route_drop & (route_port == 3'(o));
-    end
-
     // Close one open packet per cycle while the partner is in reset.
     // No flit arrives then, so an added tail can use the write port.
     assign close_active = link_down[PORT] & ~in_valid & |close_select;
diff -ru a/rtl/route_compute.sv b/rtl/route_compute.sv
--- a/rtl/route_compute.sv
+++ b/rtl/route_compute.sv
@@ -15,6 +15,7 @@
     input  logic [7:0][2:0]  up_port,
     input  logic [7:0]       up_valid,
     output logic [2:0]       port,
+    output logic [7:0]       port_select,
     output logic             down,
     output logic             agent,
     output logic             drop,
@@ -23,21 +24,47 @@
 
     (* keep *) logic mgmt_hit;
     logic       single_request;
+    logic [7:0] from_base;
+    logic [7:0] to_limit;
     logic [7:0] in_range;
     (* keep *) logic any_range;
     logic       down_outside_ranges;
+    logic [7:0] range_first;
     logic [2:0] range_port;
+    logic       range_drop;
     logic [2:0] hash;
+    logic [7:0] up_entry_usable;
     logic [2:0] up_choice;
     logic       up_usable;
+    logic [7:0] up_select;
 
     // Match management ID
     assign mgmt_hit = dpid == mgmt_id;
     assign single_request = head & tail & (vc[3:1] == 3'd0);
 
-    // Check down ranges
+    // Compare with every down range at once. The nibble terms of each bound are
+    // kept, because synthesis otherwise folds the compare back into one ripple
+    // chain over all twelve bits wherever its own estimate shows time to spare.
     for (genvar p = 0; p < 8; p++) begin : g_range
-        assign in_range[p] = down_enable[p] & (dpid >= down_base[p]) & (dpid <= down_limit[p]);
+        (* keep *) logic [2:0] base_greater;
+        (* keep *) logic [2:0] base_equal;
+        (* keep *) logic [2:0] limit_greater;
+        (* keep *) logic [2:0] limit_equal;
+
+        for (genvar n = 0; n < 3; n++) begin : g_nibble
+            assign base_greater[n] = dpid[4 * n +: 4] > down_base[p][4 * n +: 4];
+            assign base_equal[n] = dpid[4 * n +: 4] == down_base[p][4 * n +: 4];
+            assign limit_greater[n] = down_limit[p][4 * n +: 4] > dpid[4 * n +: 4];
+            assign limit_equal[n] = down_limit[p][4 * n +: 4] == dpid[4 * n +: 4];
+        end
+
+        assign from_base[p] = base_greater[2]
+                            | (base_equal[2] & base_greater[1])
+                            | (base_equal[2] & base_equal[1] & (base_greater[0] | base_equal[0]));
+        assign to_limit[p] = limit_greater[2]
+                           | (limit_equal[2] & limit_greater[1])
+                           | (limit_equal[2] & limit_equal[1] & (limit_greater[0] | limit_equal[0]));
+        assign in_range[p] = down_enable[p] & from_base[p] & to_limit[p];
     end
 
     assign any_range = |in_range;
@@ -45,20 +72,38 @@
     assign miss = down_outside_ranges & ~mgmt_hit;
 
     // Pick lowest port in range
-    always_comb begin
-        range_port = 3'd0;
-        for (int p = 7; p >= 0; p--) begin
-            if (in_range[p]) begin
-                range_port = 3'(p);
-            end
-        end
+    for (genvar p = 0; p < 8; p++) begin : g_first
+        assign range_first[p] = in_range[p] & ~|(in_range & 8'((1 << p) - 1));
     end
 
+    // Encode lowest port for the stored route
+    assign range_port[0] = |(range_first & 8'b1010_1010);
+    assign range_port[1] = |(range_first & 8'b1100_1100);
+    assign range_port[2] = |(range_first & 8'b1111_0000);
+    assign range_drop = range_first[PORT];
+
     // Hash into up table
     assign hash = dpid[2:0] ^ dpid[5:3] ^ dpid[8:6] ^ dpid[11:9]
                 ^ spid[2:0] ^ spid[5:3] ^ spid[8:6] ^ spid[11:9];
     assign up_choice = up_port[hash];
-    assign up_usable = ~vc[0] & up_valid[hash] & ~down_enable[up_choice] & (up_choice != 3'(PORT));
+
+    // Qualify up entries from the tables alone
+    for (genvar h = 0; h < 8; h++) begin : g_up
+        assign up_entry_usable[h] = up_valid[h] & ~down_enable[up_port[h]] & (up_port[h] != 3'(PORT));
+    end
+
+    assign up_usable = ~vc[0] & up_entry_usable[hash];
+
+    // Decode chosen up port
+    for (genvar o = 0; o < 8; o++) begin : g_up_select
+        assign up_select[o] = up_usable & (up_choice == 3'(o));
+    end
+
+    // Select the output one-hot. The own port never appears, because a range
+    // that picks it drops the packet and an up entry that names it is unusable.
+    for (genvar o = 0; o < 8; o++) begin : g_select
+        assign port_select[o] = ~mgmt_hit & ((range_first[o] & (o != PORT)) | (~any_range & up_select[o]));
+    end
 
     // Apply rules in order
     always_comb begin
@@ -72,7 +117,7 @@
         end else if (any_range) begin
             port = range_port;
             down = 1'b1;
-            drop = range_port == 3'(PORT);
+            drop = range_drop;
         end else if (up_usable) begin
             port = up_choice;
         end else begin
