# ------------------------------------------------------------------
# hbs_top.toml   sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/hbs_top.limits.toml"
design  = "designs/hbs_top.json"

[files]
synth = "build/hbs_top/1_synth.v"
def   = "build/hbs_top/7_detail.def"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hbs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hbs_top_shift.sdc"]

# ------------------------------------------------------------------
# Hardened cluster
# ------------------------------------------------------------------

[[macro]]
name = "hbs_cluster"
lef  = "build/hbs_cluster/views/hbs_cluster.lef"
lib  = { slow = "build/hbs_cluster/views/hbs_cluster_slow.lib", typical = "build/hbs_cluster/views/hbs_cluster_typ.lib", fast = "build/hbs_cluster/views/hbs_cluster_fast.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched in the layout"
