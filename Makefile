# Record decoder engine: RTL to GDS for rdec_lane and rdec_top

PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all cases model-test lint bench ci-checks signoff signoff-lane signoff-top signoff-own handoff model

all: handoff

include flow/common/stage_time.mk
include flow/lane.mk
include flow/top.mk
include flow/check.mk
include flow/signoff_checks.mk
include flow/sim.mk
include flow/handoff.mk

# Reference model and generated test cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# RTL lint
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-TIMESCALEMOD --top-module rdec_top rtl/lint.vlt $(RTL_FILES) \
		tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v -v $(KIT_SEQ_MODEL)

# Bench on the RTL, through the sign-off command
bench:
	signoff run signoff/rdec_top.toml --only design,bench --out build/signoff/bench -j 4

# Sign-off of both levels and our own checks on the final databases
# Each part's run writes its exit status to build/signoff/status and always succeeds, so that a failed part holds up
# no other part; the part's target then fails with that status. The top's scan simulation, the longest of our
# checks, runs beside the others, and the scaled drop check, which reads both levels' sign-off reports, runs last.
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_LANE_CORES ?= $(SIGNOFF_CORES)
SIGNOFF_TOP_CORES ?= $(SIGNOFF_CORES)
FINAL_CHECKS := LANE_CHECK_DB=build/rdec_lane/6_final.odb TOP_CHECK_DB=build/rdec_top/6_final.odb \
	SIM_LANE_NETLIST=build/rdec_lane/6_final.v
OWN_CHECKS := flat-timing vt-mix scan-chain-lengths lane-check top-check lane-scan-sim bist-netlist-sim reset-4state

.PHONY: signoff-lane-run signoff-top-run signoff-own-run signoff-scan-run

# Arguments for both levels' sign-off runs: SIGNOFF_ARGS=--record renews runs/signoff.csv from a layout whose figures
# moved, for the record check of later runs (CI never records)
SIGNOFF_ARGS ?=

signoff-lane-run: lane-views lane-final
	$(call stage_begin,signoff.rdec_lane)
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rdec_lane.toml -j $(SIGNOFF_LANE_CORES) --out build/signoff/rdec_lane $(SIGNOFF_ARGS); \
		echo $$? >$(SIGNOFF_STATUS)/lane
	$(call stage_end,signoff.rdec_lane)

# The top's power and IR drop count each lane with the power of the lane's own sign-off run, which they read from
# build/signoff/rdec_lane, and a run empties its folder when it starts. So the top's run waits for the lane's: a
# resumed make signoff that started both at once counted the lanes at 0 mW.
signoff-top-run: top-final lane-views lane-final signoff-lane-run
	$(call stage_begin,signoff.rdec_top)
	@mkdir -p $(SIGNOFF_STATUS)
	$(PYTHON) flow/top/bump_sources.py build/rdec_top/bumps.csv --check signoff/rdec_top.toml \
		&& signoff run signoff/rdec_top.toml -j $(SIGNOFF_TOP_CORES) --out build/signoff/rdec_top $(SIGNOFF_ARGS); \
		echo $$? >$(SIGNOFF_STATUS)/top
	$(call stage_end,signoff.rdec_top)

signoff-own-run: lane-final top-final
	$(call stage_begin,signoff.own)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) $(OWN_CHECKS); echo $$? >$(SIGNOFF_STATUS)/own
	$(call stage_end,signoff.own)

signoff-scan-run: lane-final top-final
	$(call stage_begin,signoff.top_scan)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory $(FINAL_CHECKS) top-scan-sim; echo $$? >$(SIGNOFF_STATUS)/scan
	$(call stage_end,signoff.top_scan)

SIGNOFF_IR_SCALED := $(MAKE) --no-print-directory ir-scaled; echo $$? >$(SIGNOFF_STATUS)/ir

signoff-lane: signoff-lane-run
	@exit $$(cat $(SIGNOFF_STATUS)/lane)

signoff-top: signoff-top-run
	@exit $$(cat $(SIGNOFF_STATUS)/top)

signoff-own: signoff-own-run signoff-scan-run
	@$(SIGNOFF_IR_SCALED)
	@exit $$(cat $(SIGNOFF_STATUS)/own $(SIGNOFF_STATUS)/scan $(SIGNOFF_STATUS)/ir | sort -n | tail -1)

# Schedule of make signoff
# At most three jobs run at once, and each job's threads are set here so that the jobs that can meet ask for 15
# threads at most: the lane's stages alone, the lane's route beside the top's stages up to scan stitching, the top's
# later stages beside the lane's sign-off or two of the lane's one-thread sessions, and the top's sign-off beside the
# top's scan simulation and one other check of ours. A -j given to make is replaced by this one.
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= LANE_THREADS=13 LANE_ROUTE_THREADS=13 TOP_EARLY_THREADS=2 TOP_THREADS=13 \
	SIGNOFF_LANE_CORES=2 SIGNOFF_TOP_CORES=11

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_THREADS) \
		signoff-top-run signoff-lane-run signoff-scan-run signoff-own-run; \
	$(SIGNOFF_IR_SCALED); \
	status=0; \
	for part in "signoff-lane lane" "signoff-top top" "signoff-own own scan ir"; do \
		set -- $$part; \
		name=$$1; \
		shift; \
		for file in "$$@"; do \
			[ "$$(cat $(SIGNOFF_STATUS)/$$file 2>/dev/null)" = 0 ] || { status=1; echo "FAIL $$name"; break; }; \
		done; \
	done; \
	exit $$status
