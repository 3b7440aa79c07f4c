# Physical flow to placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow

# Inputs from synthesis
PIPE_NETLIST ?= $(BUILD_DIR)/synth/rce_pipe/rce_pipe.v
TOP_NETLIST ?= $(BUILD_DIR)/synth/pampas_rce/pampas_rce.v
PIPE_SDC ?= $(PROJECT_DIR)/constraints/rce_pipe.func.sdc
TOP_SDC ?= $(PROJECT_DIR)/constraints/pampas_rce.func.sdc

# Threads for every layout run
FLOW_CORES ?= 8

# Keep the stock bans, allow the scan flops and clock gates, and ban the flops without a scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Pictures are drawn by OpenROAD itself, whatever runs the layout. The final
# report's parasitics come from OpenROAD's extraction as well, because the
# layout tool's own extraction shapes long wires differently: the top's clock
# arrived 26 ps earlier with it than at sign-off.
IMAGE_EXE ?= openroad
EXTRACT_EXE ?= openroad

# Work folders: build/LEVEL for the base outline, build/narrow/LEVEL for the narrow one
flow_work = $(if $(filter narrow,$(2)),$(BUILD_DIR)/narrow/$(1),$(BUILD_DIR)/$(1))
flow_results = $(call flow_work,$(1),$(2))/results/asap7/$(1)/$(2)
flow_reports = $(call flow_work,$(1),$(2))/reports/asap7/$(1)/$(2)

# Call the stock flow for one level and outline: $(1) level, $(2) outline. The
# lock lets one layout run at a time, also under make -j, so that the layout
# never takes more than its own threads.
flow_make = flock $(BUILD_DIR)/.layout.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk OUTLINE=$(2) \
  WORK_HOME=$(call flow_work,$(1),$(2)) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  PIPE_NETLIST=$(PIPE_NETLIST) PIPE_SDC=$(PIPE_SDC) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(if $(filter pampas_rce-narrow,$(1)-$(2)),$(NARROW_TOP_SDC),$(TOP_SDC)) \
  PIPE_ABSTRACT_DIR=$(if $(3),$(3),$(call flow_work,rce_pipe,$(2))/abstract) \
  PIPE_GDS=$(call flow_results,rce_pipe,$(2))/6_final.gds \
  SIGNOFF_SPEF=$(call flow_results,$(1),$(2))/5_route_signoff.spef \
  $(if $(filter narrow,$(2)),$(NARROW_FLOW_ARGS)) \
  -o $(call flow_results,$(1),$(2))/1_2_yosys.v \
  -o $(call flow_results,$(1),$(2))/1_2_yosys.sdc

# Copy a netlist into the flow. The top's netlist may carry a module for the
# rce_pipe black box: drop it, so that each partition links to its abstract.
flow_copy_rce_pipe = cp $(1) $(2)
flow_copy_pampas_rce = awk '/^ *module +rce_pipe *[(;]/ {skip = 1} !skip {print} skip && /^ *endmodule/ {skip = 0}' $(1) > $(2)

FLOORPLAN_SCRIPTS = $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl \
  $(FLOW_DIR)/taps.tcl
PLACE_SCRIPTS = $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/place_repair.tcl
CTS_SCRIPTS = $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/macro_offset.tcl $(FLOW_DIR)/top_cts.tcl $(FLOW_DIR)/clock_report.tcl \
  $(FLOW_DIR)/port_buffers.tcl
PIPE_FLOORPLAN_SCRIPTS = $(FLOORPLAN_SCRIPTS) $(FLOW_DIR)/pipe_macros.tcl $(FLOW_DIR)/pipe_pdn.tcl
TOP_FLOORPLAN_SCRIPTS = $(FLOORPLAN_SCRIPTS) $(FLOW_DIR)/top_macros.tcl $(FLOW_DIR)/top_pdn.tcl

# Content stamps of the flow's own inputs, one for each group of files that a
# stage reads (stamp_rule is in the Makefile)
FLOW_STAMPS := $(BUILD_DIR)
flow_stamp = $(call stamp_path,$(FLOW_STAMPS),$(1))

