# Hand-off views of the finished layout, and the full rebuild for sign-off. A view is written again only when the
# content of its inputs changes: its stamp holds their hashes, the database's among them.

STAGE_DIR ?= build/rqpg
FLOW_SDC ?= constraints/rqpg_func.sdc
SHIFT_SDC ?= constraints/rqpg_shift.sdc
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
# 8 threads built the routed layout; the stage stamps hold the count, so another one builds the stages again
THREADS ?= 8
SIGNOFF_DIR ?= build/signoff/rqpg
SIGNOFF_CONFIG ?= signoff/rqpg.toml

# The views and sign-off take the layout through the ECO rounds and read the last one's database: the base
# revision's four rounds, the final revision's rounds with held wires (ECO_LAST and ECO_STEPS in eco/final.mk).
# ECO = 0 stops at the routed layout.
ECO ?= 1
ECO_LAST ?= eco_fix
ECO_STEPS ?= eco eco-hold eco-vt eco-fix
views_layout := $(if $(filter 1,$(ECO)),$(ECO_LAST),final)
layout_steps := synth place cts route gds $(if $(filter 1,$(ECO)),$(ECO_STEPS))

# The final revision's make runs below one that exports the base revision's view paths, so a path from the
# environment is not taken. Set one on make's command line instead.
ifneq ($(origin VIEWS_DIR),command line)
VIEWS_DIR = $(STAGE_DIR)/views
endif
ifneq ($(origin VIEWS_DB),command line)
VIEWS_DB = $(STAGE_DIR)/$(views_layout).odb
endif
VIEWS_GDS ?= $(STAGE_DIR)/$(views_layout).gds
VIEWS_SDC ?= constraints/rqpg_views.sdc
VIEWS_CORNERS ?= slow typical fast

# empty for a database before routing, whose timing views then use placement parasitics
ifneq ($(origin VIEWS_SPEF),command line)
VIEWS_SPEF = $(VIEWS_DIR)/rqpg.spef
endif

export VIEWS_DIR VIEWS_DB VIEWS_SDC VIEWS_SPEF

views_stamps := $(VIEWS_DIR)/stamps
views_liberty := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rqpg_$(corner).lib)
views_outputs := $(VIEWS_DIR)/rqpg.gds $(VIEWS_DIR)/rqpg.lef $(VIEWS_DIR)/rqpg.v $(VIEWS_DIR)/rqpg_power.v \
    $(VIEWS_DIR)/rqpg.spef $(views_liberty) $(VIEWS_DIR)/rqpg_func.sdc $(VIEWS_DIR)/rqpg_shift.sdc \
    $(VIEWS_DIR)/constraints/rqpg_common.sdc $(VIEWS_DIR)/rqpg_pins.txt

# view inputs
views_inputs_gds := $(VIEWS_GDS)
views_inputs_lef := flow/load.tcl flow/views_lef.tcl $(VIEWS_DB)
views_inputs_netlist := flow/load.tcl flow/views_netlist.tcl $(VIEWS_DB)
views_inputs_spef := flow/load.tcl flow/views_spef.tcl $(VIEWS_DB) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
views_inputs_sdc := $(FLOW_SDC) $(SHIFT_SDC) constraints/rqpg_common.sdc
views_inputs_pins := $(STAGE_DIR)/pins.txt
views_inputs_liberty := flow/load.tcl flow/views_liberty.tcl flow/views_check.tcl $(VIEWS_SDC) \
    constraints/rqpg_func.sdc constraints/rqpg_common.sdc $(VIEWS_DB) $(VIEWS_SPEF)

.PHONY: layout views views-files signoff views-hash

views-hash:

define views_update_stamp
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "view $(basename $(@F)) inputs changed"; fi
endef

$(addprefix $(views_stamps)/,$(addsuffix .stamp,gds lef netlist spef sdc pins)): $(views_stamps)/%.stamp: views-hash
	@mkdir -p $(@D)
	@sha256sum $(views_inputs_$*) > $@.new
	$(views_update_stamp)

$(views_stamps)/gds.stamp: $(VIEWS_GDS)
$(views_stamps)/lef.stamp $(views_stamps)/netlist.stamp $(views_stamps)/spef.stamp: $(VIEWS_DB)

$(foreach corner,$(VIEWS_CORNERS),$(views_stamps)/liberty_$(corner).stamp): \
    $(views_stamps)/liberty_%.stamp: views-hash $(VIEWS_DB) $(VIEWS_SPEF)
	@mkdir -p $(@D)
	@{ sha256sum $(views_inputs_liberty); echo "corner $* asap7 $(ASAP7_USE_VT)"; } > $@.new
	$(views_update_stamp)

