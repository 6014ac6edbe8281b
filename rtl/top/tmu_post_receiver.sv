// ------------------------------------------------------------------
// tmu_post_receiver.sv    Posting port, retiming and skid buffer
// ------------------------------------------------------------------

module tmu_post_receiver (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         gate_n,
  input  logic         scan_en,
  input  logic         post_valid,
  input  logic [3:0]   post_opcode,
  input  logic [79:0]  post_data,
  output logic         post_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_post,
  output logic [79:0]  head_data,
  output logic         post_aged_after
);

  logic            port_valid;
  logic [3:0]      port_opcode;
  logic [79:0]     port_data;
  logic            ready;
  logic            ready_at_edge;
  logic            port_word;

  logic            retime_valid;
  logic            retime_post;
  logic [79:0]     retime_data;

  logic [3:0][80:0] skid;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      count;
  logic [2:0]      count_next;
  logic [3:0]      occupancy;
  logic            room;
  logic [80:0]     head;
  logic [3:0]      entry_valid;
  logic [3:0]      entry_aged;

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      port_valid    <= 1'b0;
      ready         <= 1'b0;
      ready_at_edge <= 1'b0;
    end else begin
      port_valid    <= post_valid;
      ready         <= room;
      ready_at_edge <= ready;
    end
  end

  // The opcode and data registers have no reset, so that the posting link
  // inputs reach them without a reset gate (about 30 ps at SS on the port
  // budget). They are read only behind port_valid.
  always_ff @(posedge core_clk) begin
    port_opcode <= post_opcode;
    port_data   <= post_data;
  end

  assign post_ready = ready & gate_n;
  assign port_word  = port_valid & ready_at_edge;

  // ------------------------------------------------------------------
  // Retiming register, other opcodes dropped
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      retime_valid <= 1'b0;
      retime_post  <= 1'b0;
      retime_data  <= '0;
    end else begin
      retime_valid <= port_word & (port_opcode[3:1] == 3'd0);
      retime_post  <= port_opcode == 4'h0;
      retime_data  <= port_data;
    end
  end

  // ------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------

  // Words that may still need an entry if nothing more leaves: the buffer
  // after this edge, the retiming and port registers, and a transfer at
  // this edge. Four entries keep the port at one word per cycle.
  assign count_next = count + 3'(retime_valid) - 3'(pop);
  assign occupancy  = 4'(count) + 4'(retime_valid) + 4'(port_word) + 4'(ready);
  assign room       = pop ? (occupancy <= 4'd4) : (occupancy <= 4'd3);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (retime_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic        entry_clock;
    logic [80:0] entry;

    tmu_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((retime_valid & (write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= {retime_post, retime_data};
      end
    end

    assign skid[i] = entry;
  end

  // ------------------------------------------------------------------
  // Entry ages
  // ------------------------------------------------------------------

  // A post that has been 24 cycles in the buffer holds back the next search
  // launch until it is stamped, so that it lies below that search's cut.
  // Under a steady stream no entry stays more than a few cycles.
  for (genvar i = 0; i < 4; i++) begin : gen_age
    logic [4:0] age;

    always_ff @(posedge core_clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
        age            <= '0;
      end else begin
        if (retime_valid & (write_pointer == 2'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop & (read_pointer == 2'(i))) begin
          entry_valid[i] <= 1'b0;
        end
        if (retime_valid & (write_pointer == 2'(i))) begin
          age <= '0;
        end else if (age != 5'd24) begin
          age <= age + 5'd1;
        end
      end
    end

    assign entry_aged[i] = entry_valid[i] & skid[i][80] & (age == 5'd24)
                         & ~(pop & (read_pointer == 2'(i)));
  end

  // Aged posts left after this edge's pop
  assign post_aged_after = entry_aged != 4'd0;

  assign head       = skid[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_post  = head[80];
  assign head_data  = head[79:0];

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

  skid_no_overflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) retime_valid |-> ((count < 3'd4) || pop));

  entry_count_matches : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) $countones(entry_valid) == 32'(count));

  pop_only_head : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) pop |-> head_valid);
`endif

endmodule
