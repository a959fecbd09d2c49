# ------------------------------------------------------------------
# hbs_top_eco_extra.toml   the fixed top for the kit's extra DRC rules
# ------------------------------------------------------------------

# The extra rules take hours on the 30 mm2 die, so the top's own
# configuration leaves them out and this one runs them apart. With -j 1
# the deck runs whole in one process, which grew past 19 GB; with -j 3 it
# runs in six parts, three at a time, of up to 6 GB each:
# signoff run signoff/hbs_top_eco_extra.toml --only drc -j 3
include = "signoff/hbs_top_eco.limits.toml"
design  = "designs/hbs_top_eco.json"
patience = 4

[files]
def = "build/hbs_top_eco/11_final.def"
gds = "build/hbs_top_eco/hbs_top.gds"

[[macro]]
name = "hbs_cluster"
lef  = "build/hbs_cluster/views/hbs_cluster.lef"
gds  = "build/hbs_cluster/views/hbs_cluster.gds"
lib  = { slow = "build/hbs_cluster/views/hbs_cluster_slow.lib", typical = "build/hbs_cluster/views/hbs_cluster_typ.lib", fast = "build/hbs_cluster/views/hbs_cluster_fast.lib" }

[decks]
extra_rules = true
