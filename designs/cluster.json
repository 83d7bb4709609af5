{
  "top": "ksap_cluster",
  "files": [
    "rtl/ksap_pkg.sv",
    "rtl/ksap_clock_gate.sv",
    "rtl/ksap_sram_256x128.sv",
    "rtl/ksap_sram_256x32.sv",
    "rtl/ksap_projection.sv",
    "rtl/ksap_lane.sv",
    "rtl/ksap_site_accumulator.sv",
    "rtl/ksap_rescale.sv",
    "rtl/ksap_reciprocal.sv",
    "rtl/ksap_dot_update.sv",
    "rtl/ksap_read_registers.sv",
    "rtl/ksap_sequencer.sv",
    "rtl/ksap_engine_port.sv",
    "rtl/ksap_engine.sv",
    "rtl/ksap_sync.sv",
    "rtl/ksap_reset_sync.sv",
    "rtl/ksap_reset_tree.sv",
    "rtl/ksap_stream_in.sv",
    "rtl/ksap_broadcast.sv",
    "rtl/ksap_result_chain.sv",
    "rtl/ksap_result_fifo.sv",
    "rtl/ksap_run_control.sv",
    "rtl/ksap_apb_slave.sv",
    "rtl/ksap_apb_regs.sv",
    "rtl/ksap_cluster.sv"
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
      "model/ksap_model.sv",
      "tb/ksap_tb_pkg.sv",
      "tb/ksap_tb_if.sv",
      "tb/ksap_bench_pkg.sv",
      "tb/ksap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rounding +seed=1",
      "+test=random +seed=1 +iterations=8 +iterations2=1",
      "+test=random +seed=2 +iterations=2 +iterations2=7",
      "+test=random +seed=3 +iterations=6 +iterations2=3",
      "+test=random +seed=6 +iterations=4 +iterations2=5",
      "+test=edges,reference_exponent +seed=1",
      "+test=results +seed=1",
      "+test=ordering +seed=1",
      "+test=zero +seed=1",
      "+test=apb +seed=1",
      "+test=reset,reset_cdc +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ksap_model.sv",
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
