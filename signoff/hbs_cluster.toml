# ------------------------------------------------------------------
# hbs_cluster.toml   sign-off configuration of the hash cluster
# ------------------------------------------------------------------

include = "signoff/hbs_cluster.limits.toml"
design  = "designs/hbs_cluster.json"

[files]
synth = "build/hbs_cluster/1_synth.v"
def   = "build/hbs_cluster/7_detail.def"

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
