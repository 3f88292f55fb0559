{
  "top": "menorca_pbe",
  "files": [
    "build/rf/rtl/common/pbe_pkg.sv",
    "build/rf/rtl/common/check_hold.sv",
    "build/rf/rtl/common/clock_gate.sv",
    "build/rf/rtl/common/park_ram.sv",
    "build/rf/rtl/common/tile_bank.sv",
    "build/rf/rtl/common/reset_sync.sv",
    "build/rf/rtl/common/stage_ram.sv",
    "build/rf/rtl/common/state_ram.sv",
    "build/rf/rtl/part/age_matrix.sv",
    "build/rf/rtl/part/bank_arbiter.sv",
    "build/rf/rtl/part/blend_combine.sv",
    "build/rf/rtl/part/blend_factor.sv",
    "build/rf/rtl/part/cleared_flags.sv",
    "build/rf/rtl/part/depth_stencil_test.sv",
    "build/rf/rtl/part/fp16_to_unorm8.sv",
    "build/rf/rtl/part/part_blend.sv",
    "build/rf/rtl/part/part_blend_pipe.sv",
    "build/rf/rtl/part/part_drain.sv",
    "build/rf/rtl/part/part_notice.sv",
    "build/rf/rtl/part/part_park.sv",
    "build/rf/rtl/part/pbe_part.sv",
    "build/rf/rtl/part/stencil_update.sv",
    "build/rf/rtl/part/unorm8_multiply.sv",
    "build/rf/rtl/top/csr_block.sv",
    "build/rf/rtl/top/dispatch_queue.sv",
    "build/rf/rtl/top/dispatch_steer.sv",
    "build/rf/rtl/top/l2_writer.sv",
    "build/rf/rtl/top/link_buffer.sv",
    "build/rf/rtl/top/menorca_pbe.sv",
    "build/rf/rtl/top/ordinal_merge.sv",
    "build/rf/rtl/top/return_lane.sv",
    "build/rf/rtl/top/return_steer.sv",
    "build/rf/rtl/top/stage_buffer.sv",
    "build/rf/rtl/top/state_decode.sv",
    "build/rf/rtl/top/tile_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "menorca_pbe_tb",
    "files": [
      "model/pbe_ref.sv",
      "build/b/tb/pbe_tb_pkg.sv",
      "build/b/tb/menorca_pbe_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1 +REVISION=B",
      "+test=overlap +seed=2 +REVISION=B",
      "+test=pixel_ops +seed=3 +REVISION=B",
      "+test=csr +seed=4 +REVISION=B",
      "+test=drain +seed=5 +REVISION=B",
      "+test=resets +seed=6 +REVISION=B",
      "+test=clear +seed=8 +REVISION=B",
      "+test=blocked +seed=9 +REVISION=B",
      "+test=ordering +seed=11 +REVISION=B",
      "+test=age_pairs +seed=12 +REVISION=B",
      "+test=drain_turn +seed=13 +REVISION=B",
      "+test=park_seen +seed=14 +REVISION=B"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pbe_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "pbe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/menorca_pbe_rf.cfg.tcl",
    "sdc": [
      "constraints/menorca_pbe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
