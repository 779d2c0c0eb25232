// ------------------------------------------------------------------------
// reset_x_bench_pkg.sv  Model record for the four-state reset bench
// ------------------------------------------------------------------------

// The SRAM and PLL models import the bench package by this name. The full
// package does not elaborate in Icarus, so this file declares only what the
// models use and is compiled in its place.
package erne_pbr_bench_pkg;

  // ----------------------------------------------------------------------
  // Time base
  // ----------------------------------------------------------------------

  longint unsigned bench_cycle = 0;

  // ----------------------------------------------------------------------
  // PLL record
  // ----------------------------------------------------------------------

  int unsigned     pll_strobe_count = 0;
  logic [15:0]     pll_fcw_log      [0:65535];
  longint unsigned pll_strobe_cycle [0:65535];
  logic [7:0]      pll_cfg_seen;
  logic            pll_lock_level = 1'b0;
  int unsigned     pll_x_errors = 0;

  // ----------------------------------------------------------------------
  // SRAM record
  // ----------------------------------------------------------------------

  int unsigned     sram_count = 0;
  int unsigned     sram_x_errors = 0;
  longint unsigned sram_first_x_cycle = 0;
  bit              sram_armed = 0;

  function automatic int sram_register(string path);
    sram_count++;
    return int'(sram_count) - 1;
  endfunction

  function automatic void sram_note_access(int id, bit write, int address);
  endfunction

  // Enable or address unknown at an edge, which the model answers by
  // clearing the whole array to unknown
  function automatic void sram_note_x(int id);
    if (sram_armed) begin
      if (sram_x_errors == 0) begin
        sram_first_x_cycle = bench_cycle;
      end
      sram_x_errors++;
    end
  endfunction

endpackage
