# ------------------------------------------------------------------
# stages.mk   layout stages of the metal fix on the routed top
# ------------------------------------------------------------------

# The fix starts from the routed and filled top of 2.0 and keeps its
# settings, libraries and constraints. Its own stages write into
# build/hbs_top_eco under the names of the base's, so that the base's
# final, report, GDS and view scripts read them unchanged.

ECO_BASE  := $(BUILD_ROOT)/hbs_top
ECO_VIEWS := $(ECO_BUILD)/views

eco_env    = $(call level_env,hbs_top) BUILD=$(ECO_BUILD) BASE=$(ECO_BASE)
eco_layout = $(eco_env) $(LAYOUT) $(1) 2>&1 | tee $(ECO_BUILD)/logs/$(2).log

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The spare cells are joined, the touched nets are routed in a session of
# their own around the held wiring of all other nets, and their wires are
# written back, checked and timed
# The fix keeps every scan chain and spare island, so the base's chain
# list and spare report stand
$(eval $(call stage,hbs_top_eco,10_edit,$(ECO_BASE)/11_final.odb $(ECO_BASE)/scan_chains.rpt $(ECO_BASE)/5_spares.rpt \
  flow/hbs_top_eco/edit.tcl flow/hbs_top_eco/netlist.tcl $(call flow_base,hbs_top),10_edit.odb,\
	$(call eco_layout,flow/hbs_top_eco/edit.tcl,10_edit); \
	cp $(ECO_BASE)/scan_chains.rpt $(ECO_BASE)/5_spares.rpt $(ECO_BUILD)/))

$(ECO_BUILD)/10_edit.def $(ECO_BUILD)/10_edit.txt $(ECO_BUILD)/scan_chains.rpt $(ECO_BUILD)/5_spares.rpt: \
  $(ECO_BUILD)/10_edit.odb

$(eval $(call stage,hbs_top_eco,10_route,$(ECO_BUILD)/10_edit.odb flow/hbs_top_eco/held_nets.py \
  flow/hbs_top_eco/route.tcl flow/hbs_top_eco/wires.py $(call flow_base,hbs_top),10_route_wires.txt,\
	python3 flow/hbs_top_eco/held_nets.py $(ECO_BUILD)/10_edit.def $(ECO_BUILD)/10_edit.txt $(TECH_LEF) $(CELL_LEF) \
	  $(ECO_BUILD)/10_held.def $(ECO_BUILD)/10_held_freed.txt 2>&1 | tee $(ECO_BUILD)/logs/10_held.log; \
	$(call eco_layout,flow/hbs_top_eco/route.tcl,10_route); \
	python3 flow/hbs_top_eco/wires.py $(ECO_BUILD)/10_route.def $(ECO_BUILD)/10_edit.txt $(ECO_BUILD)/10_held_freed.txt \
	  $(ECO_BUILD)/10_route_wires.txt 2>&1 | tee $(ECO_BUILD)/logs/10_wires.log))

$(ECO_BUILD)/10_held_freed.txt: $(ECO_BUILD)/10_route_wires.txt

$(eval $(call stage,hbs_top_eco,10_eco,$(ECO_BUILD)/10_edit.odb $(ECO_BUILD)/10_route_wires.txt $(ECO_BUILD)/10_held_freed.txt \
  flow/hbs_top_eco/finish.tcl flow/hbs_top_eco/netlist.tcl tools/eco_hooks.tcl $(call timed,hbs_top) \
  $(RCX_RULES),10_eco.odb,\
	$(call eco_layout,flow/hbs_top_eco/finish.tcl,10_eco)))

# The same paths timed on the 2.0 top, for the record of the change
$(eval $(call stage,hbs_top_eco,10_base_paths,$(ECO_BASE)/11_final.odb $(ECO_BUILD)/10_edit.txt \
  flow/hbs_top_eco/base_paths.tcl flow/hbs_top_eco/netlist.tcl $(call timed,hbs_top) $(RCX_RULES),10_base_paths.rpt,\
	$(call eco_layout,flow/hbs_top_eco/base_paths.tcl,10_base_paths)))

$(eval $(call stage,hbs_top_eco,11_final,$(ECO_BUILD)/10_eco.odb flow/final.tcl $(call timed,hbs_top) \
  $(RCX_RULES),11_final.odb,\
	$(call eco_layout,flow/final.tcl,11_final)))

$(ECO_BUILD)/11_final.def $(ECO_BUILD)/11_final.v $(ECO_BUILD)/11_final.spef: $(ECO_BUILD)/11_final.odb

