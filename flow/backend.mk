# Stages after placement. Each starts from the database that the stage before it saved, and is rerun when the
# content of its inputs changes. Dates are not used: a stage's stamp holds the hashes of its own inputs and the
# stamp of the stage before, and is rewritten only when that content changes.

STAGE_DIR ?= build/rqpg
FLOW_SDC ?= constraints/rqpg_func.sdc
SHIFT_SDC ?= constraints/rqpg_shift.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
# 8 threads built the routed layout; the stage stamps hold the count, so another one builds the stages again
THREADS ?= 8
# A stage may take its own count (THREADS_eco_hold, for example), which its stamp holds in place of THREADS.
stage_threads = $(or $(THREADS_$(1)),$(THREADS))
SIGNOFF_DIR ?= build/signoff/rqpg
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/rqpg.toml
# sign-off's extraction of the routed layout, which the ECO stage times against
ECO_SIGNOFF_DIR ?= $(STAGE_DIR)/signoff_final
ASAP7_USE_VT ?= $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

empty :=
space := $(empty) $(empty)
# 1 gives the macro clock pins their setup uncertainty from the tree on (flow/macro_setup.tcl)
MACRO_SETUP_UNCERTAINTY ?= 0
# 1: the global-route stage repairs clock slew on its own wires (flow/route_clock.tcl); a hold margin, when set,
# is the one that the global-route stage repairs every endpoint to
ROUTE_CLOCK_REPAIR ?= 0
ROUTE_HOLD_MARGIN ?=
# global-route capacity adjustments after the stage's own, as pairs of layers and values
ROUTE_LAYER_ADJUSTMENT ?=
# 1: the first ECO round routes every scan enable net again, as the base revision's recorded layout was built
ECO_SCAN_ENABLE_REROUTE ?= 1
# cells whose nets lose their wires in the first two rounds, and in the fourth when its list is set
ECO_REROUTE_FILE ?= flow/eco_reroute.txt
ECO_FIX_REROUTE_FILE ?=
export STAGE_DIR FLOW_SDC SHIFT_SDC THREADS SIGNOFF_DIR ASAP7_USE_VT MACRO_SETUP_UNCERTAINTY ECO_SCAN_ENABLE_REROUTE \
    ECO_REROUTE_FILE ECO_FIX_REROUTE_FILE ROUTE_CLOCK_REPAIR
ifneq ($(ROUTE_HOLD_MARGIN),)
export ROUTE_HOLD_MARGIN
endif
ifneq ($(ROUTE_LAYER_ADJUSTMENT),)
export ROUTE_LAYER_ADJUSTMENT
endif
# settings that only some stages read, held by those stages' stamps alone
backend_stamp_extra_eco := $(space)scan enable reroute $(ECO_SCAN_ENABLE_REROUTE)
backend_stamp_extra_route_global := $(if $(filter 1,$(ROUTE_CLOCK_REPAIR)),$(space)clock repair)$(if \
    $(ROUTE_HOLD_MARGIN),$(space)hold margin $(ROUTE_HOLD_MARGIN))$(if $(ROUTE_LAYER_ADJUSTMENT),$(space)layers \
    $(ROUTE_LAYER_ADJUSTMENT))
backend_stamp_extra_eco_keep := $(space)rounds $(ECO_KEEP_ROUNDS)

backend_platform := $(FLOW_HOME)/platforms/asap7
backend_flavors := $(patsubst %VT,%,$(ASAP7_USE_VT))

