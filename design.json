{
  "top": "icov",
  "files": [
    "rtl/icov_pkg.sv",
    "rtl/icov_reset_sync.sv",
    "rtl/icov_sync.sv",
    "rtl/icov_clock_gate.sv",
    "rtl/icov_sample_buffer.sv",
    "rtl/icov_hyp_buffer.sv",
    "rtl/icov_chan_sram.sv",
    "rtl/icov_ring_sram.sv",
    "rtl/icov_energy_meter.sv",
    "rtl/icov_ingress.sv",
    "rtl/icov_gold.sv",
    "rtl/icov_sequencer.sv",
    "rtl/icov_broadcast.sv",
    "rtl/icov_squarer.sv",
    "rtl/icov_corr_lane.sv",
    "rtl/icov_corr_array.sv",
    "rtl/icov_detector.sv",
    "rtl/icov_chan_lane.sv",
    "rtl/icov_chan_array.sv",
    "rtl/icov_multiplier.sv",
    "rtl/icov_synth.sv",
    "rtl/icov_ring.sv",
    "rtl/icov_egress.sv",
    "rtl/icov_control.sv",
    "rtl/icov_regfile.sv",
    "rtl/icov_bridge.sv",
    "rtl/icov.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icov_tb",
    "files": [
      "tb/icov_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=ringfull",
      "+test=idle_tail",
      "+test=cold_start",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=detect",
      "+test=framing",
      "+test=registers",
      "+test=eligible"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/icov_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "STM32N6 NPU stream processing overview, sections 2.2 and 2.3"
    ]
  }
}