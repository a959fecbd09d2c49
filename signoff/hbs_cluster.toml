# ------------------------------------------------------------------
# hbs_cluster.toml   sign-off configuration of the hash cluster
# ------------------------------------------------------------------

include = "signoff/hbs_cluster.limits.toml"
design  = "designs/hbs_cluster.json"

[files]
synth = "build/hbs_cluster/1_synth.v"
def   = "build/hbs_cluster/11_final.def"
gds   = "build/hbs_cluster/hbs_cluster.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hbs_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hbs_cluster_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets of the partition
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched in the layout"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-flop synchronizer"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The committed text views, which make handoff-commit copies from the
# views that make handoff wrote
[[rebuilt]]
committed = "handoff/hbs_cluster/*.lef"
built     = "build/handoff/hbs_cluster/*.lef"

[[rebuilt]]
committed = "handoff/hbs_cluster/*.lib"
built     = "build/handoff/hbs_cluster/*.lib"

[[rebuilt]]
committed = "handoff/hbs_cluster/*.sdc"
built     = "build/handoff/hbs_cluster/*.sdc"

# Supply sources, written by flow/power_sources.tcl
# the top's TopVia2 arrays on the TopMetal1 straps that every copy shares
[power]
# Power over the workload run's saturated window, every lane busy,
# whose start and end the bench prints
from_ns = "saturated_from_ns"
to_ns   = "saturated_to_ns"
sources.VDD = [
  ["TopMetal1",     59.08,     19.70],
  ["TopMetal1",    134.68,     19.70],
  ["TopMetal1",    210.28,     19.70],
  ["TopMetal1",    285.88,     19.70],
  ["TopMetal1",    361.48,     19.70],
  ["TopMetal1",    437.08,     19.70],
  ["TopMetal1",    512.68,     19.70],
  ["TopMetal1",    588.28,     19.70],
  ["TopMetal1",    663.88,     19.70],
  ["TopMetal1",    739.48,     19.70],
  ["TopMetal1",    815.08,     19.70],
  ["TopMetal1",    890.68,     19.70],
  ["TopMetal1",    966.28,     19.70],
  ["TopMetal1",   1041.88,     19.70],
  ["TopMetal1",   1117.48,     19.70],
  ["TopMetal1",   1193.08,     19.70],
  ["TopMetal1",   1268.68,     19.70],
  ["TopMetal1",   1344.28,     19.70],
  ["TopMetal1",   1419.88,     19.70],
  ["TopMetal1",   1495.48,     19.70],
  ["TopMetal1",   1571.08,     19.70],
  ["TopMetal1",   1646.68,     19.70],
  ["TopMetal1",     59.08,     58.06],
  ["TopMetal1",    285.88,     58.06],
  ["TopMetal1",    512.68,     58.06],
  ["TopMetal1",    739.48,     58.06],
  ["TopMetal1",    966.28,     58.06],
  ["TopMetal1",   1193.08,     58.06],
  ["TopMetal1",   1419.88,     58.06],
  ["TopMetal1",   1646.68,     58.06],
  ["TopMetal1",     59.08,     79.70],
  ["TopMetal1",    134.68,     79.70],
  ["TopMetal1",    210.28,     79.70],
  ["TopMetal1",    285.88,     79.70],
  ["TopMetal1",    361.48,     79.70],
  ["TopMetal1",    437.08,     79.70],
  ["TopMetal1",    512.68,     79.70],
  ["TopMetal1",    588.28,     79.70],
  ["TopMetal1",    663.88,     79.70],
  ["TopMetal1",    739.48,     79.70],
  ["TopMetal1",    815.08,     79.70],
  ["TopMetal1",    890.68,     79.70],
  ["TopMetal1",    966.28,     79.70],
  ["TopMetal1",   1041.88,     79.70],
  ["TopMetal1",   1117.48,     79.70],
  ["TopMetal1",   1193.08,     79.70],
  ["TopMetal1",   1268.68,     79.70],
  ["TopMetal1",   1344.28,     79.70],
  ["TopMetal1",   1419.88,     79.70],
  ["TopMetal1",   1495.48,     79.70],
  ["TopMetal1",   1571.08,     79.70],
  ["TopMetal1",   1646.68,     79.70],
  ["TopMetal1",     59.08,     98.64],
  ["TopMetal1",    285.88,     98.64],
  ["TopMetal1",    512.68,     98.64],
  ["TopMetal1",    739.48,     98.64],
  ["TopMetal1",    966.28,     98.64],
  ["TopMetal1",   1193.08,     98.64],
  ["TopMetal1",   1419.88,     98.64],
  ["TopMetal1",   1646.68,     98.64],
  ["TopMetal1",     59.08,    118.94],
  ["TopMetal1",    285.88,    118.94],
  ["TopMetal1",    512.68,    118.94],
  ["TopMetal1",    739.48,    118.94],
  ["TopMetal1",    966.28,    118.94],
  ["TopMetal1",   1193.08,    118.94],
  ["TopMetal1",   1419.88,    118.94],
  ["TopMetal1",   1646.68,    118.94],
  ["TopMetal1",     59.08,    139.70],
  ["TopMetal1",    134.68,    139.70],
  ["TopMetal1",    210.28,    139.70],
  ["TopMetal1",    285.88,    139.70],
  ["TopMetal1",    361.48,    139.70],
  ["TopMetal1",    437.08,    139.70],
  ["TopMetal1",    512.68,    139.70],
  ["TopMetal1",    588.28,    139.70],
  ["TopMetal1",    663.88,    139.70],
  ["TopMetal1",    739.48,    139.70],
  ["TopMetal1",    815.08,    139.70],
  ["TopMetal1",    890.68,    139.70],
  ["TopMetal1",    966.28,    139.70],
  ["TopMetal1",   1041.88,    139.70],
  ["TopMetal1",   1117.48,    139.70],
  ["TopMetal1",   1193.08,    139.70],
  ["TopMetal1",   1268.68,    139.70],
  ["TopMetal1",   1344.28,    139.70],
  ["TopMetal1",   1419.88,    139.70],
  ["TopMetal1",   1495.48,    139.70],
  ["TopMetal1",   1571.08,    139.70],
  ["TopMetal1",   1646.68,    139.70],
  ["TopMetal1",     59.08,    159.51],
  ["TopMetal1",    285.88,    159.51],
  ["TopMetal1",    512.68,    159.51],
  ["TopMetal1",    739.48,    159.51],
  ["TopMetal1",    966.28,    159.51],
  ["TopMetal1",   1193.08,    159.51],
  ["TopMetal1",   1419.88,    159.51],
  ["TopMetal1",   1646.68,    159.51],
  ["TopMetal1",     59.08,    179.81],
  ["TopMetal1",    285.88,    179.81],
  ["TopMetal1",    512.68,    179.81],
  ["TopMetal1",    739.48,    179.81],
  ["TopMetal1",    966.28,    179.81],
  ["TopMetal1",   1193.08,    179.81],
  ["TopMetal1",   1419.88,    179.81],
  ["TopMetal1",   1646.68,    179.81],
  ["TopMetal1",     59.08,    199.70],
  ["TopMetal1",    134.68,    199.70],
  ["TopMetal1",    210.28,    199.70],
  ["TopMetal1",    285.88,    199.70],
  ["TopMetal1",    361.48,    199.70],
  ["TopMetal1",    437.08,    199.70],
  ["TopMetal1",    512.68,    199.70],
  ["TopMetal1",    588.28,    199.70],
  ["TopMetal1",    663.88,    199.70],
  ["TopMetal1",    739.48,    199.70],
  ["TopMetal1",    815.08,    199.70],
  ["TopMetal1",    890.68,    199.70],
  ["TopMetal1",    966.28,    199.70],
  ["TopMetal1",   1041.88,    199.70],
  ["TopMetal1",   1117.48,    199.70],
  ["TopMetal1",   1193.08,    199.70],
  ["TopMetal1",   1268.68,    199.70],
  ["TopMetal1",   1344.28,    199.70],
  ["TopMetal1",   1419.88,    199.70],
  ["TopMetal1",   1495.48,    199.70],
  ["TopMetal1",   1571.08,    199.70],
  ["TopMetal1",   1646.68,    199.70],
  ["TopMetal1",     59.08,    220.38],
  ["TopMetal1",    285.88,    220.38],
  ["TopMetal1",    512.68,    220.38],
  ["TopMetal1",    739.48,    220.38],
  ["TopMetal1",    966.28,    220.38],
  ["TopMetal1",   1193.08,    220.38],
  ["TopMetal1",   1419.88,    220.38],
  ["TopMetal1",   1646.68,    220.38],
  ["TopMetal1",     59.08,    240.68],
  ["TopMetal1",    285.88,    240.68],
  ["TopMetal1",    512.68,    240.68],
  ["TopMetal1",    739.48,    240.68],
  ["TopMetal1",    966.28,    240.68],
  ["TopMetal1",   1193.08,    240.68],
  ["TopMetal1",   1419.88,    240.68],
  ["TopMetal1",   1646.68,    240.68],
  ["TopMetal1",     59.08,    259.70],
  ["TopMetal1",    134.68,    259.70],
  ["TopMetal1",    210.28,    259.70],
  ["TopMetal1",    285.88,    259.70],
  ["TopMetal1",    361.48,    259.70],
  ["TopMetal1",    437.08,    259.70],
  ["TopMetal1",    512.68,    259.70],
  ["TopMetal1",    588.28,    259.70],
  ["TopMetal1",    663.88,    259.70],
  ["TopMetal1",    739.48,    259.70],
  ["TopMetal1",    815.08,    259.70],
  ["TopMetal1",    890.68,    259.70],
  ["TopMetal1",    966.28,    259.70],
  ["TopMetal1",   1041.88,    259.70],
  ["TopMetal1",   1117.48,    259.70],
  ["TopMetal1",   1193.08,    259.70],
  ["TopMetal1",   1268.68,    259.70],
  ["TopMetal1",   1344.28,    259.70],
  ["TopMetal1",   1419.88,    259.70],
  ["TopMetal1",   1495.48,    259.70],
  ["TopMetal1",   1571.08,    259.70],
  ["TopMetal1",   1646.68,    259.70],
  ["TopMetal1",     59.08,    281.25],
  ["TopMetal1",    285.88,    281.25],
  ["TopMetal1",    512.68,    281.25],
  ["TopMetal1",    739.48,    281.25],
  ["TopMetal1",    966.28,    281.25],
  ["TopMetal1",   1193.08,    281.25],
  ["TopMetal1",   1419.88,    281.25],
  ["TopMetal1",   1646.68,    281.25],
  ["TopMetal1",     59.08,    301.55],
  ["TopMetal1",    285.88,    301.55],
  ["TopMetal1",    512.68,    301.55],
  ["TopMetal1",    739.48,    301.55],
  ["TopMetal1",    966.28,    301.55],
  ["TopMetal1",   1193.08,    301.55],
  ["TopMetal1",   1419.88,    301.55],
  ["TopMetal1",   1646.68,    301.55],
  ["TopMetal1",     59.08,    319.70],
  ["TopMetal1",    134.68,    319.70],
  ["TopMetal1",    210.28,    319.70],
  ["TopMetal1",    285.88,    319.70],
  ["TopMetal1",    361.48,    319.70],
  ["TopMetal1",    437.08,    319.70],
  ["TopMetal1",    512.68,    319.70],
  ["TopMetal1",    588.28,    319.70],
  ["TopMetal1",    663.88,    319.70],
  ["TopMetal1",    739.48,    319.70],
  ["TopMetal1",    815.08,    319.70],
  ["TopMetal1",    890.68,    319.70],
  ["TopMetal1",    966.28,    319.70],
  ["TopMetal1",   1041.88,    319.70],
  ["TopMetal1",   1117.48,    319.70],
  ["TopMetal1",   1193.08,    319.70],
  ["TopMetal1",   1268.68,    319.70],
  ["TopMetal1",   1344.28,    319.70],
  ["TopMetal1",   1419.88,    319.70],
  ["TopMetal1",   1495.48,    319.70],
  ["TopMetal1",   1571.08,    319.70],
  ["TopMetal1",   1646.68,    319.70],
  ["TopMetal1",     59.08,    342.12],
  ["TopMetal1",    285.88,    342.12],
  ["TopMetal1",    512.68,    342.12],
  ["TopMetal1",    739.48,    342.12],
  ["TopMetal1",    966.28,    342.12],
  ["TopMetal1",   1193.08,    342.12],
  ["TopMetal1",   1419.88,    342.12],
  ["TopMetal1",   1646.68,    342.12],
  ["TopMetal1",     59.08,    379.70],
  ["TopMetal1",    134.68,    379.70],
  ["TopMetal1",    210.28,    379.70],
  ["TopMetal1",    285.88,    379.70],
  ["TopMetal1",    361.48,    379.70],
  ["TopMetal1",    437.08,    379.70],
  ["TopMetal1",    512.68,    379.70],
  ["TopMetal1",    588.28,    379.70],
  ["TopMetal1",    663.88,    379.70],
  ["TopMetal1",    739.48,    379.70],
  ["TopMetal1",    815.08,    379.70],
  ["TopMetal1",    890.68,    379.70],
  ["TopMetal1",    966.28,    379.70],
  ["TopMetal1",   1041.88,    379.70],
  ["TopMetal1",   1117.48,    379.70],
  ["TopMetal1",   1193.08,    379.70],
  ["TopMetal1",   1268.68,    379.70],
  ["TopMetal1",   1344.28,    379.70],
  ["TopMetal1",   1419.88,    379.70],
  ["TopMetal1",   1495.48,    379.70],
  ["TopMetal1",   1571.08,    379.70],
  ["TopMetal1",   1646.68,    379.70],
  ["TopMetal1",     59.08,    403.00],
  ["TopMetal1",    285.88,    403.00],
  ["TopMetal1",    512.68,    403.00],
  ["TopMetal1",    739.48,    403.00],
  ["TopMetal1",    966.28,    403.00],
  ["TopMetal1",   1193.08,    403.00],
  ["TopMetal1",   1419.88,    403.00],
  ["TopMetal1",   1646.68,    403.00],
  ["TopMetal1",     59.08,    439.70],
  ["TopMetal1",    134.68,    439.70],
  ["TopMetal1",    210.28,    439.70],
  ["TopMetal1",    285.88,    439.70],
  ["TopMetal1",    361.48,    439.70],
  ["TopMetal1",    437.08,    439.70],
  ["TopMetal1",    512.68,    439.70],
  ["TopMetal1",    588.28,    439.70],
  ["TopMetal1",    663.88,    439.70],
  ["TopMetal1",    739.48,    439.70],
  ["TopMetal1",    815.08,    439.70],
  ["TopMetal1",    890.68,    439.70],
  ["TopMetal1",    966.28,    439.70],
  ["TopMetal1",   1041.88,    439.70],
  ["TopMetal1",   1117.48,    439.70],
  ["TopMetal1",   1193.08,    439.70],
  ["TopMetal1",   1268.68,    439.70],
  ["TopMetal1",   1344.28,    439.70],
  ["TopMetal1",   1419.88,    439.70],
  ["TopMetal1",   1495.48,    439.70],
  ["TopMetal1",   1571.08,    439.70],
  ["TopMetal1",   1646.68,    439.70],
  ["TopMetal1",     59.08,    463.87],
  ["TopMetal1",    285.88,    463.87],
  ["TopMetal1",    512.68,    463.87],
  ["TopMetal1",    739.48,    463.87],
  ["TopMetal1",    966.28,    463.87],
  ["TopMetal1",   1193.08,    463.87],
  ["TopMetal1",   1419.88,    463.87],
  ["TopMetal1",   1646.68,    463.87],
  ["TopMetal1",     59.08,    499.70],
  ["TopMetal1",    134.68,    499.70],
  ["TopMetal1",    210.28,    499.70],
  ["TopMetal1",    285.88,    499.70],
  ["TopMetal1",    361.48,    499.70],
  ["TopMetal1",    437.08,    499.70],
  ["TopMetal1",    512.68,    499.70],
  ["TopMetal1",    588.28,    499.70],
  ["TopMetal1",    663.88,    499.70],
  ["TopMetal1",    739.48,    499.70],
  ["TopMetal1",    815.08,    499.70],
  ["TopMetal1",    890.68,    499.70],
  ["TopMetal1",    966.28,    499.70],
  ["TopMetal1",   1041.88,    499.70],
  ["TopMetal1",   1117.48,    499.70],
  ["TopMetal1",   1193.08,    499.70],
  ["TopMetal1",   1268.68,    499.70],
  ["TopMetal1",   1344.28,    499.70],
  ["TopMetal1",   1419.88,    499.70],
  ["TopMetal1",   1495.48,    499.70],
  ["TopMetal1",   1571.08,    499.70],
  ["TopMetal1",   1646.68,    499.70],
  ["TopMetal1",     59.08,    524.74],
  ["TopMetal1",    285.88,    524.74],
  ["TopMetal1",    512.68,    524.74],
  ["TopMetal1",    739.48,    524.74],
  ["TopMetal1",    966.28,    524.74],
  ["TopMetal1",   1193.08,    524.74],
  ["TopMetal1",   1419.88,    524.74],
  ["TopMetal1",   1646.68,    524.74],
  ["TopMetal1",     59.08,    559.70],
  ["TopMetal1",    134.68,    559.70],
  ["TopMetal1",    210.28,    559.70],
  ["TopMetal1",    285.88,    559.70],
  ["TopMetal1",    361.48,    559.70],
  ["TopMetal1",    437.08,    559.70],
  ["TopMetal1",    512.68,    559.70],
  ["TopMetal1",    588.28,    559.70],
  ["TopMetal1",    663.88,    559.70],
  ["TopMetal1",    739.48,    559.70],
  ["TopMetal1",    815.08,    559.70],
  ["TopMetal1",    890.68,    559.70],
  ["TopMetal1",    966.28,    559.70],
  ["TopMetal1",   1041.88,    559.70],
  ["TopMetal1",   1117.48,    559.70],
  ["TopMetal1",   1193.08,    559.70],
  ["TopMetal1",   1268.68,    559.70],
  ["TopMetal1",   1344.28,    559.70],
  ["TopMetal1",   1419.88,    559.70],
  ["TopMetal1",   1495.48,    559.70],
  ["TopMetal1",   1571.08,    559.70],
  ["TopMetal1",   1646.68,    559.70],
  ["TopMetal1",     59.08,    585.61],
  ["TopMetal1",    285.88,    585.61],
  ["TopMetal1",    512.68,    585.61],
  ["TopMetal1",    739.48,    585.61],
  ["TopMetal1",    966.28,    585.61],
  ["TopMetal1",   1193.08,    585.61],
  ["TopMetal1",   1419.88,    585.61],
  ["TopMetal1",   1646.68,    585.61],
  ["TopMetal1",     59.08,    619.70],
  ["TopMetal1",    134.68,    619.70],
  ["TopMetal1",    210.28,    619.70],
  ["TopMetal1",    285.88,    619.70],
  ["TopMetal1",    361.48,    619.70],
  ["TopMetal1",    437.08,    619.70],
  ["TopMetal1",    512.68,    619.70],
  ["TopMetal1",    588.28,    619.70],
  ["TopMetal1",    663.88,    619.70],
  ["TopMetal1",    739.48,    619.70],
  ["TopMetal1",    815.08,    619.70],
  ["TopMetal1",    890.68,    619.70],
  ["TopMetal1",    966.28,    619.70],
  ["TopMetal1",   1041.88,    619.70],
  ["TopMetal1",   1117.48,    619.70],
  ["TopMetal1",   1193.08,    619.70],
  ["TopMetal1",   1268.68,    619.70],
  ["TopMetal1",   1344.28,    619.70],
  ["TopMetal1",   1419.88,    619.70],
  ["TopMetal1",   1495.48,    619.70],
  ["TopMetal1",   1571.08,    619.70],
  ["TopMetal1",   1646.68,    619.70],
  ["TopMetal1",     59.08,    646.48],
  ["TopMetal1",    285.88,    646.48],
  ["TopMetal1",    512.68,    646.48],
  ["TopMetal1",    739.48,    646.48],
  ["TopMetal1",    966.28,    646.48],
  ["TopMetal1",   1193.08,    646.48],
  ["TopMetal1",   1419.88,    646.48],
  ["TopMetal1",   1646.68,    646.48],
  ["TopMetal1",     59.08,    679.70],
  ["TopMetal1",    134.68,    679.70],
  ["TopMetal1",    210.28,    679.70],
  ["TopMetal1",    285.88,    679.70],
  ["TopMetal1",    361.48,    679.70],
  ["TopMetal1",    437.08,    679.70],
  ["TopMetal1",    512.68,    679.70],
  ["TopMetal1",    588.28,    679.70],
  ["TopMetal1",    663.88,    679.70],
  ["TopMetal1",    739.48,    679.70],
  ["TopMetal1",    815.08,    679.70],
  ["TopMetal1",    890.68,    679.70],
  ["TopMetal1",    966.28,    679.70],
  ["TopMetal1",   1041.88,    679.70],
  ["TopMetal1",   1117.48,    679.70],
  ["TopMetal1",   1193.08,    679.70],
  ["TopMetal1",   1268.68,    679.70],
  ["TopMetal1",   1344.28,    679.70],
  ["TopMetal1",   1419.88,    679.70],
  ["TopMetal1",   1495.48,    679.70],
  ["TopMetal1",   1571.08,    679.70],
  ["TopMetal1",   1646.68,    679.70],
  ["TopMetal1",     59.08,    707.35],
  ["TopMetal1",    285.88,    707.35],
  ["TopMetal1",    512.68,    707.35],
  ["TopMetal1",    739.48,    707.35],
  ["TopMetal1",    966.28,    707.35],
  ["TopMetal1",   1193.08,    707.35],
  ["TopMetal1",   1419.88,    707.35],
  ["TopMetal1",   1646.68,    707.35],
  ["TopMetal1",     59.08,    739.70],
  ["TopMetal1",    134.68,    739.70],
  ["TopMetal1",    210.28,    739.70],
  ["TopMetal1",    285.88,    739.70],
  ["TopMetal1",    361.48,    739.70],
  ["TopMetal1",    437.08,    739.70],
  ["TopMetal1",    512.68,    739.70],
  ["TopMetal1",    588.28,    739.70],
  ["TopMetal1",    663.88,    739.70],
  ["TopMetal1",    739.48,    739.70],
  ["TopMetal1",    815.08,    739.70],
  ["TopMetal1",    890.68,    739.70],
  ["TopMetal1",    966.28,    739.70],
  ["TopMetal1",   1041.88,    739.70],
  ["TopMetal1",   1117.48,    739.70],
  ["TopMetal1",   1193.08,    739.70],
  ["TopMetal1",   1268.68,    739.70],
  ["TopMetal1",   1344.28,    739.70],
  ["TopMetal1",   1419.88,    739.70],
  ["TopMetal1",   1495.48,    739.70],
  ["TopMetal1",   1571.08,    739.70],
  ["TopMetal1",   1646.68,    739.70],
  ["TopMetal1",     59.08,    768.22],
  ["TopMetal1",    285.88,    768.22],
  ["TopMetal1",    512.68,    768.22],
  ["TopMetal1",    739.48,    768.22],
  ["TopMetal1",    966.28,    768.22],
  ["TopMetal1",   1193.08,    768.22],
  ["TopMetal1",   1419.88,    768.22],
  ["TopMetal1",   1646.68,    768.22],
  ["TopMetal1",     59.08,    799.70],
  ["TopMetal1",    134.68,    799.70],
  ["TopMetal1",    210.28,    799.70],
  ["TopMetal1",    285.88,    799.70],
  ["TopMetal1",    361.48,    799.70],
  ["TopMetal1",    437.08,    799.70],
  ["TopMetal1",    512.68,    799.70],
  ["TopMetal1",    588.28,    799.70],
  ["TopMetal1",    663.88,    799.70],
  ["TopMetal1",    739.48,    799.70],
  ["TopMetal1",    815.08,    799.70],
  ["TopMetal1",    890.68,    799.70],
  ["TopMetal1",    966.28,    799.70],
  ["TopMetal1",   1041.88,    799.70],
  ["TopMetal1",   1117.48,    799.70],
  ["TopMetal1",   1193.08,    799.70],
  ["TopMetal1",   1268.68,    799.70],
  ["TopMetal1",   1344.28,    799.70],
  ["TopMetal1",   1419.88,    799.70],
  ["TopMetal1",   1495.48,    799.70],
  ["TopMetal1",   1571.08,    799.70],
  ["TopMetal1",   1646.68,    799.70],
  ["TopMetal1",     59.08,    829.09],
  ["TopMetal1",    285.88,    829.09],
  ["TopMetal1",    512.68,    829.09],
  ["TopMetal1",    739.48,    829.09],
  ["TopMetal1",    966.28,    829.09],
  ["TopMetal1",   1193.08,    829.09],
  ["TopMetal1",   1419.88,    829.09],
  ["TopMetal1",   1646.68,    829.09],
  ["TopMetal1",     59.08,    859.70],
  ["TopMetal1",    134.68,    859.70],
  ["TopMetal1",    210.28,    859.70],
  ["TopMetal1",    285.88,    859.70],
  ["TopMetal1",    361.48,    859.70],
  ["TopMetal1",    437.08,    859.70],
  ["TopMetal1",    512.68,    859.70],
  ["TopMetal1",    588.28,    859.70],
  ["TopMetal1",    663.88,    859.70],
  ["TopMetal1",    739.48,    859.70],
  ["TopMetal1",    815.08,    859.70],
  ["TopMetal1",    890.68,    859.70],
  ["TopMetal1",    966.28,    859.70],
  ["TopMetal1",   1041.88,    859.70],
  ["TopMetal1",   1117.48,    859.70],
  ["TopMetal1",   1193.08,    859.70],
  ["TopMetal1",   1268.68,    859.70],
  ["TopMetal1",   1344.28,    859.70],
  ["TopMetal1",   1419.88,    859.70],
  ["TopMetal1",   1495.48,    859.70],
  ["TopMetal1",   1571.08,    859.70],
  ["TopMetal1",   1646.68,    859.70],
  ["TopMetal1",     59.08,    889.96],
  ["TopMetal1",    285.88,    889.96],
  ["TopMetal1",    512.68,    889.96],
  ["TopMetal1",    739.48,    889.96],
  ["TopMetal1",    966.28,    889.96],
  ["TopMetal1",   1193.08,    889.96],
  ["TopMetal1",   1419.88,    889.96],
  ["TopMetal1",   1646.68,    889.96],
  ["TopMetal1",     59.08,    919.70],
  ["TopMetal1",    134.68,    919.70],
  ["TopMetal1",    210.28,    919.70],
  ["TopMetal1",    285.88,    919.70],
  ["TopMetal1",    361.48,    919.70],
  ["TopMetal1",    437.08,    919.70],
  ["TopMetal1",    512.68,    919.70],
  ["TopMetal1",    588.28,    919.70],
  ["TopMetal1",    663.88,    919.70],
  ["TopMetal1",    739.48,    919.70],
  ["TopMetal1",    815.08,    919.70],
  ["TopMetal1",    890.68,    919.70],
  ["TopMetal1",    966.28,    919.70],
  ["TopMetal1",   1041.88,    919.70],
  ["TopMetal1",   1117.48,    919.70],
  ["TopMetal1",   1193.08,    919.70],
  ["TopMetal1",   1268.68,    919.70],
  ["TopMetal1",   1344.28,    919.70],
  ["TopMetal1",   1419.88,    919.70],
  ["TopMetal1",   1495.48,    919.70],
  ["TopMetal1",   1571.08,    919.70],
  ["TopMetal1",   1646.68,    919.70],
  ["TopMetal1",     59.08,    950.83],
  ["TopMetal1",    285.88,    950.83],
  ["TopMetal1",    512.68,    950.83],
  ["TopMetal1",    739.48,    950.83],
  ["TopMetal1",    966.28,    950.83],
  ["TopMetal1",   1193.08,    950.83],
  ["TopMetal1",   1419.88,    950.83],
  ["TopMetal1",   1646.68,    950.83],
  ["TopMetal1",     59.08,    979.70],
  ["TopMetal1",    134.68,    979.70],
  ["TopMetal1",    210.28,    979.70],
  ["TopMetal1",    285.88,    979.70],
  ["TopMetal1",    361.48,    979.70],
  ["TopMetal1",    437.08,    979.70],
  ["TopMetal1",    512.68,    979.70],
  ["TopMetal1",    588.28,    979.70],
  ["TopMetal1",    663.88,    979.70],
  ["TopMetal1",    739.48,    979.70],
  ["TopMetal1",    815.08,    979.70],
  ["TopMetal1",    890.68,    979.70],
  ["TopMetal1",    966.28,    979.70],
  ["TopMetal1",   1041.88,    979.70],
  ["TopMetal1",   1117.48,    979.70],
  ["TopMetal1",   1193.08,    979.70],
  ["TopMetal1",   1268.68,    979.70],
  ["TopMetal1",   1344.28,    979.70],
  ["TopMetal1",   1419.88,    979.70],
  ["TopMetal1",   1495.48,    979.70],
  ["TopMetal1",   1571.08,    979.70],
  ["TopMetal1",   1646.68,    979.70],
  ["TopMetal1",     59.08,   1011.70],
  ["TopMetal1",    285.88,   1011.70],
  ["TopMetal1",    512.68,   1011.70],
  ["TopMetal1",    739.48,   1011.70],
  ["TopMetal1",    966.28,   1011.70],
  ["TopMetal1",   1193.08,   1011.70],
  ["TopMetal1",   1419.88,   1011.70],
  ["TopMetal1",   1646.68,   1011.70],
  ["TopMetal1",     59.08,   1039.70],
  ["TopMetal1",    134.68,   1039.70],
  ["TopMetal1",    210.28,   1039.70],
  ["TopMetal1",    285.88,   1039.70],
  ["TopMetal1",    361.48,   1039.70],
  ["TopMetal1",    437.08,   1039.70],
  ["TopMetal1",    512.68,   1039.70],
  ["TopMetal1",    588.28,   1039.70],
  ["TopMetal1",    663.88,   1039.70],
  ["TopMetal1",    739.48,   1039.70],
  ["TopMetal1",    815.08,   1039.70],
  ["TopMetal1",    890.68,   1039.70],
  ["TopMetal1",    966.28,   1039.70],
  ["TopMetal1",   1041.88,   1039.70],
  ["TopMetal1",   1117.48,   1039.70],
  ["TopMetal1",   1193.08,   1039.70],
  ["TopMetal1",   1268.68,   1039.70],
  ["TopMetal1",   1344.28,   1039.70],
  ["TopMetal1",   1419.88,   1039.70],
  ["TopMetal1",   1495.48,   1039.70],
  ["TopMetal1",   1571.08,   1039.70],
  ["TopMetal1",   1646.68,   1039.70],
  ["TopMetal1",     59.08,   1072.57],
  ["TopMetal1",    285.88,   1072.57],
  ["TopMetal1",    512.68,   1072.57],
  ["TopMetal1",    739.48,   1072.57],
  ["TopMetal1",    966.28,   1072.57],
  ["TopMetal1",   1193.08,   1072.57],
  ["TopMetal1",   1419.88,   1072.57],
  ["TopMetal1",   1646.68,   1072.57],
  ["TopMetal1",     59.08,   1099.70],
  ["TopMetal1",    134.68,   1099.70],
  ["TopMetal1",    210.28,   1099.70],
  ["TopMetal1",    285.88,   1099.70],
  ["TopMetal1",    361.48,   1099.70],
  ["TopMetal1",    437.08,   1099.70],
  ["TopMetal1",    512.68,   1099.70],
  ["TopMetal1",    588.28,   1099.70],
  ["TopMetal1",    663.88,   1099.70],
  ["TopMetal1",    739.48,   1099.70],
  ["TopMetal1",    815.08,   1099.70],
  ["TopMetal1",    890.68,   1099.70],
  ["TopMetal1",    966.28,   1099.70],
  ["TopMetal1",   1041.88,   1099.70],
  ["TopMetal1",   1117.48,   1099.70],
  ["TopMetal1",   1193.08,   1099.70],
  ["TopMetal1",   1268.68,   1099.70],
  ["TopMetal1",   1344.28,   1099.70],
  ["TopMetal1",   1419.88,   1099.70],
  ["TopMetal1",   1495.48,   1099.70],
  ["TopMetal1",   1571.08,   1099.70],
  ["TopMetal1",   1646.68,   1099.70],
]
sources.VSS = [
  ["TopMetal1",    852.88,     16.59],
  ["TopMetal1",   1079.68,     16.59],
  ["TopMetal1",   1306.48,     16.59],
  ["TopMetal1",   1533.28,     16.59],
  ["TopMetal1",    172.48,     16.99],
  ["TopMetal1",    399.28,     16.99],
  ["TopMetal1",    626.08,     16.99],
  ["TopMetal1",     21.28,     49.70],
  ["TopMetal1",     96.88,     49.70],
  ["TopMetal1",    172.48,     49.70],
  ["TopMetal1",    248.08,     49.70],
  ["TopMetal1",    323.68,     49.70],
  ["TopMetal1",    399.28,     49.70],
  ["TopMetal1",    474.88,     49.70],
  ["TopMetal1",    550.48,     49.70],
  ["TopMetal1",    626.08,     49.70],
  ["TopMetal1",    701.68,     49.70],
  ["TopMetal1",    777.28,     49.70],
  ["TopMetal1",    852.88,     49.70],
  ["TopMetal1",    928.48,     49.70],
  ["TopMetal1",   1004.08,     49.70],
  ["TopMetal1",   1079.68,     49.70],
  ["TopMetal1",   1155.28,     49.70],
  ["TopMetal1",   1230.88,     49.70],
  ["TopMetal1",   1306.48,     49.70],
  ["TopMetal1",   1382.08,     49.70],
  ["TopMetal1",   1457.68,     49.70],
  ["TopMetal1",   1533.28,     49.70],
  ["TopMetal1",   1608.88,     49.70],
  ["TopMetal1",   1684.48,     49.70],
  ["TopMetal1",    852.88,     77.94],
  ["TopMetal1",   1079.68,     77.94],
  ["TopMetal1",   1306.48,     77.94],
  ["TopMetal1",   1533.28,     77.94],
  ["TopMetal1",    172.48,     78.33],
  ["TopMetal1",    399.28,     78.33],
  ["TopMetal1",    626.08,     78.33],
  ["TopMetal1",     21.28,    109.70],
  ["TopMetal1",     96.88,    109.70],
  ["TopMetal1",    172.48,    109.70],
  ["TopMetal1",    248.08,    109.70],
  ["TopMetal1",    323.68,    109.70],
  ["TopMetal1",    399.28,    109.70],
  ["TopMetal1",    474.88,    109.70],
  ["TopMetal1",    550.48,    109.70],
  ["TopMetal1",    626.08,    109.70],
  ["TopMetal1",    701.68,    109.70],
  ["TopMetal1",    777.28,    109.70],
  ["TopMetal1",    852.88,    109.70],
  ["TopMetal1",    928.48,    109.70],
  ["TopMetal1",   1004.08,    109.70],
  ["TopMetal1",   1079.68,    109.70],
  ["TopMetal1",   1155.28,    109.70],
  ["TopMetal1",   1230.88,    109.70],
  ["TopMetal1",   1306.48,    109.70],
  ["TopMetal1",   1382.08,    109.70],
  ["TopMetal1",   1457.68,    109.70],
  ["TopMetal1",   1533.28,    109.70],
  ["TopMetal1",   1608.88,    109.70],
  ["TopMetal1",   1684.48,    109.70],
  ["TopMetal1",    852.88,    138.81],
  ["TopMetal1",   1079.68,    138.81],
  ["TopMetal1",   1306.48,    138.81],
  ["TopMetal1",   1533.28,    138.81],
  ["TopMetal1",    172.48,    139.17],
  ["TopMetal1",    399.28,    139.17],
  ["TopMetal1",    626.08,    139.17],
  ["TopMetal1",     21.28,    169.70],
  ["TopMetal1",     96.88,    169.70],
  ["TopMetal1",    172.48,    169.70],
  ["TopMetal1",    248.08,    169.70],
  ["TopMetal1",    323.68,    169.70],
  ["TopMetal1",    399.28,    169.70],
  ["TopMetal1",    474.88,    169.70],
  ["TopMetal1",    550.48,    169.70],
  ["TopMetal1",    626.08,    169.70],
  ["TopMetal1",    701.68,    169.70],
  ["TopMetal1",    777.28,    169.70],
  ["TopMetal1",    852.88,    169.70],
  ["TopMetal1",    928.48,    169.70],
  ["TopMetal1",   1004.08,    169.70],
  ["TopMetal1",   1079.68,    169.70],
  ["TopMetal1",   1155.28,    169.70],
  ["TopMetal1",   1230.88,    169.70],
  ["TopMetal1",   1306.48,    169.70],
  ["TopMetal1",   1382.08,    169.70],
  ["TopMetal1",   1457.68,    169.70],
  ["TopMetal1",   1533.28,    169.70],
  ["TopMetal1",   1608.88,    169.70],
  ["TopMetal1",   1684.48,    169.70],
  ["TopMetal1",    852.88,    199.69],
  ["TopMetal1",   1079.68,    199.69],
  ["TopMetal1",   1306.48,    199.69],
  ["TopMetal1",   1533.28,    199.69],
  ["TopMetal1",    172.48,    200.01],
  ["TopMetal1",    399.28,    200.01],
  ["TopMetal1",    626.08,    200.01],
  ["TopMetal1",     21.28,    229.70],
  ["TopMetal1",     96.88,    229.70],
  ["TopMetal1",    172.48,    229.70],
  ["TopMetal1",    248.08,    229.70],
  ["TopMetal1",    323.68,    229.70],
  ["TopMetal1",    399.28,    229.70],
  ["TopMetal1",    474.88,    229.70],
  ["TopMetal1",    550.48,    229.70],
  ["TopMetal1",    626.08,    229.70],
  ["TopMetal1",    701.68,    229.70],
  ["TopMetal1",    777.28,    229.70],
  ["TopMetal1",    852.88,    229.70],
  ["TopMetal1",    928.48,    229.70],
  ["TopMetal1",   1004.08,    229.70],
  ["TopMetal1",   1079.68,    229.70],
  ["TopMetal1",   1155.28,    229.70],
  ["TopMetal1",   1230.88,    229.70],
  ["TopMetal1",   1306.48,    229.70],
  ["TopMetal1",   1382.08,    229.70],
  ["TopMetal1",   1457.68,    229.70],
  ["TopMetal1",   1533.28,    229.70],
  ["TopMetal1",   1608.88,    229.70],
  ["TopMetal1",   1684.48,    229.70],
  ["TopMetal1",    852.88,    260.56],
  ["TopMetal1",   1079.68,    260.56],
  ["TopMetal1",   1306.48,    260.56],
  ["TopMetal1",   1533.28,    260.56],
  ["TopMetal1",    172.48,    260.87],
  ["TopMetal1",    399.28,    260.87],
  ["TopMetal1",    626.08,    260.87],
  ["TopMetal1",     21.28,    289.70],
  ["TopMetal1",     96.88,    289.70],
  ["TopMetal1",    172.48,    289.70],
  ["TopMetal1",    248.08,    289.70],
  ["TopMetal1",    323.68,    289.70],
  ["TopMetal1",    399.28,    289.70],
  ["TopMetal1",    474.88,    289.70],
  ["TopMetal1",    550.48,    289.70],
  ["TopMetal1",    626.08,    289.70],
  ["TopMetal1",    701.68,    289.70],
  ["TopMetal1",    777.28,    289.70],
  ["TopMetal1",    852.88,    289.70],
  ["TopMetal1",    928.48,    289.70],
  ["TopMetal1",   1004.08,    289.70],
  ["TopMetal1",   1079.68,    289.70],
  ["TopMetal1",   1155.28,    289.70],
  ["TopMetal1",   1230.88,    289.70],
  ["TopMetal1",   1306.48,    289.70],
  ["TopMetal1",   1382.08,    289.70],
  ["TopMetal1",   1457.68,    289.70],
  ["TopMetal1",   1533.28,    289.70],
  ["TopMetal1",   1608.88,    289.70],
  ["TopMetal1",   1684.48,    289.70],
  ["TopMetal1",    852.88,    321.43],
  ["TopMetal1",   1079.68,    321.43],
  ["TopMetal1",   1306.48,    321.43],
  ["TopMetal1",   1533.28,    321.43],
  ["TopMetal1",    172.48,    321.71],
  ["TopMetal1",    399.28,    321.71],
  ["TopMetal1",    626.08,    321.71],
  ["TopMetal1",     21.28,    349.70],
  ["TopMetal1",     96.88,    349.70],
  ["TopMetal1",    172.48,    349.70],
  ["TopMetal1",    248.08,    349.70],
  ["TopMetal1",    323.68,    349.70],
  ["TopMetal1",    399.28,    349.70],
  ["TopMetal1",    474.88,    349.70],
  ["TopMetal1",    550.48,    349.70],
  ["TopMetal1",    626.08,    349.70],
  ["TopMetal1",    701.68,    349.70],
  ["TopMetal1",    777.28,    349.70],
  ["TopMetal1",    852.88,    349.70],
  ["TopMetal1",    928.48,    349.70],
  ["TopMetal1",   1004.08,    349.70],
  ["TopMetal1",   1079.68,    349.70],
  ["TopMetal1",   1155.28,    349.70],
  ["TopMetal1",   1230.88,    349.70],
  ["TopMetal1",   1306.48,    349.70],
  ["TopMetal1",   1382.08,    349.70],
  ["TopMetal1",   1457.68,    349.70],
  ["TopMetal1",   1533.28,    349.70],
  ["TopMetal1",   1608.88,    349.70],
  ["TopMetal1",   1684.48,    349.70],
  ["TopMetal1",    852.88,    382.30],
  ["TopMetal1",   1079.68,    382.30],
  ["TopMetal1",   1306.48,    382.30],
  ["TopMetal1",   1533.28,    382.30],
  ["TopMetal1",    172.48,    382.56],
  ["TopMetal1",    399.28,    382.56],
  ["TopMetal1",    626.08,    382.56],
  ["TopMetal1",     21.28,    409.70],
  ["TopMetal1",     96.88,    409.70],
  ["TopMetal1",    172.48,    409.70],
  ["TopMetal1",    248.08,    409.70],
  ["TopMetal1",    323.68,    409.70],
  ["TopMetal1",    399.28,    409.70],
  ["TopMetal1",    474.88,    409.70],
  ["TopMetal1",    550.48,    409.70],
  ["TopMetal1",    626.08,    409.70],
  ["TopMetal1",    701.68,    409.70],
  ["TopMetal1",    777.28,    409.70],
  ["TopMetal1",    852.88,    409.70],
  ["TopMetal1",    928.48,    409.70],
  ["TopMetal1",   1004.08,    409.70],
  ["TopMetal1",   1079.68,    409.70],
  ["TopMetal1",   1155.28,    409.70],
  ["TopMetal1",   1230.88,    409.70],
  ["TopMetal1",   1306.48,    409.70],
  ["TopMetal1",   1382.08,    409.70],
  ["TopMetal1",   1457.68,    409.70],
  ["TopMetal1",   1533.28,    409.70],
  ["TopMetal1",   1608.88,    409.70],
  ["TopMetal1",   1684.48,    409.70],
  ["TopMetal1",    852.88,    443.17],
  ["TopMetal1",   1079.68,    443.17],
  ["TopMetal1",   1306.48,    443.17],
  ["TopMetal1",   1533.28,    443.17],
  ["TopMetal1",    172.48,    443.40],
  ["TopMetal1",    399.28,    443.40],
  ["TopMetal1",    626.08,    443.40],
  ["TopMetal1",     21.28,    469.70],
  ["TopMetal1",     96.88,    469.70],
  ["TopMetal1",    172.48,    469.70],
  ["TopMetal1",    248.08,    469.70],
  ["TopMetal1",    323.68,    469.70],
  ["TopMetal1",    399.28,    469.70],
  ["TopMetal1",    474.88,    469.70],
  ["TopMetal1",    550.48,    469.70],
  ["TopMetal1",    626.08,    469.70],
  ["TopMetal1",    701.68,    469.70],
  ["TopMetal1",    777.28,    469.70],
  ["TopMetal1",    852.88,    469.70],
  ["TopMetal1",    928.48,    469.70],
  ["TopMetal1",   1004.08,    469.70],
  ["TopMetal1",   1079.68,    469.70],
  ["TopMetal1",   1155.28,    469.70],
  ["TopMetal1",   1230.88,    469.70],
  ["TopMetal1",   1306.48,    469.70],
  ["TopMetal1",   1382.08,    469.70],
  ["TopMetal1",   1457.68,    469.70],
  ["TopMetal1",   1533.28,    469.70],
  ["TopMetal1",   1608.88,    469.70],
  ["TopMetal1",   1684.48,    469.70],
  ["TopMetal1",    852.88,    504.04],
  ["TopMetal1",   1079.68,    504.04],
  ["TopMetal1",   1306.48,    504.04],
  ["TopMetal1",   1533.28,    504.04],
  ["TopMetal1",    172.48,    504.25],
  ["TopMetal1",    399.28,    504.25],
  ["TopMetal1",    626.08,    504.25],
  ["TopMetal1",     21.28,    529.70],
  ["TopMetal1",     96.88,    529.70],
  ["TopMetal1",    172.48,    529.70],
  ["TopMetal1",    248.08,    529.70],
  ["TopMetal1",    323.68,    529.70],
  ["TopMetal1",    399.28,    529.70],
  ["TopMetal1",    474.88,    529.70],
  ["TopMetal1",    550.48,    529.70],
  ["TopMetal1",    626.08,    529.70],
  ["TopMetal1",    701.68,    529.70],
  ["TopMetal1",    777.28,    529.70],
  ["TopMetal1",    852.88,    529.70],
  ["TopMetal1",    928.48,    529.70],
  ["TopMetal1",   1004.08,    529.70],
  ["TopMetal1",   1079.68,    529.70],
  ["TopMetal1",   1155.28,    529.70],
  ["TopMetal1",   1230.88,    529.70],
  ["TopMetal1",   1306.48,    529.70],
  ["TopMetal1",   1382.08,    529.70],
  ["TopMetal1",   1457.68,    529.70],
  ["TopMetal1",   1533.28,    529.70],
  ["TopMetal1",   1608.88,    529.70],
  ["TopMetal1",   1684.48,    529.70],
  ["TopMetal1",    852.88,    564.90],
  ["TopMetal1",   1079.68,    564.90],
  ["TopMetal1",   1306.48,    564.90],
  ["TopMetal1",   1533.28,    564.90],
  ["TopMetal1",    172.48,    565.10],
  ["TopMetal1",    399.28,    565.10],
  ["TopMetal1",    626.08,    565.10],
  ["TopMetal1",     21.28,    589.70],
  ["TopMetal1",     96.88,    589.70],
  ["TopMetal1",    172.48,    589.70],
  ["TopMetal1",    248.08,    589.70],
  ["TopMetal1",    323.68,    589.70],
  ["TopMetal1",    399.28,    589.70],
  ["TopMetal1",    474.88,    589.70],
  ["TopMetal1",    550.48,    589.70],
  ["TopMetal1",    626.08,    589.70],
  ["TopMetal1",    701.68,    589.70],
  ["TopMetal1",    777.28,    589.70],
  ["TopMetal1",    852.88,    589.70],
  ["TopMetal1",    928.48,    589.70],
  ["TopMetal1",   1004.08,    589.70],
  ["TopMetal1",   1079.68,    589.70],
  ["TopMetal1",   1155.28,    589.70],
  ["TopMetal1",   1230.88,    589.70],
  ["TopMetal1",   1306.48,    589.70],
  ["TopMetal1",   1382.08,    589.70],
  ["TopMetal1",   1457.68,    589.70],
  ["TopMetal1",   1533.28,    589.70],
  ["TopMetal1",   1608.88,    589.70],
  ["TopMetal1",   1684.48,    589.70],
  ["TopMetal1",    852.88,    625.77],
  ["TopMetal1",   1079.68,    625.77],
  ["TopMetal1",   1306.48,    625.77],
  ["TopMetal1",   1533.28,    625.77],
  ["TopMetal1",    172.48,    625.94],
  ["TopMetal1",    399.28,    625.94],
  ["TopMetal1",    626.08,    625.94],
  ["TopMetal1",     21.28,    649.70],
  ["TopMetal1",     96.88,    649.70],
  ["TopMetal1",    172.48,    649.70],
  ["TopMetal1",    248.08,    649.70],
  ["TopMetal1",    323.68,    649.70],
  ["TopMetal1",    399.28,    649.70],
  ["TopMetal1",    474.88,    649.70],
  ["TopMetal1",    550.48,    649.70],
  ["TopMetal1",    626.08,    649.70],
  ["TopMetal1",    701.68,    649.70],
  ["TopMetal1",    777.28,    649.70],
  ["TopMetal1",    852.88,    649.70],
  ["TopMetal1",    928.48,    649.70],
  ["TopMetal1",   1004.08,    649.70],
  ["TopMetal1",   1079.68,    649.70],
  ["TopMetal1",   1155.28,    649.70],
  ["TopMetal1",   1230.88,    649.70],
  ["TopMetal1",   1306.48,    649.70],
  ["TopMetal1",   1382.08,    649.70],
  ["TopMetal1",   1457.68,    649.70],
  ["TopMetal1",   1533.28,    649.70],
  ["TopMetal1",   1608.88,    649.70],
  ["TopMetal1",   1684.48,    649.70],
  ["TopMetal1",    852.88,    686.64],
  ["TopMetal1",   1079.68,    686.64],
  ["TopMetal1",   1306.48,    686.64],
  ["TopMetal1",   1533.28,    686.64],
  ["TopMetal1",    172.48,    686.78],
  ["TopMetal1",    399.28,    686.78],
  ["TopMetal1",    626.08,    686.78],
  ["TopMetal1",     21.28,    709.70],
  ["TopMetal1",     96.88,    709.70],
  ["TopMetal1",    172.48,    709.70],
  ["TopMetal1",    248.08,    709.70],
  ["TopMetal1",    323.68,    709.70],
  ["TopMetal1",    399.28,    709.70],
  ["TopMetal1",    474.88,    709.70],
  ["TopMetal1",    550.48,    709.70],
  ["TopMetal1",    626.08,    709.70],
  ["TopMetal1",    701.68,    709.70],
  ["TopMetal1",    777.28,    709.70],
  ["TopMetal1",    852.88,    709.70],
  ["TopMetal1",    928.48,    709.70],
  ["TopMetal1",   1004.08,    709.70],
  ["TopMetal1",   1079.68,    709.70],
  ["TopMetal1",   1155.28,    709.70],
  ["TopMetal1",   1230.88,    709.70],
  ["TopMetal1",   1306.48,    709.70],
  ["TopMetal1",   1382.08,    709.70],
  ["TopMetal1",   1457.68,    709.70],
  ["TopMetal1",   1533.28,    709.70],
  ["TopMetal1",   1608.88,    709.70],
  ["TopMetal1",   1684.48,    709.70],
  ["TopMetal1",    852.88,    747.51],
  ["TopMetal1",   1079.68,    747.51],
  ["TopMetal1",   1306.48,    747.51],
  ["TopMetal1",   1533.28,    747.51],
  ["TopMetal1",    172.48,    747.63],
  ["TopMetal1",    399.28,    747.63],
  ["TopMetal1",    626.08,    747.63],
  ["TopMetal1",     21.28,    769.70],
  ["TopMetal1",     96.88,    769.70],
  ["TopMetal1",    172.48,    769.70],
  ["TopMetal1",    248.08,    769.70],
  ["TopMetal1",    323.68,    769.70],
  ["TopMetal1",    399.28,    769.70],
  ["TopMetal1",    474.88,    769.70],
  ["TopMetal1",    550.48,    769.70],
  ["TopMetal1",    626.08,    769.70],
  ["TopMetal1",    701.68,    769.70],
  ["TopMetal1",    777.28,    769.70],
  ["TopMetal1",    852.88,    769.70],
  ["TopMetal1",    928.48,    769.70],
  ["TopMetal1",   1004.08,    769.70],
  ["TopMetal1",   1079.68,    769.70],
  ["TopMetal1",   1155.28,    769.70],
  ["TopMetal1",   1230.88,    769.70],
  ["TopMetal1",   1306.48,    769.70],
  ["TopMetal1",   1382.08,    769.70],
  ["TopMetal1",   1457.68,    769.70],
  ["TopMetal1",   1533.28,    769.70],
  ["TopMetal1",   1608.88,    769.70],
  ["TopMetal1",   1684.48,    769.70],
  ["TopMetal1",    852.88,    788.10],
  ["TopMetal1",   1079.68,    788.10],
  ["TopMetal1",   1306.48,    788.10],
  ["TopMetal1",   1533.28,    788.10],
  ["TopMetal1",    172.48,    788.20],
  ["TopMetal1",    399.28,    788.20],
  ["TopMetal1",    626.08,    788.20],
  ["TopMetal1",    852.88,    808.38],
  ["TopMetal1",   1079.68,    808.38],
  ["TopMetal1",   1306.48,    808.38],
  ["TopMetal1",   1533.28,    808.38],
  ["TopMetal1",    172.48,    808.48],
  ["TopMetal1",    399.28,    808.48],
  ["TopMetal1",    626.08,    808.48],
  ["TopMetal1",     21.28,    829.70],
  ["TopMetal1",     96.88,    829.70],
  ["TopMetal1",    172.48,    829.70],
  ["TopMetal1",    248.08,    829.70],
  ["TopMetal1",    323.68,    829.70],
  ["TopMetal1",    399.28,    829.70],
  ["TopMetal1",    474.88,    829.70],
  ["TopMetal1",    550.48,    829.70],
  ["TopMetal1",    626.08,    829.70],
  ["TopMetal1",    701.68,    829.70],
  ["TopMetal1",    777.28,    829.70],
  ["TopMetal1",    852.88,    829.70],
  ["TopMetal1",    928.48,    829.70],
  ["TopMetal1",   1004.08,    829.70],
  ["TopMetal1",   1079.68,    829.70],
  ["TopMetal1",   1155.28,    829.70],
  ["TopMetal1",   1230.88,    829.70],
  ["TopMetal1",   1306.48,    829.70],
  ["TopMetal1",   1382.08,    829.70],
  ["TopMetal1",   1457.68,    829.70],
  ["TopMetal1",   1533.28,    829.70],
  ["TopMetal1",   1608.88,    829.70],
  ["TopMetal1",   1684.48,    829.70],
  ["TopMetal1",    852.88,    848.97],
  ["TopMetal1",   1079.68,    848.97],
  ["TopMetal1",   1306.48,    848.97],
  ["TopMetal1",   1533.28,    848.97],
  ["TopMetal1",    172.48,    849.04],
  ["TopMetal1",    399.28,    849.04],
  ["TopMetal1",    626.08,    849.04],
  ["TopMetal1",    852.88,    869.25],
  ["TopMetal1",   1079.68,    869.25],
  ["TopMetal1",   1306.48,    869.25],
  ["TopMetal1",   1533.28,    869.25],
  ["TopMetal1",    172.48,    869.33],
  ["TopMetal1",    399.28,    869.33],
  ["TopMetal1",    626.08,    869.33],
  ["TopMetal1",     21.28,    889.70],
  ["TopMetal1",     96.88,    889.70],
  ["TopMetal1",    172.48,    889.70],
  ["TopMetal1",    248.08,    889.70],
  ["TopMetal1",    323.68,    889.70],
  ["TopMetal1",    399.28,    889.70],
  ["TopMetal1",    474.88,    889.70],
  ["TopMetal1",    550.48,    889.70],
  ["TopMetal1",    626.08,    889.70],
  ["TopMetal1",    701.68,    889.70],
  ["TopMetal1",    777.28,    889.70],
  ["TopMetal1",    852.88,    889.70],
  ["TopMetal1",    928.48,    889.70],
  ["TopMetal1",   1004.08,    889.70],
  ["TopMetal1",   1079.68,    889.70],
  ["TopMetal1",   1155.28,    889.70],
  ["TopMetal1",   1230.88,    889.70],
  ["TopMetal1",   1306.48,    889.70],
  ["TopMetal1",   1382.08,    889.70],
  ["TopMetal1",   1457.68,    889.70],
  ["TopMetal1",   1533.28,    889.70],
  ["TopMetal1",   1608.88,    889.70],
  ["TopMetal1",   1684.48,    889.70],
  ["TopMetal1",    852.88,    909.84],
  ["TopMetal1",   1079.68,    909.84],
  ["TopMetal1",   1306.48,    909.84],
  ["TopMetal1",   1533.28,    909.84],
  ["TopMetal1",    172.48,    909.88],
  ["TopMetal1",    399.28,    909.88],
  ["TopMetal1",    626.08,    909.88],
  ["TopMetal1",    852.88,    930.12],
  ["TopMetal1",   1079.68,    930.12],
  ["TopMetal1",   1306.48,    930.12],
  ["TopMetal1",   1533.28,    930.12],
  ["TopMetal1",    172.48,    930.17],
  ["TopMetal1",    399.28,    930.17],
  ["TopMetal1",    626.08,    930.17],
  ["TopMetal1",     21.28,    949.70],
  ["TopMetal1",     96.88,    949.70],
  ["TopMetal1",    172.48,    949.70],
  ["TopMetal1",    248.08,    949.70],
  ["TopMetal1",    323.68,    949.70],
  ["TopMetal1",    399.28,    949.70],
  ["TopMetal1",    474.88,    949.70],
  ["TopMetal1",    550.48,    949.70],
  ["TopMetal1",    626.08,    949.70],
  ["TopMetal1",    701.68,    949.70],
  ["TopMetal1",    777.28,    949.70],
  ["TopMetal1",    852.88,    949.70],
  ["TopMetal1",    928.48,    949.70],
  ["TopMetal1",   1004.08,    949.70],
  ["TopMetal1",   1079.68,    949.70],
  ["TopMetal1",   1155.28,    949.70],
  ["TopMetal1",   1230.88,    949.70],
  ["TopMetal1",   1306.48,    949.70],
  ["TopMetal1",   1382.08,    949.70],
  ["TopMetal1",   1457.68,    949.70],
  ["TopMetal1",   1533.28,    949.70],
  ["TopMetal1",   1608.88,    949.70],
  ["TopMetal1",   1684.48,    949.70],
  ["TopMetal1",    852.88,    970.71],
  ["TopMetal1",   1079.68,    970.71],
  ["TopMetal1",   1306.48,    970.71],
  ["TopMetal1",   1533.28,    970.71],
  ["TopMetal1",    172.48,    970.74],
  ["TopMetal1",    399.28,    970.74],
  ["TopMetal1",    626.08,    970.74],
  ["TopMetal1",    852.88,    991.00],
  ["TopMetal1",   1079.68,    991.00],
  ["TopMetal1",   1306.48,    991.00],
  ["TopMetal1",   1533.28,    991.00],
  ["TopMetal1",    172.48,    991.01],
  ["TopMetal1",    399.28,    991.01],
  ["TopMetal1",    626.08,    991.01],
  ["TopMetal1",     21.28,   1009.70],
  ["TopMetal1",     96.88,   1009.70],
  ["TopMetal1",    172.48,   1009.70],
  ["TopMetal1",    248.08,   1009.70],
  ["TopMetal1",    323.68,   1009.70],
  ["TopMetal1",    399.28,   1009.70],
  ["TopMetal1",    474.88,   1009.70],
  ["TopMetal1",    550.48,   1009.70],
  ["TopMetal1",    626.08,   1009.70],
  ["TopMetal1",    701.68,   1009.70],
  ["TopMetal1",    777.28,   1009.70],
  ["TopMetal1",    852.88,   1009.70],
  ["TopMetal1",    928.48,   1009.70],
  ["TopMetal1",   1004.08,   1009.70],
  ["TopMetal1",   1079.68,   1009.70],
  ["TopMetal1",   1155.28,   1009.70],
  ["TopMetal1",   1230.88,   1009.70],
  ["TopMetal1",   1306.48,   1009.70],
  ["TopMetal1",   1382.08,   1009.70],
  ["TopMetal1",   1457.68,   1009.70],
  ["TopMetal1",   1533.28,   1009.70],
  ["TopMetal1",   1608.88,   1009.70],
  ["TopMetal1",   1684.48,   1009.70],
  ["TopMetal1",    172.48,   1031.58],
  ["TopMetal1",    399.28,   1031.58],
  ["TopMetal1",    626.08,   1031.58],
  ["TopMetal1",    852.88,   1031.58],
  ["TopMetal1",   1079.68,   1031.58],
  ["TopMetal1",   1306.48,   1031.58],
  ["TopMetal1",   1533.28,   1031.58],
  ["TopMetal1",     21.28,   1069.70],
  ["TopMetal1",     96.88,   1069.70],
  ["TopMetal1",    172.48,   1069.70],
  ["TopMetal1",    248.08,   1069.70],
  ["TopMetal1",    323.68,   1069.70],
  ["TopMetal1",    399.28,   1069.70],
  ["TopMetal1",    474.88,   1069.70],
  ["TopMetal1",    550.48,   1069.70],
  ["TopMetal1",    626.08,   1069.70],
  ["TopMetal1",    701.68,   1069.70],
  ["TopMetal1",    777.28,   1069.70],
  ["TopMetal1",    852.88,   1069.70],
  ["TopMetal1",    928.48,   1069.70],
  ["TopMetal1",   1004.08,   1069.70],
  ["TopMetal1",   1079.68,   1069.70],
  ["TopMetal1",   1155.28,   1069.70],
  ["TopMetal1",   1230.88,   1069.70],
  ["TopMetal1",   1306.48,   1069.70],
  ["TopMetal1",   1382.08,   1069.70],
  ["TopMetal1",   1457.68,   1069.70],
  ["TopMetal1",   1533.28,   1069.70],
  ["TopMetal1",   1608.88,   1069.70],
  ["TopMetal1",   1684.48,   1069.70],
  ["TopMetal1",    172.48,   1092.42],
  ["TopMetal1",    399.28,   1092.42],
  ["TopMetal1",    626.08,   1092.42],
  ["TopMetal1",    852.88,   1092.44],
  ["TopMetal1",   1079.68,   1092.44],
  ["TopMetal1",   1306.48,   1092.44],
  ["TopMetal1",   1533.28,   1092.44],
  ["TopMetal1",    172.48,   1113.19],
  ["TopMetal1",    399.28,   1113.19],
  ["TopMetal1",    626.08,   1113.19],
  ["TopMetal1",    852.88,   1113.22],
  ["TopMetal1",   1079.68,   1113.22],
  ["TopMetal1",   1306.48,   1113.22],
  ["TopMetal1",   1533.28,   1113.22],
]
