# Engine top: ORFS synthesis with the lanes as hardened blocks, then our own OpenROAD stages

include flow/common/stamp.mk

TOP_BUILD := build/rdec_top
TOP_VERILOG ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC := flow/sdc/rdec_top.sdc flow/sdc/rdec_top_func.sdc flow/sdc/rdec_top_shift.sdc flow/sdc/rdec_top_bist.sdc

# Lane views, from the placed lane
TOP_LANE_VIEWS ?= build/rdec_lane/views
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/rdec_lane.lef
TOP_LANE_LIB ?= $(TOP_LANE_VIEWS)/rdec_lane_ss.lib
TOP_VIEWS := $(TOP_LANE_LEF) $(TOP_LANE_LIB)

TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB) \
	openroad -no_init -no_splash -threads 6 -exit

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

# Floorplan: outline, lanes, rows, taps, pins and unit regions; power grid
$(eval $(call stamp,$(TOP_BUILD)/2_floorplan.stamp,$(TOP_BUILD)/1_synth.v $(TOP_VIEWS) flow/top/load.tcl flow/top/floorplan.tcl $(TOP_SDC),))
$(eval $(call stamp,$(TOP_BUILD)/2_pdn.stamp,$(TOP_BUILD)/2_floorplan.odb flow/top/load.tcl flow/top/pdn.tcl,))

# A stamp hashes the previous stage's output, so that output must be built first.
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/2_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/3_place.stamp: $(TOP_BUILD)/2_pdn.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_pdn.log flow/top/pdn.tcl

top-floorplan: $(TOP_BUILD)/2_pdn.odb

# Placement and the placed timing report
$(eval $(call stamp,$(TOP_BUILD)/3_place.stamp,$(TOP_BUILD)/2_pdn.odb flow/top/load.tcl flow/top/place.tcl $(TOP_SDC),))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl

top-place: $(TOP_BUILD)/3_place.odb
