# ------------------------------------------------------------------------
# erne_pbr_env_floor.limits.toml  Sign-off limits of the envelope floor ECO
# ------------------------------------------------------------------------

kind           = "block"
kit            = "asap7"
cells          = 100000             # twice the planned 50,000

[limits]
ir_drop_pct    = 2.0                # VDD, VSS, VDDA and VSSA alike

[routing]
top_layer      = "M7"               # M8 and M9 carry power only

# ------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------------

[[timing.port]]
name           = ["fe_*"]
modes          = ["func"]
input_ns       = [0.0, 0.370]
output_ns      = [0.0, 0.370]

[[timing.port]]
name           = ["env_*"]
modes          = ["func"]
output_ns      = [0.0, 0.450]

[[timing.port]]
name           = ["apb_*"]
modes          = ["func"]
input_ns       = [0.0, 4.0]
output_ns      = [0.0, 4.0]

[[timing.port]]
name           = ["*"]
modes          = ["func", "shift"]
input_pct      = [0.0, 40.0]
output_pct     = [0.0, 40.0]
driver         = "BUFx4_ASAP7_75t_R"
load_ff        = 5.0

# ------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------

[[goal]]
figure         = "bench_block_cycles"   # four passes, front end never idle
max            = 4687

# ------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------

[[goal]]
figure         = "die_area_um2"         # 1.6:1 at 48% of the frozen netlist
max            = 46001
