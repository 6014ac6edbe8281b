Surviving mutants, full-list workload and the wrap case at M1
==============================================================

1. Method
---------

The mutant draws of the second sign-off runs (``second_signoff.rst``,
section 4) left survivors in both levels. Each was put back by hand into a
scratch copy of ``rtl/`` outside the repository, written by
``tb/mutant_copy.py``, in which the plusarg ``+mutant=N`` switches on
mutant N in the named instance only. The RTL itself was not changed. The
copy was run with the bench of commit 85d5fe4 (old) and with the bench of
commit 3b39e5b (new), in a two-state build with the options of the sign-off
bench and in the four-state simulator. Every run of both benches passes
with no mutant on (``+mutant=0``), the wrap run included.

The sign-off mutant runs read the RTL without its assertions, so a run
counts as catching a mutant only when a bench check fails (an ``ERROR``
line and ``BENCH FAIL``). A run that stops on an RTL assertion is listed
as such and does not count.

The following table gives the form of each mutant in the scratch copy.
Numbers 1 to 12 follow the list of survivors, 13 to 15 are further
survivors of the top's draw that section 4 of the sign-off record leaves
out, and 16 and 17 put back the two halves of finding M1. Numbers 18 and 19
are survivors of the top's draw of the RTL with the exchange register
(section 7).

==== ========= ================================= =================================================
No.  Run       Place                             Mutation in the scratch copy
==== ========= ================================= =================================================
1    slice     ``tmu_slice_valid.sv:80``         bit 7 of row 55's clear-a mask inverted, channel
                                                 1 of ``u_slice_0`` (slot 895)
2    slice     ``tmu_slice.sv:450``              ``~reset_n`` inverted in the credit port gate
                                                 enable, ``u_slice_0``
3    slice     ``tmu_slice_walker.sv:32``        ``position[8]`` stuck at 1 in ``at_last``,
                                                 ``u_slice_0``
4    slice     ``tmu_slice_compact.sv:93``       ``threshold_floor[3]`` stuck at 1, ``u_slice_0``
5    slice     ``tmu_slice_compact.sv:268``      ``queue_enable`` stuck at 1, ``u_slice_0``
6    top       ``tmu_merge.sv:140``              ``srch_valid`` inverted where ``armed`` is set
7    top       ``tmu_slice_walker.sv:30``        ``live_bits[10]`` stuck at 0, ``u_slice_4``
8    top       ``tmu_reset_sync.sv:14``          ``first_stage`` never reset in ``u_fabric_gate``
9    top       ``tmu_slice_valid.sv:61``         ``group_enable[15]`` inverted, channel 1 of
                                                 ``u_slice_7``
10   top       ``tmu_slice_compact.sv:336``      ``tail != write_pointer`` stuck at 1,
                                                 ``u_slice_4``
11   top       ``tmu_insert_dispatcher.sv:125``  credit gate enable stuck at 1
12   bench     ``tmu_merge_column.sv:84``        cut filter dropped: every slice winner is
                                                 visible
13   top       ``tmu_stamp_unit.sv:71``          ``~epoch_up[e]`` inverted in the decrement
14   top       ``tmu_slice_sequencer.sv:221``    ``scan_issue`` stuck at 1 in the ``scan_row``
                                                 clear, ``u_slice_6``
15   top       ``tmu_stamp_unit.sv:64``          ``consume_epoch == e`` stuck at 0
16   M1        ``tmu_search_control.sv:64, 75``  base scan starts after the epoch of
                                                 ``next_stamp``
17   M1        ``tmu_merge_column.sv:84``        a relative cut of 0 no longer covers every entry
18   top       ``tmu_slice_exchange.sv:29``      one output bit of the exchange register stuck
                                                 at 0 or 1, any slice (default ``exchange0[87]``
                                                 stuck at 0, ``u_slice_4``)
19   top       ``tmu_slice_compact.sv:539``      ``first_column`` reset to 8 instead of 0,
                                                 ``u_slice_1``
==== ========= ================================= =================================================

2. Results
----------

The following table gives the outcome of each mutant in the eleven sign-off
bench runs and in the wrap run, which is not a sign-off bench run (section
6). Mutants 1 to 15 ran in both builds, 16 and 17 in the four-state
simulator only.

