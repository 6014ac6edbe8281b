// ------------------------------------------------------------------
// tmu_scan_tb.sv    Scan shift testbench on a stitched netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tmu_scan_tb;

  import tmu_scan_level_pkg::*;

  localparam int      CHAINS      = 8;
  localparam int      SLICES      = 8;
  localparam realtime HALF_PERIOD = 5.0ns;

  // Flush: a step from 0 to 1, each level this many cycles past the
  // chain's length, so the edge lands on exactly one cycle.
  localparam int      FLUSH_GUARD = 8;

  logic       scan_clk;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  if (TOP_LEVEL) begin : level
    tmu_top dut (
      .core_clk     (scan_clk),
      .core_rst_n   (1'b0),
      .fabric_clk   (scan_clk),
      .fabric_rst_n (1'b0),
      .hdr_valid    (1'b0),
      .hdr_flit     ('0),
      .hdr_credit   (),
      .post_valid   (1'b0),
      .post_data    ('0),
      .post_ready   (),
      .res_valid    (),
      .res_data     (),
      .res_ready    (1'b0),
      .unx_valid    (),
      .unx_data     (),
      .unx_ready    (1'b0),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : level
    tmu_slice dut (
      .core_clk         (scan_clk),
      .rst_n            (1'b0),
      .srch_valid       (1'b0),
      .srch_renumber    (1'b0),
      .srch_key         ('0),
      .ins_valid        (1'b0),
      .ins_entry        ('0),
      .ins_handle       ('0),
      .ins_stamp        ('0),
      .ins_ready        (),
      .ins_credit_valid (),
      .ins_credit_count (),
      .win_valid        (),
      .win_hit          (),
      .win_stamp        (),
      .win_handle       (),
      .cons_valid       (1'b0),
      .cons_take        (1'b0),
      .cons_stamp       ('0),
      .cfg_valid        (1'b0),
      .cfg_threshold    ('0),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
    );
  end

  // ----------------------------------------------------------------
  // Chain reports
  // ----------------------------------------------------------------

  int length        [CHAINS];
  int inverting     [CHAINS];
  int own_length    [CHAINS];
  int own_inverting [CHAINS];
  int errors;

  task automatic read_report(input string path, output int lengths [CHAINS],
                             output int inversions [CHAINS]);
    int    file;
    int    chain;
    int    stages;
    int    inverted;
    string header;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open chain report %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %d %d", chain, stages, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain]) begin
        $fatal(1, "BENCH FAIL chain report %s: bad or repeated chain %0d", path, chain);
      end
      seen[chain]       = 1'b1;
      lengths[chain]    = stages;
      inversions[chain] = inverted;
    end
    if (!$feof(file)) begin
      $fatal(1, "BENCH FAIL chain report %s: unparsed line after chain %0d", path, chain);
    end
    $fclose(file);
    foreach (seen[k]) begin
      if (!seen[k] || lengths[k] <= 0) begin
        $fatal(1, "BENCH FAIL chain report %s: chain %0d missing or empty", path, k);
      end
    end
  endtask

  // At the top each chain runs through all eight slices in turn and then
  // through the top's own flops.
  initial begin : chains
    string own_report;
    string slice_report;
    int    slice_length    [CHAINS];
    int    slice_inverting [CHAINS];

    if (!$value$plusargs("chain_report=%s", own_report)) begin
      $fatal(1, "BENCH FAIL no +chain_report");
    end
    read_report(own_report, length, inverting);
    own_length    = length;
    own_inverting = inverting;
    if (TOP_LEVEL) begin
      if (!$value$plusargs("slice_chain_report=%s", slice_report)) begin
        $fatal(1, "BENCH FAIL no +slice_chain_report");
      end
      read_report(slice_report, slice_length, slice_inverting);
      foreach (length[k]) begin
        length[k]    += SLICES * slice_length[k];
        inverting[k] += SLICES * slice_inverting[k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Chain order at the top
  // ----------------------------------------------------------------

  // Each chain must enter u_slice_0 straight from scan_in, and scan_out
  // must give the last slice's output one own segment later. Both are
  // sampled at the falling edge, half a cycle away from the flops.
  int order_compared [2];
  int order_missed   [2];

  if (TOP_LEVEL) begin : order
    logic tail [CHAINS][$];

    always @(negedge scan_clk) begin
      for (int k = 0; k < CHAINS; k++) begin
        int   source;
        logic expected;

        order_compared[0]++;
        if (level.dut.u_slice_0.scan_in[k] !== scan_in[k]) begin
          order_missed[0]++;
          errors++;
          if (order_missed[0] <= 4) begin
            $error("chain %0d: u_slice_0/scan_in %b, scan_in %b", k,
                   level.dut.u_slice_0.scan_in[k], scan_in[k]);
          end
        end

        tail[k].push_back(level.dut.u_slice_7.scan_out[k]);
        source = tail[k].size() - 1 - own_length[k];
        if (source >= 0 && !$isunknown(tail[k][source])) begin
          expected = tail[k][source] ^ own_inverting[k][0];
          order_compared[1]++;
          if (scan_out[k] !== expected) begin
            order_missed[1]++;
            errors++;
            if (order_missed[1] <= 4) begin
              $error("chain %0d: scan_out %b, expected %b from u_slice_7/scan_out %0d cycles earlier",
                     k, scan_out[k], expected, own_length[k]);
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  // Every cycle's scan input is kept, so the output of each cycle is
  // checked against the input one chain length earlier.
  bit stimulus [CHAINS][$];
  int compared [CHAINS][2];
  int missed   [CHAINS][2];

  function automatic bit flush_bit(int chain, int cycle);
    return cycle >= length[chain] + FLUSH_GUARD;
  endfunction

  task automatic shift(input int cycles, input bit pattern_phase, input int pattern_start);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int now;
        int source;
        bit expected;
        bit next;

        now    = stimulus[k].size();
        source = now - length[k];
        if (source >= 0) begin
          int phase;
          phase    = source >= pattern_start;
          expected = stimulus[k][source] ^ inverting[k][0];
          compared[k][phase]++;
          if (scan_out[k] !== expected) begin
            missed[k][phase]++;
            errors++;
            if (missed[k][phase] <= 4) begin
              $error("chain %0d cycle %0d: scan_out %b, expected %b (input of cycle %0d)",
                     k, now, scan_out[k], expected, source);
            end
          end
        end

        if (!pattern_phase) begin
          next = flush_bit(k, now);
        end else if (now < pattern_start + length[k]) begin
          next = 1'($urandom);
        end else begin
          next = 1'b0;
        end
        stimulus[k].push_back(next);
        scan_in[k] = next;
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin : sequence_run
    int longest;
    int flush_cycles;
    int pattern_start;

    scan_clk  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    errors    = 0;
    #1ns;

    longest = 0;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
    end
    flush_cycles  = 2 * (longest + FLUSH_GUARD);
    pattern_start = flush_cycles;
    $display("scan level %s, longest chain %0d, %0d flush and %0d pattern cycles",
             TOP_LEVEL ? "top" : "slice", longest, flush_cycles, 2 * longest);

    // Flush, then a random pattern shifted in and out
    shift(flush_cycles, 1'b0, pattern_start);
    shift(2 * longest, 1'b1, pattern_start);

    $display("chain  length  inverting      flush    pattern");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %6d  %9d  %5d/%0d  %5d/%0d", k, length[k], inverting[k],
               compared[k][0] - missed[k][0], compared[k][0],
               compared[k][1] - missed[k][1], compared[k][1]);
      if (compared[k][0] < length[k] || compared[k][1] < length[k]) begin
        $error("chain %0d: too few bits compared", k);
        errors++;
      end
    end

    if (TOP_LEVEL) begin
      $display("order  slice 0 input %0d/%0d, own segment after slice 7 %0d/%0d",
               order_compared[0] - order_missed[0], order_compared[0],
               order_compared[1] - order_missed[1], order_compared[1]);
      if (order_compared[1] < CHAINS * longest) begin
        $error("too few bits compared after slice 7");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS scan shift, %0d chains", CHAINS);
    end else begin
      $display("BENCH FAIL scan shift, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
