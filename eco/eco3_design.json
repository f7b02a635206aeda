{
  "top": "mirandela_pre",
  "files": [
    "build/eco3/src/rtl/cells/sync_2ff.sv",
    "build/eco3/src/rtl/cells/reset_sync.sv",
    "build/eco3/src/rtl/cells/clock_gate.sv",
    "build/eco3/src/rtl/cells/clock_mux.sv",
    "build/eco3/src/rtl/cells/clock_select_latch.sv",
    "build/eco3/src/rtl/mem/sram_256x64.sv",
    "build/eco3/src/rtl/mem/sram_256x128.sv",
    "build/eco3/src/rtl/mem/regfile_64x64.sv",
    "build/eco3/src/rtl/gray_to_binary.sv",
    "build/eco3/src/rtl/priority_pick.sv",
    "build/eco3/src/rtl/one_hot_index.sv",
    "build/eco3/src/rtl/byte_shift.sv",
    "build/eco3/src/rtl/occ.sv",
    "build/eco3/src/rtl/ingress_fifo.sv",
    "build/eco3/src/rtl/unpacker.sv",
    "build/eco3/src/rtl/lookup.sv",
    "build/eco3/src/rtl/packer.sv",
    "build/eco3/src/rtl/containers.sv",
    "build/eco3/src/rtl/egress.sv",
    "build/eco3/src/rtl/egress_fifo.sv",
    "build/eco3/src/rtl/config_unit.sv",
    "build/eco3/src/rtl/link.sv",
    "build/eco3/src/rtl/mirandela_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sw",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_shift",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sw_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mirandela_pre_tb",
    "files": [
      "build/eco3/src/tb/pre_model_pkg.sv",
      "build/eco3/src/tb/mirandela_pre_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=config +seed=1",
      "+test=resets +seed=2",
      "+test=fill +seed=5",
      "+test=retire +seed=6",
      "+test=bound +seed=7",
      "+test=routes +seed=8",
      "+test=backpressure +seed=9",
      "+test=random +seed=10",
      "+test=scan_capture +seed=11",
      "+test=timeout +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/tb/pre_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