==== ======================================= ================================================
No.  Old bench                               New bench
==== ======================================= ================================================
1    passes; assertion stops config, full,   caught by tail (group probe): ``directed case
     compaction                              expected handle 231f, got a miss`` (slot 895)
2    passes                                  passes (equivalent at the top ports, section 3)
3    passes, wrap too                        caught by wrap only: ``receive handle fe54
                                             (posting 196175) returned stamp 9, expected 205``
4    passes                                  caught by config (threshold pass): ``slice 0,
                                             threshold 16: 12 posts still waiting 183 cycles
                                             after the pass should have freed 16 slots``
5    passes                                  passes (equivalent, section 3)
6    passes                                  passes (equivalent, section 3)
7    passes; caught by wrap                  caught by wrap only: ``directed case expected
                                             handle fa47, got a miss``
8    passes                                  passes (equivalent for legal resets, section 3)
9    caught by tail: ``directed case         caught by tail, as before, and by the group
     expected handle 1eef, got a miss``      probe
10   passes                                  passes (equivalent at the top ports, section 3)
11   passes                                  passes (equivalent, section 3)
12   passes                                  passes (not caught, section 3)
13   passes; four-state assertion stops      passes; four-state assertion stops full and
     full and wrap                           wrap
14   passes                                  passes (equivalent, section 3)
15   passes, wrap too                        passes, wrap too (not caught, section 3)
16   caught by wrap (spare header missed)    caught by wrap
17   caught by wrap (spare header missed)    caught by wrap, also by the newest-receive header
==== ======================================= ================================================

Mutant 9 in the form above is already caught by the tail run of the old
bench, although the sign-off draw reported it as a survivor, and the draw's
mutant 95 survives the new bench too (section 6). Its tail and compaction
runs, repeated with the draw's own command and ``+signoff_mutant=95``,
pass. The draw's form of the mutant therefore differs from the scratch
copy in a way that was not found.

The new tests are the following:

* Group probe (tail run). Each slice in turn is filled to 1,008 entries
  with a threshold of 2,047, so that no pass moves an entry. For each group
  of four valid rows and each channel, the first slot of the group is
  consumed and then the group's last filled slot must hit, in slot order.
* Threshold pass (config run). One slice holds 1,008 entries, exactly the
  threshold is consumed from its head (16 in slice 0, then 5 in slice 5),
  and after three pass lengths 16 plus the threshold posts must go in
  within 150 cycles more than their count.
* Empty rows before the last renumbering pass (wrap run). Slice 0 takes 300
  posts with its tail in row 18 or 19, the posts in rows 1 to 5 are
  consumed, and slice 0 takes no further posts. After the third pass every
  remaining receive must hit with its renumbered stamp.
* Newest receive at the epoch start (wrap run), section 4.

3. Mutants that the sign-off bench does not catch
-------------------------------------------------

Mutants 2, 10 and 11 change the slice's credit outputs only while
``ins_credit_valid`` is low, or add a zero credit. The spine stage that
carries the credit east (``tmu_spine_insert.sv``) forces the count to 0
when the valid bit is low, and ``credit_live`` is recomputed from the same
sum, so the dispatcher's tail credits do not change. The interface gives no
value for ``ins_credit_count`` while ``ins_credit_valid`` is low, and the
bench reaches the slice only through the top, so these mutants are
equivalent at the ports of ``tmu_top``. A slice-level bench with a rule for
that output would be needed to catch 2 and 10 in the slice run.

Mutant 5 clocks the move queue's column and handle registers in every
cycle. Those registers are read only while their lane bits (clocked
separately) are set, and while a lane is set and no write or drop is due
the registers reload their own value, so no output changes.

Mutant 6 keeps ``armed`` set between searches. ``fire`` also needs all
eight holding registers loaded, and they load only from ``win_valid`` in
answer to a search, so the merge fires at the same edges.

Mutant 8 lets the fabric handshake gate open one fabric edge after
``fabric_rst_n`` rises instead of two. ``credit_pulse`` is held clear by
the fabric write reset until at least the third edge after the release,
so ``hdr_credit`` is the same for every reset of at least the minimum
length of the specification, section 7.3. Only a shorter fabric reset
pulse shows the difference, and the specification gives no behaviour for
one.

Mutant 14 clears ``scan_row`` one cycle early, in the cycle in which the
found hit moves the sequencer from scan to wait. ``scan_row`` is read only
while ``scan_now`` is set, which cannot happen in the wait phase, so the
mutant is equivalent.

