{
  "top": "pyxis_tr",
  "files": [
    "rtl/carry_save_sum.sv",
    "rtl/clock_gate.sv",
    "rtl/pyxis_ahb_slave.sv",
    "rtl/pyxis_control.sv",
    "rtl/pyxis_east_port.sv",
    "rtl/pyxis_phase_cache.sv",
    "rtl/pyxis_recall_sequencer.sv",
    "rtl/pyxis_register_bank.sv",
    "rtl/pyxis_segment.sv",
    "rtl/pyxis_tile.sv",
    "rtl/pyxis_tile_adder.sv",
    "rtl/pyxis_tile_compress.sv",
    "rtl/pyxis_tile_gardner.sv",
    "rtl/pyxis_tile_product.sv",
    "rtl/pyxis_tile_result.sv",
    "rtl/pyxis_timing_loop.sv",
    "rtl/pyxis_tr.sv",
    "rtl/pyxis_west_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pyxis_tr_tb",
    "files": [
      "tb/pyxis_tr_tb_model.sv",
      "tb/pyxis_tr_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/model_trace_in.hex",
      "tests/cases/model_trace_out.hex",
      "tests/cases/model_trace_ends_in.hex",
      "tests/cases/model_trace_ends_out.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=trace",
      "+test=trace +trace=model_trace_ends",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=range",
      "+test=projection",
      "+test=collision",
      "+test=strobes",
      "+test=registers",
      "+test=tile_reset"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12
  },
  "spec": "doc/specification.rst",
  "model": "model/pyxis_model.py",
  "macros": [
    "pyxis_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pyxis_tr/settings.tcl",
    "sdc": [
      "constraints/pyxis_tr/func.sdc"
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
