diff --git a/rtl/helm_cfg.v b/rtl/helm_cfg.v
index 0b051ed..29a47bf 100644
--- a/rtl/helm_cfg.v
+++ b/rtl/helm_cfg.v
@@ -161,6 +161,7 @@ module helm_cfg (
     wire        context_issued;
     wire        abort_event;
     wire [3:0]  abort_status;
+    wire        exit_lost;
     wire [3:0]  axi_id;
 
     // Issue and fill buses
@@ -223,7 +224,8 @@ module helm_cfg (
         .command_full       (command_full),
         .context_issued     (context_issued),
         .abort_event        (abort_event),
-        .abort_status       (abort_status)
+        .abort_status       (abort_status),
+        .exit_lost          (exit_lost)
     );
 
     helm_bank_tags u_tags (
@@ -393,6 +395,7 @@ module helm_cfg (
         .load_kernel    (load_event_kernel),
         .abort_event    (abort_event),
         .abort_status   (abort_status),
+        .exit_lost      (exit_lost),
         .axi_id         (axi_id)
     );
 
diff --git a/rtl/helm_core_regs.v b/rtl/helm_core_regs.v
index 8382794..df41ab5 100644
--- a/rtl/helm_core_regs.v
+++ b/rtl/helm_core_regs.v
@@ -43,6 +43,7 @@ module helm_core_regs (
     input  wire [7:0]                  load_kernel,
     input  wire                        abort_event,
     input  wire [3:0]                  abort_status,
+    input  wire                        exit_lost,
 
     output reg  [3:0]                  axi_id
 );
@@ -106,7 +107,7 @@ module helm_core_regs (
     );
 
     // Error register
-    reg [2:0] error_flags;
+    reg [3:0] error_flags;
     reg [7:0] error_kernel;
     reg [3:0] error_abort;
 
@@ -119,7 +120,7 @@ module helm_core_regs (
         case (address)
             10'h200: register_value = {28'd0, axi_id};
             10'h201: register_value = {29'd0, command_full, loader_busy, kernel_running};
-            10'h202: register_value = {12'd0, error_abort, error_kernel, 5'd0, error_flags};
+            10'h202: register_value = {12'd0, error_abort, error_kernel, 4'd0, error_flags};
             10'h208: register_value = kernels;
             10'h209: register_value = contexts;
             10'h20a: register_value = loads;
@@ -210,13 +211,14 @@ module helm_core_regs (
     // Error flags, where a new event wins over a clear in the same cycle
     always @(posedge clk) begin
         if (!rst_n) begin
-            error_flags <= 3'd0;
+            error_flags <= 4'd0;
             error_kernel <= 8'd0;
             error_abort <= 4'd0;
         end else begin
             error_flags[0] <= load_failed || (error_flags[0] && !(error_clear && wdata[0]));
             error_flags[1] <= abort_event || (error_flags[1] && !(error_clear && wdata[1]));
             error_flags[2] <= load_invalid || (error_flags[2] && !(error_clear && wdata[2]));
+            error_flags[3] <= exit_lost || (error_flags[3] && !(error_clear && wdata[3]));
             if (load_failed) begin
                 error_kernel <= load_kernel;
             end
diff --git a/rtl/helm_loop_ctrl.v b/rtl/helm_loop_ctrl.v
index 3196eb7..d496654 100644
--- a/rtl/helm_loop_ctrl.v
+++ b/rtl/helm_loop_ctrl.v
@@ -61,7 +61,8 @@ module helm_loop_ctrl (
     output wire                        command_full,
     output wire                        context_issued,
     output reg                         abort_event,
-    output reg  [3:0]                  abort_status
+    output reg  [3:0]                  abort_status,
+    output wire                        exit_lost
 );
 
     localparam integer BANKS = `HELM_BANKS;
@@ -339,6 +340,7 @@ module helm_loop_ctrl (
     // The exit and status pins reach only these selects, so the loop closes in one cycle
     wire take_exit = array_exit && accept_exit;
     assign take_abort = |array_status && accept;
+    assign exit_lost = take_exit && take_abort;
 
     // Status is taken from every executed context of the kernel, the last one included, until one aborts it
     wire [15:0] mask_next = take_abort ? 16'd0 : (take_exit ? exit_mask : stay_mask);
