source flow/util.tcl

read_db [file join [stage_dir route] $::env(TOP).odb]
set out [stage_dir final]

write_def $out/$::env(TOP).def
write_verilog -remove_cells [concat $::env(IO_CORNER) $::env(IO_FILLERS) $::env(IO_BONDPAD) $::env(FILL_CELLS)] \
  $out/$::env(TOP).v

# layout with seal ring, before fill
# The SRAM layouts reference bit-cell edge and tap cells that hold no shapes of their own.
write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -cells $::env(CELL_GDS) -allow_empty $::env(GDS_ALLOW_EMPTY) \
  -seal $out/seal.gds $out/$::env(TOP).gds
