# Balingen-MMU flow settings

# Design, with paths from the project's root, where make runs
export DESIGN_NAME = balingen_mmu
export DESIGN_NICKNAME = balingen_mmu
export PLATFORM = asap7
export SDC_FILE = $(CURDIR)/constraints/balingen_mmu_func.sdc

# Libraries: slow corner, three Vt flavours, RVT first for taps, ties and fill
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export BANK_MACRO ?= fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Floorplan: outline from floorplan.py, pins, macros, taps, grid and scan flops
include $(WORK_HOME)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL = $(CURDIR)/flow/floorplan_setup.tcl
export FOOTPRINT_TCL = $(CURDIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(CURDIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(CURDIR)/flow/channels.tcl
export TAPCELL_TCL = $(CURDIR)/flow/taps.tcl
export SPARES_TCL = $(CURDIR)/flow/spares.tcl
export PDN_TCL = $(CURDIR)/flow/power_grid.tcl
export POST_PDN_TCL = $(CURDIR)/flow/floorplan_check.tcl
export POST_FLOORPLAN_TCL = $(CURDIR)/flow/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers: signals M2 to M7, supply up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. Timing-driven placement buffers and sizes twice on the unfinished placement, and by
# default keeps what it did: on the base revision 1,668 buffers, +292 um2 (+3.2%). Left to the
# repairs after the tree, the base revision's cells came to 9,581 um2 placed and 10,116 um2 routed,
# from 9,718 and 10,224 (flow runs util-0-base and util-1-base, run record "Utilization after the
# one-step rounds"). The placement is still driven by timing, but the netlist is left as it was.
export PLACE_DENSITY = 0.62
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CURDIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CURDIR)/flow/placed_check.tcl
export POST_DETAIL_PLACE_TCL = $(CURDIR)/flow/placed_timing.tcl

# Final report: M8 and M9 carry only supply and need a resistance there
export PRE_FINAL_REPORT_TCL = $(CURDIR)/flow/layer_rc.tcl
