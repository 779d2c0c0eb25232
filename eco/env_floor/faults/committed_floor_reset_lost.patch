deliberate test bug: rst_n no longer resets the committed ENV_FLOOR, so a
block after rst_n with no register written keeps the floor committed before
the reset. The bench run test=env_floor_register must fail on it.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -184,7 +184,6 @@
       output_config.out_step    <= OUT_STEP_RESET;
       output_config.out_modulus <= OUT_MODULUS_RESET;
       output_config.env_scale   <= ENV_SCALE_RESET;
-      output_config.env_floor   <= ENV_FLOOR_RESET;
       pll_config                <= '0;
     end else if (commit) begin
       pass_config.force_passes  <= control[0];
