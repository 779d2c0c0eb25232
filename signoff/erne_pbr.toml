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
reason  = "held in pclk registers from before the request until the acknowledge returns; clk takes them only after the synchronized request"

[[crossing]]
scheme  = "qualified"
from    = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason  = "loaded in clk one cycle before the acknowledge and held until the next request; pclk takes them after the synchronized acknowledge"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

[power]
mode    = "func"

# Each SRAM counts as accessed, at 2 mA, and the PLL at 4 mA, both at 0.7 V.
macro_mw.fakeram7_256x32 = 1.4
macro_mw.pm_pll          = 2.8

# Generated by 'make power-sources' (flow/power_sources.tcl); do not edit.
# Bumps of 16 um at a 40 um pitch, VDD and VSS alternating, none over the
# PLL; one 12 um bump over the PLL for each of VDDA and VSSA.
sources.VDD  = [["M9", 109.524, 20.780], ["M9", 109.524, 24.780], ["M9", 109.524, 28.780], ["M9", 114.924, 20.780], ["M9", 114.924, 24.780], ["M9", 114.924, 28.780], ["M9", 120.324, 20.780], ["M9", 120.324, 24.780], ["M9", 120.324, 28.780], ["M9", 190.524, 20.780], ["M9", 190.524, 24.780], ["M9", 190.524, 28.780], ["M9", 195.924, 20.780], ["M9", 195.924, 24.780], ["M9", 195.924, 28.780], ["M9", 201.324, 20.780], ["M9", 201.324, 24.780], ["M9", 201.324, 28.780], ["M9", 71.724, 60.780], ["M9", 71.724, 64.780], ["M9", 71.724, 68.780], ["M9", 77.124, 60.780], ["M9", 77.124, 64.780], ["M9", 77.124, 68.780], ["M9", 82.524, 60.780], ["M9", 82.524, 64.780], ["M9", 82.524, 68.780], ["M9", 152.724, 60.780], ["M9", 152.724, 64.780], ["M9", 152.724, 68.780], ["M9", 158.124, 60.780], ["M9", 158.124, 64.780], ["M9", 158.124, 68.780], ["M9", 233.724, 60.780], ["M9", 233.724, 64.780], ["M9", 233.724, 68.780], ["M9", 239.124, 60.780], ["M9", 239.124, 64.780], ["M9", 239.124, 68.780], ["M9", 28.524, 100.780], ["M9", 28.524, 104.780], ["M9", 28.524, 108.780], ["M9", 33.924, 100.780], ["M9", 33.924, 104.780], ["M9", 33.924, 108.780], ["M9", 39.324, 100.780], ["M9", 39.324, 104.780], ["M9", 39.324, 108.780], ["M9", 109.524, 100.780], ["M9", 109.524, 104.780], ["M9", 109.524, 108.780], ["M9", 114.924, 100.780], ["M9", 114.924, 104.780], ["M9", 114.924, 108.780], ["M9", 120.324, 100.780], ["M9", 120.324, 104.780], ["M9", 120.324, 108.780], ["M9", 190.524, 100.780], ["M9", 190.524, 104.780], ["M9", 190.524, 108.780], ["M9", 195.924, 100.780], ["M9", 195.924, 104.780], ["M9", 195.924, 108.780], ["M9", 201.324, 100.780], ["M9", 201.324, 104.780], ["M9", 201.324, 108.780], ["M9", 71.724, 140.780], ["M9", 71.724, 144.780], ["M9", 71.724, 148.780], ["M9", 77.124, 140.780], ["M9", 77.124, 144.780], ["M9", 77.124, 148.780], ["M9", 82.524, 140.780], ["M9", 82.524, 144.780], ["M9", 82.524, 148.780], ["M9", 152.724, 140.780], ["M9", 152.724, 144.780], ["M9", 152.724, 148.780], ["M9", 158.124, 140.780], ["M9", 158.124, 144.780], ["M9", 158.124, 148.780], ["M9", 233.724, 140.780], ["M9", 233.724, 144.780], ["M9", 233.724, 148.780], ["M9", 239.124, 140.780], ["M9", 239.124, 144.780], ["M9", 239.124, 148.780]]
sources.VSS  = [["M9", 69.124, 20.780], ["M9", 69.124, 24.780], ["M9", 69.124, 28.780], ["M9", 74.524, 20.780], ["M9", 74.524, 24.780], ["M9", 74.524, 28.780], ["M9", 79.924, 20.780], ["M9", 79.924, 24.780], ["M9", 79.924, 28.780], ["M9", 150.124, 20.780], ["M9", 150.124, 24.780], ["M9", 150.124, 28.780], ["M9", 155.524, 20.780], ["M9", 155.524, 24.780], ["M9", 155.524, 28.780], ["M9", 160.924, 20.780], ["M9", 160.924, 24.780], ["M9", 160.924, 28.780], ["M9", 231.124, 20.780], ["M9", 231.124, 24.780], ["M9", 231.124, 28.780], ["M9", 236.524, 20.780], ["M9", 236.524, 24.780], ["M9", 236.524, 28.780], ["M9", 241.924, 20.780], ["M9", 241.924, 24.780], ["M9", 241.924, 28.780], ["M9", 31.324, 60.780], ["M9", 31.324, 64.780], ["M9", 31.324, 68.780], ["M9", 36.724, 60.780], ["M9", 36.724, 64.780], ["M9", 36.724, 68.780], ["M9", 42.124, 60.780], ["M9", 42.124, 64.780], ["M9", 42.124, 68.780], ["M9", 112.324, 60.780], ["M9", 112.324, 64.780], ["M9", 112.324, 68.780], ["M9", 117.724, 60.780], ["M9", 117.724, 64.780], ["M9", 117.724, 68.780], ["M9", 193.324, 60.780], ["M9", 193.324, 64.780], ["M9", 193.324, 68.780], ["M9", 198.724, 60.780], ["M9", 198.724, 64.780], ["M9", 198.724, 68.780], ["M9", 69.124, 100.780], ["M9", 69.124, 104.780], ["M9", 69.124, 108.780], ["M9", 74.524, 100.780], ["M9", 74.524, 104.780], ["M9", 74.524, 108.780], ["M9", 79.924, 100.780], ["M9", 79.924, 104.780], ["M9", 79.924, 108.780], ["M9", 150.124, 100.780], ["M9", 150.124, 104.780], ["M9", 150.124, 108.780], ["M9", 155.524, 100.780], ["M9", 155.524, 104.780], ["M9", 155.524, 108.780], ["M9", 160.924, 100.780], ["M9", 160.924, 104.780], ["M9", 160.924, 108.780], ["M9", 231.124, 100.780], ["M9", 231.124, 104.780], ["M9", 231.124, 108.780], ["M9", 236.524, 100.780], ["M9", 236.524, 104.780], ["M9", 236.524, 108.780], ["M9", 241.924, 100.780], ["M9", 241.924, 104.780], ["M9", 241.924, 108.780], ["M9", 31.324, 140.780], ["M9", 31.324, 144.780], ["M9", 31.324, 148.780], ["M9", 36.724, 140.780], ["M9", 36.724, 144.780], ["M9", 36.724, 148.780], ["M9", 42.124, 140.780], ["M9", 42.124, 144.780], ["M9", 42.124, 148.780], ["M9", 112.324, 140.780], ["M9", 112.324, 144.780], ["M9", 112.324, 148.780], ["M9", 117.724, 140.780], ["M9", 117.724, 144.780], ["M9", 117.724, 148.780], ["M9", 193.324, 140.780], ["M9", 193.324, 144.780], ["M9", 193.324, 148.780], ["M9", 198.724, 140.780], ["M9", 198.724, 144.780], ["M9", 198.724, 148.780]]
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
