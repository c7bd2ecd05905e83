# Layout tool commands after placement

# Stages from the clock tree on read flow/layout.mk, which includes the placement's settings.
# The later DESIGN_CONFIG on make's command line wins over the one in FLOW_MAKE.
LAYOUT_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk

# Scripts run in the flow's environment on a stage's database
LAYOUT_RUN = $(LAYOUT_MAKE) run

# Pictures: openroad, since laypnr draws none, reading the DEF in place of laypnr's database
PICTURE_EXE := openroad
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -no_splash -threads $(THREADS) -exit
