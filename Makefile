# Balingen-MMU build

include tools/tools.mk

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/asap7/balingen_mmu/base
REPORTS := $(FLOW_DIR)/reports/asap7/balingen_mmu/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Take the RTL in the order that the design description lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/balingen_mmu_func.sdc
SHIFT_SDC := constraints/balingen_mmu_shift.sdc
UTILIZATION ?= 0.52

# Set at RTL freeze to the core's width and height in um
CORE_SIZE ?=

FLOORPLAN_INPUTS := $(SYNTH_DIR)/balingen_mmu.v $(FUNC_SDC) flow/config.mk flow/floorplan.py flow/floorplan_setup.tcl \
  flow/pins.tcl flow/macros.tcl flow/channels.tcl flow/taps.tcl flow/power_grid.tcl \
  flow/floorplan_check.tcl flow/scan_replace.tcl
PLACE_INPUTS := $(FLOW_DIR)/floorplan.sha256 flow/scan_stitch.tcl flow/placed_check.tcl \
  flow/placed_timing.tcl $(SHIFT_SDC)

.PHONY: all synth floorplan place checks check-floorplan check-floorplan-fails slvt-share \
  model lint bench ci signoff clean FORCE

all: place

# Record the content of a stage's inputs; the file changes only when they do
define content_hash
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_STAMP) $(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/balingen_mmu.v

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call content_hash,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES))

$(SYNTH_DIR)/balingen_mmu.v: $(SYNTH_DIR)/synth.sha256
	rm -f $@
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log

# Floorplan: outline, pins, macros, taps, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/balingen_mmu.v FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS),utilization=$(UTILIZATION) core=$(CORE_SIZE))

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	python3 flow/floorplan.py --netlist $(SYNTH_DIR)/balingen_mmu.v --platform $(PLATFORM_DIR) \
	  --utilization $(UTILIZATION) $(if $(CORE_SIZE),--core-size $(CORE_SIZE)) --out $(FLOW_DIR)/floorplan
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/balingen_mmu.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

# Placement: stitching, global placement with its checks, detailed placement and timing
place: $(RESULTS)/3_place.odb

$(FLOW_DIR)/place.sha256: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_hash,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(FLOW_DIR)/place.sha256
	rm -f $(RESULTS)/3_*
	$(FLOW_MAKE) do-place
	cat $(REPORTS)/3_placed_timing.rpt

# Project checks on the placed design
checks: check-floorplan check-floorplan-fails slvt-share

check-floorplan: $(RESULTS)/3_place.odb
	python3 tests/check_floorplan.py --def $(RESULTS)/3_place.def --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.tcl --config flow/config.mk

# Show that the floorplan check fails on a generated bad case, for the planted faults
check-floorplan-fails:
	python3 tests/cases/make_bad_floorplan.py --out $(BUILD)/cases
	python3 tests/check_floorplan.py --def $(BUILD)/cases/bad_floorplan.def --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD)/cases/bad_floorplan.tcl --config $(BUILD)/cases/bad_config.mk \
	  > $(BUILD)/cases/bad_floorplan.log; test $$? -eq 1
	cat $(BUILD)/cases/bad_floorplan.log
	for check in "pin sides" "macro orientation" "chains" "routing layers"; do \
	  grep -q "^FAIL $$check:" $(BUILD)/cases/bad_floorplan.log || { echo "missed: $$check"; exit 1; }; \
	done

# Hold the synthesized and the placed netlist to the SLVT share
slvt-share: $(RESULTS)/3_place.odb
	python3 tests/check_slvt_share.py $(SYNTH_DIR)/balingen_mmu.v
	python3 tests/check_slvt_share.py $(RESULTS)/3_place.def

# Placeholders until their flows exist
model lint bench signoff:
	@echo "make $@: not set up yet"; exit 1

ci: place checks

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
