{
  "top": "lvd_acs",
  "files": [
    "rtl/lvd_acs.sv",
    "rtl/lvd_acs_merge.sv",
    "rtl/lvd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lvd_tb",
    "files": [
      "rtl/lvd.sv",
      "rtl/lvd_bank.sv",
      "rtl/lvd_branch_metric.sv",
      "rtl/lvd_candidate_buffer.sv",
      "rtl/lvd_core_config.sv",
      "rtl/lvd_depuncture.sv",
      "rtl/lvd_front_end.sv",
      "rtl/lvd_output.sv",
      "rtl/lvd_reset_sync.sv",
      "rtl/lvd_ring_node.sv",
      "rtl/lvd_sram.sv",
      "rtl/lvd_step_sequencer.sv",
      "rtl/lvd_symbol_fifo.sv",
      "rtl/lvd_sync.sv",
      "rtl/lvd_trace_crc.sv",
      "rtl/lvd_traceback.sv",
      "rtl/lvd_tracer.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "instance": "dut.u_acs0",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lists",
      "+test=noise",
      "+test=short",
      "+test=stalls",
      "+test=framing",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lvd_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lvd_acs/config.mk",
    "sdc": [
      "constraints/lvd_acs.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CCSDS TM Synchronization and Channel Coding"
    ]
  }
}
