--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -246,6 +246,21 @@
   int              expect_kind[longint unsigned];
   logic [15:0]     expect_handle[longint unsigned];
 
+  // Reserved-tag cases (ECO 1): outcome of each header of a case, as the
+  // design gave it and as the reference model predicted it when checked
+  bit              reserved_track[longint unsigned];
+  bit              reserved_dut_hit[longint unsigned];
+  logic [15:0]     reserved_dut_handle[longint unsigned];
+  bit              reserved_model_hit[longint unsigned];
+  logic [15:0]     reserved_model_handle[longint unsigned];
+
+  // Searches of a reserved key while a live tag-wildcard receive of its
+  // context, with its source equal or wildcard, stores the key's tag: the
+  // searches in which the wrong forms of the rule take that receive
+  longint          reserved_equal_searches = 0;
+  longint          reserved_keys_accepted = 0;
+  longint          reserved_key_hits = 0;
+
   bit              handle_busy[65536];
   logic [15:0]     next_handle = 16'd0;
 
@@ -513,9 +528,25 @@
     header_sequence++;
     headers_accepted++;
     pending.push_back(entry);
+    cover_reserved(flit[61:0]);
     model.header_accepted(core_cycle, flit[61:0]);
   endfunction
 
+  function automatic void cover_reserved(logic [61:0] key);
+    if (!key[23]) begin
+      return;
+    end
+    reserved_keys_accepted++;
+    foreach (model.live[i]) begin
+      if (model.live[i].tag_wildcard && model.live[i].key[61:46] == key[61:46]
+          && (model.live[i].source_wildcard || model.live[i].key[45:24] == key[45:24])
+          && model.live[i].key[23:0] == key[23:0]) begin
+        reserved_equal_searches++;
+        return;
+      end
+    end
+  endfunction
+
   function automatic int pending_index(logic [31:0] id);
     logic [31:0] offset;
     if (pending.size() == 0) begin
@@ -580,6 +611,12 @@
     if (guarded || expectation != 0) begin
       must_checks++;
     end
+    if (reserved_track.exists(sequence_id)) begin
+      reserved_model_hit[sequence_id]    = position >= 0;
+      reserved_model_handle[sequence_id] = (position >= 0) ? model.live[position].handle : 16'h0000;
+      reserved_dut_hit[sequence_id]      = entry.hit;
+      reserved_dut_handle[sequence_id]   = entry.result[15:0];
+    end
 
     if (entry.hit) begin
       handle = entry.result[15:0];
@@ -622,6 +659,9 @@
         handle_busy[handle] = 1'b0;
         model.consume(position);
         hits++;
+        if (key[23]) begin
+          reserved_key_hits++;
+        end
       end
     end else begin
       if (entry.unexpected !== entry.flit) begin
@@ -1105,6 +1145,66 @@
   // ----------------------------------------------------------------
   int unsigned workload_headers = 1200;
 
+  // Post of the workload: one in eight carries a reserved tag (bit 23 set),
+  // so that reserved headers aimed at it must match an exact post, and a
+  // tag wildcard among them stores a reserved tag that it must not match
+  task automatic post_workload();
+    logic [15:0] handle;
+    logic [61:0] key;
+    key = spaced_key(4, 64, 256, 1);
+    if (chance(12)) begin
+      key[23] = 1'b1;
+    end
+    post_receive(key, chance(10), chance(10), handle);
+  endtask
+
+  // Reserved header aimed at a live receive: its stored key with bit 23
+  // of the tag set. Half of them are aimed at a tag wildcard that stores a
+  // reserved tag, the first one from a random place on, whose own tag the
+  // header then carries: the wildcard must not match it.
+  function automatic logic [61:0] reserved_target_key();
+    receive_t entry;
+    logic [61:0] key;
+    int unsigned start;
+    int unsigned size;
+    size = model.live.size();
+    if (size == 0) begin
+      key = miss_key();
+      key[23] = 1'b1;
+      return key;
+    end
+    start = random_below(size);
+    entry = model.live[start];
+    if (chance(50)) begin
+      for (int unsigned k = 0; k < size; k++) begin
+        if (model.live[(start + k) % size].tag_wildcard && model.live[(start + k) % size].key[23]) begin
+          entry = model.live[(start + k) % size];
+          break;
+        end
+      end
+    end
+    key = entry.key;
+    if (entry.source_wildcard) begin
+      key[45:24] = 22'(random_below(64));
+    end
+    key[23] = 1'b1;
+    return key;
+  endfunction
+
+  // Header of the workload: three in four aimed at a live receive as
+  // before; of the others, two in five are reserved headers aimed at a
+  // live receive, taken from the share of headers aimed at none, so that
+  // most headers still hit as in release 1.2's workload
+  function automatic logic [61:0] workload_key();
+    if (model.live.size() != 0 && chance(75)) begin
+      return key_for(model.live[random_below(model.live.size())]);
+    end
+    if (chance(40)) begin
+      return reserved_target_key();
+    end
+    return chance(50) ? miss_key() : spaced_key(4, 64, 256, 1);
+  endfunction
+
   task automatic test_workload();
     longint interval;
     int unsigned live_low;
