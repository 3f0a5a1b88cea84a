# Final revision: the frozen RTL, bench and reference model copied and patched for path recycling. The copy is
# refreshed by content, so that an unchanged patch leaves every file and its date as it was.

FINAL_DIR ?= build/final
FINAL_SRC := $(FINAL_DIR)/src
final_patches := eco/recycling_rtl.patch eco/recycling_model.patch eco/recycling_tb.patch

.PHONY: final-src bench-final

final-src:
	@rm -rf $(FINAL_DIR)/patching && mkdir -p $(FINAL_DIR)/patching $(FINAL_SRC)
	@cp -r rtl tb model $(FINAL_DIR)/patching/
	@for patch in $(final_patches); do \
	     patch -s -p1 -d $(FINAL_DIR)/patching --no-backup-if-mismatch -F0 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	 done
	@rsync -rc --delete $(FINAL_DIR)/patching/ $(FINAL_SRC)/
	@rm -rf $(FINAL_DIR)/patching

# the final revision's bench through sign-off
bench-final: final-src
	signoff run signoff/rqpg_final.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/bench-final

# The final revision is synthesized from the patched copy and built by the same stage scripts, in the same
# outline, macro places, pin positions and power grid, into a build folder of its own.
FINAL_STAGE_DIR ?= $(FINAL_DIR)/rqpg
# The final revision's router takes 3.8 hours over a round at 8 threads, past the time that the machine grants a
# run, so the detailed route and the ECO rounds route at 14. Its memory is held by the tiles of a batch, not by
# threads. Its first round routes the scan enable nets again, as the base revision's does: a first round that left
# their wires stopped with DRT-1231 at the SE pin of u_path_select.sent_next_2[5][11], and on the routed layout
# every one of the 612 scan enable nets meets some SE pin away from the pin's preferred access point, across a
# gcell line (flow/eco.tcl, scan enable nets). The second round, which keeps those wires, stopped at the same pin
# on the wire that the first had made afresh, so every round reads eco/final_reroute.txt, the fourth as well.
final_make := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RTL_DIR=$(FINAL_SRC)/rtl \
    WORK_HOME=$(FINAL_STAGE_DIR) STAGE_DIR=$(FINAL_STAGE_DIR) REVISION=final UTILIZATION_TARGET=48 \
    SYNTH_NETLIST=$(FINAL_STAGE_DIR)/results/asap7/rqpg/base/1_2_yosys.v \
    SIGNOFF_CONFIG=signoff/rqpg_final.toml SIGNOFF_DIR=build/signoff/rqpg-final CHECK_DIR=$(FINAL_DIR)/checks \
    THREADS_route=14 THREADS_eco=14 THREADS_eco_hold=14 THREADS_eco_fix=14 THREADS_eco_keep=14 \
    ECO_LAST=eco_keep ECO_STEPS=eco-keep MACRO_SETUP_UNCERTAINTY=1 ROUTE_CLOCK_REPAIR=1 ROUTE_HOLD_MARGIN=10 \
    ROUTE_LAYER_ADJUSTMENT='M2 0.50 M3 0.45 M5-M7 0.30' ECO_SCAN_ENABLE_REROUTE=1 \
    ECO_REROUTE_FILE=eco/final_reroute.txt ECO_FIX_REROUTE_FILE=eco/final_reroute.txt DESIGN_JSON=eco/design_final.json

.PHONY: final-synth final-check-constraints final-place

final-synth: final-src
	+$(final_make) synth

final-check-constraints: final-synth
	+$(final_make) check-constraints

final-place: final-synth
	+$(final_make) place check-floorplan

.PHONY: final-route-global
final-route-global: final-place
	+$(final_make) route_global

# detailed routing and the GDS of the final revision, by the base revision's stage scripts
.PHONY: final-route
final-route: final-place
	+$(final_make) route gds

# the first ECO round of the final revision alone, up to its GDS
.PHONY: final-eco
final-eco: final-place
	+$(final_make) eco

# the final revision's ECO rounds with held wires, up to their GDS
.PHONY: final-eco-keep
final-eco-keep: final-place
	+$(final_make) eco-keep

# hand-off views and sign-off of the final revision
.PHONY: final-views final-signoff
final-views: final-place
	+$(final_make) views

final-signoff: final-place
	+$(final_make) signoff-revision

# the equivalence gate alone on a saved database of the final revision (GATE_LAYOUT)
.PHONY: final-equiv-gate
final-equiv-gate:
	+$(final_make) equiv-gate GATE_LAYOUT=$(GATE_LAYOUT)

# the final revision's CI job, in the same two lanes as make ci
.PHONY: ci-final ci-final-flow
ci-final: bench-final ci-final-flow
	signoff run signoff/rqpg_final.toml -j $(SIGNOFF_JOBS) --early $(FINAL_STAGE_DIR)/placed.odb \
	    --out build/signoff/early-final

ci-final-flow: final-check-constraints .WAIT final-place
