# ------------------------------------------------------------------
# Makefile   Pastorale-HBS build from RTL to GDS and views
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS    ?= 8
CPUS       ?= 0-7
BUILD_ROOT := build

# RUN_NAME names the run in the grid's figures (build/tests/grid/figures.csv);
# by default it is the checked-out commit
RUN_NAME   ?= $(or $(shell git rev-parse --short=12 HEAD 2>/dev/null),unnamed)

include tools/tools.mk

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

# The kit's views are read from the open flow's platform folder, which is
# where sign-off reads them too: its technology LEF names the via rules
# that the grid's via arrays refer to.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM      := RM_IHPSG13_1P_256x64_c2_bm_bist

TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
LIB_SLOW  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST  := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LEF  := $(PLATFORM)/lef/$(SRAM).lef
SRAM_SLOW := $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_TYP  := $(PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_FAST := $(PLATFORM)/lib/$(SRAM)_fast_1p32V_m55C.lib
WIRE_RC   := $(PLATFORM)/setRC.tcl
RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
LAYERS    := $(PLATFORM)/sg13g2.lyt
LAYER_MAP := $(PLATFORM)/sg13g2.map
CELL_GDS  := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS  := $(PLATFORM)/gds/$(SRAM).gds

# Clock gates are instantiated by hand, never inferred
DONT_USE  := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

export TECH_LEF CELL_LEF LIB_SLOW LIB_FAST WIRE_RC RCX_RULES DONT_USE THREADS
export SIGNOFF_SDC_DIR := /opt/signoff

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

LEVELS := hbs_cluster hbs_top

RTL_SHARED  := rtl/hbs_pkg.sv rtl/hbs_sync.sv rtl/hbs_reset_sync.sv \
               rtl/hbs_clock_gate.sv rtl/hbs_sram_256x64.sv
RTL_CLUSTER := rtl/hbs_lane.sv rtl/hbs_queue.sv rtl/hbs_return_arbiter.sv \
               rtl/hbs_cluster.sv
RTL_TOP     := rtl/hbs_intake.sv rtl/hbs_digits.sv rtl/hbs_scheduler.sv \
               rtl/hbs_builder.sv rtl/hbs_store.sv rtl/hbs_return.sv \
               rtl/hbs_end_output.sv rtl/hbs_revision.sv rtl/hbs_regport.sv rtl/hbs_registers.sv \
               rtl/hbs_top.sv

CLUSTER_VIEWS := $(BUILD_ROOT)/hbs_cluster/views

RTL_hbs_cluster            := $(RTL_SHARED) $(RTL_CLUSTER)
MACRO_LEF_hbs_cluster      := $(SRAM_LEF)
MACRO_LIB_SLOW_hbs_cluster := $(SRAM_SLOW)
MACRO_LIB_FAST_hbs_cluster := $(SRAM_FAST)
MACRO_GDS_hbs_cluster      := $(SRAM_GDS)
BLACKBOX_hbs_cluster       :=
CLOCKS_hbs_cluster         := clk

# The top is built on the placed cluster's abstract and timing views
RTL_hbs_top                := $(RTL_SHARED) $(RTL_CLUSTER) $(RTL_TOP)
MACRO_LEF_hbs_top          := $(SRAM_LEF) $(CLUSTER_VIEWS)/hbs_cluster.lef
MACRO_LIB_SLOW_hbs_top     := $(SRAM_SLOW) $(CLUSTER_VIEWS)/hbs_cluster_slow.lib
MACRO_LIB_FAST_hbs_top     := $(SRAM_FAST) $(CLUSTER_VIEWS)/hbs_cluster_fast.lib
MACRO_GDS_hbs_top          := $(SRAM_GDS) $(CLUSTER_VIEWS)/hbs_cluster.gds
BLACKBOX_hbs_top           := hbs_cluster
STITCH_INPUTS_hbs_top      := $(BUILD_ROOT)/hbs_cluster/scan_chains.rpt
CLOCKS_hbs_top             := clk host_clk
CLOCK_STEPS_hbs_top        := flow/hbs_top/clock_windows.tcl flow/hbs_top/routed_clock.tcl

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes:
# its hash file is rewritten only then, and the stage depends on it.
#   $(1) level, $(2) stage, $(3) inputs, $(4) output, $(5) recipe
define stage
$(BUILD_ROOT)/$(1)/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_ROOT)/$(1)/$(4): $(BUILD_ROOT)/$(1)/$(2).hash
	$(5)
