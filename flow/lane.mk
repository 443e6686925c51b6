# Decode lane: ORFS synthesis, then our own OpenROAD stages, each on the previous database

include flow/common/stamp.mk

LANE_BUILD := build/rdec_lane
LANE_VERILOG ?= $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/common/*.v))
LANE_SDC := $(sort $(wildcard flow/sdc/rdec_lane*.sdc))
LANE_SETUP := flow/lane/setup.tcl
LANE_OPENROAD = openroad -no_init -no_splash -threads 6 -exit $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; }
# The viewer's PNG of a placed lane is about 240 KB; 32 colours bring it to about 40.
LANE_IMAGE = IMAGE_DB=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/common/image.tcl >$(LANE_BUILD)/image.log 2>&1 \
	&& convert $(2) -colors 32 PNG8:$(2)

.PHONY: lane-synth lane-floorplan lane-place lane-views

# Synthesis
# The platform sets DONT_USE_CELLS itself, so our list goes on make's command line. DFFHQx4 is
# barred because it has no scan twin; the flops then map to DFFHQN, which scan.tcl swaps.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(abspath $(LANE_BUILD)/orfs) \
	NUM_CORES=6 LANE_VERILOG="$(abspath $(LANE_VERILOG))" DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/asap7/rdec_lane/base

# Synthesis takes only the clock period from the SDC, which the functional mode's file sets
$(eval $(call stamp,$(LANE_BUILD)/1_synth.stamp,$(LANE_VERILOG) flow/lane/config.mk flow/sdc/rdec_lane_func.sdc,$(LANE_DONT_USE)))

$(LANE_BUILD)/1_synth.odb: $(LANE_BUILD)/1_synth.stamp
	mkdir -p $(LANE_BUILD)/reports
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_ORFS_RESULTS)/1_synth.odb $@
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	cp $(LANE_BUILD)/orfs/reports/asap7/rdec_lane/base/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt

lane-synth: $(LANE_BUILD)/1_synth.odb

# Floorplan: outline, macros, rows, taps and ports; flop swap; power grid
$(eval $(call stamp,$(LANE_BUILD)/2_floorplan.stamp,$(LANE_BUILD)/1_synth.odb $(LANE_SETUP) flow/lane/floorplan.tcl,))
$(eval $(call stamp,$(LANE_BUILD)/2_scan.stamp,$(LANE_BUILD)/2_floorplan.odb $(LANE_SETUP) flow/lane/scan.tcl,))
$(eval $(call stamp,$(LANE_BUILD)/2_pdn.stamp,$(LANE_BUILD)/2_scan.odb $(LANE_SETUP) flow/lane/pdn.tcl,))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/2_floorplan.stamp
	$(call LANE_OPENROAD,flow/lane/floorplan.tcl,$(LANE_BUILD)/2_floorplan.log)
	$(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/2_floorplan.png)

$(LANE_BUILD)/2_scan.odb: $(LANE_BUILD)/2_scan.stamp
	$(call LANE_OPENROAD,flow/lane/scan.tcl,$(LANE_BUILD)/2_scan.log)

$(LANE_BUILD)/2_pdn.odb: $(LANE_BUILD)/2_pdn.stamp
	$(call LANE_OPENROAD,flow/lane/pdn.tcl,$(LANE_BUILD)/2_pdn.log)
	IMAGE_GRID=1 $(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/2_pdn.png)

lane-floorplan: $(LANE_BUILD)/2_pdn.odb

# Placement, chain stitching and placed timing in each mode
$(eval $(call stamp,$(LANE_BUILD)/3_place.stamp,$(LANE_BUILD)/2_pdn.odb $(LANE_SETUP) flow/lane/place.tcl $(LANE_SDC),))

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_place.stamp
	$(call LANE_OPENROAD,flow/lane/place.tcl,$(LANE_BUILD)/3_place.log)
	$(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/3_place.png)

LANE_PLACE_REPORTS := $(foreach mode,func shift bist,$(foreach corner,ss ff,$(LANE_BUILD)/reports/3_place_$(mode)_$(corner).rpt))

$(LANE_PLACE_REPORTS): $(LANE_BUILD)/reports/3_place_%.rpt: $(LANE_BUILD)/3_place.odb flow/lane/report.tcl $(LANE_SDC)
	LANE_STAGE=3_place LANE_MODE=$(word 1,$(subst _, ,$*)) LANE_CORNER=$(word 2,$(subst _, ,$*)) \
	$(call LANE_OPENROAD,flow/lane/report.tcl,$(LANE_BUILD)/3_place_$*.log)
	head -3 $@

lane-place: $(LANE_BUILD)/3_place.odb $(LANE_PLACE_REPORTS)

# Views for the top: abstract and one timing model a corner, from the latest stage
LANE_VIEW_STAGE ?= 3_place
LANE_VIEWS := $(LANE_BUILD)/views/rdec_lane_ss.lib $(LANE_BUILD)/views/rdec_lane_ff.lib $(LANE_BUILD)/views/rdec_lane_tt.lib

$(LANE_VIEWS): $(LANE_BUILD)/views/rdec_lane_%.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/lane/views.tcl $(LANE_SDC)
	LANE_STAGE=$(LANE_VIEW_STAGE) LANE_CORNER=$* \
	$(call LANE_OPENROAD,flow/lane/views.tcl,$(LANE_BUILD)/views_$*.log)

$(LANE_BUILD)/views/rdec_lane.lef: $(LANE_BUILD)/views/rdec_lane_ss.lib

lane-views: $(LANE_VIEWS) $(LANE_BUILD)/views/rdec_lane.lef
