#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_copy.py    Scratch RTL copy with run-time selected mutants
# ------------------------------------------------------------------
"""Write a copy of rtl/ in which each listed mutant is switched on by the
plusarg +mutant=N. Usage: mutant_copy.py PROJECT_ROOT OUTPUT_FOLDER.
The copy is for bench studies only and never enters the repository."""

import os
import shutil
import sys

SELECT = '''
  int    mutant_id = 0;
  string mutant_path;
  initial begin
    void'($value$plusargs("mutant=%d", mutant_id));
    mutant_path = $sformatf("%m");
  end
'''

SLICE_0 = "tmu_tb.dut.u_slice_0"


def active(number, path=None):
    condition = f"(mutant_id == {number})"
    if path:
        condition += f' && (mutant_path == "{path}")'
    return "(" + condition + ")"


# Mutant 18 holds one output bit of a slice's exchange register at a
# value, chosen by +exchange_slice=S, +exchange_bit=B (0 to 127 for
# exchange0, 128 to 255 for exchange1) and +exchange_value=V; the
# defaults are the draw's exchange0[87] stuck at 0 in u_slice_4.
EXCHANGE_STUCK = '''
  logic [127:0] exchange0_q;
  logic [127:0] exchange1_q;
  logic         stuck_on = 1'b0;
  int unsigned  stuck_slice = 4;
  int unsigned  stuck_bit = 87;
  int unsigned  stuck_value = 0;
  int           stuck_id = 0;

  initial begin
    void'($value$plusargs("mutant=%d", stuck_id));
    void'($value$plusargs("exchange_slice=%d", stuck_slice));
    void'($value$plusargs("exchange_bit=%d", stuck_bit));
    void'($value$plusargs("exchange_value=%d", stuck_value));
    stuck_on = (stuck_id == 18)
            && ($sformatf("%m") == $sformatf("tmu_tb.dut.u_slice_%0d.u_row_store.u_exchange", stuck_slice));
  end

  assign {exchange1, exchange0} = !stuck_on ? {exchange1_q, exchange0_q}
                                : (stuck_value != 0) ? ({exchange1_q, exchange0_q} | (256'd1 << stuck_bit))
                                : ({exchange1_q, exchange0_q} & ~(256'd1 << stuck_bit));

  always_ff @(posedge exchange_clock) begin
    exchange0_q <= candidate0;
    exchange1_q <= candidate1;
  end'''

# Numbers 20 to 24 are bad inputs for the handshake and reset cases: a
# pop and a push on a buffer with one entry drop the pushed word (20),
# FIFO reads ignore the unexpected credits (21), the core handshake gate
# falls one edge late (22), post_ready's register resets high (23), and
# fabric_rst_n reaches the core handshake gate (24). Number 25 counts
# two credit returns of one buffer in one cycle as two, a repair of the
# credit count for comparison with the handshake case.

# Mutant 27 drops the carry join of one prefix node in slice 2's credit
# sum, chosen by +add_level=L and +add_bit=I (default level 0, bit 9).
CREDIT_SUM_2 = "tmu_tb.dut.u_insert_dispatcher.gen_credit_sum[2].u_sum"
ADD_NODE = '''
  int add_level = 0;
  int add_bit   = 9;
  initial begin
    void'($value$plusargs("add_level=%d", add_level));
    void'($value$plusargs("add_bit=%d", add_bit));
  end
'''

# Numbers 26 to 29 are survivors of the top's draw after the credit and
# merge changes: bit 5 of group 1 held equal in the held-winner compare
# of merge column 2 (26), a lost prefix carry (27), sum_one's count test
# stuck at 1 (28), and epoch_start reset to 0 (29).

