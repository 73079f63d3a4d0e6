{
  "top": "sic_top",
  "files": [
    "build/b1/rtl/sic_pkg.sv",
    "build/b1/rtl/sic_clkgate.sv",
    "build/b1/rtl/sic_sync.sv",
    "build/b1/rtl/sic_rstsync.sv",
    "build/b1/rtl/sic_sram512.sv",
    "build/b1/rtl/sic_sram256.sv",
    "build/b1/rtl/sic_intake.sv",
    "build/b1/rtl/sic_symq.sv",
    "build/b1/rtl/sic_readout.sv",
    "build/b1/rtl/sic_ring.sv",
    "build/b1/rtl/sic_replica.sv",
    "build/b1/rtl/sic_lane.sv",
    "build/b1/rtl/sic_estim.sv",
    "build/b1/rtl/sic_bankport.sv",
    "build/b1/rtl/sic_bankselect.sv",
    "build/b1/rtl/sic_spine.sv",
    "build/b1/rtl/sic_sched.sv",
    "build/b1/rtl/sic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.207, "target_ns": 12.207},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sic_tb",
    "files": ["build/b1/tb/sic_tb.sv"],
    "inc": [],
    "data": ["tests/cases/b1"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=records", "+test=age", "+test=expiry", "+test=resets +seed=1",
                 "+test=resets +seed=2", "+test=ring", "+test=dsp", "+test=clamp",
                 "+test=realign", "+test=clear_reset", "+test=held"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sic_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sic_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_burst", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
