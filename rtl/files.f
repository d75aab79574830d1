rtl/cic_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_2ff.sv
rtl/scan_out_mux.sv
rtl/clock_reset.sv
rtl/spi_slave.sv
rtl/config_regs.sv
rtl/tap_ctrl.sv
rtl/bsr_cell.sv
rtl/mbist_seq.sv
rtl/mbist_collar.sv
rtl/mbist_ctrl.sv
rtl/sram_wrap.sv
rtl/link_rx.sv
rtl/event_ctrl.sv
rtl/hitbuf.sv
rtl/strip_cluster.sv
rtl/pixel_table.sv
rtl/pixel_ops.sv
rtl/pixel_runs.sv
rtl/pixel_window.sv
rtl/pixel_cluster.sv
rtl/list_bank.sv
rtl/merger.sv
rtl/outbuf.sv
rtl/framer.sv
rtl/cic_core.sv
rtl/cic_chip.sv
