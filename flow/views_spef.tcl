read_db $::env(VIEWS_LAYOUT).odb

# one extraction at nominal, as sign-off makes it; the corners scale its capacitance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef [file join $::env(VIEWS_DIR) spef nominal.spef]