Mutant 12 (the cut filter dropped) changes an outcome only for a slice
winner stamped at or above the cut, which is an insert drained at edge A
that was dispatched in the last two edges before the launch. The insert
queue holds such a backlog only after a full-length search has held its
inserts, and a backlog long enough to last to the next search stalls the
posting link, so the bench cannot place the dispatch edge from the port
acceptance time. The interface's scoreboard rule (Headford-TMU interface
specification, section 6.3) accepts any receive taken before the outcome
is presented, and the bench applies that rule. A bound from the port
acceptance time alone (result edge at least 17 edges after it) was tried
and never failed on the mutant, because it only bites for an unstalled
search with a drained insert, which the design cannot produce. It was
removed. Catching this mutant needs the launch edge of each search, which
the ports do not show.

Mutants 13 and 15 stop the epoch counters from counting down. Between
renumbering passes this changes only the base epoch, which moves to an
older epoch and leaves every relative order and the cut unchanged, and it
adds a renumbering pass only when the stamps come round to an epoch that
was emptied. The wrap run holds a receive in epoch 0 through all three
passes, so that never happens, and a fourth wrap would add about 65,536
posts. In the four-state simulator the stamp unit's assertions on the live
flags (``tmu_stamp_unit.sv:130`` and ``:132``) stop the full and wrap runs
on mutant 13, but the two-state build does not stop, and the sign-off
mutant runs leave assertions out.

Mutant 19 resets ``first_column`` to 8 instead of 0. Bits 2 to 0, which
pick the candidate column in each channel, do not change, so only bit 3
differs. The register is loaded in every cycle out of reset from the head
of the move queue and never from itself, so the wrong value stands only
while the slice's reset is held and in the first cycle after it, and
``exchange_column0`` copies it for one cycle more. Bit 3 of both registers
is read only by a move write: the write multiplexer of each channel, the
valid-bit clear, which takes its slot from ``write_source0`` only when
``write_go`` is set, and the exchange wait term, which is part of
``write_go``. A move write needs a compaction pass, and a pass needs a hole
that a consume leaves, which cannot happen within two cycles of the
release. No output changes for any input, so the mutant is equivalent. No
proof was run. With the RTL assertions on, ``first_column_follows`` in
``tmu_slice_compact.sv`` stops every run at the first edge after the
power-on reset, but the sign-off mutant runs leave assertions out.

Mutants 3 and 7 act only in a renumbering pass, which only the wrap run
reaches (65,536 posts). The wrap run takes 71 s alone in the two-state
build, more than the 40 s that all sign-off bench runs may take together,
so it stays out of the sign-off bench and the sign-off mutant check will
still count 3 and 7 as survivors. Both are caught in ``make sim``.

4. Wrap case at M1
------------------

Finding M1 is the state in which ``next_stamp`` stands on the first stamp
of an epoch that still holds a live receive and no post has yet asked for
the renumbering pass. The wrap run reaches that state before each of its
three passes and sends a header that must hit a receive posted in epoch 0
(the spare receive, added in commit b848898). The row M1 of the design
review, which says that only headers matching nothing reach that state,
predates that case. The new bench adds a second header in the same state,
with no post between, for the newest receive, whose stamp is one below the
cut. Both are checked against the reference model with their stamps.

Mutants 16 and 17 show that the case runs in the state of M1. With the
base scan starting after the epoch of ``next_stamp`` (16) the spare header
misses at each pass, and with a relative cut of 0 hiding every receive
(17) both the spare header and the newest-receive header miss.

5. Full-list workload
---------------------

The workload run now fills all 8,192 entries with random receives and then
keeps the header link full for 1,200 headers, each followed by a post
while fewer than four posts wait, so that each freed tail slot is taken
again and every slice keeps its tail at or near 1,024. Between 7,807 and
8,196 receives were accepted and not consumed while the headers were sent
(the upper figure counts up to four posts in the skid buffer). The
following table gives the figures of the runs named.

================================= ================ ============ ============== =====================
Run                               Interval (mean)  Interval     Latency (max)  Goal
================================= ================ ============ ============== =====================
Sign-off bench, top (two-state)   75.07 cycles     75 cycles    75 cycles      76 cycles, both met
``make sim`` (four-state)         74.71 cycles     75 cycles    75 cycles      76 cycles, both met
Old workload, about 300 per slice                  34 cycles    34 cycles
================================= ================ ============ ============== =====================

