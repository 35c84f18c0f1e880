{
  "top": "lvd",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lvd_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": ["+test=workload", "+test=rates", "+test=lists", "+test=noise", "+test=short", "+test=stalls",
                 "+test=framing", "+test=ring", "+test=core_reset", "+test=ring_reset", "+test=both_resets",
                 "+test=configuration"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lvd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "lvd_acs"],
  "platform": "sky130hd",
  "flow": {"config": "flow/lvd/config.mk", "sdc": ["constraints/lvd.func.sdc"]},
  "goal": {"figure": "bench_decoded_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["CCSDS TM Synchronization and Channel Coding"]}
}
