// ------------------------------------------------------------------
// tmu_top.sv    Headford-TMU top level
// ------------------------------------------------------------------

// Each reset pin feeds a handshake gate with asynchronous assertion and an
// internal synchronizer, as intended.
/* verilator lint_off SYNCASYNCNET */
module tmu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_flit,
  output logic         hdr_credit,
  input  logic         post_valid,
  // Posting word bits 123:80 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] post_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         post_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  output logic         unx_valid,
  output logic [127:0] unx_data,
  input  logic         unx_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic             core_gate_n;
  logic             core_run;
  logic             core_reset;
  logic             fifo_read_reset;
  logic             fabric_gate_n;
  logic             fabric_write_reset;

  // Header link and FIFO
  logic             write_valid;
  logic [127:0]     write_flit;
  logic [4:0]       write_count;
  logic [4:0]       read_count_fabric;
  logic             fifo_read;
  logic             fifo_empty;
  logic [127:0]     fifo_data;

  // Search control and broadcast
  logic [15:0]      stamp_copy;
  logic [7:0]       epoch_live_copy;
  logic [2:0]       last_epoch_copy;
  logic             renumber_request;
  logic             post_wait;
  logic             result_taken;
  logic             unexpected_taken;
  logic             launch_valid;
  logic             launch_renumber;
  logic [127:0]     launch_flit;
  logic [15:0]      launch_relative_cut;
  logic [2:0]       launch_base_epoch;
  logic             srch_valid;
  logic             srch_renumber;
  logic [61:0]      srch_key;
  logic [127:0]     search_flit;
  logic [15:0]      search_relative_cut;
  logic [2:0]       search_base_epoch;

  // Merge
  logic [7:0]       win_valid;
  logic [7:0]       win_hit;
  logic [7:0][15:0] win_stamp;
  logic [7:0][15:0] win_handle;
  logic [7:0]       cons_valid;
  logic [7:0]       cons_take;
  logic [15:0]      cons_stamp;
  logic             outcome_valid;
  logic             outcome_hit;
  logic [15:0]      outcome_stamp;
  logic [15:0]      outcome_handle;
  logic             consume_valid;
  logic [2:0]       consume_epoch;
  logic             reload_valid;
  logic [13:0]      reload_count;
  logic             notice_valid;
  logic             notice_hit;
  logic             notice_renumber;

  // Outputs
  logic             result_push;
  logic [63:0]      result_word;
  logic             unexpected_push;
  logic [127:0]     unexpected_word;
  logic             result_taken_east;
  logic             unexpected_taken_east;

  // Posting and inserts
  logic             pop;
  logic             head_valid;
  logic             head_post;
  logic [79:0]      head_data;
  logic [15:0]      next_stamp;
  logic [7:0]       epoch_live;
  logic [2:0]       last_epoch;
  logic             renumber_block;
  logic             dispatch;
  logic             renumber_request_east;
  logic             post_wait_east;
  logic             post_aged_after;
  logic [7:0]       slice_ready;
  logic [7:0]       credit_valid;
  logic [7:0][10:0] credit_count;
  logic             dispatch_valid;
  logic [2:0]       dispatch_slice;
  logic [63:0]      dispatch_entry;
  logic [15:0]      dispatch_handle;
  logic [15:0]      dispatch_stamp;
  logic             dispatch_config_valid;
  logic [10:0]      dispatch_threshold;
  logic [7:0]       ins_valid;
  logic [63:0]      ins_entry;
  logic [15:0]      ins_handle;
  logic [15:0]      ins_stamp;
  logic [7:0]       ins_ready;
  logic [7:0]       ins_credit_valid;
  logic [7:0][10:0] ins_credit_count;
  logic             cfg_valid;
  logic [10:0]      cfg_threshold;

  // Scan chains through the slices
  logic [8:0][7:0]  scan_chain;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  tmu_reset_control u_reset_control (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_gate_n        (core_gate_n),
    .core_run           (core_run),
    .core_reset         (core_reset),
    .fifo_read_reset    (fifo_read_reset),
    .fabric_gate_n      (fabric_gate_n),
    .fabric_write_reset (fabric_write_reset)
  );

  // ------------------------------------------------------------------
  // West end: header link, FIFO, search controller
  // ------------------------------------------------------------------

  tmu_header_receiver u_header_receiver (
    .fabric_clk    (fabric_clk),
    .write_reset   (fabric_write_reset),
    .fabric_gate_n (fabric_gate_n),
    .hdr_valid     (hdr_valid),
    .hdr_flit      (hdr_flit),
    .hdr_credit    (hdr_credit),
    .write_valid   (write_valid),
    .write_flit    (write_flit),
    .write_count   (write_count),
    .read_count    (read_count_fabric)
  );

  tmu_cdc_fifo u_cdc_fifo (
    .write_clk         (fabric_clk),
    .write_reset       (fabric_write_reset),
    .write_valid       (write_valid),
    .write_data        (write_flit),
    .write_count       (write_count),
    .read_count_fabric (read_count_fabric),
    .read_clk          (core_clk),
    .read_reset        (fifo_read_reset),
    .read_enable       (fifo_read),
    .read_empty        (fifo_empty),
    .read_data         (fifo_data),
    .scan_en           (scan_en)
  );

  tmu_search_control u_search_control (
    .core_clk            (core_clk),
    .reset               (core_reset),
    .fifo_read_reset     (fifo_read_reset),
    .scan_en             (scan_en),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_data),
    .fifo_read           (fifo_read),
    .stamp_copy          (stamp_copy),
    .epoch_live_copy     (epoch_live_copy),
    .last_epoch_copy     (last_epoch_copy),
    .renumber_request    (renumber_request),
    .post_wait           (post_wait),
    .notice_valid        (notice_valid),
    .notice_hit          (notice_hit),
    .notice_renumber     (notice_renumber),
    .result_taken        (result_taken),
    .unexpected_taken    (unexpected_taken),
    .launch_valid        (launch_valid),
    .launch_renumber     (launch_renumber),
    .launch_flit         (launch_flit),
    .launch_relative_cut (launch_relative_cut),
    .launch_base_epoch   (launch_base_epoch)
  );

  // ------------------------------------------------------------------
  // Spine
  // ------------------------------------------------------------------

  tmu_spine_search u_spine_search (
    .core_clk            (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .launch_valid        (launch_valid),
    .launch_renumber     (launch_renumber),
    .launch_flit         (launch_flit),
    .launch_relative_cut (launch_relative_cut),
    .launch_base_epoch   (launch_base_epoch),
    .srch_valid          (srch_valid),
    .srch_renumber       (srch_renumber),
    .srch_key            (srch_key),
    .search_flit         (search_flit),
    .search_relative_cut (search_relative_cut),
    .search_base_epoch   (search_base_epoch)
  );

  tmu_spine_insert u_spine_insert (
    .core_clk              (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .dispatch_valid        (dispatch_valid),
    .dispatch_slice        (dispatch_slice),
    .dispatch_entry        (dispatch_entry),
    .dispatch_handle       (dispatch_handle),
    .dispatch_stamp        (dispatch_stamp),
    .dispatch_config_valid (dispatch_config_valid),
    .dispatch_threshold    (dispatch_threshold),
    .ins_valid             (ins_valid),
    .ins_entry             (ins_entry),
    .ins_handle            (ins_handle),
    .ins_stamp             (ins_stamp),
    .cfg_valid             (cfg_valid),
    .cfg_threshold         (cfg_threshold),
    .ins_ready             (ins_ready),
    .ins_credit_valid      (ins_credit_valid),
    .ins_credit_count      (ins_credit_count),
    .slice_ready           (slice_ready),
    .credit_valid          (credit_valid),
    .credit_count          (credit_count)
  );

  tmu_spine_status u_spine_status (
    .core_clk              (core_clk),
    .reset                 (core_reset),
    .next_stamp            (next_stamp),
    .epoch_live            (epoch_live),
    .last_epoch            (last_epoch),
    .renumber_request_east (renumber_request_east),
    .post_wait_east        (post_wait_east),
    .result_taken_east     (result_taken_east),
    .unexpected_taken_east (unexpected_taken_east),
    .stamp_copy            (stamp_copy),
    .epoch_live_copy       (epoch_live_copy),
    .last_epoch_copy       (last_epoch_copy),
    .renumber_request      (renumber_request),
    .post_wait             (post_wait),
    .result_taken          (result_taken),
    .unexpected_taken      (unexpected_taken)
  );

  tmu_merge u_merge (
    .core_clk            (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .search_start        (srch_valid),
    .search_renumber     (srch_renumber),
    .search_relative_cut (search_relative_cut),
    .search_base_epoch   (search_base_epoch),
    .win_valid           (win_valid),
    .win_hit             (win_hit),
    .win_stamp           (win_stamp),
    .win_handle          (win_handle),
    .cons_valid          (cons_valid),
    .cons_take           (cons_take),
    .cons_stamp          (cons_stamp),
    .outcome_valid       (outcome_valid),
    .outcome_hit         (outcome_hit),
    .outcome_stamp       (outcome_stamp),
    .outcome_handle      (outcome_handle),
    .consume_valid       (consume_valid),
    .consume_epoch       (consume_epoch),
    .reload_valid        (reload_valid),
    .reload_count        (reload_count),
    .notice_valid        (notice_valid),
    .notice_hit          (notice_hit),
    .notice_renumber     (notice_renumber)
  );

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[8];

  tmu_slice u_slice_0 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[0]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[0]),
    .ins_credit_valid (ins_credit_valid[0]),
    .ins_credit_count (ins_credit_count[0]),
    .win_valid        (win_valid[0]),
    .win_hit          (win_hit[0]),
    .win_stamp        (win_stamp[0]),
    .win_handle       (win_handle[0]),
    .cons_valid       (cons_valid[0]),
    .cons_take        (cons_take[0]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1])
  );

  tmu_slice u_slice_1 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[1]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[1]),
    .ins_credit_valid (ins_credit_valid[1]),
    .ins_credit_count (ins_credit_count[1]),
    .win_valid        (win_valid[1]),
    .win_hit          (win_hit[1]),
    .win_stamp        (win_stamp[1]),
    .win_handle       (win_handle[1]),
    .cons_valid       (cons_valid[1]),
    .cons_take        (cons_take[1]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2])
  );

  tmu_slice u_slice_2 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[2]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[2]),
    .ins_credit_valid (ins_credit_valid[2]),
    .ins_credit_count (ins_credit_count[2]),
    .win_valid        (win_valid[2]),
    .win_hit          (win_hit[2]),
    .win_stamp        (win_stamp[2]),
    .win_handle       (win_handle[2]),
    .cons_valid       (cons_valid[2]),
    .cons_take        (cons_take[2]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3])
  );

  tmu_slice u_slice_3 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[3]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[3]),
    .ins_credit_valid (ins_credit_valid[3]),
    .ins_credit_count (ins_credit_count[3]),
    .win_valid        (win_valid[3]),
    .win_hit          (win_hit[3]),
    .win_stamp        (win_stamp[3]),
    .win_handle       (win_handle[3]),
    .cons_valid       (cons_valid[3]),
    .cons_take        (cons_take[3]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4])
  );

  tmu_slice u_slice_4 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[4]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[4]),
    .ins_credit_valid (ins_credit_valid[4]),
    .ins_credit_count (ins_credit_count[4]),
    .win_valid        (win_valid[4]),
    .win_hit          (win_hit[4]),
    .win_stamp        (win_stamp[4]),
    .win_handle       (win_handle[4]),
    .cons_valid       (cons_valid[4]),
    .cons_take        (cons_take[4]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5])
  );

  tmu_slice u_slice_5 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[5]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[5]),
    .ins_credit_valid (ins_credit_valid[5]),
    .ins_credit_count (ins_credit_count[5]),
    .win_valid        (win_valid[5]),
    .win_hit          (win_hit[5]),
    .win_stamp        (win_stamp[5]),
    .win_handle       (win_handle[5]),
    .cons_valid       (cons_valid[5]),
    .cons_take        (cons_take[5]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6])
  );

  tmu_slice u_slice_6 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[6]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[6]),
    .ins_credit_valid (ins_credit_valid[6]),
    .ins_credit_count (ins_credit_count[6]),
    .win_valid        (win_valid[6]),
    .win_hit          (win_hit[6]),
    .win_stamp        (win_stamp[6]),
    .win_handle       (win_handle[6]),
    .cons_valid       (cons_valid[6]),
    .cons_take        (cons_take[6]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[6]),
    .scan_out         (scan_chain[7])
  );

  tmu_slice u_slice_7 (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid[7]),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready[7]),
    .ins_credit_valid (ins_credit_valid[7]),
    .ins_credit_count (ins_credit_count[7]),
    .win_valid        (win_valid[7]),
    .win_hit          (win_hit[7]),
    .win_stamp        (win_stamp[7]),
    .win_handle       (win_handle[7]),
    .cons_valid       (cons_valid[7]),
    .cons_take        (cons_take[7]),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_chain[7]),
    .scan_out         (scan_chain[8])
  );

  // ------------------------------------------------------------------
  // East end: posting, stamps, dispatch, outcomes
  // ------------------------------------------------------------------

  tmu_post_receiver u_post_receiver (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .gate_n          (core_gate_n),
    .scan_en         (scan_en),
    .post_valid      (post_valid),
    .post_opcode     (post_data[127:124]),
    .post_data       (post_data[79:0]),
    .post_ready      (post_ready),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_post       (head_post),
    .head_data       (head_data),
    .post_aged_after (post_aged_after)
  );

  tmu_stamp_unit u_stamp_unit (
    .core_clk       (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .dispatch       (dispatch),
    .consume_valid  (consume_valid),
    .consume_epoch  (consume_epoch),
    .reload_valid   (reload_valid),
    .reload_count   (reload_count),
    .next_stamp     (next_stamp),
    .epoch_live     (epoch_live),
    .last_epoch     (last_epoch),
    .renumber_block (renumber_block)
  );

  tmu_insert_dispatcher u_insert_dispatcher (
    .core_clk              (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_post             (head_post),
    .head_data             (head_data),
    .post_aged_after       (post_aged_after),
    .pop                   (pop),
    .next_stamp            (next_stamp),
    .renumber_block        (renumber_block),
    .reload_valid          (reload_valid),
    .dispatch              (dispatch),
    .renumber_request      (renumber_request_east),
    .post_wait             (post_wait_east),
    .slice_ready           (slice_ready),
    .credit_valid          (credit_valid),
    .credit_count          (credit_count),
    .dispatch_valid        (dispatch_valid),
    .dispatch_slice        (dispatch_slice),
    .dispatch_entry        (dispatch_entry),
    .dispatch_handle       (dispatch_handle),
    .dispatch_stamp        (dispatch_stamp),
    .dispatch_config_valid (dispatch_config_valid),
    .dispatch_threshold    (dispatch_threshold)
  );

  tmu_outcome_retime u_outcome_retime (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .outcome_valid   (outcome_valid),
    .outcome_hit     (outcome_hit),
    .outcome_stamp   (outcome_stamp),
    .outcome_handle  (outcome_handle),
    .search_flit     (search_flit),
    .result_push     (result_push),
    .result_word     (result_word),
    .unexpected_push (unexpected_push),
    .unexpected_word (unexpected_word)
  );

  tmu_output_buffer #(.WIDTH(64)) u_result_buffer (
    .core_clk   (core_clk),
    .reset      (core_reset),
    .gate_n     (core_gate_n),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_data  (result_word),
    .port_valid (res_valid),
    .port_data  (res_data),
    .port_ready (res_ready),
    .taken      (result_taken_east)
  );

  tmu_output_buffer #(.WIDTH(128)) u_unexpected_buffer (
    .core_clk   (core_clk),
    .reset      (core_reset),
    .gate_n     (core_gate_n),
    .scan_en    (scan_en),
    .push       (unexpected_push),
    .push_data  (unexpected_word),
    .port_valid (unx_valid),
    .port_data  (unx_data),
    .port_ready (unx_ready),
    .taken      (unexpected_taken_east)
  );

endmodule
/* verilator lint_on SYNCASYNCNET */
