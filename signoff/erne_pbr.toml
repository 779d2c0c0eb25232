# ------------------------------------------------------------------------
# erne_pbr.toml  Sign-off configuration of the erne_pbr level
# ------------------------------------------------------------------------

include = "signoff/erne_pbr.limits.toml"
design  = "design.json"

# The flow's work folder and the variant of the final layout: base, or eco
# after the last repairs on the routed database
[vars]
work    = "build/erne_pbr"
variant = "eco"

[files]
synth   = "$work/results/asap7/erne_pbr/base/1_2_yosys.v"
odb     = "$work/results/asap7/erne_pbr/$variant/6_final.odb"
gds     = "$work/results/asap7/erne_pbr/$variant/6_final.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name    = "fakeram7_256x32"
model   = ["tb/erne_pbr_bench_pkg.sv", "tb/fakeram7_256x32_model.sv"]

[[macro]]
name    = "pm_pll"
lef     = "views/pm_pll.lef"
lib     = { slow = "views/pm_pll_ss.lib", typical = "views/pm_pll_tt.lib", fast = "views/pm_pll_ff.lib" }
model   = ["tb/erne_pbr_bench_pkg.sv", "views/pm_pll_model.sv"]

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name    = "func"
sdc     = ["constraints/erne_pbr_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/erne_pbr_shift.sdc"]

# ------------------------------------------------------------------------
# Analog pins, scan and crossings
# ------------------------------------------------------------------------

[[timing.analog_port]]
name    = ["pll_ref", "pll_rf"]
reason  = "reference input and RF output of the PLL, wired straight to the macro"

[[inserted]]
hold    = { scan_en = 0, test_mode = 0 }
ports   = ["scan_in*", "scan_out*"]
stage   = "layout"
reason  = "scan flops and chains are added after placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------
# Constant outputs and unread inputs
# ------------------------------------------------------------------------

[[allow]]
what    = "constant_output"
names   = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]",
           "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
           "apb_prdata[29]", "apb_prdata[31]"]
reason  = "no register has these bits, and ID (0x50425231) is 0 in them; unused bits read 0 (interface 5.2)"

[[allow]]
what    = "unread_input"
names   = ["apb_paddr[0]", "apb_paddr[1]"]
reason  = "byte addresses of 32-bit registers; apb_paddr[1:0] is ignored (interface 5.1)"

[[allow]]
what    = "unread_input"
names   = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
           "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
           "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
           "apb_pwdata[31]"]
reason  = "every writable field lies in bits 15:0 (interface 5.2)"

[[allow]]
what    = "unread_input"
names   = ["apb_penable"]
reason  = "the bridge takes a transfer from its setup phase (apb_psel) and holds apb_pready low for at least three cycles, so the access phase needs no decode of apb_penable"

# ------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme  = "reset"
from    = ["rst_n"]
to      = ["u_clk_reset_sync.stage1"]
modes   = ["func"]
reason  = "rst_n is sampled by a three-stage synchronizer in assertion and release, so that fe_ready changes only on clk"

[[crossing]]
scheme  = "reset"
from    = ["presetn"]
to      = ["u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2"]
modes   = ["func"]
reason  = "presetn asserts the pclk reset asynchronously and is released through two stages"

[[crossing]]
scheme  = "synchroniser"
from    = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason  = "four-phase request and acknowledge of the APB bridge, each through a two-stage sync_cell"

[[crossing]]
scheme  = "synchroniser"
from    = ["u_apb_bridge.clk_reset_flag", "u_apb_bridge.pclk_reset_flag"]
reason  = "level that one domain is in reset, through a two-stage sync_cell, so that the other side refuses or ends a transfer"

[[crossing]]
scheme  = "synchroniser"
from    = ["u_pll.lock"]
reason  = "asynchronous lock flag of the PLL, through a two-stage sync_cell into clk"

[[crossing]]
scheme  = "qualified"
from    = ["u_apb_bridge.reg_address", "u_apb_bridge.reg_write", "u_apb_bridge.reg_write_data"]
reason  = "loaded in pclk at the edge that raises the request (APB_IDLE with apb_psel) and held until the acknowledge returns; clk takes them two synchronizer edges later at the earliest, and the func constraints bound the paths to 889 ps"