endef

level_env = LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) SDC=constraints/$(1)_func.sdc \
            MACRO_LEF="$(MACRO_LEF_$(1))" MACRO_LIB_SLOW="$(MACRO_LIB_SLOW_$(1))" \
            MACRO_LIB_FAST="$(MACRO_LIB_FAST_$(1))"
layout    = $(call level_env,$(1)) $(LAYOUT) $(2) 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/$(3).log
flow_base = flow/common.tcl flow/$(1)/settings.tcl $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(WIRE_RC) \
            $(MACRO_LEF_$(1)) $(MACRO_LIB_SLOW_$(1))
timed     = $(call flow_base,$(1)) $(LIB_FAST) $(MACRO_LIB_FAST_$(1)) constraints/$(1)_func.sdc

define level_stages
$(call stage,$(1),1_synth,$(RTL_$(1)) constraints/$(1)_func.sdc tools/synth.tcl \
  $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(MACRO_LEF_$(1)) $(MACRO_LIB_SLOW_$(1)),1_synth.v,\
	rm -rf $(BUILD_ROOT)/$(1)/synth_stages; \
	$(call level_env,$(1)) TOP=$(1) RTL="$(RTL_$(1))" BLACKBOX="$(BLACKBOX_$(1))" \
	  STAGES=$(BUILD_ROOT)/$(1)/synth_stages REPORT_DIR=$(BUILD_ROOT)/$(1) \
	  NETLIST=$(BUILD_ROOT)/$(1)/1_synth.v \
	  $(SYNTHESIS) 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/1_synth.log)

$(call stage,$(1),2_floorplan,$(BUILD_ROOT)/$(1)/1_synth.v flow/$(1)/floorplan.tcl $(call flow_base,$(1)) \
  constraints/$(1)_func.sdc,2_floorplan.odb,\
	$(call layout,$(1),flow/$(1)/floorplan.tcl,2_floorplan))

$(call stage,$(1),3_scan,$(BUILD_ROOT)/$(1)/2_floorplan.odb flow/scan_swap.tcl $(call flow_base,$(1)),3_scan.odb,\
	$(call layout,$(1),flow/scan_swap.tcl,3_scan))

$(call stage,$(1),4_grid,$(BUILD_ROOT)/$(1)/3_scan.odb flow/$(1)/grid.tcl $(call flow_base,$(1)),4_grid.odb,\
	$(call layout,$(1),flow/$(1)/grid.tcl,4_grid))

$(call stage,$(1),5_place,$(BUILD_ROOT)/$(1)/4_grid.odb flow/place.tcl flow/memory_ties.tcl $(call flow_base,$(1)) \
  constraints/$(1)_func.sdc,5_place.odb,\
	$(call layout,$(1),flow/place.tcl,5_place))

$(call stage,$(1),5_spares,$(BUILD_ROOT)/$(1)/5_place.odb flow/spares.tcl $(call flow_base,$(1)),5_spares.odb,\
	$(call layout,$(1),flow/spares.tcl,5_spares))

$(call stage,$(1),6_stitch,$(BUILD_ROOT)/$(1)/5_spares.odb flow/scan_stitch.tcl $(call flow_base,$(1)) \
  $(STITCH_INPUTS_$(1)),6_stitch.odb,\
	$(call layout,$(1),flow/scan_stitch.tcl,6_stitch))

$(call stage,$(1),7_detail,$(BUILD_ROOT)/$(1)/6_stitch.odb flow/detail.tcl $(call flow_base,$(1)) \
  constraints/$(1)_func.sdc,7_detail.odb,\
	$(call layout,$(1),flow/detail.tcl,7_detail))

$(call stage,$(1),8_clock,$(BUILD_ROOT)/$(1)/7_detail.odb flow/$(1)/clock.tcl tools/layout_hooks.tcl $(call timed,$(1)) \
  $(CLOCK_STEPS_$(1)),8_clock.odb,\
	$(call layout,$(1),flow/$(1)/clock.tcl,8_clock))

$(call stage,$(1),9_route,$(BUILD_ROOT)/$(1)/8_clock.odb flow/route.tcl $(call timed,$(1)),9_route.odb,\
	$(call layout,$(1),flow/route.tcl,9_route))

