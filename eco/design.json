{
  "top": "asrc",
  "files": [
    "build/eco/src/rtl/asrc_sync.sv",
    "build/eco/src/rtl/asrc_reset_sync.sv",
    "build/eco/src/rtl/asrc_clock_gate.sv",
    "build/eco/src/rtl/asrc_sram_64x64.sv",
    "build/eco/src/rtl/asrc_coeff_rom.sv",
    "build/eco/src/rtl/asrc_lane_settings.sv",
    "build/eco/src/rtl/asrc_lane_write.sv",
    "build/eco/src/rtl/asrc_lane_loop.sv",
    "build/eco/src/rtl/asrc_lane_read.sv",
    "build/eco/src/rtl/asrc_lane_phase.sv",
    "build/eco/src/rtl/asrc_lane_window.sv",
    "build/eco/src/rtl/asrc_lane_slot.sv",
    "build/eco/src/rtl/asrc_lane_output.sv",
    "build/eco/src/rtl/asrc_lane.sv",
    "build/eco/src/rtl/asrc_adc_capture.sv",
    "build/eco/src/rtl/asrc_channel.sv",
    "build/eco/src/rtl/asrc_eq_launch.sv",
    "build/eco/src/rtl/asrc_test_control.sv",
    "build/eco/src/rtl/asrc_axi_slave.sv",
    "build/eco/src/rtl/asrc_register_link.sv",
    "build/eco/src/rtl/asrc_register_bank.sv",
    "build/eco/src/rtl/asrc_cm_tracker.sv",
    "build/eco/src/rtl/asrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "axi_clk",
      "period_ns": 1.48148,
      "target_ns": 1.48148
    },
    {
      "port": "adc0_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc1_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc2_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc3_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc4_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc5_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc6_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "adc7_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asrc_tb",
    "files": [
      "build/eco/src/tb/asrc_tb_pkg.sv",
      "build/eco/src/tb/asrc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 19,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=adc_reset",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=slip_full",
      "+test=slip_empty",
      "+test=tracker",
      "+test=registers",
      "+test=settings_in_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "asrc_lane",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/asrc/config.mk",
    "sdc": [
      "constraints/asrc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
