deliberate test bug: address 0x034 answers with apb_pslverr as in 1.0, and
writes to ENV_FLOOR are dropped. The bench runs test=registers,
test=reset_both, test=env_floor_levels, test=env_floor_commit and
test=env_floor_register must fail on it.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -101,7 +101,7 @@
   assign word         = reg_address[11:2];
   assign coeff_word   = word >= WORD_COEFF && word < WORD_COEFF + 10'(MAX_COEFFS);
   assign coeff_index  = 4'(word - WORD_COEFF);
-  assign mapped       = word <= WORD_ENV_FLOOR || coeff_word;
+  assign mapped       = word < WORD_ENV_FLOOR || coeff_word;
   assign write_strobe = reg_request && reg_write && mapped;
 
   assign commit         = write_strobe && word == WORD_COMMIT && reg_write_data[0];