$(call stage,$(1),10_eco,$(BUILD_ROOT)/$(1)/9_route.odb flow/eco.tcl tools/layout_hooks.tcl $(call timed,$(1)) $(RCX_RULES) \
  $(CLOCK_STEPS_$(1)),10_eco.odb,\
	$(call layout,$(1),flow/eco.tcl,10_eco))

$(call stage,$(1),11_final,$(BUILD_ROOT)/$(1)/10_eco.odb flow/final.tcl $(call timed,$(1)) $(RCX_RULES),11_final.odb,\
	$(call layout,$(1),flow/final.tcl,11_final))

$(call stage,$(1),gds,$(BUILD_ROOT)/$(1)/11_final.odb flow/gds.py $(LAYERS) $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS_$(1)),$(1).gds,\
	$(KLAYOUT) -rd design=$(1) -rd layout_def=$(BUILD_ROOT)/$(1)/11_final.def -rd output=$(BUILD_ROOT)/$(1)/$(1).gds \
	  -rd technology=$(LAYERS) -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_$(1))" -rd cells="$(CELL_GDS) $(MACRO_GDS_$(1))" \
	  -r flow/gds.py 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/gds.log)

$(call stage,$(1),12_report,$(BUILD_ROOT)/$(1)/11_final.odb flow/report.tcl flow/picture.tcl $(call timed,$(1)) $(RCX_RULES),12_report.rpt,\
	$(call layout,$(1),flow/report.tcl,12_report); \
	$(call level_env,$(1)) $(PICTURE) flow/picture.tcl 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/12_picture.log)

$(1)-check: $(BUILD_ROOT)/$(1)/6_stitch.odb
	$(call level_env,$(1)) STAGE=6_stitch $(OPENROAD) tests/check_floorplan.tcl

$(1)-early: $(BUILD_ROOT)/$(1)/6_stitch.odb
	signoff run signoff/$(1).toml --early $(BUILD_ROOT)/$(1)/6_stitch.def

$(1)-synth:     $(BUILD_ROOT)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_ROOT)/$(1)/2_floorplan.odb
$(1)-place:     $(BUILD_ROOT)/$(1)/6_stitch.odb
$(1)-detail:    $(BUILD_ROOT)/$(1)/7_detail.odb
$(1)-clock:     $(BUILD_ROOT)/$(1)/8_clock.odb
$(1)-route:     $(BUILD_ROOT)/$(1)/9_route.odb
$(1)-eco:       $(BUILD_ROOT)/$(1)/10_eco.odb
$(1)-final:     $(BUILD_ROOT)/$(1)/11_final.odb
$(1)-gds:       $(BUILD_ROOT)/$(1)/$(1).gds
$(1):           $(BUILD_ROOT)/$(1)/12_report.rpt $(BUILD_ROOT)/$(1)/$(1).gds
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-detail $(1)-clock $(1)-route $(1)-eco $(1)-final $(1)-gds \
        $(1)-check $(1)-early
endef

$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# ------------------------------------------------------------------
# Cluster views
# ------------------------------------------------------------------

CORNERS          := slow typ fast
CORNER_LIBS_slow := $(LIB_SLOW) $(SRAM_SLOW)
CORNER_LIBS_typ  := $(LIB_TYP) $(SRAM_TYP)
CORNER_LIBS_fast := $(LIB_FAST) $(SRAM_FAST)

# Each corner's timing view is written in its own session, from the
# constraints without their driving cells. The hold exception on rst_n is
# left out too, so that the view keeps the pin's hold check for the top's
# own exception to act on: a pin with no check is an unconstrained
# endpoint there.
view_session = $(call level_env,hbs_cluster) SDC=$(CLUSTER_VIEWS)/boundary.sdc \
               CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" \
               $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD_ROOT)/hbs_cluster/logs/views_$(1).log

$(eval $(call stage,hbs_cluster,views,$(BUILD_ROOT)/hbs_cluster/11_final.odb $(BUILD_ROOT)/hbs_cluster/hbs_cluster.gds \
  flow/views.tcl $(call flow_base,hbs_cluster) $(RCX_RULES) $(foreach corner,$(CORNERS),$(CORNER_LIBS_$(corner))) \
  constraints/hbs_cluster_func.sdc,views/hbs_cluster.lef,\
	mkdir -p $(CLUSTER_VIEWS); \
	grep -v -e '^ *set_driving_cell' -e '^ *set_false_path -hold -from \[get_ports rst_n\]' \
	  constraints/hbs_cluster_func.sdc > $(CLUSTER_VIEWS)/boundary.sdc; \
	$(foreach corner,$(CORNERS),$(call view_session,$(corner));) \
	cp $(BUILD_ROOT)/hbs_cluster/hbs_cluster.gds $(BUILD_ROOT)/hbs_cluster/11_final.v $(CLUSTER_VIEWS)/))

