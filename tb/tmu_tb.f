+define+TMU_FIFO_MONITOR
rtl/common/tmu_bit_sync.sv
rtl/common/tmu_clock_gate.sv
rtl/common/tmu_reset_sync.sv
rtl/common/tmu_sram_handle.sv
rtl/common/tmu_sram_search.sv
model/cells/ICGx1_ASAP7_75t_L.sv
model/cells/fakeram7_128x64.sv
model/cells/fakeram7_256x32.sv
rtl/slice/tmu_slice.sv
rtl/slice/tmu_slice_compact.sv
rtl/slice/tmu_slice_compare.sv
rtl/slice/tmu_slice_first_one.sv
rtl/slice/tmu_slice_handle_store.sv
rtl/slice/tmu_slice_insert.sv
rtl/slice/tmu_slice_channel.sv
rtl/slice/tmu_slice_row_store.sv
rtl/slice/tmu_slice_exchange.sv
rtl/slice/tmu_slice_sequencer.sv
rtl/slice/tmu_slice_valid.sv
rtl/slice/tmu_slice_walker.sv
rtl/slice/tmu_slice_winner.sv
rtl/top/tmu_cdc_fifo.sv
rtl/top/tmu_add.sv
rtl/top/tmu_compare.sv
rtl/top/tmu_header_receiver.sv
rtl/top/tmu_insert_dispatcher.sv
rtl/top/tmu_merge.sv
rtl/top/tmu_merge_column.sv
rtl/top/tmu_outcome_retime.sv
rtl/top/tmu_output_buffer.sv
rtl/top/tmu_post_receiver.sv
rtl/top/tmu_reset_control.sv
rtl/top/tmu_search_control.sv
rtl/top/tmu_spine_insert.sv
rtl/top/tmu_spine_search.sv
rtl/top/tmu_spine_status.sv
rtl/top/tmu_stamp_unit.sv
rtl/top/tmu_top.sv
model/tmu_ref_pkg.sv
tb/tmu_tb.sv
