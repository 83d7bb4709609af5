{
  "top": "ksap_cluster",
  "files": [
    "build/engine-eco/source/rtl/ksap_pkg.sv",
    "build/engine-eco/source/rtl/ksap_clock_gate.sv",
    "build/engine-eco/source/rtl/ksap_sram_256x128.sv",
    "build/engine-eco/source/rtl/ksap_sram_256x32.sv",
    "build/engine-eco/source/rtl/ksap_projection.sv",
    "build/engine-eco/source/rtl/ksap_lane.sv",
    "build/engine-eco/source/rtl/ksap_site_accumulator.sv",
    "build/engine-eco/source/rtl/ksap_rescale.sv",
    "build/engine-eco/source/rtl/ksap_reciprocal.sv",
    "build/engine-eco/source/rtl/ksap_dot_update.sv",
    "build/engine-eco/source/rtl/ksap_read_registers.sv",
    "build/engine-eco/source/rtl/ksap_sequencer.sv",
    "build/engine-eco/source/rtl/ksap_engine_port.sv",
    "build/engine-eco/source/rtl/ksap_engine.sv",
    "build/engine-eco/source/rtl/ksap_sync.sv",
    "build/engine-eco/source/rtl/ksap_reset_sync.sv",
    "build/engine-eco/source/rtl/ksap_reset_tree.sv",
    "build/engine-eco/source/rtl/ksap_stream_in.sv",
    "build/engine-eco/source/rtl/ksap_broadcast.sv",
    "build/engine-eco/source/rtl/ksap_result_chain.sv",
    "build/engine-eco/source/rtl/ksap_result_fifo.sv",
    "build/engine-eco/source/rtl/ksap_run_control.sv",
    "build/engine-eco/source/rtl/ksap_apb_slave.sv",
    "build/engine-eco/source/rtl/ksap_apb_regs.sv",
    "build/engine-eco/source/rtl/ksap_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "ksap_engine"
  ],
  "bench": {
    "top": "ksap_tb",
    "files": [
      "build/engine-eco/source/model/ksap_model.sv",
      "build/engine-eco/source/tb/ksap_tb_pkg.sv",
      "build/engine-eco/source/tb/ksap_tb_if.sv",
      "build/engine-eco/source/tb/ksap_bench_pkg.sv",
      "build/engine-eco/source/tb/ksap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rounding +seed=1",
      "+test=random +seed=1 +iterations=8 +iterations2=1",
      "+test=random +seed=2 +iterations=1 +iterations2=2",
      "+test=random +seed=3 +iterations=2 +iterations2=1",
      "+test=edges +seed=1",
      "+test=results +seed=1",
      "+test=ordering +seed=1",
      "+test=zero +seed=1",
      "+test=apb +seed=1",
      "+test=reset +seed=1",
      "+test=reset_cdc +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/engine-eco/source/model/ksap_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/settings.tcl",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "From Architecture to Layout: Partitioned Memory Synthesis for Embedded Systems-on-Chip"
    ]
  }
}
