deliberate test bug: the floor is tested before saturation, on the low 12
bits of the unsaturated word, so a saturated word whose low bits lie below
the floor gives the floor instead of 4,095. The bench run
test=env_floor_levels (case env_floor_saturation) must fail on it.

--- a/rtl/output_unit.sv
+++ b/rtl/output_unit.sv
@@ -719,10 +719,10 @@
   assign below_floor = scaled_level[11:0] < floor_scaled;
 
   always_ff @(posedge gated_clk) begin
-    if (above_range) begin
-      envelope <= 12'hFFF;
-    end else if (below_floor) begin
+    if (below_floor) begin
       envelope <= floor_scaled;
+    end else if (above_range) begin
+      envelope <= 12'hFFF;
     end else begin
       envelope <= scaled_level[11:0];
     end
