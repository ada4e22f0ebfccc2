SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include model/model.mk
include scripts/coverage.mk
include scripts/sim.mk
include scripts/checks.mk
include formal/formal.mk
include flow/handoff.mk

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci function early early-slice early-top

# every landing: lock, design files, bench and mutants, coverage, the survivor proofs; the slice through
# placement; early checks on both levels
ci: function coverage formal early check-floorplan-slice

function:
	$(SIGNOFF) run signoff/rampion_slice.toml --only lock,design --out $(CI_OUT)/function_slice
	$(SIGNOFF) run signoff/rampion.toml --only lock,design,bench,mutants --out $(CI_OUT)/function

early: early-slice early-top

early-slice: $(FLOW_SLICE_DIR)/4_place.odb
	$(SIGNOFF) run signoff/rampion_slice.toml --early $< --out $(CI_OUT)/early_slice

# the top is not placed in CI, so its synthesized netlist stands in
early-top: $(FLOW_TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/rampion.toml --early $< --out $(CI_OUT)/early_top

.PHONY: check-floorplan-slice
check-floorplan-slice: $(FLOW_SLICE_DIR)/4_place.odb
	python3 scripts/check_floorplan.py rampion_slice

# every level from a clean checkout to GDS, the sign-off command on each, then the project's own scripts
.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top own-checks

signoff-slice: $(FLOW_SLICE_DIR)/final.gds $(FLOW_SLICE_VIEWS)
	$(SIGNOFF) run signoff/rampion_slice.toml --out build/signoff/rampion_slice

signoff-top: $(FLOW_TOP_DIR)/final.gds $(FLOW_SLICE_DIR)/final.gds $(FLOW_SLICE_VIEWS)
	$(SIGNOFF) run signoff/rampion.toml --out build/signoff/rampion

# the project's own scripts, each with a run on bad inputs that it must refuse
.PHONY: own-checks
own-checks: flat-timing clock-table cell-share view-share scan-flush xprop checks-selftest sim-selftest
flat-timing clock-table: signoff-slice signoff-top
cell-share: $(FLOW_TOP_DIR)/final.odb $(FLOW_SLICE_DIR)/final.odb
view-share checks-selftest: $(FLOW_SLICE_DIR)/final.odb
