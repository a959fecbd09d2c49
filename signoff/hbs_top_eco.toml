# ------------------------------------------------------------------
# hbs_top_eco.toml   sign-off configuration of the fixed top
# ------------------------------------------------------------------

include = "signoff/hbs_top_eco.limits.toml"
design  = "designs/hbs_top_eco.json"

# The die is 30 mm2, so every tool gets four times its usual time
patience = 4

# The patched RTL's synthesis with the top's settings of 2.0 is the
# reference of the functional change
[files]
synth = "build/hbs_top_eco/1_synth.v"
def   = "build/hbs_top_eco/11_final.def"
gds   = "build/hbs_top_eco/hbs_top.gds"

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
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# The streams and the register port are idle in shift, so they keep their
# function budgets there. The scan ports do not shift in function and get
# a short budget of their chain's clock, so that no endpoint is left
# unconstrained.
[[timing.port]]
name      = "job_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "end_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks, resets and test controls
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------
# Hardened cluster
# ------------------------------------------------------------------

[[macro]]
name = "hbs_cluster"
lef  = "build/hbs_cluster/views/hbs_cluster.lef"
gds  = "build/hbs_cluster/views/hbs_cluster.gds"
lib  = { slow = "build/hbs_cluster/views/hbs_cluster_slow.lib", typical = "build/hbs_cluster/views/hbs_cluster_typ.lib", fast = "build/hbs_cluster/views/hbs_cluster_fast.lib" }

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request", "u_regport.acknowledge", "u_reset_sync.second_stage"]
reason = "the register access request and acknowledge, and the core-in-reset bit, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.command_write", "u_regport.command_word", "u_regport.command_wdata"]
reason = "the command is loaded before the request rises and held until the acknowledge has fallen; the core acts on it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.read_data"]
to     = ["u_regport.reg_rdata"]
reason = "read data is held from the acknowledge until the request falls; reg_rdata loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through the top's two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["host_rst_n"]
to     = ["u_regport.u_host_reset_sync.first_stage", "u_regport.u_host_reset_sync.second_stage"]
reason = "the host reset is asserted asynchronously and released through the register port's two-flop synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_cluster*.rst_n"]
reason = "each cluster releases rst_n through its own two-flop synchronizer, which the cluster's own sign-off checks as a reset crossing"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra rules take hours on the 30 mm2 die. The fixed top runs
# the main rules alone, and hbs_top_eco_extra.toml runs the extra rules on
# the same layout in a run of its own.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The clusters' scan inputs are joined to the top's chains in the layout
# and are read only in shift, so the functional comparison holds them
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_cluster*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched in the layout, and each cluster's chains are joined to the top's there"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at word addresses, so the two low address bits are not decoded"

# ------------------------------------------------------------------
# Metal fix
# ------------------------------------------------------------------

# The fix is made on the routed and filled top of release 2.0, in the
# metal and via layers from Metal1 to TopMetal1. Every cell, fill cell
# included, stays where it was, and the power grid's TopVia2 and
# TopMetal2 stay as 2.0 signed them off.
[frozen]
start  = "build/hbs_top/11_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]

# Targets of the fix, derived in the specification (section 11.9)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 23

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The committed text views, which make handoff-commit copies from the
# views that make handoff wrote
[[rebuilt]]
committed = "handoff/hbs_top_eco/*.lef"
built     = "build/handoff/hbs_top_eco/*.lef"

[[rebuilt]]
committed = "handoff/hbs_top_eco/*.lib"
built     = "build/handoff/hbs_top_eco/*.lib"

[[rebuilt]]
committed = "handoff/hbs_top_eco/*.sdc"
built     = "build/handoff/hbs_top_eco/*.sdc"

# Supply sources, written by flow/power_sources.tcl
# the TopMetal2 taps from the chip's core ring
[power]
# Power over the workload run's saturated window, every lane busy,
# whose start and end the bench prints
from_ns = "saturated_from_ns"
to_ns   = "saturated_to_ns"
sources.VDD = [
  ["TopMetal2",   1167.40,   4350.88],
  ["TopMetal2",   1724.68,     12.50],
  ["TopMetal2",   3424.12,   4350.88],
  ["TopMetal2",   5202.28,     12.50],
  ["TopMetal2",   5820.76,   4350.88],
]
sources.VSS = [
  ["TopMetal2",   1129.60,   4350.88],
  ["TopMetal2",   1762.48,     12.50],
  ["TopMetal2",   3461.92,   4350.88],
  ["TopMetal2",   5240.08,     12.50],
  ["TopMetal2",   5782.96,   4350.88],
]
