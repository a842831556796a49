diff --git a/rtl/core/dmma_core.v b/rtl/core/dmma_core.v
index 1daa9b6..d4e2027 100644
--- a/rtl/core/dmma_core.v
+++ b/rtl/core/dmma_core.v
@@ -102,8 +102,8 @@ module dmma_core (
   wire [1:0]  ctrl_host;
   wire        request_host;
   wire        host_reset_n_host;
-  wire        acknowledge;
-  wire [69:0] snapshot;
+  wire         acknowledge;
+  wire [101:0] snapshot;
 
   dmma_core_host u_host (
     .hclk              (hclk),
@@ -135,6 +135,21 @@ module dmma_core (
   wire error_load;
   wire error_mma;
 
+  // Result beats reach the status unit across the die through one more register, so each is
+  // counted two edges after its transfer. BUSY in the snapshot covers both pulse registers; the
+  // core gate's enable leaves them out, since it stays open for eight edges after the last beat.
+  wire result_beat;
+  reg  result_beat_stage;
+  wire status_busy = core_busy | result_beat | result_beat_stage;
+
+  always @(posedge clock_core) begin
+    if (!reset_n) begin
+      result_beat_stage <= 1'b0;
+    end else begin
+      result_beat_stage <= result_beat;
+    end
+  end
+
   dmma_core_status u_status (
     .clk               (clk),
     .reset_n           (reset_n),
@@ -148,7 +163,8 @@ module dmma_core (
     .error_opcode      (error_opcode),
     .error_load        (error_load),
     .error_mma         (error_mma),
-    .busy              (core_busy),
+    .busy              (status_busy),
+    .result_beat       (result_beat_stage),
     .acknowledge       (acknowledge),
     .snapshot          (snapshot)
   );
@@ -1185,6 +1201,7 @@ module dmma_core (
     .res_ready    (res_ready),
     .res_data     (res_data),
     .result_pop   (result_pop),
+    .result_beat  (result_beat),
     .busy         (gather_busy)
   );
 
diff --git a/rtl/core/dmma_core_gather.v b/rtl/core/dmma_core_gather.v
index a49eaf4..29d9ac5 100644
--- a/rtl/core/dmma_core_gather.v
+++ b/rtl/core/dmma_core_gather.v
@@ -13,6 +13,7 @@ module dmma_core_gather (
   output reg  [255:0] res_data,
 
   output reg          result_pop,
+  output reg          result_beat,
   output wire         busy
 );
 
@@ -95,10 +96,13 @@ module dmma_core_gather (
       read_pointer <= 2'd0;
       count <= 3'd0;
       result_pop <= 1'b0;
+      result_beat <= 1'b0;
     end else begin
       // credit returns a cycle late, to keep the res_ready path short
       result_pop <= pop;
 
+      result_beat <= res_valid & res_ready;
+
       slot_valid <= slot_filled;
 
       if (slot_valid) begin
diff --git a/rtl/core/dmma_core_host.v b/rtl/core/dmma_core_host.v
index 5d47c05..2d92d75 100644
--- a/rtl/core/dmma_core_host.v
+++ b/rtl/core/dmma_core_host.v
@@ -16,7 +16,7 @@ module dmma_core_host (
 
   input  wire        core_reset_n_core,
   input  wire        acknowledge_core,
-  input  wire [69:0] snapshot_core,
+  input  wire [101:0] snapshot_core,
 
   output reg  [1:0]  ctrl,
   output reg         request,
@@ -63,7 +63,7 @@ module dmma_core_host (
   wire idle = ~reset_n | ~core_reset_n;
   wire shadow_load = request & acknowledge;
 
-  reg [69:0] shadow;
+  reg [101:0] shadow;
   wire       clock_shadow;
 
   dmma_clock_gate u_gate_shadow (
@@ -75,7 +75,7 @@ module dmma_core_host (
 
   always @(posedge clock_shadow) begin
     if (idle) begin
-      shadow <= 70'd0;
+      shadow <= 102'd0;
     end else begin
       shadow <= snapshot_core;
     end
@@ -134,6 +134,7 @@ module dmma_core_host (
       10'd2: read_value = status;
       10'd3: read_value = shadow[63:32];
       10'd4: read_value = shadow[31:0];
+      10'd5: read_value = shadow[101:70];
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/core/dmma_core_status.v b/rtl/core/dmma_core_status.v
index f444f38..c367759 100644
--- a/rtl/core/dmma_core_status.v
+++ b/rtl/core/dmma_core_status.v
@@ -15,9 +15,10 @@ module dmma_core_status (
   input  wire        error_load,
   input  wire        error_mma,
   input  wire        busy,
+  input  wire        result_beat,
 
-  output reg         acknowledge,
-  output reg  [69:0] snapshot
+  output reg          acknowledge,
+  output reg  [101:0] snapshot
 );
 
   // crossings from hclk
@@ -57,12 +58,14 @@ module dmma_core_status (
   reg [2:0]  causes;
   reg [31:0] steps;
   reg [31:0] commands;
+  reg [31:0] results;
 
   always @(posedge clk) begin
     if (!reset_n) begin
       causes <= 3'd0;
       steps <= 32'd0;
       commands <= 32'd0;
+      results <= 32'd0;
     end else begin
       if (clear_error) begin
         causes <= 3'd0;
@@ -77,6 +80,10 @@ module dmma_core_status (
       if (command_accepted) begin
         commands <= commands + 32'd1;
       end
+
+      if (result_beat) begin
+        results <= results + 32'd1;
+      end
     end
   end
 
@@ -92,7 +99,7 @@ module dmma_core_status (
   );
 
   always @(posedge clock_snapshot) begin
-    snapshot <= {causes, enable, busy, causes != 3'd0, steps, commands};
+    snapshot <= {results, causes, enable, busy, causes != 3'd0, steps, commands};
   end
 
   always @(posedge clk) begin
