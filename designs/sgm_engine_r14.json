{
  "top": "sgm_engine",
  "files": [
    "build/release14/src/rtl/common/*.sv",
    "build/release14/src/rtl/part/*.sv",
    "build/release14/src/rtl/spine/*.sv",
    "build/release14/src/rtl/sgm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sgm_engine_tb",
    "files": [
      "build/release14/src/tb/sgm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eng_work_cfg.hex",
      "tests/cases/eng_work_left.hex",
      "tests/cases/eng_work_right.hex",
      "tests/cases/eng_work_map.hex",
      "tests/cases/eng_edge_cfg.hex",
      "tests/cases/eng_edge_left.hex",
      "tests/cases/eng_edge_right.hex",
      "tests/cases/eng_edge_map.hex",
      "tests/cases/eng_flat_cfg.hex",
      "tests/cases/eng_flat_left.hex",
      "tests/cases/eng_flat_right.hex",
      "tests/cases/eng_flat_map.hex",
      "tests/cases/eng_small_cfg.hex",
      "tests/cases/eng_small_left.hex",
      "tests/cases/eng_small_right.hex",
      "tests/cases/eng_small_map.hex",
      "tests/cases/eng_next_cfg.hex",
      "tests/cases/eng_next_left.hex",
      "tests/cases/eng_next_right.hex",
      "tests/cases/eng_next_map.hex",
      "tests/cases/eng_tiny_cfg.hex",
      "tests/cases/eng_tiny_left.hex",
      "tests/cases/eng_tiny_right.hex",
      "tests/cases/eng_tiny_map.hex",
      "tests/cases/eng_pairs_cfg.hex",
      "tests/cases/eng_pairs_left.hex",
      "tests/cases/eng_pairs_right.hex",
      "tests/cases/eng_pairs_map.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges +seed=1",
      "+test=flat +seed=2",
      "+test=hreset +then=start_hreset",
      "+test=reset +seed=3 +then=rlast_short",
      "+test=burst +then=rlast_long",
      "+test=lock +then=short_pulse",
      "+test=first +then=credit_pulse",
      "+test=registers +then=write_edge",
      "+test=pll +then=pll_pins",
      "+test=errors +then=rlast_flag",
      "+test=irq +then=error_again"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "sgm_part",
    "sgm_pll",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "engine_mpx_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
