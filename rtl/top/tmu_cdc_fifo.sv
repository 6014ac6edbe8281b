// ------------------------------------------------------------------
// tmu_cdc_fifo.sv    Header clock-crossing FIFO, 16 entries
// ------------------------------------------------------------------

module tmu_cdc_fifo (
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic [4:0]   write_count,
  output logic [4:0]   read_count_fabric,
  input  logic         read_clk,
  input  logic         read_reset,
  input  logic         read_enable,
  output logic         read_empty,
  output logic [127:0] read_data,
  input  logic         scan_en
);

  logic [4:0]         write_pointer;
  logic [4:0]         write_pointer_next;
  logic [4:0]         write_gray;
  logic [4:0]         read_gray_fabric;
  logic               full;
  logic               write_enable;
  logic [15:0][127:0] entries;

  logic [4:0]         read_pointer;
  logic [4:0]         read_pointer_next;
  logic [4:0]         read_gray;
  logic [4:0]         write_gray_core;
  logic               read_advance;

  // ------------------------------------------------------------------
  // Write side, fabric clock
  // ------------------------------------------------------------------

  assign full               = (write_pointer[4] != read_count_fabric[4]) && (write_pointer[3:0] == read_count_fabric[3:0]);
  assign write_enable       = write_valid & ~full;
  assign write_pointer_next = write_pointer + 5'd1;
  assign write_count        = write_pointer;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Entry registers
  for (genvar i = 0; i < 16; i++) begin : gen_entry
    logic         entry_clock;
    logic [127:0] entry_data;

    tmu_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      ((write_enable & (write_pointer[3:0] == 4'(i))) | write_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (write_reset) begin
        entry_data <= '0;
      end else begin
        entry_data <= write_data;
      end
    end

    assign entries[i] = entry_data;
  end

  // Read pointer into the fabric clock
  for (genvar b = 0; b < 5; b++) begin : gen_read_sync
    tmu_bit_sync #(.RESET_VALUE(1'b0)) u_read_sync (
      .clk      (write_clk),
      .clear    (write_reset),
      .data_in  (read_gray[b]),
      .data_out (read_gray_fabric[b])
    );
  end

  assign read_count_fabric[4] = read_gray_fabric[4];

  for (genvar b = 0; b < 4; b++) begin : gen_read_binary
    assign read_count_fabric[b] = read_count_fabric[b + 1] ^ read_gray_fabric[b];
  end

  // ------------------------------------------------------------------
  // Read side, core clock
  // ------------------------------------------------------------------

  for (genvar b = 0; b < 5; b++) begin : gen_write_sync
    tmu_bit_sync #(.RESET_VALUE(1'b0)) u_write_sync (
      .clk      (read_clk),
      .clear    (read_reset),
      .data_in  (write_gray[b]),
      .data_out (write_gray_core[b])
    );
  end

  // An entry is read only after its write pointer has crossed, so the
  // selected entry has been stable for at least two core cycles.
  assign read_empty        = read_reset | (read_gray == write_gray_core);
  assign read_data         = entries[read_pointer[3:0]];
  assign read_advance      = read_enable & ~read_empty;
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_advance) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start after six cycles of reset in a row. A random start
  // state is not a state of the design, and the reset synchronizers
  // take up to five cycles to pass a reset on.
  logic [2:0] reset_run_write_clk = 3'd0;
  logic       checks_armed_write_clk = 1'b0;
  logic [2:0] reset_run_read_clk = 3'd0;
  logic       checks_armed_read_clk = 1'b0;

  always @(posedge write_clk) begin
    if (write_reset === 1'b1) begin
      if (reset_run_write_clk != 3'd7) begin
        reset_run_write_clk <= reset_run_write_clk + 3'd1;
      end
      if (reset_run_write_clk >= 3'd5) begin
        checks_armed_write_clk <= 1'b1;
      end
    end else begin
      reset_run_write_clk <= 3'd0;
    end
  end

  always @(posedge read_clk) begin
    if (read_reset === 1'b1) begin
      if (reset_run_read_clk != 3'd7) begin
        reset_run_read_clk <= reset_run_read_clk + 3'd1;
      end
      if (reset_run_read_clk >= 3'd5) begin
        checks_armed_read_clk <= 1'b1;
      end
    end else begin
      reset_run_read_clk <= 3'd0;
    end
  end

  write_not_full : assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0 || !checks_armed_write_clk) write_enable |-> !full);

  read_not_empty : assert property (@(posedge read_clk) disable iff (read_reset !== 1'b0 || !checks_armed_read_clk) read_enable |-> !read_empty);
`endif

endmodule
