# Narrow revision

# The narrow revision starts from the base's final netlist at each level,
# never from synthesis. Its floorplan hook takes out the buffers, holds the
# later repairs to sizing, buffering, cloning and swaps of like pins
# (NARROW_LOGIC_HOOK), and runs the base's own hook; the base's scripts and
# settings serve unchanged from there on. The chains keep the base's order,
# so the stitching after global placement is left out: a new order changes
# every scan flop's SI input, which the frozen logic check of sign-off
# counts as a change of logic.
ECO_DIR := $(PROJECT_DIR)/eco
NARROW_FLOW_ARGS = POST_FLOORPLAN_TCL=$(ECO_DIR)/narrow_start.tcl NARROW_BASE_HOOK=$(FLOW_DIR)/scan_swap.tcl \
  NARROW_LOGIC_HOOK=$(NARROW_LOGIC_HOOK) POST_GLOBAL_PLACE_TCL=

$(eval $(call stamp_rule,$(FLOW_STAMPS),eco-narrow,$(ECO_DIR)/narrow_start.tcl $(NARROW_LOGIC_HOOK)))

# The narrow top's flow constraints: the base's, and the additions in eco/
NARROW_TOP_SDC := $(FLOW_SDC_DIR)/pampas_rce.narrow.flow.sdc
$(eval $(call stamp_rule,$(FLOW_STAMPS),flow-sdc-pampas_rce-narrow,$(TOP_SDC) $(ECO_DIR)/pampas_rce.narrow_flow.sdc))

$(NARROW_TOP_SDC): $(call flow_stamp,flow-sdc-pampas_rce-narrow)
	@mkdir -p $(@D)
	cat $(TOP_SDC) $(ECO_DIR)/pampas_rce.narrow_flow.sdc > $@

# start netlists, written with the base's GDS
NARROW_START_rce_pipe := $(call flow_results,rce_pipe,base)/6_final.v
NARROW_START_pampas_rce := $(call flow_results,pampas_rce,base)/6_final.v

$(NARROW_START_rce_pipe): $(call flow_results,rce_pipe,base)/6_final.gds
	@test -f $@
$(NARROW_START_pampas_rce): $(call flow_results,pampas_rce,base)/6_final.gds
	@test -f $@

# floorplan and placement, the partition's placed views for the top
$(eval $(call flow_level,rce_pipe,narrow,$(NARROW_START_rce_pipe),$(PIPE_SDC),$(PIPE_FLOORPLAN_SCRIPTS),))
$(eval $(call flow_abstract,narrow,3_place,$(call pipe_view_dir,narrow)))
$(eval $(call flow_level,pampas_rce,narrow,$(NARROW_START_pampas_rce),$(NARROW_TOP_SDC),$(TOP_FLOORPLAN_SCRIPTS),$(call pipe_views,narrow)))
$(call flow_results,rce_pipe,narrow)/2_floorplan.odb $(call flow_results,pampas_rce,narrow)/2_floorplan.odb: $(call flow_stamp,eco-narrow)
$(call flow_results,pampas_rce,narrow)/1_synth.odb: $(NARROW_TOP_SDC) $(call flow_stamp,flow-sdc-pampas_rce-narrow)

# clock tree to GDS, the partition first
$(eval $(call flow_closing,rce_pipe,narrow,,))
$(eval $(call flow_abstract,narrow,$(PIPE_VIEW_STAGE),$(call pipe_view_dir,narrow,$(PIPE_VIEW_STAGE))))
$(eval $(call flow_closing,pampas_rce,narrow,$(call pipe_view_dir,narrow,$(PIPE_VIEW_STAGE)),$(call pipe_views,narrow,$(PIPE_VIEW_STAGE)),$(call flow_results,rce_pipe,narrow)/6_final.gds))

.PHONY: narrow narrow-final narrow-views compare-pins
narrow: place-rce_pipe-narrow $(call pipe_views,narrow) place-pampas_rce-narrow
narrow-final: final-rce_pipe-narrow final-pampas_rce-narrow
narrow-views: $(call pipe_views,narrow,$(PIPE_VIEW_STAGE))

# West, east and south pins of the two top revisions, on the final layouts
compare-pins: $(call flow_results,pampas_rce,base)/6_final.gds $(call flow_results,pampas_rce,narrow)/6_final.gds
	python3 $(PROJECT_DIR)/scripts/compare_pins.py $(call flow_results,pampas_rce,base)/6_final.def \
	  $(call flow_results,pampas_rce,narrow)/6_final.def