Both figures come from the run of ``signoff run signoff/tmu_top.toml
--only lock,design,bench -j 4 --out build/so_bench_top`` on commit
3b39e5b, lines from its workload log:

.. code-block:: text

   NOTE workload: 7807 to 8196 receives accepted and not consumed while headers were sent
   NOTE search interval mean 75.07 cycles over 1199 searches, latency over 1199 results
   FIGURE search_interval_cycles 75
   FIGURE result_latency_cycles 75

The latency of 75 is the full-list hit of the specification's latency
table. No search in this run met the case of a drained insert in front of
64 rows (design review, row D8c), which would give 77. The ``[power]``
workload of both configurations names this run, so the power figures will
change at the next full sign-off, which was not run here.

6. Sign-off runs
----------------

The following table gives the sign-off runs on commit 3b39e5b, each from
the worktree's root with ``-j 4``.

======================================================== ================= ==================================
Command (``signoff run ...``)                            Verdict           Figures
======================================================== ================= ==================================
``signoff/tmu_top.toml --only lock,design,bench``        PARTIAL, bench    11 runs pass, 31.9 s of simulation
``--out build/so_bench_top``                             passes            (29.7 s before)
``signoff/tmu_slice.toml --only lock,design,bench``      PARTIAL, bench    11 runs pass, 35.9 s of simulation
``--out build/so_bench_slice``                           passes            (32.6 s before)
``signoff/tmu_top.toml --only coverage,mutants``         PARTIAL, both     lines 97.0 %, branches 94.7 %;
``--out build/so_mut_top``                               pass              mutants 90 % of 30, 70 % of 20
``signoff/tmu_slice.toml --only coverage,mutants``       PARTIAL, both     lines 96.0 %, branches 93.7 %;
``--out build/so_mut_slice``                             pass              mutants 93.3 % of 30, 95 % of 20
======================================================== ================= ==================================

The mutant checks took 1,302 s (top) and 483 s (slice). The slice draw
now catches its survivors 2 (by the tail run) and 24 (by the config run)
and leaves 7, 8 and 101, which are mutants 2, 3 and 5 of section 1. The
top draw leaves the same nine survivors as before: 7, 21, 29, 95, 96, 98,
103, 105 and 109, which are mutants 6, 7, 8, 9, 10, 11, 13, 14 and 15. The
following lines come from the two runs.

.. code-block:: text

   tmu_slice  PASS  mutants  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                             95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   tmu_top    PASS  mutants  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                             70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The two bench runs ran side by side with other simulations, so the
simulation times are upper figures. The lock check had no lock file to
compare and reported N/A. The following table gives the time of each
bench run of the top, as the simulator printed it.

============== ======== ============== ========
Run            CPU (s)  Run            CPU (s)
============== ======== ============== ========
workload       4.2      full           8.9
wildcard       0.4      tail           2.3
backpressure   1.0      reset_core     2.7
order          2.2      reset_fabric   2.2
compaction     5.2      reset_both     1.4
config         1.3
============== ======== ============== ========

7. Exchange register case
-------------------------

The top's draw of the RTL with the exchange register (``make signoff`` of
commit fda4584, Third sign-off record) caught 25 of 30 mutants. The
following table gives its five survivors with their scratch numbers.

===== ======================================================= ===========
Draw  Place and change                                        Scratch
===== ======================================================= ===========
0     ``tmu_slice_compact.sv:539``, ``first_column`` reset    19
      value, bit 3, ``u_slice_1``
7     ``tmu_slice_exchange.sv:29``, ``exchange0[87]`` stuck   18
      at 0, ``u_slice_4``
8     ``tmu_merge.sv:140``, ``srch_valid`` inverted where     6
      ``armed`` is set
22    ``tmu_slice_walker.sv:30``, ``live_bits[10]`` stuck at  7
      0, ``u_slice_4``
30    ``tmu_reset_sync.sv:14``, ``first_stage`` of the        8
      fabric gate never reset
===== ======================================================= ===========

Bit 87 of ``exchange0`` is bit 23 of the tag of an entry that lane 0 moves
from channel 1 to channel 0. Every earlier case used keys with small
numbers in the tag and source fields, so the upper bits of the exchange
word were 0 in every move, and a bit stuck at 0 there changed nothing.

