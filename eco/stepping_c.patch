diff -ru a/rtl/config_agent.sv b/rtl/config_agent.sv
--- a/rtl/config_agent.sv
+++ b/rtl/config_agent.sv
@@ -21,6 +21,7 @@
     output logic [137:0]      response_flit,
 
     output logic [11:0]       mgmt_id,
+    output logic              class_round_robin,
     output logic [7:0][11:0]  down_base,
     output logic [7:0][11:0]  down_limit,
     output logic [7:0]        down_enable,
@@ -186,6 +187,14 @@
             mgmt_id <= write_data[11:0];
     end
 
+    // Hold the class rule bit
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            class_round_robin <= 1'b0;
+        else if (write_mgmt_id)
+            class_round_robin <= write_data[31];
+    end
+
     for (genvar p = 0; p < 8; p++) begin : g_down
         logic        table_clk;
         logic [11:0] base;
@@ -358,7 +367,7 @@
     always_comb begin
         read_data = '0;
         if (select_mgmt_id)
-            read_data |= {20'd0, mgmt_id};
+            read_data |= {class_round_robin, 19'd0, mgmt_id};
         for (int p = 0; p < 8; p++) begin
             if (select_down_range[p])
                 read_data |= {down_enable[p], 3'd0, down_limit[p], 4'd0, down_base[p]};
diff -ru a/rtl/switch_allocator.sv b/rtl/switch_allocator.sv
--- a/rtl/switch_allocator.sv
+++ b/rtl/switch_allocator.sv
@@ -26,6 +26,7 @@
     input  logic                        response_valid,
     input  logic [2:0]                  response_port,
     input  logic [2:0]                  response_vc,
+    input  logic                        class_round_robin,
     output logic                        request_take,
     output logic [2:0]                  request_port,
     output logic                        request_vc,
@@ -85,8 +86,9 @@
 
         assign vc_ready = vc_present[i] & (vc_drop[i] | (vc_agent[i] & {NUM_VC{request_ready}}) | output_ok);
 
-        // Let a ready response-class VC go ahead of the request-class VCs
-        assign response_waiting = vc_ready[2] | vc_ready[3];
+        // Let a ready response-class VC go ahead of the request-class VCs,
+        // unless MGMT_ID bit 31 asks for round-robin between the classes
+        assign response_waiting = (vc_ready[2] | vc_ready[3]) & ~class_round_robin;
         assign vc_offer = {vc_ready[NUM_VC-1:2], vc_ready[1:0] & ~{2{response_waiting}}};
 
         rr_arbiter #(
diff -ru a/rtl/switch_tile.sv b/rtl/switch_tile.sv
--- a/rtl/switch_tile.sv
+++ b/rtl/switch_tile.sv
@@ -101,6 +101,7 @@
     logic                           response_grant;
     logic [137:0]                   response_flit;
     logic [11:0]                    mgmt_id;
+    logic                           class_round_robin;
     logic [7:0][11:0]               down_base;
     logic [7:0][11:0]               down_limit;
     logic [7:0]                     down_enable;
@@ -267,6 +268,7 @@
         .response_valid  (response_valid),
         .response_port   (response_port),
         .response_vc     (response_vc),
+        .class_round_robin (class_round_robin),
         .request_take    (request_take),
         .request_port    (request_port),
         .request_vc      (request_vc),
@@ -313,6 +315,7 @@
         .response_grant     (response_grant),
         .response_flit      (response_flit),
         .mgmt_id            (mgmt_id),
+        .class_round_robin  (class_round_robin),
         .down_base          (down_base),
         .down_limit         (down_limit),
         .down_enable        (down_enable),
