{
  "top": "cal_channel",
  "files": [
    "rtl/cal_channel.v",
    "rtl/cal_ch_cmac.v",
    "rtl/cal_ch_fill.v",
    "rtl/cal_ch_host.v",
    "rtl/cal_ch_integrator.v",
    "rtl/cal_ch_lms.v",
    "rtl/cal_ch_mixer.v",
    "rtl/cal_ch_nco.v",
    "rtl/cal_ch_predistort.v",
    "rtl/cal_ch_ref_delay.v",
    "rtl/cal_ch_scheduler.v",
    "rtl/cal_ch_sine.v",
    "rtl/cal_ch_sine_rom.v",
    "rtl/cal_ch_table_port.v",
    "rtl/cal_clock_gate.v",
    "rtl/cal_sram_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4516,
      "target_ns": 6.4516
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aegirine_cal_tb",
    "files": [
      "rtl/aegirine_cal.v",
      "rtl/top_adc_pipe.v",
      "rtl/top_ahb_slave.v",
      "rtl/top_capture.v",
      "rtl/top_clock_control.v",
      "rtl/top_commit.v",
      "rtl/top_config_bank.v",
      "rtl/top_core_access.v",
      "rtl/top_dds_out.v",
      "rtl/top_dispatcher.v",
      "rtl/top_seq_fifo.v",
      "rtl/cal_clock_mux.v",
      "rtl/cal_reset_sync.v",
      "rtl/cal_sync.v",
      "tb/cal_model_pkg.sv",
      "tb/aom_model.sv",
      "tb/aegirine_cal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gain",
      "+test=closed_loop",
      "+test=table",
      "+test=capture",
      "+test=commit",
      "+test=stop_start",
      "+test=resets",
      "+test=reset_sweep",
      "+test=restart",
      "+test=fill_traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cal_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cal_channel/setup.tcl",
    "sdc": [
      "constraints/cal_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
