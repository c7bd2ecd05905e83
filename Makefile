# Balingen-MMU build

include tools/tools.mk
include tools/layout.mk

BUILD ?= build

# Revision: base; metal_fix, the base's sources with the patches in eco/metal_fix, laid out by a
# metal-only ECO on the base's final layout; or ecn, with eco/metal_fix and then eco/ecn applied
REVISION ?= base
REVISION_PATCHES = $(if $(filter compact lowpower_baseline,$(REVISION)),eco/metal_fix eco/ecn eco/compact,$(if $(filter lowpower,$(REVISION)),eco/metal_fix eco/ecn eco/lowpower,$(if $(filter ecc,$(REVISION)),eco/metal_fix eco/ecn eco/lowpower eco/ecc,$(if $(filter ecn 1ghz,$(REVISION)),eco/metal_fix eco/$(REVISION),eco/$(REVISION)))))

# The low-power revision: the ECN revision's function with eco/lowpower on top (revision 5), laid out
# afresh at 900 MHz in the compact derivative's outline and pins, with a clock tree of its own form.
# Its baseline (lowpower_baseline) is the compact derivative's unchanged sources laid out with the
# revision's settings, against which each power measure is judged.
LOWPOWER_LAYOUT := $(filter lowpower lowpower_baseline,$(REVISION))

# The compact derivative: the ECN revision's function with eco/compact on top (revision 4), laid
# out afresh at 900 MHz in an outline of its own at the final drop's 56%. With the mended RTL its tree
# took a branch of eight levels to one group of sinks and 49.5 ps of skew at SS, over the plan's 40 ps
# (the clean-checkout run of commit 3de1161), so its leaves are bound as the ECC derivative's are
# (28.8 ps in a trial, flow run repair-4-compact). A leaf spans 40 um at most: with the scheduler's
# stall mend the builder's own span gave 1,459 tree buffers and 56.52% (flow run stall-1-compact).
# Its SRAM clock leaves are placed before the tree, as the ECC derivative's are, since with the
# smaller leaves routing took the skew to 46.1 ps at SS (flow run stall-3-compact).
ifeq ($(REVISION),compact)
export CTS_LEAF_ARGS := -sink_clustering_size 32 -max_slew 45 -sink_clustering_max_diameter 40
export SRAM_CLOCK_LEAVES := tree
endif

# The 1 GHz speed grade: the metal fix's function with eco/1ghz on top, laid out afresh with
# core_clk at 1,000 ps, which the functional constraints take from the environment
ifeq ($(REVISION),1ghz)
export CORE_PERIOD_PS := 1000
endif

# The grade's SRAM clock leaves are placed before the tree, as the compact derivative's are. With the
# chains in tree order, the copies of leaf buffers hung on the built tree clocked the drop counter
# memory 7.7 ps ahead of the earliest register, for 40.9 ps of skew at SS against the grade's 36 ps
# (the clean-checkout run of commit 5571ed8); with the leaves before the tree, 21.1 ps (flow run
# util-5-1ghz, run record "Utilization after the one-step rounds").
ifeq ($(REVISION),1ghz)
export SRAM_CLOCK_LEAVES := tree
endif
ifeq ($(REVISION),base)
REVISION_DIR := $(BUILD)
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/balingen_mmu.toml
LAYOUT_PICTURE := doc/layout.png
CONGESTION_PICTURE := doc/congestion.png
else
REVISION_DIR := $(BUILD)/$(REVISION)
DESIGN_JSON := $(REVISION_DIR)/design.json
SIGNOFF_CONFIG := signoff/balingen_mmu_$(REVISION).toml
LAYOUT_PICTURE := doc/layout_$(REVISION).png
CONGESTION_PICTURE := doc/congestion_$(REVISION).png
endif

# The ECC derivative builds each descriptor bank from two half-row macros
BANK_MACRO := $(if $(filter ecc,$(REVISION)),fakeram7_256x34,fakeram_256x64)
export BANK_MACRO

# The two halves of an ECC bank face each other across a channel of their own. Its 158 pins need
# 158 / (64.2 tracks a um x 0.95 x 0.6) = 4.32 um, 80 sites, by the rule of the 8 um channels.
# Rows in the channel stand 1 um from the pin edges, since the 2 um keep-out would leave none.
FLOORPLAN_BANK_ARGS := $(if $(filter ecc,$(REVISION)),--bank-macro $(BANK_MACRO) --bank-halves 2 --channel 4.32 --channel-halo 1.0 )

MACRO_MODELS = tb/macros/$(BANK_MACRO).sv tb/macros/fakeregfile_32x46.sv

SYNTH_DIR := $(REVISION_DIR)/synth
FLOW_DIR := $(REVISION_DIR)/flow
RESULTS := $(FLOW_DIR)/results/asap7/balingen_mmu/$(REVISION)
REPORTS := $(FLOW_DIR)/reports/asap7/balingen_mmu/$(REVISION)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The ECO stage's output is the final layout, which the GDS, sign-off and hand-off read
FINAL := $(FLOW_DIR)/results/asap7/balingen_mmu/$(REVISION)_final
FLOW_MAKE += FLOW_VARIANT=$(REVISION)
FINAL_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=$(REVISION)_final
FINAL_RUN = $(FINAL_MAKE) run

# Take the RTL in the order that the design description lists it
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FUNC_SDC := constraints/balingen_mmu_func.sdc
SHIFT_SDC := constraints/balingen_mmu_shift.sdc
UTILIZATION ?= $(if $(filter ecn compact lowpower lowpower_baseline ecc,$(REVISION)),0.56,0.52)

# Override of the frozen core outline (width and height in um); empty keeps the floorplan generator's.
# The compact derivative's core is drawn for 56% from its own routed cell area in its first trial
# (9,942 um2), on the 0.432 x 2.16 um grid.
CORE_SIZE ?= $(if $(filter compact lowpower lowpower_baseline,$(REVISION)),188.352 125.28)

# The low-power revision's clock tree: leaf cluster size, slew aim at the register clock pins (ps) and
# span (um), which fix the tree's form (see the plan, section Low-power revision). Without the span
# the scheduler's stall mend tipped it into its larger form, 1,542 buffers and 56.82% (flow run
# stall-1-lowpower). Its SRAM clock leaves are placed before the tree, which the copies of leaf
# buffers left 50.3 ps apart at SS (flow run stall-3-lowpower).
ifneq ($(LOWPOWER_LAYOUT),)
export CTS_LEAF_ARGS := -sink_clustering_size 32 -max_slew 60 -sink_clustering_max_diameter 40
export SRAM_CLOCK_LEAVES := tree
endif

# Every layout pads hold with the kit's delay cells as well (HB1xp67 to HB4xp67, barred with the other
# weak cells, which give more delay than a BUFx2 in less area), and its tree and route repairs pad to
# 8 ps, the ECO's margin, rather than 10. With the SRAM checks derated the hold buffers grew, the
# low-power revision's by 697 to 4,187 (332 um2), and the base revision, the 1 GHz grade and the
# low-power revision came to 52.3%, 52.6% and 56.9% of their outlines, over the 52% and 56.5% that
# they are held to (flow runs repair-1-*). make signoff passes these settings on to every revision's
# layout, so they hold for all of them.
export HOLD_SLACK_MARGIN := 8
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The grade still came to 52.04% (flow run repair-2-1ghz), so its global-route repair pads hold to 4 ps
# only and leaves the rest to the ECO, which pads to 8 ps on the routed wires, where the delay cells
# are free too (51.99%, flow run repair-3-1ghz). The compact derivative and the low-power revision,
# held within half a point of 56%, do the same (flow runs stall-3-*).
GRT_HOLD_MARGIN := $(if $(filter 1ghz compact lowpower,$(REVISION)),4)

# Every revision's chains follow its clock tree: gate by gate when they are stitched, and leaf by
# leaf again once the tree stands, because hold repair buffers about one scan hop in four from one
# clock gate's tree to another's and none within a leaf. The ECC derivative took this first; on the
# base revision with the one-step rounds it took the hold cells from 230 to 100 um2 (flow runs
# util-1-base and util-2-base, run record "Utilization after the one-step rounds").
export SCAN_ORDER := clock

FLOORPLAN_INPUTS := $(SYNTH_DIR)/balingen_mmu.v $(FUNC_SDC) flow/config.mk flow/floorplan.py flow/floorplan_setup.tcl \
  flow/pins.tcl flow/macros.tcl flow/channels.tcl flow/taps.tcl flow/spares.tcl flow/power_grid.tcl \
  flow/floorplan_check.tcl flow/scan_replace.tcl
PLACE_INPUTS := $(FLOW_DIR)/floorplan.sha256 flow/scan_stitch.tcl flow/placed_check.tcl \
  flow/placed_timing.tcl $(SHIFT_SDC) $(if $(SCAN_ORDER),flow/scan_plan.tcl)


# The ECC derivative's SRAM clock leaves are placed before the tree, which balances them with the
# registers. Copies hung on the built tree loaded its inner nets with up to 80 um of wire each, and the
# sinks below those nets became the latest (flow run ecc-2 and the layout with chains in tree order).
# Cluster size and slew aim bound the leaves, so their form does not rest on the builder's judgement of room.
ifeq ($(REVISION),ecc)
export SRAM_CLOCK_LEAVES := tree
export CTS_LEAF_ARGS := -sink_clustering_size 32 -max_slew 45
endif

