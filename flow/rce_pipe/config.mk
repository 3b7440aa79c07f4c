# rce_pipe partition

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_HOME := $(abspath $(FLOW_SCRIPTS)/..)
OUTLINE ?= base

export PLATFORM = asap7
export DESIGN_NAME = rce_pipe
export DESIGN_NICKNAME = rce_pipe
export FLOW_VARIANT = $(OUTLINE)

# Netlist and constraints
PIPE_NETLIST ?= $(PROJECT_HOME)/build/synth/rce_pipe/rce_pipe.v
PIPE_SDC ?= $(PROJECT_HOME)/constraints/rce_pipe.func.sdc
export SYNTH_NETLIST_FILES = $(PIPE_NETLIST)
export SDC_FILE = $(PIPE_SDC)

# Cells and corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl die_area rce_pipe $(OUTLINE))
export CORE_AREA = $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl core_area rce_pipe $(OUTLINE))
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pipe_macros.tcl

# Keep the macro placer from adding soft blockages of its own around the
# fixed macros: they cover the channels that the floorplan gives to logic.
export MACRO_PLACE_HALO = 0 0

export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pipe_pdn.tcl

# Scan chains are stitched by location after global placement
export SCAN_STITCHED = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routing layers: signals stay on M1 to M6 inside the partition, the clock
# tree's own wires on M5 and M6, which have the least resistance
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Timing at the slow and the fast corner in every stage. The views of the
# partition are written one corner a session, with CORNERS cleared.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# The tree takes SLVT buffers. Every port budget at the top loses the
# derates of the whole clock latency, which the LVT tree made 42 ps longer.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Repair after the tree in the hook, once the SDC has been read again: the port
# budgets count from the mean clock arrival, which only the built tree gives.
export TIMING_SDC = $(PIPE_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# Clock the rule macros ahead of the registers by half the difference of
# their S3 and S4 slack, at most 40 ps, feeding each macro's leaf buffer at
# most three levels higher up the tree, where that slows the other branches
# of the net by 6 ps at most; the leaf may become a smaller buffer, whose
# input loads that net less (macro_offset.tcl)
export RULE_MACRO_MASTER = fakeram7_64x256
export RULE_MACRO_OFFSET_PS = 40
export RULE_MACRO_OFFSET_LEVELS = 3
export RULE_MACRO_OFFSET_TOLERANCE_PS = 6
export RULE_MACRO_LEAF_CELLS = BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
