diff -ru a/rtl/config_agent.sv b/rtl/config_agent.sv
--- a/rtl/config_agent.sv
+++ b/rtl/config_agent.sv
@@ -31,6 +31,7 @@
     input  logic [7:0]        packet_dropped,
     input  logic [7:0]        credit_error,
     input  logic [7:0]        input_error,
+    input  logic [7:0]        down_miss,
     input  logic [7:0]        link_down
 );
 
@@ -158,14 +159,14 @@
     logic [7:0] write_down_range;
     logic [7:0] write_up_entry;
     (* keep *) logic flags_write;
-    logic [15:0] error_clear;
+    logic [16:0] error_clear;
 
     assign write_enable     = executing & is_write;
     assign write_mgmt_id    = write_enable & select_mgmt_id;
     assign write_down_range = {8{write_enable}} & select_down_range;
     assign write_up_entry   = {8{write_enable}} & select_up_entry;
     assign flags_write      = write_enable & select_error_flags;
-    assign error_clear      = {16{flags_write}} & write_data[15:0];
+    assign error_clear      = {17{flags_write}} & write_data[16:0];
 
     // Hold the route tables
 
@@ -333,21 +334,22 @@
     // meets the clear leaves it set.
     logic [7:0]  credit_flags;
     logic [7:0]  input_flags;
-    logic        reserved_flag;
+    logic        miss_flag;
     logic [31:0] error_flags;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             credit_flags <= '0;
             input_flags  <= '0;
+            miss_flag    <= 1'b0;
         end else begin
             credit_flags <= (credit_flags & ~error_clear[7:0]) | credit_events;
             input_flags  <= (input_flags & ~error_clear[15:8]) | input_events;
+            miss_flag    <= (miss_flag & ~error_clear[16]) | |down_miss;
         end
     end
 
-    assign reserved_flag = 1'b0;
-    assign error_flags   = {15'd0, reserved_flag, input_flags, credit_flags};
+    assign error_flags   = {15'd0, miss_flag, input_flags, credit_flags};
 
     // Select the read data
 
diff -ru a/rtl/input_unit.sv b/rtl/input_unit.sv
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -39,7 +39,8 @@
     // Buffer read and status
     output logic [137:0]           read_data,
     output logic                   packet_dropped,
-    output logic                   input_error
+    output logic                   input_error,
+    output logic                   down_miss
 );
 
     localparam int DEPTH = 5;
@@ -61,6 +62,7 @@
     logic                  route_down;
     logic                  route_agent;
     logic                  route_drop;
+    logic                  route_miss;
     logic [7:0]            route_port_select;
 
     // Close on link reset
@@ -229,9 +231,14 @@
         .port        (route_port),
         .down        (route_down),
         .agent       (route_agent),
-        .drop        (route_drop)
+        .drop        (route_drop),
+        .miss        (route_miss)
     );
 
+    // Flag a down-phase head that no down range takes. The head is taken before
+    // the input error check, so a discarded head sets the flag too.
+    assign down_miss = write_head & route_miss;
+
     for (genvar o = 0; o < 8; o++) begin : g_route_port
         assign route_port_select[o] = ~route_agent & ~route_drop & (route_port == 3'(o));
     end
diff -ru a/rtl/route_compute.sv b/rtl/route_compute.sv
--- a/rtl/route_compute.sv
+++ b/rtl/route_compute.sv
@@ -17,17 +17,15 @@
     output logic [2:0]       port,
     output logic             down,
     output logic             agent,
-    output logic             drop
+    output logic             drop,
+    output logic             miss
 );
 
     (* keep *) logic mgmt_hit;
     logic       single_request;
     logic [7:0] in_range;
     (* keep *) logic any_range;
-    // Kept for the stepping B drop flag
-    /* verilator lint_off UNUSEDSIGNAL */
     logic       down_outside_ranges;
-    /* verilator lint_on UNUSEDSIGNAL */
     logic [2:0] range_port;
     logic [2:0] hash;
     logic [2:0] up_choice;
@@ -44,6 +42,7 @@
 
     assign any_range = |in_range;
     assign down_outside_ranges = vc[0] & ~any_range;
+    assign miss = down_outside_ranges & ~mgmt_hit;
 
     // Pick lowest port in range
     always_comb begin
diff -ru a/rtl/switch_allocator.sv b/rtl/switch_allocator.sv
--- a/rtl/switch_allocator.sv
+++ b/rtl/switch_allocator.sv
@@ -65,6 +65,8 @@
         logic [NUM_VC-1:0][7:0] target_ok;
         logic [NUM_VC-1:0]      output_ok;
         (* dont_touch *) logic [NUM_VC-1:0] vc_ready;
+        logic                   response_waiting;
+        logic [NUM_VC-1:0]      vc_offer;
 
         // Check each VC against its output VC
         always_comb begin
@@ -83,12 +85,16 @@
 
         assign vc_ready = vc_present[i] & (vc_drop[i] | (vc_agent[i] & {NUM_VC{request_ready}}) | output_ok);
 
+        // Let a ready response-class VC go ahead of the request-class VCs
+        assign response_waiting = vc_ready[2] | vc_ready[3];
+        assign vc_offer = {vc_ready[NUM_VC-1:2], vc_ready[1:0] & ~{2{response_waiting}}};
+
         rr_arbiter #(
             .WIDTH (NUM_VC)
         ) u_arbiter (
             .clk     (clk),
             .rst_n   (rst_n),
-            .request (vc_ready),
+            .request (vc_offer),
             .advance (input_granted[i]),
             .grant   (vc_pick[i])
         );
diff -ru a/rtl/switch_tile.sv b/rtl/switch_tile.sv
--- a/rtl/switch_tile.sv
+++ b/rtl/switch_tile.sv
@@ -85,6 +85,7 @@
     logic [7:0][137:0]              switch_flit;
     logic [7:0]                     flit_sent;
     logic [7:0]                     packet_dropped;
+    logic [7:0]                     down_miss;
     logic [7:0]                     input_error;
 
     // Config agent
@@ -205,7 +206,8 @@
             .pick_granted   (input_granted[n]),
             .read_data      (read_data[n]),
             .packet_dropped (packet_dropped[n]),
-            .input_error    (input_error[n])
+            .input_error    (input_error[n]),
+            .down_miss      (down_miss[n])
         );
 
         output_vc_state #(
@@ -320,6 +322,7 @@
         .packet_dropped     (packet_dropped),
         .credit_error       (credit_error),
         .input_error        (input_error),
+        .down_miss          (down_miss),
         .link_down          (link_down)
     );
 