[[crossing]]
scheme  = "qualified"
from    = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason  = "loaded in clk at the edge that raises the acknowledge (REG_CAPTURE) and held until the next request; pclk takes them two synchronizer edges later at the earliest, and the func constraints bound the paths to 889 ps"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

[power]
mode    = "func"

# Each SRAM counts as accessed, at 2 mA, and the PLL at 4 mA, both at 0.7 V.
macro_mw.fakeram7_256x32 = 1.4
macro_mw.pm_pll          = 2.8

# Generated by 'make power-sources' (flow/power_sources.tcl); do not edit.
# Bumps of 16 um at a 40 um pitch, 7 columns by 4 rows, VDD and VSS in a
# checkerboard with VDD on the northern corners, none over the PLL (14 VDD,
# 13 VSS); one 12 um bump over the PLL for each of VDDA and VSSA.
sources.VDD  = [["M9", 50.124, 20.780], ["M9", 50.124, 24.780], ["M9", 50.124, 28.780], ["M9", 55.524, 20.780], ["M9", 55.524, 24.780], ["M9", 55.524, 28.780], ["M9", 60.924, 20.780], ["M9", 60.924, 24.780], ["M9", 60.924, 28.780], ["M9", 131.124, 20.780], ["M9", 131.124, 24.780], ["M9", 131.124, 28.780], ["M9", 136.524, 20.780], ["M9", 136.524, 24.780], ["M9", 136.524, 28.780], ["M9", 141.924, 20.780], ["M9", 141.924, 24.780], ["M9", 141.924, 28.780], ["M9", 212.124, 20.780], ["M9", 212.124, 24.780], ["M9", 212.124, 28.780], ["M9", 217.524, 20.780], ["M9", 217.524, 24.780], ["M9", 217.524, 28.780], ["M9", 12.324, 60.780], ["M9", 12.324, 64.780], ["M9", 12.324, 68.780], ["M9", 17.724, 60.780], ["M9", 17.724, 64.780], ["M9", 17.724, 68.780], ["M9", 93.324, 60.780], ["M9", 93.324, 64.780], ["M9", 93.324, 68.780], ["M9", 98.724, 60.780], ["M9", 98.724, 64.780], ["M9", 98.724, 68.780], ["M9", 168.924, 60.780], ["M9", 168.924, 64.780], ["M9", 168.924, 68.780], ["M9", 174.324, 60.780], ["M9", 174.324, 64.780], ["M9", 174.324, 68.780], ["M9", 179.724, 60.780], ["M9", 179.724, 64.780], ["M9", 179.724, 68.780], ["M9", 249.924, 60.780], ["M9", 249.924, 64.780], ["M9", 249.924, 68.780], ["M9", 255.324, 60.780], ["M9", 255.324, 64.780], ["M9", 255.324, 68.780], ["M9", 260.724, 60.780], ["M9", 260.724, 64.780], ["M9", 260.724, 68.780], ["M9", 50.124, 100.780], ["M9", 50.124, 104.780], ["M9", 50.124, 108.780], ["M9", 55.524, 100.780], ["M9", 55.524, 104.780], ["M9", 55.524, 108.780], ["M9", 60.924, 100.780], ["M9", 60.924, 104.780], ["M9", 60.924, 108.780], ["M9", 131.124, 100.780], ["M9", 131.124, 104.780], ["M9", 131.124, 108.780], ["M9", 136.524, 100.780], ["M9", 136.524, 104.780], ["M9", 136.524, 108.780], ["M9", 141.924, 100.780], ["M9", 141.924, 104.780], ["M9", 141.924, 108.780], ["M9", 212.124, 100.780], ["M9", 212.124, 104.780], ["M9", 212.124, 108.780], ["M9", 217.524, 100.780], ["M9", 217.524, 104.780], ["M9", 217.524, 108.780], ["M9", 12.324, 140.780], ["M9", 12.324, 144.780], ["M9", 12.324, 148.780], ["M9", 17.724, 140.780], ["M9", 17.724, 144.780], ["M9", 17.724, 148.780], ["M9", 93.324, 140.780], ["M9", 93.324, 144.780], ["M9", 93.324, 148.780], ["M9", 98.724, 140.780], ["M9", 98.724, 144.780], ["M9", 98.724, 148.780], ["M9", 168.924, 140.780], ["M9", 168.924, 144.780], ["M9", 168.924, 148.780], ["M9", 174.324, 140.780], ["M9", 174.324, 144.780], ["M9", 174.324, 148.780], ["M9", 179.724, 140.780], ["M9", 179.724, 144.780], ["M9", 179.724, 148.780], ["M9", 249.924, 140.780], ["M9", 249.924, 144.780], ["M9", 249.924, 148.780], ["M9", 255.324, 140.780], ["M9", 255.324, 144.780], ["M9", 255.324, 148.780], ["M9", 260.724, 140.780], ["M9", 260.724, 144.780], ["M9", 260.724, 148.780]]
sources.VSS  = [["M9", 90.724, 20.780], ["M9", 90.724, 24.780], ["M9", 90.724, 28.780], ["M9", 96.124, 20.780], ["M9", 96.124, 24.780], ["M9", 96.124, 28.780], ["M9", 101.524, 20.780], ["M9", 101.524, 24.780], ["M9", 101.524, 28.780], ["M9", 171.724, 20.780], ["M9", 171.724, 24.780], ["M9", 171.724, 28.780], ["M9", 177.124, 20.780], ["M9", 177.124, 24.780], ["M9", 177.124, 28.780], ["M9", 182.524, 20.780], ["M9", 182.524, 24.780], ["M9", 182.524, 28.780], ["M9", 252.724, 20.780], ["M9", 252.724, 24.780], ["M9", 252.724, 28.780], ["M9", 258.124, 20.780], ["M9", 258.124, 24.780], ["M9", 258.124, 28.780], ["M9", 52.924, 60.780], ["M9", 52.924, 64.780], ["M9", 52.924, 68.780], ["M9", 58.324, 60.780], ["M9", 58.324, 64.780], ["M9", 58.324, 68.780], ["M9", 128.524, 60.780], ["M9", 128.524, 64.780], ["M9", 128.524, 68.780], ["M9", 133.924, 60.780], ["M9", 133.924, 64.780], ["M9", 133.924, 68.780], ["M9", 139.324, 60.780], ["M9", 139.324, 64.780], ["M9", 139.324, 68.780], ["M9", 209.524, 60.780], ["M9", 209.524, 64.780], ["M9", 209.524, 68.780], ["M9", 214.924, 60.780], ["M9", 214.924, 64.780], ["M9", 214.924, 68.780], ["M9", 220.324, 60.780], ["M9", 220.324, 64.780], ["M9", 220.324, 68.780], ["M9", 9.724, 100.780], ["M9", 9.724, 104.780], ["M9", 9.724, 108.780], ["M9", 15.124, 100.780], ["M9", 15.124, 104.780], ["M9", 15.124, 108.780], ["M9", 20.524, 100.780], ["M9", 20.524, 104.780], ["M9", 20.524, 108.780], ["M9", 90.724, 100.780], ["M9", 90.724, 104.780], ["M9", 90.724, 108.780], ["M9", 96.124, 100.780], ["M9", 96.124, 104.780], ["M9", 96.124, 108.780], ["M9", 101.524, 100.780], ["M9", 101.524, 104.780], ["M9", 101.524, 108.780], ["M9", 171.724, 100.780], ["M9", 171.724, 104.780], ["M9", 171.724, 108.780], ["M9", 177.124, 100.780], ["M9", 177.124, 104.780], ["M9", 177.124, 108.780], ["M9", 182.524, 100.780], ["M9", 182.524, 104.780], ["M9", 182.524, 108.780], ["M9", 252.724, 100.780], ["M9", 252.724, 104.780], ["M9", 252.724, 108.780], ["M9", 258.124, 100.780], ["M9", 258.124, 104.780], ["M9", 258.124, 108.780], ["M9", 52.924, 140.780], ["M9", 52.924, 144.780], ["M9", 52.924, 148.780], ["M9", 58.324, 140.780], ["M9", 58.324, 144.780], ["M9", 58.324, 148.780], ["M9", 128.524, 140.780], ["M9", 128.524, 144.780], ["M9", 128.524, 148.780], ["M9", 133.924, 140.780], ["M9", 133.924, 144.780], ["M9", 133.924, 148.780], ["M9", 139.324, 140.780], ["M9", 139.324, 144.780], ["M9", 139.324, 148.780], ["M9", 209.524, 140.780], ["M9", 209.524, 144.780], ["M9", 209.524, 148.780], ["M9", 214.924, 140.780], ["M9", 214.924, 144.780], ["M9", 214.924, 148.780], ["M9", 220.324, 140.780], ["M9", 220.324, 144.780], ["M9", 220.324, 148.780]]
sources.VDDA = [["M9", 20.232, 29.760], ["M9", 20.232, 32.760], ["M9", 20.232, 35.760], ["M9", 25.632, 29.760], ["M9", 25.632, 32.760], ["M9", 25.632, 35.760]]
sources.VSSA = [["M9", 23.032, 14.760], ["M9", 23.032, 17.760], ["M9", 23.032, 20.760], ["M9", 28.432, 14.760], ["M9", 28.432, 17.760], ["M9", 28.432, 20.760]]

