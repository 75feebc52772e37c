{
  "top": "sgm_part",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sgm_part_tb",
    "files": ["tb/sgm_part_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/part_work_cfg.hex", "tests/cases/part_work_vec.hex", "tests/cases/part_work_disp.hex",
      "tests/cases/part_stall_cfg.hex", "tests/cases/part_stall_vec.hex", "tests/cases/part_stall_disp.hex",
      "tests/cases/part_edge_cfg.hex", "tests/cases/part_edge_vec.hex", "tests/cases/part_edge_disp.hex",
      "tests/cases/part_last_cfg.hex", "tests/cases/part_last_vec.hex", "tests/cases/part_last_disp.hex",
      "tests/cases/part_extreme_cfg.hex", "tests/cases/part_extreme_vec.hex", "tests/cases/part_extreme_disp.hex",
      "tests/cases/part_flat_cfg.hex", "tests/cases/part_flat_vec.hex", "tests/cases/part_flat_disp.hex",
      "tests/cases/part_reset_cfg.hex", "tests/cases/part_reset_vec.hex", "tests/cases/part_reset_disp.hex",
      "tests/cases/part_pairs_cfg.hex", "tests/cases/part_pairs_vec.hex", "tests/cases/part_pairs_disp.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=edges",
      "+test=last",
      "+test=extremes",
      "+test=flat",
      "+test=reset",
      "+test=pairs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sgm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "tile_mpx_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
