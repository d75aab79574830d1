source flow/util.tcl

read_db [file join [stage_dir route] $::env(TOP).odb]
set out [stage_dir final]

write_def $out/$::env(TOP).def
write_verilog -remove_cells [concat $::env(IO_CORNER) $::env(IO_FILLERS) $::env(IO_BONDPAD) $::env(FILL_CELLS)] \
  $out/$::env(TOP).v

# layout with the seal ring and without fill, which scripts/fill.py adds
source tools/write_gds.tcl
write_chip_gds $out/$::env(TOP).nofill.gds $out/seal.gds
