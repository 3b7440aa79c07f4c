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

# A flow read that timed out behind a full pipe must not end a later read
# that carries its tag again, on another pipe or on the same one. Sign-off's
# bench holds twelve runs, so the same-pipe case runs only here.
late-completion:
	$(call simulate,pampas_rce_tb,$(BENCH_FILES),+test=late_completion,$(SIM_DIR)/late_completion.log)
	$(call simulate,pampas_rce_tb,$(BENCH_FILES),+test=late_same_pipe,$(SIM_DIR)/late_same_pipe.log)

# Table state that must survive: the flows of a sweep that axi_rst_n alone
# interrupts, and a late flow write's entry when the next one is staged in
# the cycles after its slot. Sign-off's bench holds twelve runs, so each case
# runs alone here, and aging and clear_writes call it too. The partition's
# own bench drives its table port directly, so that every staged beat, flow
# writes in consecutive slots, tbl_clear and parity injection can change in
# the cycles around a write's slot.
PIPE_BENCH_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(RTL_FILES) tb/rce_pipe_table_tb.sv

table-state:
	$(call simulate,pampas_rce_tb,$(BENCH_FILES),+test=aging_axi_reset,$(SIM_DIR)/aging_axi_reset.log)
	$(call simulate,pampas_rce_tb,$(BENCH_FILES),+test=write_staging,$(SIM_DIR)/write_staging.log)
	$(call simulate,rce_pipe_table_tb,$(PIPE_BENCH_FILES),+test=all,$(SIM_DIR)/rce_pipe_table_tb.log)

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

bump-sources: $(call flow_results,pampas_rce,base)/6_final.gds $(call flow_results,pampas_rce,narrow)/6_final.gds
	python3 scripts/bump_sources.py --def $(call flow_results,pampas_rce,base)/6_final.def \
	  --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) --out signoff/pampas_rce.bumps.toml
	python3 scripts/bump_sources.py --def $(call flow_results,pampas_rce,narrow)/6_final.def \
	  --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) --out signoff/pampas_rce.narrow.bumps.toml

# Equivalence of the last netlist of the flow with the RTL, at each level. The
# layout adds SLVT cells, so both threshold voltages' slow views are read.
PROVE_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIBS)
FINAL_NETLIST_rce_pipe = $(call flow_results,rce_pipe,base)/6_final.v
FINAL_NETLIST_pampas_rce = $(call flow_results,pampas_rce,base)/6_final.v

equiv-rce_pipe-final: $(call flow_results,rce_pipe,base)/6_final.gds
	$(call prove,rce_pipe,$(RTL_FILES),$(FINAL_NETLIST_rce_pipe),$(EQUIV_DIR)/rce_pipe-final,,clk,scan_out,$(SYNTH_DIR)/rce_pipe/stages)

equiv-pampas_rce-final: $(call flow_results,pampas_rce,base)/6_final.gds
	$(call prove,pampas_rce,$(RTL_FILES),$(FINAL_NETLIST_pampas_rce),$(EQUIV_DIR)/pampas_rce-final,rce_pipe,clk axi_clk,scan_out,$(SYNTH_DIR)/pampas_rce/stages)

# the narrow revision's final netlists
equiv-rce_pipe-narrow: $(call flow_results,rce_pipe,narrow)/6_final.gds
	$(call prove,rce_pipe,$(RTL_FILES),$(call flow_results,rce_pipe,narrow)/6_final.v,$(EQUIV_DIR)/rce_pipe-narrow,,clk,scan_out,$(SYNTH_DIR)/rce_pipe/stages)

equiv-pampas_rce-narrow: $(call flow_results,pampas_rce,narrow)/6_final.gds
	$(call prove,pampas_rce,$(RTL_FILES),$(call flow_results,pampas_rce,narrow)/6_final.v,$(EQUIV_DIR)/pampas_rce-narrow,rce_pipe,clk axi_clk,scan_out,$(SYNTH_DIR)/pampas_rce/stages)


# Own checks of the final layouts: flat timing across the hierarchy, at the
# slow and fast corner in both modes, and the SLVT share of each level
FLAT_DIR := $(BUILD)/flat

flat-timing-rce_pipe:
	PNR_EXE=$(PNR_EXE) scripts/flat_timing.sh --threads 4 --out $(FLAT_DIR)/rce_pipe-base rce_pipe