The new case (``exchange_patterns`` in the compaction run, commit 31209b0)
posts 64 entries into each slice with a threshold of 2,047, consumes the
first two of each slice and then sets the threshold to 1, so that one pass
moves every entry down by two slots. In rows 1 to 3 the entries of columns
0 and 1 move to columns 14 and 15 of the row above and those of columns 8
and 9 to columns 6 and 7, which is one entry in each lane and each
direction across the channels. Row 1 holds all-ones keys and row 2 their
complements, with the slice and column in the low tag bits of both, so
every key bit crosses each path as 1 and as 0. Row 3 holds entries with
both wildcards set, and row 0 alternating keys. Headers that change one
source bit or one tag bit of each crossed all-ones entry must miss. Every
entry is then matched with its handle and stamp checked, the wildcard row
by context in posting order across the slices. The threshold stays at 1
during the checks, so each consume starts a further pass. The case also
runs alone as ``+test=exchange``, which is not a sign-off bench run.

The scratch copy was built in two-state with the options of the sign-off
bench and run with the RTL assertions switched off at run time, so that
only bench checks count. The following table gives the outcomes.

==================================== ==================================================
Scratch run                          Outcome
==================================== ==================================================
No mutant (``+mutant=0``), every     pass
sign-off run and ``+test=exchange``
Mutant 18, ``+test=compaction``      caught (lines below)
Mutant 18, ``+test=exchange``, every caught, 4,096 of 4,096 (256 bits, stuck at 0 and
bit of both registers in each slice  at 1, 8 slices)
Mutant 19, every sign-off run and    pass, equivalent (section 3); with assertions
``+test=exchange``                   on, ``first_column_follows`` stops each run at
                                     14 ns
==================================== ==================================================

The first lines of mutant 18 in the compaction run are the following. The
first header changes tag bit 23 of a crossed all-ones entry and hits it,
because the stuck bit has already cleared that tag bit.

.. code-block:: text

   ERROR 76189000 ps core cycle 102959 [compaction]: header 00002735 key 3fffffffff7fffb7: result handle 17ed stamp 0118, but no live matching receive was posted (handle belongs to a receive with another key)
   ERROR 78764000 ps core cycle 106438 [compaction]: header 0000280e key 2aaaaaaaaaaaaae2: directed case expected handle 17dd, got a miss

The sign-off mutant run of the top gives the same lines for draw mutant 7
(``mutants/runs/7.log``), which it counts as caught by the compaction run.
The case catches neither 0, 8, 22 nor 30, and the control draw keeps its
five survivors (95, 96, 98, 104 and 106).

The following table gives the simulation time of the sign-off bench, as
the figure ``rtl_simulation_s`` of each run. Single runs differ by up to
1.2 s between these reports (the full run took 9.4 s and 8.2 s), so only
the compaction run's simulated time, 126 us before and 133 us after, shows
the cost of the case. The case alone simulates 7 us in 0.33 s.

====== ================ =============== =========================
Level  Before (fda4584) After (c39ee11) Compaction run, before and
                                        after
====== ================ =============== =========================
Top    28.9 s           28.5 s          4.8 s, 5.3 s
Slice  29.4 s           22.6 s          4.4 s, 4.2 s
====== ================ =============== =========================

The after figures come from ``signoff run signoff/tmu_top.toml --only
lock,design,bench -j 4 --out build/so_bench_top`` and the same command for
``signoff/tmu_slice.toml`` with ``--out build/so_bench_slice``, both
PARTIAL with the bench passing and the lock N/A. The following table gives
the sign-off mutant runs, each with ``-j 4`` from the worktree's root.

===================================================== ======== =========== ==========================================
Command (``signoff run ...``)                         Commit   Verdict     Figures
===================================================== ======== =========== ==========================================
``signoff/tmu_top.toml --only mutants``               c39ee11  FAIL        86.667 % of 30 (26 caught, 1 more proved
``--out build/so_mut_top``                                                 equivalent), 75 % of 20; failed only on
                                                                           the pending row, which had nothing left
                                                                           under it
``signoff/tmu_top.toml --only mutants``               ca768bd  PARTIAL,    86.667 % of 30 (26 caught, 1 more proved
``--out build/so_mut_top2``                                    pass        equivalent), 75 % of 20, the same
                                                                           survivors
