# Pampas-RCE build

SHELL := bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
export FLOW_HOME

BUILD := $(CURDIR)/build
SYNTH_DIR := $(BUILD)/synth
SIGNOFF_DIR := $(BUILD)/signoff
CI_DIR := $(BUILD)/ci

# sources, the package first
PACKAGE := rtl/rce_pkg.sv
RTL_FILES := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

# slow corner Liberty, the first threshold voltage giving flops and clock
# buffers, then the macros' typical views
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeregfile_128x64.lib
SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

# Cells kept out of synthesis. The kit's own list comes first. DFFHQx4 and the
# other flops without a scan twin are barred too, so that every register maps
# to DFFHQN and the flow can swap it for SDFH. Scan flops come in later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Content stamps. A stamp holds the checksums of a group of source files and is
# rewritten only when their content changes, so that a fresh checkout, whose
# files all carry new dates, rebuilds only what its changes call for. Stages
# depend on stamps, never on the dates of the sources themselves.
stamp_path = $(1)/stamps/$(2).sha256

# $(call stamp_rule,FOLDER,NAME,FILES)
define stamp_rule
$(call stamp_path,$(1),$(2)): $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(2) changed"; fi
endef

FORCE:

include tools/tools.mk

# Netlists and constraints that the flow reads
PIPE_NETLIST := $(SYNTH_DIR)/rce_pipe/rce_pipe.v
TOP_NETLIST := $(SYNTH_DIR)/pampas_rce/pampas_rce.v
PIPE_FUNC_SDC := $(CURDIR)/constraints/rce_pipe.func.sdc
TOP_FUNC_SDC := $(CURDIR)/constraints/pampas_rce.func.sdc

# The layout reads the functional constraints with scan_en set free, so that
# its repair covers hold from scan_en too
FLOW_SDC_DIR := $(BUILD)/constraints
PIPE_SDC := $(FLOW_SDC_DIR)/rce_pipe.flow.sdc
TOP_SDC := $(FLOW_SDC_DIR)/pampas_rce.flow.sdc

$(eval $(call stamp_rule,$(BUILD),flow-sdc-rce_pipe,constraints/rce_pipe.func.sdc constraints/rce_pipe.flow_scan.sdc))
$(eval $(call stamp_rule,$(BUILD),flow-sdc-pampas_rce,constraints/pampas_rce.func.sdc constraints/pampas_rce.flow_scan.sdc))

$(FLOW_SDC_DIR)/%.flow.sdc: $(BUILD)/stamps/flow-sdc-%.sha256
	@mkdir -p $(@D)
	cat constraints/$*.func.sdc constraints/$*.flow_scan.sdc > $@

# synthesis of the partition
PIPE_MODES := constraints/rce_pipe.func.sdc constraints/rce_pipe.shift.sdc

synth-rce_pipe: $(PIPE_NETLIST)

$(eval $(call stamp_rule,$(BUILD),synth-rce_pipe,$(RTL_FILES) $(PIPE_MODES) tools/synth.tcl))

$(PIPE_NETLIST): $(call stamp_path,$(BUILD),synth-rce_pipe)
	$(call synthesize,rce_pipe,$(RTL_FILES),$(PIPE_FUNC_SDC),$(@D),,rst_n)
	@cp $(PIPE_MODES) $(@D)/

# synthesis of the top, with the partition as a black box
TOP_MODES := constraints/pampas_rce.func.sdc constraints/pampas_rce.shift.sdc

synth-pampas_rce: $(TOP_NETLIST)

$(eval $(call stamp_rule,$(BUILD),synth-pampas_rce,$(RTL_FILES) $(TOP_MODES) tools/synth.tcl))

$(TOP_NETLIST): $(call stamp_path,$(BUILD),synth-pampas_rce)
	$(call synthesize,pampas_rce,$(RTL_FILES),$(TOP_FUNC_SDC),$(@D),rce_pipe,rst_n axi_rst_n)
	@cp $(TOP_MODES) $(@D)/

synth: synth-rce_pipe synth-pampas_rce

# Synthesize the partition at each way count from a copy of the package, to
# size it. The package in rtl/ is never edited here.
WAYS_VALUES := 2 3 4 5 6 7

$(SYNTH_DIR)/ways/%/rce_pkg.sv: $(call stamp_path,$(BUILD),synth-rce_pipe)
	@mkdir -p $(@D)
	@sed -E 's/(parameter int WAYS = )[0-9]+;/\1$*;/' $(PACKAGE) > $@
	@grep -q "parameter int WAYS = $*;" $@

.SECONDARY: $(foreach ways,$(WAYS_VALUES),$(SYNTH_DIR)/ways/$(ways)/rce_pkg.sv)

$(SYNTH_DIR)/ways/%/rce_pipe.v: $(SYNTH_DIR)/ways/%/rce_pkg.sv $(call stamp_path,$(BUILD),synth-rce_pipe)
	$(call synthesize,rce_pipe,$< $(filter-out $(PACKAGE),$(RTL_FILES)),$(PIPE_FUNC_SDC),$(@D),,rst_n)

