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

# Pictures are drawn by OpenROAD itself, whatever runs the layout
IMAGE_EXE ?= openroad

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
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PIPE_ABSTRACT_DIR=$(call flow_work,rce_pipe,$(2))/abstract \
  -o $(call flow_results,$(1),$(2))/1_2_yosys.v \
  -o $(call flow_results,$(1),$(2))/1_2_yosys.sdc

# Copy a netlist into the flow. The top's netlist may carry a module for the
# rce_pipe black box: drop it, so that each partition links to its abstract.
flow_copy_rce_pipe = cp $(1) $(2)
flow_copy_pampas_rce = awk '/^ *module +rce_pipe *[(;]/ {skip = 1} !skip {print} skip && /^ *endmodule/ {skip = 0}' $(1) > $(2)

FLOORPLAN_SCRIPTS = $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl \
  $(FLOW_DIR)/taps.tcl
PLACE_SCRIPTS = $(FLOW_DIR)/place_repair.tcl
PIPE_FLOORPLAN_SCRIPTS = $(FLOORPLAN_SCRIPTS) $(FLOW_DIR)/pipe_macros.tcl $(FLOW_DIR)/pipe_pdn.tcl
TOP_FLOORPLAN_SCRIPTS = $(FLOORPLAN_SCRIPTS) $(FLOW_DIR)/top_macros.tcl $(FLOW_DIR)/top_pdn.tcl

# Stages of one level and outline: $(1) level, $(2) outline, $(3) netlist, $(4) SDC,
# $(5) floorplan scripts, $(6) views the level reads besides the kit's
define flow_level
$(call flow_results,$(1),$(2))/1_synth.odb: $(3) $(4) $(FLOW_DIR)/$(1)/config.mk $(6)
	@echo "flow: $(1) $(2): reading the netlist"
	mkdir -p $(call flow_results,$(1),$(2))
	$(call flow_copy_$(1),$(3),$(call flow_results,$(1),$(2))/1_2_yosys.v)
	cp $(4) $(call flow_results,$(1),$(2))/1_2_yosys.sdc
	$(call flow_make,$(1),$(2)) do-1_synth

$(call flow_results,$(1),$(2))/2_floorplan.odb: $(call flow_results,$(1),$(2))/1_synth.odb $(5)
	@echo "flow: $(1) $(2): floorplan"
	$(call flow_make,$(1),$(2)) do-floorplan

$(call flow_results,$(1),$(2))/3_place.odb: $(call flow_results,$(1),$(2))/2_floorplan.odb $(PLACE_SCRIPTS)
	@echo "flow: $(1) $(2): placement"
	$(call flow_make,$(1),$(2)) do-place

$(call flow_work,$(1),$(2))/placed.def $(call flow_reports,$(1),$(2))/place_summary.txt &: $(call flow_results,$(1),$(2))/3_place.odb $(FLOW_DIR)/report_place.tcl
	@echo "flow: $(1) $(2): timing report and placed DEF"
	$(call flow_make,$(1),$(2)) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place PLACED_DEF=$(call flow_work,$(1),$(2))/placed.def

.PHONY: floorplan-$(1)-$(2) place-$(1)-$(2)
floorplan-$(1)-$(2): $(call flow_results,$(1),$(2))/2_floorplan.odb
place-$(1)-$(2): $(call flow_work,$(1),$(2))/placed.def $(call flow_reports,$(1),$(2))/place_summary.txt
endef

# Partition views for the top, each corner in a session of its own, one after another
define flow_abstract
$(call flow_work,rce_pipe,$(1))/abstract/rce_pipe_slow.lib: $(call flow_results,rce_pipe,$(1))/3_place.odb $(FLOW_DIR)/write_abstract.tcl
	@echo "flow: rce_pipe $(1): slow view and LEF"
	$(call flow_make,rce_pipe,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=3_abstract_slow CORNER=WC ABSTRACT_DIR=$(call flow_work,rce_pipe,$(1))/abstract

$(call flow_work,rce_pipe,$(1))/abstract/rce_pipe.lef: $(call flow_work,rce_pipe,$(1))/abstract/rce_pipe_slow.lib

$(call flow_work,rce_pipe,$(1))/abstract/rce_pipe_typical.lib: $(call flow_results,rce_pipe,$(1))/3_place.odb $(FLOW_DIR)/write_abstract.tcl \
  | $(call flow_work,rce_pipe,$(1))/abstract/rce_pipe_slow.lib
	@echo "flow: rce_pipe $(1): typical view"
	$(call flow_make,rce_pipe,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=3_abstract_typical CORNER=TC ABSTRACT_DIR=$(call flow_work,rce_pipe,$(1))/abstract

$(call flow_work,rce_pipe,$(1))/abstract/rce_pipe_fast.lib: $(call flow_results,rce_pipe,$(1))/3_place.odb $(FLOW_DIR)/write_abstract.tcl \
  | $(call flow_work,rce_pipe,$(1))/abstract/rce_pipe_typical.lib
	@echo "flow: rce_pipe $(1): fast view"
	$(call flow_make,rce_pipe,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=3_abstract_fast CORNER=BC ABSTRACT_DIR=$(call flow_work,rce_pipe,$(1))/abstract
endef

pipe_views = $(addprefix $(call flow_work,rce_pipe,$(1))/abstract/,rce_pipe.lef rce_pipe_slow.lib rce_pipe_typical.lib rce_pipe_fast.lib)

$(foreach outline,base narrow,$(eval $(call flow_level,rce_pipe,$(outline),$(PIPE_NETLIST),$(PIPE_SDC),$(PIPE_FLOORPLAN_SCRIPTS),)))
$(foreach outline,base narrow,$(eval $(call flow_abstract,$(outline))))
$(foreach outline,base narrow,$(eval $(call flow_level,pampas_rce,$(outline),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOORPLAN_SCRIPTS),$(call pipe_views,$(outline)))))

# Targets for both levels
.PHONY: floorplan place narrow check-floorplan layout-images
floorplan: floorplan-rce_pipe-base floorplan-pampas_rce-base
place: place-rce_pipe-base $(call pipe_views,base) place-pampas_rce-base
narrow: place-rce_pipe-narrow $(call pipe_views,narrow) place-pampas_rce-narrow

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

$(PROJECT_DIR)/doc/images/%_placed.png: $(BUILD_DIR)/%/placed.def $(FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen $(call flow_make,$*,base) run RUN_SCRIPT=$(FLOW_DIR)/image.tcl \
	  RUN_LOG_NAME_STEM=3_image OPENROAD_EXE=$(IMAGE_EXE) PLACED_DEF=$< IMAGE_FILE=$@
