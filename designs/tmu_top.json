{
  "top": "tmu_top",
  "files": [
    "rtl/common/tmu_bit_sync.sv",
    "rtl/common/tmu_reset_sync.sv",
    "rtl/common/tmu_clock_gate.sv",
    "rtl/common/tmu_sram_search.sv",
    "rtl/common/tmu_sram_handle.sv",
    "rtl/slice/tmu_slice_first_one.sv",
    "rtl/slice/tmu_slice_insert.sv",
    "rtl/slice/tmu_slice_channel.sv",
    "rtl/slice/tmu_slice_row_store.sv",
    "rtl/slice/tmu_slice_exchange.sv",
    "rtl/slice/tmu_slice_handle_store.sv",
    "rtl/slice/tmu_slice_valid.sv",
    "rtl/slice/tmu_slice_compare.sv",
    "rtl/slice/tmu_slice_compact.sv",
    "rtl/slice/tmu_slice_walker.sv",
    "rtl/slice/tmu_slice_winner.sv",
    "rtl/slice/tmu_slice_sequencer.sv",
    "rtl/slice/tmu_slice.sv",
    "rtl/top/tmu_reset_control.sv",
    "rtl/top/tmu_header_receiver.sv",
    "rtl/top/tmu_cdc_fifo.sv",
    "rtl/top/tmu_search_control.sv",
    "rtl/top/tmu_spine_search.sv",
    "rtl/top/tmu_spine_insert.sv",
    "rtl/top/tmu_spine_status.sv",
    "rtl/top/tmu_add.sv",
    "rtl/top/tmu_compare.sv",
    "rtl/top/tmu_merge_column.sv",
    "rtl/top/tmu_merge.sv",
    "rtl/top/tmu_outcome_retime.sv",
    "rtl/top/tmu_output_buffer.sv",
    "rtl/top/tmu_post_receiver.sv",
    "rtl/top/tmu_stamp_unit.sv",
    "rtl/top/tmu_insert_dispatcher.sv",
    "rtl/top/tmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "model/cells/ICGx1_ASAP7_75t_L.sv",
      "model/cells/fakeram7_128x64.sv",
      "model/cells/fakeram7_256x32.sv",
      "model/tmu_ref_pkg.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wildcard",
      "+test=backpressure",
      "+test=order",
      "+test=compaction",
      "+test=config",
      "+test=full",
      "+test=tail +then=queue_wait +queue_lead_min=41 +queue_lead_max=41 +queue_posts_min=13 +queue_posts_max=14 +queue_start_min=3 +queue_start_max=6",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": [
        "model/cells/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "model/cells/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "tmu_slice",
      "model": []
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tmu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
