# The GDS writer's inputs: tools/write_gds.tcl, which flow/final.tcl sources,
# and the fill rules that it gives to the router's GDS writer.
GDS_TOOL_FILES = tools/write_gds.tcl tools/fill.json tools/gds.mk
export GDS_FILL_CONFIG = tools/fill.json