# ------------------------------------------------------------------------
# Project goals
# ------------------------------------------------------------------------

[[goal]]
figure  = "bench_pass_cycles"
max     = 1080

[[goal]]
figure  = "bench_envelope_latency_cycles"
max     = 23

[[goal]]
figure  = "bench_fcw_latency_cycles"
max     = 23

[[goal]]
figure  = "output_latency_difference"
value   = "bench_envelope_latency_cycles - bench_fcw_latency_cycles"
min     = 0
max     = 0

# ------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/pll_pin_off_grid.patch"
command = "python3 tests/check_pll_views.py"
says    = "off the M5 track grid"

# The PLL's slow view with 1.000 ns of hold at its data pins: the own check
# of the PLL pins must fail on the final layout.
[[fault]]
patch   = "tests/faults/pll_pin_hold_miss.patch"
command = "make own-pll-slow"
says    = "pll_pin_report: FAIL at corner slow"
needs   = ["$work/results/asap7/erne_pbr/eco/6_final.odb", "$work/results/asap7/erne_pbr/eco/6_final.spef"]

[[fault]]
patch   = "tests/faults/sdc_unmatched_pin.patch"
command = "make ci-check-flow"
says    = "not found"
needs   = ["$work/results/asap7/erne_pbr/base/3_place.odb"]