$(eval $(call stage,hbs_top_eco,gds,$(ECO_BUILD)/11_final.odb flow/gds.py $(LAYERS) $(LAYER_MAP) $(CELL_GDS) \
  $(MACRO_GDS_hbs_top),hbs_top.gds,\
	$(KLAYOUT) -rd design=hbs_top -rd layout_def=$(ECO_BUILD)/11_final.def -rd output=$(ECO_BUILD)/hbs_top.gds \
	  -rd technology=$(LAYERS) -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_hbs_top)" -rd cells="$(CELL_GDS) $(MACRO_GDS_hbs_top)" \
	  -r flow/gds.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log))

# The base's report and pictures, and a picture of the fix's wires
$(eval $(call stage,hbs_top_eco,12_report,$(ECO_BUILD)/11_final.odb flow/report.tcl flow/picture.tcl \
  flow/hbs_top_eco/picture.tcl $(call timed,hbs_top) $(RCX_RULES),12_report.rpt,\
	$(call eco_layout,flow/report.tcl,12_report); \
	$(eco_env) $(PICTURE) flow/picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/12_picture.log; \
	$(eco_env) $(PICTURE) flow/hbs_top_eco/picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/12_picture_fix.log))

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The Makefile names its corners and modes after it includes this file,
# so the fix's stages list their own
ECO_CORNERS   := slow typ fast
ECO_MODES     := func shift
ECO_LIBS_slow := $(LIB_SLOW) $(SRAM_SLOW) $(CLUSTER_VIEWS)/hbs_cluster_slow.lib
ECO_LIBS_typ  := $(LIB_TYP) $(SRAM_TYP) $(CLUSTER_VIEWS)/hbs_cluster_typ.lib
ECO_LIBS_fast := $(LIB_FAST) $(SRAM_FAST) $(CLUSTER_VIEWS)/hbs_cluster_fast.lib

# Each corner's timing view in a session of its own, with the cluster's
# view of the same corner, as for the base top
eco_view_session = $(eco_env) SDC=$(ECO_VIEWS)/boundary.sdc \
                   CORNER=$(1) CORNER_LIBS="$(ECO_LIBS_$(1))" \
                   $(LAYOUT) flow/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_$(1).log

$(eval $(call stage,hbs_top_eco,views,$(ECO_BUILD)/11_final.odb $(ECO_BUILD)/hbs_top.gds \
  $(CLUSTER_VIEWS)/hbs_cluster.lef flow/views.tcl $(call flow_base,hbs_top) $(RCX_RULES) \
  $(foreach corner,$(ECO_CORNERS),$(ECO_LIBS_$(corner))) constraints/hbs_top_func.sdc,views/hbs_top.lef,\
	mkdir -p $(ECO_VIEWS); \
	grep -v -e '^ *set_driving_cell' constraints/hbs_top_func.sdc > $(ECO_VIEWS)/boundary.sdc; \
	$(foreach corner,$(ECO_CORNERS),$(call eco_view_session,$(corner));)))

$(ECO_VIEWS)/hbs_top_slow.lib $(ECO_VIEWS)/hbs_top_typ.lib $(ECO_VIEWS)/hbs_top_fast.lib: $(ECO_VIEWS)/hbs_top.lef

eco_handoff_sdc_session = $(eco_env) SOURCE_SDC=constraints/hbs_top_$(1).sdc \
                          OUTPUT_SDC=$(ECO_VIEWS)/hbs_top_$(1).sdc \
                          $(foreach corner,$(ECO_CORNERS),CORNER_LIBS_$(corner)="$(ECO_LIBS_$(corner))") \
                          $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(ECO_BUILD)/logs/handoff_sdc_$(1).log

$(eval $(call stage,hbs_top_eco,handoff_sdc,$(ECO_BUILD)/11_final.odb flow/handoff_sdc.tcl $(call flow_base,hbs_top) \
  $(RCX_RULES) $(foreach corner,$(ECO_CORNERS),$(ECO_LIBS_$(corner))) \
  $(foreach mode,$(ECO_MODES),constraints/hbs_top_$(mode).sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl,views/hbs_top_func.sdc,\
	mkdir -p $(ECO_VIEWS); \
	$(foreach mode,$(ECO_MODES),$(call eco_handoff_sdc_session,$(mode));)))

$(ECO_VIEWS)/hbs_top_shift.sdc: $(ECO_VIEWS)/hbs_top_func.sdc

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

hbs_top_eco-edit:  $(ECO_BUILD)/10_edit.odb
hbs_top_eco-route: $(ECO_BUILD)/10_eco.odb
hbs_top_eco-final: $(ECO_BUILD)/11_final.odb
hbs_top_eco-gds:   $(ECO_BUILD)/hbs_top.gds
hbs_top_eco:       $(ECO_BUILD)/12_report.rpt $(ECO_BUILD)/hbs_top.gds $(ECO_BUILD)/10_base_paths.rpt
hbs_top_eco-views: $(ECO_VIEWS)/hbs_top.lef $(ECO_VIEWS)/hbs_top_func.sdc

.PHONY: hbs_top_eco hbs_top_eco-edit hbs_top_eco-route hbs_top_eco-final hbs_top_eco-gds hbs_top_eco-views
