# Record decoder engine: RTL to GDS for rdec_lane and rdec_top

PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all cases model-test lint bench ci-checks signoff signoff-lane signoff-top signoff-own handoff model

all: handoff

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

# Sign-off of both levels, the lane first, then our own checks on the final databases
# Each part runs whatever the others gave; the target fails if any part failed.
signoff-lane: lane-final lane-views
	signoff run signoff/rdec_lane.toml -j $(SIGNOFF_CORES) --out build/signoff/rdec_lane

signoff-top: top-final lane-final lane-views
	$(PYTHON) flow/top/bump_sources.py build/rdec_top/bumps.csv --check signoff/rdec_top.toml
	signoff run signoff/rdec_top.toml -j $(SIGNOFF_CORES) --out build/signoff/rdec_top

FINAL_CHECKS := LANE_CHECK_DB=build/rdec_lane/6_final.odb TOP_CHECK_DB=build/rdec_top/6_final.odb \
	SIM_LANE_NETLIST=build/rdec_lane/6_final.v

signoff-own: lane-final top-final
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) signoff-checks lane-check top-check \
		lane-scan-sim top-scan-sim bist-netlist-sim reset-4state

signoff:
	@status=0; \
	for part in signoff-lane signoff-top signoff-own; do \
		$(MAKE) --no-print-directory $$part || { status=1; echo "FAIL $$part"; }; \
	done; \
	exit $$status