[[fault]]
patch   = "tests/faults/sdc_env_unconstrained.patch"
command = "make ci-check-flow"
says    = "unconstrained endpoints: env_valid"
needs   = ["$work/results/asap7/erne_pbr/base/3_place.odb"]

[[fault]]
patch   = "tests/faults/lag_multiple_of_four.patch"
command = "bash scripts/check_taps.sh"
says    = "FAIL"

[[fault]]
patch   = "tests/faults/scan_chain_skip.patch"
command = "python3 scripts/scan_shift.py tests/cases/scan_chains/scan_chains.v --report tests/cases/scan_chains/scan_chains.rpt --chains 2 --pclk-chains 1"
says    = "feeds 2 scan inputs"

[[fault]]
patch   = "tests/faults/scan_gate_shut.patch"
command = "python3 scripts/scan_shift.py tests/cases/scan_chains/scan_chains.v --report tests/cases/scan_chains/scan_chains.rpt --chains 2 --pclk-chains 1"
says    = "not back at scan_out[0]"

[[fault]]
patch   = "tests/faults/reset_x_half_full.patch"
command = "bash scripts/reset_x.sh"
says    = "fe_ready is x"

[[fault]]
patch   = "tests/faults/reset_x_env_valid.patch"
command = "bash scripts/reset_x.sh"
says    = "env_valid in reset is x"

# Mutants that the block's bench cannot reach, caught by the unit benches

[[fault]]
patch   = "tests/faults/mutant_flag_saturation.patch"
command = "bash tests/unit/run_units.sh build/units/fault"
says    = "FAIL  envelope_unit_tb"

[[fault]]
patch   = "tests/faults/mutant_apb_hold_ack.patch"
command = "bash tests/unit/run_units.sh build/units/fault"
says    = "FAIL  apb_ratio_tb"

[[fault]]
patch   = "tests/faults/mutant_gate_enable.patch"
command = "bash tests/unit/run_units.sh build/units/fault"
says    = "FAIL  output_unit_tb"
