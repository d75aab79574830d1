# functional use, with both test inputs held low on the board
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# a_bist_en stays low outside a memory test, so the read-data rows follow the functional requests
set bist_enable [get_pins -of_objects [get_cells u_core.u_mbist_ctrl.bist_en*] -filter "direction == output"]
set_case_analysis 0 $bist_enable

source constraints/clocks_func.sdc
source constraints/common_io.sdc
source constraints/io_func.sdc

source constraints/scan_paths.sdc
