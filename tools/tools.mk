# Tool layer

# executables
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TEAM_TOOLS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

# The stock flow runs its layout steps in the router, and takes the netlist
# from synthesis through SYNTH_NETLIST_FILES in each level's config.mk.
PNR_EXE := $(LAYPNR)
export OPENROAD_EXE := $(LAYPNR)

# The narrow revision's floorplan hook sources this, so that no later repair
# rebuilds logic
NARROW_LOGIC_HOOK := $(CURDIR)/tools/keep_logic.tcl

# synthesis settings
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium

# Synthesize one level.
# $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACKBOXES,RESETS)
# OUT_DIR gets TOP.v, the reports and summary.txt (cells, registers, area,
# setup WNS and TNS in ps at the slow corner).
define synthesize
	@mkdir -p $(4)
	@echo "synthesis: $(1) into $(4)"
	@rm -f $(4)/run.json
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) \
	$(GATESYN) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -n 30 $(4)/synth.log; exit 1; }
	@awk '/^cells /{print "cells", $$2} /^registers /{print "registers", $$2} \
	  /^area /{print "area_um2", $$2} /^worst slack /{print "setup_wns_ps", $$3} \
	  /^total negative slack /{print "setup_tns_ps", $$4}' $(4)/results.txt > $(4)/summary.txt
	@grep -h "SDC-002\|FLOW-040\|FLOW-042" $(4)/synth.log || true
	@cat $(4)/summary.txt
endef

# Simulate a testbench in four states, on one thread.
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
define simulate
	@mkdir -p $(dir $(4))
	$(POPPY) sim --timescale 1ns/1ps -I tb --threads 1 --top $(1) $(2) $(3) > $(4) 2>&1 \
	  || { tail -n 30 $(4); exit 1; }
	@tail -n 3 $(4)
endef

# Libraries of the proofs: every threshold voltage that the layout may use
PROVE_LIBS ?= $(SYNTH_LIBS)

# Prove a synthesized or final netlist equal to its RTL. Scan outputs are taken
# off both the reference and a copy of the netlist. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with the inputs one folder below.
# $(call prove,TOP,FILES,NETLIST,OUT_DIR,BLACKBOXES,CLOCKS,SCAN_OUTPUTS,HINTS)
# HINTS is synthesis's stage folder, by default the one beside the netlist.
define prove
	@mkdir -p $(4)/in
	@echo "equivalence: $(3) against the RTL of $(1)"
	$(GATESYN) ref --top $(1) $(foreach box,$(5),--blackbox $(box)) \
	  $(foreach port,$(7),--remove-port $(port)) $(foreach lib,$(PROVE_LIBS),--lib $(lib)) \
	  -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(2) > $(4)/ref.log 2>&1 \
	  || { tail -n 30 $(4)/ref.log; exit 1; }
	$(if $(7),python3 tools/drop_outputs.py $(1) $(3) $(4)/in/net.v $(7),cp $(3) $(4)/in/net.v)
	rm -rf $(4)/in/stages && cp -r $(if $(8),$(8),$(dir $(3))stages) $(4)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(PROVE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml
endef

comma := ,
space := $(subst ,, )

# Check that every team tool is installed.
check-tools:
	@missing=0; \
	for tool in $(TEAM_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; \
	  else echo "missing $$tool"; missing=1; fi; \
	done; \
	test $$missing -eq 0

# versions of the team tools, for tools/README.rst
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: check-tools tool-versions
