# Engine top: ORFS synthesis with the lanes as hardened blocks, then our own OpenROAD stages

include flow/common/stamp.mk
include flow/common/stage_time.mk

TOP_BUILD := build/rdec_top
TOP_VERILOG ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC := $(sort $(wildcard flow/sdc/rdec_top*.sdc))

# Lane views
# The stages up to scan stitching need only the lane's outline, pins and an approximate model, so they read the views
# of the lane's tree stage and run while the lane routes. The stages from the clock tree on read the final views.
TOP_EARLY_VIEWS ?= build/rdec_lane/views_early
TOP_LANE_LEF ?= $(TOP_EARLY_VIEWS)/rdec_lane.lef
TOP_LANE_LIB ?= $(TOP_EARLY_VIEWS)/rdec_lane_ss.lib
TOP_VIEWS := $(TOP_LANE_LEF) $(TOP_LANE_LIB)
TOP_LANE_VIEWS ?= build/rdec_lane/views

# Threads of the stages up to scan stitching and of those from the clock tree on (make signoff sets its own)
TOP_EARLY_THREADS ?= 7
TOP_THREADS ?= 7

TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB) \
	openroad -no_init -no_splash -threads $(TOP_EARLY_THREADS) -exit
TOP_IMAGE = IMAGE_DB=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/top/image.tcl >$(TOP_BUILD)/image.log 2>&1

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-route top-eco top-final top-views top-image

# Synthesis
# The lane is read from its Liberty view as a black box; the rest of the top is flattened. The
# platform sets DONT_USE_CELLS itself, so our list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=$(TOP_EARLY_THREADS) \
	TOP_VERILOG="$(abspath $(TOP_VERILOG))" TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB)) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/rdec_top/base