$(CLUSTER_VIEWS)/hbs_cluster_slow.lib $(CLUSTER_VIEWS)/hbs_cluster_typ.lib $(CLUSTER_VIEWS)/hbs_cluster_fast.lib \
$(CLUSTER_VIEWS)/hbs_cluster.gds: $(CLUSTER_VIEWS)/hbs_cluster.lef
$(BUILD_ROOT)/hbs_cluster/scan_chains.rpt: $(BUILD_ROOT)/hbs_cluster/6_stitch.odb

cluster-views: $(CLUSTER_VIEWS)/hbs_cluster.lef
.PHONY: cluster-views

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each level's GDS, abstract, timing view for each corner, netlist,
# parasitics and constraints of both modes. The top's timing views come
# from sessions of one corner each, like the cluster's, with the cluster's
# view of the same corner.
HANDOFF   := $(BUILD_ROOT)/handoff
TOP_VIEWS := $(BUILD_ROOT)/hbs_top/views
MODES     := func shift
TIMER      = $(PINNED) sta -no_init -exit

level_corner_libs = $(CORNER_LIBS_$(2)) $(if $(filter hbs_top,$(1)),$(CLUSTER_VIEWS)/hbs_cluster_$(2).lib)

top_view_session = $(call level_env,hbs_top) SDC=$(TOP_VIEWS)/boundary.sdc \
                   CORNER=$(1) CORNER_LIBS="$(call level_corner_libs,hbs_top,$(1))" \
                   $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD_ROOT)/hbs_top/logs/views_$(1).log

$(eval $(call stage,hbs_top,views,$(BUILD_ROOT)/hbs_top/11_final.odb $(BUILD_ROOT)/hbs_top/hbs_top.gds \
  $(CLUSTER_VIEWS)/hbs_cluster.lef flow/views.tcl $(call flow_base,hbs_top) $(RCX_RULES) \
  $(foreach corner,$(CORNERS),$(call level_corner_libs,hbs_top,$(corner))) \
  constraints/hbs_top_func.sdc,views/hbs_top.lef,\
	mkdir -p $(TOP_VIEWS); \
	grep -v -e '^ *set_driving_cell' constraints/hbs_top_func.sdc > $(TOP_VIEWS)/boundary.sdc; \
	$(foreach corner,$(CORNERS),$(call top_view_session,$(corner));)))

$(TOP_VIEWS)/hbs_top_slow.lib $(TOP_VIEWS)/hbs_top_typ.lib $(TOP_VIEWS)/hbs_top_fast.lib: $(TOP_VIEWS)/hbs_top.lef

# The hand-off constraints stand alone: each mode's constraints are read on
# the final layout with the clock tree built, and written again with every
# value resolved, the port delays' reference pin among them.
handoff_sdc_session = $(call level_env,$(1)) SOURCE_SDC=constraints/$(1)_$(2).sdc \
                      OUTPUT_SDC=$(BUILD_ROOT)/$(1)/views/$(1)_$(2).sdc \
                      $(foreach corner,$(CORNERS),CORNER_LIBS_$(corner)="$(call level_corner_libs,$(1),$(corner))") \
                      $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD_ROOT)/$(1)/logs/handoff_sdc_$(2).log

define handoff_level
$(call stage,$(1),handoff_sdc,$(BUILD_ROOT)/$(1)/11_final.odb flow/handoff_sdc.tcl $(call flow_base,$(1)) \
  $(RCX_RULES) $(foreach corner,$(CORNERS),$(call level_corner_libs,$(1),$(corner))) \
  $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl,views/$(1)_func.sdc,\
	mkdir -p $(BUILD_ROOT)/$(1)/views; \
	$(foreach mode,$(MODES),$(call handoff_sdc_session,$(1),$(mode));))

$(BUILD_ROOT)/$(1)/views/$(1)_shift.sdc: $(BUILD_ROOT)/$(1)/views/$(1)_func.sdc
$(BUILD_ROOT)/$(1)/11_final.v $(BUILD_ROOT)/$(1)/11_final.spef: $(BUILD_ROOT)/$(1)/11_final.odb

