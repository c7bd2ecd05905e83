# Balingen-MMU flow settings from the clock tree on

# Placement's settings stay as they were
include $(CURDIR)/flow/config.mk

# Corners: setup at SS, hold at FF, the macros' typical Liberty in both
export CORNERS = slow fast
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit's RVT SIMPLE file at FF is of a later characterization than its SS file and adds an
# unconditional arc to each XOR2, XNOR2 and HA cell. Cells link from the SS file, which lacks those
# arcs, so the fast corner would drop them. Link from a copy of the SS file that has them, written
# into the build folder by flow/link_liberty.py. Each added arc takes the faster of the cell's two
# conditional tables point by point, so SS setup delays stay as the kit gives them.
SIMPLE_RVT_LINK_LIB = $(WORK_HOME)/liberty/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib
export SLOW_LIB_FILES = $(patsubst %/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz,$(SIMPLE_RVT_LINK_LIB),$(WC_NLDM_LIB_FILES)) \
  $(ADDITIONAL_LIBS)

# Functional constraints, read again once the tree is built
export FUNC_SDC_FILE = $(CURDIR)/constraints/balingen_mmu_func.sdc

# Clock tree: LVT buffers, skew bounded below the 40 ps target to leave room for the SRAM leaves and routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 \
  -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"

# A revision may fix the tree's leaves (cluster size, slew aim) by settings of its own; the others
# keep the arguments above unchanged
ifneq ($(CTS_LEAF_ARGS),)
export CTS_ARGS += $(CTS_LEAF_ARGS)
endif
export PRE_CTS_TCL = $(CURDIR)/flow/cts_setup.tcl

# A revision may place its SRAM clock leaves before the tree, so the builder balances them
ifeq ($(SRAM_CLOCK_LEAVES),tree)
export PRE_CTS_TCL = $(CURDIR)/flow/sram_clock_leaves.tcl
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CURDIR)/flow/cts_repair.tcl

# A revision may join its scan chains again in the tree's order before repair
ifeq ($(SCAN_ORDER),clock)
export POST_CTS_TCL = $(CURDIR)/flow/scan_order.tcl
endif

# Repair: hold margin in ps for the difference to sign-off's extraction; a revision may set its own
export HOLD_SLACK_MARGIN ?= 10

# Global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/global_route_check.tcl
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/flow/route_check.tcl

# Final report on extracted wires at both corners
export POST_FINAL_REPORT_TCL = $(CURDIR)/flow/final_timing.tcl

# The SRAM macros have abstracts only, no layout
export GDS_ALLOW_EMPTY = fake.*
