deliberate test bug: ENV_FLOOR passes one more register than ENV_SCALE
between the committed set and the output unit's load, so a commit in one
cycle alignment with a block start gives that block the new scale with the
old floor. The bench run test=env_floor_commit must fail on it.

--- a/rtl/output_unit.sv
+++ b/rtl/output_unit.sv
@@ -161,6 +161,11 @@
   logic [16:0] rate_gap;
   logic [15:0] scale_loaded;
   logic [11:0] floor_loaded;
+  logic [11:0] floor_committed;
+
+  always_ff @(posedge gated_clk) begin
+    floor_committed <= output_config.env_floor;
+  end
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
@@ -172,7 +177,7 @@
       rate_step    <= output_config.out_step;
       rate_gap     <= {1'b0, output_config.out_modulus} - {1'b0, output_config.out_step};
       scale_loaded <= output_config.env_scale;
-      floor_loaded <= output_config.env_floor;
+      floor_loaded <= floor_committed;
     end
   end
 
