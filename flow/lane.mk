# Decode lane: ORFS synthesis, then our own OpenROAD stages, each on the previous database

include flow/common/stamp.mk
include flow/common/stage_time.mk

LANE_BUILD := build/rdec_lane
LANE_VERILOG ?= $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/common/*.v))
LANE_SDC := $(sort $(wildcard flow/sdc/rdec_lane*.sdc))
LANE_SETUP := flow/lane/setup.tcl
# Threads of a session, unless the call names its own count (make signoff sets its own)
LANE_THREADS ?= 6
LANE_OPENROAD = openroad -no_init -no_splash -threads $(or $(3),$(LANE_THREADS)) -exit $(1) >$(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }
# The viewer's PNG of a placed lane is about 240 KB; 32 colours bring it to about 40.
LANE_IMAGE = IMAGE_DB=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/common/image.tcl >$(LANE_BUILD)/image.log 2>&1 \
	&& convert $(2) -colors 32 PNG8:$(2)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-edge lane-eco lane-vt lane-final lane-views lane-views-early lane-image

# Synthesis
# The platform sets DONT_USE_CELLS itself, so our list goes on make's command line. DFFHQx4 is
# barred because it has no scan twin; the flops then map to DFFHQN, which scan.tcl swaps.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(abspath $(LANE_BUILD)/orfs) \
	NUM_CORES=$(LANE_THREADS) LANE_VERILOG="$(abspath $(LANE_VERILOG))" DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/asap7/rdec_lane/base

# Synthesis takes only the clock period from the SDC, which the functional mode's file sets
$(eval $(call stamp,$(LANE_BUILD)/1_synth.stamp,$(LANE_VERILOG) flow/lane/config.mk flow/sdc/rdec_lane_func.sdc,$(LANE_DONT_USE)))

$(LANE_BUILD)/1_synth.odb: $(LANE_BUILD)/1_synth.stamp
	$(call stage_begin,rdec_lane.1_synth)
	mkdir -p $(LANE_BUILD)/reports
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_ORFS_RESULTS)/1_synth.odb $@
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	cp $(LANE_BUILD)/orfs/reports/asap7/rdec_lane/base/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt
	$(call stage_end,rdec_lane.1_synth)

lane-synth: $(LANE_BUILD)/1_synth.odb

# Floorplan: outline, macros, rows, taps and ports; flop swap; power grid
$(eval $(call stamp,$(LANE_BUILD)/2_floorplan.stamp,$(LANE_BUILD)/1_synth.odb $(LANE_SETUP) flow/lane/floorplan.tcl,))
$(eval $(call stamp,$(LANE_BUILD)/2_scan.stamp,$(LANE_BUILD)/2_floorplan.odb $(LANE_SETUP) flow/lane/scan.tcl,))
$(eval $(call stamp,$(LANE_BUILD)/2_pdn.stamp,$(LANE_BUILD)/2_scan.odb $(LANE_SETUP) flow/lane/pdn.tcl,))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/2_floorplan.stamp
	$(call stage_begin,rdec_lane.2_floorplan)
	$(call LANE_OPENROAD,flow/lane/floorplan.tcl,$(LANE_BUILD)/2_floorplan.log)
	$(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/2_floorplan.png)
	$(call stage_end,rdec_lane.2_floorplan)

$(LANE_BUILD)/2_scan.odb: $(LANE_BUILD)/2_scan.stamp
	$(call stage_begin,rdec_lane.2_scan)
	$(call LANE_OPENROAD,flow/lane/scan.tcl,$(LANE_BUILD)/2_scan.log)
	$(call stage_end,rdec_lane.2_scan)

$(LANE_BUILD)/2_pdn.odb: $(LANE_BUILD)/2_pdn.stamp
	$(call stage_begin,rdec_lane.2_pdn)
	$(call LANE_OPENROAD,flow/lane/pdn.tcl,$(LANE_BUILD)/2_pdn.log)
	IMAGE_GRID=1 $(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/2_pdn.png)
	$(call stage_end,rdec_lane.2_pdn)

lane-floorplan: $(LANE_BUILD)/2_pdn.odb

# Placement, chain stitching and placed timing in each mode
$(eval $(call stamp,$(LANE_BUILD)/3_place.stamp,$(LANE_BUILD)/2_pdn.odb $(LANE_SETUP) flow/lane/place.tcl flow/lane/place_repair.tcl $(LANE_SDC),))

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_place.stamp
	$(call stage_begin,rdec_lane.3_place)
	$(call LANE_OPENROAD,flow/lane/place.tcl,$(LANE_BUILD)/3_place.log)
	$(call LANE_OPENROAD,flow/lane/place_repair.tcl,$(LANE_BUILD)/3_place_repair.log)
	$(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/3_place.png)
	$(call stage_end,rdec_lane.3_place)

LANE_PLACE_REPORTS := $(foreach mode,func shift bist,$(foreach corner,ss ff,$(LANE_BUILD)/reports/3_place_$(mode)_$(corner).rpt))

$(LANE_PLACE_REPORTS): $(LANE_BUILD)/reports/3_place_%.rpt: $(LANE_BUILD)/3_place.odb flow/lane/report.tcl $(LANE_SDC)
	LANE_STAGE=3_place LANE_MODE=$(word 1,$(subst _, ,$*)) LANE_CORNER=$(word 2,$(subst _, ,$*)) \
	$(call LANE_OPENROAD,flow/lane/report.tcl,$(LANE_BUILD)/3_place_$*.log)
	head -3 $@

lane-place: $(LANE_BUILD)/3_place.odb $(LANE_PLACE_REPORTS)

# Clock tree and timing repair in every mode
$(eval $(call stamp,$(LANE_BUILD)/4_cts.stamp,$(LANE_BUILD)/3_place.odb $(LANE_SETUP) flow/lane/repair.tcl flow/lane/cts.tcl flow/lane/clock_sinks.tcl $(LANE_SDC),))

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/4_cts.stamp
	$(call stage_begin,rdec_lane.4_cts)
	$(call LANE_OPENROAD,flow/lane/cts.tcl,$(LANE_BUILD)/4_cts.log)
	$(call stage_end,rdec_lane.4_cts)

LANE_CTS_REPORTS := $(foreach mode,func shift bist,$(foreach corner,ss ff,$(LANE_BUILD)/reports/4_cts_$(mode)_$(corner).rpt))

$(LANE_CTS_REPORTS): $(LANE_BUILD)/reports/4_cts_%.rpt: $(LANE_BUILD)/4_cts.odb flow/lane/report.tcl $(LANE_SDC)
	LANE_STAGE=4_cts LANE_MODE=$(word 1,$(subst _, ,$*)) LANE_CORNER=$(word 2,$(subst _, ,$*)) \
	$(call LANE_OPENROAD,flow/lane/report.tcl,$(LANE_BUILD)/4_cts_$*.log)
	head -3 $@

lane-cts: $(LANE_BUILD)/4_cts.odb $(LANE_CTS_REPORTS)

# Routing, on a thread count of its own, which make signoff raises
LANE_ROUTE_THREADS ?= 8
$(eval $(call stamp,$(LANE_BUILD)/5_route.stamp,$(LANE_BUILD)/4_cts.odb $(LANE_SETUP) flow/lane/repair.tcl flow/lane/route.tcl $(LANE_SDC),))

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/5_route.stamp
	$(call stage_begin,rdec_lane.5_route)
	$(call LANE_OPENROAD,flow/lane/route.tcl,$(LANE_BUILD)/5_route.log,$(LANE_ROUTE_THREADS))
	$(call stage_end,rdec_lane.5_route)

lane-route: $(LANE_BUILD)/5_route.odb

# M5 tracks beside the macros' west edges closed, and the nets that used them routed again (flow/lane/edge.tcl)
$(eval $(call stamp,$(LANE_BUILD)/5_edge.stamp,$(LANE_BUILD)/5_route.odb $(LANE_SETUP) flow/lane/edge.tcl flow/common/eco_route.tcl,))

$(LANE_BUILD)/5_edge.odb: $(LANE_BUILD)/5_edge.stamp
	$(call stage_begin,rdec_lane.5_edge)
	$(call LANE_OPENROAD,flow/lane/edge.tcl,$(LANE_BUILD)/5_edge.log,$(LANE_ROUTE_THREADS))
	cat $(LANE_BUILD)/reports/5_edge.rpt
	$(call stage_end,rdec_lane.5_edge)

lane-edge: $(LANE_BUILD)/5_edge.odb

# ECO on the routed database: slew, setup and hold on extracted parasitics, and only the changed
# nets routed again. The detailed router's threads are set apart, since they take most of the
# memory (9 to 10 GB at four threads). Out of the chain to the final stage while its detailed
# route stalls (near 870 markers on this lane).
LANE_ECO_ROUTE_THREADS ?= 8
$(eval $(call stamp,$(LANE_BUILD)/5_eco.stamp,$(LANE_BUILD)/5_route.odb $(LANE_SETUP) flow/lane/repair.tcl flow/lane/eco.tcl flow/common/eco_route.tcl flow/lane/extract.tcl $(LANE_SDC),))

$(LANE_BUILD)/5_eco.odb: $(LANE_BUILD)/5_eco.stamp
	$(call stage_begin,rdec_lane.5_eco)
	LANE_ROUTE_THREADS=$(LANE_ECO_ROUTE_THREADS) $(call LANE_OPENROAD,flow/lane/eco.tcl,$(LANE_BUILD)/5_eco.log)
	$(call stage_end,rdec_lane.5_eco)

lane-eco: $(LANE_BUILD)/5_eco.odb

# Threshold-voltage ECO on the routed database: cells on setup paths under the margin at SS take the fastest threshold
# voltage of their footprint, on extracted parasitics; no cell moves and no wire changes
$(eval $(call stamp,$(LANE_BUILD)/5_vt.stamp,$(LANE_BUILD)/5_edge.odb $(LANE_SETUP) flow/lane/repair.tcl flow/lane/vt.tcl flow/lane/extract.tcl $(LANE_SDC),))

$(LANE_BUILD)/5_vt.odb: $(LANE_BUILD)/5_vt.stamp
	$(call stage_begin,rdec_lane.5_vt)
	$(call LANE_OPENROAD,flow/lane/vt.tcl,$(LANE_BUILD)/5_vt.log)
	head -30 $(LANE_BUILD)/reports/5_vt.rpt
	$(call stage_end,rdec_lane.5_vt)

lane-vt: $(LANE_BUILD)/5_vt.odb

# Final stage: fill, DEF, netlist and parasitics, then the GDS and the timing of each mode
$(eval $(call stamp,$(LANE_BUILD)/6_final.stamp,$(LANE_BUILD)/5_vt.odb $(LANE_SETUP) flow/lane/final.tcl,))

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_final.stamp
	$(call stage_begin,rdec_lane.6_final)
	$(call LANE_OPENROAD,flow/lane/final.tcl,$(LANE_BUILD)/6_final.log)
	$(call LANE_IMAGE,$@,$(LANE_BUILD)/reports/6_final.png)
	$(call stage_end,rdec_lane.6_final)

# The empty recipe makes make read their dates again once the final stage has run; without one, a later target
# such as the GDS kept its old copy until the next make.
$(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef: $(LANE_BUILD)/6_final.odb ;

# The GDS merge reads a run-time copy of the kit's KLayout setup, whose LEF paths count from the
# DEF's folder; streamed with paths from elsewhere, the GDS would lose its vias. The SRAMs have no
# layout in the kit and stay empty cells.
LANE_KIT := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(LANE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LANE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_KIT)/lef/fakeram_256x64.lef $(LANE_KIT)/lef/fakeram7_256x32.lef
LANE_CELL_GDS := $(foreach vt,R L SL,$(LANE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def
	$(call stage_begin,rdec_lane.6_gds)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_KIT)/KLayout/asap7.lyt \
		--output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rdec_lane -rd in_def=$(realpath $<) \
		-rd in_files="$(LANE_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >$(LANE_BUILD)/6_gds.log 2>&1 || { tail -20 $(LANE_BUILD)/6_gds.log; exit 1; }
	$(call stage_end,rdec_lane.6_gds)

LANE_FINAL_REPORTS := $(foreach mode,func shift bist,$(foreach corner,ss tt ff,$(LANE_BUILD)/reports/6_final_$(mode)_$(corner).rpt))

$(LANE_FINAL_REPORTS): $(LANE_BUILD)/reports/6_final_%.rpt: $(LANE_BUILD)/6_final.odb flow/lane/report.tcl $(LANE_SDC)
	LANE_STAGE=6_final LANE_MODE=$(word 1,$(subst _, ,$*)) LANE_CORNER=$(word 2,$(subst _, ,$*)) \
	$(call LANE_OPENROAD,flow/lane/report.tcl,$(LANE_BUILD)/6_final_$*.log,1)
	head -3 $@

# The reports run one at a time on one thread, beside the top's tree and route stages. make starts jobs that wait for
# a slot before any other, so reports all ready at once would hold every slot ahead of the top's tree stage.
serial = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call serial,$(wordlist 2,$(words $(1)),$(1))))
$(call serial,$(LANE_FINAL_REPORTS))

lane-final: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds $(LANE_FINAL_REPORTS)

# Views for the top: abstract and one timing model a corner, from the final stage, one thread a session
LANE_VIEW_STAGE ?= 6_final
LANE_VIEWS := $(LANE_BUILD)/views/rdec_lane_ss.lib $(LANE_BUILD)/views/rdec_lane_ff.lib $(LANE_BUILD)/views/rdec_lane_tt.lib

$(LANE_VIEWS): $(LANE_BUILD)/views/rdec_lane_%.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/lane/views.tcl $(LANE_SDC)
	$(call stage_begin,rdec_lane.views_$*)
	LANE_STAGE=$(LANE_VIEW_STAGE) LANE_CORNER=$* \
	$(call LANE_OPENROAD,flow/lane/views.tcl,$(LANE_BUILD)/views_$*.log,1)
	$(call stage_end,rdec_lane.views_$*)

$(LANE_BUILD)/views/rdec_lane.lef: $(LANE_BUILD)/views/rdec_lane_ss.lib ;

lane-views: $(LANE_VIEWS) $(LANE_BUILD)/views/rdec_lane.lef

# Early views from the tree stage, for the top's stages up to scan stitching while the lane routes
# The top reads only the slow corner's model there. The chain list, written at placement, goes with them, so that the
# top's stitching never waits for a later lane stage.
LANE_EARLY_STAGE ?= 4_cts
LANE_EARLY := $(LANE_BUILD)/views_early
LANE_EARLY_VIEWS := $(foreach corner,ss ff tt,$(LANE_EARLY)/rdec_lane_$(corner).lib)

$(LANE_EARLY_VIEWS): $(LANE_EARLY)/rdec_lane_%.lib: $(LANE_BUILD)/$(LANE_EARLY_STAGE).odb flow/lane/views.tcl $(LANE_SDC)
	$(call stage_begin,rdec_lane.views_early_$*)
	LANE_STAGE=$(LANE_EARLY_STAGE) LANE_CORNER=$* LANE_VIEWS_DIR=$(LANE_EARLY) \
	$(call LANE_OPENROAD,flow/lane/views.tcl,$(LANE_BUILD)/views_early_$*.log,1)
	$(call stage_end,rdec_lane.views_early_$*)

$(LANE_EARLY)/rdec_lane.lef: $(LANE_EARLY)/rdec_lane_ss.lib ;

$(LANE_EARLY)/rdec_lane_chains.txt: $(LANE_BUILD)/$(LANE_EARLY_STAGE).odb
	mkdir -p $(@D)
	cp $(LANE_BUILD)/reports/3_scan_chains.txt $@

lane-views-early: $(LANE_EARLY_VIEWS) $(LANE_EARLY)/rdec_lane.lef $(LANE_EARLY)/rdec_lane_chains.txt

# Layout picture of the GDS for the records (runs/img/lane_final.png is this, at 900 pixels)
$(LANE_BUILD)/reports/6_final_gds.png: $(LANE_BUILD)/6_final.gds flow/common/gds_image.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=900 -r flow/common/gds_image.py
	convert $@ -colors 32 PNG8:$@

lane-image: $(LANE_BUILD)/reports/6_final_gds.png
