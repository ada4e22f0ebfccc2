HANDOFF_DIR := build/handoff

# the routed top's abstract and one timing model a corner, each corner in a session of its own, since
# with several corners loaded the fast model takes the slow corner's clock to output
FLOW_TOP_FINAL_VIEWS_IN := $(FLOW_TOP_DIR)/final.odb $(FLOW_TOP_DIR)/final.spef $(FLOW_OPENROAD_COMMON) \
  flow/views_top.tcl flow/settings/rc.tcl $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS)
FLOW_TOP_FINAL_VIEWS := $(FLOW_TOP_DIR)/rampion.lef $(FLOW_TOP_DIR)/rampion_SS.lib $(FLOW_TOP_DIR)/rampion_TT.lib \
  $(FLOW_TOP_DIR)/rampion_FF.lib
$(FLOW_TOP_DIR)/final.spef: $(FLOW_TOP_DIR)/final.odb ;
$(FLOW_TOP_DIR)/views.sha256: $(FLOW_TOP_FINAL_VIEWS_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_TOP_FINAL_VIEWS_IN))
$(FLOW_TOP_DIR)/rampion_%.lib: $(FLOW_TOP_DIR)/views.sha256
	@mkdir -p $(@D)/logs
	$(call flow_env,rampion,$(@D)) $(FLOW_TOP_VIEWS_ENV) FLOW_SLICE_LIB_TT=$(FLOW_SLICE_DIR)/rampion_slice_TT.lib \
	  FLOW_CORNER=$* FLOW_SDC=constraints/rampion_func.sdc $(call flow_time,views_$*,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/views_top.tcl > $(@D)/logs/7_views_$*.log 2>&1
$(FLOW_TOP_DIR)/rampion.lef: $(FLOW_TOP_DIR)/rampion_SS.lib

.PHONY: top-views handoff handoff-selftest
top-views: $(FLOW_TOP_FINAL_VIEWS)

# the constraints of one mode, written by OpenSTA from the routed level: $(1) level, $(2) folder, $(3) mode
define handoff_sdc
	$(call flow_env,$(1),$(2)) $(FLOW_TOP_VIEWS_ENV) FLOW_CORNER=SS FLOW_SDC=constraints/$(1)_$(3).sdc \
	  FLOW_HANDOFF_SDC=$(HANDOFF_DIR)/$(1)_$(3).sdc \
	  $(FLOW_OPENROAD) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$(3)_sdc.log 2>&1

endef

# the hand-off set: both levels' layouts, views, netlists, extractions and constraints by mode, and
# the clock table, which make clock-table writes on the same layouts and which must have passed
HANDOFF_CLOCK_LOGS := $(CHECKS_DIR)/clock_table/clock_table_SS.log $(CHECKS_DIR)/clock_table/clock_table_FF.log
handoff: $(FLOW_TOP_DIR)/final.gds $(FLOW_SLICE_DIR)/final.gds $(FLOW_SLICE_VIEWS) $(FLOW_TOP_FINAL_VIEWS)
	@for log in $(HANDOFF_CLOCK_LOGS); do \
	  tail -n 1 $$log 2>/dev/null | grep -q "^PASS clock table" || { echo "handoff: $$log has no passing clock table; run make clock-table"; exit 1; }; \
	  test $$log -nt $(FLOW_TOP_DIR)/final.odb || { echo "handoff: $$log is older than the top's final database"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	$(foreach mode,func shift,$(call handoff_sdc,rampion,$(FLOW_TOP_DIR),$(mode)))
	$(foreach mode,func shift,$(call handoff_sdc,rampion_slice,$(FLOW_SLICE_DIR),$(mode)))
	cp $(FLOW_TOP_DIR)/final.gds $(HANDOFF_DIR)/rampion.gds
	cp $(FLOW_TOP_DIR)/final.v $(HANDOFF_DIR)/rampion.v
	cp $(FLOW_TOP_DIR)/final.spef $(HANDOFF_DIR)/rampion.spef
	cp $(FLOW_TOP_FINAL_VIEWS) $(HANDOFF_DIR)/
	cp $(FLOW_SLICE_DIR)/final.gds $(HANDOFF_DIR)/rampion_slice.gds
	cp $(FLOW_SLICE_DIR)/final.v $(HANDOFF_DIR)/rampion_slice.v
	cp $(FLOW_SLICE_DIR)/final.spef $(HANDOFF_DIR)/rampion_slice.spef
	cp $(FLOW_SLICE_VIEWS) $(HANDOFF_DIR)/
	cp $(CHECKS_DIR)/clock_table.txt $(CHECKS_DIR)/clock_table.csv $(HANDOFF_DIR)/
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --top-def $(FLOW_TOP_DIR)/final.def --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	  --commit "$$(git describe --always --dirty 2>/dev/null || echo unknown)"

# the hand-off check on the set as written, then on copies held in memory with a port missing from
# the top's abstract, a slice pin turned round, a file missing, a wrong extraction and an obstruction
# over the notch, each of which it must refuse
handoff-selftest: handoff
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --top-def $(FLOW_TOP_DIR)/final.def --selftest
