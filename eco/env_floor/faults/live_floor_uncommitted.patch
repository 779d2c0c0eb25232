deliberate test bug: the committed ENV_FLOOR follows the live register
without a commit. The bench runs test=env_floor_commit and
test=env_floor_register must fail on it.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -199,6 +199,8 @@
       output_config.env_scale   <= env_scale;
       output_config.env_floor   <= env_floor;
       pll_config                <= pll_live;
+    end else begin
+      output_config.env_floor   <= env_floor;
     end
   end
 
