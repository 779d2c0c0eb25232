deliberate test bug: ENV_FLOOR keeps only bits 10:0 of a write, so bit 11
reads 0 and a floor of 0x800 or more is lost. The bench runs
test=env_floor_levels and test=env_floor_register must fail on it.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -143,7 +143,7 @@
         WORD_OUT_MODULUS: out_modulus   <= reg_write_data[15:0];
         WORD_ENV_SCALE:   env_scale     <= reg_write_data[15:0];
         WORD_PLL_CONFIG:  pll_live      <= reg_write_data[7:0];
-        WORD_ENV_FLOOR:   env_floor     <= reg_write_data[11:0];
+        WORD_ENV_FLOOR:   env_floor     <= {1'b0, reg_write_data[10:0]};
         default:          ;
       endcase
     end