handoff_inputs_$(1) := $(BUILD_ROOT)/$(1)/$(1).gds $(BUILD_ROOT)/$(1)/views/$(1).lef \
  $(foreach corner,$(CORNERS),$(BUILD_ROOT)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach mode,$(MODES),$(BUILD_ROOT)/$(1)/views/$(1)_$(mode).sdc) \
  $(BUILD_ROOT)/$(1)/11_final.v $(BUILD_ROOT)/$(1)/11_final.spef
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The tool's own first line of the abstract and timing views is replaced by
# the project's, so that the committed copies name their generator.
handoff_header = sed -e '1{/generated-by/d}' $(2) | \
                 { printf '$(3) Generated by flow/views.tcl (make handoff) from the final layout of $(1)$(4)\n'; cat; }

# Copies of each level's final layout, netlist, parasitics and views, all
# from the one rebuild that the prerequisites bring up to date. Each
# level's folder is emptied first, so that no file of an earlier build is
# left in it.
handoff-files: $(foreach level,$(LEVELS),$(handoff_inputs_$(level)))
	$(foreach level,$(LEVELS), \
	  rm -rf $(HANDOFF)/$(level) && mkdir -p $(HANDOFF)/$(level) && \
	  cp $(BUILD_ROOT)/$(level)/$(level).gds $(HANDOFF)/$(level)/ && \
	  cp $(BUILD_ROOT)/$(level)/11_final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp $(BUILD_ROOT)/$(level)/11_final.spef $(HANDOFF)/$(level)/$(level).spef && \
	  $(call handoff_header,$(level),$(BUILD_ROOT)/$(level)/views/$(level).lef,#,) \
	    > $(HANDOFF)/$(level)/$(level).lef && \
	  $(foreach corner,$(CORNERS), \
	    $(call handoff_header,$(level),$(BUILD_ROOT)/$(level)/views/$(level)_$(corner).lib,/*, */) \
	      > $(HANDOFF)/$(level)/$(level)_$(corner).lib &&) \
	  cp $(foreach mode,$(MODES),$(BUILD_ROOT)/$(level)/views/$(level)_$(mode).sdc) $(HANDOFF)/$(level)/ && ) true
	cd $(HANDOFF) && sha256sum $(foreach level,$(LEVELS),$(addprefix $(level)/$(level),.gds .v .spef)) > SHA256SUMS
	cd $(HANDOFF) && ls -l $(LEVELS)

handoff: handoff-files
	$(MAKE) handoff-check

# Each hand-off constraint file must read alone in a fresh timer session on
# the level's netlist and parasitics, and give the committed constraints'
# ports, delays and exceptions.
handoff_check_session = NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef \
                        $(foreach corner,$(CORNERS),CORNER_LIBS_$(corner)="$(CORNER_LIBS_$(corner)) \
                          $(if $(filter hbs_top,$(1)),$(HANDOFF)/hbs_cluster/hbs_cluster_$(corner).lib)") \
                        WORK=$(HANDOFF)/check TIMER="$(TIMER)" \
                        handoff/check_sdc.sh $(1) $(2) $(HANDOFF)/$(1)/$(1)_$(2).sdc

handoff-check:
	status=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(call handoff_check_session,$(level),$(mode)) || status=1;)) \
	exit $$status

# The text views that a release commits: abstracts, timing views and
# constraints of both levels, as the last make handoff wrote them
HANDOFF_TEXT = $(foreach level,$(LEVELS),$(level)/$(level).lef \
                 $(foreach corner,$(CORNERS),$(level)/$(level)_$(corner).lib) \
                 $(foreach mode,$(MODES),$(level)/$(level)_$(mode).sdc))

handoff-commit: handoff
	mkdir -p $(addprefix handoff/,$(LEVELS))
	$(foreach file,$(HANDOFF_TEXT),cp $(HANDOFF)/$(file) handoff/$(file);)
	git status --short handoff

# The pin map of the integration notes, from the top's final DEF
pin-map: $(BUILD_ROOT)/hbs_top/11_final.odb
	python3 doc/pin_table.py $(BUILD_ROOT)/hbs_top/11_final.def doc/integration.rst

# Outline and pins of both levels' abstracts against release 1.1's, whose
# floorplan integration holds
VIEWS_BASE := 29e713a

