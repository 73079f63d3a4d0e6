{
  "top": "sic_top",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_clkgate.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_rstsync.sv",
    "rtl/sic_sram512.sv",
    "rtl/sic_sram256.sv",
    "rtl/sic_intake.sv",
    "rtl/sic_symq.sv",
    "rtl/sic_readout.sv",
    "rtl/sic_ring.sv",
    "rtl/sic_replica.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_estim.sv",
    "rtl/sic_bankport.sv",
    "rtl/sic_bankselect.sv",
    "rtl/sic_spine.sv",
    "rtl/sic_sched.sv",
    "rtl/sic_top.sv"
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
    "files": ["tb/sic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=records", "+test=age", "+test=expiry", "+test=resets +seed=1",
                 "+test=resets +seed=2", "+test=ring", "+test=dsp",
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
