# Tool commands and options

# Threads for every run, fixed so that results repeat
THREADS := 8

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
SYNTH_COMMAND = SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_SOURCES="$(RTL_FILES)" EDA_NO_STAMP=1 $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, through the flow's makefile
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Strings that change a stage's result when they change
TOOL_STAMP := $(SYNTH_VERSION) $(PNR_VERSION) threads=$(THREADS)
