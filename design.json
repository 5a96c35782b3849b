{
  "top": "bfc_slice",
  "files": [
    "rtl/bfc_sync.sv",
    "rtl/bfc_copy_reg.sv",
    "rtl/bfc_reset_sync.sv",
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_sram_256x256.sv",
    "rtl/bfc_sram_128x64.sv",
    "rtl/bfc_sram_256x32.sv",
    "rtl/bfc_cdc.sv",
    "rtl/bfc_ring.sv",
    "rtl/bfc_ibuf.sv",
    "rtl/bfc_wstore.sv",
    "rtl/bfc_seq.sv",
    "rtl/bfc_lane.sv",
    "rtl/bfc_combine.sv",
    "rtl/bfc_comp.sv",
    "rtl/bfc_slice.sv",
    "models/fakeram7_256x256.sv",
    "models/fakeregfile_128x64.sv",
    "models/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bfc_slice_tb",
    "files": ["tb/bfc_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=swap",
      "+test=ring",
      "+test=rst_core +verilator+rand+reset+2",
      "+test=rst_ring",
      "+test=rst_both +verilator+rand+reset+2",
      "+test=saturate",
      "+test=saturate +test_mode +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfc_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bfc_slice.func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
