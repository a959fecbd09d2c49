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
