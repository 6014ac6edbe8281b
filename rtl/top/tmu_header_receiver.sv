// ------------------------------------------------------------------
// tmu_header_receiver.sv    Header link port and credit return
// ------------------------------------------------------------------

module tmu_header_receiver (
  input  logic         fabric_clk,
  input  logic         write_reset,
  input  logic         fabric_gate_n,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_flit,
  output logic         hdr_credit,
  output logic         write_valid,
  output logic [127:0] write_flit,
  input  logic [4:0]   write_count,
  input  logic [4:0]   read_count
);

  logic         header_valid;
  logic [127:0] header_flit;
  logic [4:0]   credit_count;
  logic         credit_due;
  logic         credit_pulse;
  logic [4:0]   held_flits;

  // Port registers
  always_ff @(posedge fabric_clk) begin
    if (write_reset) begin
      header_valid <= 1'b0;
      header_flit  <= '0;
    end else begin
      header_valid <= hdr_valid;
      header_flit  <= hdr_flit;
    end
  end

  assign write_valid = header_valid;
  assign write_flit  = header_flit;

  // Credit return, one per entry read
  assign credit_due = credit_count != read_count;

  always_ff @(posedge fabric_clk) begin
    if (write_reset) begin
      credit_count <= '0;
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= credit_due;
      if (credit_due) begin
        credit_count <= credit_count + 5'd1;
      end
    end
  end

  assign hdr_credit = credit_pulse & fabric_gate_n;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  assign held_flits = write_count - credit_count;

`ifndef SYNTHESIS
  // Checks start after six cycles of reset in a row. A random start
  // state is not a state of the design, and the reset synchronizers
  // take up to five cycles to pass a reset on.
  logic [2:0] reset_run = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge fabric_clk) begin
    if (write_reset === 1'b1) begin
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

  credits_outstanding : assert property (@(posedge fabric_clk) disable iff (write_reset !== 1'b0 || !checks_armed) held_flits <= 5'd16);
`endif

endmodule