flat-timing-pampas_rce:
	PNR_EXE=$(PNR_EXE) scripts/flat_timing.sh --threads 4 --out $(FLAT_DIR)/pampas_rce-base pampas_rce

flat-timing: flat-timing-rce_pipe flat-timing-pampas_rce

flat-timing-rce_pipe-narrow:
	PNR_EXE=$(PNR_EXE) scripts/flat_timing.sh --outline narrow --threads 4 --out $(FLAT_DIR)/rce_pipe-narrow rce_pipe

flat-timing-pampas_rce-narrow:
	PNR_EXE=$(PNR_EXE) scripts/flat_timing.sh --outline narrow --threads 4 --out $(FLAT_DIR)/pampas_rce-narrow pampas_rce

slvt-share:
	python3 scripts/slvt_share.py

slvt-share-narrow:
	python3 scripts/slvt_share.py --pipe $(call flow_results,rce_pipe,narrow)/6_final.v \
	  --top $(call flow_results,pampas_rce,narrow)/6_final.v

# scan shift of every chain in the narrow revision's final netlists
scan-shift-narrow: $(call flow_results,rce_pipe,narrow)/6_final.gds $(call flow_results,pampas_rce,narrow)/6_final.gds
	SCAN_SHIFT_FLOW_BUILD=$(BUILD_DIR) SCAN_SHIFT_STAGE=6_final SCAN_SHIFT_DIR=$(BUILD)/scan_shift_narrow \
	  SCAN_SHIFT_PIPE_NETLIST=$(call flow_results,rce_pipe,narrow)/6_final.v \
	  SCAN_SHIFT_TOP_NETLIST=$(call flow_results,pampas_rce,narrow)/6_final.v tools/scan_shift.sh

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

# Hand-off views of both revisions for chip integration, copied into
# build/handoff/REVISION/LEVEL: the routed database (ODB and DEF), GDS, LEF,
# Liberty at the slow, typical and fast corner, final netlist, SPEF and the
# constraints of each mode. The kit has one set of extraction rules, so the
# one extraction of each layout is given under each corner's name.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

handoff: $(foreach outline,base narrow,$(call pipe_views,$(outline),$(PIPE_VIEW_STAGE)) $(call top_views,$(outline)) \
  $(call flow_results,rce_pipe,$(outline))/6_final.gds $(call flow_results,pampas_rce,$(outline))/6_final.gds)
	rm -rf $(HANDOFF_DIR)
	for outline in base narrow; do \
	  for level in rce_pipe pampas_rce; do \
	    work=$(BUILD_DIR)/$$level; [ $$outline = narrow ] && work=$(BUILD_DIR)/narrow/$$level; \
	    results=$$work/results/asap7/$$level/$$outline; \
	    out=$(HANDOFF_DIR)/$$outline/$$level; \
	    mkdir -p $$out && \
	    cp $$work/abstract_6_final/$$level.lef $$work/abstract_6_final/$${level}_*.lib $$out/ && \
	    cp $$results/6_final.odb $$out/$$level.odb && \
	    cp $$results/6_final.def $$out/$$level.def && \
	    cp $$results/6_final.gds $$out/$$level.gds && \
	    cp $$results/6_final.v $$out/$$level.v && \
	    for corner in $(HANDOFF_CORNERS); do cp $$results/5_route_signoff.spef $$out/$${level}_$$corner.spef || exit 1; done && \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$out/ || exit 1; \
	  done; \
	done
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views of both revisions in $(HANDOFF_DIR)"

# Both revisions are built, base first, and each level of each is signed off,
# the partition ahead of its top. The two partitions' runs go side by side,
# the narrow one a few minutes behind, so that their records are not written
# at the same moment; the tops' runs go one after the other, since two of
# them side by side outgrew the machine's 48 GB and one was killed. A run
# counts only with the verdict SIGNOFF PASS, which sign-off's last line puts
# before its counts of checks.
SIGNOFF_ARGS ?=
PIPE_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 12
SIGNOFF_STAGGER_S ?= 240
OWN_CHECKS := scan-shift flat-timing slvt-share clocks-rce_pipe-base clocks-pampas_rce-base \
  equiv-rce_pipe-final equiv-pampas_rce-final scan-shift-narrow flat-timing-rce_pipe-narrow \
  flat-timing-pampas_rce-narrow slvt-share-narrow clocks-rce_pipe-narrow clocks-pampas_rce-narrow \
  equiv-rce_pipe-narrow equiv-pampas_rce-narrow compare-pins check-floorplan xcheck \
  late-completion table-state

