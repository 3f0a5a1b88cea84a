# Implementation stages after synthesis. Each stage starts from the database that the stage before it saved.
# A stage is rerun when the content of its inputs changes, not their dates: its stamp holds a hash of its own
# inputs and of the stamp of the stage before, and is rewritten only when that hash changes.

STAGE_DIR ?= build/rqpg
SYNTH_NETLIST ?= $(STAGE_DIR)/results/asap7/rqpg/base/1_2_yosys.v
FLOW_SDC ?= constraints/rqpg_func.sdc
OPENROAD ?= openroad
# 8 threads built the routed layout; the stage stamps hold the count, so another one builds the stages again
THREADS ?= 8
# the base revision set the outline at 44%; the final revision keeps it at 48% at most
UTILIZATION_TARGET ?=

# the Vt flavours follow synthesis
ASAP7_USE_VT ?= $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

export STAGE_DIR SYNTH_NETLIST FLOW_SDC THREADS ASAP7_USE_VT

stage_names := floorplan pins pdn scan placed

stage_script_floorplan := flow/floorplan.tcl
stage_script_pins := flow/pins.tcl
stage_script_pdn := flow/pdn.tcl
stage_script_scan := flow/scan_replace.tcl
stage_script_placed := flow/place.tcl

stage_inputs_floorplan := flow/load.tcl flow/pin_plan.tcl flow/floorplan.tcl $(FLOW_SDC) constraints/rqpg_common.sdc

# The netlist is hashed without its src attributes, which name RTL files and lines and never reach the database,
# so that an RTL edit that moves lines but keeps the netlist builds nothing again.
stage_hash_floorplan = sed -E 's/\(\* src = "[^"]*" \*\)//g' $(SYNTH_NETLIST) | sha256sum | sed 's|-$$|$(SYNTH_NETLIST) without src|';
stage_inputs_pins := flow/load.tcl flow/pin_plan.tcl flow/pins.tcl
stage_inputs_pdn := flow/load.tcl flow/pdn.tcl
stage_inputs_scan := flow/load.tcl flow/scan_replace.tcl
stage_inputs_placed := flow/load.tcl flow/place.tcl flow/scan_stitch.tcl

stage_before_pins := floorplan
stage_before_pdn := pins
stage_before_scan := pdn
stage_before_placed := scan

.PHONY: floorplan pins pdn scan place check-floorplan stage-hash
.PRECIOUS: $(STAGE_DIR)/%.inputs
.SECONDEXPANSION:

stage-hash:

floorplan pins pdn scan: %: $(STAGE_DIR)/%.odb
place: $(STAGE_DIR)/placed.odb

$(STAGE_DIR)/%.inputs: stage-hash $$(stage_inputs_$$*)
	@mkdir -p $(@D)/logs/stages
	@{ sha256sum $(stage_inputs_$*); $(stage_hash_$*) \
	   $(if $(stage_before_$*),cat $(STAGE_DIR)/$(stage_before_$*).inputs;) \
	   echo "vt $(ASAP7_USE_VT) sdc $(FLOW_SDC) netlist $(SYNTH_NETLIST)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAGE_DIR)/floorplan.inputs: $(SYNTH_NETLIST)
$(STAGE_DIR)/pins.inputs: $(STAGE_DIR)/floorplan.inputs
$(STAGE_DIR)/pdn.inputs: $(STAGE_DIR)/pins.inputs
$(STAGE_DIR)/scan.inputs: $(STAGE_DIR)/pdn.inputs
$(STAGE_DIR)/placed.inputs: $(STAGE_DIR)/scan.inputs

$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/floorplan.inputs
$(STAGE_DIR)/pins.odb: $(STAGE_DIR)/pins.inputs $(STAGE_DIR)/floorplan.odb
$(STAGE_DIR)/pdn.odb: $(STAGE_DIR)/pdn.inputs $(STAGE_DIR)/pins.odb
$(STAGE_DIR)/scan.odb: $(STAGE_DIR)/scan.inputs $(STAGE_DIR)/pdn.odb
$(STAGE_DIR)/placed.odb: $(STAGE_DIR)/placed.inputs $(STAGE_DIR)/scan.odb

$(addprefix $(STAGE_DIR)/,$(addsuffix .odb,$(stage_names))): $(STAGE_DIR)/%.odb:
	@echo "stage $* from $(stage_script_$*)"
	@rm -f $@
	@start=$$(date +%s); \
	 if $(OPENROAD) -no_init -exit -threads $(THREADS) $(stage_script_$*) > $(STAGE_DIR)/logs/stages/$*.log 2>&1; then \
	     echo "stage $* done in $$(( $$(date +%s) - start )) s, log $(STAGE_DIR)/logs/stages/$*.log"; \
	 else \
	     tail -30 $(STAGE_DIR)/logs/stages/$*.log; echo "stage $* failed, log $(STAGE_DIR)/logs/stages/$*.log"; exit 1; \
	 fi
	@test -f $@

check-floorplan: $(STAGE_DIR)/placed.odb
	CHECK_DB=$(STAGE_DIR)/placed.odb UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl
