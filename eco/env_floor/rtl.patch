diff --git a/rtl/erne_pbr_pkg.sv b/rtl/erne_pbr_pkg.sv
index 010aa28..5fd58ce 100644
--- a/rtl/erne_pbr_pkg.sv
+++ b/rtl/erne_pbr_pkg.sv
@@ -24,7 +24,11 @@ package erne_pbr_pkg;
   } pass_config_t;
 
   // Committed output fields
+  // The floor, added in 1.1, is the first member and so takes the new top
+  // bits: the fields of 1.0 keep their bit positions, and their registers
+  // their names.
   typedef struct packed {
+    logic [11:0]                  env_floor;
     logic [15:0]                  out_step;
     logic [15:0]                  out_modulus;
     logic [15:0]                  env_scale;
diff --git a/rtl/output_unit.sv b/rtl/output_unit.sv
index 731d4e6..a9d2e62 100644
--- a/rtl/output_unit.sv
+++ b/rtl/output_unit.sv
@@ -160,16 +160,19 @@ module output_unit
   logic [15:0] rate_step;
   logic [16:0] rate_gap;
   logic [15:0] scale_loaded;
+  logic [11:0] floor_loaded;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       rate_step    <= '0;
       rate_gap     <= '0;
       scale_loaded <= '0;
+      floor_loaded <= '0;
     end else if (config_load) begin
       rate_step    <= output_config.out_step;
       rate_gap     <= {1'b0, output_config.out_modulus} - {1'b0, output_config.out_step};
       scale_loaded <= output_config.env_scale;
+      floor_loaded <= output_config.env_floor;
     end
   end
 
@@ -625,21 +628,29 @@ module output_unit
   // Envelope scaling
   // ----------------------------------------------------------------------
 
-  // The scale of a block applies from its first sample, so the last samples
-  // of the previous block still in the CORDIC keep the previous scale.
+  // The scale and floor of a block apply from its first sample, so the last
+  // samples of the previous block still in the CORDIC keep the previous ones.
+  // The floor takes the scale's registers and strobes, so that one commit
+  // never reaches a sample with only one of the two.
   logic [15:0] scale_active;
   logic [15:0] scale_used;
   logic [17:0] scale_magnitude;
   logic [19:0] scale_triple;
   logic [15:0] scale_factor;
+  logic [11:0] floor_active;
+  logic [11:0] floor_used;
+  logic [11:0] floor_selected;
 
   assign scale_used = cordic_tag[TAG_FIRST] ? scale_loaded : scale_active;
+  assign floor_used = cordic_tag[TAG_FIRST] ? floor_loaded : floor_active;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       scale_active <= '0;
+      floor_active <= '0;
     end else if (cordic_tag[TAG_FIRST]) begin
       scale_active <= scale_loaded;
+      floor_active <= floor_loaded;
     end
   end
 
@@ -648,6 +659,7 @@ module output_unit
     scale_magnitude <= magnitude;
     scale_triple    <= {2'b00, magnitude} + {1'b0, magnitude, 1'b0};
     scale_factor    <= scale_used;
+    floor_selected  <= floor_used;
   end
 
   // Eight digit rows to three
@@ -658,6 +670,7 @@ module output_unit
   logic [67:0]      digit_second_b;
   logic [67:0]      digit_third;
   logic [2:0][33:0] product_rows;
+  logic [11:0]      floor_product;
 
   always_comb begin
     for (int digit = 0; digit < 8; digit++) begin
@@ -677,7 +690,8 @@ module output_unit
   assign digit_third    = compress_34(digit_second_a[67:34], digit_second_a[33:0], digit_second_b[67:34]);
 
   always_ff @(posedge gated_clk) begin
-    product_rows <= {digit_second_b[33:0], digit_third};
+    product_rows  <= {digit_second_b[33:0], digit_third};
+    floor_product <= floor_selected;
   end
 
   // Sum and rounding of the shift by 16
@@ -685,6 +699,7 @@ module output_unit
   logic [67:0] product_rounded;
   logic [33:0] scaled_sum;
   logic [17:0] scaled_level;
+  logic [11:0] floor_scaled;
   logic [11:0] envelope;
 
   assign product_pair    = compress_34(product_rows[0], product_rows[1], product_rows[2]);
@@ -693,11 +708,24 @@ module output_unit
 
   always_ff @(posedge gated_clk) begin
     scaled_level <= 18'(scaled_sum >> 16);
+    floor_scaled <= floor_product;
   end
 
-  // Limit to 12 bits
+  // Limit to 12 bits, then raise to the floor
+  logic above_range;
+  logic below_floor;
+
+  assign above_range = |scaled_level[17:12];
+  assign below_floor = scaled_level[11:0] < floor_scaled;
+
   always_ff @(posedge gated_clk) begin
-    envelope <= (|scaled_level[17:12]) ? 12'hFFF : scaled_level[11:0];
+    if (above_range) begin
+      envelope <= 12'hFFF;
+    end else if (below_floor) begin
+      envelope <= floor_scaled;
+    end else begin
+      envelope <= scaled_level[11:0];
+    end
   end
 
   // ----------------------------------------------------------------------
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index d3eb667..a5e10c7 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -51,6 +51,7 @@ module register_file
   localparam logic [9:0] WORD_STATUS      = 10'h00A;
   localparam logic [9:0] WORD_BLOCKS_DONE = 10'h00B;
   localparam logic [9:0] WORD_LAST_RESULT = 10'h00C;
+  localparam logic [9:0] WORD_ENV_FLOOR   = 10'h00D;
   localparam logic [9:0] WORD_COEFF       = 10'h010;
 
   // Reset values
@@ -62,6 +63,7 @@ module register_file
   localparam logic [15:0] OUT_STEP_RESET      = 16'h0800;
   localparam logic [15:0] OUT_MODULUS_RESET   = 16'h249F;
   localparam logic [15:0] ENV_SCALE_RESET     = 16'h136E;
+  localparam logic [11:0] ENV_FLOOR_RESET     = 12'h000;
   localparam logic [15:0] CENTRE_TAP_RESET    = (REFILTER_TAPS % 2 == 0) ? 16'd8192 : 16'd16384;
 
   // Only the centre tap is non-zero at reset
@@ -99,7 +101,7 @@ module register_file
   assign word         = reg_address[11:2];
   assign coeff_word   = word >= WORD_COEFF && word < WORD_COEFF + 10'(MAX_COEFFS);
   assign coeff_index  = 4'(word - WORD_COEFF);
-  assign mapped       = word <= WORD_LAST_RESULT || coeff_word;
+  assign mapped       = word <= WORD_ENV_FLOOR || coeff_word;
   assign write_strobe = reg_request && reg_write && mapped;
 
   assign commit         = write_strobe && word == WORD_COMMIT && reg_write_data[0];
@@ -116,6 +118,7 @@ module register_file
   logic [15:0] out_step;
   logic [15:0] out_modulus;
   logic [15:0] env_scale;
+  logic [11:0] env_floor;
   logic [7:0]  pll_live;
   logic [MAX_COEFFS-1:0][15:0] coeff;
 
@@ -128,6 +131,7 @@ module register_file
       out_step      <= OUT_STEP_RESET;
       out_modulus   <= OUT_MODULUS_RESET;
       env_scale     <= ENV_SCALE_RESET;
+      env_floor     <= ENV_FLOOR_RESET;
       pll_live      <= '0;
     end else if (write_strobe) begin
       case (word)
@@ -139,6 +143,7 @@ module register_file
         WORD_OUT_MODULUS: out_modulus   <= reg_write_data[15:0];
         WORD_ENV_SCALE:   env_scale     <= reg_write_data[15:0];
         WORD_PLL_CONFIG:  pll_live      <= reg_write_data[7:0];
+        WORD_ENV_FLOOR:   env_floor     <= reg_write_data[11:0];
         default:          ;
       endcase
     end
@@ -179,6 +184,7 @@ module register_file
       output_config.out_step    <= OUT_STEP_RESET;
       output_config.out_modulus <= OUT_MODULUS_RESET;
       output_config.env_scale   <= ENV_SCALE_RESET;
+      output_config.env_floor   <= ENV_FLOOR_RESET;
       pll_config                <= '0;
     end else if (commit) begin
       pass_config.force_passes  <= control[0];
@@ -191,6 +197,7 @@ module register_file
       output_config.out_step    <= out_step;
       output_config.out_modulus <= out_modulus;
       output_config.env_scale   <= env_scale;
+      output_config.env_floor   <= env_floor;
       pll_config                <= pll_live;
     end
   end
@@ -265,6 +272,7 @@ module register_file
       WORD_STATUS:      read_value = {28'd0, output_active, underrun, pll_lock, commit_pending};
       WORD_BLOCKS_DONE: read_value = {16'd0, blocks_done};
       WORD_LAST_RESULT: read_value = {16'd0, last_result};
+      WORD_ENV_FLOOR:   read_value = {20'd0, env_floor};
       default:          read_value = '0;
     endcase
     if (coeff_word) begin
