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
# Cluster testbench
# ------------------------------------------------------------------

# Drives the partition alone, with the return credit withheld in the
# hold runs, which the top-level bench never does
[[extra_bench]]
top      = "hbs_cluster_tb"
files    = ["tb/hbs_cluster_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=hold +seed=2", "+test=hold +seed=3"]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-flop synchronizer"

# Supply sources, written by flow/power_sources.tcl
# the crossings of the top's TopMetal2 straps with the TopMetal1 straps
[power]
sources.VDD = [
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
  ["TopMetal1",     59.08,    179.70],
  ["TopMetal1",    134.68,    179.70],
  ["TopMetal1",    210.28,    179.70],
  ["TopMetal1",    285.88,    179.70],
  ["TopMetal1",    361.48,    179.70],
  ["TopMetal1",    437.08,    179.70],
  ["TopMetal1",    512.68,    179.70],
  ["TopMetal1",    588.28,    179.70],
  ["TopMetal1",    663.88,    179.70],
  ["TopMetal1",    739.48,    179.70],
  ["TopMetal1",    815.08,    179.70],
  ["TopMetal1",    890.68,    179.70],
  ["TopMetal1",    966.28,    179.70],
  ["TopMetal1",   1041.88,    179.70],
  ["TopMetal1",   1117.48,    179.70],
  ["TopMetal1",   1193.08,    179.70],
  ["TopMetal1",   1268.68,    179.70],
  ["TopMetal1",   1344.28,    179.70],
  ["TopMetal1",   1419.88,    179.70],
  ["TopMetal1",   1495.48,    179.70],
  ["TopMetal1",   1571.08,    179.70],
  ["TopMetal1",   1646.68,    179.70],
  ["TopMetal1",     59.08,    279.70],
  ["TopMetal1",    134.68,    279.70],
  ["TopMetal1",    210.28,    279.70],
  ["TopMetal1",    285.88,    279.70],
  ["TopMetal1",    361.48,    279.70],
  ["TopMetal1",    437.08,    279.70],
  ["TopMetal1",    512.68,    279.70],
  ["TopMetal1",    588.28,    279.70],
  ["TopMetal1",    663.88,    279.70],
  ["TopMetal1",    739.48,    279.70],
  ["TopMetal1",    815.08,    279.70],
  ["TopMetal1",    890.68,    279.70],
  ["TopMetal1",    966.28,    279.70],
  ["TopMetal1",   1041.88,    279.70],
  ["TopMetal1",   1117.48,    279.70],
  ["TopMetal1",   1193.08,    279.70],
  ["TopMetal1",   1268.68,    279.70],
  ["TopMetal1",   1344.28,    279.70],
  ["TopMetal1",   1419.88,    279.70],
  ["TopMetal1",   1495.48,    279.70],
  ["TopMetal1",   1571.08,    279.70],
  ["TopMetal1",   1646.68,    279.70],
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
  ["TopMetal1",     59.08,    479.70],
  ["TopMetal1",    134.68,    479.70],
  ["TopMetal1",    210.28,    479.70],
  ["TopMetal1",    285.88,    479.70],
  ["TopMetal1",    361.48,    479.70],
  ["TopMetal1",    437.08,    479.70],
  ["TopMetal1",    512.68,    479.70],
  ["TopMetal1",    588.28,    479.70],
  ["TopMetal1",    663.88,    479.70],
  ["TopMetal1",    739.48,    479.70],
  ["TopMetal1",    815.08,    479.70],
  ["TopMetal1",    890.68,    479.70],
  ["TopMetal1",    966.28,    479.70],
  ["TopMetal1",   1041.88,    479.70],
  ["TopMetal1",   1117.48,    479.70],
  ["TopMetal1",   1193.08,    479.70],
  ["TopMetal1",   1268.68,    479.70],
  ["TopMetal1",   1344.28,    479.70],
  ["TopMetal1",   1419.88,    479.70],
  ["TopMetal1",   1495.48,    479.70],
  ["TopMetal1",   1571.08,    479.70],
  ["TopMetal1",   1646.68,    479.70],
  ["TopMetal1",     59.08,    579.70],
  ["TopMetal1",    134.68,    579.70],
  ["TopMetal1",    210.28,    579.70],
  ["TopMetal1",    285.88,    579.70],
  ["TopMetal1",    361.48,    579.70],
  ["TopMetal1",    437.08,    579.70],
  ["TopMetal1",    512.68,    579.70],
  ["TopMetal1",    588.28,    579.70],
  ["TopMetal1",    663.88,    579.70],
  ["TopMetal1",    739.48,    579.70],
  ["TopMetal1",    815.08,    579.70],
  ["TopMetal1",    890.68,    579.70],
  ["TopMetal1",    966.28,    579.70],
  ["TopMetal1",   1041.88,    579.70],
  ["TopMetal1",   1117.48,    579.70],
  ["TopMetal1",   1193.08,    579.70],
  ["TopMetal1",   1268.68,    579.70],
  ["TopMetal1",   1344.28,    579.70],
  ["TopMetal1",   1419.88,    579.70],
  ["TopMetal1",   1495.48,    579.70],
  ["TopMetal1",   1571.08,    579.70],
  ["TopMetal1",   1646.68,    579.70],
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
  ["TopMetal1",     59.08,    779.70],
  ["TopMetal1",    134.68,    779.70],
  ["TopMetal1",    210.28,    779.70],
  ["TopMetal1",    285.88,    779.70],
  ["TopMetal1",    361.48,    779.70],
  ["TopMetal1",    437.08,    779.70],
  ["TopMetal1",    512.68,    779.70],
  ["TopMetal1",    588.28,    779.70],
  ["TopMetal1",    663.88,    779.70],
  ["TopMetal1",    739.48,    779.70],
  ["TopMetal1",    815.08,    779.70],
  ["TopMetal1",    890.68,    779.70],
  ["TopMetal1",    966.28,    779.70],
  ["TopMetal1",   1041.88,    779.70],
  ["TopMetal1",   1117.48,    779.70],
  ["TopMetal1",   1193.08,    779.70],
  ["TopMetal1",   1268.68,    779.70],
  ["TopMetal1",   1344.28,    779.70],
  ["TopMetal1",   1419.88,    779.70],
  ["TopMetal1",   1495.48,    779.70],
  ["TopMetal1",   1571.08,    779.70],
  ["TopMetal1",   1646.68,    779.70],
  ["TopMetal1",     59.08,    879.70],
  ["TopMetal1",    134.68,    879.70],
  ["TopMetal1",    210.28,    879.70],
  ["TopMetal1",    285.88,    879.70],
  ["TopMetal1",    361.48,    879.70],
  ["TopMetal1",    437.08,    879.70],
  ["TopMetal1",    512.68,    879.70],
  ["TopMetal1",    588.28,    879.70],
  ["TopMetal1",    663.88,    879.70],
  ["TopMetal1",    739.48,    879.70],
  ["TopMetal1",    815.08,    879.70],
  ["TopMetal1",    890.68,    879.70],
  ["TopMetal1",    966.28,    879.70],
  ["TopMetal1",   1041.88,    879.70],
  ["TopMetal1",   1117.48,    879.70],
  ["TopMetal1",   1193.08,    879.70],
  ["TopMetal1",   1268.68,    879.70],
  ["TopMetal1",   1344.28,    879.70],
  ["TopMetal1",   1419.88,    879.70],
  ["TopMetal1",   1495.48,    879.70],
  ["TopMetal1",   1571.08,    879.70],
  ["TopMetal1",   1646.68,    879.70],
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
  ["TopMetal1",     59.08,   1079.70],
  ["TopMetal1",    134.68,   1079.70],
  ["TopMetal1",    210.28,   1079.70],
  ["TopMetal1",    285.88,   1079.70],
  ["TopMetal1",    361.48,   1079.70],
  ["TopMetal1",    437.08,   1079.70],
  ["TopMetal1",    512.68,   1079.70],
  ["TopMetal1",    588.28,   1079.70],
  ["TopMetal1",    663.88,   1079.70],
  ["TopMetal1",    739.48,   1079.70],
  ["TopMetal1",    815.08,   1079.70],
  ["TopMetal1",    890.68,   1079.70],
  ["TopMetal1",    966.28,   1079.70],
  ["TopMetal1",   1041.88,   1079.70],
  ["TopMetal1",   1117.48,   1079.70],
  ["TopMetal1",   1193.08,   1079.70],
  ["TopMetal1",   1268.68,   1079.70],
  ["TopMetal1",   1344.28,   1079.70],
  ["TopMetal1",   1419.88,   1079.70],
  ["TopMetal1",   1495.48,   1079.70],
  ["TopMetal1",   1571.08,   1079.70],
  ["TopMetal1",   1646.68,   1079.70],
]
sources.VSS = [
  ["TopMetal1",     21.28,     29.70],
  ["TopMetal1",     96.88,     29.70],
  ["TopMetal1",    172.48,     29.70],
  ["TopMetal1",    248.08,     29.70],
  ["TopMetal1",    323.68,     29.70],
  ["TopMetal1",    399.28,     29.70],
  ["TopMetal1",    474.88,     29.70],
  ["TopMetal1",    550.48,     29.70],
  ["TopMetal1",    626.08,     29.70],
  ["TopMetal1",    701.68,     29.70],
  ["TopMetal1",    777.28,     29.70],
  ["TopMetal1",    852.88,     29.70],
  ["TopMetal1",    928.48,     29.70],
  ["TopMetal1",   1004.08,     29.70],
  ["TopMetal1",   1079.68,     29.70],
  ["TopMetal1",   1155.28,     29.70],
  ["TopMetal1",   1230.88,     29.70],
  ["TopMetal1",   1306.48,     29.70],
  ["TopMetal1",   1382.08,     29.70],
  ["TopMetal1",   1457.68,     29.70],
  ["TopMetal1",   1533.28,     29.70],
  ["TopMetal1",   1608.88,     29.70],
  ["TopMetal1",   1684.48,     29.70],
  ["TopMetal1",     21.28,    129.70],
  ["TopMetal1",     96.88,    129.70],
  ["TopMetal1",    172.48,    129.70],
  ["TopMetal1",    248.08,    129.70],
  ["TopMetal1",    323.68,    129.70],
  ["TopMetal1",    399.28,    129.70],
  ["TopMetal1",    474.88,    129.70],
  ["TopMetal1",    550.48,    129.70],
  ["TopMetal1",    626.08,    129.70],
  ["TopMetal1",    701.68,    129.70],
  ["TopMetal1",    777.28,    129.70],
  ["TopMetal1",    852.88,    129.70],
  ["TopMetal1",    928.48,    129.70],
  ["TopMetal1",   1004.08,    129.70],
  ["TopMetal1",   1079.68,    129.70],
  ["TopMetal1",   1155.28,    129.70],
  ["TopMetal1",   1230.88,    129.70],
  ["TopMetal1",   1306.48,    129.70],
  ["TopMetal1",   1382.08,    129.70],
  ["TopMetal1",   1457.68,    129.70],
  ["TopMetal1",   1533.28,    129.70],
  ["TopMetal1",   1608.88,    129.70],
  ["TopMetal1",   1684.48,    129.70],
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
  ["TopMetal1",     21.28,    329.70],
  ["TopMetal1",     96.88,    329.70],
  ["TopMetal1",    172.48,    329.70],
  ["TopMetal1",    248.08,    329.70],
  ["TopMetal1",    323.68,    329.70],
  ["TopMetal1",    399.28,    329.70],
  ["TopMetal1",    474.88,    329.70],
  ["TopMetal1",    550.48,    329.70],
  ["TopMetal1",    626.08,    329.70],
  ["TopMetal1",    701.68,    329.70],
  ["TopMetal1",    777.28,    329.70],
  ["TopMetal1",    852.88,    329.70],
  ["TopMetal1",    928.48,    329.70],
  ["TopMetal1",   1004.08,    329.70],
  ["TopMetal1",   1079.68,    329.70],
  ["TopMetal1",   1155.28,    329.70],
  ["TopMetal1",   1230.88,    329.70],
  ["TopMetal1",   1306.48,    329.70],
  ["TopMetal1",   1382.08,    329.70],
  ["TopMetal1",   1457.68,    329.70],
  ["TopMetal1",   1533.28,    329.70],
  ["TopMetal1",   1608.88,    329.70],
  ["TopMetal1",   1684.48,    329.70],
  ["TopMetal1",     21.28,    429.70],
  ["TopMetal1",     96.88,    429.70],
  ["TopMetal1",    172.48,    429.70],
  ["TopMetal1",    248.08,    429.70],
  ["TopMetal1",    323.68,    429.70],
  ["TopMetal1",    399.28,    429.70],
  ["TopMetal1",    474.88,    429.70],
  ["TopMetal1",    550.48,    429.70],
  ["TopMetal1",    626.08,    429.70],
  ["TopMetal1",    701.68,    429.70],
  ["TopMetal1",    777.28,    429.70],
  ["TopMetal1",    852.88,    429.70],
  ["TopMetal1",    928.48,    429.70],
  ["TopMetal1",   1004.08,    429.70],
  ["TopMetal1",   1079.68,    429.70],
  ["TopMetal1",   1155.28,    429.70],
  ["TopMetal1",   1230.88,    429.70],
  ["TopMetal1",   1306.48,    429.70],
  ["TopMetal1",   1382.08,    429.70],
  ["TopMetal1",   1457.68,    429.70],
  ["TopMetal1",   1533.28,    429.70],
  ["TopMetal1",   1608.88,    429.70],
  ["TopMetal1",   1684.48,    429.70],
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
  ["TopMetal1",     21.28,    629.70],
  ["TopMetal1",     96.88,    629.70],
  ["TopMetal1",    172.48,    629.70],
  ["TopMetal1",    248.08,    629.70],
  ["TopMetal1",    323.68,    629.70],
  ["TopMetal1",    399.28,    629.70],
  ["TopMetal1",    474.88,    629.70],
  ["TopMetal1",    550.48,    629.70],
  ["TopMetal1",    626.08,    629.70],
  ["TopMetal1",    701.68,    629.70],
  ["TopMetal1",    777.28,    629.70],
  ["TopMetal1",    852.88,    629.70],
  ["TopMetal1",    928.48,    629.70],
  ["TopMetal1",   1004.08,    629.70],
  ["TopMetal1",   1079.68,    629.70],
  ["TopMetal1",   1155.28,    629.70],
  ["TopMetal1",   1230.88,    629.70],
  ["TopMetal1",   1306.48,    629.70],
  ["TopMetal1",   1382.08,    629.70],
  ["TopMetal1",   1457.68,    629.70],
  ["TopMetal1",   1533.28,    629.70],
  ["TopMetal1",   1608.88,    629.70],
  ["TopMetal1",   1684.48,    629.70],
  ["TopMetal1",     21.28,    729.70],
  ["TopMetal1",     96.88,    729.70],
  ["TopMetal1",    172.48,    729.70],
  ["TopMetal1",    248.08,    729.70],
  ["TopMetal1",    323.68,    729.70],
  ["TopMetal1",    399.28,    729.70],
  ["TopMetal1",    474.88,    729.70],
  ["TopMetal1",    550.48,    729.70],
  ["TopMetal1",    626.08,    729.70],
  ["TopMetal1",    701.68,    729.70],
  ["TopMetal1",    777.28,    729.70],
  ["TopMetal1",    852.88,    729.70],
  ["TopMetal1",    928.48,    729.70],
  ["TopMetal1",   1004.08,    729.70],
  ["TopMetal1",   1079.68,    729.70],
  ["TopMetal1",   1155.28,    729.70],
  ["TopMetal1",   1230.88,    729.70],
  ["TopMetal1",   1306.48,    729.70],
  ["TopMetal1",   1382.08,    729.70],
  ["TopMetal1",   1457.68,    729.70],
  ["TopMetal1",   1533.28,    729.70],
  ["TopMetal1",   1608.88,    729.70],
  ["TopMetal1",   1684.48,    729.70],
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
  ["TopMetal1",     21.28,    929.70],
  ["TopMetal1",     96.88,    929.70],
  ["TopMetal1",    172.48,    929.70],
  ["TopMetal1",    248.08,    929.70],
  ["TopMetal1",    323.68,    929.70],
  ["TopMetal1",    399.28,    929.70],
  ["TopMetal1",    474.88,    929.70],
  ["TopMetal1",    550.48,    929.70],
  ["TopMetal1",    626.08,    929.70],
  ["TopMetal1",    701.68,    929.70],
  ["TopMetal1",    777.28,    929.70],
  ["TopMetal1",    852.88,    929.70],
  ["TopMetal1",    928.48,    929.70],
  ["TopMetal1",   1004.08,    929.70],
  ["TopMetal1",   1079.68,    929.70],
  ["TopMetal1",   1155.28,    929.70],
  ["TopMetal1",   1230.88,    929.70],
  ["TopMetal1",   1306.48,    929.70],
  ["TopMetal1",   1382.08,    929.70],
  ["TopMetal1",   1457.68,    929.70],
  ["TopMetal1",   1533.28,    929.70],
  ["TopMetal1",   1608.88,    929.70],
  ["TopMetal1",   1684.48,    929.70],
  ["TopMetal1",     21.28,   1029.70],
  ["TopMetal1",     96.88,   1029.70],
  ["TopMetal1",    172.48,   1029.70],
  ["TopMetal1",    248.08,   1029.70],
  ["TopMetal1",    323.68,   1029.70],
  ["TopMetal1",    399.28,   1029.70],
  ["TopMetal1",    474.88,   1029.70],
  ["TopMetal1",    550.48,   1029.70],
  ["TopMetal1",    626.08,   1029.70],
  ["TopMetal1",    701.68,   1029.70],
  ["TopMetal1",    777.28,   1029.70],
  ["TopMetal1",    852.88,   1029.70],
  ["TopMetal1",    928.48,   1029.70],
  ["TopMetal1",   1004.08,   1029.70],
  ["TopMetal1",   1079.68,   1029.70],
  ["TopMetal1",   1155.28,   1029.70],
  ["TopMetal1",   1230.88,   1029.70],
  ["TopMetal1",   1306.48,   1029.70],
  ["TopMetal1",   1382.08,   1029.70],
  ["TopMetal1",   1457.68,   1029.70],
  ["TopMetal1",   1533.28,   1029.70],
  ["TopMetal1",   1608.88,   1029.70],
  ["TopMetal1",   1684.48,   1029.70],
]
