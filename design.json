{
  "top": "cabac_top",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_1p_512x64.v",
    "rtl/bitstream_buffer.v",
    "rtl/stream_in.v",
    "rtl/se_out.v",
    "rtl/cdc_handshake.v",
    "rtl/ahb_slave.v",
    "rtl/core_regs.v",
    "rtl/rotation.v",
    "rtl/arith_decoder.v",
    "rtl/thread_state.v",
    "rtl/context_store.v",
    "rtl/context_init.v",
    "rtl/init_table.v",
    "rtl/cabac_core.v",
    "rtl/seq_column.v",
    "rtl/seq_step.v",
    "rtl/neighbour_store.v",
    "rtl/syntax_sequencer.v",
    "rtl/cabac_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabac_tb",
    "files": [
      "tb/cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unequal",
      "+test=i_small",
      "+test=p_small",
      "+test=b_small",
      "+test=multislice",
      "+test=skip_runs",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_pulse",
      "+test=reset_table"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slices.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cabac.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_slots_per_mille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, Advanced video coding for generic audiovisual services"
    ]
  }
}
