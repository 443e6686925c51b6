# Own sign-off checks of the targets that the sign-off command does not measure, on the final databases

PYTHON ?= python3
CHECKS_BUILD := build/checks
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECKS_STA := sta -no_init -no_splash -threads 2 -exit
# A session that runs longer than this fails
CHECKS_TIMEOUT := timeout 45m

.PHONY: signoff-checks flat-timing vt-mix ir-scaled scan-chain-lengths early-views

signoff-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory flat-timing vt-mix ir-scaled scan-chain-lengths

# Flat timing and clock tree
# Every lane instance takes the lane's SPEF by path. One extraction serves both corners unless a corner's own SPEF
# is named. The func sessions also measure the clock tree.
FLAT_TOP ?= build/rdec_top/6_final
FLAT_LANE ?= build/rdec_lane/6_final
FLAT_TOP_NETLIST ?= $(FLAT_TOP).v
FLAT_LANE_NETLIST ?= $(FLAT_LANE).v
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP).spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP).spef
FLAT_LANE_SPEF_SS ?= $(FLAT_LANE).spef
FLAT_LANE_SPEF_FF ?= $(FLAT_LANE).spef
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= ss ff

flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		case $$corner in \
			ss) top_spef=$(FLAT_TOP_SPEF_SS); lane_spef=$(FLAT_LANE_SPEF_SS) ;; \
			*) top_spef=$(FLAT_TOP_SPEF_FF); lane_spef=$(FLAT_LANE_SPEF_FF) ;; \
		esac; \
		log=$(CHECKS_BUILD)/flat/$${mode}_$$corner.log; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
			FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$$lane_spef \
			FLAT_REPORT=$(CHECKS_BUILD)/flat/$${mode}_$$corner.rpt \
			$(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) \
			$(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)) \
			$(CHECKS_TIMEOUT) $(CHECKS_STA) flow/check/flat_timing.tcl >$$log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|NOTE|flat |  )' $$log; \
		if [ $$status -ne 0 ]; then \
			failed=1; \
			grep -q '^FAIL' $$log || echo "FAIL flat.$$mode.$$corner session ended with status $$status"; \
		fi; \
	done; done; \
	exit $$failed

# SLVT share of each level
VT_LANE_DB ?= build/rdec_lane/6_final.odb
VT_TOP_DB ?= build/rdec_top/6_final.odb

vt-mix:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for level in lane top; do \
		[ $$level = lane ] && db=$(VT_LANE_DB) || db=$(VT_TOP_DB); \
		VT_LEVEL=$$level VT_DB=$$db $(if $(VT_LIMIT),VT_LIMIT=$(VT_LIMIT)) \
			$(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) flow/check/vt_mix.tcl >$(CHECKS_BUILD)/vt_$$level.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL|vt )' $(CHECKS_BUILD)/vt_$$level.log; \
	done; \
	exit $$failed

# Static drop at 1.25 times the higher of the decode and BIST loads, from each level's sign-off run
IR_LANE_REPORT ?= build/signoff/rdec_lane/report.json
IR_TOP_REPORT ?= build/signoff/rdec_top/report.json
IR_LANE_LIMITS ?= signoff/rdec_lane.limits.toml
IR_TOP_LIMITS ?= signoff/rdec_top.limits.toml

ir-scaled:
	$(PYTHON) flow/check/ir_scaled.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT) \
		--lane-limits $(IR_LANE_LIMITS) --top-limits $(IR_TOP_LIMITS)

# Scan chain lengths over the top's chains and each lane's four, as the floorplan check traces them
CHAINS_TOP_DB ?= build/rdec_top/6_final.odb
CHAINS_LANE_DB ?= build/rdec_lane/6_final.odb

scan-chain-lengths:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_LEVEL=top CHECK_DB=$(CHAINS_TOP_DB) CHECK_LANE_DB=$(CHAINS_LANE_DB) \
		$(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) flow/check/floorplan.tcl >$(CHECKS_BUILD)/chains.log 2>&1; \
	grep -E '^(FAIL top\.check|(PASS|FAIL) top\.(chains|lane_chains|chain_lengths) )' $(CHECKS_BUILD)/chains.log; \
	[ $$(grep -cE '^PASS top\.(chains|lane_chains|chain_lengths) ' $(CHECKS_BUILD)/chains.log) -eq 3 ]

# Inputs for the flat checks before the final stages, netlists and estimated SPEF of earlier databases. They are
# used with FLAT_TOP=build/checks/early/rdec_top FLAT_LANE=build/checks/early/rdec_lane.
EARLY_LANE_DB ?= build/rdec_lane/4_cts.odb
EARLY_TOP_DB ?= build/rdec_top/3_place.odb

early-views:
	@mkdir -p $(CHECKS_BUILD)/early
	EARLY_LEVEL=lane EARLY_DB=$(EARLY_LANE_DB) EARLY_OUT=$(CHECKS_BUILD)/early/rdec_lane \
		$(CHECKS_OPENROAD) flow/check/early_views.tcl >$(CHECKS_BUILD)/early/rdec_lane.log 2>&1
	EARLY_LEVEL=top EARLY_DB=$(EARLY_TOP_DB) EARLY_OUT=$(CHECKS_BUILD)/early/rdec_top \
		$(CHECKS_OPENROAD) flow/check/early_views.tcl >$(CHECKS_BUILD)/early/rdec_top.log 2>&1