.PHONY: all placed-ir workload-window workload-window-fails power-breakdown power-breakdown-fails group-paths check-final source-change source-change-fails spare-reach period-listing released-layouts released-layouts-fails source synth floorplan place cts grt route final gds eco connections connections-fails metal-eco-fails pictures check-clock-tree \
  check-clock-tree-fails checks check-floorplan check-floorplan-fails slvt-share \
  model lint bench ci signoff clean FORCE views bumps early model-tools \
  equivalence equivalence-fails four-state four-state-fails scan-shift scan-shift-fails loop-paths loop-paths-fails \
  port-compare port-compare-fails \
  reset-paths reset-paths-fails reset-paths-layout idle-power idle-power-fails idle-power-inputs \
  handoff

all: place

# Record the content of a stage's inputs; the file changes only when they do
define content_hash
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_STAMP) $(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Revision sources: the base's own files, or a patched copy of them
BASE_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/macros/*.sv model/*.sv))

source: $(DESIGN_JSON)

ifneq ($(REVISION),base)
$(REVISION_DIR)/source.sha256: FORCE
	$(call content_hash,$(BASE_SOURCES) eco/revision.py $(foreach folder,$(REVISION_PATCHES),$(sort $(wildcard $(folder)/*.patch))))

$(DESIGN_JSON): $(REVISION_DIR)/source.sha256
	python3 eco/revision.py --patches $(REVISION_PATCHES) --out $(REVISION_DIR)
endif

# Synthesis
synth: $(SYNTH_DIR)/balingen_mmu.v

$(SYNTH_DIR)/synth.sha256: $(DESIGN_JSON) FORCE
	$(call content_hash,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES) $(CORE_PERIOD_PS))

$(SYNTH_DIR)/balingen_mmu.v: $(SYNTH_DIR)/synth.sha256
	rm -f $@
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log

# Floorplan: outline, pins, macros, taps, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/balingen_mmu.v FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS),utilization=$(UTILIZATION) core=$(CORE_SIZE) $(CORE_PERIOD_PS)$(FLOORPLAN_BANK_ARGS))

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	python3 flow/floorplan.py --netlist $(SYNTH_DIR)/balingen_mmu.v --platform $(PLATFORM_DIR) \
	  --utilization $(UTILIZATION) $(if $(CORE_SIZE),--core-size $(CORE_SIZE)) $(FLOORPLAN_BANK_ARGS)--out $(FLOW_DIR)/floorplan
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/balingen_mmu.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

# Placement: stitching, global placement with its checks, detailed placement and timing
place: $(RESULTS)/3_place.odb

$(FLOW_DIR)/place.sha256: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_hash,$(PLACE_INPUTS),$(SCAN_ORDER))

$(RESULTS)/3_place.odb: $(FLOW_DIR)/place.sha256
	rm -f $(RESULTS)/3_*
	$(FLOW_MAKE) do-place
	cat $(REPORTS)/3_placed_timing.rpt

# Clock tree: SRAM clock leaves, constraints read again on the tree, repair at both corners
CTS_INPUTS := $(FLOW_DIR)/place.sha256 flow/layout.mk flow/cts_setup.tcl flow/cts_repair.tcl \
  flow/timing_summary.tcl flow/link_liberty.py $(FUNC_SDC) $(if $(SCAN_ORDER),flow/scan_order.tcl) \
  $(if $(SRAM_CLOCK_LEAVES),flow/sram_clock_leaves.tcl)

# The slow corner links the RVT SIMPLE cells from a copy that also has the fast file's
# unconditional XOR2, XNOR2 and HA arcs, so the fast corner keeps them
SIMPLE_RVT_LINK_LIB := $(FLOW_DIR)/liberty/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib

$(SIMPLE_RVT_LINK_LIB): flow/link_liberty.py
	@mkdir -p $(dir $@)
	python3 flow/link_liberty.py --link $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  --corner $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz --out $@ \
	  > $(FLOW_DIR)/link_liberty.log || { cat $(FLOW_DIR)/link_liberty.log; exit 1; }
	tail -1 $(FLOW_DIR)/link_liberty.log

cts: $(RESULTS)/4_cts.odb

$(FLOW_DIR)/cts.sha256: $(RESULTS)/3_place.odb FORCE
	$(call content_hash,$(CTS_INPUTS),$(CTS_LEAF_ARGS)$(if $(SCAN_ORDER), scan=$(SCAN_ORDER))$(if $(SRAM_CLOCK_LEAVES), sram=$(SRAM_CLOCK_LEAVES))$(if $(HOLD_DELAY_CELLS), hold=$(HOLD_SLACK_MARGIN) $(HOLD_DELAY_CELLS)))

$(RESULTS)/4_cts.odb: $(FLOW_DIR)/cts.sha256 | $(SIMPLE_RVT_LINK_LIB)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_MAKE) do-cts
	cat $(REPORTS)/4_cts_timing.rpt

# Global route with repair and its checks
GRT_INPUTS := $(FLOW_DIR)/cts.sha256 flow/global_route_check.tcl

grt: $(RESULTS)/5_1_grt.odb

$(FLOW_DIR)/grt.sha256: $(RESULTS)/4_cts.odb FORCE
	$(call content_hash,$(GRT_INPUTS),$(GRT_HOLD_MARGIN))

$(RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt.sha256
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT_MAKE) $(if $(GRT_HOLD_MARGIN),HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN)) do-5_1_grt
	cat $(REPORTS)/5_global_route_check.rpt

# Detailed route and filler cells
ROUTE_INPUTS := $(FLOW_DIR)/grt.sha256 flow/route_check.tcl

route: $(RESULTS)/5_route.odb

$(FLOW_DIR)/route.sha256: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_hash,$(ROUTE_INPUTS))

$(RESULTS)/5_route.odb: $(FLOW_DIR)/route.sha256
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cat $(REPORTS)/5_route_check.rpt

# Final report on extracted wires at both corners, with the final DEF and netlist
FINAL_INPUTS := $(FLOW_DIR)/route.sha256 flow/layer_rc.tcl flow/final_timing.tcl

final: $(RESULTS)/6_final.odb

$(FLOW_DIR)/final.sha256: $(RESULTS)/5_route.odb FORCE
	$(call content_hash,$(FINAL_INPUTS))

$(RESULTS)/6_final.odb: $(FLOW_DIR)/final.sha256
	rm -f $(RESULTS)/6_*
	$(LAYOUT_MAKE) do-finish
	cat $(REPORTS)/6_final_timing.rpt

# Scripted ECO on the routed database for the last setup and hold misses, or for ends under
# a margin given in ps. Its output, repaired or not, is the final layout.
# Every ECO pads the ends under 8 ps of hold, the margin that the released layouts kept. With the mended
# RTL and the SRAM checks derated, the ECN revision's routed hold came to +1.4 ps at a credit FIFO word
# and the compact derivative's to +6.8 ps at FF (flow runs repair-1-ecn and repair-1-compact); the
# low-power revision (3.6 ps, flow run lowpower-1) and the ECC derivative (4.1 ps, flow run ecc-1) took
# the same margin before.
ECO_HOLD_MARGIN ?= 8

# The flow does not time a reset's assertion through a synchronizer's clear, which only make
# reset-paths does. The ECC derivative's first trial had core_rst_n reach deq_valid 14.8 ps after its
# 611 ps bound at SS (flow run ecc-1), so its ECO times and repairs those paths too, with 10 ps to
# spare, since a repair to the bound alone left +0.3 ps. The compact derivative's layout of the mended
# RTL had it 15.6 ps late (the clean-checkout run of commit 3de1161), and with the scheduler's stall
# mend the base revision's was 4.4 ps late, the ECN revision's 39.7 ps and the 1 GHz grade's reach of
# crd_out_valid 24.6 ps (flow runs stall-1-*), so every layout's ECO does the same.
ECO_RESET_ARCS := 1
ECO_SETUP_MARGIN := 10

eco: $(FINAL)/6_final.odb

ifeq ($(REVISION),metal_fix)
# The metal fix has no layout stages of its own: its ECO stage changes the wiring of the base
# revision's final layout by the connection list, which eco/metal_fix/connections.py generates
BASE_FINAL := $(BUILD)/flow/results/asap7/balingen_mmu/base_final
METAL_ECO_INPUTS := eco/metal_fix/connections.tcl flow/metal_eco.tcl flow/timing_summary.tcl flow/layer_rc.tcl
METAL_ECO_REPORT := $(FLOW_DIR)/reports/asap7/balingen_mmu/$(REVISION)_final/7_metal_eco.rpt

$(FLOW_DIR)/eco.sha256: FORCE
	$(MAKE) --no-print-directory REVISION=base eco
	$(call content_hash,$(BASE_FINAL)/6_final.def $(BASE_FINAL)/6_final.spef $(METAL_ECO_INPUTS))

$(FINAL)/6_final.odb: $(FLOW_DIR)/eco.sha256 | $(SIMPLE_RVT_LINK_LIB)
	rm -rf $(FINAL) $(FLOW_DIR)/floorplan
	mkdir -p $(FINAL)
	cp -r $(BUILD)/flow/floorplan $(FLOW_DIR)/floorplan
	ECO_IN=$(abspath $(BASE_FINAL)) ECO_CONNECTIONS=$(CURDIR)/eco/metal_fix/connections.tcl ECO_OUT=$(abspath $(FINAL)) \
	  $(FINAL_RUN) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=7_metal_eco > $(FLOW_DIR)/metal_eco.log 2>&1
	@if grep -E "^\[ERROR|^Error" $(FLOW_DIR)/metal_eco.log || ! test -f $(FINAL)/6_final.v; then \
	  tail -20 $(FLOW_DIR)/metal_eco.log; rm -f $(FINAL)/6_final.odb; echo "metal ECO: FAIL"; exit 1; fi
	head -12 $(METAL_ECO_REPORT)

# Show that the ECO stage stops where a moved pin's driver is not the one the list names,
# as it would for a list written from another layout
metal-eco-fails: $(FINAL)/6_final.odb
	mkdir -p $(CASES)/metal_eco/out
	awk '/^eco_move/ && !done { $$3 = "{u_core_reset_sync.stage1_q$$_DFF_PN0_/QN}"; done = 1 } { print }' \
	  eco/metal_fix/connections.tcl > $(CASES)/metal_eco/connections.tcl
	ECO_IN=$(abspath $(BASE_FINAL)) ECO_CONNECTIONS=$(abspath $(CASES)/metal_eco/connections.tcl) \
	  ECO_OUT=$(abspath $(CASES)/metal_eco/out) $(FINAL_RUN) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=7_metal_eco_fails > $(CASES)/metal_eco/run.log 2>&1; true
	grep "FLW-0966" $(CASES)/metal_eco/run.log
	test ! -f $(CASES)/metal_eco/out/6_final.odb

# Show that the connection list's generator stops on a reset gate that feeds another register,
# on a counter clocked through a clock gate and on a revision bit that drives no logic
connections-fails: $(BASE_FINAL)/6_final.odb
	python3 tests/cases/make_bad_connections.py --netlist $(BASE_FINAL)/6_final.v \
	  --connections eco/metal_fix/connections.tcl --out $(CASES)/connections
	for case in shared_gate gated_counter idle_revision_bit; do \
	  python3 eco/metal_fix/connections.py --netlist $(CASES)/connections/$$case.v --def $(BASE_FINAL)/6_final.def \
	    --out $(CASES)/connections/$$case.tcl > $(CASES)/connections/$$case.log 2>&1; test $$? -ne 0 || exit 1; \
	  tail -1 $(CASES)/connections/$$case.log; \
	done
	grep -q "also reaches" $(CASES)/connections/shared_gate.log || { echo "missed: shared gate"; exit 1; }
	grep -q "is clocked through clock gate" $(CASES)/connections/gated_counter.log || { echo "missed: gated counter"; exit 1; }
	grep -q "drives no logic" $(CASES)/connections/idle_revision_bit.log || { echo "missed: idle revision bit"; exit 1; }

# Write the connection list again from the base revision's final layout
connections: $(BASE_FINAL)/6_final.odb
	python3 eco/metal_fix/connections.py --netlist $(BASE_FINAL)/6_final.v --def $(BASE_FINAL)/6_final.def \
	  --out eco/metal_fix/connections.tcl
else
$(FLOW_DIR)/eco.sha256: $(RESULTS)/6_final.odb FORCE
	$(call content_hash,$(FLOW_DIR)/final.sha256 flow/eco.tcl flow/timing_summary.tcl flow/layer_rc.tcl,margins=$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)$(if $(ECO_RESET_ARCS), reset arcs))

$(FINAL)/6_final.odb: $(FLOW_DIR)/eco.sha256
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RESET_ARCS=$(ECO_RESET_ARCS) ECO_OUT=$(abspath $(FINAL)) \
	  $(LAYOUT_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	touch $(FINAL)/6_final.*
	cat $(REPORTS)/7_eco.rpt
endif

# GDS of the final layout, merged with the macros' layouts
gds: $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(FINAL)/6_final.odb
	rm -f $@
	mkdir -p $(FLOW_DIR)/logs/asap7/balingen_mmu/$(REVISION)_final
	$(FINAL_MAKE) do-gds

# Pictures of the final layout and of the global route's congestion; the metal fix has no global
# route of its own, so its congestion is the base revision's
pictures: $(LAYOUT_PICTURE) $(if $(filter metal_fix,$(REVISION)),,$(CONGESTION_PICTURE))

# A layout that stops at global route, as a trial of a floorplan does, is drawn with PICTURE_STAGE=grt
PICTURE_STAGE ?= final
LAYOUT_PICTURE_DB = $(if $(filter grt,$(PICTURE_STAGE)),$(RESULTS)/5_1_grt,$(FINAL)/6_final)

$(LAYOUT_PICTURE): $(LAYOUT_PICTURE_DB).odb flow/pictures.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_KIND=layout PICTURE_DEF=$(LAYOUT_PICTURE_DB).def \
	  PICTURE_FILE=$(CURDIR)/$@ $(PICTURE_COMMAND) flow/pictures.tcl > $(FLOW_DIR)/layout_picture.log 2>&1

$(CONGESTION_PICTURE): $(RESULTS)/5_1_grt.odb flow/pictures.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_KIND=congestion PICTURE_DEF=$(RESULTS)/5_1_grt.def \
	  PICTURE_FILE=$(CURDIR)/$@ $(PICTURE_COMMAND) flow/pictures.tcl > $(FLOW_DIR)/congestion_picture.log 2>&1

# Clock tree skew and insertion at both corners, against the plan's target at SS, which the 1 GHz
# grade scales with its period
CLOCK_SKEW_TARGET ?= $(if $(filter 1ghz,$(REVISION)),36,40)
CLOCK_CHECK_STAGE ?= 6_final

# A layout that is not yet final is checked at its tree stage (CLOCK_CHECK_STAGE=4_cts)
CLOCK_CHECK_DIR = $(if $(filter 6_final,$(CLOCK_CHECK_STAGE)),$(FINAL),$(RESULTS))
CLOCK_CHECK_RUN = $(if $(filter 6_final,$(CLOCK_CHECK_STAGE)),$(FINAL_RUN),$(LAYOUT_RUN))

check-clock-tree: $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_STAGE).odb
	CLOCK_CHECK_STAGE=$(CLOCK_CHECK_STAGE) CLOCK_SKEW_TARGET=$(CLOCK_SKEW_TARGET) \
	  $(CLOCK_CHECK_RUN) RUN_SCRIPT=$(CURDIR)/tests/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	  > $(FLOW_DIR)/check_clock_tree.log 2>&1 || { grep -E "^(core|mac)_clk|^ |FAIL|Error" $(FLOW_DIR)/check_clock_tree.log; exit 1; }
	grep -E "^(core|mac)_clk|^ |PASS" $(FLOW_DIR)/check_clock_tree.log

# Show that the clock tree check fails where the target is tighter than the tree
check-clock-tree-fails: $(FINAL)/$(CLOCK_CHECK_STAGE).odb
	mkdir -p $(BUILD)/cases
	CLOCK_CHECK_STAGE=$(CLOCK_CHECK_STAGE) CLOCK_SKEW_TARGET=10 \
	  $(FINAL_RUN) RUN_SCRIPT=$(CURDIR)/tests/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_tight \
	  > $(BUILD)/cases/clock_tree_tight.log 2>&1; test $$? -ne 0
	grep "^FAIL clock tree: core_clk skew" $(BUILD)/cases/clock_tree_tight.log

# Project checks on the placed design
checks: check-floorplan check-floorplan-fails slvt-share

check-floorplan: $(RESULTS)/3_place.odb
	python3 tests/check_floorplan.py --def $(RESULTS)/3_place.def --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.tcl --config flow/config.mk$(CHECK_BANK_ARGS)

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
	grep -q "1 spare flops are on a chain" $(BUILD)/cases/bad_floorplan.log || { echo "missed: spare flop on a chain"; exit 1; }

# Hold the synthesized and the placed netlist to the SLVT share
slvt-share: $(RESULTS)/3_place.odb
	python3 tests/check_slvt_share.py $(SYNTH_DIR)/balingen_mmu.v
	python3 tests/check_slvt_share.py $(RESULTS)/3_place.def

# Verification on the netlists: equivalence, four-state reset and scan shift
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CASES := $(BUILD)/cases

# Equivalence of the last netlist through placement with the RTL, guided by the synthesis stages.
# The checker refuses paths through symbolic links, so the run folder is resolved.
EQ_NETLIST ?= $(RESULTS)/3_place.v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR = $(realpath $(BUILD))/eq
EQ_WALL ?= 1800
EQUIVALENCE = tools/equivalence.sh --hints $(EQ_HINTS) --wall $(EQ_WALL) --threads $(THREADS)$(if $(filter ecc,$(REVISION)), --bank-macro $(BANK_MACRO))

.PHONY: equivalence equivalence-fails four-state four-state-fails scan-shift scan-shift-fails

equivalence:
	$(EQUIVALENCE) --netlist $(EQ_NETLIST) --out $(EQ_DIR)/place $(RTL_FILES)

# Show that equivalence fails on a netlist with one register rewired
equivalence-fails:
	python3 tests/cases/make_bad_netlist.py --netlist $(EQ_NETLIST) --out $(CASES)/equivalence
	$(EQUIVALENCE) --netlist $(CASES)/equivalence/bad_netlist.v --out $(EQ_DIR)/bad $(RTL_FILES) \
	  > $(CASES)/equivalence/run.log 2>&1; test $$? -eq 1
	tail -4 $(CASES)/equivalence/run.log
	grep -q "FAIL, not equivalent" $(CASES)/equivalence/run.log || { echo "missed: not equivalent"; exit 1; }

# Four-state reset simulation of the RTL; only the clock gate's and tie cells' models come from the kit
FOUR_STATE_SOURCES = $(RTL_FILES) $(MACRO_MODELS) \
  tests/four_state/four_state_tb.sv

FOUR_STATE_CELLS = --cells $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --cells $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

four-state:
	tools/simulate.sh --top four_state_tb --log $(BUILD)/four_state/simulation.log \
	  $(FOUR_STATE_CELLS) $(FOUR_STATE_SOURCES)

# Show that the four-state test fails when a control output's register is left unreset
four-state-fails:
	python3 tests/cases/make_bad_four_state.py --out $(CASES)/four_state
	tools/simulate.sh --top four_state_tb --log $(CASES)/four_state/simulation.log \
	  $(FOUR_STATE_CELLS) \
	  $(patsubst rtl/mmu_config.sv,$(CASES)/four_state/mmu_config.sv,$(FOUR_STATE_SOURCES)); \
	  test $$? -eq 1
	grep -q "control outputs unknown after reset" $(CASES)/four_state/simulation.log \
	  || { echo "missed: unknown rsp_valid"; exit 1; }

# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(FINAL)/6_final.v
SCAN_SHIFT = python3 tests/scan_shift/scan_shift.py --simulator tools/simulate.sh --cell-models $(CELL_MODELS) \
  --macros $(MACRO_MODELS)

scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(BUILD)/scan_shift

# Show that the scan shift fails on a netlist with one chain looped, one flop held and a spare flop on a chain
scan-shift-fails:
	python3 tests/cases/make_bad_scan_chain.py --netlist $(SCAN_NETLIST) --cell-models $(CELL_MODELS) \
	  --out $(CASES)/scan_shift
	$(SCAN_SHIFT) --netlist $(CASES)/scan_shift/bad_scan_chain.v --out $(CASES)/scan_shift \
	  > $(CASES)/scan_shift/run.log 2>&1; test $$? -eq 1
	grep "chain" $(CASES)/scan_shift/run.log
	for chain in 3 7; do \
	  grep -q "^scan_shift: FAIL chain $$chain:" $(CASES)/scan_shift/run.log || { echo "missed: chain $$chain"; exit 1; }; \
	done
	test $$(grep -c "^scan_shift: FAIL chain" $(CASES)/scan_shift/run.log) -eq 2
	grep -q "^scan_shift: FAIL, 1 spare flops are on a chain" $(CASES)/scan_shift/run.log || { echo "missed: spare flop"; exit 1; }

# The locked testbench's runs traced at the ports, on the compact derivative's, the low-power
# revision's and the ECC derivative's sources, and compared edge by edge: the low-power revision
# against the compact derivative, and the ECC derivative against the low-power revision. The one
# difference allowed is BLOCK_ID's revision field in rsp_data, and the ECC derivative's trace may
# run on past the reference's end by the edges of its bench's closing reads of the two error
# counters, at most 24, which are not compared; the bench's model checks that both read 0. Each
# run takes the locked bench's
# arguments, so the ECC derivative's mac_reset run leaves its ECC cases out. Four runs go side by
# side, each on one thread.
PORT_TRACE_DIR := $(BUILD)/port_trace
PORT_RUNS ?= $(shell python3 tests/port_trace/bench_run.py --design design.json --list)
PORT_REVISIONS := compact lowpower ecc
comma := ,
PORT_TRACES = $(foreach run,$(PORT_RUNS),$(foreach revision,$(PORT_REVISIONS),$(PORT_TRACE_DIR)/$(run)/$(revision).trace))

# Trace one run: the design folder, the trace file and the run's name
port_trace = tools/simulate.sh --top balingen_mmu_tb --log $(2:.trace=.log) --zero-start --build-threads 1 \
  $(FOUR_STATE_CELLS) --show "^BENCH|^summary" --plusarg +port_trace=$(2) \
  $$(python3 tests/port_trace/bench_run.py --design $(1)/design.json --runs-from design.json --run $(3)) tests/port_trace/port_trace.sv

compare_ports = python3 tests/port_trace/compare_ports.py --name $(3) --reference $(1) --revision $(2) \
  $(if $(4),--pair $(4))

$(PORT_TRACE_DIR)/%.trace: FORCE
	@mkdir -p $(dir $@)
	$(call port_trace,$(BUILD)/$(notdir $*),$@,$(patsubst %/,%,$(dir $*)))

# A run that the locked testbench fails is compared all the same when it fails alike, with the same
# first failure line, on every revision; the failure itself is sign-off's to judge.
port-compare:
	@start=$$(date +%s); \
	for revision in $(PORT_REVISIONS); do $(MAKE) --no-print-directory REVISION=$$revision source || exit 1; done; \
	rm -rf $(PORT_TRACE_DIR); \
	$(MAKE) --no-print-directory -j 4 $(PORT_TRACES) || { echo "port-compare: FAIL a simulation did not run"; exit 1; }; \
	failed=""; \
	for run in $(PORT_RUNS); do \
	  python3 tests/port_trace/bench_verdicts.py --run-dir $(PORT_TRACE_DIR)/$$run --revisions $(PORT_REVISIONS) \
	    || failed="$$failed $$run"; \
	  $(call compare_ports,$(PORT_TRACE_DIR)/$$run/compact.trace,$(PORT_TRACE_DIR)/$$run/lowpower.trace,$$run) \
	    > $(PORT_TRACE_DIR)/$$run/compare.log || failed="$$failed $$run"; \
	  cat $(PORT_TRACE_DIR)/$$run/compare.log; \
	  $(call compare_ports,$(PORT_TRACE_DIR)/$$run/lowpower.trace,$(PORT_TRACE_DIR)/$$run/ecc.trace,$$run,lowpower$(comma)ecc) \
	    > $(PORT_TRACE_DIR)/$$run/compare_ecc.log || failed="$$failed $$run(ecc)"; \
	  cat $(PORT_TRACE_DIR)/$$run/compare_ecc.log; \
	done; \
	if [ -n "$$failed" ]; then echo "port-compare: FAIL$$failed"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	cat $(PORT_TRACE_DIR)/*/compare.log | awk -v seconds=$$seconds \
	  '/^compare_ports: PASS/ { runs++; cycles += $$4; reads += $$11 } \
	   END { printf "port-compare: PASS %d runs, %d cycles compared, %d BLOCK_ID reads (%d s)\n", runs, cycles, reads, seconds }'; \
	cat $(PORT_TRACE_DIR)/*/compare_ecc.log | awk \
	  '/^compare_ports: PASS/ { runs++; cycles += $$4; reads += $$11 } \
	   END { printf "port-compare: PASS ECC derivative against the low-power revision, %d runs, %d cycles compared, %d BLOCK_ID reads\n", runs, cycles, reads }'

# Show that the comparison fails on a copy of the revision's RTL whose port round robin turns the
# other way. That order is legal, and the testbench passes it. Then show the ECC pair's allowance
# for the bench's closing counter reads failing on too many edges and on an unparsed one.
PORT_CASE := $(CASES)/port_compare
PORT_CASE_RUN := scheduler

port-compare-fails:
	for revision in $(PORT_REVISIONS); do $(MAKE) --no-print-directory REVISION=$$revision source || exit 1; done
	rm -rf $(PORT_CASE)
	mkdir -p $(PORT_CASE)
	cp -r $(BUILD)/lowpower/source $(PORT_CASE)/source
	sed 's|$(BUILD)/lowpower/source|$(PORT_CASE)/source|' $(BUILD)/lowpower/design.json > $(PORT_CASE)/design.json
	sed -i "s/32'(last_port) + step/32'(last_port) - step/" $(PORT_CASE)/source/rtl/mmu_scheduler.sv
	test $$(diff $(BUILD)/lowpower/source/rtl/mmu_scheduler.sv $(PORT_CASE)/source/rtl/mmu_scheduler.sv | grep -c "^>") -eq 2
	$(call port_trace,$(BUILD)/compact,$(PORT_CASE)/compact.trace,$(PORT_CASE_RUN))
	$(call port_trace,$(PORT_CASE),$(PORT_CASE)/lowpower.trace,$(PORT_CASE_RUN)) \
	  || echo "port-compare-fails: the simulation of the case failed as well"
	$(call compare_ports,$(PORT_CASE)/compact.trace,$(PORT_CASE)/lowpower.trace,$(PORT_CASE_RUN)) \
	  > $(PORT_CASE)/compare.log; test $$? -eq 1
	cat $(PORT_CASE)/compare.log
	grep -q "^compare_ports: FAIL $(PORT_CASE_RUN): line [0-9]*, .* edge: deq_data" $(PORT_CASE)/compare.log \
	  || { echo "missed: port order"; exit 1; }
	# The ECC pair's edges after the reference's end: 12 pass, as in the twelve runs; 30, more than
	# the comparison allows, fail, as does a line there that is not a trace edge
	head -n -12 $(PORT_CASE)/compact.trace > $(PORT_CASE)/tail_12.trace
	head -n -30 $(PORT_CASE)/compact.trace > $(PORT_CASE)/tail_30.trace
	cat $(PORT_CASE)/compact.trace > $(PORT_CASE)/tail_bad.trace; echo "1.000 core broken" >> $(PORT_CASE)/tail_bad.trace
	$(call compare_ports,$(PORT_CASE)/tail_12.trace,$(PORT_CASE)/compact.trace,tail-12,lowpower$(comma)ecc) \
	  | tee $(PORT_CASE)/tail.log | grep -q "^compare_ports: PASS tail-12: .*; 12 edges of the ECC bench's closing" \
	  || { cat $(PORT_CASE)/tail.log; echo "missed: 12 edges past the reference"; exit 1; }
	$(call compare_ports,$(PORT_CASE)/tail_30.trace,$(PORT_CASE)/compact.trace,tail-30,lowpower$(comma)ecc) \
	  > $(PORT_CASE)/tail.log; test $$? -eq 1
	cat $(PORT_CASE)/tail.log
	grep -q "^compare_ports: FAIL tail-30: tail_30.trace has [0-9]* lines, compact.trace has" $(PORT_CASE)/tail.log \
	  || { echo "missed: 30 edges past the reference"; exit 1; }
	$(call compare_ports,$(PORT_CASE)/compact.trace,$(PORT_CASE)/tail_bad.trace,tail-bad,lowpower$(comma)ecc) \
	  > $(PORT_CASE)/tail.log; test $$? -eq 1
	cat $(PORT_CASE)/tail.log
	grep -q "^compare_ports: FAIL tail-bad: tail_bad.trace line [0-9]*: cannot parse" $(PORT_CASE)/tail.log \
	  || { echo "missed: an unparsed line past the reference"; exit 1; }
	# A run that fails on one revision and not on another, and one without a verdict, fail too
	mkdir -p $(PORT_CASE)/verdicts/mixed
	for revision in $(PORT_REVISIONS); do echo "BENCH FAIL [random] edge 10, 11: packet response" > $(PORT_CASE)/verdicts/mixed/$$revision.log; done
	echo "BENCH PASS" > $(PORT_CASE)/verdicts/mixed/ecc.log
	python3 tests/port_trace/bench_verdicts.py --run-dir $(PORT_CASE)/verdicts/mixed --revisions $(PORT_REVISIONS) \
	  > $(PORT_CASE)/verdicts.log; test $$? -eq 1
	cat $(PORT_CASE)/verdicts.log
	grep -q "^port-compare: FAIL mixed on ecc: BENCH PASS" $(PORT_CASE)/verdicts.log || { echo "missed: verdicts that differ"; exit 1; }
	echo "test start" > $(PORT_CASE)/verdicts/mixed/ecc.log
	python3 tests/port_trace/bench_verdicts.py --run-dir $(PORT_CASE)/verdicts/mixed --revisions $(PORT_REVISIONS) \
	  > $(PORT_CASE)/verdicts.log; test $$? -eq 1
	grep -q "^port-compare: FAIL mixed on ecc: no verdict" $(PORT_CASE)/verdicts.log || { echo "missed: a run without a verdict"; exit 1; }


# Design review V5: both error counters of the ECC derivative at 0xFFFF. Counting each up to 0xFFFE takes
# 65,534 injected errors, about 280,000 edges, so these cases run apart from the bench's twelve runs, which
# together stay under sign-off's 40 seconds: one run of the derivative's bench in the simulator, from the
# built sources as they stand (a fault planted there is not undone).
ECC_SATURATION_LOG := $(BUILD)/ecc/saturation/simulation.log
ECC_SATURATION_ARGS := +test=ecc +ecc=saturate +watchdog_us=1000 +period_ns=1.111

ecc-saturation:
	@test -s $(BUILD)/ecc/design.json || { echo "ecc-saturation: FAIL no built sources of the ECC derivative"; exit 1; }
	@start=$$(date +%s); \
	tools/simulate.sh --top balingen_mmu_tb --log $(ECC_SATURATION_LOG) --zero-start --build-threads 1 $(FOUR_STATE_CELLS) \
	  --show "^BENCH|^test ecc: (after|both|saturation)" \
	  $$(python3 tests/port_trace/bench_run.py --design $(BUILD)/ecc/design.json --plusargs "$(ECC_SATURATION_ARGS)"); \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(ECC_SATURATION_LOG) \
	   && grep -q "^test ecc: ECC: both counters step from 0xFFFE to 0xFFFF.* passed" $(ECC_SATURATION_LOG); then \
	  echo "ecc-saturation: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ecc-saturation: FAIL (see $(ECC_SATURATION_LOG))"; exit 1; \
	fi

# RTL lint, with port-only models of the kit cells that the RTL instantiates
LINT_DIR := $(BUILD)/lint
LINT_CELL_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

lint:
	mkdir -p $(LINT_DIR)
	python3 tests/cell_stubs.py $(foreach lib,$(LINT_CELL_LIBS),--lib $(lib)) --cell ICGx1_ASAP7_75t_R \
	  --cell TIEHIx1_ASAP7_75t_R --cell TIELOx1_ASAP7_75t_R --out $(LINT_DIR)/cells.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module balingen_mmu $(RTL_FILES) \
	  $(MACRO_MODELS) $(LINT_DIR)/cells.v
	@echo "lint: PASS"

# The bench as sign-off runs it
bench: source
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(REVISION_DIR)/signoff_bench

# Protocol models, outside CI
include model/Makefile.inc

model-tools:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }

model model-counterexample: | model-tools

# The macros' timing views with their own power set to zero, for the power check
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

views:
	python3 flow/macro_power_views.py $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --out $(BUILD)/views

# The IR check's feed points at the bump sites, from the routed grid
BUMPS_FILE := signoff/balingen_mmu$(if $(filter compact lowpower lowpower_baseline,$(REVISION)),_compact)_bumps.toml

bumps: $(FINAL)/6_final.odb
	python3 flow/bump_sources.py --def $(FINAL)/6_final.def --out $(BUMPS_FILE)

# Static IR drop of the placed design, fed at the bump sites that sign-off uses. The macros count
# their figures, and the logic is spread at a uniform activity scaled to the low-power revision's
# signed-off logic power.
PLACED_IR_LOGIC_MW ?= 12.16
PLACED_IR_BANK_MW := $(if $(filter ecc,$(REVISION)),2.75,4.0)

placed-ir: $(RESULTS)/3_place.odb
	IR_BUMPS=$(abspath $(BUMPS_FILE)) IR_LOGIC_MW=$(PLACED_IR_LOGIC_MW) IR_BANK_MW=$(PLACED_IR_BANK_MW) \
	  $(LAYOUT_RUN) RUN_SCRIPT=$(CURDIR)/flow/placed_ir.tcl RUN_LOG_NAME_STEM=placed_ir \
	  > $(FLOW_DIR)/placed_ir.log 2>&1 || { tail -20 $(FLOW_DIR)/placed_ir.log; exit 1; }
	cat $(REPORTS)/placed_ir.rpt

# Constraints and taps of the placed design, before routing
early: views $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(REVISION_DIR)/signoff_early

# Continuous integration: each step reports PASS or FAIL and the run ends with a count
CI_SIGNOFF = signoff run signoff/balingen_mmu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
CI_SIGNOFF_ECN = signoff run signoff/balingen_mmu_ecn.toml --only lock,design,bench --out $(BUILD)/ecn/signoff_ci
CI_SIGNOFF_METAL_FIX = signoff run signoff/balingen_mmu_metal_fix.toml --only lock,design,bench \
  --out $(BUILD)/metal_fix/signoff_ci
CI_SIGNOFF_1GHZ = signoff run signoff/balingen_mmu_1ghz.toml --only lock,design,bench --out $(BUILD)/1ghz/signoff_ci
CI_SIGNOFF_COMPACT = signoff run signoff/balingen_mmu_compact.toml --only lock,design,bench \
  --out $(BUILD)/compact/signoff_ci
CI_SIGNOFF_LOWPOWER = signoff run signoff/balingen_mmu_lowpower.toml --only lock,design,bench \
  --out $(BUILD)/lowpower/signoff_ci
# The directed fault cases on every configuration's sources
FAULT_CASES_ALL = for revision in base metal_fix ecn 1ghz compact lowpower ecc; do \
  $(MAKE) --no-print-directory REVISION=\$$revision fault-cases || exit 1; done

CI_SIGNOFF_ECC = signoff run signoff/balingen_mmu_ecc.toml --only lock,design,bench --out $(BUILD)/ecc/signoff_ci

ci:
	tests/ci_steps.sh \
	  "lint=$(MAKE) --no-print-directory lint" \
	  "function=$(MAKE) --no-print-directory views && $(CI_SIGNOFF)" \
	  "metal-fix-function=$(MAKE) --no-print-directory REVISION=metal_fix source && $(CI_SIGNOFF_METAL_FIX)" \
	  "ecn-function=$(MAKE) --no-print-directory REVISION=ecn source && $(CI_SIGNOFF_ECN)" \
	  "1ghz-function=$(MAKE) --no-print-directory REVISION=1ghz source && $(CI_SIGNOFF_1GHZ)" \
	  "compact-function=$(MAKE) --no-print-directory REVISION=compact source && $(CI_SIGNOFF_COMPACT)" \
	  "lowpower-function=$(MAKE) --no-print-directory REVISION=lowpower source && $(CI_SIGNOFF_LOWPOWER)" \
	  "ecc-function=$(MAKE) --no-print-directory REVISION=ecc source && $(CI_SIGNOFF_ECC)" \
	  "ecc-saturation=$(MAKE) --no-print-directory REVISION=ecc source && $(MAKE) --no-print-directory ecc-saturation" \
	  "fault-cases=$(FAULT_CASES_ALL)" \
	  "port-compare=$(MAKE) --no-print-directory port-compare" \
	  "place=$(MAKE) --no-print-directory place" \
	  "equivalence=$(MAKE) --no-print-directory equivalence" \
	  "equivalence-fails=$(MAKE) --no-print-directory equivalence-fails" \
	  "early=$(MAKE) --no-print-directory early" \
	  "floorplan=$(MAKE) --no-print-directory check-floorplan" \
	  "floorplan-fails=$(MAKE) --no-print-directory check-floorplan-fails" \
	  "slvt=$(MAKE) --no-print-directory slvt-share" \
	  "four-state=$(MAKE) --no-print-directory four-state" \
	  "four-state-fails=$(MAKE) --no-print-directory four-state-fails"

# Every stage of the seven configurations to GDS, ECO stages included, the whole sign-off of each, the
# project's own checks on each final layout, the hand-off views, the low-power revision's and the ECC
# derivative's power taken apart with their idle power, and the released configurations' layouts
# compared with release 1.4's. RELEASE=1 asks for the release
# bars, which compare the figures with runs/signoff.csv; RECORD=1 writes them instead (--record).
RELEASE ?=
RECORD ?=
SIGNOFF_FLAGS := $(if $(RELEASE),--release)$(if $(RECORD), --record)

# The plan's utilization and the SLVT share of the final layout. The compact derivative's outline
# is drawn for 56%, and so is the ECC derivative's in release 1.0's outline, so each routed layout
# must land within half a point of it.
UTILIZATION_WITHIN := $(if $(filter compact ecc,$(REVISION)),--within 0.5)

# The floorplan check counts the ECC derivative's half-row macros as its banks
CHECK_BANK_ARGS := $(if $(filter ecc,$(REVISION)), --bank-macro $(BANK_MACRO) --bank-halves 2)

# The low-power revision keeps the compact derivative's outline, drawn for 56%, and every power measure
# removes area, so its routed layout is held to at most half a point over 56%, and a figure more than
# half a point under it is given with its cause. Cells are never added to raise it.
LOWPOWER_BELOW_CAUSE := the outline is the compact derivative's, and the revision's clock gates replace recirculating hold multiplexers
ifneq ($(LOWPOWER_LAYOUT),)
UTILIZATION_WITHIN := --at-most 0.5 --below-cause "$(LOWPOWER_BELOW_CAUSE)"
endif

check-final: $(FINAL)/6_final.odb
	python3 tests/check_floorplan.py --def $(FINAL)/6_final.def --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.tcl --config flow/config.mk$(CHECK_BANK_ARGS) $(UTILIZATION_WITHIN)
	python3 tests/check_slvt_share.py $(FINAL)/6_final.def

# Show that the check fails on a routed layout off its target: the ECN revision held to 56% within 0.05 points
# in the shared outline, the same with no cause for a figure under the window, and the low-power revision over
# a tight window
ECN_FINAL := $(BUILD)/ecn/flow/results/asap7/balingen_mmu/ecn_final
LOWPOWER_FINAL := $(BUILD)/lowpower/flow/results/asap7/balingen_mmu/lowpower_final

check-final-fails:
	mkdir -p $(CASES)
	python3 tests/check_floorplan.py --def $(ECN_FINAL)/6_final.def --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD)/ecn/flow/floorplan/floorplan.tcl --config flow/config.mk --within 0.05 \
	  > $(CASES)/utilization_within.log; test $$? -eq 1
	cat $(CASES)/utilization_within.log
	grep -A1 "^FAIL utilization:" $(CASES)/utilization_within.log | grep -q "routed cells fill" || { echo "missed: utilization"; exit 1; }
	python3 tests/check_floorplan.py --def $(ECN_FINAL)/6_final.def --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD)/ecn/flow/floorplan/floorplan.tcl --config flow/config.mk --at-most 0.05 \
	  > $(CASES)/utilization_at_most.log; test $$? -eq 1
	grep -A1 "^FAIL utilization:" $(CASES)/utilization_at_most.log | grep "no cause is given" || { echo "missed: no cause"; exit 1; }
	python3 tests/check_floorplan.py --def $(LOWPOWER_FINAL)/6_final.def --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD)/lowpower/flow/floorplan/floorplan.tcl --config flow/config.mk --at-most 0.05 \
	  > $(CASES)/utilization_over.log; test $$? -eq 1
	grep -A1 "^FAIL utilization:" $(CASES)/utilization_over.log | grep "by more than 0.05 points" || { echo "missed: over"; exit 1; }

revision_steps = \
  "$(1)-layout=$(MAKE) --no-print-directory REVISION=$(1) synth gds views" \
  "$(1)-signoff=signoff run $(2) $(SIGNOFF_FLAGS)" \
  "$(1)-final=$(MAKE) --no-print-directory REVISION=$(1) check-final" \
  "$(1)-clock-tree=$(MAKE) --no-print-directory REVISION=$(1) check-clock-tree" \
  "$(1)-scan-shift=$(MAKE) --no-print-directory REVISION=$(1) scan-shift" \
  "$(1)-spare-reach=$(MAKE) --no-print-directory REVISION=$(1) spare-reach" \
  "$(1)-reset-paths=$(MAKE) --no-print-directory REVISION=$(1) reset-paths" \
  "$(1)-handoff=$(MAKE) --no-print-directory REVISION=$(1) handoff"

signoff:
	tests/ci_steps.sh \
	  $(call revision_steps,base,signoff/balingen_mmu.toml) \
	  $(call revision_steps,metal_fix,signoff/balingen_mmu_metal_fix.toml) \
	  $(call revision_steps,ecn,signoff/balingen_mmu_ecn.toml) \
	  $(call revision_steps,1ghz,signoff/balingen_mmu_1ghz.toml) \
	  $(call revision_steps,compact,signoff/balingen_mmu_compact.toml) \
	  $(call revision_steps,lowpower,signoff/balingen_mmu_lowpower.toml) \
	  $(call revision_steps,ecc,signoff/balingen_mmu_ecc.toml) \
	  "ecc-power-breakdown=$(MAKE) --no-print-directory REVISION=ecc power-breakdown" \
	  "ecc-idle-power=$(MAKE) --no-print-directory REVISION=ecc idle-power" \
	  "ecc-loop-paths=$(MAKE) --no-print-directory REVISION=ecc loop-paths" \
	  "ecc-four-state=$(MAKE) --no-print-directory REVISION=ecc four-state" \
	  "ecc-saturation=$(MAKE) --no-print-directory ecc-saturation" \
	  "fault-cases=$(FAULT_CASES_ALL)" \
	  "lowpower-workload-window=$(MAKE) --no-print-directory workload-window" \
	  "lowpower-power-breakdown=$(MAKE) --no-print-directory REVISION=lowpower power-breakdown" \
	  "compact-idle-power=$(MAKE) --no-print-directory REVISION=compact idle-power" \
	  "lowpower-idle-power=$(MAKE) --no-print-directory REVISION=lowpower idle-power" \
	  "idle-power-fails=$(MAKE) --no-print-directory REVISION=lowpower idle-power-fails" \
	  "power-breakdown-fails=$(MAKE) --no-print-directory REVISION=lowpower power-breakdown-fails" \
	  "workload-window-fails=$(MAKE) --no-print-directory workload-window-fails" \
	  "port-compare-fails=$(MAKE) --no-print-directory port-compare-fails" \
	  "lowpower-loop-paths=$(MAKE) --no-print-directory REVISION=lowpower loop-paths" \
	  "lowpower-four-state=$(MAKE) --no-print-directory REVISION=lowpower four-state" \
	  "released-layouts=$(MAKE) --no-print-directory released-layouts" \
	  "released-layouts-fails=$(MAKE) --no-print-directory released-layouts-fails" \
	  "handoff-pins=$(MAKE) --no-print-directory handoff-pins" \
	  "handoff-pins-fails=$(MAKE) --no-print-directory handoff-pins-fails" \
	  "handoff-order-fails=$(MAKE) --no-print-directory REVISION=compact handoff-order-fails" \
	  "check-final-fails=$(MAKE) --no-print-directory check-final-fails" \
	  "reset-paths-fails=$(MAKE) --no-print-directory REVISION=ecn reset-paths-fails" \
	  "metal-eco-fails=$(MAKE) --no-print-directory REVISION=metal_fix metal-eco-fails" \
	  "connections-fails=$(MAKE) --no-print-directory REVISION=metal_fix connections-fails" \
	  "loop-paths=$(MAKE) --no-print-directory REVISION=ecn loop-paths" \
	  "1ghz-loop-paths=$(MAKE) --no-print-directory REVISION=1ghz loop-paths" \
	  "1ghz-four-state=$(MAKE) --no-print-directory REVISION=1ghz four-state" \
	  "compact-loop-paths=$(MAKE) --no-print-directory REVISION=compact loop-paths" \
	  "compact-four-state=$(MAKE) --no-print-directory REVISION=compact four-state" \
	  "source-change=$(MAKE) --no-print-directory source-change" \
	  "source-change-fails=$(MAKE) --no-print-directory source-change-fails" \
	  "handoff-sdc-fails=$(MAKE) --no-print-directory handoff-sdc-fails" \
	  "scan-shift-fails=$(MAKE) --no-print-directory scan-shift-fails" \
	  "four-state=$(MAKE) --no-print-directory four-state" \
	  "four-state-fails=$(MAKE) --no-print-directory four-state-fails"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(if $(filter-out base,$(REVISION)),$(REVISION_DIR))

# Distance from each register of the final layout to its nearest spare island
spare-reach: $(FINAL)/6_final.odb
	python3 flow/spare_reach.py --def $(FINAL)/6_final.def | tail -1

# The 1 GHz grade's RTL against the metal fix's, and the compact derivative's against the ECN
# revision's: the revision field's constant is the one change allowed. The low-power revision's RTL
# against the ECN revision's: the constant and the power changes that eco/lowpower/source_changes.txt
# names with their reasons, each once.
REVISION_CONSTANT := ^  localparam logic \[7:0\] REVISION = 8'h[0-9A-Fa-f]{2};$$
SOURCE_CHANGE = python3 tests/check_source_change.py --allow "$(REVISION_CONSTANT)"

source-change:
	for revision in metal_fix 1ghz ecn compact lowpower; do $(MAKE) --no-print-directory REVISION=$$revision source || exit 1; done
	$(SOURCE_CHANGE) --reference $(BUILD)/metal_fix/source/rtl --revision $(BUILD)/1ghz/source/rtl
	$(SOURCE_CHANGE) --reference $(BUILD)/ecn/source/rtl --revision $(BUILD)/compact/source/rtl
	$(SOURCE_CHANGE) --changes eco/lowpower/source_changes.txt --reference $(BUILD)/ecn/source/rtl \
	  --revision $(BUILD)/lowpower/source/rtl

# Show that the comparison fails on a copy of the grade's RTL with one more change, in the scheduler
source-change-fails: source-change
	rm -rf $(CASES)/source_change
	mkdir -p $(CASES)/source_change
	cp -r $(BUILD)/1ghz/source/rtl $(CASES)/source_change/rtl
	sed -i '0,/1'"'"'b0/s//1'"'"'b1/' $(CASES)/source_change/rtl/mmu_scheduler.sv
	$(SOURCE_CHANGE) --reference $(BUILD)/metal_fix/source/rtl --revision $(CASES)/source_change/rtl \
	  > $(CASES)/source_change/run.log; test $$? -eq 1
	cat $(CASES)/source_change/run.log
	grep -q "FAIL mmu_scheduler.sv" $(CASES)/source_change/run.log || { echo "missed: scheduler change"; exit 1; }
	rm -rf $(CASES)/source_change/lowpower
	mkdir -p $(CASES)/source_change/lowpower
	cp -r $(BUILD)/lowpower/source/rtl $(CASES)/source_change/lowpower/rtl
	sed -i '0,/1'"'"'b0/s//1'"'"'b1/' $(CASES)/source_change/lowpower/rtl/mmu_scheduler.sv
	$(SOURCE_CHANGE) --changes eco/lowpower/source_changes.txt --reference $(BUILD)/ecn/source/rtl \
	  --revision $(CASES)/source_change/lowpower/rtl > $(CASES)/source_change/lowpower/run.log; test $$? -eq 1
	grep "FAIL" $(CASES)/source_change/lowpower/run.log
	grep -q "FAIL mmu_scheduler.sv" $(CASES)/source_change/lowpower/run.log || { echo "missed: scheduler change"; exit 1; }

# Worst setup path at SS and hold path at FF of each group (the loops, clock-gate enables, ports,
# crossings, the bank crossbar, else the endpoint's unit) at global route (PATHS_AT=grt, on the
# router's estimates) or on the final layout (PATHS_AT=final), over endpoints under PATHS_SLACK_MAX ps
PATHS_AT ?= grt
PATHS_SLACK_MAX ?= 200
GROUP_PATHS_REPORT = $(if $(filter grt,$(PATHS_AT)),$(REPORTS),$(FLOW_DIR)/reports/asap7/balingen_mmu/$(REVISION)_final)/group_paths_$(PATHS_AT).rpt

group-paths: $(if $(filter grt,$(PATHS_AT)),$(RESULTS)/5_1_grt.odb,$(FINAL)/6_final.odb)
	rm -f $(GROUP_PATHS_REPORT)
	GROUP_PATHS_STAGE=$(PATHS_AT) GROUP_PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	  $(if $(filter grt,$(PATHS_AT)),$(LAYOUT_MAKE) run,$(FINAL_RUN)) RUN_SCRIPT=$(CURDIR)/flow/group_paths.tcl \
	  RUN_LOG_NAME_STEM=group_paths_$(PATHS_AT) > $(FLOW_DIR)/group_paths_$(PATHS_AT).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/group_paths_$(PATHS_AT).log; exit 1; }
	cat $(GROUP_PATHS_REPORT)

# Endpoints of the final layout under zero at the period in PERIOD_PS, grouped, for a speed grade
PERIOD_PS ?= 1000

period-listing: $(FINAL)/6_final.odb
	CORE_PERIOD_PS=$(PERIOD_PS) $(FINAL_RUN) RUN_SCRIPT=$(CURDIR)/flow/period_listing.tcl \
	  RUN_LOG_NAME_STEM=period_listing > $(FLOW_DIR)/period_listing.log 2>&1 || { tail -20 $(FLOW_DIR)/period_listing.log; exit 1; }
	grep -E "^period listing|^(setup|hold) at|^  [a-z]" $(FLOW_DIR)/reports/asap7/balingen_mmu/$(REVISION)_final/period_listing.rpt

# The released configurations' final layouts against release 1.4's, and the ECC derivative's against
# release 1.5's, by content
RELEASED_LAYOUTS := runs/release_1_4_layouts.txt
RELEASED_LAYOUTS_ECC := runs/release_1_5_layouts.txt
RELEASED_FINAL = $(BUILD)/$(if $(filter-out base,$(1)),$(1)/)flow/results/asap7/balingen_mmu/$(1)_final/6_final.def

released-layouts:
	python3 tests/check_released_layouts.py --table $(RELEASED_LAYOUTS) \
	  $(foreach revision,base metal_fix ecn 1ghz compact lowpower,--def $(revision) $(call RELEASED_FINAL,$(revision)))
	python3 tests/check_released_layouts.py --table $(RELEASED_LAYOUTS_ECC) --def ecc $(call RELEASED_FINAL,ecc)

# Show that the comparison fails where a revision's layout is another one
released-layouts-fails:
	mkdir -p $(CASES)
	python3 tests/check_released_layouts.py --table $(RELEASED_LAYOUTS) --def base $(call RELEASED_FINAL,ecn) \
	  > $(CASES)/released_layouts.log; test $$? -eq 1
	grep -q "FAIL base: .* differs from the released layout" $(CASES)/released_layouts.log || { echo "missed: changed layout"; exit 1; }
	cat $(CASES)/released_layouts.log

# Worst paths of the two one-cycle loops and of the clock-gate enables, on the final layout
loop-paths: $(FINAL)/6_final.odb
	LOOP_PATHS_ECN=$(if $(filter ecn compact lowpower ecc,$(REVISION)),1,0) LOOP_PATHS_ECC=$(if $(filter ecc,$(REVISION)),1,0) $(FINAL_RUN) RUN_SCRIPT=$(CURDIR)/flow/loop_paths.tcl RUN_LOG_NAME_STEM=loop_paths > $(FLOW_DIR)/loop_paths.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/loop_paths.log; exit 1; }
	grep -E "^loop paths|^FAIL|slack|Startpoint|Endpoint" $(FLOW_DIR)/loop_paths.log

# Show that the ECN check fails where its start registers do reach a loop: the admission E2 registers
loop-paths-fails: $(FINAL)/6_final.odb
	mkdir -p $(CASES)
	LOOP_PATHS_ECN=1 LOOP_PATHS_ECN_FROM='u_admission.e2_*/CLK' $(FINAL_RUN) RUN_SCRIPT=$(CURDIR)/flow/loop_paths.tcl \
	  RUN_LOG_NAME_STEM=loop_paths_fails > $(CASES)/loop_paths_fails.log 2>&1; test $$? -ne 0
	grep "^FAIL loop paths: an ECN register reaches a loop register" $(CASES)/loop_paths_fails.log

# Paths from each reset pin's fall to the outputs that it clears, on the final layout at SS and at FF:
# enq_ready and rsp_valid through gates on core_rst_n, deq_valid and crd_out_valid through the
# asynchronous clear of a reset synchronizer. One session a corner, in the hand-off's settings with
# four threads. Like the hand-off, these targets name no layout file, so they never start a layout stage.
RESET_PATHS_LAYOUT := $(FINAL)/6_final.odb $(FINAL)/6_final.spef
RESET_PATHS_REPORT = $(FLOW_DIR)/reports/asap7/balingen_mmu/$(REVISION)_final/reset_paths
RESET_PATHS_RUN = RESET_PATHS_SDC=$(abspath $(FUNC_SDC)) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/reset_paths.tcl

reset-paths-layout:
	@for file in $(RESET_PATHS_LAYOUT); do \
	  test -f $$file || { echo "reset paths: FAIL no $$file; make REVISION=$(REVISION) eco builds the final layout"; exit 1; }; \
	done

reset-paths: reset-paths-layout | $(SIMPLE_RVT_LINK_LIB)
	for corner in slow fast; do \
	  RESET_PATHS_CORNER=$$corner RESET_PATHS_REPORT=$(abspath $(RESET_PATHS_REPORT))_$$corner.rpt $(RESET_PATHS_RUN) \
	    RUN_LOG_NAME_STEM=reset_paths_$$corner > $(FLOW_DIR)/reset_paths_$$corner.log 2>&1 \
	    || { grep -E "^FAIL|^reset paths: FAIL|^Error" $(FLOW_DIR)/reset_paths_$$corner.log; exit 1; }; \
	  sed -n '/^$$/q;p' $(RESET_PATHS_REPORT)_$$corner.rpt; \
	done

# Show that the check fails on an output that the reset does not clear (enq_ready by mac_rst_n), on
# a synchronizer pin that the layout lacks, and on a path over its bound (core_clk at 600 ps)
reset-paths-fails: reset-paths-layout | $(SIMPLE_RVT_LINK_LIB)
	mkdir -p $(CASES)
	RESET_PATHS_CORNER=slow RESET_PATHS_REPORT=$(abspath $(CASES))/reset_paths_fails.rpt \
	  RESET_PATHS_EXTRA='mac_rst_n enq_ready gate core_rst_n deq_valid u_core_reset_sync.stage3_q*/RESETN' \
	  $(RESET_PATHS_RUN) RUN_LOG_NAME_STEM=reset_paths_fails > $(CASES)/reset_paths_fails.log 2>&1; test $$? -ne 0
	grep -E "^FAIL|^reset paths: FAIL" $(CASES)/reset_paths_fails.log
	grep -q "^FAIL reset paths: mac_rst_n does not reach enq_ready" $(CASES)/reset_paths_fails.log \
	  || { echo "missed: enq_ready by mac_rst_n"; exit 1; }
	grep -q "^FAIL reset paths: u_core_reset_sync.stage3_q\*/RESETN matches no pin" $(CASES)/reset_paths_fails.log \
	  || { echo "missed: stage3_q"; exit 1; }
	CORE_PERIOD_PS=600 RESET_PATHS_CORNER=slow RESET_PATHS_REPORT=$(abspath $(CASES))/reset_paths_bound.rpt \
	  $(RESET_PATHS_RUN) RUN_LOG_NAME_STEM=reset_paths_bound > $(CASES)/reset_paths_bound.log 2>&1; test $$? -ne 0
	grep -E "^FAIL|^reset paths: FAIL" $(CASES)/reset_paths_bound.log
	grep -q "^FAIL reset paths: core_rst_n reaches deq_valid .* ps after its bound at slow" $(CASES)/reset_paths_bound.log \
	  || { echo "missed: deq_valid over its bound at 600 ps"; exit 1; }

# Power of the final layout taken apart from the whole sign-off's folder: by class and unit, per clock
# gate and register group on the workload's activity, and the clock tree by level
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_BREAKDOWN ?= runs/power_breakdown_$(REVISION).rst
POWER_TREE_SETTINGS = leaf settings $(or $(CTS_LEAF_ARGS),of the flow's defaults)

# The macros at the specification's figures: 8 x 4 + 2 x 1.5 mW, or in the ECC derivative 16 x 2.75 + 2 x 1.5 mW
POWER_MACRO_MW := $(if $(filter ecc,$(REVISION)),47.0,35.0)

power-breakdown:
	python3 flow/power_breakdown.py --run $(POWER_RUN) --platform $(PLATFORM_DIR) --macro-mw $(POWER_MACRO_MW) \
	  --title "Power breakdown: $(REVISION)" --tree-settings "$(POWER_TREE_SETTINGS)" --out $(POWER_BREAKDOWN)

# Show that the breakdown stops on a line of the instance table that it cannot parse and on a
# missing figure
power-breakdown-fails:
	rm -rf $(CASES)/power_breakdown
	for case in line figure; do \
	  mkdir -p $(CASES)/power_breakdown/$$case/power; \
	  for item in activity layout parasitics; do ln -s $(abspath $(POWER_RUN))/$$item $(CASES)/power_breakdown/$$case/$$item; done; \
	  cp $(POWER_RUN)/report.json $(CASES)/power_breakdown/$$case/report.json; \
	  cp $(POWER_RUN)/power/instances.tsv $(CASES)/power_breakdown/$$case/power/instances.tsv; \
	done
	sed -i '100s/\t[^\t]*$$//' $(CASES)/power_breakdown/line/power/instances.tsv
	sed -i 's/"clock_power_mw"/"clock_power"/' $(CASES)/power_breakdown/figure/report.json
	for case in line figure; do \
	  python3 flow/power_breakdown.py --run $(CASES)/power_breakdown/$$case --platform $(PLATFORM_DIR) --title case \
	    --out $(CASES)/power_breakdown/$$case.rst 2> $(CASES)/power_breakdown/$$case.log; test $$? -eq 1 || exit 1; \
	  cat $(CASES)/power_breakdown/$$case.log; \
	done
	grep -q "line 100: cannot parse" $(CASES)/power_breakdown/line.log || { echo "missed: bad line"; exit 1; }
	grep -q "lacks the figure clock_power_mw" $(CASES)/power_breakdown/figure.log || { echo "missed: missing figure"; exit 1; }

# Power of the final layout with the clocks running and no traffic after reset, for the level above's
# budget of an idle port group. The final netlist is simulated at zero delay with every valid input
# low, and a window of IDLE_POWER_CYCLES core cycles after the block's start-up is dumped. One layout
# session then reads the window's activity at the typical corner, with the macros' views at zero
# power, and adds the macros at the specification's figures. Like reset-paths, these targets name no
# layout file and write only under IDLE_POWER_OUT.
IDLE_POWER_OUT ?= $(FLOW_DIR)/idle_power
IDLE_POWER_CYCLES ?= 2000
IDLE_POWER_SETTLE ?= 1500
IDLE_POWER_MIN_SHARE ?= 90
IDLE_POWER_VIEWS ?= $(BUILD)/views
IDLE_POWER_LAYOUT := $(addprefix $(FINAL)/6_final.,odb spef v)
IDLE_POWER_MACRO_LIBS = $(addprefix $(IDLE_POWER_VIEWS)/,$(BANK_MACRO).lib fakeregfile_32x46.lib)
IDLE_POWER_VCD = $(IDLE_POWER_OUT)/idle.vcd
IDLE_POWER_CASES = $(IDLE_POWER_OUT)/cases

IDLE_POWER_SIMULATE = python3 tests/idle_power/idle_power.py --simulator tools/simulate.sh --cell-models $(CELL_MODELS) \
  --macros $(MACRO_MODELS) --netlist $(FINAL)/6_final.v \
  --settle $(IDLE_POWER_SETTLE) --window $(IDLE_POWER_CYCLES) $(if $(CORE_PERIOD_PS),--core-period-ps $(CORE_PERIOD_PS)) \
  --out $(IDLE_POWER_OUT)

# The session's folders go under IDLE_POWER_OUT too: the later WORK_HOME wins over the flow's own
idle_power_run = IDLE_POWER_VCD=$(abspath $(1)) IDLE_POWER_REPORT=$(abspath $(2)) IDLE_POWER_FINAL=$(abspath $(FINAL)) \
  IDLE_POWER_SDC=$(abspath $(FUNC_SDC)) IDLE_POWER_MACRO_LIBS="$(abspath $(IDLE_POWER_MACRO_LIBS))" \
  IDLE_POWER_SCOPE=idle_power_tb/dut IDLE_POWER_CYCLES=$(IDLE_POWER_CYCLES) IDLE_POWER_NAME=$(REVISION) \
  IDLE_POWER_MIN_SHARE=$(IDLE_POWER_MIN_SHARE) $(HANDOFF_RUN) WORK_HOME=$(abspath $(IDLE_POWER_OUT))/work \
  RUN_SCRIPT=$(CURDIR)/flow/idle_power.tcl RUN_LOG_NAME_STEM=$(3)

idle-power-inputs:
	@for file in $(IDLE_POWER_LAYOUT); do \
	  test -f $$file || { echo "idle power: FAIL no $$file; make REVISION=$(REVISION) eco builds the final layout"; exit 1; }; \
	done
	@for file in $(IDLE_POWER_MACRO_LIBS); do \
	  test -f $$file || { echo "idle power: FAIL no $$file; make views writes the macros' views"; exit 1; }; \
	done

idle-power: idle-power-inputs
	$(IDLE_POWER_SIMULATE)
	$(call idle_power_run,$(IDLE_POWER_VCD),$(IDLE_POWER_OUT)/idle_power.rpt,idle_power) \
	  > $(IDLE_POWER_OUT)/power.log 2>&1 || { grep -E "^idle power: FAIL|^Error" $(IDLE_POWER_OUT)/power.log; exit 1; }
	sed -n '1,/^idle power: /p' $(IDLE_POWER_OUT)/idle_power.rpt

# Show that the check fails on a window cut before its first clock edge and on a missing window
idle-power-fails: idle-power-inputs
	mkdir -p $(IDLE_POWER_CASES)
	test -s $(IDLE_POWER_VCD) || $(IDLE_POWER_SIMULATE)
	awk '/^\$$enddefinitions/ { body = 1 } \
	  body && /^#/ { if (started) { printf "#%.0f\n", substr($$0, 2) - 1; exit } started = 1 } { print }' \
	  $(IDLE_POWER_VCD) > $(IDLE_POWER_CASES)/no_clock_edge.vcd
	$(call idle_power_run,$(IDLE_POWER_CASES)/no_clock_edge.vcd,$(IDLE_POWER_CASES)/no_clock_edge.rpt,idle_power_no_clock_edge) \
	  > $(IDLE_POWER_CASES)/no_clock_edge.log 2>&1; test $$? -ne 0
	grep -E "^idle power: (window|FAIL)" $(IDLE_POWER_CASES)/no_clock_edge.log
	grep -q "^idle power: FAIL the window holds no clock edge" $(IDLE_POWER_CASES)/no_clock_edge.log \
	  || { echo "missed: no clock edge"; exit 1; }
	rm -f $(IDLE_POWER_CASES)/missing.vcd
	$(call idle_power_run,$(IDLE_POWER_CASES)/missing.vcd,$(IDLE_POWER_CASES)/missing.rpt,idle_power_missing) \
	  > $(IDLE_POWER_CASES)/missing.log 2>&1; test $$? -ne 0
	grep "^idle power: FAIL" $(IDLE_POWER_CASES)/missing.log
	grep -q "^idle power: FAIL no activity window" $(IDLE_POWER_CASES)/missing.log || { echo "missed: missing window"; exit 1; }


# The low-power revision's power check averages over the same window as the compact derivative's
SIGNOFF_RUNS := $(BUILD)/signoff

workload-window:
	python3 tests/check_workload_window.py --reference $(SIGNOFF_RUNS)/balingen_mmu_compact \
	  --revision $(SIGNOFF_RUNS)/balingen_mmu_lowpower

# Show that the comparison fails on two runs with different windows: the compact derivative and the 1 GHz grade
workload-window-fails:
	mkdir -p $(CASES)
	python3 tests/check_workload_window.py --reference $(SIGNOFF_RUNS)/balingen_mmu_compact \
	  --revision $(SIGNOFF_RUNS)/balingen_mmu_1ghz > $(CASES)/workload_window.log 2>&1; test $$? -eq 1
	cat $(CASES)/workload_window.log
	grep -q "FAIL the windows differ" $(CASES)/workload_window.log || { echo "missed: different windows"; exit 1; }

# The small picture at the head of the README
doc/layout_small.png: doc/layout.png
	convert $< -resize 480x -colors 64 PNG8:$@

pictures: $(if $(filter base,$(REVISION)),doc/layout_small.png)

# Views for the level above
include handoff/Makefile.inc

# Directed cases of the faults mended since release 1.6 (DWRR shares, the short reset pulse, credit against
# the store, the charge rule), on the sources of any revision
include tests/fault_cases/cases.mk
