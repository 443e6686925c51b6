# Hand-off to chip integration: the views of both levels from their final databases, and the lane's timing model
# checked against its netlist in the top

HANDOFF := build/handoff
HANDOFF_LEVELS := rdec_lane rdec_top
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_COPY = mkdir -p $(@D) && cp $< $@

.PHONY: lane-model

# Layout, netlist and parasitics of the final stage, abstract and timing models of the views
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds
	$$(HANDOFF_COPY)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/6_final.v
	$$(HANDOFF_COPY)

$(HANDOFF)/$(1)/$(1).spef: build/$(1)/6_final.spef
	$$(HANDOFF_COPY)

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	$$(HANDOFF_COPY)

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	$$(HANDOFF_COPY)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Constraints of each mode as the timer reads them on the final database, so that the port budgets name the
# register of the mean clock arrival and need none of our scripts
$(HANDOFF)/rdec_lane/rdec_lane_%.sdc: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef flow/lane/setup.tcl \
		flow/handoff/sdc.tcl $(LANE_SDC)
	mkdir -p $(@D)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=rdec_lane HANDOFF_MODE=$* HANDOFF_SDC=$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl \
		>$(HANDOFF)/logs/rdec_lane_$*_sdc.log 2>&1 || { tail -20 $(HANDOFF)/logs/rdec_lane_$*_sdc.log; exit 1; }

$(HANDOFF)/rdec_top/rdec_top_%.sdc: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
		$(TOP_LANE_VIEWS)/rdec_lane_ss.lib $(TOP_LANE_VIEWS)/rdec_lane_ff.lib flow/top/corners.tcl \
		flow/handoff/sdc.tcl $(TOP_SDC)
	mkdir -p $(@D)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=rdec_top HANDOFF_MODE=$* HANDOFF_SDC=$@ TOP_BUILD=$(TOP_BUILD) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
		$(HANDOFF_OPENROAD) flow/handoff/sdc.tcl >$(HANDOFF)/logs/rdec_top_$*_sdc.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/rdec_top_$*_sdc.log; exit 1; }

# Bump list of the top's power grid stage, which every later stage keeps
$(HANDOFF)/rdec_top/rdec_top_bumps.csv: $(TOP_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_BUILD)/bumps.csv $@

HANDOFF_FILES := $(HANDOFF)/rdec_top/rdec_top_bumps.csv $(foreach level,$(HANDOFF_LEVELS),\
	$(foreach kind,gds lef v spef,$(HANDOFF)/$(level)/$(level).$(kind)) \
	$(foreach corner,ss tt ff,$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
	$(foreach mode,func shift bist,$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

# Lane model against flat timing
# Each corner times the top's final netlist and SPEF twice, with the lanes as their model and then flat with the
# lane's netlist and SPEF, and prints the largest slack differences on the lane's port paths.
MODEL_CHECK := build/checks/lane_model
MODEL_INPUTS = MODEL_CORNER=$* MODEL_TOP_NETLIST=$(TOP_BUILD)/6_final.v MODEL_TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	MODEL_LANE_LIB=$(LANE_BUILD)/views/rdec_lane_$*.lib MODEL_LANE_NETLIST=$(LANE_BUILD)/6_final.v \
	MODEL_LANE_SPEF=$(LANE_BUILD)/6_final.spef MODEL_TABLE=$(MODEL_CHECK)/model_$*.txt

$(MODEL_CHECK)/%.txt: $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(LANE_BUILD)/views/rdec_lane_%.lib \
		$(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef flow/check/lane_model.tcl $(TOP_SDC)
	@mkdir -p $(MODEL_CHECK)
	@rm -f $@ $(MODEL_CHECK)/model_$*.txt
	@for view in model flat; do \
		log=$(MODEL_CHECK)/$${view}_$*.log; \
		MODEL_VIEW=$$view $(MODEL_INPUTS) $(CHECKS_TIMEOUT) $(CHECKS_STA) flow/check/lane_model.tcl >$$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ]; then \
			grep '^FAIL' $$log || echo "FAIL model.$*.$$view session ended with status $$status"; \
			exit 1; \
		fi; \
	done
	@grep -E '^(model\.|  |untimed|flat )' $(MODEL_CHECK)/flat_$*.log >$@.next
	@found=$$(grep -cE '^model\.$*\.(link|bist|scan)\.(setup|hold) ' $@.next); \
	if [ $$found -ne 6 ]; then echo "FAIL model.$*.check $$found of 6 figures in $(MODEL_CHECK)/flat_$*.log"; exit 1; fi
	@mv $@.next $@
	@cat $@

$(HANDOFF)/lane_model.txt: $(foreach corner,ss tt ff,$(MODEL_CHECK)/$(corner).txt)
	mkdir -p $(@D)
	cat $^ >$@

lane-model: $(HANDOFF)/lane_model.txt

# Every view, a list of their checksums, and the model figures
handoff: $(HANDOFF_FILES) $(HANDOFF)/lane_model.txt
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) >SHA256SUMS
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))
	@cat $(HANDOFF)/lane_model.txt
