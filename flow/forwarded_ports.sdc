# With both corners in one session a forwarded clock takes one corner's
# latency against the other corner's data, which repair then chases in vain.
# The ports timed against fe_clk and dout_clk are left out of repair here and
# are timed one corner at a time by flow/timing.tcl and at sign-off.
set forwarded [get_clocks -quiet {fe_clk dout_clk}]
if {[llength $forwarded]} {
  set_false_path -from $forwarded
  set_false_path -to $forwarded
}
