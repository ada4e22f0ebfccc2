CHECKS_DIR := build/checks
# the netlists and parasitics that the sign-off command writes for each level, % standing for the corner
CHECKS_SIGNOFF_DIR ?= build/signoff
CHECKS_TOP_NETLIST ?= $(CHECKS_SIGNOFF_DIR)/rampion/layout/final.v
CHECKS_SLICE_NETLIST ?= $(CHECKS_SIGNOFF_DIR)/rampion_slice/layout/final.v
CHECKS_TOP_SPEF ?= $(CHECKS_SIGNOFF_DIR)/rampion/parasitics/%.spef
CHECKS_SLICE_SPEF ?= $(CHECKS_SIGNOFF_DIR)/rampion_slice/parasitics/%.spef
CHECKS_TOP_DB ?= $(FLOW_TOP_DIR)/final.odb
CHECKS_SLICE_DB ?= $(FLOW_SLICE_DIR)/final.odb
CHECKS_STA ?= sta
CHECKS_THREADS ?= 4

# the fifth argument replaces inputs
checks_sta = FLOW_ROOT=. TMPDIR=/tmp CHECKS_CORNER=$(2) CHECKS_MODE=$(3) CHECKS_OUT=$(4) \
  CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECKS_SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) \
  CHECKS_TOP_SPEF=$(subst %,$(2),$(CHECKS_TOP_SPEF)) CHECKS_SLICE_SPEF=$(subst %,$(2),$(CHECKS_SLICE_SPEF)) $(5) \
  $(CHECKS_STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/$(1).tcl

.PHONY: flat-timing clock-table cell-share view-share checks-selftest

# the early derate that the top's constraints give the slice's views, which view-share holds to the
# routed slice's earliest and latest arrivals at its outputs
CHECKS_VIEW_DERATE := $(shell sed -n 's/^set slice_view_early_derate \([0-9.]*\)$$/\1/p' constraints/rampion.tcl)
checks_view_share = FLOW_ROOT=. FLOW_LEVEL=rampion_slice FLOW_OUT=$(FLOW_SLICE_DIR) TMPDIR=/tmp FLOW_CORNER=$(1) \
  FLOW_SDC=constraints/rampion_slice_func.sdc FLOW_VIEW_EARLY_DERATE=$(2) VIEW_RATIO_OUT=$(3) \
  $(FLOW_OPENROAD) -no_init -exit scripts/view_early_ratio.tcl

# one session for each mode and corner, all of which run before the target fails on any
flat-timing:
	@rm -rf $(CHECKS_DIR)/flat_timing $(CHECKS_DIR)/flat_timing.csv && mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "flat timing $$mode $$corner"; \
	    $(call checks_sta,flat_timing,$$corner,$$mode,$(CHECKS_DIR)/flat_timing) \
	      > $(CHECKS_DIR)/flat_timing/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -n 1 $(CHECKS_DIR)/flat_timing/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	head -n 1 -q $(CHECKS_DIR)/flat_timing/flat_func_SS.csv > $(CHECKS_DIR)/flat_timing.csv 2>/dev/null; \
	tail -q -n +2 $(CHECKS_DIR)/flat_timing/flat_*.csv >> $(CHECKS_DIR)/flat_timing.csv 2>/dev/null; \
	exit $$status

clock-table:
	@rm -rf $(CHECKS_DIR)/clock_table $(CHECKS_DIR)/clock_table.* && mkdir -p $(CHECKS_DIR)/clock_table
	@status=0; \
	for corner in SS FF; do \
	  echo "clock table $$corner"; \
	  $(call checks_sta,clock_table,$$corner,func,$(CHECKS_DIR)/clock_table) \
	    > $(CHECKS_DIR)/clock_table/clock_table_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(CHECKS_DIR)/clock_table/clock_table_$$corner.log; \
	done; \
	cat $(CHECKS_DIR)/clock_table/clock_table_SS.txt $(CHECKS_DIR)/clock_table/clock_table_FF.txt \
	  > $(CHECKS_DIR)/clock_table.txt 2>/dev/null; \
	head -n 1 -q $(CHECKS_DIR)/clock_table/clock_table_SS.csv > $(CHECKS_DIR)/clock_table.csv 2>/dev/null; \
	tail -q -n +2 $(CHECKS_DIR)/clock_table/clock_table_*.csv >> $(CHECKS_DIR)/clock_table.csv 2>/dev/null; \
	exit $$status

view-share:
	@rm -rf $(CHECKS_DIR)/view_share && mkdir -p $(CHECKS_DIR)/view_share
	@test -n "$(CHECKS_VIEW_DERATE)" || { echo "FAIL view share: no early derate for rampion_slice in constraints/rampion.tcl"; exit 1; }
	@status=0; \
	for corner in SS FF; do \
	  $(call checks_view_share,$$corner,$(CHECKS_VIEW_DERATE),$(CHECKS_DIR)/view_share/view_share_$$corner.csv) \
	    > $(CHECKS_DIR)/view_share/view_share_$$corner.log 2>&1 || status=1; \
	  grep -h "^corner\|^FAIL\|^pass" $(CHECKS_DIR)/view_share/view_share_$$corner.log; \
	done; \
	exit $$status

cell-share:
	@mkdir -p $(CHECKS_DIR)
	$(FLOW_OPENROAD) -python -exit scripts/cell_share.py --top $(CHECKS_TOP_DB) --slice $(CHECKS_SLICE_DB) \
	  --out $(CHECKS_DIR)/cell_share.txt

# each case feeds one script an input made here that it must refuse, and passes only if the script
# fails with the expected message
CHECKS_SELFTEST := $(CHECKS_DIR)/selftest
CHECKS_KIT_LEFS := $(addprefix $(FLOW_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

define checks_expect_failure
	@if $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL selftest $(1): the script passed"; exit 1; \
	elif ! grep -q "$(3)" $(CHECKS_SELFTEST)/$(1).log; then \
	  echo "FAIL selftest $(1): the script failed without '$(3)'"; tail -n 3 $(CHECKS_SELFTEST)/$(1).log; exit 1; \
	else \
	  echo "pass  selftest $(1): refused with '$(3)'"; \
	fi
endef

checks-selftest:
	@rm -rf $(CHECKS_SELFTEST)
	@mkdir -p $(CHECKS_SELFTEST)/flat $(CHECKS_SELFTEST)/clock
	@printf '%s\n' 'module rampion (core_clk);' '  input core_clk;' \
	  '  rampion_slice u_slice0 (.clk(core_clk));' 'endmodule' > $(CHECKS_SELFTEST)/top.v
	@printf '%s\n' 'module rampion_slice_renamed (clk);' '  input clk;' 'endmodule' > $(CHECKS_SELFTEST)/slice.v
	@printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "rampion"' > $(CHECKS_SELFTEST)/parasitics.spef
	$(call checks_expect_failure,flat_black_box,$(call checks_sta,flat_timing,SS,func,$(CHECKS_SELFTEST)/flat,\
	  CHECKS_TOP_NETLIST=$(CHECKS_SELFTEST)/top.v CHECKS_SLICE_NETLIST=$(CHECKS_SELFTEST)/slice.v \
	  CHECKS_TOP_SPEF=$(CHECKS_SELFTEST)/parasitics.spef CHECKS_SLICE_SPEF=$(CHECKS_SELFTEST)/parasitics.spef),\
	  link: no netlist for rampion_slice)
	$(call checks_expect_failure,clock_missing_netlist,$(call checks_sta,clock_table,SS,func,$(CHECKS_SELFTEST)/clock,\
	  CHECKS_TOP_NETLIST=$(CHECKS_SELFTEST)/top.v CHECKS_SLICE_NETLIST=$(CHECKS_SELFTEST)/missing.v \
	  CHECKS_TOP_SPEF=$(CHECKS_SELFTEST)/parasitics.spef CHECKS_SLICE_SPEF=$(CHECKS_SELFTEST)/parasitics.spef),\
	  slice_netlist: cannot read)
	@printf '%s\n' 'VERSION 5.8 ;' 'DIVIDERCHAR "/" ;' 'BUSBITCHARS "[]" ;' 'DESIGN rampion_slice ;' \
	  'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 2160 2160 ) ;' 'COMPONENTS 2 ;' \
	  '- slvt INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;' '- regular INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;' \
	  'END COMPONENTS' 'END DESIGN' > $(CHECKS_SELFTEST)/slvt.def
	$(call checks_expect_failure,view_share_high,$(call checks_view_share,FF,0.99,$(CHECKS_SELFTEST)/view_share.csv),\
	  exceeds the lowest early share)
	$(call checks_expect_failure,cell_share_slvt,$(FLOW_OPENROAD) -python -exit scripts/cell_share.py \
	  --top $(CHECKS_SELFTEST)/slvt.def --slice $(CHECKS_SELFTEST)/slvt.def --lef $(CHECKS_KIT_LEFS),SLVT share 50.0%)
