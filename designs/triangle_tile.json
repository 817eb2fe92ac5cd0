{
  "top": "triangle_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tile_delay.sv",
    "rtl/tile_depth.sv",
    "rtl/tile_digit.sv",
    "rtl/tile_distance.sv",
    "rtl/tile_divide.sv",
    "rtl/tile_edge.sv",
    "rtl/tile_normalise.sv",
    "rtl/tile_permute.sv",
    "rtl/tile_product_sum.sv",
    "rtl/tile_seed_table.sv",
    "rtl/tile_shear.sv",
    "rtl/triangle_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "model/ci_model_pkg.sv",
      "tb/ci_bench_pkg.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directions +seed=3",
      "+test=depth +seed=4",
      "+test=shared +seed=5",
      "+test=range +seed=6",
      "+test=special +seed=7",
      "+test=corners +seed=9",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ci_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/triangle_tile/config.mk",
    "sdc": [
      "constraints/triangle_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
