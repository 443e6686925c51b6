# Netlist simulations in Icarus: scan through every chain, memory BIST through the TAP, and a
# four-state power-up

SIM_BUILD := build/sim
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := tb/netlist/rdec_sim_cells.v $(sort $(wildcard $(SIM_KIT)/asap7sc7p5t_*.v)) $(SIM_KIT)/empty.v
SIM_MACROS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
SIM_TIMEOUT ?= 1800
# The top's scan simulation of the final netlists (40,205 flops) took 2,732 s with a 9,000 s limit, and the
# 1,800 s limit stopped it after its first capture (runs/2026-12-25-top-final.rst)
SIM_TOP_SCAN_TIMEOUT ?= 5400

# Designs under test
# The lane netlist is written from SIM_LANE_DB unless SIM_LANE_NETLIST names a netlist file.
# SIM_TOP=rtl puts the RTL top around the lane netlists, for work before the top's netlist.
SIM_LANE_DB ?= build/rdec_lane/3_place.odb
SIM_LANE_NETLIST ?= $(SIM_BUILD)/rdec_lane.v
SIM_LANE_CHAINS ?= build/rdec_lane/reports/3_scan_chains.txt
SIM_TOP ?= netlist
SIM_TOP_NETLIST ?= build/rdec_top/6_final.v
SIM_TOP_CHAINS ?= build/rdec_top/reports/3_scan_chains.txt
SIM_TOP_SOURCES = $(if $(filter rtl,$(SIM_TOP)),$(TOP_VERILOG),$(SIM_TOP_NETLIST))

# Run directories and arguments, which the planted faults below change
SIM_LANE_SCAN_DIR ?= $(SIM_BUILD)/lane_scan
SIM_TOP_SCAN_DIR ?= $(SIM_BUILD)/top_scan
SIM_BIST_DIR ?= $(SIM_BUILD)/bist
SIM_RESET_DIR ?= $(SIM_BUILD)/reset
SIM_LANE_SCAN_ARGS ?=
SIM_TOP_SCAN_ARGS ?=
SIM_BIST_ARGS ?= +stuck_lane=5 +stuck_macro=3 +stuck_addr=167 +stuck_bit=41
SIM_RESET_ARGS ?=

.PHONY: lane-scan-sim top-scan-sim bist-netlist-sim reset-4state sim-faults

$(SIM_BUILD)/rdec_lane.v: $(SIM_LANE_DB) flow/check/write_netlist.tcl
	mkdir -p $(SIM_BUILD)
	SIM_DB=$< SIM_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit flow/check/write_netlist.tcl \
		>$(SIM_BUILD)/rdec_lane_netlist.log 2>&1 || { tail -5 $(SIM_BUILD)/rdec_lane_netlist.log; exit 1; }

# $(call sim_run,DIR,BENCH,SOURCES,PLUSARGS)
# Compile, run under a time limit, and pass only on the bench's PASS line. The kit models'
# timing checks are ignored, which Icarus reports once for each check.
define sim_run
	iverilog -g2012 -I . -I $(1) -o $(1)/sim.vvp -s $(2) $(3) $(SIM_CELLS) >$(1)/compile.log 2>&1 \
		|| { grep -v "Timing checks are not supported" $(1)/compile.log | tail -20; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(1)/sim.vvp $(4) >$(1)/sim.log 2>&1; status=$$?; \
		grep -v "^ERROR: \|^       Time: " $(1)/sim.log | tail -30; \
		[ $$status -eq 0 ] && grep -q "^PASS" $(1)/sim.log
endef

# Lane scan: shift, capture through the macro bypass registers and unload on every chain
lane-scan-sim: $(SIM_LANE_NETLIST) $(SIM_LANE_CHAINS)
	mkdir -p $(SIM_LANE_SCAN_DIR)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_LANE_SCAN_DIR)/netlist.v $(SIM_LANE_NETLIST)
	$(PYTHON) flow/check/scan_chains.py --chains $(SIM_LANE_CHAINS) --netlist $(SIM_LANE_SCAN_DIR)/netlist.v \
		--top rdec_lane --out $(SIM_LANE_SCAN_DIR)/chains.svh
	$(call sim_run,$(SIM_LANE_SCAN_DIR),rdec_lane_scan_tb,tb/netlist/rdec_lane_scan_tb.sv \
		$(SIM_LANE_SCAN_DIR)/netlist.v $(SIM_MACROS),$(SIM_LANE_SCAN_ARGS))

