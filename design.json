{
  "top": "dispatcher",
  "files": [
    "rtl/dispatcher_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_wrap.sv",
    "rtl/cg_wrap.sv",
    "rtl/sram_link.sv",
    "rtl/sram_budget.sv",
    "rtl/sram_record.sv",
    "rtl/sram_store_bank.sv",
    "rtl/sram_heap_level.sv",
    "rtl/init_sweep.sv",
    "rtl/ingress.sv",
    "rtl/classifier.sv",
    "rtl/time_base.sv",
    "rtl/obt_slot.sv",
    "rtl/close_arbiter.sv",
    "rtl/open_batch_table.sv",
    "rtl/heap_flop_level.sv",
    "rtl/heap_sram_level.sv",
    "rtl/heap_stage.sv",
    "rtl/deadline_heap.sv",
    "rtl/head_buffer.sv",
    "rtl/batch_order.sv",
    "rtl/link_manager.sv",
    "rtl/store_bank.sv",
    "rtl/descriptor_store.sv",
    "rtl/issue_unit.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/status_counters.sv",
    "rtl/ring_unit.sv",
    "rtl/dispatcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dispatcher_tb",
    "files": [
      "tb/dispatcher_tb_pkg.sv",
      "tb/dispatcher_env.sv",
      "tb/dispatcher_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tenants",
      "+test=banks",
      "+test=reset",
      "+test=ring_reset",
      "+test=due",
      "+test=credits",
      "+test=tables",
      "+test=capacity",
      "+test=budgets",
      "+test=framing",
      "+test=heap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dispatcher_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_cycles_per_descriptor",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
