deliberate test bug: the output unit's floor takes the committed ENV_FLOOR
one load after ENV_SCALE (loads come at each stream and block start), so a
block that starts after a commit takes the new scale with the previous floor.
The bench run test=env_floor_commit must fail on it.

--- a/rtl/output_unit.sv
+++ b/rtl/output_unit.sv
@@ -161,6 +161,7 @@
   logic [16:0] rate_gap;
   logic [15:0] scale_loaded;
   logic [11:0] floor_loaded;
+  logic [11:0] floor_next;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
@@ -168,11 +169,13 @@
       rate_gap     <= '0;
       scale_loaded <= '0;
       floor_loaded <= '0;
+      floor_next   <= '0;
     end else if (config_load) begin
       rate_step    <= output_config.out_step;
       rate_gap     <= {1'b0, output_config.out_modulus} - {1'b0, output_config.out_step};
       scale_loaded <= output_config.env_scale;
-      floor_loaded <= output_config.env_floor;
+      floor_loaded <= floor_next;
+      floor_next   <= output_config.env_floor;
     end
   end
 
