# Floorplan, layer and scan checks of the placed levels

LANE_CHECK_DB ?= build/rdec_lane/3_place.odb
TOP_CHECK_DB ?= build/rdec_top/3_place.odb
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

.PHONY: lane-check top-check check-faults lane-gate gate-fault

lane-check: $(LANE_CHECK_DB)
	CHECK_LEVEL=lane CHECK_DB=$(LANE_CHECK_DB) $(CHECK_OPENROAD) flow/check/floorplan.tcl

top-check: $(TOP_CHECK_DB) $(LANE_CHECK_DB)
	CHECK_LEVEL=top CHECK_DB=$(TOP_CHECK_DB) CHECK_LANE_DB=$(LANE_CHECK_DB) $(CHECK_OPENROAD) flow/check/floorplan.tcl

# Planted faults
# Each script under tests/faults spoils a copy of a placed database, and the check must fail on the item named
# beside it. The copies stay in build/checks.
CHECK_FAULTS := \
	lane_macro_rotated:lane.macro_pair.u_row0-u_row1 \
	lane_port_north:lane.port_edge \
	lane_chain_short:lane.chain_lengths \
	top_spine_widened:top.spine

check-faults: $(LANE_CHECK_DB) $(TOP_CHECK_DB)
	@mkdir -p build/checks
	@for fault in $(CHECK_FAULTS); do \
		name=$${fault%%:*}; item=$${fault#*:}; level=$${name%%_*}; \
		source=$(LANE_CHECK_DB); [ $$level = top ] && source=$(TOP_CHECK_DB); \
		FAULT_DB=$$source FAULT_OUT=build/checks/$$name.odb \
			$(CHECK_OPENROAD) tests/faults/$$name.tcl >build/checks/$$name.log 2>&1 \
			|| { echo "FAIL fault $$name: the fault was not made"; tail -5 build/checks/$$name.log; exit 1; }; \
		CHECK_LEVEL=$$level CHECK_DB=build/checks/$$name.odb CHECK_LANE_DB=$(LANE_CHECK_DB) \
			$(CHECK_OPENROAD) flow/check/floorplan.tcl >build/checks/$$name.txt 2>&1; \
		status=$$?; \
		line=$$(grep "^FAIL $$item " build/checks/$$name.txt); \
		if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
			echo "PASS fault $$name: $$line"; \
		else \
			echo "FAIL fault $$name: the check did not fail on $$item"; exit 1; \
		fi; \
	done

# Placement gate: legal macros and placement, every supply pin on its net, each rail's grid in one piece
lane-gate: $(LANE_CHECK_DB)
	GATE_DB=$(LANE_CHECK_DB) $(CHECK_OPENROAD) flow/check/gate.tcl

# The gate must fail on a database with a loose supply pin
gate-fault: $(LANE_CHECK_DB)
	@mkdir -p build/checks
	FAULT_DB=$(LANE_CHECK_DB) FAULT_OUT=build/checks/lane_supply_loose.odb \
		$(CHECK_OPENROAD) tests/faults/lane_supply_loose.tcl >build/checks/lane_supply_loose.log 2>&1
	@if GATE_DB=build/checks/lane_supply_loose.odb $(CHECK_OPENROAD) flow/check/gate.tcl >build/checks/gate_fault.log 2>&1; then \
		echo "gate passed a database with a loose supply pin"; exit 1; \
	elif grep -q "^FAIL supply_pins" build/checks/gate_fault.log; then \
		echo "gate fails on lane_supply_loose as it should"; \
	else \
		echo "gate failed for another reason"; tail -5 build/checks/gate_fault.log; exit 1; \
	fi
