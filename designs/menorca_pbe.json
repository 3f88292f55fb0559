{
  "top": "menorca_pbe",
  "files": [
    "rtl/common/pbe_pkg.sv",
    "rtl/common/check_hold.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/park_ram.sv",
    "rtl/common/tile_bank.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/stage_ram.sv",
    "rtl/common/state_ram.sv",
    "rtl/part/age_matrix.sv",
    "rtl/part/bank_arbiter.sv",
    "rtl/part/blend_combine.sv",
    "rtl/part/blend_factor.sv",
    "rtl/part/cleared_flags.sv",
    "rtl/part/depth_stencil_test.sv",
    "rtl/part/fp16_to_unorm8.sv",
    "rtl/part/part_blend.sv",
    "rtl/part/part_blend_pipe.sv",
    "rtl/part/part_drain.sv",
    "rtl/part/part_notice.sv",
    "rtl/part/part_park.sv",
    "rtl/part/pbe_part.sv",
    "rtl/part/stencil_update.sv",
    "rtl/part/unorm8_multiply.sv",
    "rtl/top/csr_block.sv",
    "rtl/top/dispatch_queue.sv",
    "rtl/top/dispatch_steer.sv",
    "rtl/top/l2_writer.sv",
    "rtl/top/link_buffer.sv",
    "rtl/top/menorca_pbe.sv",
    "rtl/top/ordinal_merge.sv",
    "rtl/top/return_lane.sv",
    "rtl/top/return_steer.sv",
    "rtl/top/stage_buffer.sv",
    "rtl/top/state_decode.sv",
    "rtl/top/tile_sequencer.sv"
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
      "tb/pbe_tb_pkg.sv",
      "tb/menorca_pbe_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=overlap +seed=2",
      "+test=pixel_ops +seed=3",
      "+test=csr +seed=4",
      "+test=drain +seed=5",
      "+test=resets +seed=6",
      "+test=rs_reset +seed=7",
      "+test=clear +seed=8",
      "+test=blocked +seed=9",
      "+test=l2_reset +seed=10",
      "+test=ordering +seed=11",
      "+test=age_pairs +seed=12"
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
    "config": "flow/menorca_pbe.cfg.tcl",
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
