{
  "top": "lysekil_awc",
  "files": [
    "rtl/awc_pkg.sv",
    "rtl/awc_sync.sv",
    "rtl/awc_reset_sync.sv",
    "rtl/awc_clock_gate.sv",
    "rtl/awc_bank_ram.sv",
    "rtl/awc_tap_ram.sv",
    "rtl/awc_desc_ram.sv",
    "rtl/awc_ahb_slave.sv",
    "rtl/awc_cdc.sv",
    "rtl/awc_loader.sv",
    "rtl/awc_bank_array.sv",
    "rtl/awc_crossbar.sv",
    "rtl/awc_sequencer.sv",
    "rtl/awc_window.sv",
    "rtl/awc_fir.sv",
    "rtl/awc_gain.sv",
    "rtl/awc_channel.sv",
    "rtl/lysekil_awc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lysekil_awc_tb",
    "files": [
      "tb/awc_model.sv",
      "tb/lysekil_awc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=seams +seed=2",
      "+test=conflict +seed=3",
      "+test=load +seed=4",
      "+test=ahb +seed=5",
      "+test=reset_core +seed=6 +then=reset_load",
      "+test=reset_fabric +seed=7 +then=reset_load",
      "+test=reset_both +seed=8 +then=reset_load",
      "+test=reset_sweep +seed=9 +then=reset_ready",
      "+test=random +seed=10",
      "+test=stop +seed=11",
      "+test=underrun +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/awc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lysekil_awc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 16000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
