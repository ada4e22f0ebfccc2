FLOW_SLICE_DIR := build/rampion_slice
FLOW_TOP_DIR := build/rampion
FLOW_OPENROAD ?= openroad
FLOW_YOSYS ?= yosys
FLOW_KLAYOUT ?= klayout
FLOW_PYTHON ?= python3
FLOW_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# sources from the design files, without the memories' simulation models
flow_sources = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(1))
FLOW_SLICE_FILES := $(call flow_sources,designs/rampion_slice.json)
FLOW_TOP_FILES := $(call flow_sources,design.json)

FLOW_COMMON := flow/settings/kit.tcl macros/fakeregfile_64x64_tt.lib
FLOW_OPENROAD_COMMON := $(FLOW_COMMON) flow/load.tcl flow/summary.tcl
FLOW_SLICE_SDC := constraints/rampion_slice_func.sdc constraints/rampion_slice.tcl
FLOW_TOP_SDC := constraints/rampion_func.sdc constraints/rampion.tcl
FLOW_SLICE_VIEWS := $(FLOW_SLICE_DIR)/rampion_slice.lef $(FLOW_SLICE_DIR)/rampion_slice_SS.lib \
  $(FLOW_SLICE_DIR)/rampion_slice_TT.lib $(FLOW_SLICE_DIR)/rampion_slice_FF.lib
# a stage depends only on a sha256 list of its inputs, which is rewritten when the content differs,
# so a stage runs again when an input's content changes and never for its date alone
define flow_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

flow_env = FLOW_ROOT=. FLOW_LEVEL=$(1) FLOW_OUT=$(2) TMPDIR=/tmp
flow_time = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(2)/logs/runtime.txt

.PHONY: flow-force slice-synth slice-floorplan slice-pdn slice-place slice-views \
  top-synth top-floorplan top-pdn top-place check-floorplan
flow-force:

slice-synth: $(FLOW_SLICE_DIR)/1_synth.v
slice-floorplan: $(FLOW_SLICE_DIR)/2_floorplan.odb
slice-pdn: $(FLOW_SLICE_DIR)/3_pdn.odb
slice-place: $(FLOW_SLICE_DIR)/4_place.odb
slice-views: $(FLOW_SLICE_VIEWS)
top-synth: $(FLOW_TOP_DIR)/1_synth.v
top-floorplan: $(FLOW_TOP_DIR)/2_floorplan.odb
top-pdn: $(FLOW_TOP_DIR)/3_pdn.odb
top-place: $(FLOW_TOP_DIR)/4_place.odb

# slice

