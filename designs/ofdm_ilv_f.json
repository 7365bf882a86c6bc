{
  "top": "ofdm_ilv",
  "files": [
    "build/ofdm_ilv_f/rtl/sync_bit.sv",
    "build/ofdm_ilv_f/rtl/reset_sync.sv",
    "build/ofdm_ilv_f/rtl/clock_gate.sv",
    "build/ofdm_ilv_f/rtl/eco_tap.sv",
    "build/ofdm_ilv_f/rtl/secded_encode.sv",
    "build/ofdm_ilv_f/rtl/secded_decode.sv",
    "build/ofdm_ilv_f/rtl/sram_512x32.sv",
    "build/ofdm_ilv_f/rtl/input_stage.sv",
    "build/ofdm_ilv_f/rtl/delay_address.sv",
    "build/ofdm_ilv_f/rtl/delay_bank.sv",
    "build/ofdm_ilv_f/rtl/write_scheduler.sv",
    "build/ofdm_ilv_f/rtl/time_interleaver.sv",
    "build/ofdm_ilv_f/rtl/freq_interleaver.sv",
    "build/ofdm_ilv_f/rtl/subcarrier_map.sv",
    "build/ofdm_ilv_f/rtl/output_stage.sv",
    "build/ofdm_ilv_f/rtl/framing_counter.sv",
    "build/ofdm_ilv_f/rtl/framing_registers.sv",
    "build/ofdm_ilv_f/rtl/config_regs.sv",
    "build/ofdm_ilv_f/rtl/config_apply.sv",
    "build/ofdm_ilv_f/rtl/status_sync.sv",
    "build/ofdm_ilv_f/rtl/framing_pending.sv",
    "build/ofdm_ilv_f/rtl/ofdm_ilv.sv"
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
      "build/ofdm_ilv_f/tb/ofdm_ilv_tb.sv"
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