$(eval $(call stamp_rule,$(FLOW_STAMPS),inputs-rce_pipe,$(PIPE_SDC) $(FLOW_DIR)/rce_pipe/config.mk $(FLOW_DIR)/outline.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),inputs-pampas_rce,$(TOP_SDC) $(FLOW_DIR)/pampas_rce/config.mk $(FLOW_DIR)/outline.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),floorplan-rce_pipe,$(PIPE_FLOORPLAN_SCRIPTS)))
$(eval $(call stamp_rule,$(FLOW_STAMPS),floorplan-pampas_rce,$(TOP_FLOORPLAN_SCRIPTS)))
$(eval $(call stamp_rule,$(FLOW_STAMPS),place,$(PLACE_SCRIPTS)))
$(eval $(call stamp_rule,$(FLOW_STAMPS),report-place,$(FLOW_DIR)/report_place.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),cts,$(CTS_SCRIPTS)))
# Only the top names a hook after global routing
$(eval $(call stamp_rule,$(FLOW_STAMPS),grt-rce_pipe,$(FLOW_DIR)/rce_pipe/config.mk))
$(eval $(call stamp_rule,$(FLOW_STAMPS),grt-pampas_rce,$(FLOW_DIR)/grt_port_buffers.tcl $(FLOW_DIR)/port_buffers.tcl))
# The final stage reads the hook only where a level's configuration names it,
# so each level has its own stamp: a change to the top's hook leaves the
# partition's GDS, which its own sign-off run judged, as it is.
$(eval $(call stamp_rule,$(FLOW_STAMPS),final-rce_pipe,$(FLOW_DIR)/rce_pipe/config.mk))
$(eval $(call stamp_rule,$(FLOW_STAMPS),final-pampas_rce,$(FLOW_DIR)/layer_rc.tcl $(FLOW_DIR)/final_hook.tcl $(FLOW_DIR)/eco_hold_swap.tcl \
  $(FLOW_DIR)/signoff_view.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),extract,$(FLOW_DIR)/stage_def.tcl $(FLOW_DIR)/extract_signoff.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),route-eco,$(FLOW_DIR)/eco_route_hold.tcl $(FLOW_DIR)/signoff_view.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),report-stage,$(FLOW_DIR)/report_stage.tcl $(FLOW_DIR)/signoff_view.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),abstract,$(FLOW_DIR)/write_abstract.tcl))
$(eval $(call stamp_rule,$(FLOW_STAMPS),image,$(FLOW_DIR)/image.tcl))

# Stages of one level and outline: $(1) level, $(2) outline, $(3) netlist, $(4) SDC,
# $(5) floorplan scripts, $(6) views the level reads besides the kit's
define flow_level
$(call flow_results,$(1),$(2))/1_synth.odb: $(3) $(call flow_stamp,inputs-$(1)) $(6)
	@echo "flow: $(1) $(2): reading the netlist"
	mkdir -p $(call flow_results,$(1),$(2))
	$(call flow_copy_$(1),$(3),$(call flow_results,$(1),$(2))/1_2_yosys.v)
	cp $(4) $(call flow_results,$(1),$(2))/1_2_yosys.sdc
	$(call flow_make,$(1),$(2)) do-1_synth

$(call flow_results,$(1),$(2))/2_floorplan.odb: $(call flow_results,$(1),$(2))/1_synth.odb $(call flow_stamp,floorplan-$(1))
	@echo "flow: $(1) $(2): floorplan"
	$(call flow_make,$(1),$(2)) do-floorplan

$(call flow_results,$(1),$(2))/3_place.odb: $(call flow_results,$(1),$(2))/2_floorplan.odb $(call flow_stamp,place)
	@echo "flow: $(1) $(2): placement"
	$(call flow_make,$(1),$(2)) do-place

$(call flow_work,$(1),$(2))/placed.def $(call flow_reports,$(1),$(2))/place_summary.txt &: $(call flow_results,$(1),$(2))/3_place.odb $(call flow_stamp,report-place)
	@echo "flow: $(1) $(2): timing report and placed DEF"
	$(call flow_make,$(1),$(2)) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place PLACED_DEF=$(call flow_work,$(1),$(2))/placed.def

.PHONY: floorplan-$(1)-$(2) place-$(1)-$(2)
floorplan-$(1)-$(2): $(call flow_results,$(1),$(2))/2_floorplan.odb
place-$(1)-$(2): $(call flow_work,$(1),$(2))/placed.def $(call flow_reports,$(1),$(2))/place_summary.txt
endef