# Top scan: every chain of the top's list, lane chains included. With SIM_TOP=rtl, which has no
# chains of its own, only the lane chains on scan bits 0 to 31.
top-scan-sim: SIM_TIMEOUT = $(SIM_TOP_SCAN_TIMEOUT)
top-scan-sim: $(SIM_TOP_SOURCES) $(SIM_LANE_NETLIST) $(SIM_LANE_CHAINS) $(if $(filter rtl,$(SIM_TOP)),,$(SIM_TOP_CHAINS))
	mkdir -p $(SIM_TOP_SCAN_DIR)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_TOP_SCAN_DIR)/top.v $(SIM_TOP_SOURCES)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_TOP_SCAN_DIR)/lane.v $(SIM_LANE_NETLIST)
	$(PYTHON) flow/check/scan_chains.py --lane-chains $(SIM_LANE_CHAINS) \
		$(if $(filter rtl,$(SIM_TOP)),--lanes 8,--chains $(SIM_TOP_CHAINS)) \
		--netlist $(SIM_TOP_SCAN_DIR)/top.v $(SIM_TOP_SCAN_DIR)/lane.v --top rdec_top --out $(SIM_TOP_SCAN_DIR)/chains.svh
	$(call sim_run,$(SIM_TOP_SCAN_DIR),rdec_top_scan_tb,tb/netlist/rdec_top_scan_tb.sv \
		$(SIM_TOP_SCAN_DIR)/top.v $(SIM_TOP_SCAN_DIR)/lane.v $(SIM_MACROS),$(SIM_TOP_SCAN_ARGS))

# Memory BIST through the TAP, one macro with a stuck cell
bist-netlist-sim: $(SIM_TOP_SOURCES) $(SIM_LANE_NETLIST)
	mkdir -p $(SIM_BIST_DIR)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_BIST_DIR)/top.v $(SIM_TOP_SOURCES)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_BIST_DIR)/lane.v $(SIM_LANE_NETLIST)
	$(call sim_run,$(SIM_BIST_DIR),rdec_bist_tb,tb/netlist/rdec_bist_tb.sv $(SIM_BIST_DIR)/top.v \
		$(SIM_BIST_DIR)/lane.v tb/netlist/rdec_stuck_ram.v,$(SIM_BIST_ARGS))

# Four-state power-up with both resets at their minimum lengths
reset-4state: $(SIM_TOP_SOURCES) $(SIM_LANE_NETLIST)
	mkdir -p $(SIM_RESET_DIR)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_RESET_DIR)/top.v $(SIM_TOP_SOURCES)
	$(PYTHON) flow/check/sim_netlist.py --out $(SIM_RESET_DIR)/lane.v $(SIM_LANE_NETLIST)
	$(call sim_run,$(SIM_RESET_DIR),rdec_reset_tb,tb/netlist/rdec_reset_tb.sv $(SIM_RESET_DIR)/top.v \
		$(SIM_RESET_DIR)/lane.v $(SIM_MACROS),$(SIM_RESET_ARGS))

# Planted faults
# Each run must fail on the line named beside it: a chain list with one flop of chain 2 left
# out, a lane scan whose clk runs at 5 ns, macro models without the stuck cell that the bench
# expects, and a power-up without rst_n. The runs stay in build/sim/faults.
SIM_FAULTS := $(SIM_BUILD)/faults

# $(call sim_fault,NAME,MAKE ARGUMENTS,EXPECTED LINE)
define sim_fault
	@mkdir -p $(SIM_FAULTS)/$(1)
	@if $(MAKE) --no-print-directory $(2) >$(SIM_FAULTS)/$(1).log 2>&1; then \
		echo "FAIL fault $(1): the simulation passed"; exit 1; \
	elif line=$$(grep -m1 "$(3)" $(SIM_FAULTS)/$(1)/sim.log); then \
		echo "PASS fault $(1): $$line"; \
	else \
		echo "FAIL fault $(1): the simulation failed for another reason"; tail -5 $(SIM_FAULTS)/$(1).log; exit 1; \
	fi
endef

sim-faults: $(SIM_LANE_CHAINS)
	@mkdir -p $(SIM_FAULTS)
	awk '$$1 != 2 || ++kept != 100' $(SIM_LANE_CHAINS) >$(SIM_FAULTS)/chains_short.txt
	$(call sim_fault,lane_chain_short,lane-scan-sim SIM_LANE_CHAINS=$(SIM_FAULTS)/chains_short.txt \
		SIM_LANE_SCAN_DIR=$(SIM_FAULTS)/lane_chain_short,^FAIL chain 2: scan_out is)
	$(call sim_fault,lane_scan_fast_clock,lane-scan-sim SIM_LANE_SCAN_DIR=$(SIM_FAULTS)/lane_scan_fast_clock \
		SIM_LANE_SCAN_ARGS=+shift_half_ns=2.5,^FAIL scan_out sampled)
	$(call sim_fault,bist_not_stuck,bist-netlist-sim SIM_BIST_DIR=$(SIM_FAULTS)/bist_not_stuck \
		SIM_BIST_ARGS="+stuck_lane=5 +stuck_macro=3 +stuck_addr=167 +stuck_bit=-1",^FAIL lane 5 status)
	$(call sim_fault,reset_skipped,reset-4state SIM_RESET_DIR=$(SIM_FAULTS)/reset_skipped \
		SIM_RESET_ARGS=+skip_core_reset,^FAIL s_axis_tready unknown)
