# ------------------------------------------------------------------
# eco.mk   release 2.1: the metal fix of the routed 2.0 top
# ------------------------------------------------------------------

# The change stands as patches against the 2.0 sources: rtl/ and tb/ stay
# as they are, and make still builds the 2.0 top as the fix's base. The
# patched copy lives under build/, and its synthesis with the top's
# settings of 2.0 is the reference that the fixed layout is proved equal
# to.

ECO_BUILD   := $(BUILD_ROOT)/hbs_top_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_hbs_top))
ECO_TB      := $(addprefix $(ECO_SRC)/,$(wildcard tb/*.sv))

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The copy is made again whenever the base sources or a patch change, and
# a patch that does not apply exactly stops the build.
$(eval $(call stage,hbs_top_eco,sources,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES),src/applied,\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	$(foreach patch,$(ECO_PATCHES),patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) \
	sha256sum $(ECO_PATCHES) > $(ECO_SRC)/applied))

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/applied

eco-sources: $(ECO_SRC)/applied
.PHONY: eco-sources

# ------------------------------------------------------------------
# Reference synthesis
# ------------------------------------------------------------------

# The top's synthesis script, constraints and libraries, on the patched RTL
$(eval $(call stage,hbs_top_eco,1_synth,$(ECO_RTL) constraints/hbs_top_func.sdc tools/synth.tcl \
  $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(MACRO_LEF_hbs_top) $(MACRO_LIB_SLOW_hbs_top),1_synth.v,\
	rm -rf $(ECO_BUILD)/synth_stages; \
	$(call level_env,hbs_top) BUILD=$(ECO_BUILD) TOP=hbs_top RTL="$(ECO_RTL)" BLACKBOX="$(BLACKBOX_hbs_top)" \
	  STAGES=$(ECO_BUILD)/synth_stages REPORT_DIR=$(ECO_BUILD) \
	  NETLIST=$(ECO_BUILD)/1_synth.v \
	  $(SYNTHESIS) 2>&1 | tee $(ECO_BUILD)/logs/1_synth.log))

eco-synth: $(ECO_BUILD)/1_synth.v
.PHONY: eco-synth

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

# The patched testbench on the patched RTL, its coverage and its mutants
function-hbs_top_eco: $(ECO_SRC)/applied
	signoff run signoff/hbs_top_eco.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_ROOT)/signoff/hbs_top_eco.function

.PHONY: function-hbs_top_eco
