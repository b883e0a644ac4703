{
  "top": "meridian_acq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/comma_aligner.sv",
    "rtl/config_regs.sv",
    "rtl/decimator.sv",
    "rtl/descrambler.sv",
    "rtl/deskew_buffer.sv",
    "rtl/deskew_control.sv",
    "rtl/event_prefix.sv",
    "rtl/first_set_encoder.sv",
    "rtl/interpolation_divider.sv",
    "rtl/lane_unit.sv",
    "rtl/meridian_acq.sv",
    "rtl/prefix_adder.sv",
    "rtl/readout_unit.sv",
    "rtl/register_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_tie.sv",
    "rtl/ring_node.sv",
    "rtl/sample_crossbar.sv",
    "rtl/sram_bank.sv",
    "rtl/status_regs.sv",
    "rtl/symbol_decoder.sv",
    "rtl/sync_2ff.sv",
    "rtl/trigger_unit.sv",
    "rtl/write_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meridian_acq_tb",
    "files": [
      "tb/meridian_tb_pkg.sv",
      "tb/meridian_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=trigger",
      "+test=decimation",
      "+test=record_limits",
      "+test=stop",
      "+test=readout",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=lane_errors",
      "+test=apply_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/meridian_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