# streaming
# The macros are abstracts with no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY ?= fake.*
gds_lefs := $(backend_platform)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,$(backend_flavors),$(backend_platform)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(backend_platform)/lef/fakeregfile_128x64.lef $(backend_platform)/lef/fakeram7_64x256.lef
gds_cells := $(foreach flavor,$(backend_flavors),$(backend_platform)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# stage inputs
backend_inputs_cts := flow/load.tcl flow/macro_setup.tcl flow/cts.tcl flow/cts_shift.tcl flow/scan_restitch.tcl scripts/report_clock.tcl $(FLOW_SDC) \
    $(SHIFT_SDC) constraints/rqpg_common.sdc
backend_inputs_route_global := flow/load.tcl flow/macro_setup.tcl flow/route_global.tcl flow/route_clock.tcl
backend_inputs_route := flow/load.tcl flow/route.tcl
backend_inputs_gds := scripts/check_gds.py $(FLOW_HOME)/util/def2stream.py \
    $(FLOW_HOME)/util/generate_klayout_tech.py $(backend_platform)/KLayout/asap7.lyt
# The ECO stage's parasitics follow from the routed layout and are not hashed: each extraction dates its file.
backend_inputs_eco := flow/load.tcl flow/eco.tcl $(ECO_REROUTE_FILE) $(STAGE_DIR)/reports/route_drc.rpt
backend_inputs_eco_hold := flow/load.tcl flow/eco.tcl $(ECO_REROUTE_FILE)
backend_inputs_eco_vt := flow/load.tcl flow/eco_vt.tcl
backend_inputs_eco_fix := flow/load.tcl flow/eco_fix.tcl scripts/spef_splice.py $(ECO_FIX_REROUTE_FILE)
backend_inputs_eco_keep := flow/load.tcl flow/macro_setup.tcl flow/eco_keep.tcl flow/eco_keep_route.tcl

backend_before_cts := $(STAGE_DIR)/placed.inputs
backend_before_route_global := $(STAGE_DIR)/cts.stamp
backend_before_route := $(STAGE_DIR)/route_global.stamp
backend_before_gds := $(STAGE_DIR)/route.stamp
backend_before_eco := $(STAGE_DIR)/gds.stamp
backend_before_eco_hold := $(STAGE_DIR)/eco.stamp
backend_before_eco_vt := $(STAGE_DIR)/eco_hold.stamp
backend_before_eco_fix := $(STAGE_DIR)/eco_vt.stamp
backend_before_eco_keep := $(STAGE_DIR)/gds.stamp

.PHONY: cts route_global route gds eco eco-hold eco-vt eco-fix eco-keep backend-hash
.PRECIOUS: $(STAGE_DIR)/%.stamp

backend-hash:

cts: $(STAGE_DIR)/cts.odb
route_global: $(STAGE_DIR)/route_global.odb
route: $(STAGE_DIR)/final.odb
gds: $(STAGE_DIR)/final.gds
eco: $(STAGE_DIR)/eco.gds
eco-hold: $(STAGE_DIR)/eco_hold.gds
eco-vt: $(STAGE_DIR)/eco_vt.gds
eco-fix: $(STAGE_DIR)/eco_fix.gds
eco-keep: $(STAGE_DIR)/eco_keep.gds

$(addprefix $(STAGE_DIR)/,$(addsuffix .stamp,cts route_global route gds eco eco_hold eco_vt eco_fix eco_keep)): $(STAGE_DIR)/%.stamp: backend-hash
	@mkdir -p $(@D)/logs
	@{ sha256sum $(backend_inputs_$*) $(backend_before_$*); \
	   echo "threads $(call stage_threads,$*) vt $(ASAP7_USE_VT) sdc $(FLOW_SDC) $(SHIFT_SDC) empty $(GDS_ALLOW_EMPTY) macro setup $(MACRO_SETUP_UNCERTAINTY)$(backend_stamp_extra_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAGE_DIR)/cts.stamp: $(STAGE_DIR)/placed.inputs
$(STAGE_DIR)/route_global.stamp: $(STAGE_DIR)/cts.stamp
$(STAGE_DIR)/route.stamp: $(STAGE_DIR)/route_global.stamp
$(STAGE_DIR)/gds.stamp: $(STAGE_DIR)/route.stamp
$(STAGE_DIR)/eco.stamp: $(STAGE_DIR)/gds.stamp
$(STAGE_DIR)/eco_hold.stamp: $(STAGE_DIR)/eco.stamp
$(STAGE_DIR)/eco_vt.stamp: $(STAGE_DIR)/eco_hold.stamp
$(STAGE_DIR)/eco_fix.stamp: $(STAGE_DIR)/eco_vt.stamp
$(STAGE_DIR)/eco_keep.stamp: $(STAGE_DIR)/gds.stamp

# one openroad session: script, log name, environment
define backend_session
	@echo "stage $(2) from $(1)"
	@start=$$(date +%s); \
	 if $(3) $(OPENROAD) -no_init -exit -threads $(call stage_threads,$(2)) $(1) > $(STAGE_DIR)/logs/$(2).log 2>&1; then \
	     echo "stage $(2) done in $$(( $$(date +%s) - start )) s, log $(STAGE_DIR)/logs/$(2).log"; \
	 else \
	     tail -30 $(STAGE_DIR)/logs/$(2).log; echo "stage $(2) failed, log $(STAGE_DIR)/logs/$(2).log"; exit 1; \
	 fi
endef

# DEF, GDS: the technology file names its LEFs from the DEF's folder, or KLayout drops the vias
define backend_stream
	@mkdir -p $(STAGE_DIR)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(backend_platform)/KLayout/asap7.lyt \
	    --output $(STAGE_DIR)/objects/rqpg.lyt --lef-files $(gds_lefs) --reference-dir $(dir $(1))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=rqpg -rd in_def=$(1) \
	    -rd in_files="$(gds_cells)" -rd seal_file= -rd out_file=$(2) -rd tech_file=$(STAGE_DIR)/objects/rqpg.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(STAGE_DIR)/logs/$(notdir $(2)).log 2>&1 \
	    || { tail -20 $(STAGE_DIR)/logs/$(notdir $(2)).log; rm -f $(2); exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py $(2) $(1) --top rqpg --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    || { rm -f $(2); exit 1; }
endef

# Equivalence gate: sign-off's equiv check on a stage's database, before the next stage builds on it. A tree-stage
# fault that broke the netlist once cost a detailed route and an ECO round; this check takes about 2 minutes.
# The configuration names the folder it reads layouts from, which must be this stage folder. On a failure the
# database is moved to NAME_failed.odb, so that the next make builds the stage again rather than keeping it.
# $(1): layout name, $(2): command run on a failure
define equiv_gate
	@layouts=$$(sed -n 's|^odb = "\(.*\)/\$$layout\.odb"$$|\1|p' $(SIGNOFF_CONFIG)); \
	 if test "$$layouts" != "$(STAGE_DIR)"; then \
	     echo "equiv gate: $(SIGNOFF_CONFIG) reads layouts from '$$layouts', not $(STAGE_DIR)"; $(2); exit 1; \
	 fi; \
	 echo "equiv gate on $(1).odb"; \
	 if ! $(SIGNOFF) run $(SIGNOFF_CONFIG) --only equiv -D layout=$(1) --out $(STAGE_DIR)/equiv_$(1) -j $(THREADS) \
	     > $(STAGE_DIR)/logs/equiv_$(1).log 2>&1; then \
	     tail -8 $(STAGE_DIR)/logs/equiv_$(1).log; echo "equiv gate failed on $(1).odb"; $(2); exit 1; \
	 fi
endef
equiv_gate_failed = mv -f $(STAGE_DIR)/$(1).odb $(STAGE_DIR)/$(1)_failed.odb

# the gate alone on a saved database (GATE_LAYOUT), which it leaves in place
.PHONY: equiv-gate
equiv-gate:
	@test -n "$(GATE_LAYOUT)" || { echo "equiv-gate: set GATE_LAYOUT"; exit 1; }
	@mkdir -p $(STAGE_DIR)/logs
	$(call equiv_gate,$(GATE_LAYOUT),:)

$(STAGE_DIR)/cts.odb: $(STAGE_DIR)/cts.stamp $(STAGE_DIR)/placed.odb
	@rm -f $@ $(STAGE_DIR)/cts_func.odb
	$(call backend_session,flow/cts.tcl,cts)
	$(call backend_session,flow/cts_shift.tcl,cts_shift)
	@test -f $@
	$(call equiv_gate,cts,$(call equiv_gate_failed,cts))

$(STAGE_DIR)/route_global.odb: $(STAGE_DIR)/route_global.stamp $(STAGE_DIR)/cts.odb
	@rm -f $@
	$(call backend_session,flow/route_global.tcl,route_global)
	@test -f $@
	$(call equiv_gate,route_global,$(call equiv_gate_failed,route_global))

$(STAGE_DIR)/final.odb: $(STAGE_DIR)/route.stamp $(STAGE_DIR)/route_global.odb
	@rm -f $@ $(STAGE_DIR)/final.def $(STAGE_DIR)/final.v $(STAGE_DIR)/route_detailed.odb
	$(call backend_session,flow/route.tcl,route)
	@test -f $@ && test -f $(STAGE_DIR)/final.def

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/gds.stamp $(STAGE_DIR)/final.odb
	@rm -f $@
	$(call backend_stream,$(STAGE_DIR)/final.def,$@)

# sign-off's extraction of the routed layout at each corner (a partial run, which signs nothing off)
$(ECO_SIGNOFF_DIR)/parasitics/SS.spef: $(STAGE_DIR)/gds.stamp $(STAGE_DIR)/final.gds
	@rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only parasitics -D layout=final --out $(ECO_SIGNOFF_DIR) -j $(THREADS) \
	    > $(STAGE_DIR)/logs/eco_parasitics.log 2>&1 || { tail -20 $(STAGE_DIR)/logs/eco_parasitics.log; exit 1; }
	@test -f $(ECO_SIGNOFF_DIR)/parasitics/SS.spef && test -f $(ECO_SIGNOFF_DIR)/parasitics/FF.spef

$(STAGE_DIR)/eco.gds: $(STAGE_DIR)/eco.stamp $(STAGE_DIR)/final.gds $(ECO_SIGNOFF_DIR)/parasitics/SS.spef
	@rm -f $@ $(STAGE_DIR)/eco.odb $(STAGE_DIR)/eco.def
	$(call backend_session,flow/eco.tcl,eco,SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_ROUND=1)
	$(call backend_stream,$(STAGE_DIR)/eco.def,$@)

# the second round, on the first one's layout and its own extraction
$(STAGE_DIR)/eco_hold.gds: $(STAGE_DIR)/eco_hold.stamp $(STAGE_DIR)/eco.gds
	@rm -f $@ $(STAGE_DIR)/eco_hold.odb $(STAGE_DIR)/eco_hold.def
	$(call backend_session,flow/eco.tcl,eco_hold,ECO_ROUND=2)
	$(call backend_stream,$(STAGE_DIR)/eco_hold.def,$@)

# the third round, threshold flavors only, on the second round's wires
$(STAGE_DIR)/eco_vt.gds: $(STAGE_DIR)/eco_vt.stamp $(STAGE_DIR)/eco_hold.gds
	@rm -f $@ $(STAGE_DIR)/eco_vt.odb $(STAGE_DIR)/eco_vt.def
	$(call backend_session,flow/eco_vt.tcl,eco_vt)
	$(call backend_stream,$(STAGE_DIR)/eco_vt.def,$@)

# the fourth round, routed, on the flavor round's layout and the second round's extraction
$(STAGE_DIR)/eco_fix.gds: $(STAGE_DIR)/eco_fix.stamp $(STAGE_DIR)/eco_vt.gds
	@rm -f $@ $(STAGE_DIR)/eco_fix.odb $(STAGE_DIR)/eco_fix.def
	$(call backend_session,flow/eco_fix.tcl,eco_fix)
	$(call backend_stream,$(STAGE_DIR)/eco_fix.def,$@)

# The final revision's ECO rounds on its routed layout: each repairs on the extraction before it
# (flow/eco_keep.tcl) and routes only the nets that it changed, with every other wire held
# (flow/eco_keep_route.tcl). The last round's layout is eco_keep.
ECO_KEEP_ROUNDS ?= 2
$(STAGE_DIR)/eco_keep.gds: $(STAGE_DIR)/eco_keep.stamp $(STAGE_DIR)/final.gds $(ECO_SIGNOFF_DIR)/parasitics/SS.spef
	@rm -f $@ $(STAGE_DIR)/eco_keep*.odb $(STAGE_DIR)/eco_keep*.def $(STAGE_DIR)/eco_keep*.v $(STAGE_DIR)/eco_keep*.spef
	@for round in $$(seq 1 $(ECO_KEEP_ROUNDS)); do \
	     for script in eco_keep eco_keep_route; do \
	         echo "stage $$script, round $$round"; start=$$(date +%s); \
	         if ! ECO_KEEP_ROUND=$$round SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) $(OPENROAD) -no_init -exit \
	             -threads $(call stage_threads,eco_keep) flow/$$script.tcl > $(STAGE_DIR)/logs/$${script}_$$round.log 2>&1; then \
	             tail -30 $(STAGE_DIR)/logs/$${script}_$$round.log; echo "stage $$script failed in round $$round"; exit 1; \
	         fi; \
	         echo "stage $$script, round $$round, done in $$(( $$(date +%s) - start )) s"; \
	     done; \
	 done
	@for suffix in odb def v spef; do \
	     cp $(STAGE_DIR)/eco_keep_$(ECO_KEEP_ROUNDS).$$suffix $(STAGE_DIR)/eco_keep.$$suffix; \
	 done
	$(call backend_stream,$(STAGE_DIR)/eco_keep.def,$@)

# routing congestion picture of the global route, for the run records
.PHONY: congestion-map
congestion-map:
	CONGESTION_DB=$(STAGE_DIR)/route_global.odb CONGESTION_PNG=$(STAGE_DIR)/reports/congestion.png \
	    $(OPENROAD) -no_init -exit scripts/congestion_map.tcl

# layout picture of the routed database, for the run records
PICTURE_LAYOUT ?= final
.PHONY: layout-picture
layout-picture:
	PICTURE_DB=$(STAGE_DIR)/$(PICTURE_LAYOUT).odb PICTURE_PNG=$(STAGE_DIR)/reports/$(PICTURE_LAYOUT).png \
	    $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# floorplan picture of the placed database, for the README: macros, cell density, registers by unit, pins
.PHONY: floorplan-picture
floorplan-picture:
	PICTURE_DB=$(STAGE_DIR)/placed.odb PICTURE_PNG=$(STAGE_DIR)/reports/floorplan.png \
	    $(OPENROAD) -no_init -exit scripts/floorplan_picture.tcl