# File, anchor line after which the selection is declared, and edits.
# Mutants 16 and 17 put back the two halves of the epoch wrap finding M1
# (design review, section 3): the base scan starting after the epoch of
# next_stamp, and a cut equal to the base hiding every receive.
MUTANTS = [
    ("rtl/slice/tmu_slice_valid.sv", "logic [15:0] group_enable;", [
        ("assign group_enable[g] = |row_enable[4*g +: 4];",
         "assign group_enable[g] = (|row_enable[4*g +: 4]) ^ (g == 15 && CHANNEL == 1'b1 && "
         + active(9, "tmu_tb.dut.u_slice_7.u_row_store.g_channel[1].u_channel.u_valid") + ");"),
        ("bits <= (bits & ~(({8{clear_a_rows[R]}} & clear_a_columns) |",
         "bits <= (bits & ~(((({8{clear_a_rows[R]}} & clear_a_columns)) ^ ((R == 55 && CHANNEL == 1'b1 && "
         + active(1, SLICE_0 + ".u_row_store.g_channel[1].u_channel.u_valid") + ") ? 8'h80 : 8'h00)) |"),
    ]),
    ("rtl/slice/tmu_slice.sv", "logic credit_port_clock;", [
        (".enable      (credit_valid | ~reset_n),",
         ".enable      (credit_valid | (" + active(2, SLICE_0) + " ? reset_n : ~reset_n)),"),
    ]),
    ("rtl/slice/tmu_slice_walker.sv", "logic        at_last;", [
        ("assign live_bits      = row_bits & (16'hFFFF << position[3:0]);",
         "assign live_bits      = row_bits & (16'hFFFF << position[3:0]) & ("
         + active(7, "tmu_tb.dut.u_slice_4.u_walker") + " ? 16'hFBFF : 16'hFFFF);"),
        ("assign at_last        = position[10:4] == tail_last_row;",
         "assign at_last        = (" + active(3, SLICE_0 + ".u_walker")
         + " ? {position[10:9], 1'b1, position[7:4]} : position[10:4]) == tail_last_row;"),
    ]),
    ("rtl/slice/tmu_slice_compact.sv", "logic [10:0] row_end;", [
        ("assign threshold_floor = (threshold == 11'd0) ? 11'd1 : threshold;",
         "assign threshold_floor = ((threshold == 11'd0) ? 11'd1 : threshold) | ("
         + active(4, SLICE_0 + ".u_compact") + " ? 11'd8 : 11'd0);"),
        ("assign queue_enable = ((issued_lanes != 2'b00) | write_go | drop) | ~rst_n;",
         "assign queue_enable = ((issued_lanes != 2'b00) | write_go | drop) | ~rst_n | "
         + active(5, SLICE_0 + ".u_compact") + ";"),
        ("assign credit_valid = pass_end & (tail != write_pointer);",
         "assign credit_valid = pass_end & ((tail != write_pointer) | "
         + active(10, "tmu_tb.dut.u_slice_4.u_compact") + ");"),
        ("      first_column <= 4'd0;",
         "      first_column <= " + active(19, "tmu_tb.dut.u_slice_1.u_compact") + " ? 4'd8 : 4'd0;"),
    ]),
    ("rtl/slice/tmu_slice_exchange.sv", "  logic exchange_clock;\n", [
        ("  always_ff @(posedge exchange_clock) begin\n    exchange0 <= candidate0;\n    exchange1 <= candidate1;\n  end",
         EXCHANGE_STUCK),
    ]),
    ("rtl/top/tmu_merge.sv", "  logic [3:0][15:0] column_relative;\n", [
        ("if (search_start) begin\n        armed <= 1'b1;",
         "if (search_start ^ " + active(6) + ") begin\n        armed <= 1'b1;"),
        ("epoch_pass[e]      <= search_renumber | (search_relative_cut == 16'd0)",
         "epoch_pass[e]      <= search_renumber | ((search_relative_cut == 16'd0) & ~" + active(17) + ")"),
        ("expected_pass[e]      = search_renumber | (search_relative_cut == 16'd0)",
         "expected_pass[e]      = search_renumber | ((search_relative_cut == 16'd0) & ~" + active(17) + ")"),
    ]),
    ("rtl/common/tmu_reset_sync.sv", "logic second_stage;", [
        ("      first_stage  <= 1'b0;\n      second_stage <= 1'b0;",
         "      if (!" + active(8, "tmu_tb.dut.u_reset_control.u_fabric_gate")
         + ") first_stage <= 1'b0;\n      second_stage <= 1'b0;"),
        ("  assign reset_out_n = second_stage;",
         "  logic late_stage;\n  always_ff @(posedge clk) late_stage <= second_stage;\n"
         + "  assign reset_out_n = second_stage | (" + active(22, "tmu_tb.dut.u_reset_control.u_core_gate")
         + " & late_stage);"),
    ]),
    ("rtl/top/tmu_insert_dispatcher.sv", "  // Tail credits\n  // ------------------------------------------------------------------\n", [
        (".enable      (dispatch | (credit_valid != 8'd0) | reset),",
         ".enable      (dispatch | ((credit_valid != 8'd0) | " + active(11) + ") | reset),"),
        ("| ((tail_credit[i] == 11'd0) & (credit_count[i] == 11'd1));",
         "| ((tail_credit[i] == 11'd0) & ((credit_count[i] == 11'd1) | " + active(28) + "));"),
    ]),
    ("rtl/top/tmu_merge_column.sv", "logic [1:0][15:0] relative;", [
        ("assign win_visible[s] = win_hit[s] & (epoch_pass[win_epoch[s]] | (epoch_edge[win_epoch[s]] & below_cut[s]));",
         "assign win_visible[s] = win_hit[s] & (epoch_pass[win_epoch[s]] | (epoch_edge[win_epoch[s]] & below_cut[s]) | "
         + active(12) + ");"),
    ]),
    ("rtl/top/tmu_search_control.sv", "  logic [2:0]   base_epoch;\n", [
        ("assign rotated         = candidate_twice[(4'(last_epoch_copy) + 4'd1) +: 8];",
         "assign rotated         = candidate_twice[(4'(" + active(16) + " ? stamp_copy[15:13] : last_epoch_copy) + 4'd1) +: 8];"),
        ("assign base_epoch = last_epoch_copy + 3'd1 + base_offset;",
         "assign base_epoch = (" + active(16) + " ? stamp_copy[15:13] : last_epoch_copy) + 3'd1 + base_offset;"),
        ("& (unexpected_credit != 2'd0);",
         "& ((unexpected_credit != 2'd0) | " + active(21) + ");"),
        ("result_credit     <= result_credit - 2'(fifo_read) + 2'(result_return);",
         "result_credit     <= result_credit - 2'(fifo_read) + (" + active(25)
         + " ? 2'(result_taken) + 2'(notice_valid & ~notice_renumber & ~notice_hit) : 2'(result_return));"),
        ("unexpected_credit <= unexpected_credit - 2'(fifo_read) + 2'(unexpected_return);",
         "unexpected_credit <= unexpected_credit - 2'(fifo_read) + (" + active(25)
         + " ? 2'(unexpected_taken) + 2'(notice_valid & ~notice_renumber & notice_hit) : 2'(unexpected_return));"),
    ]),
    ("rtl/top/tmu_stamp_unit.sv", "  // Increment and decrement are formed in parallel and picked late\n", [
        ("epoch_down[e] = consume_valid & (consume_epoch == 3'(e));",
         "epoch_down[e] = consume_valid & (consume_epoch == 3'(e)) & ~" + active(15) + ";"),
        ("end else if (epoch_down[e] & ~epoch_up[e]) begin",
         "end else if (epoch_down[e] & (" + active(13) + " ? epoch_up[e] : ~epoch_up[e])) begin"),        ("      epoch_start <= 1'b1;",
         "      epoch_start <= ~" + active(29) + ";"),
    ]),
    ("rtl/top/tmu_compare.sv", "  logic [GROUPS-1:0]   group_equal;\n", [
        ("assign group_equal[g] = &eq;",
         "assign group_equal[g] = &(eq | ((g == 1 && " + active(26, "tmu_tb.dut.u_merge.gen_column[2].u_column.u_hold_hold")
         + ") ? 4'b0010 : 4'b0000));"),
    ]),
    ("rtl/top/tmu_add.sv", "  logic [WIDTH-1:0]           carry;\n", [
        ("| (propagate_term[level][i] & generate_term[level][i - SPAN]);",
         "| (propagate_term[level][i] & generate_term[level][i - SPAN] & ~(" + active(27, CREDIT_SUM_2)
         + " && level == add_level && i == add_bit));"),
        ("  localparam int LEVELS = $clog2(WIDTH);\n",
         "  localparam int LEVELS = $clog2(WIDTH);\n" + ADD_NODE),
    ]),
    ("rtl/top/tmu_output_buffer.sv", "  logic read_pointer_ready;\n", [
        ("      occupied_ready     = push ? occupied : full;",
         "      occupied_ready     = (push & ~" + active(20) + ") ? occupied : full;"),
    ]),
    ("rtl/top/tmu_post_receiver.sv", "  assign post_ready = ready & gate_n;\n", [
        ("      ready         <= 1'b0;",
         "      ready         <= " + active(23) + ";"),
    ]),
    ("rtl/top/tmu_reset_control.sv", "  logic read_reset_fabric;\n", [
        ("    .reset_in_n  (core_rst_n),",
         "    .reset_in_n  (core_rst_n & (fabric_rst_n | ~" + active(24) + ")),"),
    ]),
    ("rtl/slice/tmu_slice_sequencer.sv", "  logic walk_step;\n", [
        ("end else if (scan_issue || phase != PHASE_SCAN) begin",
         "end else if (scan_issue || " + active(14, "tmu_tb.dut.u_slice_6.u_sequencer")
         + " || phase != PHASE_SCAN) begin"),
    ]),
]


def main():
    root, output = sys.argv[1], sys.argv[2]
    if os.path.exists(output):
        shutil.rmtree(output)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(output, "rtl"))

    missing = []
    for name, anchor, edits in MUTANTS:
        path = os.path.join(output, name)
        text = open(path).read()
        for old, new in edits:
            if text.count(old) != 1:
                missing.append(f"{name}: expected one '{old.splitlines()[0]}', found {text.count(old)}")
                continue
            text = text.replace(old, new)
        if text.count(anchor) != 1:
            missing.append(f"{name}: anchor not found once")
            continue
        text = text.replace(anchor, anchor + SELECT, 1)
        open(path, "w").write(text)

    # An edit whose text the RTL no longer holds leaves its mutant off
    for line in missing:
        print("not applied: " + line)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