``signoff/tmu_slice.toml --only mutants``             c39ee11  PARTIAL,    93.333 % of 30, 95 % of 20, survivors 7,
``--out build/so_mut_slice``                                   pass        8 and 101 as before
===================================================== ======== =========== ==========================================

The top runs took 1,069 s and 1,045 s, and the slice run 278 s. The
second top run gives the following lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1045 s
   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

``make sim`` on commit b17dcef, with the case inside the compaction run,
passed all 13 runs in the four-state simulator, the wrap run included.

8. Open items
-------------

* Mutants 2, 5, 6, 8, 10, 11, 14 and 19 are argued equivalent in section 3
  and have no test. No proof was run for them.
* Mutant 12 (cut filter) is not caught by any run.
* Mutants 3 and 7 are caught only by the wrap run, outside the sign-off
  bench, and 13 and 15 by no bench check.
* The top's draw passes at exactly the bar, 26 of 30 where 85 % needs 26,
  so one more survivor in a later draw fails the check again.
  Its control draw stands at 15 of 20, and mutant 9 (draw 95) survives
  although its scratch form is caught, so the form that the draw used is
  not known.
* The sign-off mutant runs leave the RTL assertions out, so a mutant that
  only an assertion stops (13, and 1 in three of its runs) counts on the
  bench checks alone there.

9. Survivors of the release draw
--------------------------------

