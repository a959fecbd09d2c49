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

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

include flow/hbs_top_eco/stages.mk
include tests/masks/masks.mk

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The project's checks on the fixed top. Every file and folder below can
# be given on the command line, so that the checks can run on a copy of
# the fix's build. The cluster does not change, so its layout and sign-off
# output stay the base's.
ECO_TOP_BUILD ?= $(ECO_BUILD)
ECO_SIGNOFF   ?= $(BUILD_ROOT)/signoff/hbs_top_eco
ECO_CONFIG    ?= signoff/hbs_top_eco.toml
ECO_LIMITS    ?= signoff/hbs_top_eco.limits.toml
ECO_DESIGN    ?= designs/hbs_top_eco.json
ECO_TESTS     := $(BUILD_ROOT)/tests/eco

eco_top     = CPUS=$(CPUS) TOP_BUILD=$(ECO_TOP_BUILD) TOP_DESIGN=$(ECO_DESIGN)
eco_signoff = $(eco_top) TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_CONFIG=$(ECO_CONFIG)

# The checks that need no sign-off output: the floorplan on the final
# layout, the four-state reset run on the patched RTL, the scan shift
# through the fixed top's chains and their order against 2.0's, the spare
# islands with the used spares, and the masks that differ from 2.0's.
# Every part runs, and the target fails at the end if one did.
measure-eco: $(ECO_SRC)/applied $(ECO_BUILD)/11_final.odb $(ECO_BUILD)/hbs_top.gds
	status=0; \
	$(call level_env,hbs_top) BUILD=$(ECO_TOP_BUILD) STAGE=11_final LIMITS=$(ECO_LIMITS) \
	  $(OPENROAD) tests/check_floorplan.tcl || status=1; \
	$(eco_top) BUILD_DIR=$(abspath $(ECO_TESTS)/reset_x) tests/reset_x/run.sh || status=1; \
	$(eco_top) BUILD_DIR=$(abspath $(ECO_TESTS)/scan_shift) STAGE=11_final \
	  tests/scan_shift/run.sh hbs_top || status=1; \
	python3 tests/scan_shift/chain_order.py $(ECO_BASE)/11_final.v $(ECO_TOP_BUILD)/11_final.v || status=1; \
	tests/spares/run.sh hbs_top $(ECO_TOP_BUILD)/11_final.def $(ECO_TOP_BUILD)/10_edit.txt || status=1; \
	$(MAKE) mask-compare BASE_GDS=$(ECO_BASE)/hbs_top.gds NEW_GDS=$(ECO_TOP_BUILD)/hbs_top.gds || status=1; \
	exit $$status

# The checks that read the fix's sign-off output with the cluster's, the
# drawing grid of its GDS, and key generation and turnaround on the final
# netlists
measure-eco-layout: $(ECO_SRC)/applied $(ECO_BUILD)/11_final.odb $(ECO_BUILD)/hbs_top.gds
	status=0; \
	$(eco_signoff) BUILD_DIR=$(abspath $(ECO_TESTS)/clock_tree) tests/clock_tree/run.sh || status=1; \
	$(eco_signoff) BUILD_DIR=$(abspath $(ECO_TESTS)/flat_timing) tests/flat_timing/run.sh || status=1; \
	$(eco_signoff) BUILD_DIR=$(abspath $(ECO_TESTS)/grid) RUN_NAME=$(RUN_NAME) \
	  tests/grid/run.sh || status=1; \
	$(eco_top) tests/decks/run.sh || status=1; \
	$(eco_top) BUILD_DIR=$(abspath $(ECO_TESTS)/netlist_keygen) tests/netlist_keygen/run.sh || status=1; \
	$(eco_top) BUILD_DIR=$(abspath $(ECO_TESTS)/turnaround_final) NETLIST=$(ECO_TOP_BUILD)/11_final.v \
	  tests/turnaround/run.sh || status=1; \
	exit $$status

.PHONY: measure-eco measure-eco-layout

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The fixed top's views stand beside 2.0's under build/handoff, under the
# design's own name hbs_top. The base's SHA256SUMS is left as the base's.
ECO_HANDOFF := $(HANDOFF)/hbs_top_eco