# Extraction of the routed layout in sign-off's way, as one shell command: the
# DEF, then OpenROAD's extraction of it. $(1) level, $(2) outline, $(3)
# partition views
flow_extract = $(call flow_make,$(1),$(2),$(3)) run RUN_SCRIPT=$(FLOW_DIR)/stage_def.tcl RUN_LOG_NAME_STEM=5_route_def \
	  DEF_STAGE=5_route EXTRACT_DEF=$(call flow_results,$(1),$(2))/5_route.def && \
	$(call flow_make,$(1),$(2),$(3)) run RUN_SCRIPT=$(FLOW_DIR)/extract_signoff.tcl RUN_LOG_NAME_STEM=5_route_extract \
	  OPENROAD_EXE=$(EXTRACT_EXE) EXTRACT_DEF=$(call flow_results,$(1),$(2))/5_route.def

# Hold repair on the routed database in sign-off's view (eco_route_hold.tcl),
# for the levels in ROUTE_ECO_LEVELS. Where it changed something, its database
# takes the place of the routed one, the routed one is kept as
# 5_route_pre_eco.odb, and the layout is extracted again.
ROUTE_ECO_LEVELS ?= pampas_rce
flow_route_eco = $(call flow_make,$(1),$(2),$(3)) run RUN_SCRIPT=$(FLOW_DIR)/eco_route_hold.tcl RUN_LOG_NAME_STEM=5_route_eco && \
	if [ -f $(call flow_results,$(1),$(2))/5_route_eco.odb ]; then \
	  mv $(call flow_results,$(1),$(2))/5_route.odb $(call flow_results,$(1),$(2))/5_route_pre_eco.odb && \
	  mv $(call flow_results,$(1),$(2))/5_route_eco.odb $(call flow_results,$(1),$(2))/5_route.odb && \
	  $(call flow_extract,$(1),$(2),$(3)); \
	fi

# Stages from the clock tree to the GDS: $(1) level, $(2) outline, $(3) partition
# views that these stages read instead of the placed ones, $(4) the files of those
# views, $(5) the GDS of the partitions that the final layout merges. The GDS
# gets fixed header times, so that a layout written again gives the same file,
# and the top's levels check finds the partition's sign-off run on it.
define flow_closing
$(call flow_results,$(1),$(2))/4_cts.odb: $(call flow_results,$(1),$(2))/3_place.odb $(call flow_stamp,cts) $(4)
	@echo "flow: $(1) $(2): clock tree"
	$(call flow_make,$(1),$(2),$(3)) do-cts

$(call flow_results,$(1),$(2))/5_1_grt.odb: $(call flow_results,$(1),$(2))/4_cts.odb $(call flow_stamp,grt-$(1))
	@echo "flow: $(1) $(2): global route"
	$(call flow_make,$(1),$(2),$(3)) do-5_1_grt

$(call flow_results,$(1),$(2))/5_route.odb: $(call flow_results,$(1),$(2))/5_1_grt.odb
	@echo "flow: $(1) $(2): detailed route"
	$(call flow_make,$(1),$(2),$(3)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call flow_results,$(1),$(2))/5_route_signoff.spef: $(call flow_results,$(1),$(2))/5_route.odb $(call flow_stamp,extract) \
  $(if $(filter $(1),$(ROUTE_ECO_LEVELS)),$(call flow_stamp,route-eco))
	@echo "flow: $(1) $(2): extraction of the routed layout"
	$(call flow_extract,$(1),$(2),$(3))
	$(if $(filter $(1),$(ROUTE_ECO_LEVELS)),$(call flow_route_eco,$(1),$(2),$(3)))

$(call flow_results,$(1),$(2))/6_final.gds $(call flow_results,$(1),$(2))/6_final.odb &: $(call flow_results,$(1),$(2))/5_route.odb \
  $(call flow_results,$(1),$(2))/5_route_signoff.spef $(call flow_stamp,final-$(1)) $(5)
	@echo "flow: $(1) $(2): final report and GDS"
	$(call flow_make,$(1),$(2),$(3)) do-finish do-gds
	python3 $(PROJECT_DIR)/scripts/gds_fixed_time.py $(call flow_results,$(1),$(2))/6_final.gds

$(call flow_reports,$(1),$(2))/%_clocks.txt: $(call flow_results,$(1),$(2))/%.odb $(call flow_stamp,cts)
	@echo "flow: $(1) $(2): clock report of $$*"
	$(call flow_make,$(1),$(2),$(3)) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$$*_clocks CLOCK_REPORT_STAGE=$$*

$(call flow_reports,$(1),$(2))/%_summary.txt: $(call flow_results,$(1),$(2))/%.odb $(call flow_stamp,report-stage)
	@echo "flow: $(1) $(2): timing report of $$*"
	$(call flow_make,$(1),$(2),$(3)) run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl \
	  RUN_LOG_NAME_STEM=$$*_report REPORT_STAGE=$$*

