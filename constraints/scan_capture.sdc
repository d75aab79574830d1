# scan capture, with the chains taking the functional paths
set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

source constraints/clocks_scan.sdc
source constraints/common_io.sdc
source constraints/io_scan.sdc