views-compare: handoff-files
	mkdir -p $(BUILD_ROOT)/views_base
	git show $(VIEWS_BASE):handoff/hbs_cluster/hbs_cluster.lef > $(BUILD_ROOT)/views_base/hbs_cluster.lef
	git show $(VIEWS_BASE):handoff/hbs_top_eco/hbs_top.lef > $(BUILD_ROOT)/views_base/hbs_top.lef
	python3 tests/views/compare_lef.py \
	  $(BUILD_ROOT)/views_base/hbs_cluster.lef $(HANDOFF)/hbs_cluster/hbs_cluster.lef \
	  $(BUILD_ROOT)/views_base/hbs_top.lef $(HANDOFF)/hbs_top/hbs_top.lef

.PHONY: handoff handoff-files handoff-check handoff-commit pin-map views-compare

# ------------------------------------------------------------------
# Supply sources
# ------------------------------------------------------------------

# Feed points of both levels' drop analysis, written into their sign-off
# configurations from the top's final grid
power-sources: $(BUILD_ROOT)/hbs_top/11_final.odb
	$(call level_env,hbs_top) $(LAYOUT) flow/power_sources.tcl

.PHONY: power-sources

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The flow that continuous integration runs: the cluster through the
# stitched placement, its equivalence with the RTL and its floorplan.
ci-flow: $(BUILD_ROOT)/hbs_cluster/6_stitch.odb equivalence floorplan-check

equivalence: $(BUILD_ROOT)/hbs_cluster/6_stitch.odb
	$(call equivalence_check,hbs_cluster,$(BUILD_ROOT)/hbs_cluster/6_stitch.odb,$(RTL_hbs_cluster),$(CLOCKS_hbs_cluster))

floorplan-check: hbs_cluster-check

.PHONY: ci-flow equivalence floorplan-check

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# The reference model's own tests, and the committed vectors against a
# fresh run of their generator
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# The testbench on the RTL, its coverage and its mutants, at each level
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_ROOT)/signoff/$*.function

# The top's bench on the RTL with the start stamp loaded 12,288 cycles
# short of its wrap, outside sign-off because the load reaches inside the
# design. bench-stamp-ports runs the same jobs from the ports alone, at
# cycle 2^27 - 12,288, and takes several minutes. Both run in the
# four-state simulator, which compiles in seconds.
PDK_ROOT     ?= /opt/pdk
BENCH_STAMP  := $(BUILD_ROOT)/bench_stamp
BENCH_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
                  sg13g2_sram/verilog/$(SRAM).v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v)

$(BENCH_STAMP)/files.f: $(RTL_hbs_top) tb/hbs_tb_pkg.sv tb/hbs_tb.sv tb/hbs_stamp_tb.sv
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(addprefix $(CURDIR)/,$^) > $@

bench-stamp: $(BENCH_STAMP)/files.f
	CPUS=$(CPUS) $(FOUR_STATE_SIM) $< hbs_stamp_tb +test=stamp +stamp=FFFFD000 +period_ns=7.35 | tee $(BENCH_STAMP)/stamp.log
	grep -qx "BENCH PASS" $(BENCH_STAMP)/stamp.log

bench-stamp-ports: $(BENCH_STAMP)/files.f
	CPUS=$(CPUS) $(FOUR_STATE_SIM) $< hbs_stamp_tb +test=stamp +stamp_from=134205440 +period_ns=7.35 | tee $(BENCH_STAMP)/ports.log
	grep -qx "BENCH PASS" $(BENCH_STAMP)/ports.log

.PHONY: bench-stamp bench-stamp-ports

# Equivalence proofs of the sign-off survivors, with their bad inputs
mutant-proofs:
	$(PINNED) tests/mutants/run.sh

.PHONY: mutant-proofs

# Constraints and taps of each level's stitched placement
early: hbs_cluster-early hbs_top-early

# The project's own measurements that need no sign-off output: the
# floorplan checks of both levels, turnaround and lane interval on the RTL
# and on the top's placed netlist, the four-state reset run, and a shift
# through every scan chain of both levels
measure: $(BUILD_ROOT)/hbs_cluster/6_stitch.odb $(BUILD_ROOT)/hbs_top/7_detail.odb
	$(MAKE) hbs_cluster-check hbs_top-check
	tests/turnaround/run.sh
	BUILD_DIR=$(CURDIR)/$(BUILD_ROOT)/tests/turnaround_netlist NETLIST=$(BUILD_ROOT)/hbs_top/7_detail.v \
	  tests/turnaround/run.sh
	tests/reset_x/run.sh
	tests/scan_shift/run.sh