@@ -1114,7 +1214,7 @@
     post_gap = 10;
 
     // Every slice filled to its 1,024 entries
-    repeat (CAPACITY) post_random(4, 64, 256, 10);
+    repeat (CAPACITY) post_workload();
     wait_posts_done();
     wait_core(50);
     if (model.live.size() != CAPACITY) begin
@@ -1128,9 +1228,9 @@
     live_high = 0;
     for (int i = 0; i < workload_headers; i++) begin
       wait_header_queue(6);
-      header(random_target_key(75, 0));
+      header(workload_key());
       if (post_queue.size() < 4) begin
-        post_random(4, 64, 256, 10);
+        post_workload();
       end
       if (chance(1)) begin
         post_other();
@@ -1144,6 +1244,9 @@
     end
     measure = 1'b0;
     $display("NOTE workload: %0d to %0d receives accepted and not consumed while headers were sent", live_low, live_high);
+    $display("NOTE workload: %0d reserved headers of %0d, %0d reserved headers matched",
+             reserved_keys_accepted, headers_accepted, reserved_key_hits);
+    $display("COVER reserved_equal_tag_searches %0d", reserved_equal_searches);
 
     // Waiting posts need freed slots
     while (post_queue.size() != 0 && model.live.size() != 0) begin
@@ -1209,6 +1312,235 @@
       header(key_for(model.live[random_below(model.live.size())]));
     end
     wait_quiet();
