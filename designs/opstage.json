{
  "top": "opstage",
  "files": [
    "rtl/opstage.sv",
    "rtl/opstage_accum.sv",
    "rtl/opstage_bist_control.sv",
    "rtl/opstage_bist_engine.sv",
    "rtl/opstage_bist_local.sv",
    "rtl/opstage_clock_gate.sv",
    "rtl/opstage_column_max.sv",
    "rtl/opstage_east_part.sv",
    "rtl/opstage_egress.sv",
    "rtl/opstage_egress_buffer.sv",
    "rtl/opstage_element_banks.sv",
    "rtl/opstage_ingress.sv",
    "rtl/opstage_queue.sv",
    "rtl/opstage_reg_port.sv",
    "rtl/opstage_regs.sv",
    "rtl/opstage_relay.sv",
    "rtl/opstage_requant.sv",
    "rtl/opstage_rescale.sv",
    "rtl/opstage_reset_sync.sv",
    "rtl/opstage_scale_broadcast.sv",
    "rtl/opstage_scale_store.sv",
    "rtl/opstage_slice.sv",
    "rtl/opstage_slot_control.sv",
    "rtl/opstage_sram_128x64.sv",
    "rtl/opstage_sram_64x256.sv",
    "rtl/opstage_sync.sv",
    "rtl/opstage_transposer.sv",
    "rtl/opstage_west_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opstage_tb",
    "files": [
      "tb/opstage_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=aaaa",
      "+test=bbb",
      "+test=formats",
      "+test=backpressure",
      "+test=holds",
      "+test=refsets",
      "+test=resets",
      "+test=bist",
      "+test=bist +sram_faults=march_faults_a",
      "+test=bist +sram_faults=march_faults_b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/opstage_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "opstage_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kit.mk",
    "sdc": [
      "constraints/opstage.sdc"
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
