{
  "top": "ctx_cache",
  "files": [
    "rtl/ctx_pkg.sv",
    "rtl/ctx_bank_pkg.sv",
    "rtl/ctx_bank.sv",
    "rtl/ctx_bank_clear.sv",
    "rtl/ctx_bank_data_stage.sv",
    "rtl/ctx_bank_events.sv",
    "rtl/ctx_bank_evict_buffer.sv",
    "rtl/ctx_bank_fill_buffer.sv",
    "rtl/ctx_bank_input.sv",
    "rtl/ctx_bank_lookup_stage.sv",
    "rtl/ctx_bank_lru.sv",
    "rtl/ctx_bank_miss_queue.sv",
    "rtl/ctx_bank_response.sv",
    "rtl/ctx_bank_slot_requester.sv",
    "rtl/ctx_bank_tag_buffer.sv",
    "rtl/ctx_bank_tag_stage.sv",
    "rtl/ctx_bank_write_data.sv",
    "rtl/ctx_bus_or.sv",
    "rtl/ctx_cache.sv",
    "rtl/ctx_cache_bus_merge.sv",
    "rtl/ctx_cache_event_pipeline.sv",
    "rtl/ctx_clock_gate.sv",
    "rtl/ctx_clock_mux.sv",
    "rtl/ctx_clock_reset.sv",
    "rtl/ctx_counters.sv",
    "rtl/ctx_host_master.sv",
    "rtl/ctx_register_block.sv",
    "rtl/ctx_register_block_capture.sv",
    "rtl/ctx_register_block_inject.sv",
    "rtl/ctx_register_block_slave.sv",
    "rtl/ctx_request_port.sv",
    "rtl/ctx_response_merge.sv",
    "rtl/ctx_sram_256x128.sv",
    "rtl/ctx_sram_64x256.sv",
    "rtl/ctx_sram_64x28.sv",
    "rtl/ctx_steering.sv",
    "rtl/ctx_sync.sv",
    "rtl/ctx_victim_buffer.sv",
    "rtl/ctx_victim_data.sv",
    "rtl/ctx_victim_fill.sv",
    "rtl/ctx_victim_grant.sv",
    "rtl/ctx_victim_round_robin.sv",
    "rtl/ctx_victim_tags.sv",
    "rtl/ctx_write_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctx_cache_tb",
    "files": [
      "tb/ctx_tb_pkg.sv",
      "tb/ctx_tb_axi_checker.sv",
      "tb/ctx_tb_axil_checker.sv",
      "tb/ctx_tb_axil_master.sv",
      "tb/ctx_tb_host_memory.sv",
      "tb/ctx_tb_requester.sv",
      "tb/ctx_cache_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload.stim",
      "tests/cases/workload.expect",
      "tests/cases/ordering.stim",
      "tests/cases/ordering.expect"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=review_victim",
      "+test=review_order",
      "+test=parity_ways",
      "+test=bank_rules",
      "+test=port_held_failure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x128",
    "ctx_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctx_cache/config.mk",
    "sdc": [
      "constraints/ctx_cache_func.sdc",
      "constraints/ctx_cache_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
