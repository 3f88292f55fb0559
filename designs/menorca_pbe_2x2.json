{
  "top": "menorca_pbe",
  "files": [
    "build/b/rtl/common/pbe_pkg.sv",
    "build/b/rtl/common/check_hold.sv",
    "build/b/rtl/common/clock_gate.sv",
    "build/b/rtl/common/park_ram.sv",
    "build/b/rtl/common/tile_bank.sv",
    "build/b/rtl/common/reset_sync.sv",
    "build/b/rtl/common/stage_ram.sv",
    "build/b/rtl/common/state_ram.sv",
    "build/b/rtl/part/age_matrix.sv",
    "build/b/rtl/part/bank_arbiter.sv",
    "build/b/rtl/part/blend_combine.sv",
    "build/b/rtl/part/blend_factor.sv",
    "build/b/rtl/part/cleared_flags.sv",
    "build/b/rtl/part/depth_stencil_test.sv",
    "build/b/rtl/part/fp16_to_unorm8.sv",
    "build/b/rtl/part/part_blend.sv",
    "build/b/rtl/part/part_blend_pipe.sv",
    "build/b/rtl/part/part_drain.sv",
    "build/b/rtl/part/part_notice.sv",
    "build/b/rtl/part/part_park.sv",
    "build/b/rtl/part/pbe_part.sv",
    "build/b/rtl/part/stencil_update.sv",
    "build/b/rtl/part/unorm8_multiply.sv",
    "build/b/rtl/top/csr_block.sv",
    "build/b/rtl/top/dispatch_queue.sv",
    "build/b/rtl/top/dispatch_steer.sv",
    "build/b/rtl/top/l2_writer.sv",
    "build/b/rtl/top/link_buffer.sv",
    "build/b/rtl/top/menorca_pbe.sv",
    "build/b/rtl/top/ordinal_merge.sv",
    "build/b/rtl/top/return_lane.sv",
    "build/b/rtl/top/return_steer.sv",
    "build/b/rtl/top/stage_buffer.sv",
    "build/b/rtl/top/state_decode.sv",
    "build/b/rtl/top/tile_sequencer.sv"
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
    "fakeregfile_128x64",
    "fakeram_256x128",
    "pbe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/menorca_pbe_2x2.cfg.tcl",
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
