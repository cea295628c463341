{
  "top": "conduit_icg",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/register_block.sv",
    "rtl/descriptor_queue.sv",
    "rtl/fetch_sequencer.sv",
    "rtl/return_buffer.sv",
    "rtl/record_aligner.sv",
    "rtl/bank_crossbar.sv",
    "rtl/filter_lane.sv",
    "rtl/state_filter.sv",
    "rtl/run_coalescer.sv",
    "rtl/beat_packer.sv",
    "rtl/output_fifo.sv",
    "rtl/conduit_icg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "conduit_icg_tb",
    "files": [
      "tb/conduit_icg_tb_pkg.sv",
      "tb/axi_memory_model.sv",
      "tb/command_sink.sv",
      "tb/register_driver.sv",
      "tb/conduit_icg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stride20",
      "+test=words",
      "+test=invalidate",
      "+test=resets",
      "+test=short",
      "+test=delta_rates",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1",
      "+test=short_table"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/conduit_icg_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/conduit_icg_func.sdc"]},
  "goal": {"figure": "bench_draws_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
