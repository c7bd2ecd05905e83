# Tool commands and options

# Threads for every run, fixed so that results repeat
THREADS := 8

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
SYNTH_COMMAND = SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_SOURCES="$(RTL_FILES)" $(SYNTH_MACRO_ENV)EDA_NO_STAMP=1 $(SYNTH_EXE) $(SYNTH_SCRIPT)

# A bank macro other than the 256x64 is named to the synthesis script
SYNTH_MACRO_ENV = $(if $(filter-out fakeram_256x64,$(BANK_MACRO)),SYNTH_BANK_MACRO=$(BANK_MACRO) )

# Place and route, through the flow's makefile
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Strings that change a stage's result when they change
TOOL_STAMP := $(SYNTH_VERSION) $(PNR_VERSION) threads=$(THREADS)