+
+    reserved_tag_cases();
+  endtask
+
+  // ----------------------------------------------------------------
+  // Reserved tags (functional ECO 1)
+  // ----------------------------------------------------------------
+  // Tags with bit 23 set belong to the message layer. A tag wildcard
+  // matches every key tag with bit 23 clear and none with it set, and its
+  // stored tag bits are never compared; without the wildcard the tags must
+  // be equal, reserved tags too. Each case posts in a context of its own,
+  // waits until its receives are visible, sends its headers and checks each
+  // outcome three ways: the design against the reference model
+  // (check_header), the design against the outcome written in the case,
+  // and the model against that outcome, so that an error of the model
+  // cannot hide one of the design.
+  //
+  // Each case holds a tag-wildcard receive whose stored tag equals a
+  // reserved header tag of its context and source, older than the receive
+  // that the header must take or with no such receive, so that release
+  // 1.2's rule (wildcard | tags equal) and the wrong form (tags equal |
+  // wildcard & ~key[23]) both take it. The headers that no wrong rule can
+  // fail (unreserved tags, exact posts) come after that header in the same
+  // case and find the receive gone on a wrong copy.
+  typedef struct {
+    longint unsigned id;
+    logic [61:0]     key;
+    bit              hit;
+    logic [15:0]     handle;
+  } reserved_expect_t;
+
+  reserved_expect_t reserved_headers[$];
+  string            reserved_name;
+  int unsigned      reserved_errors_before;
+  int unsigned      reserved_cases_run = 0;
+  int unsigned      reserved_cases_failed = 0;
+  localparam logic [21:0] RESERVED_SOURCE = 22'h15A5A5;
+  localparam logic [21:0] RESERVED_OTHER  = 22'h000777;
+
+  task automatic reserved_begin(string name);
+    reserved_name = name;
+    reserved_headers.delete();
+    reserved_errors_before = errors;
+  endtask
+
+  task automatic reserved_post(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag,
+                               bit source_wildcard, bit tag_wildcard, output logic [15:0] handle);
+    post_receive(make_key(context_id, source, tag), source_wildcard, tag_wildcard, handle);
+  endtask
+
+  // Every post of the case visible before its first header
+  task automatic reserved_settle();
+    wait_posts_done();
+    wait_core(60);
+  endtask
+
+  // Header of the case with its written outcome: a hit of the given
+  // receive, or a miss
+  task automatic reserved_header(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag,
+                                 bit hit, logic [15:0] handle);
+    reserved_expect_t expected;
+    expected.id     = longint'(next_header_id);
+    expected.key    = make_key(context_id, source, tag);
+    expected.hit    = hit;
+    expected.handle = hit ? handle : 16'h0000;
+    reserved_headers.push_back(expected);
+    reserved_track[expected.id] = 1'b1;
+    if (hit) begin
+      header_expect_hit(expected.key, handle);
+    end else begin
+      header_expect_miss(expected.key);
+    end
+  endtask
+
+  task automatic reserved_hit(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag, logic [15:0] handle);
+    reserved_header(context_id, source, tag, 1'b1, handle);
+  endtask
+
+  task automatic reserved_miss(logic [15:0] context_id, logic [21:0] source, logic [23:0] tag);
+    reserved_header(context_id, source, tag, 1'b0, 16'h0000);
+  endtask
+
+  function automatic string reserved_outcome(bit hit, logic [15:0] handle);
+    return hit ? $sformatf("hit:%h", handle) : "miss";
+  endfunction
+
+  // Outcomes in, one line for the case
+  task automatic reserved_end();
+    bit              pass;
+    string           detail;
+    string           from_design;
+    string           from_model;
+    longint unsigned id;
+    wait_quiet();
+    pass   = 1'b1;
+    detail = "";
+    foreach (reserved_headers[i]) begin
+      id = reserved_headers[i].id;
+      if (reserved_dut_hit.exists(id)) begin
+        from_design = reserved_outcome(reserved_dut_hit[id], reserved_dut_handle[id]);
+        from_model  = reserved_outcome(reserved_model_hit[id], reserved_model_handle[id]);
+        if (reserved_dut_hit[id] != reserved_headers[i].hit
+            || (reserved_headers[i].hit && reserved_dut_handle[id] != reserved_headers[i].handle)) begin
+          pass = 1'b0;
+        end
+        if (reserved_model_hit[id] != reserved_headers[i].hit
+            || (reserved_headers[i].hit && reserved_model_handle[id] != reserved_headers[i].handle)) begin
+          pass = 1'b0;
+        end
+      end else begin
+        from_design = "none";
+        from_model  = "none";
+        pass      = 1'b0;
+      end
+      detail = {detail, $sformatf(" | %h %h %h expected %s design %s model %s",
+                                  reserved_headers[i].key[61:46], reserved_headers[i].key[45:24],
+                                  reserved_headers[i].key[23:0],
+                                  reserved_outcome(reserved_headers[i].hit, reserved_headers[i].handle),
+                                  from_design, from_model)};
+      reserved_track.delete(id);
+      reserved_dut_hit.delete(id);
+      reserved_dut_handle.delete(id);
+      reserved_model_hit.delete(id);
+      reserved_model_handle.delete(id);
+    end
+    if (errors != reserved_errors_before) begin
+      pass = 1'b0;
+      detail = {detail, $sformatf(" | %0d bench errors", errors - reserved_errors_before)};
+    end
+    reserved_cases_run++;
+    $display("reserved case %s %s%s", reserved_name, pass ? "PASS" : "FAIL", detail);
+    if (!pass) begin
+      reserved_cases_failed++;
+      fail($sformatf("reserved case %s failed", reserved_name));
+    end
+  endtask
+
+  task automatic reserved_tag_cases();
+    logic [15:0] wild_tag;
+    logic [15:0] wild_both;
+    logic [15:0] exact_one;
+    logic [15:0] wild_source;
+
+    // Tag wildcard alone: no reserved key, the stored tag's own value
+    // included; the source still compared; an unreserved key matches
+    reserved_begin("tag_wildcard");
+    reserved_post(16'hE101, RESERVED_SOURCE, 24'h9ABCDE, 1'b0, 1'b1, wild_tag);
+    reserved_settle();
+    reserved_miss(16'hE101, RESERVED_SOURCE, 24'h9ABCDE);
+    reserved_miss(16'hE101, RESERVED_SOURCE, 24'hC00001);
+    reserved_miss(16'hE101, RESERVED_OTHER, 24'h000123);
+    reserved_hit(16'hE101, RESERVED_SOURCE, 24'h000123, wild_tag);
+    reserved_end();
+
+    // Both wildcards: no reserved key from any source, the stored tag's
+    // own value included; an unreserved key from another source matches
+    reserved_begin("both_wildcards");
+    reserved_post(16'hE102, RESERVED_SOURCE, 24'hB0000F, 1'b1, 1'b1, wild_both);
+    reserved_settle();
+    reserved_miss(16'hE102, RESERVED_SOURCE, 24'hB0000F);
+    reserved_miss(16'hE102, RESERVED_OTHER, 24'hB0000F);
+    reserved_miss(16'hE102, RESERVED_OTHER, 24'hFFFFFE);
+    reserved_hit(16'hE102, RESERVED_OTHER, 24'h00ABCD, wild_both);
+    reserved_end();
+
+    // Wildcard posts that store 0xFFFFFF, tag wildcard alone and both, of
+    // the header's context and source: neither takes the header; both stay
+    // for unreserved headers, oldest first
+    reserved_begin("decoy_ffffff");
+    reserved_post(16'hE103, RESERVED_SOURCE, 24'hFFFFFF, 1'b0, 1'b1, wild_tag);
+    reserved_post(16'hE103, RESERVED_SOURCE, 24'hFFFFFF, 1'b1, 1'b1, wild_both);
+    reserved_settle();
+    reserved_miss(16'hE103, RESERVED_SOURCE, 24'hFFFFFF);
+    reserved_miss(16'hE103, RESERVED_SOURCE, 24'hFFFFFF);
+    reserved_hit(16'hE103, RESERVED_SOURCE, 24'h000000, wild_tag);
+    reserved_hit(16'hE103, RESERVED_SOURCE, 24'h7FFFFF, wild_both);
+    reserved_end();
+
+    // The same with 0x800000, the lowest reserved tag
+    reserved_begin("decoy_800000");
+    reserved_post(16'hE104, RESERVED_SOURCE, 24'h800000, 1'b0, 1'b1, wild_tag);
+    reserved_post(16'hE104, RESERVED_SOURCE, 24'h800000, 1'b1, 1'b1, wild_both);
+    reserved_settle();
+    reserved_miss(16'hE104, RESERVED_SOURCE, 24'h800000);
+    reserved_miss(16'hE104, RESERVED_SOURCE, 24'h800000);
+    reserved_hit(16'hE104, RESERVED_SOURCE, 24'h00FFFF, wild_tag);
+    reserved_hit(16'hE104, RESERVED_SOURCE, 24'h00FFFF, wild_both);
+    reserved_end();
+
+    // Boundary: 0x800000 does not match a tag wildcard, 0x7FFFFF does
+    reserved_begin("boundary");
+    reserved_post(16'hE105, RESERVED_SOURCE, 24'h800000, 1'b0, 1'b1, wild_tag);
+    reserved_settle();
+    reserved_miss(16'hE105, RESERVED_SOURCE, 24'h800000);
+    reserved_hit(16'hE105, RESERVED_SOURCE, 24'h7FFFFF, wild_tag);
+    reserved_end();
+
+    // Exact posts of reserved tags match, behind an older both-wildcard
+    // receive that stores the first one's tag; a source-wildcard post of a
+    // reserved tag matches that tag from another source
+    reserved_begin("exact_reserved");
+    reserved_post(16'hE106, RESERVED_SOURCE, 24'hFFFFFF, 1'b1, 1'b1, wild_both);
+    reserved_post(16'hE106, RESERVED_SOURCE, 24'hFFFFFF, 1'b0, 1'b0, exact_one);
+    reserved_post(16'hE106, RESERVED_SOURCE, 24'hA00000, 1'b1, 1'b0, wild_source);
+    reserved_settle();
+    reserved_hit(16'hE106, RESERVED_SOURCE, 24'hFFFFFF, exact_one);
+    reserved_hit(16'hE106, RESERVED_OTHER, 24'hA00000, wild_source);
+    reserved_miss(16'hE106, RESERVED_SOURCE, 24'hFFFFFF);
+    reserved_hit(16'hE106, RESERVED_OTHER, 24'h000100, wild_both);
+    reserved_end();
+
+    // A tag wildcard older than an exact post of the same reserved tag: the
+    // younger exact receive takes the reserved header, the wildcard stays
+    // and the next unreserved header of that context and source takes it
+    reserved_begin("older_wildcard");
+    reserved_post(16'hE107, RESERVED_SOURCE, 24'hC0FFEE, 1'b0, 1'b1, wild_tag);
+    reserved_post(16'hE107, RESERVED_SOURCE, 24'hC0FFEE, 1'b0, 1'b0, exact_one);
+    reserved_settle();
+    reserved_hit(16'hE107, RESERVED_SOURCE, 24'hC0FFEE, exact_one);
+    reserved_miss(16'hE107, RESERVED_SOURCE, 24'hC0FFEE);
+    reserved_hit(16'hE107, RESERVED_SOURCE, 24'h000ABC, wild_tag);
+    reserved_end();
+
+    $display("NOTE reserved tags: %0d cases, %0d failed, %0d reserved headers, %0d of them matched, at %0.0f ns",
+             reserved_cases_run, reserved_cases_failed, reserved_keys_accepted, reserved_key_hits, $realtime);
+    $display("COVER reserved_equal_tag_searches %0d", reserved_equal_searches);
+    if (reserved_equal_searches == 0) begin
+      fail("coverage: no search of a reserved key with a live tag wildcard storing that tag");
+    end
   endtask
 
   // ----------------------------------------------------------------
