deliberate test bug: the envelope word is no longer raised to ENV_FLOOR. The
bench runs test=env_floor_levels, test=env_floor_commit and
test=env_floor_register must fail on it.

--- a/rtl/output_unit.sv
+++ b/rtl/output_unit.sv
@@ -716,7 +716,7 @@
   logic below_floor;
 
   assign above_range = |scaled_level[17:12];
-  assign below_floor = scaled_level[11:0] < floor_scaled;
+  assign below_floor = 1'b0;
 
   always_ff @(posedge gated_clk) begin
     if (above_range) begin
