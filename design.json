{
  "top": "ofdm_ilv",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/eco_tap.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/sram_512x32.sv",
    "rtl/input_stage.sv",
    "rtl/delay_address.sv",
    "rtl/delay_bank.sv",
    "rtl/write_scheduler.sv",
    "rtl/time_interleaver.sv",
    "rtl/freq_interleaver.sv",
    "rtl/subcarrier_map.sv",
    "rtl/output_stage.sv",
    "rtl/config_regs.sv",
    "rtl/config_apply.sv",
    "rtl/status_sync.sv",
    "rtl/ofdm_ilv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofdm_ilv_tb",
    "files": [
      "tb/ofdm_ilv_tb_pkg.sv",
      "tb/ofdm_ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=apply",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=errors",
      "+test=depths",
      "+test=queue_hold",
      "+test=worst",
      "+test=pauses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ilv_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_cells_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
