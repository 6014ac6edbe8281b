// ------------------------------------------------------------------
// tmu_insert_dispatcher.sv    Decoder, configuration and insert dispatch
// ------------------------------------------------------------------

module tmu_insert_dispatcher (
  input  logic            core_clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            head_valid,
  input  logic            head_post,
  input  logic [79:0]     head_data,
  input  logic            post_aged_after,
  output logic            pop,
  input  logic [15:0]     next_stamp,
  input  logic            renumber_block,
  input  logic            reload_valid,
  output logic            dispatch,
  output logic            renumber_request,
  output logic            post_wait,
  input  logic [7:0]      slice_ready,
  input  logic [7:0]      credit_valid,
  input  logic [7:0][10:0] credit_count,
  output logic            dispatch_valid,
  output logic [2:0]      dispatch_slice,
  output logic [63:0]     dispatch_entry,
  output logic [15:0]     dispatch_handle,
  output logic [15:0]     dispatch_stamp,
  output logic            dispatch_config_valid,
  output logic [10:0]     dispatch_threshold
);

  logic [7:0]       slice_mask;
  logic             head_config;
  logic             threshold_write;
  logic             mask_write;

  logic [7:0][10:0] tail_credit;
  logic [7:0][10:0] tail_credit_next;
  logic [7:0][10:0] credit_sum;
  logic [7:0][10:0] credit_sum_taken;
  logic [7:0]       taken;
  logic [7:0]       sum_zero;
  logic [7:0]       sum_one;
  logic [7:0]       credit_live;
  logic [7:0]       credit_live_next;
  logic             credit_clock;

  logic [7:0]       eligible;
  logic [7:0]       eligible_after;
  logic [7:0]       rotation_mask;
  logic [7:0]       first_after;
  logic [7:0]       first_any;
  logic [7:0]       grant;
  logic [7:0]       grant_prefix;
  logic [2:0]       grant_index;
  logic             dispatch_clock;

  // ------------------------------------------------------------------
  // Decoder
  // ------------------------------------------------------------------

  assign head_config     = head_valid & ~head_post;
  assign threshold_write = head_config & (head_data[67:64] == 4'd0);
  assign mask_write      = head_config & (head_data[67:64] == 4'd1) & (head_data[7:0] != 8'd0);

  assign eligible = slice_mask & credit_live & slice_ready;
  // A post that finds its stamp due requests a renumbering pass, and the
  // same register stops posting until the pass reloads the stamp unit.
  // The request and the stop are one state: a consume that clears the
  // due epoch meanwhile does not resume posting, so no pass can start
  // after a post has been stamped.
  assign dispatch = head_valid & head_post & ~renumber_block & ~renumber_request & (eligible != 8'd0);
  assign pop      = dispatch | head_config;

  // ------------------------------------------------------------------
  // Slice enable mask
  // ------------------------------------------------------------------

  // The threshold is held in the slices, so only the mask is kept here
  always_ff @(posedge core_clk) begin
    if (reset) begin
      slice_mask <= 8'hFF;
    end else if (mask_write) begin
      slice_mask <= head_data[7:0];
    end
  end

  // ------------------------------------------------------------------
  // Round robin over enabled slices with credit and room
  // ------------------------------------------------------------------

  always_comb begin
    eligible_after = eligible & rotation_mask;
    first_after    = eligible_after & (~eligible_after + 8'd1);
    first_any      = eligible & (~eligible + 8'd1);
    grant          = (eligible_after != 8'd0) ? first_after : first_any;
  end

  always_comb begin
    grant_index  = '0;
    grant_prefix = '0;
    for (int i = 0; i < 8; i++) begin
      if (grant[i]) begin
        grant_index = 3'(i);
      end
    end
    for (int i = 1; i < 8; i++) begin
      grant_prefix[i] = grant_prefix[i - 1] | grant[i - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rotation_mask <= '0;
    end else if (dispatch) begin
      rotation_mask <= grant_prefix;
    end
  end

  // ------------------------------------------------------------------
  // Tail credits
  // ------------------------------------------------------------------

  // Both sums are formed beside the arbiter and picked by the grant. The
  // grant is one-hot within eligible, so a take needs no eligible test,
  // and the sum less one adds the constant through a carry-save row.
  // The live bits read the addends, which never sum past 1,024.
  for (genvar i = 0; i < 8; i++) begin : gen_credit_sum
    tmu_add #(.WIDTH(11)) u_sum (
      .a   (tail_credit[i]),
      .b   (credit_count[i]),
      .sum (credit_sum[i])
    );

    tmu_add #(.WIDTH(11)) u_sum_taken (
      .a   (~(tail_credit[i] ^ credit_count[i])),
      .b   ({tail_credit[i][9:0] | credit_count[i][9:0], 1'b0}),
      .sum (credit_sum_taken[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      taken[i]            = head_valid & head_post & ~renumber_block & ~renumber_request & grant[i];
      tail_credit_next[i] = taken[i] ? credit_sum_taken[i] : credit_sum[i];
      sum_zero[i]         = (tail_credit[i] == 11'd0) & (credit_count[i] == 11'd0);
      sum_one[i]          = ((tail_credit[i] == 11'd1) & (credit_count[i] == 11'd0))
                          | ((tail_credit[i] == 11'd0) & (credit_count[i] == 11'd1));
      credit_live_next[i] = taken[i] ? ~sum_one[i] : ~sum_zero[i];
    end
  end

  tmu_clock_gate u_credit_gate (
    .clk         (core_clk),
    .enable      (dispatch | (credit_valid != 8'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    if (reset) begin
      for (int i = 0; i < 8; i++) begin
        tail_credit[i] <= 11'd1024;
      end
      credit_live <= '1;
    end else begin
      tail_credit <= tail_credit_next;
      for (int i = 0; i < 8; i++) begin
        credit_live[i] <= credit_live_next[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // Dispatch register
  // ------------------------------------------------------------------

  // An aged post that an enabled slice still has tail credit for after this
  // edge waits only for ins_ready, and post_wait holds back the next search
  // until it is stamped. A post that waits for credit holds back nothing,
  // since only a search can free a tail slot.

  always_ff @(posedge core_clk) begin
    if (reset) begin
      dispatch_valid        <= 1'b0;
      dispatch_config_valid <= 1'b0;
      renumber_request      <= 1'b0;
      post_wait             <= 1'b0;
    end else begin
      dispatch_valid        <= dispatch;
      dispatch_config_valid <= threshold_write;
      post_wait             <= post_aged_after & ((slice_mask & credit_live_next) != 8'd0);
      renumber_request      <= ~reload_valid & (renumber_request | (head_valid & head_post & renumber_block));
    end
  end

  tmu_clock_gate u_dispatch_gate (
    .clk         (core_clk),
    .enable      (dispatch | threshold_write | reset),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    if (reset) begin
      dispatch_slice     <= '0;
      dispatch_entry     <= '0;
      dispatch_handle    <= '0;
      dispatch_stamp     <= '0;
      dispatch_threshold <= 11'd16;
    end else begin
      dispatch_slice     <= grant_index;
      dispatch_entry     <= head_data[63:0];
      dispatch_handle    <= head_data[79:64];
      dispatch_stamp     <= next_stamp;
      dispatch_threshold <= head_data[10:0];
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start after six cycles of reset in a row. A random start
  // state is not a state of the design, and the reset synchronizers
  // take up to five cycles to pass a reset on.
  logic [2:0] reset_run = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (reset === 1'b1) begin
      if (reset_run != 3'd7) begin
        reset_run <= reset_run + 3'd1;
      end
      if (reset_run >= 3'd5) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_run <= 3'd0;
    end
  end

  insert_has_credit : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) dispatch |-> (tail_credit[grant_index] != 11'd0));

  for (genvar i = 0; i < 8; i++) begin : gen_credit_check
    credit_in_range : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) tail_credit[i] <= 11'd1024);

    credit_sum_in_range : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) (12'(tail_credit[i]) + 12'(credit_count[i])) <= 12'd1024);
  end

  // A request stays up until its pass reloads the stamp unit
  request_held : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) (renumber_request & ~reload_valid) |=> renumber_request);

  no_dispatch_while_requested : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) renumber_request |-> !dispatch);

  grant_one_hot : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) dispatch |-> ((grant != 8'd0) && ((grant & (grant - 8'd1)) == 8'd0)));
`endif

endmodule
