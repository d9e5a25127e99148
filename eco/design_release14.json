{
  "top": "hakodate_sic",
  "files": ["build/frozen/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hakodate_sic_tb",
    "files": ["build/frozen/src/tb/hakodate_sic_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": ["build/frozen/src/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=half_rate", "+test=idle", "+test=core_reset",
                 "+test=apb_reset", "+test=settings", "+test=long_burst", "+test=random_bursts",
                 "+test=numeric", "+test=registers", "+test=rate_mid_burst",
                 "+test=sequences"]
  },
  "spec": "doc/specification.rst",
  "model": "build/frozen/src/model/hakodate_sic/core.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["FPGA-based Acceleration of FT Convolution for Pulsar Search Using OpenCL"]}
}