eco_handoff_header = sed -e '1{/generated-by/d}' $(1) | \
                     { printf '$(2) Generated by flow/views.tcl (make eco-handoff) from the final layout of hbs_top after the metal fix of release 2.1$(3)\n'; cat; }

eco_handoff_inputs := $(ECO_BUILD)/hbs_top.gds $(ECO_VIEWS)/hbs_top.lef \
  $(foreach corner,$(CORNERS),$(ECO_VIEWS)/hbs_top_$(corner).lib) \
  $(foreach mode,$(MODES),$(ECO_VIEWS)/hbs_top_$(mode).sdc) \
  $(ECO_BUILD)/11_final.v $(ECO_BUILD)/11_final.spef

eco-handoff-files: $(eco_handoff_inputs)
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp $(ECO_BUILD)/hbs_top.gds $(ECO_HANDOFF)/
	cp $(ECO_BUILD)/11_final.v $(ECO_HANDOFF)/hbs_top.v
	cp $(ECO_BUILD)/11_final.spef $(ECO_HANDOFF)/hbs_top.spef
	$(call eco_handoff_header,$(ECO_VIEWS)/hbs_top.lef,#,) \
	  > $(ECO_HANDOFF)/hbs_top.lef
	$(foreach corner,$(CORNERS), \
	  $(call eco_handoff_header,$(ECO_VIEWS)/hbs_top_$(corner).lib,/*, */) \
	    > $(ECO_HANDOFF)/hbs_top_$(corner).lib &&) true
	cp $(foreach mode,$(MODES),$(ECO_VIEWS)/hbs_top_$(mode).sdc) $(ECO_HANDOFF)/
	cd $(ECO_HANDOFF) && sha256sum hbs_top.gds hbs_top.v hbs_top.spef > SHA256SUMS
	ls -l $(ECO_HANDOFF)

# Each mode's constraints read alone on the fixed netlist and parasitics
eco_handoff_check_session = NETLIST=$(ECO_HANDOFF)/hbs_top.v SPEF=$(ECO_HANDOFF)/hbs_top.spef \
                            $(foreach corner,$(CORNERS),CORNER_LIBS_$(corner)="$(CORNER_LIBS_$(corner)) \
                              $(HANDOFF)/hbs_cluster/hbs_cluster_$(corner).lib") \
                            WORK=$(HANDOFF)/check_eco TIMER="$(TIMER)" \
                            handoff/check_sdc.sh hbs_top $(1) $(ECO_HANDOFF)/hbs_top_$(1).sdc

eco-handoff-check:
	status=0; \
	$(foreach mode,$(MODES),$(call eco_handoff_check_session,$(mode)) || status=1;) \
	exit $$status

eco-handoff: eco-handoff-files
	$(MAKE) eco-handoff-check

# The fixed top's text views for the next commit
ECO_HANDOFF_TEXT := hbs_top.lef $(foreach corner,$(CORNERS),hbs_top_$(corner).lib) \
                    $(foreach mode,$(MODES),hbs_top_$(mode).sdc)

eco-handoff-commit: eco-handoff
	mkdir -p handoff/hbs_top_eco
	$(foreach file,$(ECO_HANDOFF_TEXT),cp $(ECO_HANDOFF)/$(file) handoff/hbs_top_eco/$(file);)
	git status --short handoff/hbs_top_eco

# Outline and pins of the fixed top's abstract against release 2.0's,
# which the metal fix must keep
ECO_VIEWS_BASE := 5599eb6

eco-views-compare: eco-handoff-files
	mkdir -p $(BUILD_ROOT)/views_base
	git show $(ECO_VIEWS_BASE):handoff/hbs_top/hbs_top.lef > $(BUILD_ROOT)/views_base/hbs_top_release20.lef
	python3 tests/views/compare_lef.py $(BUILD_ROOT)/views_base/hbs_top_release20.lef $(ECO_HANDOFF)/hbs_top.lef

.PHONY: eco-handoff eco-handoff-files eco-handoff-check eco-handoff-commit eco-views-compare