FLOW_SLICE_SYNTH_IN := $(FLOW_SLICE_FILES) designs/rampion_slice.json $(FLOW_COMMON) flow/synth.tcl flow/settings/synth.tcl
$(FLOW_SLICE_DIR)/1_synth.sha256: $(FLOW_SLICE_SYNTH_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_SLICE_SYNTH_IN))
$(FLOW_SLICE_DIR)/1_synth.v: $(FLOW_SLICE_DIR)/1_synth.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion_slice,$(@D)) FLOW_FILES="$(FLOW_SLICE_FILES)" \
	  $(call flow_time,synth,$(@D)) $(FLOW_YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl > /dev/null

FLOW_SLICE_FLOORPLAN_IN := $(FLOW_SLICE_DIR)/1_synth.v $(FLOW_OPENROAD_COMMON) flow/floorplan_slice.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl
$(FLOW_SLICE_DIR)/2_floorplan.sha256: $(FLOW_SLICE_FLOORPLAN_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_SLICE_FLOORPLAN_IN))
$(FLOW_SLICE_DIR)/2_floorplan.odb: $(FLOW_SLICE_DIR)/2_floorplan.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion_slice,$(@D)) $(call flow_time,floorplan,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/floorplan_slice.tcl > $(@D)/logs/2_floorplan.log 2>&1

FLOW_SLICE_PDN_IN := $(FLOW_SLICE_DIR)/2_floorplan.odb $(FLOW_OPENROAD_COMMON) flow/pdn_slice.tcl flow/settings/pdn.tcl
$(FLOW_SLICE_DIR)/3_pdn.sha256: $(FLOW_SLICE_PDN_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_SLICE_PDN_IN))
$(FLOW_SLICE_DIR)/3_pdn.odb: $(FLOW_SLICE_DIR)/3_pdn.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion_slice,$(@D)) $(call flow_time,pdn,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/pdn_slice.tcl > $(@D)/logs/3_pdn.log 2>&1

FLOW_PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/settings/place.tcl flow/settings/rc.tcl flow/picture.py
FLOW_SLICE_PLACE_IN := $(FLOW_SLICE_DIR)/3_pdn.odb $(FLOW_OPENROAD_COMMON) $(FLOW_PLACE_SCRIPTS) $(FLOW_SLICE_SDC)
$(FLOW_SLICE_DIR)/4_place.sha256: $(FLOW_SLICE_PLACE_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_SLICE_PLACE_IN))
$(FLOW_SLICE_DIR)/4_place.odb: $(FLOW_SLICE_DIR)/4_place.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion_slice,$(@D)) FLOW_SDC=constraints/rampion_slice_func.sdc $(call flow_time,place,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/place.tcl > $(@D)/logs/4_place.log 2>&1
	$(FLOW_KLAYOUT) -zz -r flow/picture.py -rd def=$(@D)/4_place.def -rd png=$(@D)/reports/place.png \
	  -rd lefs="$(addprefix $(FLOW_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)" \
	  > $(@D)/logs/4_place_picture.log 2>&1

# the abstract and one timing view a corner, each corner in a session of its own, from the routed
# slice; the top reads these at every stage, since the slice is finished before the top is laid out
FLOW_SLICE_FINAL_VIEWS_IN := $(FLOW_SLICE_DIR)/final.odb $(FLOW_OPENROAD_COMMON) flow/views_slice.tcl flow/view_session.tcl \
  flow/settings/rc.tcl $(FLOW_SLICE_SDC)
$(FLOW_SLICE_DIR)/views.sha256: $(FLOW_SLICE_FINAL_VIEWS_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_SLICE_FINAL_VIEWS_IN))
$(FLOW_SLICE_DIR)/rampion_slice_%.lib: $(FLOW_SLICE_DIR)/views.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion_slice,$(@D)) FLOW_CORNER=$* \
	  FLOW_SDC=constraints/rampion_slice_func.sdc $(call flow_time,views_$*,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/views_slice.tcl > $(@D)/logs/7_views_$*.log 2>&1
$(FLOW_SLICE_DIR)/rampion_slice.lef: $(FLOW_SLICE_DIR)/rampion_slice_SS.lib

# top, with the slice as a black box at synthesis and by its views afterwards

FLOW_TOP_SYNTH_IN := $(FLOW_TOP_FILES) design.json $(FLOW_COMMON) flow/synth.tcl flow/settings/synth.tcl
$(FLOW_TOP_DIR)/1_synth.sha256: $(FLOW_TOP_SYNTH_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_TOP_SYNTH_IN))
$(FLOW_TOP_DIR)/1_synth.v: $(FLOW_TOP_DIR)/1_synth.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion,$(@D)) FLOW_FILES="$(FLOW_TOP_FILES)" \
	  $(call flow_time,synth,$(@D)) $(FLOW_YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl > /dev/null

# the slice's routed views time the top at every stage, so that its tree is balanced against the
# slice's final clock latency (views of the globally routed slice had its input hold requirements
# 7 to 11 ps short at FF, which the top's final timing then missed)
FLOW_TOP_VIEWS_ENV = FLOW_SLICE_LEF=$(FLOW_SLICE_DIR)/rampion_slice.lef \
  FLOW_SLICE_LIB_SS=$(FLOW_SLICE_DIR)/rampion_slice_SS.lib FLOW_SLICE_LIB_FF=$(FLOW_SLICE_DIR)/rampion_slice_FF.lib

FLOW_TOP_FLOORPLAN_IN := $(FLOW_TOP_DIR)/1_synth.v $(FLOW_SLICE_VIEWS) $(FLOW_OPENROAD_COMMON) \
  flow/floorplan_top.tcl flow/pins.tcl flow/scan_swap.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
  flow/settings/clock_top.tcl
$(FLOW_TOP_DIR)/2_floorplan.sha256: $(FLOW_TOP_FLOORPLAN_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_TOP_FLOORPLAN_IN))
$(FLOW_TOP_DIR)/2_floorplan.odb: $(FLOW_TOP_DIR)/2_floorplan.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion,$(@D)) $(FLOW_TOP_VIEWS_ENV) $(call flow_time,floorplan,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/floorplan_top.tcl > $(@D)/logs/2_floorplan.log 2>&1

FLOW_TOP_PDN_IN := $(FLOW_TOP_DIR)/2_floorplan.odb $(FLOW_OPENROAD_COMMON) flow/pdn_top.tcl flow/settings/pdn.tcl \
  flow/settings/floorplan.tcl
$(FLOW_TOP_DIR)/3_pdn.sha256: $(FLOW_TOP_PDN_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_TOP_PDN_IN))
$(FLOW_TOP_DIR)/3_pdn.odb: $(FLOW_TOP_DIR)/3_pdn.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion,$(@D)) $(FLOW_TOP_VIEWS_ENV) $(call flow_time,pdn,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/pdn_top.tcl > $(@D)/logs/3_pdn.log 2>&1

# the slice's timing views steer the top's placement, so they count among its inputs
FLOW_TOP_PLACE_IN := $(FLOW_TOP_DIR)/3_pdn.odb $(FLOW_SLICE_VIEWS) $(FLOW_OPENROAD_COMMON) $(FLOW_PLACE_SCRIPTS) \
  $(FLOW_TOP_SDC)
$(FLOW_TOP_DIR)/4_place.sha256: $(FLOW_TOP_PLACE_IN) flow-force
	$(call flow_stamp,$@,$(FLOW_TOP_PLACE_IN))
$(FLOW_TOP_DIR)/4_place.odb: $(FLOW_TOP_DIR)/4_place.sha256
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call flow_env,rampion,$(@D)) $(FLOW_TOP_VIEWS_ENV) FLOW_SDC=constraints/rampion_func.sdc \
	  $(call flow_time,place,$(@D)) \
	  $(FLOW_OPENROAD) -no_init -exit flow/place.tcl > $(@D)/logs/4_place.log 2>&1
	$(FLOW_KLAYOUT) -zz -r flow/picture.py -rd def=$(@D)/4_place.def -rd png=$(@D)/reports/place.png \
	  -rd lefs="$(addprefix $(FLOW_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef \
	  fakeregfile_64x64.lef) $(FLOW_SLICE_DIR)/rampion_slice.lef" > $(@D)/logs/4_place_picture.log 2>&1

