# Settings of the hand-off's sessions: the layout stages' own, from flow/layout.mk

include $(CURDIR)/flow/layout.mk

# flow/config.mk reads the outline from the revision's floorplan folder. The metal-fix revision is laid
# out by a metal-only ECO on the base revision's final layout and has no floorplan of its own, and no
# hand-off session reads the outline, which the final database holds. Where the file is missing, this
# empty rule lets make pass over it, so that a session neither stops nor starts a floorplan.
$(WORK_HOME)/floorplan/floorplan.mk: ;
