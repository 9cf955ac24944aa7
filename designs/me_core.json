{
  "top": "me_core",
  "files": [
    "rtl/lib/me_sram_2p_1024x32.sv",
    "rtl/lib/me_sram_2p_512x32.sv",
    "rtl/lib/me_sram_2p_256x32.sv",
    "rtl/core/me_stream_fifo.sv",
    "rtl/core/me_luma_in.sv",
    "rtl/core/me_pvec_in.sv",
    "rtl/core/me_block_seq.sv",
    "rtl/core/me_cand_gen.sv",
    "rtl/core/me_vec_store.sv",
    "rtl/core/me_vec_out.sv",
    "rtl/core/me_ref_store.sv",
    "rtl/core/me_cur_store.sv",
    "rtl/core/me_win_align.sv",
    "rtl/core/me_interp.sv",
    "rtl/core/me_sad.sv",
    "rtl/core/me_cmp_sel.sv",
    "rtl/core/me_window_path.sv",
    "rtl/core/me_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gumweed_me_tb",
    "files": [
      "rtl/lib/aon_clamp.sv",
      "rtl/lib/aon_reset_sync.sv",
      "rtl/lib/aon_sync.sv",
      "rtl/lib/aon_sync_preset.sv",
      "rtl/lib/me_clock_gate.sv",
      "rtl/top/me_ahb_regs.sv",
      "rtl/top/me_cfg_cdc.sv",
      "rtl/top/me_event_cdc.sv",
      "rtl/top/me_power_seq.sv",
      "rtl/top/me_stream_stage.sv",
      "rtl/top/me_vec_stage.sv",
      "rtl/top/gumweed_me.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_stream_source.sv",
      "tb/tb_vector_sink.sv",
      "tb/tb_meander.sv",
      "tb/gumweed_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=random3",
      "+test=still +case=still",
      "+test=height60 +case=height60",
      "+test=edges +case=edges",
      "+test=wide +case=wide",
      "+test=stalls +case=random3 +seed=2",
      "+test=framing",
      "+test=resets +case=random3 +seed=3",
      "+test=power +case=random3",
      "+test=config",
      "+test=ahb",
      "+test=stalls +case=height60,height41 +seed=5"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/spec.rst",
  "model": "model/gumweed_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/me_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