ways: $(foreach ways,$(WAYS_VALUES),$(SYNTH_DIR)/ways/$(ways)/rce_pipe.v)
	@printf "%-6s %10s %10s %12s %10s\n" WAYS cells registers area_um2 wns_ps
	@for ways in $(WAYS_VALUES); do \
	  awk -v ways=$$ways '{value[$$1] = $$2} END {printf "%-6s %10s %10s %12s %10s\n", ways, \
	    value["cells"], value["registers"], value["area_um2"], value["setup_wns_ps"]}' \
	    $(SYNTH_DIR)/ways/$$ways/summary.txt; \
	done

# simulation of the top-level testbench on the RTL
BENCH_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(RTL_FILES) tb/rce_model.sv $(filter-out tb/rce_model.sv tb/pampas_rce_tb.sv,$(sort $(wildcard tb/rce_tb_*.sv))) \
  tb/pampas_rce_tb.sv
SIM_PLUSARGS ?=
SIM_DIR ?= $(BUILD)/sim

sim:
	$(call simulate,pampas_rce_tb,$(BENCH_FILES),$(SIM_PLUSARGS),$(SIM_DIR)/pampas_rce_tb.log)

# four-state reset check
xcheck:
	tools/xcheck.sh

# equivalence of the synthesized partition with its RTL
EQUIV_DIR ?= $(BUILD)/equiv

equiv-rce_pipe: $(PIPE_NETLIST)
	$(call prove,rce_pipe,$(RTL_FILES),$<,$(EQUIV_DIR)/rce_pipe,,clk,)

# sign-off
signoff-bench:
	signoff run signoff/pampas_rce.toml -j 4 --only lock,design,bench --out $(SIGNOFF_DIR)/ci-bench

# mutants and coverage of the bench on the RTL
signoff-mutants:
	signoff run signoff/pampas_rce.toml -j 6 --only mutants,coverage --out $(SIGNOFF_DIR)/ci-mutants

validate:
	signoff lock
	signoff validate signoff/rce_pipe.toml
	signoff validate signoff/pampas_rce.toml

-include flow/flow.mk

# Scan shift simulation of both levels, on the netlists of one flow stage
SCAN_SHIFT_STAGE ?= 6_final

scan-shift: $(call flow_results,rce_pipe,base)/$(SCAN_SHIFT_STAGE).odb $(call flow_results,pampas_rce,base)/$(SCAN_SHIFT_STAGE).odb
	SCAN_SHIFT_FLOW_BUILD=$(BUILD_DIR) SCAN_SHIFT_STAGE=$(SCAN_SHIFT_STAGE) SCAN_SHIFT_DIR=$(BUILD)/scan_shift tools/scan_shift.sh

# Supply sources of the top under the bump array of the integration notes,
# from the M9 straps of the final layout
BUMP_PITCH_UM := 40
BUMP_PAD_UM := 16

bump-sources: $(call flow_results,pampas_rce,base)/6_final.gds
	python3 scripts/bump_sources.py --def $(call flow_results,pampas_rce,base)/6_final.def \
	  --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) --out signoff/pampas_rce.bumps.toml

# Equivalence of the last netlist of the flow with the RTL, at each level. The
# layout adds SLVT cells, so both threshold voltages' slow views are read.
PROVE_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIBS)
FINAL_NETLIST_rce_pipe = $(call flow_results,rce_pipe,base)/6_final.v
FINAL_NETLIST_pampas_rce = $(call flow_results,pampas_rce,base)/6_final.v

equiv-rce_pipe-final: $(call flow_results,rce_pipe,base)/6_final.gds
	$(call prove,rce_pipe,$(RTL_FILES),$(FINAL_NETLIST_rce_pipe),$(EQUIV_DIR)/rce_pipe-final,,clk,scan_out,$(SYNTH_DIR)/rce_pipe/stages)

equiv-pampas_rce-final: $(call flow_results,pampas_rce,base)/6_final.gds
	$(call prove,pampas_rce,$(RTL_FILES),$(FINAL_NETLIST_pampas_rce),$(EQUIV_DIR)/pampas_rce-final,rce_pipe,clk axi_clk,scan_out,$(SYNTH_DIR)/pampas_rce/stages)


# Own checks of the final layouts: flat timing across the hierarchy, at the
# slow and fast corner in both modes, and the SLVT share of each level
FLAT_DIR := $(BUILD)/flat

flat-timing-rce_pipe:
	PNR_EXE=$(PNR_EXE) scripts/flat_timing.sh --threads 4 --out $(FLAT_DIR)/rce_pipe-base rce_pipe

flat-timing-pampas_rce:
	PNR_EXE=$(PNR_EXE) scripts/flat_timing.sh --threads 4 --out $(FLAT_DIR)/pampas_rce-base pampas_rce

