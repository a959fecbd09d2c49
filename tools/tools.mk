# ------------------------------------------------------------------
# tools.mk   commands and options of the team's tools
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

PINNED      = taskset -c $(CPUS)
SYNTHESIS   = $(PINNED) gatesyn tools/synth.tcl
LAYOUT      = $(PINNED) laypnr -exit
OPENROAD    = $(PINNED) openroad -no_init -exit
PICTURE     = QT_QPA_PLATFORM=offscreen $(OPENROAD)
KLAYOUT     = $(PINNED) klayout -zz
REFERENCE   = $(PINNED) gatesyn ref
EQUIVALENCE = $(PINNED) eqcheck

TOOL_VERSIONS = gatesyn laypnr eqcheck poppy

comma := ,
space := $(subst ,, )

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
# control_rule is off because the top has two clocks, and because the kit
# has no flip-flop with a set pin: a register that resets to 1 stores its
# complement on a clear, which the rule cannot pair with the RTL.
#   $(1) level, $(2) database, $(3) RTL files, $(4) clocks, $(5) job lines
define equivalence_check
	rm -rf $(BUILD_ROOT)/$(1)/equivalence
	mkdir -p $(BUILD_ROOT)/$(1)/equivalence/inputs
	cp -r $(BUILD_ROOT)/$(1)/synth_stages $(BUILD_ROOT)/$(1)/equivalence/inputs/stages
	$(REFERENCE) --top $(1) $(foreach lib,$(LIB_SLOW) $(MACRO_LIB_SLOW_$(1)),--lib $(lib)) \
	  --remove-port scan_out --findings $(BUILD_ROOT)/$(1)/equivalence/inputs/findings.txt \
	  -o $(BUILD_ROOT)/$(1)/equivalence/inputs/reference.v $(3)
	$(call level_env,$(1)) DATABASE=$(2) \
	  OUTPUT=$(BUILD_ROOT)/$(1)/equivalence/inputs/netlist.v \
	  $(LAYOUT) tools/equivalence_netlist.tcl
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW) $(MACRO_LIB_SLOW_$(1)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(4))]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "control_rule: off" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  $(5) \
	  > $(BUILD_ROOT)/$(1)/equivalence/job.yaml
	cd $$(realpath $(BUILD_ROOT)/$(1)/equivalence) && \
	  $(EQUIVALENCE) --config job.yaml 2>&1 | tee eqcheck.log
endef

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# The project's own four-state runs take a file list, a top and plusargs
FOUR_STATE_SIM = $(CURDIR)/tools/four_state_sim.sh
export FOUR_STATE_SIM