# floorplan and scan targets on the placed levels
check-floorplan: $(FLOW_SLICE_DIR)/4_place.odb $(FLOW_TOP_DIR)/4_place.odb
	python3 scripts/check_floorplan.py rampion_slice
	python3 scripts/check_floorplan.py rampion

# tree, routing and the final database, one openroad session a stage
# $(1) folder, $(2) level, $(3) stage, $(4) database read, $(5) file written, $(6) script, $(7) further
# inputs, $(8) environment
define flow_stage
$(1)/$(3).sha256: $(1)/$(4) $(FLOW_OPENROAD_COMMON) $(7) flow-force
	$$(call flow_stamp,$$@,$(1)/$(4) $(FLOW_OPENROAD_COMMON) $(7))
$(1)/$(5): $(1)/$(3).sha256
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$(call flow_env,$(2),$$(@D)) $(8) $$(call flow_time,$(3),$$(@D)) \
	  $$(FLOW_OPENROAD) -no_init -exit $(6) > $$(@D)/logs/$(3).log 2>&1
endef

FLOW_CTS_IN := flow/cts.tcl flow/clock_leaves.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/place.tcl \
  flow/settings/rc.tcl
FLOW_GRT_IN := flow/route_global.tcl flow/notch_tracks.tcl flow/report.tcl flow/settings/cts.tcl flow/settings/route.tcl \
  flow/settings/place.tcl flow/settings/rc.tcl
FLOW_DRT_IN := flow/route_detail.tcl flow/notch_tracks.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/rc.tcl
FLOW_FINISH_IN := flow/finish.tcl flow/report.tcl flow/settings/route.tcl flow/settings/rc.tcl
FLOW_SLICE_ENV := FLOW_SDC=constraints/rampion_slice_func.sdc
FLOW_TOP_ENV = $(FLOW_TOP_VIEWS_ENV) FLOW_SDC=constraints/rampion_func.sdc

$(eval $(call flow_stage,$(FLOW_SLICE_DIR),rampion_slice,5_cts,4_place.odb,5_cts.odb,flow/cts.tcl,\
  $(FLOW_CTS_IN) $(FLOW_SLICE_SDC),$(FLOW_SLICE_ENV)))
$(eval $(call flow_stage,$(FLOW_SLICE_DIR),rampion_slice,5_1_grt,5_cts.odb,5_1_grt.odb,flow/route_global.tcl,\
  $(FLOW_GRT_IN) $(FLOW_SLICE_SDC),$(FLOW_SLICE_ENV)))
$(eval $(call flow_stage,$(FLOW_SLICE_DIR),rampion_slice,5_2_route,5_1_grt.odb,5_2_route.odb,flow/route_detail.tcl,\
  $(FLOW_DRT_IN),$(FLOW_SLICE_ENV)))
$(eval $(call flow_stage,$(FLOW_SLICE_DIR),rampion_slice,6_final,5_2_route.odb,final.odb,flow/finish.tcl,\
  $(FLOW_FINISH_IN) $(FLOW_SLICE_SDC),$(FLOW_SLICE_ENV)))

