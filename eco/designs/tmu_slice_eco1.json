{
  "top": "tmu_slice",
  "files": [
    "build/eco1/src/rtl/common/tmu_bit_sync.sv",
    "build/eco1/src/rtl/common/tmu_reset_sync.sv",
    "build/eco1/src/rtl/common/tmu_clock_gate.sv",
    "build/eco1/src/rtl/common/tmu_sram_search.sv",
    "build/eco1/src/rtl/common/tmu_sram_handle.sv",
    "build/eco1/src/rtl/slice/tmu_slice_first_one.sv",
    "build/eco1/src/rtl/slice/tmu_slice_insert.sv",
    "build/eco1/src/rtl/slice/tmu_slice_channel.sv",
    "build/eco1/src/rtl/slice/tmu_slice_row_store.sv",
    "build/eco1/src/rtl/slice/tmu_slice_exchange.sv",
    "build/eco1/src/rtl/slice/tmu_slice_handle_store.sv",
    "build/eco1/src/rtl/slice/tmu_slice_valid.sv",
    "build/eco1/src/rtl/slice/tmu_slice_compare.sv",
    "build/eco1/src/rtl/slice/tmu_slice_compact.sv",
    "build/eco1/src/rtl/slice/tmu_slice_walker.sv",
    "build/eco1/src/rtl/slice/tmu_slice_winner.sv",
    "build/eco1/src/rtl/slice/tmu_slice_sequencer.sv",
    "build/eco1/src/rtl/slice/tmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmu_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "build/eco1/src/rtl/top/tmu_reset_control.sv",
      "build/eco1/src/rtl/top/tmu_header_receiver.sv",
      "build/eco1/src/rtl/top/tmu_cdc_fifo.sv",
      "build/eco1/src/rtl/top/tmu_search_control.sv",
      "build/eco1/src/rtl/top/tmu_spine_search.sv",
      "build/eco1/src/rtl/top/tmu_spine_insert.sv",
      "build/eco1/src/rtl/top/tmu_spine_status.sv",
      "build/eco1/src/rtl/top/tmu_add.sv",
      "build/eco1/src/rtl/top/tmu_compare.sv",
      "build/eco1/src/rtl/top/tmu_merge_column.sv",
      "build/eco1/src/rtl/top/tmu_merge.sv",
      "build/eco1/src/rtl/top/tmu_outcome_retime.sv",
      "build/eco1/src/rtl/top/tmu_output_buffer.sv",
      "build/eco1/src/rtl/top/tmu_post_receiver.sv",
      "build/eco1/src/rtl/top/tmu_stamp_unit.sv",
      "build/eco1/src/rtl/top/tmu_insert_dispatcher.sv",
      "build/eco1/src/rtl/top/tmu_top.sv",
      "build/eco1/src/model/cells/ICGx1_ASAP7_75t_L.sv",
      "build/eco1/src/model/cells/fakeram7_128x64.sv",
      "build/eco1/src/model/cells/fakeram7_256x32.sv",
      "build/eco1/src/model/tmu_ref_pkg.sv",
      "build/eco1/src/tb/tmu_tb.sv"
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
      "+test=tail",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/tmu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": [
        "build/eco1/src/model/cells/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "build/eco1/src/model/cells/fakeram7_256x32.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tmu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
