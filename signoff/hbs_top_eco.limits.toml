# ------------------------------------------------------------------
# hbs_top_eco.limits.toml   specification limits of the top after an ECO
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000                      # twice the planned 12,000

[limits]
ir_drop_pct = 1.2                  # top share of 1.6% at workload power

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
corner = "slow_1p08V_125C"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "host_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "job_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "end_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_keygen_cycles"     # FIGURE keygen_cycles, workload run
max    = 25000

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 1.6:1 outline set by the row of four clusters at their 52% outline,
# channels of 30 um or less between them, and the edge clearances
[[goal]]
figure = "die_area_um2"
max    = 30500000
