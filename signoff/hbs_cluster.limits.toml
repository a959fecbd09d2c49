# ------------------------------------------------------------------
# hbs_cluster.limits.toml   specification limits of the hash cluster
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000

[limits]
ir_drop_pct = 0.4                  # cluster share of 1.6% at workload power

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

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
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 1.5:1 outline sized for 52% utilization of the routed standard cells
# and both memories, to the row and site grid
[[goal]]
figure = "die_area_um2"
max    = 1920000
