include = ["signoff/cic.limits.toml", "signoff/logic.toml", "signoff/coverage.toml", "signoff/power.toml"]
design = "design.json"

# the layout extraction of LVS took 47 minutes alone on the filled die and
# passed the 60-minute time-out beside the other checks
patience = 3

# routed chip, or an earlier stage with -D layout=build/stitch/cic_chip
[vars]
layout = "build/final/cic_chip"

[files]
synth = "build/synth/cic_chip.v"
odb = "$layout.odb"
gds = "$layout.gds"

# pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's behavioural core with the testbench's fault injector beside it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# board load on every output
[[timing.port]]
name = "*"
load_ff = 5000.0

# release of the chip reset, 2 ns after the clk_i edge before R0 at the earliest and 2 ns before R0 at the latest
[[timing.port]]
name = ["rst_ni"]
modes = ["func", "bist"]
input_ns = [2.0, 6.333]

[[timing.macro_pin]]
name = ["u_pad_*_o/pad", "g_dout*u_pad/pad"]
reason = "the output pads drive the 5 pF board load, above their Liberty limit and inside their delay tables"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
stage = "layout"
reason = "the scan flops and their chains are put in after the floorplan and the first global placement"

# the kit's extra rules in every whole run; a release run of over 10,000 cells
# leaves them out, and its record gives the extra-rules run on the same GDS
[decks]
extra_rules = true
