# Engine top: ORFS synthesis with the lanes as hardened blocks, then our own OpenROAD stages

include flow/common/stamp.mk

TOP_BUILD := build/rdec_top
TOP_VERILOG ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC := $(sort $(wildcard flow/sdc/rdec_top*.sdc))

# Lane views, from the placed lane
TOP_LANE_VIEWS ?= build/rdec_lane/views
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/rdec_lane.lef
TOP_LANE_LIB ?= $(TOP_LANE_VIEWS)/rdec_lane_ss.lib
TOP_VIEWS := $(TOP_LANE_LEF) $(TOP_LANE_LIB)

TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB) \
	openroad -no_init -no_splash -threads 6 -exit
TOP_IMAGE = IMAGE_DB=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/top/image.tcl >$(TOP_BUILD)/image.log 2>&1

.PHONY: top-synth top-floorplan top-place

# Synthesis
# The lane is read from its Liberty view as a black box; the rest of the top is flattened. The
# platform sets DONT_USE_CELLS itself, so our list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=6 \
	TOP_VERILOG="$(abspath $(TOP_VERILOG))" TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/rdec_top/base

$(eval $(call stamp,$(TOP_BUILD)/1_synth.stamp,$(TOP_VERILOG) $(TOP_VIEWS) flow/top/config.mk $(TOP_SDC),$(TOP_DONT_USE)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/rdec_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

top-synth: $(TOP_BUILD)/1_synth.v

# Floorplan: outline, lanes, rows, taps, pins and unit regions; flop swap; power grid
$(eval $(call stamp,$(TOP_BUILD)/2_floorplan.stamp,$(TOP_BUILD)/1_synth.v $(TOP_VIEWS) flow/top/load.tcl flow/top/floorplan.tcl $(TOP_SDC),))
$(eval $(call stamp,$(TOP_BUILD)/2_scan.stamp,$(TOP_BUILD)/2_floorplan.odb flow/top/load.tcl flow/top/scan.tcl,))
$(eval $(call stamp,$(TOP_BUILD)/2_pdn.stamp,$(TOP_BUILD)/2_scan.odb flow/top/load.tcl flow/top/pdn.tcl,))

# A stamp hashes the previous stage's output, so that output must be built first.
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/2_scan.stamp: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_pdn.stamp: $(TOP_BUILD)/2_scan.odb
$(TOP_BUILD)/3_place.stamp: $(TOP_BUILD)/2_pdn.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_scan.log flow/top/scan.tcl

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_pdn.log flow/top/pdn.tcl

top-floorplan: $(TOP_BUILD)/2_pdn.odb

# Placement, congestion, the placed timing of each mode and a picture
# report.tcl fails the func run when the worst setup slack is below the placed gate of -50 ps.
$(eval $(call stamp,$(TOP_BUILD)/3_place.stamp,$(TOP_BUILD)/2_pdn.odb flow/top/load.tcl flow/top/place.tcl flow/top/report.tcl $(TOP_SDC),))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl
	$(call TOP_IMAGE,$@,$(TOP_BUILD)/reports/3_place.png)
	for mode in shift bist func; do \
		TOP_MODE=$$mode $(TOP_OPENROAD) -log $(TOP_BUILD)/reports/3_place_$$mode.log flow/top/report.tcl || exit 1; \
	done

top-place: $(TOP_BUILD)/3_place.odb