signoff_revision = for config in $(1); do \
    case $$config in rce_pipe*) jobs=$(PIPE_SIGNOFF_JOBS) ;; *) jobs=$(TOP_SIGNOFF_JOBS) ;; esac; \
    signoff run signoff/$$config.toml -j $$jobs $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$$config \
      > $(SIGNOFF_DIR)/$$config.log 2>&1; \
    echo "$$config: $$(tail -n 1 $(SIGNOFF_DIR)/$$config.log)"; \
  done

signoff: final-rce_pipe-base final-pampas_rce-base narrow-final
	@mkdir -p $(SIGNOFF_DIR); \
	( $(call signoff_revision,rce_pipe) ) > $(SIGNOFF_DIR)/base.verdicts & \
	( sleep $(SIGNOFF_STAGGER_S); $(call signoff_revision,rce_pipe.narrow) ) > $(SIGNOFF_DIR)/narrow.verdicts & \
	wait; \
	( $(call signoff_revision,pampas_rce) ) >> $(SIGNOFF_DIR)/base.verdicts; \
	( $(call signoff_revision,pampas_rce.narrow) ) >> $(SIGNOFF_DIR)/narrow.verdicts; \
	cat $(SIGNOFF_DIR)/base.verdicts $(SIGNOFF_DIR)/narrow.verdicts; \
	failed=$$(cat $(SIGNOFF_DIR)/base.verdicts $(SIGNOFF_DIR)/narrow.verdicts | grep -Evc '^[^ ]+: SIGNOFF PASS( |$$)'); \
	opened=0; \
	for item in $(OWN_CHECKS); do \
	  check=$${item%@*}; key=$${item#$$check}; key=$${key#@}; \
	  if $(MAKE) --no-print-directory $$check; then :; \
	  elif [ -n "$$key" ] && grep -q "^$$key " signoff/pending; then echo "OPEN $$check, listed in signoff/pending"; opened=$$((opened + 1)); \
	  else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed of $$((4 + $(words $(OWN_CHECKS)))) steps failed, $$opened open"; \
	test $$failed -eq 0

# Continuous integration in two lanes side by side: the bench with its mutants
# and coverage, and the flow from synthesis to the final layouts of both
# revisions, the narrow one as the base's ECO, with the checks on them. Every step runs, also after a failure, and its log goes to
# build/ci. A step that cannot run fails.
CI_FUNCTION_STEPS := signoff-bench signoff-mutants xcheck late-completion table-state
CI_LAYOUT_STEPS := synth-rce_pipe synth-pampas_rce equiv-rce_pipe floorplan place \
  early-rce_pipe early-pampas_rce final-rce_pipe-base equiv-rce_pipe-final \
  final-pampas_rce-base equiv-pampas_rce-final scan-shift clocks-rce_pipe-base@clock_report \
  clocks-pampas_rce-base@clock_report flat-timing-rce_pipe@flat_timing flat-timing-pampas_rce@flat_timing \
  slvt-share narrow check-floorplan narrow-final compare-pins equiv-rce_pipe-narrow equiv-pampas_rce-narrow \
  clocks-rce_pipe-narrow@clock_report clocks-pampas_rce-narrow@clock_report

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

.PHONY: equiv-rce_pipe-narrow equiv-pampas_rce-narrow flat-timing-rce_pipe-narrow flat-timing-pampas_rce-narrow \
  slvt-share-narrow scan-shift-narrow
.PHONY: FORCE handoff signoff late-completion table-state bump-sources scan-shift signoff-mutants equiv-rce_pipe-final equiv-pampas_rce-final flat-timing flat-timing-rce_pipe flat-timing-pampas_rce slvt-share synth synth-rce_pipe synth-pampas_rce ways sim xcheck equiv-rce_pipe signoff-bench validate \
  early-rce_pipe early-pampas_rce ci