flat-timing: flat-timing-rce_pipe flat-timing-pampas_rce

slvt-share:
	python3 scripts/slvt_share.py

# Early checks of constraints and taps on the placed base outline of each
# level, as the flow writes it.
PLACED_DEF_rce_pipe := $(call flow_work,rce_pipe,base)/placed.def
PLACED_DEF_pampas_rce := $(call flow_work,pampas_rce,base)/placed.def

early-rce_pipe: $(PLACED_DEF_rce_pipe)
	signoff run signoff/rce_pipe.toml --early $< --out $(SIGNOFF_DIR)/ci-early-rce_pipe

# The top's configuration names the finished partition's views, so the
# early run of the top waits for them.
early-pampas_rce: $(PLACED_DEF_pampas_rce) $(call pipe_views,base,$(PIPE_VIEW_STAGE))
	signoff run signoff/pampas_rce.toml --early $< --out $(SIGNOFF_DIR)/ci-early-pampas_rce

# Hand-off views of the base outline for chip integration, copied into
# build/handoff: each level's GDS, final netlist, SPEF and constraints by
# mode, and its LEF and Liberty at the slow, typical and fast corner
HANDOFF_DIR := $(BUILD)/handoff

handoff: $(call pipe_views,base,$(PIPE_VIEW_STAGE)) $(TOP_VIEWS) \
  $(call flow_results,rce_pipe,base)/6_final.gds $(call flow_results,pampas_rce,base)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/rce_pipe $(HANDOFF_DIR)/pampas_rce
	cp $(call pipe_views,base,$(PIPE_VIEW_STAGE)) $(HANDOFF_DIR)/rce_pipe/
	cp $(TOP_VIEWS) $(HANDOFF_DIR)/pampas_rce/
	for level in rce_pipe pampas_rce; do \
	  results=$(BUILD_DIR)/$$level/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds && \
	  cp $$results/6_final.v $(HANDOFF_DIR)/$$level/$$level.v && \
	  cp $$results/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views in $(HANDOFF_DIR)"

# Sign-off of every level from the sources: both levels to GDS, the
# partition's run and then the top's, and the project's own scripts. Every
# step runs, also after a failure; the last line counts them.
SIGNOFF_ARGS ?=
OWN_CHECKS := scan-shift flat-timing slvt-share clocks-rce_pipe-base clocks-pampas_rce-base \
  equiv-rce_pipe-final equiv-pampas_rce-final check-floorplan xcheck

signoff: final-rce_pipe-base final-pampas_rce-base
	@failed=0; \
	signoff run signoff/rce_pipe.toml -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/rce_pipe || failed=$$((failed + 1)); \
	signoff run signoff/pampas_rce.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/pampas_rce || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed of $$((2 + $(words $(OWN_CHECKS)))) steps failed"; \
	test $$failed -eq 0

# Continuous integration in two lanes side by side: the bench with its mutants
# and coverage, and the flow from synthesis to the final layouts with the
# checks on them. Every step runs, also after a failure, and its log goes to
# build/ci. A step that cannot run fails.
CI_FUNCTION_STEPS := signoff-bench signoff-mutants xcheck
CI_LAYOUT_STEPS := synth-rce_pipe synth-pampas_rce equiv-rce_pipe floorplan place narrow \
  early-rce_pipe early-pampas_rce check-floorplan final-rce_pipe-base equiv-rce_pipe-final \
  final-pampas_rce-base equiv-pampas_rce-final scan-shift clocks-rce_pipe-base@clock_report \
  clocks-pampas_rce-base@clock_report flat-timing-rce_pipe@flat_timing flat-timing-pampas_rce@flat_timing \
  slvt-share

ci:
	@rm -f $(CI_DIR)/*.result
	@scripts/ci_lane.sh function $(CI_DIR) $(CI_FUNCTION_STEPS) > $(CI_DIR).function.log 2>&1 & \
	scripts/ci_lane.sh layout $(CI_DIR) $(CI_LAYOUT_STEPS); \
	wait; \
	cat $(CI_DIR).function.log; \
	passed=0; opened=0; failed=0; \
	for lane in function layout; do \
	  if [ -f $(CI_DIR)/$$lane.result ]; then \
	    read lane_passed lane_opened lane_failed < $(CI_DIR)/$$lane.result; \
	    passed=$$((passed + lane_passed)); opened=$$((opened + lane_opened)); failed=$$((failed + lane_failed)); \
	  else \
	    echo "lane $$lane left no result"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$opened open (listed in signoff/pending), $$failed failed"; \
	test $$failed -eq 0

.PHONY: FORCE handoff signoff bump-sources scan-shift signoff-mutants equiv-rce_pipe-final equiv-pampas_rce-final flat-timing flat-timing-rce_pipe flat-timing-pampas_rce slvt-share synth synth-rce_pipe synth-pampas_rce ways sim xcheck equiv-rce_pipe signoff-bench validate \
  early-rce_pipe early-pampas_rce ci
