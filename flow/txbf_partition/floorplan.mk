# Partition floorplan
export DIE_AREA           = 0 0 2008.32 1024.38
export CORE_AREA          = 10.08 11.34 1998.24 1013.04
export MAKE_TRACKS        = flow/common/tracks.tcl
export FASTROUTE_TCL      = flow/common/layers.tcl
export FOOTPRINT_TCL      = $(BLOCK_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_FLOW)/clock_entry.tcl
export PDN_TCL            = $(BLOCK_FLOW)/pdn.tcl
