// ------------------------------------------------------------------
// tmu_spine_status.sv    Status stages from the east end to the west
// ------------------------------------------------------------------

module tmu_spine_status (
  input  logic        core_clk,
  input  logic        reset,
  input  logic [15:0] next_stamp,
  input  logic [7:0]  epoch_live,
  input  logic [2:0]  last_epoch,
  input  logic        renumber_request_east,
  input  logic        post_wait_east,
  input  logic        result_taken_east,
  input  logic        unexpected_taken_east,
  output logic [15:0] stamp_copy,
  output logic [7:0]  epoch_live_copy,
  output logic [2:0]  last_epoch_copy,
  output logic        renumber_request,
  output logic        post_wait,
  output logic        result_taken,
  output logic        unexpected_taken
);

  logic renumber_stage;
  logic post_wait_stage;
  logic result_taken_stage;
  logic unexpected_taken_stage;

  // The stamp copy is one of the two stages in front of the launch register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stamp_copy             <= '0;
      epoch_live_copy        <= '0;
      last_epoch_copy        <= 3'd7;
      renumber_stage         <= 1'b0;
      post_wait_stage        <= 1'b0;
      result_taken_stage     <= 1'b0;
      unexpected_taken_stage <= 1'b0;
      renumber_request       <= 1'b0;
      post_wait              <= 1'b0;
      result_taken           <= 1'b0;
      unexpected_taken       <= 1'b0;
    end else begin
      stamp_copy             <= next_stamp;
      epoch_live_copy        <= epoch_live;
      last_epoch_copy        <= last_epoch;
      renumber_stage         <= renumber_request_east;
      post_wait_stage        <= post_wait_east;
      result_taken_stage     <= result_taken_east;
      unexpected_taken_stage <= unexpected_taken_east;
      renumber_request       <= renumber_stage;
      post_wait              <= post_wait_stage;
      result_taken           <= result_taken_stage;
      unexpected_taken       <= unexpected_taken_stage;
    end
  end

endmodule
