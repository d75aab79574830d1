read_db $::env(VIEWS_LAYOUT).odb

# one extraction at nominal, as sign-off makes it; the corners scale its capacitance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef [file join $::env(VIEWS_DIR) spef nominal.spef]

# Nets that the layout joins by abutment alone, such as a bond pad on its pad
# cell's pin, have no wire to extract and stay out of the SPEF.
set channel [open [file join $::env(VIEWS_DIR) spef abutted_nets.txt] w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![llength [$net getSWires]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $channel [$net getName]
  }
}
close $channel