The top's draw of the release build (``make signoff`` of the release
record, Release record for 1.0) left nine survivors and proved one mutant
(19, a clock gate's test enable) equivalent itself. The scratch forms of
section 1 were run with the bench of commit 4d9e2ab, which adds three
cases to ``make sim``:

* ``handshake`` drives both ready inputs by pattern (toggling every cycle,
  one ready cycle in P for P from 1 to 40, every four-cycle pattern with a
  ready cycle, random, and runs of 400 cycles low) under a stream of hits
  and misses, with every outcome checked against the reference model. In
  each long run, at most three credit pulses may reach the sender, and a
  held buffer must give two words at two edges in a row when ready rises.
* ``reset_edges`` asserts ``core_rst_n``, ``fabric_rst_n`` and both, eight
  times each, between edges and inside a credit pulse, with a post and a
  header offered and, on odd steps, both ready inputs high. It checks the
  handshake outputs 1 ps later, that a fabric reset alone leaves the core
  handshakes as they were, that ``post_ready`` is low up to the fourth
  edge after ``core_rst_n`` rises, and matching afterwards.
* ``renumber_wrap`` posts and consumes fillers so that the oldest receive
  holds stamp 6000 (hex) and newer ones run round the wrap to 0100 and
  5F00, with sixteen receives in a row in every slice. A header with the
  cut near 5F00 must take the receive stamped FF01 before the one stamped
  0101, and after the one pass (90,112 posts) five receives of one key
  must hit in posting order with their new stamps.

The scratch copy was run in the simulator with the RTL assertions left out
(``SYNTHESIS`` defined), so that only bench checks count. The following
table gives each survivor.

===== ======= ======================================== ==================================================
Draw  Scratch Change                                   Caught by, or proof
===== ======= ======================================== ==================================================
0     19      ``first_column`` reset value, bit 3,     not caught. The proof from reset failed (exit
              ``u_slice_1``                            1): the checker compares macro pins, and the
                                                       write data of a search macro differs in frame
                                                       4 of the run, a pin that the argument of
                                                       section 3 leaves out
8     6       ``srch_valid`` inverted where ``armed``  not caught. With the slices as boxes the checker
              is set                                   finds a difference at ``res_data[12]`` in frame
                                                       30, since a box may answer without a search, so
                                                       the argument of section 3 needs the slice
22    7       ``live_bits[10]`` stuck at 0,            caught by ``renumber_wrap``: ``receive handle
              ``u_slice_4``                            5f00 (posting 89856) returned stamp 131,
                                                       expected 132``. Outside the sign-off bench
30    8       fabric gate ``first_stage`` never reset  not caught, equivalent for resets of the
                                                       specified length only (section 3), no proof
95    9       ``group_enable[15]`` inverted, channel   caught by ``tail``, as before; the draw's form
              1, ``u_slice_7``                         still survives its own run
96    10      ``tail != write_pointer`` stuck at 1,    not caught, argued equivalent at the top ports
              ``u_slice_4``                            (section 3), no proof
98    11      dispatcher credit gate enable stuck at   not caught. The proof at the top ports ended
              1                                        undecided (exit 2, 634 s of search for a
                                                       relation), so it is no proof
104   13      ``~epoch_up[e]`` inverted                caught by ``renumber_wrap``: at the wrap the
                                                       mutant renumbers, ``receive handle ff6d (posting
                                                       65389) returned stamp 5, expected 65389``.
                                                       Outside the sign-off bench
106   14      ``scan_issue`` stuck at 1 in the         not caught. The proof at the slice ports ended
              ``scan_row`` clear, ``u_slice_6``        undecided twice (exit 2, 849 s of search for a
                                                       relation, the second time with registers that no
                                                       reset sets chosen after it), so it is no proof
===== ======= ======================================== ==================================================

The proofs come from the mutant proof script in tools/, which compares
the RTL with a copy that carries one mutant, both written as references
by synthesis and the copy lowered to gate cells. They run in reset mode
from a reset held for eight clock ticks, with ``scan_en`` and
``test_mode`` at 0, and the checker compares boxes at their pins: the
slices at the top, the macros in the slice. Only exit 0 counts as a
proof. The setup was seen to fail on draw mutant 22 in the slice (exit 1,
not equivalent, as the wrap runs show) and on draw mutant 8 at the top.

Each new check of the design was seen to fail on a scratch mutant or on
the present RTL, as the following table and section 10 give. The read
count of the long runs was not seen to fail alone, since on mutant 21 the
bench first reports lost outcomes. Of the bench's own checks, the count of
transfers offered at each assertion failed on a draft of ``reset_edges``
that raised the ready inputs before the edge, and the checks that the
pass is due at stamp 6000 and that the model ran one pass were not seen
to fail.

==== ======================================= =============== ==============================================
No.  Bad input                               Case            First line
==== ======================================= =============== ==============================================
20   a pop and a push on a buffer with one   handshake       ``header 0000112b (accepted at core cycle 5714)
     entry drop the pushed word                              got no outcome (link quiet)``
21   FIFO reads ignore the unexpected        handshake       ``unx_valid dropped or unx_data changed before
     credits                                                 unx_ready``
22   the core handshake gate falls one edge  reset_edges     ``1 ps after core_rst_n fell: post_ready 1
     late                                                    res_valid 1 unx_valid 1``
23   ``post_ready``'s register resets high   reset_edges     ``post_ready high at core edge 3 after
                                                             core_rst_n rose, with a post offered``
24   ``fabric_rst_n`` reaches the core       reset_edges     ``fabric_rst_n alone changed a core handshake:
     handshake gate                                          post_ready 0 res_valid 0 unx_valid 0``
7    draw 22                                 renumber_wrap   see the table above
13   draw 104                                renumber_wrap   see the table above
==== ======================================= =============== ==============================================

10. Credit count at the output buffers
--------------------------------------

``handshake`` fails on the present RTL with two lines:

.. code-block:: text

   ERROR 7525000 ps core cycle 10168 [handshake]: unexpected output held with headers waiting, but its buffer did not fill both entries
   ERROR 8082000 ps core cycle 10921 [handshake]: both outputs held with headers waiting, but neither buffer filled both entries

The search controller adds each buffer's credit returns as one bit, the
word taken at the port OR the outcome that went to the other buffer. At
core cycle 2185 of this run both came back in one cycle, so the unexpected
buffer lost a credit for good. It then holds at most one word, and with
one word held no header is read although both buffers have a free entry,
against the Headford-TMU specification, section 4.4, and the interface
specification, section 7 (output back-pressure). No word is lost, and
the rate falls only under back-pressure. The result credit has the same
form. With scratch number 25, which adds the two returns as two, the case
passes. Commit 8fc252b makes the same change in the search controller,
and ``handshake`` passes on it, in ``make sim`` and in the sign-off bench,
which now lists it as its twelfth run (sign-off takes at most 12).

11. Runs
--------

The following table gives ``make sim`` on commit b2206a3 (one simulator
thread for each run), 66.1 s for all 16 runs and the reset check. Times
of the new runs are wall times of single runs.

============== ========= ===========================================
Run            Time (s)  Result
============== ========= ===========================================
handshake      1.2       fail, the two lines of section 10
reset_edges    1.2       pass
renumber_wrap  9.1       pass, one pass over 133 receives
workload       1.5       pass, interval 75 and latency 75 cycles
wrap           13.6      pass
other 11       0.7-2.6   pass
============== ========= ===========================================

The new cases are in ``make sim`` only. The sign-off bench takes its runs
from the design description, which was not changed, so the sign-off draw
does not see them, and 22 and 104 stay survivors there. ``renumber_wrap``
needs at least 57,345 posts to reach a pass with stamps on both sides of
the wrap, too long for the sign-off bench's 40 s. The bench file passes a
lint in Verilator, but the new cases were not run in the two-state build.

12. Open items
--------------

* Draw mutants 0, 8, 30, 96, 98 and 106 have neither a catching test nor
  a proof. The argument of section 3 stands for each, and the proofs
  tried for 0, 8, 98 and 106 failed or ended undecided.
* Draw mutants 22 and 104 are caught only by ``renumber_wrap``, which is
  not a sign-off bench run, and 95 survives the draw's own run although
  its scratch form is caught by ``tail``.
* ``reset_edges`` and ``renumber_wrap`` are not in the sign-off bench
  list, which is full at 12 runs, and were not run in the two-state
  build; ``handshake`` runs in both.

13. Survivors after the credit and merge changes
------------------------------------------------

The top's draw of the changed RTL left draw mutants 6, 11, 17 and 97 as
new survivors. Each was put into the scratch copy as numbers 26 to 29
(``tb/mutant_copy.py``) and run with ``+mutant=N`` in the four-state
simulator, seed 1. The following table gives the outcome.

==== ==== ========================================= ================================================
Draw No.  Mutation                                  Outcome
==== ==== ========================================= ================================================
6    26   ``eq[1]`` of group 1 held at 1 in the     caught by order (held pair): ``result handle
          held-winner compare of merge column 2     16d8 stamp 0020, expected earliest receive
                                                    handle 16c7 stamp 000f``
17   27   one prefix join of slice 2's credit sum   caught by config (credit pairs) at each of the
          dropped, ``+add_level`` and ``+add_bit``  25 joins below bit 10, for example ``slice 2
                                                    full after the credit pairs: 1032 receives
                                                    accepted, post_ready 1``
11   28   ``credit_count == 1`` held at 1 in        passes config, workload and full (equivalent,
          ``sum_one``                               below)
97   29   ``epoch_start`` reset to 0                passes config, workload and full, with only the
                                                    ``epoch_start_matches`` assertion firing
                                                    (equivalent, below)
==== ==== ========================================= ================================================

The new cases are the following:

* Held pair (order run). After a core reset, slice 2 takes a receive at
  stamp 15 and slice 6 one with the same key at stamp 32, and slice 0
  takes 400 later fillers, so both winners wait in their holding registers
  while slice 0 walks. The header must return the receive of slice 2.
* Credit pairs (config run). Slice 2 alone is filled so that its tail
  credit stands at t when a pass returns c, for the 13 pairs (t, c) from
  (1023, 1) to (63, 1) in ``credit_carries``. Posting must resume after
  each return, and when the slice is full only four further posts may be
  accepted before posting stalls.

The prefix joins at bit 10 are not tested. The sum takes its carries from
bits 9 to 0 of the last level, so those joins cannot change it.

Mutant 11 changes ``sum_one`` only in a cycle with a take of a slice
whose tail credit is 0. A take needs the slice's grant, the grant lies
within ``credit_live``, and ``credit_live`` equals a nonzero tail credit
from reset on, because both are written from the same sum at every edge
of the credit clock. So no such cycle is reached and the mutant is
equivalent from reset.

Mutant 97 changes ``epoch_start`` only between reset and the first edge
of the stamp clock after it. In that time ``renumber_block`` reads
``epoch_live``, which reset clears and which only a dispatch, a consume or
a reload can set. A consume needs a live entry, and a dispatch or a
reload also rewrites ``epoch_start``, so ``renumber_block`` is low
throughout and the mutant is equivalent from reset. Neither argument was
checked with the equivalence checker.

With the real RTL every ``make sim`` run passes (59.8 s for the 16 runs
and the reset bench, single thread), with a search interval and a result
latency of 75 cycles in ``workload``. Alone, ``order`` takes 1.8 s and
``config`` 1.9 s, against 1.8 s and 1.7 s before. The sign-off draw was
not repeated.