$(eval $(call stamp,$(TOP_BUILD)/1_synth.stamp,$(TOP_VERILOG) $(TOP_VIEWS) flow/top/config.mk $(TOP_SDC),$(TOP_DONT_USE)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	$(call stage_begin,rdec_top.1_synth)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/rdec_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	$(call stage_end,rdec_top.1_synth)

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
	$(call stage_begin,rdec_top.2_floorplan)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/top/floorplan.tcl
	$(call stage_end,rdec_top.2_floorplan)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.stamp
	$(call stage_begin,rdec_top.2_scan)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_scan.log flow/top/scan.tcl
	$(call stage_end,rdec_top.2_scan)

# The sign-off's drop analysis is fed at the bump points of signoff/rdec_top.toml, so a grid whose bumps differ fails here.
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.stamp
	$(call stage_begin,rdec_top.2_pdn)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/2_pdn.log flow/top/pdn.tcl
	$(PYTHON) flow/top/bump_sources.py $(TOP_BUILD)/bumps.csv --check signoff/rdec_top.toml || { rm -f $@; exit 1; }
	$(call stage_end,rdec_top.2_pdn)

top-floorplan: $(TOP_BUILD)/2_pdn.odb

# Placement, congestion, the placed timing of each mode and a picture
# report.tcl fails the func run when the worst setup slack is below the placed gate of -50 ps.
$(eval $(call stamp,$(TOP_BUILD)/3_place.stamp,$(TOP_BUILD)/2_pdn.odb flow/top/load.tcl flow/top/parasitics.tcl flow/top/repair.tcl flow/top/place.tcl flow/top/report.tcl $(TOP_SDC),))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	$(call stage_begin,rdec_top.3_place)
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl
	$(call TOP_IMAGE,$@,$(TOP_BUILD)/reports/3_place.png)
	for mode in shift bist func; do \
		TOP_MODE=$$mode $(TOP_OPENROAD) -log $(TOP_BUILD)/reports/3_place_$$mode.log flow/top/report.tcl || exit 1; \
	done
	$(call stage_end,rdec_top.3_place)

top-place: $(TOP_BUILD)/3_place.odb

# Scan chains in placement order, with lockup latches, and repair of the scan nets
# The chains must stay within 3% of the lane's, so the lane's chain list, which comes with the early views, is an input.
TOP_LANE_CHAINS ?= $(LANE_EARLY)/rdec_lane_chains.txt

$(eval $(call stamp,$(TOP_BUILD)/3_scan.stamp,$(TOP_BUILD)/3_place.odb $(TOP_LANE_CHAINS) flow/top/load.tcl flow/top/parasitics.tcl flow/top/branches.tcl flow/top/repair.tcl flow/top/stitch.tcl $(TOP_SDC),))
$(TOP_BUILD)/3_scan.stamp: $(TOP_BUILD)/3_place.odb $(TOP_LANE_CHAINS)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.stamp
	$(call stage_begin,rdec_top.3_scan)
	TOP_LANE_CHAINS=$(abspath $(TOP_LANE_CHAINS)) $(TOP_OPENROAD) -log $(TOP_BUILD)/3_scan.log flow/top/stitch.tcl
	$(call stage_end,rdec_top.3_scan)

top-scan: $(TOP_BUILD)/3_scan.odb

# The stages from the clock tree on time the slow and fast corners, each with the lane's final view of that corner.
TOP_CORNER_VIEWS := $(foreach corner,ss ff tt,$(TOP_LANE_VIEWS)/rdec_lane_$(corner).lib) $(TOP_LANE_VIEWS)/rdec_lane.lef
TOP_STAGE_OPENROAD := TOP_BUILD=$(TOP_BUILD) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_STAGE_TCL := flow/top/corners.tcl flow/top/parasitics.tcl flow/top/branches.tcl flow/top/repair.tcl

# Clock tree: trunk, H-tree to the lanes, branches matched to the lanes' latency; repair in every mode
$(eval $(call stamp,$(TOP_BUILD)/4_cts.stamp,$(TOP_BUILD)/3_scan.odb $(TOP_CORNER_VIEWS) $(TOP_STAGE_TCL) flow/top/cts.tcl $(TOP_SDC),))
$(TOP_BUILD)/4_cts.stamp: $(TOP_BUILD)/3_scan.odb

# The top's database keeps the lane abstract that its floorplan read, and read_db drops the one that corners.tcl reads
# first, so every later stage works on the early abstract. The tree stage stops unless the final abstract is the same
# file; the top must then be built again from synthesis with TOP_EARLY_VIEWS=$(TOP_LANE_VIEWS).
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.stamp
	$(call stage_begin,rdec_top.4_cts)
	cmp $(TOP_LANE_LEF) $(TOP_LANE_VIEWS)/rdec_lane.lef || { echo "the lane's final abstract differs from the early one"; exit 1; }
	$(TOP_STAGE_OPENROAD) -log $(TOP_BUILD)/4_cts.log flow/top/cts.tcl
	$(call stage_end,rdec_top.4_cts)

top-cts: $(TOP_BUILD)/4_cts.odb

# Routing: global route, repair on its parasitics, antennas, detailed route
# route.tcl stops before the detailed route when global routing overflows or timing misses.
$(eval $(call stamp,$(TOP_BUILD)/5_route.stamp,$(TOP_BUILD)/4_cts.odb $(TOP_CORNER_VIEWS) $(TOP_STAGE_TCL) flow/top/route.tcl flow/top/edge_columns.tcl $(TOP_SDC),))
$(TOP_BUILD)/5_route.stamp: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.stamp
	$(call stage_begin,rdec_top.5_route)
	$(TOP_STAGE_OPENROAD) -log $(TOP_BUILD)/5_route.log flow/top/route.tcl
	$(call stage_end,rdec_top.5_route)

top-route: $(TOP_BUILD)/5_route.odb

# ECO: slew, setup and hold repaired on the routed top's extracted parasitics; only the changed nets are routed again
# The stage runs at the top's thread count, like the route stage, since its detailed route may have to route the whole
# top again.
TOP_ECO_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
$(eval $(call stamp,$(TOP_BUILD)/5_eco.stamp,$(TOP_BUILD)/5_route.odb $(TOP_CORNER_VIEWS) $(TOP_STAGE_TCL) flow/top/eco.tcl flow/common/eco_route.tcl flow/top/edge_columns.tcl flow/top/extract.tcl $(TOP_SDC),))
$(TOP_BUILD)/5_eco.stamp: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_eco.stamp
	$(call stage_begin,rdec_top.5_eco)
	$(TOP_ECO_OPENROAD) -log $(TOP_BUILD)/5_eco.log flow/top/eco.tcl
	$(call stage_end,rdec_top.5_eco)

top-eco: $(TOP_BUILD)/5_eco.odb

# Final stage: fill, DEF, netlist and parasitics, then the GDS with the lane's layout
$(eval $(call stamp,$(TOP_BUILD)/6_final.stamp,$(TOP_BUILD)/5_eco.odb $(TOP_CORNER_VIEWS) $(TOP_STAGE_TCL) flow/top/final.tcl $(TOP_SDC),))
$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/5_eco.odb

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp
	$(call stage_begin,rdec_top.6_final)
	$(TOP_STAGE_OPENROAD) -log $(TOP_BUILD)/6_final.log flow/top/final.tcl
	$(call TOP_IMAGE,$@,$(TOP_BUILD)/reports/6_final.png)
	$(call stage_end,rdec_top.6_final)

# Empty recipe, as for the lane's
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

# The merge reads a run-time copy of the kit's KLayout setup, whose LEF paths count from the DEF's folder. The lane
# comes from its own GDS. The SRAMs inside the lane have no layout in the kit and stay empty cells.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(abspath $(TOP_LANE_VIEWS)/rdec_lane.lef)
TOP_LANE_GDS ?= $(LANE_BUILD)/6_final.gds
TOP_GDS_INPUTS := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(TOP_LANE_GDS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/rdec_lane.lef
	$(call stage_begin,rdec_top.6_gds)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rdec_top -rd in_def=$(realpath $<) \
		-rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >$(TOP_BUILD)/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/6_gds.log; exit 1; }
	$(call stage_end,rdec_top.6_gds)

top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

# Views for the chip: one timing model a corner, each in a session of its own, and the abstract with the slow corner
TOP_VIEW_LIBS := $(foreach corner,ss tt ff,$(TOP_BUILD)/views/rdec_top_$(corner).lib)

$(TOP_VIEW_LIBS): $(TOP_BUILD)/views/rdec_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
		$(TOP_LANE_VIEWS)/rdec_lane_%.lib flow/top/corners.tcl flow/top/views.tcl $(TOP_SDC)
	$(call stage_begin,rdec_top.views_$*)
	mkdir -p $(TOP_BUILD)/views
	TOP_CORNER=$* $(TOP_STAGE_OPENROAD) flow/top/views.tcl >$(TOP_BUILD)/views_$*.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/views_$*.log; exit 1; }
	$(call stage_end,rdec_top.views_$*)

$(TOP_BUILD)/views/rdec_top.lef: $(TOP_BUILD)/views/rdec_top_ss.lib ;

top-views: $(TOP_VIEW_LIBS) $(TOP_BUILD)/views/rdec_top.lef

# Layout picture of the GDS for the records (runs/img/top_final.png is this, at 900 pixels)
$(TOP_BUILD)/reports/6_final_gds.png: $(TOP_BUILD)/6_final.gds flow/common/gds_image.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=900 -r flow/common/gds_image.py
	convert $@ -colors 32 PNG8:$@

top-image: $(TOP_BUILD)/reports/6_final_gds.png
