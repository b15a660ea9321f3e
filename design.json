{
  "top": "rkm_mover",
  "files": [
    "rtl/rkm_sync.sv",
    "rtl/rkm_reset_sync.sv",
    "rtl/rkm_clock_gate.sv",
    "rtl/rkm_sram_256x64.sv",
    "rtl/rkm_sram_64x256.sv",
    "rtl/rkm_sram_256x32.sv",
    "rtl/rkm_aes_sbox.sv",
    "rtl/rkm_aes_inv_sbox.sv",
    "rtl/rkm_aes_mix_columns.sv",
    "rtl/rkm_aes_inv_mix_columns.sv",
    "rtl/rkm_aes_key_step.sv",
    "rtl/rkm_xts_tweak_step.sv",
    "rtl/rkm_aes_inv.sv",
    "rtl/rkm_aes_fwd.sv",
    "rtl/rkm_tag_unit.sv",
    "rtl/rkm_key_store.sv",
    "rtl/rkm_ahb_regs.sv",
    "rtl/rkm_counters.sv",
    "rtl/rkm_block_fifo.sv",
    "rtl/rkm_unit_buffer.sv",
    "rtl/rkm_stream_rx.sv",
    "rtl/rkm_stream_tx.sv",
    "rtl/rkm_unit_ctrl.sv",
    "rtl/rkm_mover.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "rkm_mover_tb",
    "files": [
      "tb/rkm_mover_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rkm_units.hex"
    ],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=back_to_back", "+test=drops", "+test=framing", "+test=pins", "+test=keys", "+test=ahb", "+test=reset_core", "+test=reset_fabric", "+test=reset_both", "+test=workload_stall +seed=1", "+test=workload_stall +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rkm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "unit_cycles",
    "claimed": 4128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
