{
  "top": "cla_top",
  "files": [
    "rtl/cla_part.sv",
    "rtl/cla_part_slot.sv",
    "rtl/cla_sram_64x256.sv",
    "rtl/cla_clock_gate.sv",
    "rtl/cla_reset_sync.sv",
    "rtl/cla_link_ctrl.sv",
    "rtl/cla_seq_layer.sv",
    "rtl/cla_seq_permit.sv",
    "rtl/cla_seq_drain.sv",
    "rtl/cla_seq_sleep.sv",
    "rtl/cla_sequencer.sv",
    "rtl/cla_drain_order.sv",
    "rtl/cla_drain_fifo.sv",
    "rtl/cla_axi_regs.sv",
    "rtl/cla_core_regs.sv",
    "rtl/cla_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "aclk",
      "period_ns": 1.3468,
      "target_ns": 1.3468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cla_tb",
    "files": [
      "tb/cla_tb_pkg.sv",
      "tb/cla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layers",
      "+test=bubbles",
      "+test=stalls",
      "+test=tags",
      "+test=axi",
      "+test=resets",
      "+test=sleep",
      "+test=case",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cla_model.py",
  "macros": [
    "fakeram7_64x256",
    "cla_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cla_top/config.mk",
    "sdc": [
      "sdc/cla_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
