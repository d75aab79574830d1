# crossings, structure and equivalence settings

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied inactive) that the scan stitch puts wherever a chain passes between clock branches or clock edges, so that shift keeps half a period of hold"

# crossings, functional and memory-test modes

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.wr_toggle_q", "u_core.u_spi_slave.rd_toggle_q", "u_core.u_tap_ctrl.request_q", "u_core.u_mbist_ctrl.u_request_sync.stage2_q", "u_core.u_mbist_ctrl.busy_q", "u_core.u_mbist_ctrl.done_q", "u_core.u_mbist_ctrl.fail_q"]
reason = "SPI write and read toggles into the core, the BIST request level into the core and its acknowledge back to the TAP, and the BIST busy, done and fail levels into the TAP, each through a two-stage synchronizer. As a group the status bits change one at a time, 16 core cycles (133 ns) apart, more than the crossing bound of one TCK period, and the TAP shows busy only while done is clear and fail only while done is set, so a capture of BIST_STATUS shows the status of one run"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_ni"]
to = ["u_core.u_clock_reset.u_cs_sync.*"]
reason = "the chip select is synchronized into the core clock, which releases the SPI reset only while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.command_q", "u_core.u_spi_slave.wr_data_q"]
to = ["u_core.u_config_regs.*"]
reason = "address and write data are held from bit 8 and bit 32 of a frame until the next frame, and the registers load them only on the edge of the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_config_regs.rd_data_q"]
to = ["u_core.u_spi_slave.out_q"]
reason = "the read value is loaded within four core cycles of the read toggle at bit 8 and held until the next read, and the slave takes it only at bit 17, eight spi_sclk_i periods later"

[[crossing]]
scheme = "other"
from = ["u_core.*.u_collar.fail*"]
to = ["u_core.u_tap_ctrl.dr_q"]
reason = "the BIST results are held from the end of a run until the next one, and the host captures BIST_RESULT only after BIST_STATUS has shown done through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_ni"]
to = ["u_core.u_clock_reset.u_release_sync.*", "u_core.u_clock_reset.u_cs_sync.*"]
reason = "rst_ni is asserted at any time and resets the core clock's synchronizers, which release the core, link and SPI domains"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_ni"]
to = ["u_core.u_clock_reset.release_sample_q"]
reason = "the release of rst_ni is timed against clk_i as the interface requires, and the divider aligns only on a rising sample, so an assertion that the sample catches late or unresolved leaves the divider alone"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.spi_release_q"]
reason = "the core side of the SPI release resets the synchronizer on spi_sclk_i that releases the SPI domain"

[[crossing]]
scheme = "other"
from = ["trst_ni"]
reason = "the test reset of IEEE 1149.1 clears the TAP controller, its synchronizers and the boundary-scan register directly, and five tck_i cycles with tms_i high bring the controller back to Test-Logic-Reset whatever the timing of its release"

# test access port

[[crossing]]
scheme = "other"
from = ["clk_i", "rst_ni", "trig_i", "link_i", "spi_sclk_i", "spi_cs_ni", "spi_mosi_i", "u_core.*"]
to = ["g_link[*].u_bsr.shift_q", "g_dout[*].u_bsr.shift_q", "u_bsr_*.shift_q"]
reason = "Capture-DR samples every pad whatever its own clock does, as SAMPLE/PRELOAD and EXTEST require, and a pad that changes at the capture edge may give either value"

[[crossing]]
scheme = "static"
from = ["u_core.u_tap_ctrl.ir_q", "g_dout[*].u_bsr.g_output.update_q", "u_bsr_*.g_output.update_q"]
reason = "the instruction and the update stages change only at Update-IR and Update-DR, and they drive the output pads only under EXTEST, when no functional receiver samples them"

# scan

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["u_core.*"]
to = ["scan_lockup_*"]
reason = "a lockup latch feeds only the scan data input of the next flop of its chain, which scan_en_i, held low in these modes, never selects"

[[crossing]]
scheme = "other"
modes = ["scan_capture"]
from = ["rst_ni"]
to = ["u_core.u_clock_reset.release_sample_q"]
reason = "test mode holds the resets of every synchronizer inactive, and in capture the release sample takes rst_ni as a tester input of its own chain"