# The measurements that read both levels' sign-off outputs: clock insertion
# and skew flat over both levels, flat timing, the grid's summed drop,
# current density and TopMetal2 spacing, the spare islands, then the runs
# on the final netlists
# Every part runs, and the target fails at the end if one did
measure-layout:
	status=0; \
	CPUS=$(CPUS) tests/clock_tree/run.sh || status=1; \
	CPUS=$(CPUS) tests/flat_timing/run.sh || status=1; \
	CPUS=$(CPUS) RUN_NAME=$(RUN_NAME) tests/grid/run.sh || status=1; \
	CPUS=$(CPUS) tests/decks/run.sh || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) measure-netlist || status=1; \
	exit $$status

# Spare islands of both final layouts: recipe, reach, share and ties
spare-check:
	tests/spares/run.sh

.PHONY: spare-check

# Two key generations back to back, and the turnaround cases, on the final
# netlists of both levels
measure-netlist:
	status=0; \
	CPUS=$(CPUS) tests/netlist_keygen/run.sh || status=1; \
	CPUS=$(CPUS) BUILD_DIR=$(CURDIR)/$(BUILD_ROOT)/tests/turnaround_final NETLIST=$(BUILD_ROOT)/hbs_top/11_final.v \
	  tests/turnaround/run.sh || status=1; \
	exit $$status

.PHONY: measure-netlist

# Every level from its sources to GDS and 2.0's top fixed in metal for
# release 2.1, the whole sign-off of each, the project's own measurements
# of the 2.0 top and of the fixed one, the comparison of the abstracts
# with release 1.1's and the mutant proofs. Each step runs even when one
# before it fails, so that every miss is seen, and the target fails if
# any did.
# SIGNOFF_ARGS passes options to the three sign-off runs, such as --record
# for the run whose figures become the record in runs/signoff.csv; the
# release bars (--release) compare with that record in runs of their own.
# The supply sources in both configurations are written from the top's
# final grid. A rebuild that would write others stops here, since the
# committed sources would then not be the layout's. The fix keeps the
# grid, so its configuration must hold the top's sources, and the 2.0
# layouts that it starts from must equal release 2.0's (eco/base.sha256).
# The cluster is signed off first, since each top's sign-off judges the
# cluster from the cluster's own sign-off output (its levels check). The
# 2.0 top's layout measurements run beside the fixed top's, since neither
# reads the other's outputs.
signoff: hbs_cluster cluster-views hbs_top handoff-files hbs_top_eco eco-synth eco-handoff-files
	$(MAKE) power-sources
	git diff --exit-code --stat signoff/hbs_cluster.toml signoff/hbs_top.toml
	diff <(sed -n '/^sources.VDD/,$$p' signoff/hbs_top.toml) <(sed -n '/^sources.VDD/,$$p' signoff/hbs_top_eco.toml)
	status=0; \
	sha256sum -c eco/base.sha256 || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) eco-handoff-check || status=1; \
	$(MAKE) views-compare || status=1; \
	$(MAKE) eco-views-compare || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) measure-eco || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	signoff run signoff/hbs_cluster.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_ROOT)/signoff/hbs_cluster || status=1; \
	signoff run signoff/hbs_top.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_ROOT)/signoff/hbs_top || status=1; \
	signoff run signoff/hbs_top_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_ROOT)/signoff/hbs_top_eco || status=1; \
	$(MAKE) measure-layout > $(BUILD_ROOT)/measure-layout.log 2>&1 & layout_job=$$!; \
	$(MAKE) measure-eco-layout || status=1; \
	wait $$layout_job || status=1; \
	cat $(BUILD_ROOT)/measure-layout.log; \
	exit $$status

# What continuous integration runs on every landing
ci: model-test function-hbs_cluster function-hbs_top function-hbs_top_eco bench-stamp ci-flow hbs_top-check early

.PHONY: model-test early ci measure measure-layout signoff

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version 2>&1 | head -1; done

clean:
	rm -rf $(BUILD_ROOT)/*

FORCE:
.PHONY: FORCE tool-versions clean

# ------------------------------------------------------------------
# Release 2.1
# ------------------------------------------------------------------

# The metal fix of the routed 2.0 top
include eco/eco.mk
