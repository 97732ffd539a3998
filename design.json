{
  "top": "cfr_top",
  "files": [
    "rtl/cfr_buffer_read.v",
    "rtl/cfr_buffer_storage.v",
    "rtl/cfr_buffer_write.v",
    "rtl/cfr_channel.v",
    "rtl/cfr_channel_regs.v",
    "rtl/cfr_clip_counters.v",
    "rtl/cfr_clock_gate.v",
    "rtl/cfr_core_regs.v",
    "rtl/cfr_csa_tree.v",
    "rtl/cfr_delay_line.v",
    "rtl/cfr_elastic_buffer.v",
    "rtl/cfr_final_clip.v",
    "rtl/cfr_gen_alloc.v",
    "rtl/cfr_generator.v",
    "rtl/cfr_isp_predict.v",
    "rtl/cfr_link_capture.v",
    "rtl/cfr_multiplier.v",
    "rtl/cfr_overlap_add.v",
    "rtl/cfr_peak_detect.v",
    "rtl/cfr_peak_scale.v",
    "rtl/cfr_pulse_ram.v",
    "rtl/cfr_reg_bridge.v",
    "rtl/cfr_reg_port.v",
    "rtl/cfr_reset_sync.v",
    "rtl/cfr_rsq_table.v",
    "rtl/cfr_square.v",
    "rtl/cfr_stage.v",
    "rtl/cfr_sync.v",
    "rtl/cfr_sysref_align.v",
    "rtl/cfr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "coreclk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "rxclk0",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "rxclk1",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "rxclk2",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "rxclk3",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "regclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_top_tb",
    "files": [
      "tb/cfr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=align_sweep",
      "+test=realign",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=arm_phase",
      "+test=registers",
      "+test=reload",
      "+test=errors",
      "+test=boundary"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram7_64x21",
    "cfr_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfr_top/config.mk",
    "sdc": [
      "flow/constraints/cfr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
