{
  "top": "escalante",
  "files": [
    "rtl/escalante_pkg.sv",
    "rtl/alu.sv",
    "rtl/bist_controller.sv",
    "rtl/branch_unit.sv",
    "rtl/bus_interface.sv",
    "rtl/cache_fill.sv",
    "rtl/cache_scrub.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/commit_control.sv",
    "rtl/cpu.sv",
    "rtl/data_cache.sv",
    "rtl/decode.sv",
    "rtl/dose_monitor.sv",
    "rtl/drain_pipeline.sv",
    "rtl/escalante.sv",
    "rtl/execute.sv",
    "rtl/fetch.sv",
    "rtl/highest_index.sv",
    "rtl/hold_buffer.sv",
    "rtl/issue_stage.sv",
    "rtl/load_store_unit.sv",
    "rtl/prefix_adder.sv",
    "rtl/reexecution_queue.sv",
    "rtl/register_file.sv",
    "rtl/repeat_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/scrubber.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/spi_port.sv",
    "rtl/spi_registers.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_controller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "escalante_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/memory_model.sv",
      "tb/spi_host.sv",
      "tb/tester.sv",
      "tb/escalante_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=isa",
      "+test=forward",
      "+test=bus",
      "+test=faults",
      "+test=resets",
      "+test=bist",
      "+test=spi",
      "+test=halts",
      "+test=scrub",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/escalante_ref.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "dose_monitor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "store_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Redundant Multithreading Techniques for Transient Fault Detection",
      "An Optimal Simultaneous Multi-Threading Architecture with In-order Issue and Completion"
    ]
  }
}
