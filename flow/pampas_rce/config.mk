# pampas_rce top level

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_HOME := $(abspath $(FLOW_SCRIPTS)/..)
OUTLINE ?= base

export PLATFORM = asap7
export DESIGN_NAME = pampas_rce
export DESIGN_NICKNAME = pampas_rce
export FLOW_VARIANT = $(OUTLINE)

# Netlist and constraints
TOP_NETLIST ?= $(PROJECT_HOME)/build/synth/pampas_rce/pampas_rce.v
TOP_SDC ?= $(PROJECT_HOME)/constraints/pampas_rce.func.sdc
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# Partition views come from the placed rce_pipe of the same outline
PIPE_ABSTRACT_DIR ?= $(PROJECT_HOME)/build/rce_pipe/abstract
PIPE_VIEW = $(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow))

# Cells and corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PIPE_ABSTRACT_DIR)/rce_pipe.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PIPE_ABSTRACT_DIR)/rce_pipe_$(PIPE_VIEW).lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl die_area pampas_rce $(OUTLINE))
export CORE_AREA = $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl core_area pampas_rce $(OUTLINE))
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl

# Keep the macro placer from adding soft blockages of its own around the
# fixed macros: they cover the channels that the floorplan gives to logic.
export MACRO_PLACE_HALO = 0 0

export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Scan chains are stitched by location after global placement
export SCAN_STITCHED = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routing layers: signals up to M7, M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Timing at the slow and the fast corner in every stage, each corner with the
# partition's own view
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PIPE_ABSTRACT_DIR)/rce_pipe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PIPE_ABSTRACT_DIR)/rce_pipe_fast.lib
export HOLD_SLACK_MARGIN = 10

# Clock tree: the trunk of the floorplan is built by hand, and the tree
# builder gets only the leaf nets that the trunk hands it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl

# Routed over estimated delay of the top's clock wiring, from the routed run
# in the record of the trunk's estimate: the registers' mean arrival fell
# from 686.7 to 609.1 ps at SS (0.887) and from 488.2 to 427.6 ps at FF
# (0.876), the partition pins' from 446.5 to 392.8 (0.880) and from 321.2 to
# 280.0 (0.872). The balance then aims at routed arrivals (top_cts.tcl).
export TRUNK_ESTIMATE_RATIO = 0.88

# Repair after the tree in the hook, once the SDC has been read again: the port
# budgets count from the mean clock arrival, which only the built tree gives.
export TIMING_SDC = $(TOP_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# Every register beside a port needs about a tenth of the clock latency in
# hold padding, because its budget counts from the mean arrival and both clock
# paths take the 5% derates in full. That is over 20% of the cells, so hold
# repair gets no cap of its own.
export HOLD_BUFFER_PERCENT = 100

# Hold repair behind the tree may use the kit's delay cells, which the
# platform's ban on every *xp* cell leaves out: one of them pads what takes
# two or three small buffers.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# The GDS merge takes each partition's own layout
PIPE_GDS ?= $(PROJECT_HOME)/build/rce_pipe/results/asap7/rce_pipe/$(OUTLINE)/6_final.gds
export ADDITIONAL_GDS = $(PIPE_GDS)

# Buffers on the input ports again after the repair that follows global
# routing, which can take a port's buffer away (grt_port_buffers.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_port_buffers.tcl

# Hold repair on the routed database in sign-off's view, ahead of the final
# stage (eco_route_hold.tcl): every endpoint under this hold slack at either
# corner. The tree's repair works on estimated clock wires, and once routed a
# port register's arrival moved enough to leave ten output ports of one
# partition row 1.7 to 3.4 ps short of hold at FF in the flow's final report.
export ROUTE_ECO_HOLD_MARGIN_PS = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_hook.tcl

# ECO on the routed database ahead of the final report: SLVT flavours of the
# hold cells on paths under 30 ps of setup slack at SS, where every path
# through the cell keeps 10 ps of hold at FF (eco_hold_swap.tcl)
export ECO_SETUP_TARGET_PS = 30
export ECO_HOLD_MARGIN_PS = 10
# The swaps stop at 34.5% SLVT, under the SLVT share limit of 35% with room
# for the count's rounding: with the routed hold repair's cells, unbounded
# swaps took the base top to 35.58% (16,196 of 45,517 cells).
export ECO_SLVT_SHARE_MAX = 0.345
