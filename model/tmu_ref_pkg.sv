// ------------------------------------------------------------------
// tmu_ref_pkg.sv    Reference model of posted receives and matching
// ------------------------------------------------------------------

package tmu_ref_pkg;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam int unsigned CAPACITY        = 8192;
  localparam int unsigned EPOCH_SIZE      = 8192;
  localparam longint      VISIBLE_CYCLES  = 40;
  localparam int unsigned RENUMBER_MARGIN = 8;
  localparam longint      RENUMBER_GUARD  = 160;
  localparam int unsigned BUSY_SLICE_LIVE = 512;
  localparam int unsigned BUSY_THRESHOLD  = 64;

  localparam logic [3:0] OPCODE_POST   = 4'h0;
  localparam logic [3:0] OPCODE_CONFIG = 4'h1;

  typedef enum int {
    WORD_RECEIVE,
    WORD_CONFIG,
    WORD_OTHER
  } word_kind_e;

  // ----------------------------------------------------------------
  // One posted receive
  // ----------------------------------------------------------------
  typedef struct {
    longint unsigned order;
    int unsigned     index;
    logic [61:0]     key;
    logic            source_wildcard;
    logic            tag_wildcard;
    logic [15:0]     handle;
    logic [15:0]     stamp;
    longint          accept_cycle;
    bit              guard_busy;
  } receive_t;

  // ----------------------------------------------------------------
  // Key functions
  // ----------------------------------------------------------------
  function automatic logic [61:0] make_key(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag);
    return {context_id, source, tag};
  endfunction

  function automatic bit key_matches(receive_t entry, logic [61:0] key);
    bit context_equal;
    bit source_equal;
    bit tag_equal;
    context_equal = (entry.key[61:46] == key[61:46]);
    source_equal  = entry.source_wildcard || (entry.key[45:24] == key[45:24]);
    // Reserved tags (bit 23 set) belong to the message layer: a tag
    // wildcard matches none of them, and its own tag bits are never
    // compared. Without the wildcard the tags must be equal, reserved
    // tags too.
    tag_equal     = entry.tag_wildcard ? !key[23] : (entry.key[23:0] == key[23:0]);
    return context_equal && source_equal && tag_equal;
  endfunction

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------
  class tmu_ref_model;

    receive_t        live[$];
    longint unsigned accepted;
    int unsigned     posts;
    logic [15:0]     next_stamp;
    int unsigned     epoch_live[8];
    bit              stamps_exact;
    logic [10:0]     threshold;
    logic [7:0]      slice_mask;
    int unsigned     renumber_passes;
    int unsigned     renumber_inexact;
    longint          renumber_cycle;
    longint          last_near_cycle;
    int unsigned     mask_writes_ignored;

    function new();
      accepted         = 0;
      renumber_passes  = 0;
      renumber_inexact = 0;
      mask_writes_ignored = 0;
      core_reset(0);
    endfunction

    // Core reset clears every receive and the stamp state
    function void core_reset(longint cycle);
      live.delete();
      posts        = 0;
      next_stamp   = 16'd0;
      stamps_exact = 1'b1;
      threshold    = 11'd16;
      slice_mask   = 8'hFF;
      for (int i = 0; i < 8; i++) begin
        epoch_live[i] = 0;
      end
      renumber_cycle  = cycle - 100000;
      last_near_cycle = cycle;
    endfunction

    function bit full();
      return live.size() >= CAPACITY;
    endfunction

    // Next post would start a renumbering pass
    function bit renumber_due();
      return (next_stamp[12:0] == 13'd0) && (epoch_live[next_stamp[15:13]] != 0);
    endfunction

    // Posting count or next stamp close to an epoch boundary
    function bit near_renumber();
      int unsigned count_offset;
      int unsigned stamp_offset;
      count_offset = posts % EPOCH_SIZE;
      stamp_offset = next_stamp % EPOCH_SIZE;
      if (!stamps_exact) begin
        return 1'b1;
      end
      if (count_offset <= RENUMBER_MARGIN || count_offset >= EPOCH_SIZE - RENUMBER_MARGIN) begin
        return 1'b1;
      end
      return stamp_offset <= RENUMBER_MARGIN || stamp_offset >= EPOCH_SIZE - RENUMBER_MARGIN;
    endfunction

    // Posting word accepted at the posting port
    function word_kind_e accept(logic [127:0] word, longint cycle, bit consumes_settled);
      receive_t entry;
      accepted++;

      if (word[127:124] == OPCODE_CONFIG) begin
        if (word[67:64] == 4'd0) begin
          threshold = word[10:0];
        end else if (word[67:64] == 4'd1) begin
          if (word[7:0] == 8'h00) begin
            mask_writes_ignored++;
          end else begin
            slice_mask = word[7:0];
          end
        end
        return WORD_CONFIG;
      end

      if (word[127:124] != OPCODE_POST) begin
        return WORD_OTHER;
      end

      if (renumber_due()) begin
        renumber(cycle, consumes_settled);
      end

      entry.order           = accepted - 1;
      entry.index           = posts;
      entry.key             = word[61:0];
      entry.source_wildcard = word[62];
      entry.tag_wildcard    = word[63];
      entry.handle          = word[79:64];
      entry.stamp           = next_stamp;
      entry.accept_cycle    = cycle;
      entry.guard_busy      = (live.size() >= $countones(slice_mask) * BUSY_SLICE_LIVE) || (threshold > BUSY_THRESHOLD);
      live.push_back(entry);

      epoch_live[next_stamp[15:13]]++;
      next_stamp++;
      posts++;
      if (near_renumber()) begin
        last_near_cycle = cycle;
      end
      return WORD_RECEIVE;
    endfunction

    // Renumbering rewrites live stamps as 0 .. N-1 in posting order
    function void renumber(longint cycle, bit consumes_settled);
      renumber_passes++;
      if (!consumes_settled) begin
        stamps_exact = 1'b0;
        renumber_inexact++;
      end
      for (int i = 0; i < live.size(); i++) begin
        live[i].stamp = 16'(i);
      end
      for (int i = 0; i < 8; i++) begin
        epoch_live[i] = 0;
      end
      epoch_live[0]  = live.size();
      next_stamp     = 16'(live.size());
      renumber_cycle = cycle;
      last_near_cycle = cycle;
    endfunction

    // A header that may consume, accepted soon after a pass began
    function void header_accepted(longint cycle, logic [61:0] key);
      if (cycle - renumber_cycle < RENUMBER_GUARD && earliest(key, accepted) >= 0) begin
        if (stamps_exact) begin
          renumber_inexact++;
        end
        stamps_exact = 1'b0;
      end
    endfunction

    // Earliest live matching receive accepted before the limit
    function int earliest(logic [61:0] key, longint unsigned limit);
      for (int i = 0; i < live.size(); i++) begin
        if (live[i].order >= limit) begin
          return -1;
        end
        if (key_matches(live[i], key)) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int find_handle(logic [15:0] handle);
      for (int i = 0; i < live.size(); i++) begin
        if (live[i].handle == handle) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Outcome must be this receive, not a miss
    function bit must_match(int position, longint header_cycle, longint last_stall_cycle, bit header_near,
                            longint near_cycle);
      receive_t entry;
      entry = live[position];
      if (!stamps_exact || header_near || entry.guard_busy) begin
        return 1'b0;
      end
      if (header_cycle - entry.accept_cycle < VISIBLE_CYCLES) begin
        return 1'b0;
      end
      if (last_stall_cycle >= header_cycle - VISIBLE_CYCLES) begin
        return 1'b0;
      end
      return near_cycle < header_cycle - VISIBLE_CYCLES;
    endfunction

    // Matched receive leaves the list
    function void consume(int position);
      logic [15:0] stamp;
      stamp = live[position].stamp;
      if (epoch_live[stamp[15:13]] > 0) begin
        epoch_live[stamp[15:13]]--;
      end
      live.delete(position);
    endfunction

  endclass

endpackage