$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,5_cts,4_place.odb,5_cts.odb,flow/cts.tcl,\
  $(FLOW_CTS_IN) flow/clock_top.tcl flow/settings/clock_top.tcl $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS),$(FLOW_TOP_ENV)))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,5_1_grt,5_cts.odb,5_1_grt.odb,flow/route_global.tcl,\
  $(FLOW_GRT_IN) $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS),$(FLOW_TOP_ENV)))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,5_2_route,5_1_grt.odb,5_2_route.odb,flow/route_detail.tcl,\
  $(FLOW_DRT_IN) $(FLOW_SLICE_VIEWS),$(FLOW_TOP_ENV)))
# the top's last hold and slew misses are mended on its routed database, from that database's own
# extraction, which a session of its own writes
FLOW_ECO_IN := flow/eco.tcl flow/eco_clock.tcl flow/notch_tracks.tcl flow/settings/eco.tcl flow/settings/clock_top.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/rc.tcl
$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,5_2_extract,5_2_route.odb,5_2_route.spef,flow/extract.tcl,\
  flow/settings/rc.tcl $(FLOW_SLICE_VIEWS),$(FLOW_TOP_ENV) FLOW_EXTRACT=5_2_route))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,5_3_eco,5_2_route.odb,5_3_eco.odb,flow/eco.tcl,\
  $(FLOW_ECO_IN) $(FLOW_TOP_DIR)/5_2_route.spef $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS),$(FLOW_TOP_ENV)))
# a second pass of the same script on the first pass's database and extraction, since the first
# pass's reroute costs the paths that it mends a few ps (8.6 ps on one gate enable of rampion_z)
$(FLOW_TOP_DIR)/5_3_eco.spef: $(FLOW_TOP_DIR)/5_3_eco.odb ;
$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,5_4_eco,5_3_eco.odb,5_4_eco.odb,flow/eco.tcl,\
  $(FLOW_ECO_IN) $(FLOW_TOP_DIR)/5_3_eco.spef $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS),\
  $(FLOW_TOP_ENV) FLOW_ECO_FROM=5_3_eco FLOW_ECO_TO=5_4_eco FLOW_ECO_NAME=eco2))
$(eval $(call flow_stage,$(FLOW_TOP_DIR),rampion,6_final,5_4_eco.odb,final.odb,flow/finish.tcl,\
  $(FLOW_FINISH_IN) $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS),$(FLOW_TOP_ENV) FLOW_ROUTED=5_4_eco))

# gds: the routed DEF with the kit's cell layouts, and the slice's own at the top; the memories have
# no layout in the kit
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_CELL_GDS := $(addprefix $(FLOW_KIT)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
FLOW_CELL_LEFS := $(addprefix $(FLOW_KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)
define flow_gds
$(1)/final.gds: $(1)/final.odb $(3) flow/flow.mk
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_KIT)/KLayout/asap7.lyt \
	  --output $(1)/final.lyt --lef-files $(abspath $(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef \
	  $(FLOW_CELL_LEFS) $(2)) --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fake.*' $(FLOW_KLAYOUT) -zz -rd design_name=$(4) -rd in_def=$(1)/final.def \
	  -rd in_files="$(FLOW_CELL_GDS) $(3)" -rd seal_file= -rd out_file=$(1)/final_new.gds -rd tech_file=$(1)/final.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1
	mv $(1)/final_new.gds $$@
	$(FLOW_KLAYOUT) -zz -r flow/picture.py -rd def=$(1)/final.def -rd png=$(1)/reports/final.png \
	  -rd lefs="$(FLOW_KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(2)" > $(1)/logs/6_picture.log 2>&1
endef
$(eval $(call flow_gds,$(FLOW_SLICE_DIR),$(FLOW_KIT_LEF)/fakeram_256x128.lef,,rampion_slice))
$(eval $(call flow_gds,$(FLOW_TOP_DIR),$(FLOW_KIT_LEF)/fakeram_256x64.lef $(FLOW_KIT_LEF)/fakeregfile_64x64.lef \
  $(FLOW_SLICE_DIR)/rampion_slice.lef,$(FLOW_SLICE_DIR)/final.gds,rampion))

.PHONY: slice-cts slice-grt slice-route slice-final slice-gds top-cts top-grt top-route top-eco top-final top-gds
slice-cts: $(FLOW_SLICE_DIR)/5_cts.odb
slice-grt: $(FLOW_SLICE_DIR)/5_1_grt.odb
slice-route: $(FLOW_SLICE_DIR)/5_2_route.odb
slice-final: $(FLOW_SLICE_DIR)/final.odb
slice-gds: $(FLOW_SLICE_DIR)/final.gds
top-cts: $(FLOW_TOP_DIR)/5_cts.odb
top-grt: $(FLOW_TOP_DIR)/5_1_grt.odb
top-route: $(FLOW_TOP_DIR)/5_2_route.odb
top-eco: $(FLOW_TOP_DIR)/5_4_eco.odb
top-final: $(FLOW_TOP_DIR)/final.odb
top-gds: $(FLOW_TOP_DIR)/final.gds
