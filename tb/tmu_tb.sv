// ------------------------------------------------------------------
// tmu_tb.sv    Self-checking top-level testbench of the matching unit
// ------------------------------------------------------------------

module tmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmu_ref_pkg::*;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic         core_clk     = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         fabric_clk   = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         hdr_valid    = 1'b0;
  logic [127:0] hdr_flit     = '0;
  logic         hdr_credit;
  logic         post_valid   = 1'b0;
  logic [127:0] post_data    = '0;
  logic         post_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready    = 1'b0;
  logic         unx_valid;
  logic [127:0] unx_data;
  logic         unx_ready    = 1'b0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [7:0]   scan_in      = '0;
  logic [7:0]   scan_out;

  tmu_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_flit     (hdr_flit),
    .hdr_credit   (hdr_credit),
    .post_valid   (post_valid),
    .post_data    (post_data),
    .post_ready   (post_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .unx_valid    (unx_valid),
    .unx_data     (unx_data),
    .unx_ready    (unx_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------
  localparam int unsigned HEADER_CREDITS = 16;
  localparam int unsigned ERROR_PRINTS   = 40;

  tmu_ref_model    model = new();
  longint          core_cycle = 0;
  longint          fabric_cycle = 0;
  realtime         last_core_edge = 0.0;
  realtime         last_fabric_edge = 0.0;
  longint          last_stall_cycle = 0;
  longint          core_release_cycle = -100;
  longint          fabric_release_cycle = -100;
  bit              lost_gap = 1'b0;
  bit              core_ever_released = 1'b0;
  bit              fabric_ever_released = 1'b0;
  string           test_name = "workload";
  real             core_period_ns = 0.7407;
  real             fabric_period_ns = 1.0;
  realtime         watchdog_ns = 2_000_000.0;
  int unsigned     fabric_access_delay = 7;
  int unsigned     errors = 0;
  longint unsigned seed = 1;
  longint unsigned stimulus_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned driver_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned xorshift(longint unsigned state);
    longint unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic longint unsigned random64();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return int'(random64() % limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit driver_chance(int unsigned percent);
    driver_state = xorshift(driver_state);
    return (driver_state % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t ps core cycle %0d [%s]: %s", $time, core_cycle, test_name, message);
    end
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    #0.217;
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  // ----------------------------------------------------------------
  // Stimulus knobs
  // ----------------------------------------------------------------
  int unsigned post_gap = 0;
  int unsigned header_gap = 0;
  int unsigned res_stall = 0;
  int unsigned unx_stall = 0;
  bit          res_hold = 1'b0;
  bit          unx_hold = 1'b0;

  logic [127:0] post_queue[$];
  logic [127:0] header_queue[$];
  int unsigned  credits = HEADER_CREDITS;
  int unsigned  credit_leak = 0;
  longint       credit_pulses = 0;

  // ----------------------------------------------------------------
  // Posting driver
  // ----------------------------------------------------------------
  always @(posedge core_clk) begin : post_driver
    if (!post_valid || post_ready) begin
      if (post_queue.size() != 0 && !driver_chance(post_gap)) begin
        post_valid <= 1'b1;
        post_data  <= post_queue.pop_front();
      end else begin
        post_valid <= 1'b0;
        post_data  <= {xorshift(driver_state), driver_state};
      end
    end
  end

  // ----------------------------------------------------------------
  // Header driver
  // ----------------------------------------------------------------
  always @(posedge fabric_clk) begin : header_driver
    if (!fabric_rst_n) begin
      hdr_valid <= 1'b0;
    end else if (header_queue.size() != 0 && credits > 0 && !driver_chance(header_gap)
                 && fabric_cycle - fabric_release_cycle > fabric_access_delay) begin
      hdr_valid <= 1'b1;
      hdr_flit  <= header_queue.pop_front();
      credits--;
    end else begin
      hdr_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Output ready drivers
  // ----------------------------------------------------------------
  // A period of 0 gives random stalls, any other period repeats the low
  // bits of the pattern, bit i being ready in cycle i of the period. A
  // case that drives the ready inputs itself sets ready_manual.
  bit          ready_manual = 1'b0;
  int unsigned res_period   = 0;
  int unsigned unx_period   = 0;
  logic [63:0] res_pattern  = '0;
  logic [63:0] unx_pattern  = '0;
  longint      ready_phase  = 0;

  always @(posedge core_clk) begin : ready_driver
    ready_phase++;
    if (!ready_manual) begin
      if (res_period != 0) begin
        res_ready <= !res_hold && res_pattern[ready_phase % res_period];
      end else begin
        res_ready <= !res_hold && !driver_chance(res_stall);
      end
      if (unx_period != 0) begin
        unx_ready <= !unx_hold && unx_pattern[ready_phase % unx_period];
      end else begin
        unx_ready <= !unx_hold && !driver_chance(unx_stall);
      end
    end
  end

  // ----------------------------------------------------------------
  // Header records
  // ----------------------------------------------------------------
  typedef struct {
    longint unsigned seq;
    logic [31:0]     id;
    logic [127:0]    flit;
    longint          accept_cycle;
    realtime         accept_time;
    longint          start_edge;
    longint          stall_cycle;
    longint          near_cycle;
    bit              near;
    bit              maybe_lost;
    bit              after_fabric_reset;
    longint          read_cycle;
    bit              read_in_reset;
    bit              done;
    bit              hit;
    logic [63:0]     result;
    logic [127:0]    unexpected;
    longint          out_edge;
    longint unsigned post_limit;
  } header_t;

  header_t         pending[$];
  longint unsigned header_sequence = 0;
  logic [31:0]     next_header_id = 32'h0000_1000;
  logic [31:0]     expected_accept_id = 32'h0000_1000;
  longint          result_last_seq = -1;
  longint          unexpected_last_seq = -1;
  int              expect_kind[longint unsigned];
  logic [15:0]     expect_handle[longint unsigned];

  // Reserved-tag cases (ECO 1): outcome of each header of a case, as the
  // design gave it and as the reference model predicted it when checked
  bit              reserved_track[longint unsigned];
  bit              reserved_dut_hit[longint unsigned];
  logic [15:0]     reserved_dut_handle[longint unsigned];
  bit              reserved_model_hit[longint unsigned];
  logic [15:0]     reserved_model_handle[longint unsigned];

  // Searches of a reserved key while a live tag-wildcard receive of its
  // context, with its source equal or wildcard, stores the key's tag: the
  // searches in which the wrong forms of the rule take that receive
  longint          reserved_equal_searches = 0;
  longint          reserved_keys_accepted = 0;
  longint          reserved_key_hits = 0;

  // Headers of directed cases whose outcome the case reads back itself
  bit              outcome_seen[longint unsigned];
  logic [15:0]     result_stamp[longint unsigned];
  logic [15:0]     result_handle[longint unsigned];
  longint          outcome_edge[longint unsigned];

  bit              handle_busy[65536];
  logic [15:0]     next_handle = 16'd0;

  // Statistics
  longint hits = 0;
  longint misses = 0;
  longint misses_allowed = 0;
  longint must_checks = 0;
  longint stamp_checks = 0;
  longint stamp_unchecked = 0;
  longint headers_lost = 0;
  longint headers_accepted = 0;
  int unsigned flits_in_core_reset = 0;
  longint last_header_cycle = -1;
  longint posts_accepted = 0;
  longint core_resets = 0;
  longint fabric_resets = 0;

  // Latency and interval figures
  bit     measure = 1'b0;
  longint previous_out_edge = -1;
  bit     previous_valid = 1'b0;
  longint latency_max = -1;
  longint latency_samples = 0;
  longint interval_sum = 0;
  longint interval_samples = 0;


  // ----------------------------------------------------------------
  // Stimulus routines
  // ----------------------------------------------------------------
  function automatic logic [15:0] take_handle();
    logic [15:0] handle;
    do begin
      handle = next_handle;
      next_handle++;
    end while (handle_busy[handle]);
    handle_busy[handle] = 1'b1;
    return handle;
  endfunction

  function automatic logic [127:0] receive_word(logic [61:0] key, bit source_wildcard, bit tag_wildcard, logic [15:0] handle);
    logic [127:0] word;
    word = {random64(), random64()};
    word[127:124] = OPCODE_POST;
    word[79:64]   = handle;
    word[63]      = tag_wildcard;
    word[62]      = source_wildcard;
    word[61:0]    = key;
    return word;
  endfunction

  task automatic post_receive(logic [61:0] key, bit source_wildcard, bit tag_wildcard, output logic [15:0] handle);
    handle = take_handle();
    post_queue.push_back(receive_word(key, source_wildcard, tag_wildcard, handle));
  endtask

  task automatic post_key(logic [61:0] key);
    logic [15:0] handle;
    post_receive(key, 1'b0, 1'b0, handle);
  endtask

  task automatic configure(logic [3:0] address, logic [31:0] data);
    logic [127:0] word;
    word = {random64(), random64()};
    word[127:124] = OPCODE_CONFIG;
    word[67:64]   = address;
    word[31:0]    = data;
    post_queue.push_back(word);
  endtask

  task automatic post_other();
    logic [127:0] word;
    word = {random64(), random64()};
    word[127:124] = 4'(2 + random_below(14));
    post_queue.push_back(word);
  endtask

  function automatic logic [61:0] spaced_key(int unsigned contexts, int unsigned sources, int unsigned tags, int unsigned context_base);
    return make_key(16'(context_base + random_below(contexts)), 22'(random_below(sources)), 24'(random_below(tags)));
  endfunction

  task automatic post_random(int unsigned contexts, int unsigned sources, int unsigned tags, int unsigned wildcard_percent);
    logic [15:0] handle;
    post_receive(spaced_key(contexts, sources, tags, 1), chance(wildcard_percent), chance(wildcard_percent), handle);
  endtask

  // Key that the given receive matches
  function automatic logic [61:0] key_for(receive_t entry);
    logic [61:0] key;
    key = entry.key;
    if (entry.source_wildcard) begin
      key[45:24] = 22'(random_below(64));
    end
    if (entry.tag_wildcard) begin
      key[23:0] = 24'(random_below(256));
    end
    return key;
  endfunction

  function automatic logic [61:0] miss_key();
    return make_key(16'hFFFF, 22'(random64()), 24'(random64()));
  endfunction

  function automatic logic [61:0] unique_key(int unsigned context_id, int unsigned number);
    return make_key(16'(context_id), 22'(number >> 24), 24'(number));
  endfunction

  task automatic header(logic [61:0] key);
    logic [127:0] flit;
    flit = {random64(), random64()};
    flit[95:64] = next_header_id;
    flit[61:0]  = key;
    next_header_id++;
    header_queue.push_back(flit);
  endtask

  // Header that must hit the given receive or must miss
  task automatic header_expect_hit(logic [61:0] key, logic [15:0] handle);
    expect_kind[longint'(next_header_id)] = 1;
    expect_handle[longint'(next_header_id)] = handle;
    header(key);
  endtask

  task automatic header_expect_miss(logic [61:0] key);
    expect_kind[longint'(next_header_id)] = 2;
    header(key);
  endtask

  // Directed header whose outcome the case reads back
  task automatic header_watched(logic [61:0] key, bit hit, logic [15:0] handle, output longint unsigned id);
    id = longint'(next_header_id);
    outcome_seen[id] = 1'b0;
    if (hit) begin
      header_expect_hit(key, handle);
    end else begin
      header_expect_miss(key);
    end
  endtask

  function automatic logic [61:0] random_target_key(int unsigned hit_percent, int unsigned first_entries);
    int unsigned limit;
    if (model.live.size() == 0 || !chance(hit_percent)) begin
      return chance(50) ? miss_key() : spaced_key(4, 64, 256, 1);
    end
    limit = model.live.size();
    if (first_entries != 0 && first_entries < limit) begin
      limit = first_entries;
    end
    return key_for(model.live[random_below(limit)]);
  endfunction

  // ----------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------
  task automatic wait_core(int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_posts_done(int unsigned limit = 200000);
    int unsigned waited;
    waited = 0;
    while (post_queue.size() != 0 || post_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("posting link made no progress for %0d cycles, %0d words waiting", limit, post_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_header_queue(int unsigned below, int unsigned limit = 200000);
    int unsigned waited;
    waited = 0;
    while (header_queue.size() >= below) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("header link made no progress for %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_post_queue(int unsigned below);
    int unsigned waited;
    waited = 0;
    while (post_queue.size() >= below) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) begin
        fail("posting link made no progress");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int unsigned limit = 60000);
    int unsigned waited;
    int unsigned idle;

    wait_posts_done(limit);

    // Header link drained and credits back
    wait_header_queue(1, limit);
    waited = 0;
    while (hdr_valid || credits + credit_leak != HEADER_CREDITS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        if (credits + credit_leak < HEADER_CREDITS) begin
          fail($sformatf("sender holds %0d of %0d credits after the link went quiet", credits, HEADER_CREDITS));
          credit_leak = HEADER_CREDITS - credits;
        end
        break;
      end
    end

    // Outcomes in and outputs idle
    waited = 0;
    idle = 0;
    while (pending.size() != 0 && idle < 600 && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (res_valid === 1'b1 || unx_valid === 1'b1) begin
        idle = 0;
      end else begin
        idle++;
      end
    end
    drain_pending();
  endtask

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------
  function automatic void record_post(logic [127:0] word);
    bit settled;
    word_kind_e kind;
    settled = 1'b1;
    if (word[127:124] == OPCODE_POST && model.renumber_due()) begin
      foreach (pending[i]) begin
        if (pending[i].done ? pending[i].hit : model.earliest(pending[i].flit[61:0], model.accepted + 1) >= 0) begin
          settled = 1'b0;
        end
      end
      $display("NOTE %0t ps: renumbering pass due at post %0d, stamp %0d, live %0d, prediction %s",
               $time, model.posts, model.next_stamp, model.live.size(), settled ? "exact" : "not exact");
    end
    kind = model.accept(word, core_cycle, settled);
    posts_accepted++;
  endfunction

  function automatic void register_header(logic [127:0] flit, bit during_reset);
    header_t entry;
    entry.seq                = header_sequence;
    entry.id                 = flit[95:64];
    entry.flit               = flit;
    entry.accept_cycle       = core_cycle;
    entry.accept_time        = $realtime;
    entry.start_edge         = -1;
    entry.stall_cycle        = last_stall_cycle;
    entry.near_cycle         = model.last_near_cycle;
    entry.near               = model.near_renumber();
    entry.maybe_lost         = during_reset;
    entry.after_fabric_reset = (fabric_cycle - fabric_release_cycle) <= 3;
    entry.read_cycle         = -1;
    entry.read_in_reset      = 1'b0;
    entry.done               = 1'b0;
    entry.hit                = 1'b0;
    entry.result             = '0;
    entry.unexpected         = '0;
    entry.out_edge           = -1;
    entry.post_limit         = 0;
    if (flit[95:64] != expected_accept_id) begin
      fail($sformatf("bench: header id %h accepted, %h expected", flit[95:64], expected_accept_id));
    end
    expected_accept_id = flit[95:64] + 1;
    header_sequence++;
    headers_accepted++;
    flits_in_core_reset += !core_rst_n && fabric_rst_n;
    last_header_cycle = core_cycle;
    pending.push_back(entry);
    cover_reserved(flit[61:0]);
    model.header_accepted(core_cycle, flit[61:0]);
  endfunction

  function automatic void cover_reserved(logic [61:0] key);
    if (!key[23]) begin
      return;
    end
    reserved_keys_accepted++;
    foreach (model.live[i]) begin
      if (model.live[i].tag_wildcard && model.live[i].key[61:46] == key[61:46]
          && (model.live[i].source_wildcard || model.live[i].key[45:24] == key[45:24])
          && model.live[i].key[23:0] == key[23:0]) begin
        reserved_equal_searches++;
        return;
      end
    end
  endfunction

  function automatic int pending_index(logic [31:0] id);
    logic [31:0] offset;
    if (pending.size() == 0) begin
      return -1;
    end
    offset = id - pending[0].id;
    if (offset >= pending.size()) begin
      return -1;
    end
    return int'(offset);
  endfunction

  function automatic void deliver(bit is_result, logic [127:0] data, longint edge_index, longint unsigned limit);
    int          index;
    logic [31:0] id;
    id = is_result ? data[63:32] : data[95:64];
    index = pending_index(id);
    if (index < 0) begin
      fail($sformatf("%s for message id %h that is not pending (stale, repeated or unknown header)",
                     is_result ? "result" : "unexpected output", id));
      return;
    end
    if (pending[index].done) begin
      fail($sformatf("second outcome for message id %h", id));
      return;
    end
    if (is_result) begin
      if (longint'(pending[index].seq) <= result_last_seq) begin
        fail($sformatf("result for message id %h out of header order", id));
      end
      result_last_seq = pending[index].seq;
      pending[index].result = data[63:0];
    end else begin
      if (longint'(pending[index].seq) <= unexpected_last_seq) begin
        fail($sformatf("unexpected output for message id %h out of header order", id));
      end
      unexpected_last_seq = pending[index].seq;
      pending[index].unexpected = data;
    end
    if (outcome_seen.exists(longint'(id))) begin
      outcome_seen[longint'(id)] = 1'b1;
      outcome_edge[longint'(id)] = edge_index;
      if (is_result) begin
        result_stamp[longint'(id)] = data[31:16];
        result_handle[longint'(id)] = data[15:0];
      end
    end
    pending[index].done       = 1'b1;
    pending[index].hit        = is_result;
    pending[index].out_edge   = edge_index;
    pending[index].post_limit = limit;
  endfunction

  function automatic void check_header(header_t entry);
    int          position;
    int          other;
    logic [61:0] key;
    logic [15:0] handle;
    logic [15:0] stamp;
    longint unsigned sequence_id;
    int          expectation;
    bit          guarded;

    key = entry.flit[61:0];
    position = model.earliest(key, entry.post_limit);
    sequence_id = longint'(entry.id);
    expectation = expect_kind.exists(sequence_id) ? expect_kind[sequence_id] : 0;
    guarded = position >= 0 && !lost_gap
              && model.must_match(position, entry.accept_cycle, entry.stall_cycle, entry.near, entry.near_cycle);
    if (guarded || expectation != 0) begin
      must_checks++;
    end
    if (reserved_track.exists(sequence_id)) begin
      reserved_model_hit[sequence_id]    = position >= 0;
      reserved_model_handle[sequence_id] = (position >= 0) ? model.live[position].handle : 16'h0000;
      reserved_dut_hit[sequence_id]      = entry.hit;
      reserved_dut_handle[sequence_id]   = entry.result[15:0];
    end

    if (entry.hit) begin
      handle = entry.result[15:0];
      stamp  = entry.result[31:16];
      if (position < 0) begin
        other = model.find_handle(handle);
        fail($sformatf("header %h key %h: result handle %h stamp %h, but no live matching receive was posted (%s)",
                       entry.id, key, handle, stamp,
                       other < 0 ? "handle not live" : "handle belongs to a receive with another key"));
        if (other >= 0) begin
          handle_busy[handle] = 1'b0;
          model.consume(other);
        end
      end else if (model.live[position].handle != handle) begin
        other = model.find_handle(handle);
        fail($sformatf("header %h key %h: result handle %h stamp %h, expected earliest receive handle %h stamp %h (posting %0d) or a miss%s",
                       entry.id, key, handle, stamp, model.live[position].handle, model.live[position].stamp,
                       model.live[position].index,
                       other < 0 ? "; returned handle not live" : $sformatf("; returned receive is posting %0d", model.live[other].index)));
        if (other >= 0) begin
          handle_busy[handle] = 1'b0;
          model.consume(other);
        end
      end else begin
        if (model.stamps_exact) begin
          stamp_checks++;
          if (stamp != model.live[position].stamp) begin
            fail($sformatf("header %h: receive handle %h (posting %0d) returned stamp %0d, expected %0d",
                           entry.id, handle, model.live[position].index, stamp, model.live[position].stamp));
          end
        end else begin
          stamp_unchecked++;
        end
        if (expectation == 1 && expect_handle[sequence_id] != handle) begin
          fail($sformatf("header %h: directed case expected handle %h, got %h", entry.id, expect_handle[sequence_id], handle));
        end
        if (expectation == 2) begin
          fail($sformatf("header %h: directed case expected a miss, got handle %h", entry.id, handle));
        end
        handle_busy[handle] = 1'b0;
        model.consume(position);
        hits++;
        if (key[23]) begin
          reserved_key_hits++;
        end
      end
    end else begin
      if (entry.unexpected !== entry.flit) begin
        fail($sformatf("header %h: unexpected output %h differs from the flit %h", entry.id, entry.unexpected, entry.flit));
      end
      if (position >= 0) begin
        if (expectation == 1) begin
          fail($sformatf("header %h key %h: directed case expected handle %h, got a miss", entry.id, key, expect_handle[sequence_id]));
        end else if (guarded) begin
          fail($sformatf("header %h key %h: miss, but receive handle %h (posting %0d, accepted at cycle %0d) was visible at cycle %0d",
                         entry.id, key, model.live[position].handle, model.live[position].index,
                         model.live[position].accept_cycle, entry.accept_cycle));
        end else begin
          misses_allowed++;
        end
      end else begin
        if (expectation == 1) begin
          fail($sformatf("header %h: directed case expected handle %h, got a miss and no such receive is live",
                         entry.id, expect_handle[sequence_id]));
        end
        misses++;
      end
    end
    if (expectation != 0) begin
      expect_kind.delete(sequence_id);
    end

    // Figures
    if (measure && previous_valid) begin
      longint start;
      start = entry.start_edge;
      if (start < 0 || start < previous_out_edge + 1) begin
        start = previous_out_edge + 1;
      end
      if (entry.out_edge - start > latency_max) begin
        latency_max = entry.out_edge - start;
      end
      latency_samples++;
      if (entry.start_edge >= 0 && entry.start_edge <= previous_out_edge + 1) begin
        interval_sum += entry.out_edge - previous_out_edge;
        interval_samples++;
      end
    end
    previous_out_edge = entry.out_edge;
    previous_valid    = 1'b1;
  endfunction

  function automatic void drop_header(header_t entry, string reason);
    if (entry.maybe_lost) begin
      headers_lost++;
    end else if (entry.after_fabric_reset) begin
      fail($sformatf("header %h sent with credit in the first fabric cycles after a fabric reset got no outcome (%s)", entry.id, reason));
    end else if (entry.read_in_reset) begin
      fail($sformatf("header %h (accepted at core cycle %0d) read from the FIFO at core cycle %0d, while the core reset held, got no outcome (%s)",
                     entry.id, entry.accept_cycle, entry.read_cycle, reason));
    end else begin
      fail($sformatf("header %h (accepted at core cycle %0d, %s) got no outcome (%s)", entry.id, entry.accept_cycle,
                     entry.read_cycle < 0 ? "never read from the FIFO" : $sformatf("read from the FIFO at core cycle %0d", entry.read_cycle),
                     reason));
    end
    if (expect_kind.exists(longint'(entry.id))) begin
      expect_kind.delete(longint'(entry.id));
    end
    previous_valid = 1'b0;
  endfunction

  // Check outcomes in header order
  function automatic void resolve();
    while (pending.size() != 0) begin
      if (pending[0].done) begin
        check_header(pending[0]);
        void'(pending.pop_front());
      end else if (result_last_seq > longint'(pending[0].seq) && unexpected_last_seq > longint'(pending[0].seq)) begin
        drop_header(pending[0], "later headers have outcomes on both outputs");
        void'(pending.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  function automatic void drain_pending();
    resolve();
    while (pending.size() != 0) begin
      if (pending[0].done) begin
        check_header(pending[0]);
      end else begin
        drop_header(pending[0], "link quiet");
      end
      void'(pending.pop_front());
    end
  endfunction

  // ----------------------------------------------------------------
  // Core edge monitor
  // ----------------------------------------------------------------
  bit              result_active = 1'b0;
  longint          result_edge = 0;
  longint unsigned result_limit = 0;
  bit              unexpected_active = 1'b0;
  longint          unexpected_edge = 0;
  longint unsigned unexpected_limit = 0;
  bit              result_held = 1'b0;
  bit              unexpected_held = 1'b0;
  logic [63:0]     result_previous;
  logic [127:0]    unexpected_previous;
  bit              post_held = 1'b0;
  logic [127:0]    post_previous;
  bit              core_reset_since_edge = 1'b0;

  // Transfers at the east outputs, and transfers at two edges in a row
  longint          res_transfers = 0;
  longint          unx_transfers = 0;
  longint          res_back_to_back = 0;
  longint          unx_back_to_back = 0;
  bit              res_transfer_last = 1'b0;
  bit              unx_transfer_last = 1'b0;

  // The ports cannot tell a header read from the FIFO from one still
  // queued there, so the monitor reads the FIFO's read port in the
  // design. At the first edge of the internal core reset, only headers
  // read before it and still unanswered may be lost, and only the oldest
  // four of them, the most that the two output buffers and the search can
  // hold. A header read while the internal reset holds must be answered.
  localparam int unsigned CORE_RESET_LOSSES = 4;
  bit              internal_reset_last = 1'b0;
  int unsigned     reset_losses = 0;
  longint          last_post_cycle = -1;

  // Without the FIFO monitor the reads cannot be seen, so any of the
  // oldest unanswered headers may be lost
  function automatic void mark_reset_losses(bit reads_seen);
    int unsigned rank;
    rank = reset_losses;
    foreach (pending[i]) begin
      if (pending[i].done || pending[i].maybe_lost) begin
        continue;
      end
      if (rank < CORE_RESET_LOSSES
          && (!reads_seen || (pending[i].read_cycle >= 0 && !pending[i].read_in_reset))) begin
        pending[i].maybe_lost = 1'b1;
      end
      rank++;
    end
  endfunction

  function automatic void note_fifo_read(logic [31:0] id, bit in_reset);
    int index;
    index = pending_index(id);
    if (index < 0) begin
      return;
    end
    pending[index].read_cycle    = core_cycle;
    pending[index].read_in_reset = in_reset;
  endfunction

  always @(posedge core_clk) begin : core_monitor
    core_cycle++;
    last_core_edge = $realtime;

    // Handshakes gated while the core logic is in reset
    if (core_cycle == 1) begin
      // Power-on reset has not reached the flops yet
    end else if (!core_rst_n || (core_cycle - core_release_cycle) <= 2) begin
      if (post_ready !== 1'b0 || res_valid !== 1'b0 || unx_valid !== 1'b0) begin
        fail($sformatf("handshake output high while the core logic is in reset: post_ready %b res_valid %b unx_valid %b",
                       post_ready, res_valid, unx_valid));
      end
    end else if (core_ever_released) begin
      if ($isunknown(post_ready) || $isunknown(res_valid) || $isunknown(unx_valid)) begin
        fail("handshake output unknown after reset");
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        fail("res_data unknown while res_valid");
      end
      if (unx_valid === 1'b1 && $isunknown(unx_data)) begin
        fail("unx_data unknown while unx_valid");
      end
    end

    // Outputs held until taken
    if (result_held && !core_reset_since_edge && core_rst_n) begin
      if (res_valid !== 1'b1 || res_data !== result_previous) begin
        fail("res_valid dropped or res_data changed before res_ready");
      end
    end
    if (unexpected_held && !core_reset_since_edge && core_rst_n) begin
      if (unx_valid !== 1'b1 || unx_data !== unexpected_previous) begin
        fail("unx_valid dropped or unx_data changed before unx_ready");
      end
    end
    if (post_held && (post_valid !== 1'b1 || post_data !== post_previous)) begin
      fail("bench: post_valid dropped or post_data changed before post_ready");
    end
    result_held         = (res_valid === 1'b1) && !res_ready;
    unexpected_held     = (unx_valid === 1'b1) && !unx_ready;
    post_held           = post_valid && (post_ready !== 1'b1);
    result_previous     = res_data;
    unexpected_previous = unx_data;
    post_previous       = post_data;
    core_reset_since_edge = 1'b0;

    if (post_ready !== 1'b1) begin
      last_stall_cycle = core_cycle;
    end

    // Outcomes
    if (res_valid === 1'b1) begin
      if (!result_active) begin
        result_active = 1'b1;
        result_edge   = core_cycle - 1;
        result_limit  = model.accepted;
      end
      if (res_ready) begin
        deliver(1'b1, {64'd0, res_data}, result_edge, result_limit);
        result_active = 1'b0;
      end
    end
    if (unx_valid === 1'b1) begin
      if (!unexpected_active) begin
        unexpected_active = 1'b1;
        unexpected_edge   = core_cycle - 1;
        unexpected_limit  = model.accepted;
      end
      if (unx_ready) begin
        deliver(1'b0, unx_data, unexpected_edge, unexpected_limit);
        unexpected_active = 1'b0;
      end
    end
    resolve();

    if (res_valid === 1'b1 && res_ready) begin
      res_transfers++;
      res_back_to_back += res_transfer_last;
    end
    if (unx_valid === 1'b1 && unx_ready) begin
      unx_transfers++;
      unx_back_to_back += unx_transfer_last;
    end
    res_transfer_last = (res_valid === 1'b1) && res_ready;
    unx_transfer_last = (unx_valid === 1'b1) && unx_ready;

    // Core reset losses, then the FIFO read at this edge. The monitor
    // reads RTL names, so netlist runs leave it out.
`ifdef TMU_FIFO_MONITOR
    if (dut.core_reset === 1'b1 && !internal_reset_last) begin
      mark_reset_losses(1'b1);
    end
    internal_reset_last = dut.core_reset === 1'b1;
    if (dut.u_cdc_fifo.read_advance === 1'b1) begin
      note_fifo_read(dut.u_cdc_fifo.read_data[95:64], internal_reset_last);
    end
`endif

    // Posting transfers
    if (post_valid && post_ready === 1'b1) begin
      record_post(post_data);
      last_post_cycle = core_cycle;
    end

    // Earliest FIFO exit of new headers
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].start_edge >= 0) begin
        break;
      end
      if ($realtime >= pending[i].accept_time + 2.0 * core_period_ns - 0.002) begin
        pending[i].start_edge = core_cycle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Fabric edge monitor
  // ----------------------------------------------------------------
  always @(posedge fabric_clk) begin : fabric_monitor
    fabric_cycle++;
    last_fabric_edge = $realtime;

    if (fabric_cycle == 1) begin
      // Power-on reset has not reached the flops yet
    end else if (!fabric_rst_n || (fabric_cycle - fabric_release_cycle) <= 2) begin
      if (hdr_credit !== 1'b0) begin
        fail("hdr_credit high while the fabric logic is in reset");
      end
    end else if (fabric_ever_released && $isunknown(hdr_credit)) begin
      fail("hdr_credit unknown after reset");
    end

    if (hdr_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      if (credits > HEADER_CREDITS) begin
        fail($sformatf("credit returned with all %0d credits already held by the sender", HEADER_CREDITS));
        credits = HEADER_CREDITS;
      end
    end

    if (hdr_valid) begin
      register_header(hdr_flit, !fabric_rst_n);
    end
  end

  // ----------------------------------------------------------------
  // Reset events
  // ----------------------------------------------------------------
  always @(negedge core_rst_n) begin : core_reset_event
    core_resets++;
    core_reset_since_edge = 1'b1;

    // Outputs not taken are lost, searches in flight are lost
    result_active = 1'b0;
    unexpected_active = 1'b0;
    lost_gap = 1'b0;
    reset_losses = 0;
    while (pending.size() != 0) begin
      bit later_done;
      later_done = 1'b0;
      foreach (pending[i]) begin
        if (pending[i].done) begin
          later_done = 1'b1;
        end
      end
      if (!later_done) begin
        break;
      end
      if (pending[0].done) begin
        check_header(pending[0]);
      end else begin
        if (!pending[0].maybe_lost) begin
          reset_losses++;
          if (reset_losses > CORE_RESET_LOSSES) begin
            fail($sformatf("header %h lost at a core reset after %0d older headers were lost", pending[0].id, CORE_RESET_LOSSES));
          end
        end
        headers_lost++;
        lost_gap = 1'b1;
        previous_valid = 1'b0;
        if (expect_kind.exists(longint'(pending[0].id))) begin
          expect_kind.delete(longint'(pending[0].id));
        end
      end
      void'(pending.pop_front());
    end
    lost_gap = 1'b0;
    previous_valid = 1'b0;
`ifndef TMU_FIFO_MONITOR
    mark_reset_losses(1'b0);
`endif

    foreach (model.live[i]) begin
      handle_busy[model.live[i].handle] = 1'b0;
    end
    model.core_reset(core_cycle);
  end

  always @(posedge core_rst_n) begin : core_release_event
    core_release_cycle = core_cycle;
    core_ever_released = 1'b1;
  end

  always @(negedge fabric_rst_n) begin : fabric_reset_event
    fabric_resets++;
    foreach (pending[i]) begin
      pending[i].maybe_lost = 1'b1;
    end
    previous_valid = 1'b0;
  end

  always @(posedge fabric_rst_n) begin : fabric_release_event
    fabric_release_cycle = fabric_cycle;
    fabric_ever_released = 1'b1;
  end

  // Handshakes fall at once on an asynchronous assertion
  always @(negedge core_rst_n) begin : core_gate_check
    #0.02;
    if (!core_rst_n && (post_ready !== 1'b0 || res_valid !== 1'b0 || unx_valid !== 1'b0)) begin
      fail("handshake outputs still high 20 ps after core_rst_n fell");
    end
  end

  always @(negedge fabric_rst_n) begin : fabric_gate_check
    #0.02;
    if (!fabric_rst_n && hdr_credit !== 1'b0) begin
      fail("hdr_credit still high 20 ps after fabric_rst_n fell");
    end
  end

  // ----------------------------------------------------------------
  // Reset drivers
  // ----------------------------------------------------------------
  function automatic bit near_edge();
    realtime since_core;
    realtime since_fabric;
    since_core   = $realtime - last_core_edge;
    since_fabric = $realtime - last_fabric_edge;
    return since_core < 0.012 || since_core > core_period_ns - 0.014
        || since_fabric < 0.012 || since_fabric > fabric_period_ns - 0.014;
  endfunction

  task automatic off_edges();
    repeat (8) begin
      if (near_edge()) begin
        #0.013;
      end
    end
  endtask

  function automatic realtime release_offset();
    return 0.02 + 0.001 * random_below(300);
  endfunction

  // Core reset at its minimum length of four core cycles
  task automatic assert_core_reset();
    off_edges();
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    #(release_offset());
    off_edges();
    core_rst_n = 1'b1;
  endtask

  // Four edges after an assertion between edges can come in just over
  // three periods, so the pin is then held for the rest of the length.
  task automatic core_reset_pulse(int unsigned cycles = 4);
    realtime asserted;
    assert_core_reset();
    asserted = $realtime;
    repeat (cycles) @(posedge core_clk);
    if ($realtime - asserted < cycles * core_period_ns) begin
      #(cycles * core_period_ns - ($realtime - asserted));
    end
    release_core_reset();
  endtask

  // Fabric reset at its minimum length of four fabric and six core cycles
  task automatic assert_fabric_reset();
    off_edges();
    fabric_rst_n = 1'b0;
  endtask

  task automatic release_fabric_reset();
    #(release_offset());
    off_edges();
    fabric_rst_n = 1'b1;
    credits = HEADER_CREDITS;
    credit_leak = 0;
  endtask

  task automatic fabric_reset_pulse();
    assert_fabric_reset();
    fork
      begin
        repeat (4) @(posedge fabric_clk);
      end
      begin
        repeat (6) @(posedge core_clk);
      end
    join
    release_fabric_reset();
  endtask

  task automatic both_reset_pulse(realtime skew);
    if (skew >= 0.0) begin
      assert_core_reset();
      if (skew > 0.0) begin
        #(skew);
      end
      assert_fabric_reset();
    end else begin
      assert_fabric_reset();
      #(-skew);
      assert_core_reset();
    end
    fork
      begin
        repeat (4) @(posedge fabric_clk);
      end
      begin
        repeat (6) @(posedge core_clk);
      end
    join
    if (chance(50)) begin
      release_core_reset();
      #(0.001 + 0.001 * random_below(2000));
      release_fabric_reset();
    end else begin
      release_fabric_reset();
      #(0.001 + 0.001 * random_below(2000));
      release_core_reset();
    end
  endtask

  // ----------------------------------------------------------------
  // Background traffic
  // ----------------------------------------------------------------
  bit          traffic_on = 1'b0;
  int unsigned traffic_live = 300;
  int unsigned traffic_hit_percent = 70;

  task automatic traffic_process();
    while (traffic_on) begin
      @(posedge core_clk);
      if (post_queue.size() < 3 && model.live.size() < traffic_live && chance(40)) begin
        post_random(4, 64, 256, 10);
      end
      if (header_queue.size() < 3 && chance(10)) begin
        header(random_target_key(traffic_hit_percent, 0));
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_process();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge core_clk);
  endtask

  // Wait for the next header to be taken by the link
  task automatic wait_header_taken();
    longint unsigned accepted_before;
    int unsigned waited;
    accepted_before = headers_accepted;
    waited = 0;
    while (headers_accepted == accepted_before && waited < 20000) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (headers_accepted == accepted_before) begin
      fail("header never taken by the link");
    end
  endtask

  // ----------------------------------------------------------------
  // Workload
  // ----------------------------------------------------------------
  int unsigned workload_headers = 1200;

  // Post of the workload: one in eight carries a reserved tag (bit 23 set),
  // so that reserved headers aimed at it must match an exact post, and a
  // tag wildcard among them stores a reserved tag that it must not match
  task automatic post_workload();
    logic [15:0] handle;
    logic [61:0] key;
    key = spaced_key(4, 64, 256, 1);
    if (chance(12)) begin
      key[23] = 1'b1;
    end
    post_receive(key, chance(10), chance(10), handle);
  endtask

  // Reserved header aimed at a live receive: its stored key with bit 23
  // of the tag set. Half of them are aimed at a tag wildcard that stores a
  // reserved tag, the first one from a random place on, whose own tag the
  // header then carries: the wildcard must not match it.
  function automatic logic [61:0] reserved_target_key();
    receive_t entry;
    logic [61:0] key;
    int unsigned start;
    int unsigned size;
    size = model.live.size();
    if (size == 0) begin
      key = miss_key();
      key[23] = 1'b1;
      return key;
    end
    start = random_below(size);
    entry = model.live[start];
    if (chance(50)) begin
      for (int unsigned k = 0; k < size; k++) begin
        if (model.live[(start + k) % size].tag_wildcard && model.live[(start + k) % size].key[23]) begin
          entry = model.live[(start + k) % size];
          break;
        end
      end
    end
    key = entry.key;
    if (entry.source_wildcard) begin
      key[45:24] = 22'(random_below(64));
    end
    key[23] = 1'b1;
    return key;
  endfunction

  // Header of the workload: three in four aimed at a live receive as
  // before; of the others, two in five are reserved headers aimed at a
  // live receive, taken from the share of headers aimed at none, so that
  // most headers still hit as in release 1.2's workload
  function automatic logic [61:0] workload_key();
    if (model.live.size() != 0 && chance(75)) begin
      return key_for(model.live[random_below(model.live.size())]);
    end
    if (chance(40)) begin
      return reserved_target_key();
    end
    return chance(50) ? miss_key() : spaced_key(4, 64, 256, 1);
  endfunction

  task automatic test_workload();
    longint interval;
    int unsigned live_low;
    int unsigned live_high;
    watchdog_ns = 180_000.0;
    void'($value$plusargs("headers=%d", workload_headers));
    post_gap = 10;

    // Every slice filled to its 1,024 entries
    repeat (CAPACITY) post_workload();
    wait_posts_done();
    wait_core(50);
    if (model.live.size() != CAPACITY) begin
      fail($sformatf("workload: %0d receives live after the fill, %0d expected", model.live.size(), CAPACITY));
    end

    // Header link kept full. A post follows each header, so that every
    // freed tail slot is taken again and each search reads all 64 rows.
    measure = 1'b1;
    live_low = CAPACITY;
    live_high = 0;
    for (int i = 0; i < workload_headers; i++) begin
      wait_header_queue(6);
      header(workload_key());
      if (post_queue.size() < 4) begin
        post_workload();
      end
      if (chance(1)) begin
        post_other();
      end
      live_low  = (model.live.size() < live_low) ? model.live.size() : live_low;
      live_high = (model.live.size() > live_high) ? model.live.size() : live_high;
    end
    wait_header_queue(1);
    while (pending.size() != 0 || hdr_valid) begin
      @(posedge core_clk);
    end
    measure = 1'b0;
    $display("NOTE workload: %0d to %0d receives accepted and not consumed while headers were sent", live_low, live_high);
    $display("NOTE workload: %0d reserved headers of %0d, %0d reserved headers matched",
             reserved_keys_accepted, headers_accepted, reserved_key_hits);
    $display("COVER reserved_equal_tag_searches %0d", reserved_equal_searches);

    // Waiting posts need freed slots
    while (post_queue.size() != 0 && model.live.size() != 0) begin
      wait_header_queue(2);
      header(key_for(model.live[model.live.size() - 1]));
      wait_core(100);
    end
    wait_quiet();

    if (interval_samples == 0 || latency_samples == 0) begin
      fail("workload figures not measured");
      return;
    end
    interval = (interval_sum + interval_samples / 2) / interval_samples;
    $display("NOTE search interval mean %0.2f cycles over %0d searches, latency over %0d results",
             real'(interval_sum) / real'(interval_samples), interval_samples, latency_samples);
    $display("FIGURE search_interval_cycles %0d", interval);
    $display("FIGURE result_latency_cycles %0d", latency_max);
    if (interval > 76) begin
      fail($sformatf("mean search interval %0d cycles above 76", interval));
    end
    if (latency_max > 76) begin
      fail($sformatf("result latency %0d cycles above 76", latency_max));
    end
  endtask

  // ----------------------------------------------------------------
  // Wildcards across slices
  // ----------------------------------------------------------------
  task automatic post_dense();
    logic [15:0] handle;
    post_receive(spaced_key(2, 4, 4, 1), chance(35), chance(35), handle);
  endtask

  task automatic test_wildcard();
    watchdog_ns = 25_000.0;
    post_gap = 30;
    header_gap = 30;
    res_stall = 20;
    unx_stall = 20;

    repeat (240) post_dense();
    wait_posts_done();

    for (int i = 0; i < 500; i++) begin
      wait_header_queue(4);
      if (chance(70) && model.live.size() != 0) begin
        header(key_for(model.live[random_below(model.live.size())]));
      end else begin
        header(spaced_key(2, 4, 4, 1));
      end
      if (chance(85)) begin
        post_dense();
      end
    end
    wait_quiet();

    // Settled list, every outcome forced
    post_gap = 0;
    header_gap = 0;
    for (int i = 0; i < 80 && model.live.size() != 0; i++) begin
      wait_header_queue(2);
      header(key_for(model.live[random_below(model.live.size())]));
    end
    wait_quiet();

    reserved_tag_cases();
  endtask

  // ----------------------------------------------------------------
  // Reserved tags (functional ECO 1)
  // ----------------------------------------------------------------
  // Tags with bit 23 set belong to the message layer. A tag wildcard
  // matches every key tag with bit 23 clear and none with it set, and its
  // stored tag bits are never compared; without the wildcard the tags must
  // be equal, reserved tags too. Each case posts in a context of its own,
  // waits until its receives are visible, sends its headers and checks each
  // outcome three ways: the design against the reference model
  // (check_header), the design against the outcome written in the case,
  // and the model against that outcome, so that an error of the model
  // cannot hide one of the design.
  //
  // Each case holds a tag-wildcard receive whose stored tag equals a
  // reserved header tag of its context and source, older than the receive
  // that the header must take or with no such receive, so that release
  // 1.2's rule (wildcard | tags equal) and the wrong form (tags equal |
  // wildcard & ~key[23]) both take it. The headers that no wrong rule can
  // fail (unreserved tags, exact posts) come after that header in the same
  // case and find the receive gone on a wrong copy.
  typedef struct {
    longint unsigned id;
    logic [61:0]     key;
    bit              hit;
    logic [15:0]     handle;
  } reserved_expect_t;

  reserved_expect_t reserved_headers[$];
  string            reserved_name;
  int unsigned      reserved_errors_before;
  int unsigned      reserved_cases_run = 0;
  int unsigned      reserved_cases_failed = 0;
  localparam logic [21:0] RESERVED_SOURCE = 22'h15A5A5;
  localparam logic [21:0] RESERVED_OTHER  = 22'h000777;

  task automatic reserved_begin(string name);
    reserved_name = name;
    reserved_headers.delete();
    reserved_errors_before = errors;
  endtask

  task automatic reserved_post(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag,
                               bit source_wildcard, bit tag_wildcard, output logic [15:0] handle);
    post_receive(make_key(context_id, source, tag), source_wildcard, tag_wildcard, handle);
  endtask

  // Every post of the case visible before its first header
  task automatic reserved_settle();
    wait_posts_done();
    wait_core(60);
  endtask

  // Header of the case with its written outcome: a hit of the given
  // receive, or a miss
  task automatic reserved_header(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag,
                                 bit hit, logic [15:0] handle);
    reserved_expect_t expected;
    expected.id     = longint'(next_header_id);
    expected.key    = make_key(context_id, source, tag);
    expected.hit    = hit;
    expected.handle = hit ? handle : 16'h0000;
    reserved_headers.push_back(expected);
    reserved_track[expected.id] = 1'b1;
    if (hit) begin
      header_expect_hit(expected.key, handle);
    end else begin
      header_expect_miss(expected.key);
    end
  endtask

  task automatic reserved_hit(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag, logic [15:0] handle);
    reserved_header(context_id, source, tag, 1'b1, handle);
  endtask

  task automatic reserved_miss(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag);
    reserved_header(context_id, source, tag, 1'b0, 16'h0000);
  endtask

  function automatic string reserved_outcome(bit hit, logic [15:0] handle);
    return hit ? $sformatf("hit:%h", handle) : "miss";
  endfunction

  // Outcomes in, one line for the case
  task automatic reserved_end();
    bit              pass;
    string           detail;
    string           from_design;
    string           from_model;
    longint unsigned id;
    wait_quiet();
    pass   = 1'b1;
    detail = "";
    foreach (reserved_headers[i]) begin
      id = reserved_headers[i].id;
      if (reserved_dut_hit.exists(id)) begin
        from_design = reserved_outcome(reserved_dut_hit[id], reserved_dut_handle[id]);
        from_model  = reserved_outcome(reserved_model_hit[id], reserved_model_handle[id]);
        if (reserved_dut_hit[id] != reserved_headers[i].hit
            || (reserved_headers[i].hit && reserved_dut_handle[id] != reserved_headers[i].handle)) begin
          pass = 1'b0;
        end
        if (reserved_model_hit[id] != reserved_headers[i].hit
            || (reserved_headers[i].hit && reserved_model_handle[id] != reserved_headers[i].handle)) begin
          pass = 1'b0;
        end
      end else begin
        from_design = "none";
        from_model  = "none";
        pass      = 1'b0;
      end
      detail = {detail, $sformatf(" | %h %h %h expected %s design %s model %s",
                                  reserved_headers[i].key[61:46], reserved_headers[i].key[45:24],
                                  reserved_headers[i].key[23:0],
                                  reserved_outcome(reserved_headers[i].hit, reserved_headers[i].handle),
                                  from_design, from_model)};
      reserved_track.delete(id);
      reserved_dut_hit.delete(id);
      reserved_dut_handle.delete(id);
      reserved_model_hit.delete(id);
      reserved_model_handle.delete(id);
    end
    if (errors != reserved_errors_before) begin
      pass = 1'b0;
      detail = {detail, $sformatf(" | %0d bench errors", errors - reserved_errors_before)};
    end
    reserved_cases_run++;
    $display("reserved case %s %s%s", reserved_name, pass ? "PASS" : "FAIL", detail);
    if (!pass) begin
      reserved_cases_failed++;
      fail($sformatf("reserved case %s failed", reserved_name));
    end
  endtask

  task automatic reserved_tag_cases();
    logic [15:0] wild_tag;
    logic [15:0] wild_both;
    logic [15:0] exact_one;
    logic [15:0] wild_source;

    // Tag wildcard alone: no reserved key, the stored tag's own value
    // included; the source still compared; an unreserved key matches
    reserved_begin("tag_wildcard");
    reserved_post(16'hE101, RESERVED_SOURCE, 24'h9ABCDE, 1'b0, 1'b1, wild_tag);
    reserved_settle();
    reserved_miss(16'hE101, RESERVED_SOURCE, 24'h9ABCDE);
    reserved_miss(16'hE101, RESERVED_SOURCE, 24'hC00001);
    reserved_miss(16'hE101, RESERVED_OTHER, 24'h000123);
    reserved_hit(16'hE101, RESERVED_SOURCE, 24'h000123, wild_tag);
    reserved_end();

    // Both wildcards: no reserved key from any source, the stored tag's
    // own value included; an unreserved key from another source matches
    reserved_begin("both_wildcards");
    reserved_post(16'hE102, RESERVED_SOURCE, 24'hB0000F, 1'b1, 1'b1, wild_both);
    reserved_settle();
    reserved_miss(16'hE102, RESERVED_SOURCE, 24'hB0000F);
    reserved_miss(16'hE102, RESERVED_OTHER, 24'hB0000F);
    reserved_miss(16'hE102, RESERVED_OTHER, 24'hFFFFFE);
    reserved_hit(16'hE102, RESERVED_OTHER, 24'h00ABCD, wild_both);
    reserved_end();

    // Wildcard posts that store 0xFFFFFF, tag wildcard alone and both, of
    // the header's context and source: neither takes the header; both stay
    // for unreserved headers, oldest first
    reserved_begin("decoy_ffffff");
    reserved_post(16'hE103, RESERVED_SOURCE, 24'hFFFFFF, 1'b0, 1'b1, wild_tag);
    reserved_post(16'hE103, RESERVED_SOURCE, 24'hFFFFFF, 1'b1, 1'b1, wild_both);
    reserved_settle();
    reserved_miss(16'hE103, RESERVED_SOURCE, 24'hFFFFFF);
    reserved_miss(16'hE103, RESERVED_SOURCE, 24'hFFFFFF);
    reserved_hit(16'hE103, RESERVED_SOURCE, 24'h000000, wild_tag);
    reserved_hit(16'hE103, RESERVED_SOURCE, 24'h7FFFFF, wild_both);
    reserved_end();

    // The same with 0x800000, the lowest reserved tag
    reserved_begin("decoy_800000");
    reserved_post(16'hE104, RESERVED_SOURCE, 24'h800000, 1'b0, 1'b1, wild_tag);
    reserved_post(16'hE104, RESERVED_SOURCE, 24'h800000, 1'b1, 1'b1, wild_both);
    reserved_settle();
    reserved_miss(16'hE104, RESERVED_SOURCE, 24'h800000);
    reserved_miss(16'hE104, RESERVED_SOURCE, 24'h800000);
    reserved_hit(16'hE104, RESERVED_SOURCE, 24'h00FFFF, wild_tag);
    reserved_hit(16'hE104, RESERVED_SOURCE, 24'h00FFFF, wild_both);
    reserved_end();

    // Boundary: 0x800000 does not match a tag wildcard, 0x7FFFFF does
    reserved_begin("boundary");
    reserved_post(16'hE105, RESERVED_SOURCE, 24'h800000, 1'b0, 1'b1, wild_tag);
    reserved_settle();
    reserved_miss(16'hE105, RESERVED_SOURCE, 24'h800000);
    reserved_hit(16'hE105, RESERVED_SOURCE, 24'h7FFFFF, wild_tag);
    reserved_end();

    // Exact posts of reserved tags match, behind an older both-wildcard
    // receive that stores the first one's tag; a source-wildcard post of a
    // reserved tag matches that tag from another source
    reserved_begin("exact_reserved");
    reserved_post(16'hE106, RESERVED_SOURCE, 24'hFFFFFF, 1'b1, 1'b1, wild_both);
    reserved_post(16'hE106, RESERVED_SOURCE, 24'hFFFFFF, 1'b0, 1'b0, exact_one);
    reserved_post(16'hE106, RESERVED_SOURCE, 24'hA00000, 1'b1, 1'b0, wild_source);
    reserved_settle();
    reserved_hit(16'hE106, RESERVED_SOURCE, 24'hFFFFFF, exact_one);
    reserved_hit(16'hE106, RESERVED_OTHER, 24'hA00000, wild_source);
    reserved_miss(16'hE106, RESERVED_SOURCE, 24'hFFFFFF);
    reserved_hit(16'hE106, RESERVED_OTHER, 24'h000100, wild_both);
    reserved_end();

    // A tag wildcard older than an exact post of the same reserved tag: the
    // younger exact receive takes the reserved header, the wildcard stays
    // and the next unreserved header of that context and source takes it
    reserved_begin("older_wildcard");
    reserved_post(16'hE107, RESERVED_SOURCE, 24'hC0FFEE, 1'b0, 1'b1, wild_tag);
    reserved_post(16'hE107, RESERVED_SOURCE, 24'hC0FFEE, 1'b0, 1'b0, exact_one);
    reserved_settle();
    reserved_hit(16'hE107, RESERVED_SOURCE, 24'hC0FFEE, exact_one);
    reserved_miss(16'hE107, RESERVED_SOURCE, 24'hC0FFEE);
    reserved_hit(16'hE107, RESERVED_SOURCE, 24'h000ABC, wild_tag);
    reserved_end();

    $display("NOTE reserved tags: %0d cases, %0d failed, %0d reserved headers, %0d of them matched, at %0.0f ns",
             reserved_cases_run, reserved_cases_failed, reserved_keys_accepted, reserved_key_hits, $realtime);
    $display("COVER reserved_equal_tag_searches %0d", reserved_equal_searches);
    if (reserved_equal_searches == 0) begin
      fail("coverage: no search of a reserved key with a live tag wildcard storing that tag");
    end
  endtask

  // ----------------------------------------------------------------
  // Back-pressure on every link
  // ----------------------------------------------------------------
  task automatic hold_outputs(bit hold_result, bit hold_unexpected, int unsigned cycles);
    fork
      begin
        res_hold = hold_result;
        unx_hold = hold_unexpected;
        wait_core(cycles);
        res_hold = 1'b0;
        unx_hold = 1'b0;
      end
    join_none
  endtask

  task automatic test_backpressure();
    watchdog_ns = 30_000.0;
    post_gap = 40;
    header_gap = 40;
    res_stall = 50;
    unx_stall = 50;

    repeat (300) post_random(2, 8, 8, 15);
    wait_posts_done();

    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        1: hold_outputs(1'b1, 1'b0, 600);
        2: hold_outputs(1'b0, 1'b1, 600);
        3: hold_outputs(1'b1, 1'b1, 400);
        4: post_gap = 90;
        5: begin
          post_gap = 40;
          header_gap = 90;
        end
        default: ;
      endcase
      for (int i = 0; i < 120; i++) begin
        wait_header_queue(4);
        if (chance(70) && model.live.size() != 0) begin
          header(key_for(model.live[random_below(model.live.size())]));
        end else begin
          header(spaced_key(2, 8, 8, 1));
        end
        wait_post_queue(4);
        post_random(2, 8, 8, 15);
        if (chance(3)) begin
          post_other();
        end
      end
      wait_quiet();
    end

    reset_backlog();
  endtask

  // Output buffers filled and held right after a core reset, some resets
  // landing while the backlog is held
  task automatic reset_backlog();
    logic [61:0] key;
    bit          hold_result;
    bit          hold_unexpected;
    watchdog_ns += 30_000.0;
    post_gap = 0;
    header_gap = 0;
    res_stall = 0;
    unx_stall = 0;
    for (int round = 0; round < 12; round++) begin
      hold_result     = (round % 3) != 1;
      hold_unexpected = (round % 3) != 0;
      core_reset_pulse();
      wait_core(3 + round);
      for (int k = 0; k < 6; k++) begin
        post_key(unique_key(16'h230 + round, k));
      end
      wait_posts_done();
      wait_core(60);
      res_hold = hold_result;
      unx_hold = hold_unexpected;
      for (int k = 0; k < 10; k++) begin
        key = (k % 2 == 0) ? unique_key(16'h230 + round, k / 2) : miss_key();
        if (round >= 8) begin
          header(key);
        end else if (k % 2 == 0) begin
          header_expect_hit(key, handle_of(key));
        end else begin
          header_expect_miss(key);
        end
      end
      wait_core(400);
      if (round >= 8) begin
        core_reset_pulse();
        res_hold = 1'b0;
        unx_hold = 1'b0;
        wait_quiet();
        continue;
      end
      res_hold = 1'b0;
      unx_hold = 1'b0;
      wait_quiet();
    end
  endtask

  // ----------------------------------------------------------------
  // Visibility with a backlogged slice
  // ----------------------------------------------------------------
  task automatic consume_all(logic [61:0] key);
    int position;
    position = 0;
    foreach (model.live[i]) begin
      if (key_matches(model.live[i], key)) begin
        header_expect_hit(key, model.live[i].handle);
      end
    end
  endtask

  task automatic test_order();
    logic [61:0] burst_key;
    watchdog_ns = 45_000.0;

    // Slice 0 long, slice 1 empty
    configure(1, 32'h01);
    for (int k = 0; k < 1000; k++) begin
      post_key(unique_key(16'h200, k));
    end
    configure(1, 32'h03);
    wait_posts_done();
    wait_core(100);

    for (int step = 0; step < 20; step++) begin
      burst_key = unique_key(16'h210 + step, 0);
      header(miss_key());
      wait_header_taken();
      wait_core(step * 4);
      for (int j = 0; j < 12; j++) begin
        post_key(burst_key);
      end
      header(burst_key);
      header(burst_key);
      wait_quiet();
      consume_all(burst_key);
      wait_quiet();
    end
    configure(1, 32'hFF);
    wait_quiet();

    for (int slice = 0; slice < 8; slice++) begin
      deep_queue(slice);
    end
    held_pair();
  endtask

  // Slices 2 and 6 hold one receive each for the same key, at stamps 15
  // and 32. Those differ in bit 5 alone from bit 4 up and order the other
  // way in bits 3:0. Slice 0 holds 400 fillers, so its longer walk keeps
  // stage two waiting on both winners in their holding registers.
  task automatic held_pair();
    logic [15:0] older;
    logic [15:0] newer;
    logic [61:0] key;
    core_reset_pulse();
    wait_core(10);
    key = unique_key(16'h220, 0);
    configure(1, 32'h01);
    for (int k = 0; k < 15; k++) begin
      post_key(unique_key(16'h221, k));
    end
    post_in_slice(key, 2, older);
    configure(1, 32'h01);
    for (int k = 15; k < 31; k++) begin
      post_key(unique_key(16'h221, k));
    end
    post_in_slice(key, 6, newer);
    configure(1, 32'h01);
    for (int k = 31; k < 431; k++) begin
      post_key(unique_key(16'h221, k));
    end
    configure(1, 32'hFF);
    wait_posts_done();
    wait_core(60);
    header_expect_hit(key, older);
    header_expect_hit(key, newer);
    wait_quiet();
  endtask

  // Full-rate posting into one slice while full-length searches hold its
  // inserts, so that its insert queue runs deep. Each hit search then finds
  // inserts to drain before its first row read, with its receive in row 0
  // and a later copy of the key near the tail.
  task automatic deep_queue(int unsigned slice);
    logic [15:0] early_handle[12];
    watchdog_ns += 8_000.0;

    core_reset_pulse();
    wait_core(10);
    configure(1, 32'(1) << slice);
    for (int j = 0; j < 12; j++) begin
      post_receive(unique_key(16'h220, j), 1'b0, 1'b0, early_handle[j]);
    end
    for (int j = 0; j < 484; j++) begin
      post_key(unique_key(16'h221, j));
    end
    for (int j = 0; j < 12; j++) begin
      post_key(unique_key(16'h220, j));
    end
    wait_posts_done();
    wait_core(60);

    for (int i = 0; i < 64; i++) begin
      post_key(unique_key(16'h222, i));
    end
    for (int j = 0; j < 12; j++) begin
      header(miss_key());
      header_expect_hit(unique_key(16'h220, j), early_handle[j]);
    end
    wait_quiet();

    // Every queued insert written once, in posting order
    for (int i = 0; i < 64; i++) begin
      header_expect_hit(unique_key(16'h222, i), handle_of(unique_key(16'h222, i)));
    end
    wait_quiet();
    configure(1, 32'hFF);
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Compaction under load
  // ----------------------------------------------------------------
  task automatic test_compaction();
    logic [15:0] first_handle;
    logic [15:0] winner_handle;
    logic [15:0] later_handle;
    logic [61:0] shared_key;
    logic [61:0] stale_key;
    logic [61:0] fresh_key;
    logic [15:0] handles[$];
    watchdog_ns = 80_000.0;
    configure(0, 1);

    // Released winner, later header matches it and a later entry
    for (int repeat_index = 0; repeat_index < 10; repeat_index++) begin
      int unsigned holes;
      holes = 8 + repeat_index * 7;
      shared_key = unique_key(16'h300 + repeat_index, 0);
      handles.delete();
      configure(1, 32'h01);
      post_receive(shared_key, 1'b0, 1'b0, first_handle);
      configure(1, 32'h02);
      for (int k = 0; k < holes; k++) begin
        post_key(unique_key(16'h310 + repeat_index, k));
      end
      post_receive(shared_key, 1'b0, 1'b0, winner_handle);
      post_receive(shared_key, 1'b0, 1'b0, later_handle);
      for (int k = 0; k < 3 * repeat_index + 2; k++) begin
        post_key(unique_key(16'h320 + repeat_index, k));
      end
      wait_posts_done();
      wait_core(40);
      for (int k = 0; k < holes; k++) begin
        if (chance(80)) begin
          header(unique_key(16'h310 + repeat_index, k));
        end
      end
      header_expect_hit(shared_key, first_handle);
      header_expect_hit(shared_key, winner_handle);
      header_expect_hit(shared_key, later_handle);
      wait_quiet();
      for (int k = 0; k < 3 * repeat_index + 2; k++) begin
        header(unique_key(16'h320 + repeat_index, k));
      end
      for (int k = 0; k < holes; k++) begin
        header(unique_key(16'h310 + repeat_index, k));
      end
      wait_quiet();
    end

    // Moved entries hit at once, compaction meeting the tail
    configure(1, 32'h04);
    for (int k = 0; k < 120; k++) begin
      post_random(2, 16, 64, 10);
    end
    wait_posts_done();
    for (int i = 0; i < 500; i++) begin
      wait_header_queue(2);
      header(random_target_key(85, (i % 3 == 0) ? 16 : 0));
      if (chance(75)) begin
        post_random(2, 16, 64, 10);
      end
    end
    wait_quiet();

    // Insert into a slot holding a stale matching key
    configure(1, 32'h08);
    for (int k = 0; k < 5; k++) begin
      post_key(unique_key(16'h340, k));
    end
    wait_posts_done();
    for (int step = 0; step < 40; step++) begin
      stale_key = unique_key(16'h350 + step, 0);
      fresh_key = unique_key(16'h390 + step, 0);
      for (int k = 0; k < 3; k++) begin
        post_key(stale_key);
      end
      wait_posts_done();
      wait_core(20);
      consume_all(stale_key);
      wait_quiet();
      wait_core(60);
      header_expect_miss(stale_key);
      wait_header_taken();
      wait_core(step);
      post_key(fresh_key);
      wait_quiet();
      consume_all(fresh_key);
      wait_quiet();
    end
    configure(1, 32'hFF);
    wait_quiet();

    consume_moving();
    consume_in_flight();
    hole_patterns();
    exchange_patterns();
    for (int slice = 0; slice < 8; slice++) begin
      slice_resumes(slice);
    end
    large_pass(int'(seed % 8));
    large_pass(int'((seed + 3) % 8));
    core_reset_pulse();
    wait_core(10);
  endtask

  // A hole, then a consume of the next entry to move right behind it or a
  // few cycles later, so that the consume meets the move in each lane and
  // column
  task automatic consume_moving();
    int unsigned slice;
    int unsigned variant;
    int unsigned hole;
    int unsigned target;
    logic [61:0] hole_key;
    logic [61:0] target_key;
    watchdog_ns += 40_000.0;
    core_reset_pulse();
    wait_core(10);
    configure(0, 1);
    for (int step = 0; step < 48; step++) begin
      slice   = step % 8;
      variant = step / 8;
      hole    = (5 * variant + slice) % 14;
      target  = hole + 1 + (variant % 2);
      hole_key   = unique_key(16'h360 + step, hole);
      target_key = unique_key(16'h360 + step, target);
      configure(1, 32'(1) << slice);
      for (int k = 0; k < 32; k++) begin
        post_key(unique_key(16'h360 + step, k));
      end
      wait_posts_done();
      wait_core(60);
      header_expect_hit(hole_key, handle_of(hole_key));
      if (variant >= 4) begin
        wait_header_taken();
        wait_core(3 * (variant - 3) + slice);
      end
      header_expect_hit(target_key, handle_of(target_key));
      wait_quiet();
      header_expect_miss(target_key);
      for (int k = 0; k < 32; k++) begin
        if (k != target && k != hole) begin
          header_expect_hit(unique_key(16'h360 + step, k), handle_of(unique_key(16'h360 + step, k)));
        end
      end
      wait_quiet();
    end
    configure(1, 32'hFF);
    configure(0, 16);
    wait_quiet();
  endtask

  // The first header leaves a hole in row 1 and reopens the pass, which the
  // second search holds with that row buffered. The second header takes an
  // entry of the same row, so that its consume arrives while the entry sits
  // in the issue stage (target one past the hole, lane 0), in lane 1, or
  // still in the pick stage.
  task automatic consume_in_flight();
    int unsigned slice;
    int unsigned variant;
    int unsigned hole;
    int unsigned target;
    logic [15:0] context_id;
    logic [61:0] key;
    watchdog_ns += 20_000.0;
    for (int step = 0; step < 24; step++) begin
      slice      = step % 8;
      variant    = step / 8;
      hole       = (slice + 5 * variant) % 12;
      target     = hole + 1 + variant;
      context_id = 16'h3C0 + 16'(step);

      core_reset_pulse();
      wait_core(10);
      configure(0, 1);
      configure(1, 32'(1) << slice);
      for (int k = 0; k < 32; k++) begin
        post_key(unique_key(context_id, k));
      end
      wait_posts_done();
      wait_core(60);

      key = unique_key(context_id, 16 + hole);
      header_expect_hit(key, handle_of(key));
      key = unique_key(context_id, 16 + target);
      header_expect_hit(key, handle_of(key));
      wait_quiet();

      // Consumed entry gone, the rest of the row moved once
      header_expect_miss(unique_key(context_id, 16 + target));
      for (int k = 16; k < 32; k++) begin
        if (k != 16 + hole && k != 16 + target) begin
          key = unique_key(context_id, k);
          header_expect_hit(key, handle_of(key));
        end
      end
      wait_quiet();
    end
    configure(1, 32'hFF);
    configure(0, 16);
    wait_quiet();
  endtask

  // Holes at the head of every slice, one to twelve, so that the moves run
  // at each distance between source and destination column. Every moved
  // entry is then matched, with its handle and stamp checked.
  task automatic hole_patterns();
    logic [61:0] key;
    watchdog_ns += 30_000.0;
    core_reset_pulse();
    wait_core(10);
    configure(0, 1);
    for (int holes = 1; holes <= 12; holes++) begin
      for (int k = 0; k < 192; k++) begin
        post_key(unique_key(16'h370 + holes, k));
      end
      wait_posts_done();
      wait_core(60);
      for (int k = 0; k < 8 * holes; k++) begin
        wait_header_queue(8);
        header_expect_hit(unique_key(16'h370 + holes, k), handle_of(unique_key(16'h370 + holes, k)));
      end
      wait_quiet();
      wait_core(200);
      for (int k = 8 * holes; k < 192; k++) begin
        key = unique_key(16'h370 + holes, k);
        wait_header_queue(8);
        header_expect_hit(key, handle_of(key));
      end
      wait_quiet();
    end
    configure(0, 16);
    wait_quiet();
  endtask

  // Keys of the exchange case by slot. The all-ones and index keys of one
  // column are complements, so that every bit of an entry crosses the
  // exchange register as 1 and as 0. The wildcard row is matched by
  // context alone, and each column shares its context across the slices.
  localparam logic [61:0] KEY_ONES        = '1;
  localparam logic [61:0] KEY_ALTERNATING = 62'h2AAA_AAAA_AAAA_AAAA;

  function automatic logic [61:0] exchange_key(int unsigned slice, int unsigned slot);
    logic [61:0] index;
    index = 62'(16 * slice + slot % 16);
    case (slot / 16)
      0:       return KEY_ALTERNATING ^ index;
      1:       return KEY_ONES ^ index;
      2:       return index;
      default: return {16'hC0C0 + 16'(slot % 16), KEY_ALTERNATING[45:0]};
    endcase
  endfunction

  function automatic logic [61:0] exchange_wildcard_key(int unsigned column);
    return {16'hC0C0 + 16'(column), ~KEY_ALTERNATING[45:0]};
  endfunction

  // Two holes at the head of every slice and one pass over four rows. In
  // rows 1 to 3, columns 0 and 1 move into the row above, across to
  // channel 1, and columns 8 and 9 move across to channel 0, one entry in
  // each lane and direction. Row 0 adds the alternating key in columns 8
  // and 9. Every entry is then matched with its handle and stamp checked.
  // The threshold stays at 1 meanwhile, so each consume starts another pass.
  task automatic exchange_patterns();
    logic [15:0] handles[8][64];
    logic [61:0] key;
    int unsigned crossing[4] = '{0, 1, 8, 9};
    watchdog_ns += 15_000.0;
    core_reset_pulse();
    wait_core(10);

    // Holes made with a threshold above their count, so that the pass
    // starts only when the threshold drops and finds both holes
    configure(0, 2047);
    for (int slice = 0; slice < 8; slice++) begin
      configure(1, 32'(1) << slice);
      for (int slot = 0; slot < 64; slot++) begin
        post_receive(exchange_key(slice, slot), slot >= 48, slot >= 48, handles[slice][slot]);
      end
    end
    configure(1, 32'hFF);
    wait_posts_done();
    wait_core(60);
    for (int slice = 0; slice < 8; slice++) begin
      for (int slot = 0; slot < 2; slot++) begin
        header_expect_hit(exchange_key(slice, slot), handles[slice][slot]);
      end
    end
    wait_quiet();
    configure(0, 1);
    wait_posts_done();
    wait_core(400);

    // Crossed all-ones entries with one source or tag bit changed must miss
    for (int slice = 0; slice < 8; slice++) begin
      foreach (crossing[c]) begin
        key = exchange_key(slice, 16 + crossing[c]);
        wait_header_queue(8);
        header_expect_miss(key ^ (62'd1 << 24));
        header_expect_miss(key ^ (62'd1 << 23));
      end
    end
    wait_quiet();

    for (int slice = 0; slice < 8; slice++) begin
      for (int slot = 2; slot < 48; slot++) begin
        wait_header_queue(8);
        header_expect_hit(exchange_key(slice, slot), handles[slice][slot]);
      end
    end

    // Wildcard entries by context, oldest slice first
    for (int column = 0; column < 16; column++) begin
      for (int slice = 0; slice < 8; slice++) begin
        wait_header_queue(8);
        header_expect_hit(exchange_wildcard_key(column), handles[slice][48 + column]);
      end
    end
    wait_quiet();
    configure(0, 16);
    wait_quiet();
  endtask

  // A compaction pass over a full slice reads each of its 64 rows and
  // writes at most two entries per cycle. Posting must resume within four
  // times that, plus the port, spine and credit latency.
  localparam int unsigned PASS_CYCLES   = 1024 / 16 + 1024 / 2;
  localparam int unsigned RESUME_CYCLES = 4 * PASS_CYCLES + 200;

  task automatic expect_posting_resumes(string label, int unsigned posts);
    int unsigned waited;
    int unsigned bound;
    bound = RESUME_CYCLES + posts;
    waited = 0;
    while (post_queue.size() != 0 || post_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > bound) begin
        fail($sformatf("%s: posting stopped with holes in the only enabled slice, %0d of %0d posts still waiting after %0d cycles",
                       label, post_queue.size() + (post_valid ? 1 : 0), posts, bound));
        finish_bench();
      end
    end
  endtask

  // Fill one slice, consume from its head, then post as many again
  task automatic slice_resumes(int unsigned slice);
    logic [61:0] last_key;
    watchdog_ns += 4_000.0;
    core_reset_pulse();
    wait_core(10);
    configure(1, 32'(1) << slice);
    for (int k = 0; k < 1024; k++) begin
      post_key(unique_key(16'h3A0 + slice, k));
    end
    wait_posts_done();
    wait_core(60);
    for (int k = 0; k < 40; k++) begin
      header_expect_hit(unique_key(16'h3A0 + slice, k), handle_of(unique_key(16'h3A0 + slice, k)));
    end
    wait_quiet();
    for (int k = 0; k < 40; k++) begin
      post_key(unique_key(16'h3A8 + slice, k));
    end
    expect_posting_resumes($sformatf("slice %0d after 40 consumes", slice), 40);
    wait_core(60);
    last_key = unique_key(16'h3A8 + slice, 39);
    header_expect_hit(last_key, handle_of(last_key));
    wait_quiet();
  endtask

  // One pass that frees more than 512 tail slots at once
  task automatic large_pass(int unsigned slice);
    logic [61:0] last_key;
    watchdog_ns += 16_000.0;
    core_reset_pulse();
    wait_core(10);
    configure(0, 560);
    configure(1, 32'(1) << slice);
    for (int k = 0; k < 640; k++) begin
      post_key(unique_key(16'h3B0 + slice, k));
    end
    wait_posts_done();
    wait_core(60);
    for (int k = 0; k < 560; k++) begin
      wait_header_queue(8);
      header_expect_hit(unique_key(16'h3B0 + slice, k), handle_of(unique_key(16'h3B0 + slice, k)));
    end
    wait_quiet();
    for (int k = 0; k < 560; k++) begin
      post_key(unique_key(16'h3B8 + slice, k));
    end
    expect_posting_resumes($sformatf("slice %0d after a pass of 560", slice), 560);
    wait_core(60);
    last_key = unique_key(16'h3B8 + slice, 559);
    header_expect_hit(last_key, handle_of(last_key));
    configure(0, 16);
    configure(1, 32'hFF);
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Configuration packets
  // ----------------------------------------------------------------
  task automatic check_slice_stall(string label);
    wait_core(2500);
    if (model.live.size() < 1024 || model.live.size() > 1030 || post_ready !== 1'b0) begin
      fail($sformatf("%s: one enabled slice should hold 1,024 receives with posting stalled, saw %0d accepted, post_ready %b",
                     label, model.live.size(), post_ready));
    end else begin
      $display("NOTE %s: %0d receives accepted against one enabled slice, posting stalled", label, model.live.size());
    end
  endtask

  task automatic test_config();
    logic [31:0] thresholds[7] = '{0, 1, 2047, 16, 100, 5, 1024};
    watchdog_ns = 80_000.0;
    post_gap = 20;
    header_gap = 20;
    res_stall = 10;
    unx_stall = 10;

    // Threshold values under traffic
    foreach (thresholds[t]) begin
      configure(0, thresholds[t]);
      for (int i = 0; i < 120; i++) begin
        wait_header_queue(4);
        header(random_target_key(75, 0));
        wait_post_queue(4);
        post_random(4, 16, 64, 10);
        if (chance(5)) begin
          configure(4'(2 + random_below(14)), 32'(random64()));
        end
        if (chance(5)) begin
          post_other();
        end
      end
    end
    configure(0, 16);

    // Masks, zero included, under traffic
    for (int m = 0; m < 24; m++) begin
      configure(1, (m % 4 == 3) ? 32'h0 : 32'(1 + random_below(255)));
      for (int i = 0; i < 30; i++) begin
        wait_header_queue(4);
        header(random_target_key(75, 0));
        wait_post_queue(4);
        post_random(4, 16, 64, 10);
      end
    end
    configure(1, 32'hFF);
    wait_quiet();

    // One slice enabled, then a mask write of zero
    post_gap = 0;
    header_gap = 0;
    res_stall = 0;
    unx_stall = 0;
    core_reset_pulse();
    wait_core(10);
    configure(1, 32'h01);
    for (int k = 0; k < 1032; k++) begin
      post_key(unique_key(16'h400, k));
    end
    check_slice_stall("slice 0 alone");
    configure(1, 32'h00);
    for (int k = 0; k < 40; k++) begin
      post_key(unique_key(16'h401, k));
    end
    for (int k = 0; k < 24; k++) begin
      header_expect_hit(unique_key(16'h400, 100 + 10 * k), handle_of(unique_key(16'h400, 100 + 10 * k)));
    end
    wait_core(500);
    check_slice_stall("after a mask write of zero");
    for (int k = 0; k < 60; k++) begin
      header(unique_key(16'h400, 400 + k));
    end
    configure(1, 32'hFF);
    wait_quiet();
    if (model.slice_mask != 8'hFF) begin
      fail("bench: mask not restored");
    end

    threshold_pass(0, 16);
    threshold_pass(5, 5);
    credit_carries();
  endtask

  // One slice at 1,008 entries, exactly the threshold consumed from its
  // head, then time for the pass. The pass frees those slots, so as many
  // posts as the 16 free slots and the freed ones go in without a stall.
  task automatic threshold_pass(int unsigned slice, int unsigned threshold);
    int unsigned waited;
    int unsigned posts;
    logic [61:0] key;
    watchdog_ns += 8_000.0;
    core_reset_pulse();
    wait_core(10);
    configure(0, threshold);
    configure(1, 32'(1) << slice);
    for (int k = 0; k < 1008; k++) begin
      post_key(unique_key(16'h410 + slice, k));
    end
    wait_posts_done();
    wait_core(60);
    for (int k = 0; k < threshold; k++) begin
      key = unique_key(16'h410 + slice, k);
      header_expect_hit(key, handle_of(key));
    end
    wait_quiet();
    wait_core(3 * PASS_CYCLES);

    posts = 16 + threshold;
    for (int k = 0; k < posts; k++) begin
      post_key(unique_key(16'h418 + slice, k));
    end
    waited = 0;
    while (post_queue.size() != 0 || post_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > posts + 150) begin
        fail($sformatf("slice %0d, threshold %0d: %0d posts still waiting %0d cycles after the pass should have freed %0d slots",
                       slice, threshold, post_queue.size() + (post_valid ? 1 : 0), waited, threshold));
        break;
      end
    end
    wait_posts_done();
    wait_core(60);
    key = unique_key(16'h418 + slice, posts - 1);
    header_expect_hit(key, handle_of(key));
    configure(0, 16);
    configure(1, 32'hFF);
    wait_quiet();
  endtask

  // Slice 2 alone, its tail credit at the first value of each pair when a
  // pass returns the second. The pairs carry through every prefix node of
  // the credit sum below bit 10, so a lost carry leaves posts waiting.
  localparam int unsigned CARRY_STEPS = 13;

  task automatic credit_carries();
    int unsigned carry_steps[CARRY_STEPS][2] = '{
      '{1023, 1}, '{1020, 4}, '{960, 64}, '{768, 256}, '{511, 33}, '{511, 1}, '{510, 2},
      '{384, 128}, '{255, 1}, '{240, 16}, '{127, 9}, '{127, 1}, '{63, 1}};
    int unsigned credit;
    int unsigned posts;
    int unsigned first;
    int unsigned next;
    logic [61:0] key;
    watchdog_ns += 60_000.0;
    core_reset_pulse();
    wait_core(10);
    configure(1, 32'h04);
    credit = 1024;
    first  = 0;
    next   = 0;

    foreach (carry_steps[s]) begin
      configure(0, carry_steps[s][1]);
      posts = credit - carry_steps[s][0];
      for (int k = 0; k < posts; k++) begin
        post_key(unique_key(16'h430, next));
        next++;
      end
      expect_posting_resumes($sformatf("slice 2, tail credit %0d from %0d", carry_steps[s][0], credit), posts);
      wait_core(60);
      for (int k = 0; k < carry_steps[s][1]; k++) begin
        wait_header_queue(8);
        key = unique_key(16'h430, first);
        header_expect_hit(key, handle_of(key));
        first++;
      end
      wait_quiet();
      wait_core(3 * PASS_CYCLES);
      credit = carry_steps[s][0] + carry_steps[s][1];
    end

    // Fill to 1,024
    for (int k = 0; k < credit; k++) begin
      post_key(unique_key(16'h430, next));
      next++;
    end
    expect_posting_resumes($sformatf("slice 2, last %0d credits", credit), credit);

    // Eight more posts, of which only the posting path's four may go in
    wait_core(200);
    for (int k = 0; k < 8; k++) begin
      post_key(unique_key(16'h431, k));
    end
    wait_core(2000);
    if (model.live.size() > 1028 || post_ready !== 1'b0) begin
      fail($sformatf("slice 2 full after the credit pairs: %0d receives accepted, post_ready %b, expected at most 1,028 and a stall",
                     model.live.size(), post_ready));
    end
    for (int k = 0; k < 8; k++) begin
      key = unique_key(16'h430, first);
      header_expect_hit(key, handle_of(key));
      first++;
    end
    configure(0, 16);
    configure(1, 32'hFF);
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Tail rows
  // ----------------------------------------------------------------
  // Eleven posts per slice between searches, so that the newest entry of
  // each slice lands in every column of every row. Each header then takes
  // the newest entry of one slice while the others scan to their tail rows.
  // The threshold is above any hole count and no tail reaches 1,024, so no
  // pass moves an entry.
  localparam int unsigned TAIL_STEP  = 11;
  localparam int unsigned TAIL_STEPS = 92;

  task automatic test_tail();
    logic [61:0] key;
    int unsigned posted;
    watchdog_ns = 90_000.0;
    configure(0, 2047);
    posted = 0;
    for (int step = 0; step < TAIL_STEPS; step++) begin
      for (int k = 0; k < 8 * TAIL_STEP; k++) begin
        post_key(unique_key(16'h800, posted));
        posted++;
      end
      wait_posts_done();
      wait_core(60);
      for (int k = posted - 8; k < posted; k++) begin
        key = unique_key(16'h800, k);
        header_expect_hit(key, handle_of(key));
      end
      wait_quiet();
    end
    configure(0, 16);
    wait_quiet();
    $display("NOTE tail rows: %0d posts, %0d live", model.posts, model.live.size());

    group_probe();
  endtask

  // One slice at a time filled to 1,008 entries, below the full-slice pass.
  // In every group of four valid rows and in each channel, the first slot is
  // consumed and then the group's last filled slot must still hit. Consumes
  // go in slot order, so a write that disturbs a later bit of its group is
  // seen.
  task automatic group_probe();
    logic [61:0] key;
    int unsigned last_row;
    watchdog_ns += 50_000.0;
    for (int slice = 0; slice < 8; slice++) begin
      core_reset_pulse();
      wait_core(10);
      configure(0, 2047);
      configure(1, 32'(1) << slice);
      for (int k = 0; k < 1008; k++) begin
        post_key(unique_key(16'h820 + slice, k));
      end
      wait_posts_done();
      wait_core(60);
      for (int group = 0; group < 16; group++) begin
        last_row = (4 * group + 3 < 62) ? 4 * group + 3 : 62;
        for (int channel = 0; channel < 2; channel++) begin
          wait_header_queue(8);
          key = unique_key(16'h820 + slice, 64 * group + 8 * channel);
          header_expect_hit(key, handle_of(key));
          key = unique_key(16'h820 + slice, 16 * last_row + 8 * channel + 7);
          header_expect_hit(key, handle_of(key));
        end
      end
      wait_quiet();
    end
    configure(0, 16);
    configure(1, 32'hFF);
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Full list
  // ----------------------------------------------------------------
  task automatic test_full();
    logic [15:0] waiting_handle;
    logic [15:0] second_handle;
    logic [61:0] waiting_key;
    int          consumed;
    watchdog_ns = 90_000.0;

    core_reset_pulse();
    wait_core(10);
    configure(0, 64);
    for (int k = 0; k < 8192; k++) begin
      post_key(unique_key(16'h500, k));
    end
    wait_posts_done();
    wait_core(100);

    // Posts waiting on a full list
    waiting_key = unique_key(16'h501, 0);
    post_receive(waiting_key, 1'b0, 1'b0, waiting_handle);
    post_receive(unique_key(16'h501, 1), 1'b0, 1'b0, second_handle);
    wait_core(200);
    header_expect_miss(waiting_key);
    header_expect_hit(unique_key(16'h500, 3), model.live[3].handle);
    wait_quiet();

    // 63 holes in every slice against a threshold of 64
    consumed = 0;
    for (int block = 0; block < 1024 && consumed < 504; block += 16) begin
      for (int k = 0; k < 8; k++) begin
        header(unique_key(16'h500, block * 8 + k));
        consumed++;
      end
      wait_header_queue(8);
    end
    wait_quiet();
    for (int k = 0; k < 200; k++) begin
      post_key(unique_key(16'h502, k));
    end
    wait_posts_done(100000);
    wait_core(200);
    header_expect_hit(waiting_key, waiting_handle);
    header_expect_hit(unique_key(16'h502, 150), handle_of(unique_key(16'h502, 150)));
    configure(0, 16);
    wait_quiet();

    epoch_boundaries();
  endtask

  // ----------------------------------------------------------------
  // Epoch boundaries with old receives live
  // ----------------------------------------------------------------
  longint unsigned churn_posted = 0;
  longint unsigned churn_answered = 0;

  // Post and consume fillers with at most 128 live, so that every search
  // stops within the first rows
  task automatic churn(int unsigned count);
    longint unsigned posted_end;
    posted_end = churn_posted + count;
    while (churn_posted < posted_end) begin
      if (churn_posted < churn_answered + 128 && post_queue.size() < 2) begin
        post_key(unique_key(16'h710, 32'(churn_posted)));
        churn_posted++;
      end
      if (churn_answered + 64 < churn_posted && header_queue.size() < 4) begin
        header(unique_key(16'h710, 32'(churn_answered)));
        churn_answered++;
      end
      @(posedge core_clk);
    end
    wait_posts_done();
    wait_core(60);
    while (churn_answered < churn_posted) begin
      wait_header_queue(4);
      header(unique_key(16'h710, 32'(churn_answered)));
      churn_answered++;
    end
    wait_quiet();
  endtask

  task automatic post_in_slice(logic [61:0] key, int unsigned slice, output logic [15:0] handle);
    configure(1, 32'(1) << slice);
    post_receive(key, 1'b0, 1'b0, handle);
  endtask

  task automatic epoch_boundaries();
    logic [15:0] first_old[4];
    logic [15:0] second_old[4];
    logic [15:0] first_new[4];
    logic [15:0] later_handle;
    int unsigned boundary;
    watchdog_ns += 400_000.0;

    core_reset_pulse();
    wait_core(10);
    configure(0, 1);
    for (int s = 0; s < 4; s++) begin
      post_in_slice(unique_key(16'h700, s), s, first_old[s]);
    end
    for (int s = 0; s < 4; s++) begin
      post_in_slice(unique_key(16'h701, s), s + 4, second_old[s]);
    end
    configure(1, 32'hFF);
    wait_posts_done();

    for (int pass = 1; pass <= 2; pass++) begin
      boundary = pass * EPOCH_SIZE;

      // Last posts of the old epoch land after every consume
      churn(boundary - 64 - model.next_stamp);
      for (int k = 0; k < 64; k++) begin
        post_key(unique_key(16'h711 + pass, k));
      end

      // Same keys again in other slices, in the new epoch
      for (int s = 0; s < 4; s++) begin
        if (pass == 1) begin
          post_in_slice(unique_key(16'h700, s), (s + 2) % 8, first_new[s]);
        end else begin
          post_in_slice(unique_key(16'h700, s), (s + 6) % 8, later_handle);
          post_in_slice(unique_key(16'h701, s), (s + 1) % 8, later_handle);
        end
      end
      configure(1, 32'hFF);
      for (int k = 0; k < 16; k++) begin
        post_key(unique_key(16'h714 + pass, k));
      end
      wait_posts_done();
      wait_core(60);
      if (model.next_stamp < boundary + 20 || model.next_stamp > boundary + 40) begin
        fail($sformatf("bench: next stamp %0d, not just past %0d", model.next_stamp, boundary));
      end

      for (int s = 0; s < 4; s++) begin
        if (pass == 1) begin
          header_expect_hit(unique_key(16'h700, s), first_old[s]);
        end else begin
          header_expect_hit(unique_key(16'h701, s), second_old[s]);
          header_expect_hit(unique_key(16'h700, s), first_new[s]);
        end
      end
      wait_quiet();
      for (int k = 0; k < 64; k++) begin
        header(unique_key(16'h711 + pass, k));
      end
      for (int k = 0; k < 16; k++) begin
        header(unique_key(16'h714 + pass, k));
      end
      wait_quiet();
    end

    for (int s = 0; s < 4; s++) begin
      consume_all(unique_key(16'h700, s));
      consume_all(unique_key(16'h701, s));
    end
    wait_quiet();
    $display("NOTE epoch boundaries: %0d posts, next stamp %0d", model.posts, model.next_stamp);
  endtask

  function automatic logic [15:0] handle_of(logic [61:0] key);
    foreach (model.live[i]) begin
      if (model.live[i].key == key) begin
        return model.live[i].handle;
      end
    end
    return 16'hFFFF;
  endfunction

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // Access offered on every link in the first cycle after release
  task automatic access_after(bit watch_core, bit watch_fabric);
    fork
      begin
        if (watch_fabric) begin
          @(posedge fabric_rst_n);
        end else begin
          @(posedge core_rst_n);
        end
        header(random_target_key(50, 0));
      end
    join_none
    post_random(4, 64, 256, 10);
  endtask

  task automatic seed_state();
    int unsigned count;
    count = random_below(6);
    repeat (count) post_random(4, 64, 256, 10);
    if (model.live.size() != 0 && chance(70)) begin
      header(key_for(model.live[random_below(model.live.size())]));
    end
    if (chance(50)) begin
      header(random_target_key(50, 0));
    end
  endtask

  task automatic reset_mid_traffic(int unsigned kind, int unsigned count);
    traffic_live = 200;
    start_traffic();
    for (int i = 0; i < count; i++) begin
      wait_core(100 + random_below(700));
      res_stall = random_below(60);
      unx_stall = random_below(60);
      access_after(kind != 1, kind == 1);
      case (kind)
        0: core_reset_pulse();
        1: fabric_reset_pulse();
        default: both_reset_pulse(0.001 * (random_below(6000)) - 3.0);
      endcase
    end
    stop_traffic();
    res_stall = 0;
    unx_stall = 0;
    wait_quiet();
  endtask

  // Assertion swept over each core and fabric cycle of a header crossing
  task automatic reset_sweep(int unsigned kind, int unsigned steps, realtime step_ns);
    for (int step = 0; step < steps; step++) begin
      repeat (3) post_random(4, 64, 256, 10);
      wait_posts_done();
      wait_core(45);
      if (model.live.size() != 0) begin
        header(key_for(model.live[random_below(model.live.size())]));
      end else begin
        header(miss_key());
      end
      seed_state();
      wait_header_taken();
      #(0.03 + step * step_ns);
      access_after(kind != 1, kind == 1);
      case (kind)
        0: core_reset_pulse();
        1: fabric_reset_pulse();
        default: both_reset_pulse(0.0);
      endcase
      wait_quiet();
    end
  endtask

  // Reset with headers queued in the clock-crossing FIFO
  task automatic reset_queued(int unsigned kind, int unsigned steps);
    repeat (1600) post_random(4, 64, 256, 0);
    wait_posts_done();
    for (int step = 0; step < steps; step++) begin
      for (int k = 0; k < 10; k++) begin
        header(chance(20) ? random_target_key(100, 0) : miss_key());
      end
      wait_header_queue(1);
      if (step % 2 == 1) begin
        do begin
          @(posedge fabric_clk);
        end while (hdr_credit !== 1'b1);
      end
      #(0.03 + (step / 2) * 0.19);
      access_after(kind != 1, kind == 1);
      if (kind == 0) begin
        core_reset_pulse();
        repeat (1600) post_random(4, 64, 256, 0);
      end else begin
        fabric_reset_pulse();
      end
      wait_quiet();
    end
  endtask

  // Core reset alone, both outputs held, so that two headers are read
  // and fourteen wait in the FIFO. Two more flits are sent during the
  // reset, the second near its end on the longer resets. Every header not
  // yet read must be answered after the reset in header order, and at most
  // the oldest four can be lost.
  task automatic reset_queued_length(int unsigned cycles, realtime phase);
    longint unsigned ids[$];
    longint unsigned id;
    longint          credits_before;
    longint          accepted_before;
    int unsigned     lost;
    int unsigned     waited;
    realtime         asserted;
    realtime         released;

    wait_quiet();
    ready_manual = 1'b1;
    res_ready = 1'b0;
    unx_ready = 1'b0;
    credits_before = credit_pulses;
    accepted_before = headers_accepted;
    for (int k = 0; k < 16; k++) begin
      header_watched(miss_key(), 1'b0, 16'h0000, id);
      ids.push_back(id);
    end
    waited = 0;
    while (headers_accepted - accepted_before < 16 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(300);
    if (headers_accepted - accepted_before != 16 || credit_pulses - credits_before > CORE_RESET_LOSSES) begin
      fail($sformatf("bench: %0d headers sent and %0d credits back before the reset, 16 and at most %0d expected",
                     headers_accepted - accepted_before, credit_pulses - credits_before, CORE_RESET_LOSSES));
    end

    // Reset with flits on the link
    #(phase);
    flits_in_core_reset = 0;
    assert_core_reset();
    asserted = $realtime;
    header_watched(miss_key(), 1'b0, 16'h0000, id);
    ids.push_back(id);
    if (cycles > 4) begin
      #((cycles - 4) * core_period_ns);
    end
    header_watched(miss_key(), 1'b0, 16'h0000, id);
    ids.push_back(id);
    #(((cycles > 4) ? 4 : cycles) * core_period_ns);
    release_core_reset();
    released = $realtime;
    @(posedge core_clk);
    ready_manual = 1'b0;
    wait_quiet();

    // Lost headers the oldest, four at most
    lost = 0;
    foreach (ids[k]) begin
      if (!outcome_seen[ids[k]]) begin
        if (lost != k) begin
          fail($sformatf("core reset of %0d cycles: header %h lost while older header %h was answered", cycles, ids[k], ids[lost]));
        end
        lost++;
      end
      outcome_seen.delete(ids[k]);
    end
    if (lost > CORE_RESET_LOSSES) begin
      fail($sformatf("core reset of %0d cycles: %0d of %0d headers lost, at most %0d may be", cycles, lost, ids.size(), CORE_RESET_LOSSES));
    end
    $display("NOTE core reset of %0d cycles (%0.2f ns) with headers queued: %0d of %0d headers lost, %0d flits sent during the reset",
             cycles, released - asserted, lost, ids.size(), flits_in_core_reset);
    if (flits_in_core_reset == 0) begin
      fail($sformatf("bench: no flit sent during the core reset of %0d cycles", cycles));
    end
  endtask

  task automatic reset_lengths();
    int unsigned lengths[5] = '{4, 8, 12, 16, 64};
    foreach (lengths[k]) begin
      reset_queued_length(lengths[k], 0.11);
      reset_queued_length(lengths[k], 0.47);
    end
  endtask

  task automatic test_reset_core();
    watchdog_ns = 100_000.0;
    reset_lengths();
    reset_mid_traffic(0, 10);
    reset_sweep(0, 48, 0.17);
    reset_queued(0, 6);
  endtask

  task automatic test_reset_fabric();
    watchdog_ns = 120_000.0;
    reset_mid_traffic(1, 10);
    reset_sweep(1, 48, 0.17);
    reset_queued(1, 24);
  endtask

  task automatic test_reset_both();
    watchdog_ns = 150_000.0;
    reset_mid_traffic(2, 12);
    reset_sweep(2, 32, 0.25);
  endtask

  // ----------------------------------------------------------------
  // Stamp wraps with one receive held live
  // ----------------------------------------------------------------
  task automatic test_wrap();
    logic [15:0] held_handle;
    logic [61:0] held_key;
    longint      posted;
    longint      answered;
    longint      target;
    int unsigned lag;
    bit          spread_done;
    bit          spread_renumbered;
    bit          spread_consumed;
    logic [15:0] spare_handle[3];
    int unsigned spares_used;
    bit          gap_done;
    bit          gap_checked;
    logic [61:0] key;
    watchdog_ns = 9_000_000.0;
    target = 0;
    spread_renumbered = 1'b0;
    spread_consumed = 1'b0;
    gap_done = 1'b0;
    gap_checked = 1'b0;
    void'($value$plusargs("wrap_posts=%d", target));
    if (target == 0) begin
      target = 196_708;
    end

    configure(0, 1);
    held_key = unique_key(16'h600, 0);
    post_receive(held_key, 1'b0, 1'b0, held_handle);
    for (int k = 0; k < 3; k++) begin
      post_receive(unique_key(16'h602, k), 1'b0, 1'b0, spare_handle[k]);
    end
    spares_used = 0;
    posted = 0;
    answered = 0;
    lag = 6;
    spread_done = 1'b0;

    while (posted < target || model.renumber_passes < 3) begin
      longint unsigned upcoming;
      upcoming = longint'(model.next_stamp) + post_queue.size() + (post_valid ? 1 : 0);

      // Renumbering with holes, compaction and queued inserts
      if (!spread_done && model.renumber_passes == 1 && (upcoming % 65536) > 64000) begin
        spread_done = 1'b1;
        wait_quiet();
        configure(0, 1024);
        for (int k = 0; k < 600; k++) begin
          post_key(unique_key(16'h610, k));
        end
        wait_posts_done();
        wait_core(50);
        // Live entries left in every column of every slice
        for (int k = 0; k < 600; k += 3) begin
          header(unique_key(16'h610, k));
          wait_header_queue(8);
        end
        wait_quiet();
        continue;
      end

      // Slice 0 with its tail in row 18 or 19 and no live entry from row 1
      // to row 5, so that the walk of the last pass crosses empty rows
      // sixteen rows below its tail row. Slice 0 then takes no more posts
      // until the checks after the pass.
      if (!gap_done && model.renumber_passes == 2 && (upcoming % 65536) > 64000) begin
        gap_done = 1'b1;
        wait_quiet();
        configure(0, 1024);
        configure(1, 32'h01);
        for (int k = 0; k < 300; k++) begin
          post_key(unique_key(16'h620, k));
        end
        configure(1, 32'hFE);
        wait_posts_done();
        wait_core(50);
        for (int k = 8; k < 104; k++) begin
          header(unique_key(16'h620, k));
          wait_header_queue(8);
        end
        wait_quiet();
        continue;
      end

      // Keep every pass predictable
      if ((upcoming % EPOCH_SIZE) >= EPOCH_SIZE - 4) begin
        wait_posts_done();
        wait_quiet();
        while ((model.next_stamp % EPOCH_SIZE) != 0) begin
          post_key(unique_key(16'h601, 32'(posted)));
          posted++;
          wait_posts_done();
        end

        // Header while the next stamp opens an epoch that still holds a
        // live receive and no post waits
        if (model.renumber_due() && spares_used < 3) begin
          wait_core(60);
          header_expect_hit(unique_key(16'h602, spares_used), spare_handle[spares_used]);
          spares_used++;
          wait_quiet();

          // Still no post: the newest receive, one stamp below the cut
          key = unique_key(16'h601, 32'(posted - 1));
          header_expect_hit(key, handle_of(key));
          wait_quiet();
        end
        if (spread_done && !spread_renumbered && model.renumber_due()) begin
          configure(0, 1);
          header(miss_key());
          header(miss_key());
          wait_header_taken();
          spread_renumbered = 1'b1;
        end
        for (int k = 0; k < 9; k++) begin
          post_key(unique_key(16'h601, 32'(posted)));
          posted++;
        end
        wait_posts_done();
        wait_quiet();
        wait_core(200);
        if (spread_renumbered && !spread_consumed) begin
          spread_consumed = 1'b1;
          for (int k = 1; k < 600; k++) begin
            if (k % 3 != 0) begin
              header_expect_hit(unique_key(16'h610, k), handle_of(unique_key(16'h610, k)));
              wait_header_queue(8);
            end
          end
          wait_quiet();
        end
      end else begin
        wait_post_queue(2);
        post_key(unique_key(16'h601, 32'(posted)));
        posted++;
      end

      while (answered + lag < posted) begin
        wait_header_queue(3);
        header(unique_key(16'h601, 32'(answered)));
        answered++;
      end
    end

    while (answered < posted) begin
      wait_header_queue(3);
      header(unique_key(16'h601, 32'(answered)));
      answered++;
    end
    wait_quiet();
    header_expect_hit(held_key, held_handle);
    wait_quiet();

    // Receives beyond the empty rows carry their renumbered stamps
    if (gap_done) begin
      for (int k = 0; k < 300; k++) begin
        if (k < 8 || k >= 104) begin
          key = unique_key(16'h620, k);
          header_expect_hit(key, handle_of(key));
          wait_header_queue(8);
        end
      end
      wait_quiet();
      configure(1, 32'hFF);
      wait_quiet();
      gap_checked = 1'b1;
    end
    if (!gap_checked) begin
      fail("bench: the case with empty rows before the last pass did not run");
    end
    if (spares_used != 3) begin
      fail($sformatf("bench: %0d of 3 headers sent at an epoch start with a live receive", spares_used));
    end
    $display("NOTE wrap: %0d receives posted, %0d renumbering passes", model.accepted, model.renumber_passes);
  endtask

  // ----------------------------------------------------------------
  // East output handshakes
  // ----------------------------------------------------------------
  int unsigned handshake_posted = 0;
  int unsigned handshake_answered = 0;

  // Unanswered receives kept 48 ahead of the headers, all visible
  task automatic handshake_refill();
    while (handshake_posted < handshake_answered + 48) begin
      post_key(unique_key(16'h900, handshake_posted));
      handshake_posted++;
    end
  endtask

  // A hit on the oldest unanswered receive, or a miss
  task automatic handshake_header(bit hit);
    logic [61:0] key;
    if (hit) begin
      key = unique_key(16'h900, handshake_answered);
      header_expect_hit(key, handle_of(key));
      handshake_answered++;
    end else begin
      header_expect_miss(miss_key());
    end
    handshake_refill();
  endtask

  task automatic handshake_stream(int unsigned headers, int unsigned hit_percent);
    for (int i = 0; i < headers; i++) begin
      wait_header_queue(4);
      handshake_header(chance(hit_percent));
    end
  endtask

  task automatic ready_patterns(int unsigned result_period, logic [63:0] result_pattern,
                                int unsigned unexpected_period, logic [63:0] unexpected_pattern);
    res_period  = result_period;
    res_pattern = result_pattern;
    unx_period  = unexpected_period;
    unx_pattern = unexpected_pattern;
  endtask

  // Ready held low on one or both outputs for a long run, with only the
  // outcomes that fill the held buffers queued. Each buffer has two
  // entries and the search controller two credits for it, so at most two
  // headers more are read from the FIFO, and one more credit pulse can be
  // on its way from a read before the hold. With headers waiting, reads
  // go on while both buffers have a free entry, so a held buffer must be
  // full when ready rises and give its two words at two edges in a row.
  task automatic long_hold(bit hold_result, bit hold_unexpected, int unsigned hit_percent, int unsigned cycles);
    longint pulses_before;
    longint pulses;
    longint result_pairs;
    longint unexpected_pairs;
    ready_patterns(0, '0, 0, '0);
    res_stall = 0;
    unx_stall = 0;
    for (int i = 0; i < 8; i++) begin
      handshake_header(chance(hit_percent));
    end
    wait_core(30);
    res_hold = hold_result;
    unx_hold = hold_unexpected;
    @(posedge core_clk);
    pulses_before = credit_pulses;
    repeat (cycles) begin
      @(posedge core_clk);
      if (header_queue.size() < 4) begin
        handshake_header(chance(hit_percent));
      end
    end
    pulses = credit_pulses - pulses_before;
    if (pulses > 3) begin
      fail($sformatf("ready held low on the %s for %0d cycles, yet %0d headers were read from the FIFO",
                     hold_result ? (hold_unexpected ? "result and unexpected outputs" : "result output") : "unexpected output",
                     cycles, pulses));
    end
    if (credits + 4 > HEADER_CREDITS) begin
      fail("bench: no header backlog in the FIFO during the hold");
    end
    result_pairs     = res_back_to_back;
    unexpected_pairs = unx_back_to_back;
    res_hold = 1'b0;
    unx_hold = 1'b0;
    wait_core(4);
    result_pairs     = res_back_to_back - result_pairs;
    unexpected_pairs = unx_back_to_back - unexpected_pairs;
    if (hold_result && !hold_unexpected && result_pairs == 0) begin
      fail("result output held with headers waiting, but its buffer did not fill both entries");
    end
    if (hold_unexpected && !hold_result && unexpected_pairs == 0) begin
      fail("unexpected output held with headers waiting, but its buffer did not fill both entries");
    end
    if (hold_result && hold_unexpected && result_pairs + unexpected_pairs == 0) begin
      fail("both outputs held with headers waiting, but neither buffer filled both entries");
    end
    wait_quiet();
  endtask

  task automatic test_handshake();
    watchdog_ns = 60_000.0;
    configure(0, 1);
    handshake_refill();
    wait_posts_done();
    wait_core(60);

    // Ready toggling every cycle, in and out of step
    ready_patterns(2, 64'b01, 2, 64'b01);
    handshake_stream(30, 50);
    ready_patterns(2, 64'b01, 2, 64'b10);
    handshake_stream(30, 50);
    wait_quiet();

    // One ready cycle in every P, P from 1 to 40 on one output and 41 - P
    // on the other. Outcomes come every 13 cycles or more, so the buffers
    // run from empty to full and the ready cycle falls on every phase of
    // a push, with one entry held and with both.
    for (int period = 1; period <= 40; period++) begin
      ready_patterns(period, 64'd1 << (period - 1), 41 - period, 64'd1 << (40 - period));
      handshake_stream(6, 50);
    end
    wait_quiet();

    // Every pattern of four cycles with a ready cycle, the other output
    // on its complement. Ready low throughout is the long run below.
    for (int pattern = 1; pattern < 15; pattern++) begin
      ready_patterns(4, 64'(pattern), 4, 64'(~pattern & 4'hF));
      handshake_stream(8, 50);
    end
    wait_quiet();

    // Random ready
    ready_patterns(0, '0, 0, '0);
    res_stall = 50;
    unx_stall = 50;
    handshake_stream(40, 50);
    res_stall = 90;
    unx_stall = 20;
    handshake_stream(30, 50);
    res_stall = 20;
    unx_stall = 90;
    handshake_stream(30, 50);
    wait_quiet();

    // Long runs of ready low
    long_hold(1'b1, 1'b0, 100, 400);
    long_hold(1'b0, 1'b1, 0, 400);
    long_hold(1'b1, 1'b1, 50, 400);
    res_stall = 0;
    unx_stall = 0;
    configure(0, 16);
    wait_quiet();

    $display("NOTE handshake: %0d results and %0d unexpected words taken, %0d and %0d of them at the edge after another",
             res_transfers, unx_transfers, res_back_to_back, unx_back_to_back);
  endtask

  // ----------------------------------------------------------------
  // Resets between edges with a transfer offered on every link
  // ----------------------------------------------------------------
  // Links counted at each assertion: posting, header, result,
  // unexpected, credit
  int unsigned offered[3][5];

  task automatic wait_outputs_held();
    int unsigned waited;
    waited = 0;
    while (!(res_valid === 1'b1 && unx_valid === 1'b1) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(res_valid === 1'b1 && unx_valid === 1'b1)) begin
      fail("bench: result and unexpected words not both held before the reset");
    end
  endtask

  // Kind 0 asserts core_rst_n, 1 fabric_rst_n and 2 both at one instant
  task automatic reset_offered(int unsigned kind, int unsigned step);
    logic [15:0] context_id;
    logic [61:0] kept_key;
    logic [61:0] key;
    int unsigned waited;
    realtime     window;
    bit          result_before;
    bit          unexpected_before;
    bit          post_ready_before;
    bit          core_side;
    bit          fabric_side;
    core_side   = kind != 1;
    fabric_side = kind != 0;
    context_id  = 16'h980 + 16'(8 * kind + step);
    kept_key    = unique_key(context_id, 1);

    // One result and one unexpected word held at the ports
    ready_manual = 1'b1;
    res_ready = 1'b0;
    unx_ready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      post_key(unique_key(context_id, k));
    end
    wait_posts_done();
    wait_core(60);
    key = unique_key(context_id, 0);
    header_expect_hit(key, handle_of(key));
    header_expect_miss(miss_key());
    wait_outputs_held();

    // Headers sent back to back. The first is read with the last credit of
    // each buffer, so one credit pulse comes back while the rest wait.
    for (int k = 0; k < 10; k++) begin
      header(miss_key());
    end
    waited = 0;
    do begin
      @(posedge fabric_clk);
      #0.005;
      waited++;
    end while (hdr_credit !== 1'b1 && waited < 400);
    if (hdr_credit !== 1'b1) begin
      fail("bench: no credit pulse before the reset");
    end

    // Posts offered from the next core edge, and on odd steps both ready
    // inputs raised after it, so that every link has a transfer due at the
    // edge that follows the assertion
    for (int k = 0; k < 24; k++) begin
      post_key(unique_key(context_id + 16'h40, k));
    end
    @(posedge core_clk);
    #0.005;
    if (step % 2 == 1) begin
      res_ready = 1'b1;
      unx_ready = 1'b1;
    end

    // Assertion at a point of the rest of the credit pulse
    window = last_fabric_edge + fabric_period_ns - $realtime - 0.03;
    if (window > core_period_ns - 0.03) begin
      window = core_period_ns - 0.03;
    end
    #(0.01 + window * (real'(step) + 0.5) / 8.0);
    off_edges();
    offered[kind][0] += post_valid && post_ready === 1'b1;
    offered[kind][1] += hdr_valid;
    offered[kind][2] += res_valid === 1'b1 && res_ready;
    offered[kind][3] += unx_valid === 1'b1 && unx_ready;
    offered[kind][4] += hdr_credit === 1'b1;
    result_before     = res_valid === 1'b1;
    unexpected_before = unx_valid === 1'b1;
    post_ready_before = post_ready === 1'b1;
    if (core_side) begin
      core_rst_n = 1'b0;
    end
    if (fabric_side) begin
      fabric_rst_n = 1'b0;
    end

    // Handshake outputs at once
    #0.001;
    if (core_side && (post_ready !== 1'b0 || res_valid !== 1'b0 || unx_valid !== 1'b0)) begin
      fail($sformatf("1 ps after core_rst_n fell: post_ready %b res_valid %b unx_valid %b", post_ready, res_valid, unx_valid));
    end
    if (fabric_side && hdr_credit !== 1'b0) begin
      fail($sformatf("1 ps after fabric_rst_n fell: hdr_credit %b", hdr_credit));
    end
    if (!core_side && ((res_valid === 1'b1) != result_before || (unx_valid === 1'b1) != unexpected_before
                       || (post_ready === 1'b1) != post_ready_before)) begin
      fail($sformatf("fabric_rst_n alone changed a core handshake: post_ready %b res_valid %b unx_valid %b",
                     post_ready, res_valid, unx_valid));
    end

    // Minimum lengths
    fork
      begin
        repeat (fabric_side ? 6 : 4) @(posedge core_clk);
      end
      begin
        if (fabric_side) begin
          repeat (4) @(posedge fabric_clk);
        end
      end
    join
    if (fabric_side) begin
      release_fabric_reset();
    end
    if (core_side) begin
      release_core_reset();

      // post_ready low up to the fourth edge after the release
      for (int edge_index = 1; edge_index <= 4; edge_index++) begin
        @(posedge core_clk);
        if (post_ready !== 1'b0) begin
          fail($sformatf("post_ready high at core edge %0d after core_rst_n rose, with a post offered", edge_index));
        end
      end
    end
    ready_manual = 1'b0;
    wait_quiet();

    // Receives kept by a fabric reset alone, cleared by a core reset
    if (core_side) begin
      header_expect_miss(kept_key);
    end else begin
      header_expect_hit(kept_key, handle_of(kept_key));
    end
    for (int k = 0; k < 3; k++) begin
      post_key(unique_key(context_id + 16'h20, k));
    end
    wait_posts_done();
    wait_core(60);
    for (int k = 2; k >= 0; k--) begin
      key = unique_key(context_id + 16'h20, k);
      header_expect_hit(key, handle_of(key));
    end
    header_expect_miss(miss_key());
    wait_quiet();
  endtask

  task automatic test_reset_edges();
    string links[5] = '{"posting", "header", "result", "unexpected", "credit"};
    string kinds[3] = '{"core_rst_n", "fabric_rst_n", "both resets"};
    watchdog_ns = 60_000.0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 8; step++) begin
        reset_offered(kind, step);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("NOTE reset edges, %s: transfers offered at the assertion on posting %0d, header %0d, result %0d, unexpected %0d, credit %0d of 8",
               kinds[kind], offered[kind][0], offered[kind][1], offered[kind][2], offered[kind][3], offered[kind][4]);
      foreach (links[link]) begin
        if (offered[kind][link] == 0) begin
          fail($sformatf("bench: no %s assertion met a transfer offered on the %s link", kinds[kind], links[link]));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Renumbering with receives on both sides of the stamp wrap
  // ----------------------------------------------------------------
  // Fillers posted and consumed until the next stamp is the one given
  task automatic churn_to(logic [15:0] stamp);
    logic [15:0] distance;
    wait_posts_done();
    distance = stamp - model.next_stamp;
    if (distance != 0) begin
      churn(distance);
    end
  endtask

  // The oldest receive is stamped 6000 (hex) and newer ones run past the
  // wrap to 5F00, so the pass starts when the stamps come round to 6000.
  // Before it, a search with the stale cut near 5F00 must order stamps
  // across the wrap by relative stamp. After it, every receive carries its
  // new stamp, in posting order across the slices.
  task automatic test_renumber_wrap();
    logic [61:0] order_key;
    logic [61:0] cross_key;
    logic [15:0] order_handle[5];
    logic [15:0] cross_handle[3];
    logic [61:0] key;
    watchdog_ns = 4_000_000.0;
    order_key = unique_key(16'h940, 0);
    cross_key = unique_key(16'h941, 0);
    configure(0, 1);

    churn_to(16'h6000);
    post_in_slice(order_key, 0, order_handle[0]);
    post_in_slice(cross_key, 5, cross_handle[0]);
    configure(1, 32'hFF);
    churn_to(16'hA000);
    post_in_slice(order_key, 1, order_handle[1]);
    configure(1, 32'hFF);
    churn_to(16'hFF00);
    post_in_slice(order_key, 2, order_handle[2]);
    post_in_slice(cross_key, 6, cross_handle[1]);
    configure(1, 32'hFF);
    churn_to(16'h0100);
    post_in_slice(order_key, 3, order_handle[3]);
    post_in_slice(cross_key, 7, cross_handle[2]);
    configure(1, 32'hFF);
    churn_to(16'h5E00);

    // Sixteen receives in a row in every slice, so that the walk of the
    // pass meets a live entry in every column
    for (int slice = 0; slice < 8; slice++) begin
      configure(1, 32'(1) << slice);
      for (int k = 0; k < 16; k++) begin
        post_key(unique_key(16'h950 + slice, k));
      end
    end
    configure(1, 32'hFF);
    churn_to(16'h5F00);
    post_in_slice(order_key, 4, order_handle[4]);
    configure(1, 32'hFF);
    wait_posts_done();
    wait_core(60);
    $display("NOTE renumber wrap: next stamp %h, %0d receives live, before the stale cut searches", model.next_stamp, model.live.size());

    // Stale cut near 5F00
    header_expect_hit(cross_key, cross_handle[0]);
    wait_quiet();
    header_expect_hit(cross_key, cross_handle[1]);
    wait_quiet();

    // Stamps at 6000 with the pass due and no post yet
    churn_to(16'h6000);
    if (!model.renumber_due()) begin
      fail("bench: no renumbering pass due with the next stamp at 6000");
    end
    header_expect_hit(cross_key, cross_handle[2]);
    wait_quiet();

    // The post that starts the pass
    post_key(unique_key(16'h960, 0));
    wait_posts_done();
    wait_quiet();
    wait_core(200);
    if (model.renumber_passes != 1) begin
      fail($sformatf("bench: %0d renumbering passes in the model, 1 expected", model.renumber_passes));
    end
    $display("NOTE renumber wrap: pass over %0d receives, next stamp %h", model.live.size() - 1, model.next_stamp);

    // Matching order and the new stamps
    for (int k = 0; k < 5; k++) begin
      header_expect_hit(order_key, order_handle[k]);
    end
    wait_quiet();
    for (int slice = 0; slice < 8; slice++) begin
      for (int k = 0; k < 16; k++) begin
        key = unique_key(16'h950 + slice, k);
        wait_header_queue(8);
        header_expect_hit(key, handle_of(key));
      end
    end
    key = unique_key(16'h960, 0);
    header_expect_hit(key, handle_of(key));
    post_key(unique_key(16'h960, 1));
    wait_posts_done();
    wait_core(60);
    key = unique_key(16'h960, 1);
    header_expect_hit(key, handle_of(key));
    configure(0, 16);
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Renumbering race at the end of a stamp lap
  // ----------------------------------------------------------------
  // Receive 3 is the last live receive of epoch 0 when the stamps come
  // round. Its header is accepted at core cycle t, and the first post of
  // the new lap at t + race_offset, followed back to back by 40 more posts
  // of the same key. Whether a pass runs, and whether it still finds
  // receive 3, depends on the offset. Either way the posts of the key must
  // be matched in posting order and carry the stamps of one renumbering.
  localparam int unsigned RACE_POSTS = 41;

  task automatic test_renumber_race();
    int              offset;
    int unsigned     lead;
    int unsigned     base;
    logic [61:0]     held_key;
    logic [61:0]     race_key;
    logic [15:0]     held_handle;
    logic [15:0]     race_handle[RACE_POSTS];
    longint unsigned held_id;
    longint unsigned race_id[RACE_POSTS];
    longint          header_edge;
    longint          header_cycle;
    longint          post_cycle;
    longint          posts_before;
    longint          headers_before;
    longint          trigger_cycle;
    longint          held_cycle;
    realtime         edge_time;
    realtime         core_edge_period;
    realtime         header_time;
    watchdog_ns = 4_000_000.0;
    offset = 6;
    void'($value$plusargs("race_offset=%d", offset));
    held_key = unique_key(16'h970, 0);
    race_key = unique_key(16'h971, 0);

    // Receives 0 to 2 consumed, receive 3 held over a whole lap
    churn(3);
    post_receive(held_key, 1'b0, 1'b0, held_handle);
    churn_to(16'h0000);
    if (!model.renumber_due() || model.live.size() != 1 || model.live[0].stamp != 16'd3) begin
      fail($sformatf("bench: after the lap, %0d receives live and next stamp %0d, receive 3 alone expected with a pass due",
                     model.live.size(), model.next_stamp));
    end

    // Schedule. A header queued just after fabric edge F is accepted at
    // F + 2, and a post queued just after core edge C at C + 2. The lead
    // in fabric cycles sets the phase at which the header crosses into the
    // core clock, which moves the window of the race by a cycle.
    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    core_edge_period = $realtime - edge_time;
    @(posedge fabric_clk);
    #0.01;
    lead = 8;
    void'($value$plusargs("race_lead=%d", lead));
    header_edge = fabric_cycle + lead;
    if (offset < 0) begin
      header_edge -= offset;
    end
    header_time = last_fabric_edge + (header_edge - fabric_cycle + 2) * fabric_period_ns;
    header_cycle = core_cycle + longint'($floor((header_time - last_core_edge) / core_edge_period));
    post_cycle = header_cycle + offset;
    posts_before = posts_accepted;
    headers_before = headers_accepted;
    trigger_cycle = -1;
    held_cycle = -1;
    fork
      begin
        while (core_cycle < post_cycle - 2) begin
          @(posedge core_clk);
          #0.01;
        end
        for (int k = 0; k < RACE_POSTS; k++) begin
          post_receive(race_key, 1'b0, 1'b0, race_handle[k]);
        end
        while (posts_accepted == posts_before && core_cycle < post_cycle + 100) begin
          @(posedge core_clk);
          #0.01;
        end
        trigger_cycle = last_post_cycle;
      end
      begin
        while (fabric_cycle < header_edge) begin
          @(posedge fabric_clk);
          #0.01;
        end
        header_watched(held_key, 1'b1, held_handle, held_id);
        while (headers_accepted == headers_before && fabric_cycle < header_edge + 100) begin
          @(posedge fabric_clk);
          #0.01;
        end
        held_cycle = last_header_cycle;
      end
    join
    if (trigger_cycle - held_cycle != offset) begin
      fail($sformatf("bench: header of receive 3 accepted at core cycle %0d and the first post at %0d, offset %0d asked",
                     held_cycle, trigger_cycle, offset));
    end

    // Posts of the key matched in posting order
    wait_posts_done();
    wait_core(200);
    wait_quiet();
    for (int k = 0; k < RACE_POSTS; k++) begin
      wait_header_queue(8);
      header_watched(race_key, 1'b1, race_handle[k], race_id[k]);
    end
    wait_quiet();

    // Receive 3 keeps stamp 3 unless a pass over it ran before its search,
    // which gives it stamp 0 and the posts of the key 1 on
    base = 0;
    if (!result_stamp.exists(held_id)) begin
      fail("header of receive 3 got no result");
    end else if (result_stamp[held_id] == 16'd0) begin
      base = 1;
    end else if (result_stamp[held_id] != 16'd3) begin
      fail($sformatf("receive 3 returned stamp %0d, which is neither its own (3) nor a renumbered one (0)", result_stamp[held_id]));
    end
    for (int k = 0; k < RACE_POSTS; k++) begin
      if (!result_stamp.exists(race_id[k])) begin
        fail($sformatf("post %0d of the key got no result", k));
      end else if (result_stamp[race_id[k]] != 16'(base + k)) begin
        fail($sformatf("post %0d of the key returned stamp %0d, %0d expected after receive 3 returned stamp %0d",
                       k, result_stamp[race_id[k]], base + k, result_stamp.exists(held_id) ? result_stamp[held_id] : 16'hFFFF));
      end
    end
    $display("NOTE renumber race: offset %0d, lead %0d (header at core cycle %0d, first post at %0d), receive 3 stamp %0d, posts of the key stamped from %0d",
             offset, lead, held_cycle, trigger_cycle, result_stamp.exists(held_id) ? result_stamp[held_id] : 16'hFFFF, base);
  endtask

  // ----------------------------------------------------------------
  // Post held behind a full insert queue
  // ----------------------------------------------------------------
  // The only enabled slice holds 940 receives, so every search reads 59
  // rows. Header H0 misses and is accepted at core cycle t, fillers follow
  // back to back from t + start, then receive E, and header H of E's key
  // is accepted lead cycles after E. Each case starts from a core reset,
  // which is quicker than consuming the fillers and keeps the list and the
  // stamps the same in every case.
  localparam int unsigned QUEUE_SLICE = 4;
  localparam int unsigned STAMP_FLOOR = 5;
  localparam int unsigned SLICE_SLOTS = 1024;

  int unsigned queue_list = 940;
  int unsigned queue_cases = 0;
  int unsigned queue_covered = 0;
  int unsigned queue_covered_failed = 0;
  int unsigned queue_open = 0;
  int unsigned queue_open_hits = 0;
  int unsigned queue_open_ready = 0;
  int unsigned queue_open_lead = 0;
  int unsigned queue_open_stamp = 0;
  int unsigned queue_open_tail = 0;
  int unsigned queue_lead_moved = 0;

  task automatic queue_case(int unsigned fillers, int unsigned start, int unsigned lead);
    string           name;
    string           reasons;
    string           outcome;
    string           later;
    logic [61:0]     key;
    logic [15:0]     handle;
    longint unsigned header_id;
    longint unsigned check_id;
    longint          posts_before;
    longint          headers_before;
    longint          miss_edge;
    longint          miss_cycle;
    longint          planned_first;
    longint          miss_seen;
    longint          first_seen;
    longint          receive_cycle;
    longint          header_cycle;
    longint          ready_low_cycle;
    longint          stamp_low_cycle;
    longint          tail_full_cycle;
    realtime         edge_time;
    realtime         core_edge_period;
    realtime         miss_time;
    bit              covered;
    bit              returned;
    bit              lead_reachable;
    name = $sformatf("posts %0d start %0d lead %0d", fillers, start, lead);

    // List of receives
    core_reset_pulse();
    wait_core(10);
    configure(1, 32'(1) << QUEUE_SLICE);
    for (int k = 0; k < queue_list; k++) begin
      post_key(unique_key(16'hA00, k));
    end
    wait_posts_done();
    wait_core(60);

    // Schedule of H0 and the fillers, as in the renumbering race. About a
    // third of the core cycles hold no fabric edge, so H0 is moved by up
    // to seven fabric cycles until one holds H's planned acceptance.
    key = unique_key(16'hA02, queue_cases);
    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    core_edge_period = $realtime - edge_time;
    @(posedge fabric_clk);
    #0.01;
    lead_reachable = 1'b0;
    for (int shift = 0; shift < 8 && !lead_reachable; shift++) begin
      miss_edge = fabric_cycle + 8 + shift;
      miss_time = last_fabric_edge + (miss_edge - fabric_cycle + 2) * fabric_period_ns;
      miss_cycle = core_cycle + longint'($floor((miss_time - last_core_edge) / core_edge_period));
      for (int k = 0; k < 2 * (start + fillers + lead); k++) begin
        if (core_cycle + longint'($floor((miss_time + k * fabric_period_ns - last_core_edge) / core_edge_period))
            == miss_cycle + start + fillers + lead) begin
          lead_reachable = 1'b1;
        end
      end
    end
    planned_first = miss_cycle + start;
    posts_before = posts_accepted;
    headers_before = headers_accepted;
    miss_seen = -1;
    first_seen = -1;
    receive_cycle = -1;
    header_cycle = -1;
    ready_low_cycle = -1;
    stamp_low_cycle = -1;
    tail_full_cycle = -1;
    header_id = 0;
    fork
      begin
        while (fabric_cycle < miss_edge) begin
          @(posedge fabric_clk);
          #0.01;
        end
        header(unique_key(16'hA01, queue_cases));
        while (headers_accepted == headers_before && fabric_cycle < miss_edge + 100) begin
          @(posedge fabric_clk);
          #0.01;
        end
        miss_seen = last_header_cycle;
      end
      begin
        while (core_cycle < planned_first - 2) begin
          @(posedge core_clk);
          #0.01;
        end
        for (int k = 0; k < fillers; k++) begin
          post_key(unique_key(16'hA03, k));
        end
        post_receive(key, 1'b0, 1'b0, handle);
        while (posts_accepted < posts_before + fillers + 1 && core_cycle < planned_first + 2000) begin
          @(posedge core_clk);
          #0.01;
          if (first_seen < 0 && posts_accepted > posts_before) begin
            first_seen = last_post_cycle;
          end
        end
        receive_cycle = last_post_cycle;

        // Window of the guarantee: the 40 cycles after E's edge. Each
        // sample is taken just after an edge, where post_ready and the
        // stamp hold for the cycle that follows.
        fork
          begin
            for (int k = 0; k < VISIBLE_CYCLES; k++) begin
              if (k > 0) begin
                @(posedge core_clk);
                #0.01;
              end
              if (post_ready !== 1'b1 && ready_low_cycle < 0) begin
                ready_low_cycle = k + 1;
              end
              if (model.next_stamp % EPOCH_SIZE < STAMP_FLOOR && stamp_low_cycle < 0) begin
                stamp_low_cycle = k + 1;
              end
              if (model.posts >= SLICE_SLOTS && tail_full_cycle < 0) begin
                tail_full_cycle = k + 1;
              end
            end
          end
          begin
            forever begin
              @(posedge fabric_clk);
              #0.01;
              if (core_cycle + longint'($floor((last_fabric_edge + 2.0 * fabric_period_ns - last_core_edge) / core_edge_period))
                  >= receive_cycle + lead) begin
                break;
              end
            end
            header_id = longint'(next_header_id);
            outcome_seen[header_id] = 1'b0;
            header(key);
            while (headers_accepted < headers_before + 2 && core_cycle < receive_cycle + lead + 100) begin
              @(posedge core_clk);
              #0.01;
            end
            header_cycle = last_header_cycle;
          end
        join
      end
    join
    wait_quiet();

    // Schedule as planned
    if (miss_seen != miss_cycle || first_seen != planned_first || posts_accepted != posts_before + fillers + 1 || header_cycle < 0) begin
      fail($sformatf("bench: queue case %s: H0 at core cycle %0d (%0d planned), first filler at %0d (%0d planned), %0d of %0d posts, E at %0d, H at %0d",
                     name, miss_seen, miss_cycle, first_seen, planned_first, posts_accepted - posts_before, fillers + 1,
                     receive_cycle, header_cycle));
    end

    // The four conditions
    reasons = "";
    if (header_cycle - receive_cycle < VISIBLE_CYCLES) begin
      reasons = {reasons, $sformatf(", H only %0d cycles after E", header_cycle - receive_cycle)};
      queue_open_lead++;
    end
    if (ready_low_cycle >= 0) begin
      reasons = {reasons, $sformatf(", post_ready low in cycle %0d after E", ready_low_cycle)};
      queue_open_ready++;
    end
    if (stamp_low_cycle >= 0) begin
      reasons = {reasons, $sformatf(", next stamp below %0d mod 8,192 in cycle %0d after E", STAMP_FLOOR, stamp_low_cycle)};
      queue_open_stamp++;
    end
    if (tail_full_cycle >= 0) begin
      reasons = {reasons, $sformatf(", no free tail slot in cycle %0d after E", tail_full_cycle)};
      queue_open_tail++;
    end
    covered = reasons == "";

    // Outcome of H, and a second header of the key after a miss. H carries
    // no directed expectation, so that this check names the case and the
    // general visibility guard plays no part in it.
    later = "";
    returned = outcome_seen[header_id] && result_handle.exists(header_id) && result_handle[header_id] == handle;
    if (!outcome_seen[header_id]) begin
      outcome = "no outcome";
    end else if (returned) begin
      outcome = "E";
    end else if (result_handle.exists(header_id)) begin
      outcome = $sformatf("handle %h", result_handle[header_id]);
    end else begin
      outcome = "a miss";
      check_id = longint'(next_header_id);
      outcome_seen[check_id] = 1'b0;
      header(key);
      wait_quiet();
      if (outcome_seen[check_id] && result_handle.exists(check_id) && result_handle[check_id] == handle) begin
        later = ", and a later header of the key got E";
      end else begin
        later = ", and a later header of the key did not get E";
        fail($sformatf("queue case %s: receive E (handle %h) lost, a later header of its key did not return it", name, handle));
      end
      outcome_seen.delete(check_id);
      outcome_edge.delete(check_id);
      result_handle.delete(check_id);
      result_stamp.delete(check_id);
    end

    queue_cases++;
    queue_lead_moved += (header_cycle - receive_cycle != lead);
    if (covered) begin
      queue_covered++;
      if (!returned) begin
        queue_covered_failed++;
        fail($sformatf("queue case %s: E (handle %h) accepted at core cycle %0d with the four conditions held over the next %0d cycles, H accepted at %0d, but H got %s",
                       name, handle, receive_cycle, VISIBLE_CYCLES, header_cycle, {outcome, later}));
      end
    end else begin
      queue_open++;
      queue_open_hits += returned;
    end
    $display("QUEUE %s: H0 at core cycle %0d, fillers from +%0d, E at +%0d, H at +%0d (%0d after E), %s, H got %s at +%0d%s%s",
             name, miss_seen, first_seen - miss_seen, receive_cycle - miss_seen, header_cycle - miss_seen,
             header_cycle - receive_cycle, covered ? "covered" : {"not covered (", reasons.substr(2, reasons.len() - 1), ")"},
             outcome, outcome_edge.exists(header_id) ? outcome_edge[header_id] - miss_seen : -1, later,
             covered ? (returned ? ": PASS" : ": FAIL") : "");
    outcome_seen.delete(header_id);
    outcome_edge.delete(header_id);
    result_handle.delete(header_id);
    result_stamp.delete(header_id);
  endtask

  task automatic test_queue_wait();
    int unsigned posts_min = 8;
    int unsigned posts_max = 20;
    int unsigned start_min = 0;
    int unsigned start_max = 24;
    int unsigned lead_min  = 40;
    int unsigned lead_max  = 44;
    void'($value$plusargs("queue_list=%d", queue_list));
    void'($value$plusargs("queue_posts_min=%d", posts_min));
    void'($value$plusargs("queue_posts_max=%d", posts_max));
    void'($value$plusargs("queue_start_min=%d", start_min));
    void'($value$plusargs("queue_start_max=%d", start_max));
    void'($value$plusargs("queue_lead_min=%d", lead_min));
    void'($value$plusargs("queue_lead_max=%d", lead_max));
    watchdog_ns = $realtime + 20_000.0 + 2_000.0 * (posts_max - posts_min + 1) * (start_max - start_min + 1) * (lead_max - lead_min + 1);

    for (int unsigned lead = lead_min; lead <= lead_max; lead++) begin
      for (int unsigned posts = posts_min; posts <= posts_max; posts++) begin
        for (int unsigned start = start_min; start <= start_max; start++) begin
          queue_case(posts, start, lead);
        end
      end
    end

    $display("NOTE queue wait: %0d cases, %0d covered (%0d failed), %0d not covered (%0d returned E); not covered by post_ready %0d, lead %0d, stamp %0d, tail slot %0d; H's lead other than asked in %0d cases",
             queue_cases, queue_covered, queue_covered_failed, queue_open, queue_open_hits,
             queue_open_ready, queue_open_lead, queue_open_stamp, queue_open_tail, queue_lead_moved);
    if (queue_covered == 0) begin
      fail("queue wait: no case met the four conditions");
    end
  endtask

  // ----------------------------------------------------------------
  // Exchange case alone, for mutant studies
  // ----------------------------------------------------------------
  task automatic test_exchange();
    watchdog_ns = 10_000.0;
    exchange_patterns();
  endtask

  // ----------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------
  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "wildcard":     test_wildcard();
      "backpressure": test_backpressure();
      "order":        test_order();
      "compaction":   test_compaction();
      "config":       test_config();
      "full":         test_full();
      "tail":         test_tail();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "wrap":         test_wrap();
      "exchange":     test_exchange();
      "handshake":    test_handshake();
      "reset_edges":  test_reset_edges();
      "renumber_wrap": test_renumber_wrap();
      "renumber_race": test_renumber_race();
      "queue_wait":   test_queue_wait();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------
  function automatic void report();
    $display("SUMMARY test %s: posts %0d, headers %0d, hits %0d, misses %0d, misses allowed by visibility %0d, guarded checks %0d",
             test_name, posts_accepted, headers_accepted, hits, misses, misses_allowed, must_checks);
    $display("SUMMARY stamps checked %0d, unchecked %0d, renumbering passes %0d (%0d not predicted exactly), headers lost to resets %0d",
             stamp_checks, stamp_unchecked, model.renumber_passes, model.renumber_inexact, headers_lost);
    $display("SUMMARY core resets %0d, fabric resets %0d, credit pulses %0d, mask writes of zero %0d, errors %0d",
             core_resets, fabric_resets, credit_pulses, model.mask_writes_ignored, errors);
  endfunction

  task automatic finish_bench();
    report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  initial begin : watchdog
    real watchdog_us;
    watchdog_us = 0.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #1.0;
    while ($realtime < (watchdog_us > 0.0 ? 1000.0 * watchdog_us : watchdog_ns)) begin
      #1000.0;
    end
    fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fabric_access_delay=%d", fabric_access_delay));
    stimulus_state = stimulus_state ^ (seed * 64'h9E37_79B9_7F4A_7C15);
    driver_state   = driver_state ^ (seed * 64'hC2B2_AE3D_27D4_EB4F);
    void'(random64());
    $display("RUN test %s seed %0d core period %0.4f ns fabric period %0.4f ns", test_name, seed, core_period_ns, fabric_period_ns);

    // Power-on reset
    // Longer than the minimum, so that the RTL checks, which start after
    // six cycles of reset in a row, are armed in both clock domains.
    #0.05;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    fabric_rst_n = 1'b1;
    #0.1;
    off_edges();
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    run_test();

    // A second test in the same run, since sign-off allows twelve runs
    if ($value$plusargs("then=%s", test_name)) begin
      wait_quiet();
      $display("RUN then test %s", test_name);
      run_test();
    end

    wait_quiet();
    finish_bench();
  end

endmodule
