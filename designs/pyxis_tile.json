{
  "top": "pyxis_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/pyxis_tile_adder.sv",
    "rtl/pyxis_tile_compress.sv",
    "rtl/pyxis_tile_gardner.sv",
    "rtl/pyxis_tile_product.sv",
    "rtl/pyxis_tile_result.sv",
    "rtl/pyxis_tile.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pyxis_tile_tb",
    "files": [
      "tb/pyxis_tile_tb_model.sv",
      "tb/pyxis_tile_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +verilator+rand+reset+2",
      "+test=phases",
      "+test=reset",
      "+test=gaps"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6
  },
  "spec": "doc/specification.rst",
  "model": "model/pyxis_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pyxis_tile/settings.tcl",
    "sdc": [
      "constraints/pyxis_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
