SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME = build/rqpg
RESULTS = $(WORK_HOME)/results/asap7/rqpg/base

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth check-constraints clean-synth

# Synthesis runs again only when the content of its inputs changes, since the flow's own rule goes by dates and a
# fresh checkout dates every file anew. The stamp holds the hashes of the RTL, the settings and the constraints.
RTL_DIR ?= rtl
synth_inputs = flow/config.mk $(sort $(wildcard $(RTL_DIR)/*.sv)) constraints/rqpg_func.sdc constraints/rqpg_common.sdc

synth:
	@mkdir -p $(WORK_HOME)
	@{ sha256sum $(synth_inputs); echo "dont_use $(DONT_USE_CELLS) cores $(NUM_CORES)"; } \
	    > $(WORK_HOME)/synth.inputs.new
	@if [ -f $(RESULTS)/1_2_yosys.v ] && cmp -s $(WORK_HOME)/synth.inputs.new $(WORK_HOME)/synth.inputs; then \
	     rm $(WORK_HOME)/synth.inputs.new; echo "synthesis inputs unchanged, $(RESULTS)/1_2_yosys.v kept"; \
	 else \
	     $(ORFS) clean_synth && $(ORFS) synth && mv $(WORK_HOME)/synth.inputs.new $(WORK_HOME)/synth.inputs; \
	 fi

check-constraints: synth
	for mode in func shift; do \
		CHECK_MODE=$$mode CHECK_NETLIST=$(RESULTS)/1_2_yosys.v \
			sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_constraints.tcl \
			| tee $(WORK_HOME)/check_constraints_$$mode.log; \
	done

clean-synth:
	$(ORFS) clean_synth

include flow/stages.mk
include flow/checks.mk
include flow/backend.mk
include flow/views.mk
include eco/final.mk

# protocol models, outside CI
.PHONY: model
model:
	bash scripts/run_models.sh

# proof that the survivor of the control draw (mutant 100, register bridge) cannot be seen at any read point,
# outside CI (about 11 minutes on 3 cores)
.PHONY: formal-bridge
formal-bridge:
	sby -f -j 3 --prefix build/formal/reg_bridge_mutant tests/formal/reg_bridge_mutant.sby

# cores of each sign-off run
SIGNOFF_JOBS ?= 4

# the testbench on the RTL with mutants, through sign-off
.PHONY: bench
bench:
	signoff run signoff/rqpg.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The base revision's CI job (eco/final.mk has the final revision's). Under make -j 2 the bench runs beside
# synthesis and placement, and the stages wait for synthesis, whose netlist has no rule of its own.
.PHONY: ci ci-flow
ci: bench ci-flow
	signoff run signoff/rqpg.toml -j $(SIGNOFF_JOBS) --early $(STAGE_DIR)/placed.odb --out build/signoff/early

ci-flow: check-constraints .WAIT check-floorplan
