{
  "top": "cic_chip",
  "files": [
    "rtl/cic_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/scan_out_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/config_regs.sv",
    "rtl/tap_ctrl.sv",
    "rtl/bsr_cell.sv",
    "rtl/mbist_seq.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sram_wrap.sv",
    "rtl/link_rx.sv",
    "rtl/event_ctrl.sv",
    "rtl/hitbuf.sv",
    "rtl/strip_cluster.sv",
    "rtl/pixel_table.sv",
    "rtl/pixel_ops.sv",
    "rtl/pixel_runs.sv",
    "rtl/pixel_window.sv",
    "rtl/pixel_cluster.sv",
    "rtl/list_bank.sv",
    "rtl/merger.sv",
    "rtl/outbuf.sv",
    "rtl/framer.sv",
    "rtl/cic_core.sv",
    "rtl/cic_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "spi_sclk_i",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tck_i",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cic_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_frontend.sv",
      "tb/tb_receiver.sv",
      "tb/tb_clock_monitor.sv",
      "tb/tb_spi_host.sv",
      "tb/tb_tap_host.sv",
      "tb/sram_fault_pkg.sv",
      "tb/march_model_pkg.sv",
      "tb/tb_bist_faults.sv",
      "tb/cic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +trig_ns=13",
      "+test=bursts +trig_ns=2",
      "+test=overflow",
      "+test=clusters",
      "+test=pressure",
      "+test=bist",
      "+test=bist_faults",
      "+test=spi",
      "+test=tap",
      "+test=resets",
      "+test=smoke"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
