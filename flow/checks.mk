# Each target reads what the flow has already built and fails when its input is missing, so none of them starts a
# flow stage.

CHECK_DIR ?= build/checks
RTL_DIR ?= rtl
CHECK_THREADS ?= 2
STAGE_DIR ?= build/rqpg
OPENROAD ?= openroad

# revision whose utilization limit applies
REVISION ?= base
utilization_limit_base =
utilization_limit_final = 48
UTILIZATION_LIMIT ?= $(utilization_limit_$(REVISION))

CHECK_PLACED_DB ?= $(STAGE_DIR)/placed.odb
CHECK_FINAL_DB ?= $(STAGE_DIR)/final.odb
VT_SHARE_INPUT ?= $(CHECK_FINAL_DB)
SCAN_SHIFT_INPUT ?= $(CHECK_FINAL_DB)

# parasitics for the clock slew, with {corner} for the corner's name; empty extracts them from the database
CLOCK_SLEW_SPEF ?=
# the design file whose list the four-state simulation compiles
DESIGN_JSON ?= design.json

.PHONY: checks check-fourstate check-vt-share check-utilization check-scan-shift check-clock-slew

checks: check-fourstate check-vt-share check-utilization check-scan-shift check-clock-slew

check-fourstate:
	FOURSTATE_DIR=$(CHECK_DIR)/fourstate FOURSTATE_DESIGN=$(DESIGN_JSON) scripts/check_fourstate.sh $(RTL_DIR)

check-vt-share:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; VT_INPUT=$(VT_SHARE_INPUT) \
	    $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_vt_share.tcl 2>&1 | tee $(CHECK_DIR)/vt_share.log

check-utilization:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; UTILIZATION_DB=$(CHECK_PLACED_DB) UTILIZATION_LIMIT_PCT=$(UTILIZATION_LIMIT) \
	    $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_utilization.tcl 2>&1 | tee $(CHECK_DIR)/utilization.log

check-scan-shift:
	SCAN_DIR=$(CHECK_DIR)/scan_shift SCAN_THREADS=$(CHECK_THREADS) scripts/scan_shift_sim.sh $(SCAN_SHIFT_INPUT)

check-clock-slew:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; CLOCK_SLEW_DB=$(CHECK_FINAL_DB) CLOCK_SLEW_SPEF='$(CLOCK_SLEW_SPEF)' \
	    CLOCK_SLEW_DIR=$(CHECK_DIR)/clock_slew CLOCK_SLEW_THREADS=$(CHECK_THREADS) \
	    $(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl 2>&1 | tee $(CHECK_DIR)/clock_slew.log
