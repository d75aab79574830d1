# Extraction of the routed database with the GDS's metal fill put in as the
# wires of one grounded special net, so that the extractor counts each fill
# shape near a wire as ground capacitance and as a shield. Real fill floats,
# so this errs high. FILL_BOXES empty extracts the database as it is.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_EXTRACT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "the database has [$block getDbUnitsPerMicron] units a micron, and the fill boxes are in nanometres"
}

# fill as a grounded net
if {$::env(FILL_BOXES) ne ""} {
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set channel [open $::env(FILL_BOXES)]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    incr count
  }
  close $channel
  puts "fill shapes in the database: $count"
}

# nominal extraction, scaled per corner afterwards as for sign-off
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FILL_EXTRACT_SPEF)
