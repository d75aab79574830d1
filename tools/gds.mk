# The GDS writer's input: tools/write_gds.tcl, which flow/final.tcl sources.
GDS_TOOL_FILES = tools/write_gds.tcl tools/gds.mk
