{
  "top": "bfc_slice",
  "files": [
    "build/crossing/src/rtl/bfc_sync.sv",
    "build/crossing/src/rtl/bfc_copy_reg.sv",
    "build/crossing/src/rtl/bfc_reset_sync.sv",
    "build/crossing/src/rtl/bfc_clock_gate.sv",
    "build/crossing/src/rtl/bfc_sram_256x256.sv",
    "build/crossing/src/rtl/bfc_sram_128x64.sv",
    "build/crossing/src/rtl/bfc_sram_256x32.sv",
    "build/crossing/src/rtl/bfc_cdc.sv",
    "build/crossing/src/rtl/bfc_ring.sv",
    "build/crossing/src/rtl/bfc_ibuf.sv",
    "build/crossing/src/rtl/bfc_wstore.sv",
    "build/crossing/src/rtl/bfc_seq.sv",
    "build/crossing/src/rtl/bfc_lane.sv",
    "build/crossing/src/rtl/bfc_combine.sv",
    "build/crossing/src/rtl/bfc_comp.sv",
    "build/crossing/src/rtl/bfc_slice.sv",
    "models/fakeram7_256x256.sv",
    "models/fakeregfile_128x64.sv",
    "models/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "bfc_slice_tb",
    "files": [
      "build/crossing/src/tb/bfc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/crossing/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/crossing/src/tests/cases",
      "+test=stalls +cases=build/crossing/src/tests/cases",
      "+test=swap +cases=build/crossing/src/tests/cases",
      "+test=ring +cases=build/crossing/src/tests/cases",
      "+test=rst_core +verilator+rand+reset+2 +cases=build/crossing/src/tests/cases",
      "+test=rst_both +verilator+rand+reset+2 +then=rst_both_prb,rst_ring,rst_ring_prb +cases=build/crossing/src/tests/cases",
      "+test=saturate +then=saturate_prb,protocol,protocol_prb +timeout_us=900 +cases=build/crossing/src/tests/cases",
      "+test=saturate +test_mode +verilator+rand+reset+2 +cases=build/crossing/src/tests/cases",
      "+test=random +seed=1 +cases=build/crossing/src/tests/cases",
      "+test=random +seed=2 +cases=build/crossing/src/tests/cases",
      "+test=rst_overlap +ring_edge=0 +verilator+rand+reset+2 +verilator+seed+9 +cases=build/crossing/src/tests/cases",
      "+test=rst_overlap +ring_edge=1 +verilator+rand+reset+2 +verilator+seed+11 +cases=build/crossing/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/crossing/src/model/bfc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bfc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