.PHONY: cts-$(1)-$(2) grt-$(1)-$(2) route-$(1)-$(2) final-$(1)-$(2) clocks-$(1)-$(2)
clocks-$(1)-$(2): $(call flow_reports,$(1),$(2))/6_final_clocks.txt
cts-$(1)-$(2): $(call flow_results,$(1),$(2))/4_cts.odb $(call flow_reports,$(1),$(2))/4_cts_summary.txt
grt-$(1)-$(2): $(call flow_results,$(1),$(2))/5_1_grt.odb $(call flow_reports,$(1),$(2))/5_1_grt_summary.txt
route-$(1)-$(2): $(call flow_results,$(1),$(2))/5_route.odb $(call flow_reports,$(1),$(2))/5_route_summary.txt
final-$(1)-$(2): $(call flow_results,$(1),$(2))/6_final.gds $(call flow_reports,$(1),$(2))/6_final_summary.txt
endef

# Partition views for the top from one stage, each corner in a session of its
# own, one after another: $(1) outline, $(2) stage, $(3) view folder. CORNERS is
# cleared, because with both corners loaded the fast view would get the slow
# clock-to-output.
define flow_abstract
$(3)/rce_pipe_slow.lib: $(call flow_results,rce_pipe,$(1))/$(2).odb $(call flow_stamp,abstract)
	@echo "flow: rce_pipe $(1): slow view and LEF from $(2)"
	$(call flow_make,rce_pipe,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=$(2)_abstract_slow CORNER=WC CORNERS= ABSTRACT_STAGE=$(2) ABSTRACT_DIR=$(3)

$(3)/rce_pipe.lef: $(3)/rce_pipe_slow.lib

$(3)/rce_pipe_typical.lib: $(call flow_results,rce_pipe,$(1))/$(2).odb $(call flow_stamp,abstract) \
  | $(3)/rce_pipe_slow.lib
	@echo "flow: rce_pipe $(1): typical view from $(2)"
	$(call flow_make,rce_pipe,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=$(2)_abstract_typical CORNER=TC CORNERS= ABSTRACT_STAGE=$(2) ABSTRACT_DIR=$(3)

$(3)/rce_pipe_fast.lib: $(call flow_results,rce_pipe,$(1))/$(2).odb $(call flow_stamp,abstract) \
  | $(3)/rce_pipe_typical.lib
	@echo "flow: rce_pipe $(1): fast view from $(2)"
	$(call flow_make,rce_pipe,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=$(2)_abstract_fast CORNER=BC CORNERS= ABSTRACT_STAGE=$(2) ABSTRACT_DIR=$(3)
endef

# Placed views let the top start early. The top's clock tree and later stages
# read the views of the finished partition, or of its clock tree where
# PIPE_VIEW_STAGE says so.
PIPE_VIEW_STAGE ?= 6_final
pipe_view_dir = $(call flow_work,rce_pipe,$(1))/$(if $(2),abstract_$(2),abstract)
pipe_views = $(addprefix $(call pipe_view_dir,$(1),$(2))/,rce_pipe.lef rce_pipe_slow.lib rce_pipe_typical.lib rce_pipe_fast.lib)

$(eval $(call flow_level,rce_pipe,base,$(PIPE_NETLIST),$(PIPE_SDC),$(PIPE_FLOORPLAN_SCRIPTS),))
$(eval $(call flow_abstract,base,3_place,$(call pipe_view_dir,base)))
$(eval $(call flow_level,pampas_rce,base,$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOORPLAN_SCRIPTS),$(call pipe_views,base)))

$(eval $(call flow_closing,rce_pipe,base,,))
$(eval $(call flow_abstract,base,$(PIPE_VIEW_STAGE),$(call pipe_view_dir,base,$(PIPE_VIEW_STAGE))))
$(eval $(call flow_closing,pampas_rce,base,$(call pipe_view_dir,base,$(PIPE_VIEW_STAGE)),$(call pipe_views,base,$(PIPE_VIEW_STAGE)),$(call flow_results,rce_pipe,base)/6_final.gds))

# The narrow revision, an ECO of the base's final layouts
include $(PROJECT_DIR)/eco/narrow.mk

# Targets for both levels
.PHONY: floorplan place check-floorplan layout-images pipe-views cts route final
floorplan: floorplan-rce_pipe-base floorplan-pampas_rce-base
place: place-rce_pipe-base $(call pipe_views,base) place-pampas_rce-base

# Partition from the clock tree to the GDS, base outline
cts: cts-rce_pipe-base
route: route-rce_pipe-base
final: final-rce_pipe-base
pipe-views: $(call pipe_views,base,$(PIPE_VIEW_STAGE))

PLACED_DEFS = $(foreach outline,base narrow,$(foreach level,rce_pipe pampas_rce,$(call flow_work,$(level),$(outline))/placed.def))

check-floorplan: $(PLACED_DEFS)
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --flow $(FLOW_DIR) \
	  --pipe $(call flow_work,rce_pipe,base)/placed.def \
	  --pipe-narrow $(call flow_work,rce_pipe,narrow)/placed.def \
	  --top $(call flow_work,pampas_rce,base)/placed.def \
	  --top-narrow $(call flow_work,pampas_rce,narrow)/placed.def \
	  --pipe-netlist $(PIPE_NETLIST)

# Pictures of the placed base outline for the documents
layout-images: $(PROJECT_DIR)/doc/images/rce_pipe_placed.png $(PROJECT_DIR)/doc/images/pampas_rce_placed.png

# Pictures of the routed base outline
define routed_image
$(PROJECT_DIR)/doc/images/$(1)_routed.png: $(call flow_results,$(1),base)/6_final.gds $(call flow_stamp,image)
	QT_QPA_PLATFORM=offscreen $(call flow_make,$(1),base,$(2)) run RUN_SCRIPT=$(FLOW_DIR)/image.tcl \
	  RUN_LOG_NAME_STEM=6_image OPENROAD_EXE=$(IMAGE_EXE) PLACED_DEF=$(call flow_results,$(1),base)/6_final.def IMAGE_FILE=$$@
endef
$(eval $(call routed_image,rce_pipe,))
$(eval $(call routed_image,pampas_rce,$(call pipe_view_dir,base,$(PIPE_VIEW_STAGE))))

routed-images: $(PROJECT_DIR)/doc/images/rce_pipe_routed.png $(PROJECT_DIR)/doc/images/pampas_rce_routed.png
.PHONY: routed-images

$(PROJECT_DIR)/doc/images/%_placed.png: $(BUILD_DIR)/%/placed.def $(call flow_stamp,image)
	QT_QPA_PLATFORM=offscreen $(call flow_make,$*,base) run RUN_SCRIPT=$(FLOW_DIR)/image.tcl \
	  RUN_LOG_NAME_STEM=3_image OPENROAD_EXE=$(IMAGE_EXE) PLACED_DEF=$< IMAGE_FILE=$@

# Views of the finished top for chip integration, each corner in a session of
# its own, from the routed top with the partition's finished views: $(1)
# outline, $(2) view name, $(3) corner, $(4) the view written before it
top_view_dir = $(call flow_work,pampas_rce,$(1))/abstract_6_final
top_views = $(addprefix $(call top_view_dir,$(1))/,pampas_rce.lef pampas_rce_slow.lib pampas_rce_typical.lib pampas_rce_fast.lib)

define top_view
$(call top_view_dir,$(1))/pampas_rce_$(2).lib: $(call flow_results,pampas_rce,$(1))/6_final.odb $(call flow_stamp,abstract) $(4)
	@echo "flow: pampas_rce $(1): $(2) view from 6_final"
	$(call flow_make,pampas_rce,$(1),$(call pipe_view_dir,$(1),$(PIPE_VIEW_STAGE))) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=6_final_abstract_$(2) CORNER=$(3) CORNERS= ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(call top_view_dir,$(1))
endef
$(foreach outline,base narrow,$(eval $(call top_view,$(outline),slow,WC,)))
$(foreach outline,base narrow,$(eval $(call top_view,$(outline),typical,TC,| $(call top_view_dir,$(outline))/pampas_rce_slow.lib)))
$(foreach outline,base narrow,$(eval $(call top_view,$(outline),fast,BC,| $(call top_view_dir,$(outline))/pampas_rce_typical.lib)))
$(call top_view_dir,base)/pampas_rce.lef: $(call top_view_dir,base)/pampas_rce_slow.lib
$(call top_view_dir,narrow)/pampas_rce.lef: $(call top_view_dir,narrow)/pampas_rce_slow.lib

top-views: $(call top_views,base) $(call top_views,narrow)
.PHONY: top-views