# one openroad session: script, log name, environment
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "view $(2) from $(1)"
	@start=$$(date +%s); \
	 if $(3) $(OPENROAD) -no_init -exit -threads $(THREADS) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1; then \
	     echo "view $(2) done in $$(( $$(date +%s) - start )) s, log $(VIEWS_DIR)/logs/$(2).log"; \
	 else \
	     tail -30 $(VIEWS_DIR)/logs/$(2).log; echo "view $(2) failed, log $(VIEWS_DIR)/logs/$(2).log"; exit 1; \
	 fi
endef

# layout
$(VIEWS_DIR)/rqpg.gds: $(views_stamps)/gds.stamp
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/rqpg.lef: $(views_stamps)/lef.stamp
	@rm -f $@
	$(call views_session,flow/views_lef.tcl,lef)
	@test -f $@

# netlists with and without supply pins
$(VIEWS_DIR)/rqpg.v $(VIEWS_DIR)/rqpg_power.v &: $(views_stamps)/netlist.stamp
	@rm -f $(VIEWS_DIR)/rqpg.v $(VIEWS_DIR)/rqpg_power.v
	$(call views_session,flow/views_netlist.tcl,netlist)
	@test -f $(VIEWS_DIR)/rqpg.v && test -f $(VIEWS_DIR)/rqpg_power.v

# parasitics
$(VIEWS_DIR)/rqpg.spef: $(views_stamps)/spef.stamp
	@rm -f $@
	$(call views_session,flow/views_spef.tcl,spef)
	@test -f $@

# timing, one corner a session, each read back against the LEF
$(views_liberty): $(VIEWS_DIR)/rqpg_%.lib: $(views_stamps)/liberty_%.stamp $(VIEWS_DIR)/rqpg.lef
	@rm -f $@
	$(call views_session,flow/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$*)
	@VIEWS_LIBERTY=$@ VIEWS_LEF=$(VIEWS_DIR)/rqpg.lef $(STA) -no_init -no_splash -exit flow/views_check.tcl \
	    >> $(VIEWS_DIR)/logs/liberty_$*.log 2>&1 || { tail -25 $(VIEWS_DIR)/logs/liberty_$*.log; rm -f $@; exit 1; }
	@tail -1 $(VIEWS_DIR)/logs/liberty_$*.log

# constraints of each mode, with the file they source
$(VIEWS_DIR)/rqpg_func.sdc $(VIEWS_DIR)/rqpg_shift.sdc $(VIEWS_DIR)/constraints/rqpg_common.sdc &: $(views_stamps)/sdc.stamp
	@mkdir -p $(VIEWS_DIR)/constraints
	cp constraints/rqpg_common.sdc $(VIEWS_DIR)/constraints/rqpg_common.sdc
	cp $(FLOW_SDC) $(VIEWS_DIR)/rqpg_func.sdc
	cp $(SHIFT_SDC) $(VIEWS_DIR)/rqpg_shift.sdc

# pin file: name, edge, layer and position along the edge in um
$(VIEWS_DIR)/rqpg_pins.txt: $(views_stamps)/pins.stamp
	cp $(STAGE_DIR)/pins.txt $@

views-files: $(views_outputs)

# Synthesis has no file rule that the later stages can wait for, so the layout is brought up to date one step at
# a time before any view looks at its database. The stage stamps hold THREADS, so a run with another count than
# the layout's builds the clock tree and the routing again.
views_make := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

layout:
	+@for step in $(layout_steps); do $(views_make) $$step || exit 1; done

views: layout
	+@$(views_make) views-files

# Sign-off and the project's checks both run even when one of them fails, and the target fails if either does.
# SIGNOFF_FLAGS = --release gives the release run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-revision
signoff-revision: views
	@status=0; \
	 $(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(views_layout) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	 $(views_make) -k checks check-floorplan CHECK_FINAL_DB=$(STAGE_DIR)/$(views_layout).odb || status=1; \
	 if [ $$status -ne 0 ]; then echo "signoff: sign-off run or project checks of $(SIGNOFF_CONFIG) failed"; fi; \
	 exit $$status

# both revisions, one after the other, the second even when the first fails
signoff:
	@status=0; \
	 $(views_make) signoff-revision || status=1; \
	 $(views_make) final-signoff || status=1; \
	 exit $$status
