// ------------------------------------------------------------------------
// lint.vlt  Lint waivers for the unit lint run
// ------------------------------------------------------------------------

`verilator_config

// Byte offsets are ignored by the register map
lint_off -rule UNUSEDSIGNAL -file "*rtl/register_file.sv" -match "*'reg_address'[1:0]*"

// No register holds more than 16 bits of write data
lint_off -rule UNUSEDSIGNAL -file "*rtl/register_file.sv" -match "*'reg_write_data'[31:16]*"

// A unit alone uses only some of the shared sizes
lint_off -rule UNUSEDPARAM -file "*rtl/erne_pbr_pkg.sv"

// A transfer starts at the first edge with apb_psel, in its setup phase or,
// after presetn, in its access phase, so the bridge has no use for apb_penable
lint_off -rule UNUSEDSIGNAL -file "*rtl/apb_bridge.sv" -match "*'apb_penable'*"
