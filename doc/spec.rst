===========================
Headford-TMU specification
===========================

1 Design
========

Headford-TMU is the posted-receive tag matching unit of the network
interface. It holds up to 8,192 posted receives in eight identical slices
(``tmu_slice``) of 1,024 entries, and matches each arriving message header
against them in posting order. A search broadcasts the header's 62-bit key to
every slice. Each slice reads one SRAM row of 16 entries per cycle, compares
the row bit-parallel with the source and tag wildcards applied, and keeps its
first hit. The top level (``tmu_top``) merges the eight slice winners by
posting stamp, returns the receive handle on the result link and consumes the
entry. A header that matches nothing leaves unchanged on the unexpected
output.

The block is built in ASAP7 and closes at 1.35 GHz (SS, 0.63 V, 100 C) on
the core clock. The header link runs on an asynchronous 1.0 GHz fabric clock.
Each slice contains 20 SRAM macros, so the block contains 160. The row width W
is 16 and the search bound is 1,024/16 + 12 = 76 core cycles.

This specification follows the Headford-TMU architecture plan and records the
decisions taken after the Design review of the architecture plan. Where the
two differ, this document applies. Ports, formats and ordering rules are given
in the Headford-TMU interface specification, the SRAM address map in the
Headford-TMU memory map, and the review findings with their resolution in the
Headford-TMU design review.

2 Levels, clocks and modes
==========================

The fixed names below are used by the constraints and the sign-off
configuration.

============================  ===========================================
Item                          Name and value
============================  ===========================================
Top level                     ``tmu_top``
Slice partition               ``tmu_slice``, hardened once, placed 8 times
Slice instances               ``u_slice_0`` to ``u_slice_7``
Core clock                    ``core_clk``, 740.7 ps (1.35 GHz)
Fabric clock                  ``fabric_clk``, 1,000 ps, asynchronous
Functional mode               ``func``: ``scan_en`` = 0, ``test_mode`` = 0
Scan shift mode               ``shift``: both clocks 10 ns,
                              ``scan_en`` = 1, ``test_mode`` = 1
Core reset                    ``core_rst_n``, active low
Fabric reset                  ``fabric_rst_n``, active low
============================  ===========================================

Setup uncertainty is 3% of the period (22.2 ps core, 30 ps fabric, 300 ps
shift) and hold uncertainty is 8 ps. Sign-off applies 5% OCV on cells and
nets and 10% on the SRAMs. The SRAMs have only a typical Liberty view, so
every timing figure that rests on them is an estimate.

Slices 0 to 3 form the south row from west to east and slices 4 to 7 the
north row from west to east. Column c holds slices c and c + 4.

3 Units
=======

3.1 Top
-------

The top contains the following units, listed from west to east along the
spine.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
Header input           Fabric-clock port registers for ``hdr_valid`` and
                       ``hdr_flit``, FIFO write side, credit return to ``hdr_credit``
Clock-crossing FIFO    16 entries of 128 bits, Gray-coded pointers, two-stage
                       synchronizers in each direction
Search controller      FIFO read register, launch register (key, message id, cut,
                       flit), one header at a time, renumbering sequence
Spine pipeline         One stage from the launch register to the slice inputs
                       (key), two stages from the east end (inserts, consumes,
                       configuration), with a tap at each slice column
Merge                  Per-slice holding registers, stage 1 over the two slices of
                       a column, stage 2 over the four columns, cut test
Stamp unit             ``next_stamp`` (16 bits), eight epoch counters (0 to 8,192)
Dispatcher             Posting port register, retiming register, 4-entry skid
                       buffer with entry ages, decoder, round-robin slice choice,
                       tail credit per slice, ``post_wait``
Output buffers         A main register that drives the port and a skid register
                       behind it, for results and for unexpected headers, behind
                       a retiming register stage
Reset control          Handshake gates and internal resets of both domains
=====================  ==============================================================

3.2 Slice
---------

Each slice contains the units below. Every slice input and output is
registered within 10 um of its pin, ``rst_n`` included.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
Port registers         One register on every input and output pin
Insert queue           16 entries, ``ins_ready`` high while at most 7 are held
Search channels        Two, each with eight ``tmu_sram_search`` (entry columns 0 to
                       7 and 8 to 15) and the datapath of section 3.3
Handle store           4 ``tmu_sram_handle``, words {stamp, handle}
Valid array            1,024 flops in 16 clock-gated groups of four rows, tail
                       (0 to 1,024), live count
Scan sequencer         Row address, insert drain, valid bits of the row read,
                       first hit over the 16 hit bits, early stop at hit or tail row
Winner unit            Winner slot register, handle read, ``win_*`` outputs
Compaction unit        Write and read pointers, entry pick, handle reads into a
                       two-deep move queue, lane choice, credit return
Exchange register      4 x 64 flops in the spine band, for compaction entries that
                       change search channel (section 3.3)
Renumber walker        Presents live entries in slot order, writes new stamps
=====================  ==============================================================

The macros have three users in fixed priority: search and renumbering first,
then inserts, then compaction. One write cycle serves either one insert or one
compaction write of up to two entries.

3.3 Search channels
-------------------

The slice datapath is split by search channel, so that row data stays in the
channel of its macros. Search channel A holds entry columns 0 to 7 and search
channel B columns 8 to 15. The table lists the contents of one channel.

=====================  ==============================================================
Part                   Function
=====================  ==============================================================
Search macros          Eight, each with its own enable, address and choice of
                       write bus
Compare                One per column, straight off the macro output, with the
                       valid bit captured at the read edge
Hit register           Eight flops, one per column
Row buffer             The channel's half of the compaction row buffer (8 x 64
                       bits), loaded on compaction row reads only
Candidates             Two 8:1 picks from the row buffer, one per lane, by the low
                       three bits of the lane's source column
Write buses            Two of 64 bits. The first carries the insert entry or the
                       lane 0 entry, the second the lane 1 entry.
=====================  ==============================================================

The insert shares the first write bus with lane 0 because an insert and a
compaction write never fall in one cycle. Each channel takes a lane's entry
from its own candidate or, by the high bit of the source column, from the
other channel's. Entries that change channel pass through the exchange
register (``tmu_slice_exchange``, 4 x 64 flops), which is placed in the spine
band between the two search channels and loads both candidates of both
channels in every cycle with a row buffered. Two entries thus leave each
channel and two come back in a write cycle, one cycle after their pick. The
exchange carries compaction entries only, and the first hit is formed from
the 16 hit bits of both channels without a register between them.
Assertions check that each macro has at most one user in a cycle, that an
insert and a compaction write never meet, and that an entry written across
the channels equals the present pick of its own channel.

4 Search pipeline
=================

4.1 Latency
-----------

A result leaves no later than 76 core cycles after its header is read from
the clock-crossing FIFO. The table gives the edge of each step for a hit in
the last row of a full slice, with cycle 0 at the edge that reads the header
from the FIFO. Edge A is the edge that loads the slice input register (edge 3).

=================================================  =========  ===========
Step                                               Edge       Slice edge
=================================================  =========  ===========
FIFO read register (flit and message id)           0
Launch register (key, message id, cut, flit)       1
Spine stage 1                                      2
Spine stage 2, slice input register                3          A
First row read (row 0)                             4          A + 1
Last row read (row 63)                             67         A + 64
Hit registers of row 63                            68         A + 65
Winner slot register (first hit)                   69         A + 66
Handle store read                                  70         A + 67
Slice output registers, ``win_valid``              71         A + 68
Merge stage 1 (column pairs)                       72
Merge stage 2 (four columns)                       73
Retiming register at the east end                  74
Result or unexpected register, ``res_valid``       75
Consume or release in slice input registers        76
Next header read from the FIFO (earliest)          76
Valid bit of the consumed entry cleared            77
Next search in slice input registers               79         A'
Next search, first row read                        80         A' + 1
=================================================  =========  ===========

The search controller waits for all eight ``win_valid`` pulses, so the
slowest slice sets the latency. A slice reads row r at edge A + 1 + d + r,
where d is the number of inserts that it drains at edge A (section 4.3), and
answers from its first hit row or, when no row hits, from the row that holds
slot tail - 1. Up to two rows read behind a hit row are ignored. Its
``win_valid`` is registered at edge A + 4 + d + R, where R is the number of
rows up to and including the answering row (at most 64). The 76-cycle bound
holds in every slice where d + R is at most 64. That is always the case for a
full slice (no insert can be queued for it) and for any slice with no queued
insert. A search that finds d inserts queued in a slice with more than
64 - d rows to read is delayed by the excess, which is a case of contention
with posting. So is a search that ``post_wait`` holds back (section 4.3).

4.2 Throughput
--------------

At the sustained rate one header is read every 76 core cycles. In each slice
the search macros are idle from edge 68 to edge 79, which gives 12 cycles per
search for inserts and compaction. Compaction may read rows and handle words
in any of them, but it writes only after the consume has been applied and
before the next search arrives (commits at edges 78 and 79), so it moves at
most four entries per search (section 6). The workload run of the testbench
prints ``FIGURE search_interval_cycles`` and ``FIGURE result_latency_cycles``,
and both are held to 76. It runs with every slice full, so each search reads
all 64 rows. The interval figure is the rounded mean of the gaps between the
first presentations of consecutive outcomes, over the outcomes whose header
had reached the FIFO by the previous presentation. It takes in every such
search of the run, not only back-to-back full-list searches, which are 76
cycles apart. The table gives the figures of the runs named.

==========================================  ============  ===============  ==============
Run                                         Mean gap      Interval figure  Latency figure
==========================================  ============  ===============  ==============
Sign-off bench of ``make signoff``, commit  74.99 cycles  75               75
fda4584
Sign-off bench, commit 3b39e5b              75.07 cycles  75               75
``make sim`` (four-state), commit 3b39e5b   74.71 cycles  75               75
==========================================  ============  ===============  ==============

The RTL of commit 3b39e5b has neither the exchange register nor the
change of the output buffers (section 13), and that of commit fda4584 has
both. A latency of 75 is the
full-list hit of the table in section 4.1. No search in these runs met a
drained insert in front of 64 rows, which would give 77. Only the workload
run measures the two figures.

4.3 Search cut
--------------

Every search carries a cut, which is a posting stamp. Exactly the posts
stamped below the cut are visible to the search, and the visible set is a
prefix of the posting sequence. The cut is sent with the key along the spine
and is used in the merge.

The stamp unit and the dispatcher sit at the east end, the search controller
at the west end. A copy of ``next_stamp`` travels west through two register
stages into the launch register, so the cut is the value that ``next_stamp``
held three edges before launch. An insert reaches its slice input register
three edges after its dispatch register (two spine stages, then the slice
register). Every insert stamped below the cut is therefore in its slice's
input register or queue at edge A.

The slice acts on this in three steps:

1. At edge A the slice takes a snapshot count of the inserts in its input
   register and queue, and writes exactly those, one per cycle from edge
   A + 1, before the first row read. The count left to drain leaves out the
   insert written at edge A + 1. Inserts that arrive later wait until after
   the last row read of the search.
2. The valid bits of a row are captured at the edge of its SRAM read and go
   with the read data to the compare in each channel. An insert or consume
   that lands after that edge has no effect on the row.
3. The drained inserts can include posts stamped at or above the cut. A slice
   may report such an entry as its winner, and the merge counts any slice
   winner whose stamp is at or above the cut, in relative order, as a miss.
   Entries in a slice are in posting order, so an entry below the cut can
   never lie behind such a winner in the same slice.

A post is stamped only when the dispatcher has reserved a tail slot for it in
an enabled slice (tail credit above 0 and ``ins_ready`` high). A post that
waits at the port or in the skid buffer has no stamp and is ordered after any
search that launches meanwhile.

A slice holds ``ins_ready`` low while it scans and its queue fills, so a post
can wait for it through a whole search of a long list. Each skid buffer entry
therefore counts its cycles in the buffer, up to 24. When a post has been
there 24 cycles and an enabled slice still has tail credit after the edge,
the dispatcher raises ``post_wait``. It travels west through two status
stages beside the stamp copy, and the search controller launches no search
while it is high. A search launched with ``post_wait`` low has every such post
below its cut. A post that waits for tail credit raises no ``post_wait``,
because only a search can free a slot. At one post a cycle no entry stays more
than a few cycles in the buffer, so only a stall of the insert queues raises
``post_wait``, and it falls once the slices have written their queued inserts,
which they do while no search is in flight.

4.4 Merge and outcome
---------------------

Stamps are compared as relative stamps, (stamp - base) mod 65,536. The base
is the first stamp of the oldest epoch that holds a live entry. The search for
it starts at the epoch after that of the last stamp given out and goes round
the eight epochs, ending on that epoch itself, which is the base when no epoch
holds a live entry. The epoch flags and the epoch of the last stamp travel
west with the copy of ``next_stamp``, so the base and the cut of a search are
taken at the same edge. The launch register holds the cut as a relative stamp.

A cut equal to the base (relative cut 0) covers every live entry. It occurs
when the stamps have come round to the oldest live epoch and no stamp has yet
been given out in it, so every live entry was posted before the search. A
renumbering pass is then due (section 5), but searches launched before it
starts must still see the whole list.

The merge takes the slice winner with the smallest relative stamp among those
that hit and lie below the cut. A hit writes the result word to the result
buffer and sends ``cons_valid`` with ``cons_take`` = 1 to the winning slice. A
miss writes the flit to the unexpected buffer. All other slices, and every
slice on a miss, receive ``cons_valid`` with ``cons_take`` = 0 (release). The
consume decrements the epoch counter of the winner's stamp.

The search controller holds two credits for each output buffer, one per
entry. It reads a header from the FIFO only when it holds a credit of each
and no renumbering pass is pending, and it spends one of each. A credit comes
back when a word leaves its port, two spine stages later at the west end, or
at once for the buffer that the outcome did not use. Both can happen in the
same cycle for one buffer, and then both credits count. Only one search is
in flight, so the outcome always finds a free entry.

5 Stamps and renumbering
========================

Stamps are 16 bits. Before the first renumbering pass, the n-th post since the
last core reset has stamp n mod 65,536, counting from 0. Configuration writes
and discarded opcodes take no stamp. The stamp space is split into eight
epochs of 8,192 stamps (stamp bits 15:13), and the stamp unit keeps one
counter of live entries per epoch. A counter is incremented when a post of its
epoch is dispatched and decremented when such an entry is consumed.

When the stamp about to be assigned has its low 13 bits at zero and the
counter of its epoch is not zero, an entry from 65,536 stamps earlier is still
live. When a post reaches the head of the skid buffer with that stamp due,
whether or not a tail slot is free, the dispatcher stops and requests a
renumbering pass. Posting then stays stopped until the pass has reloaded the
stamp unit, even if the last live receive of the due epoch is consumed
meanwhile. Searches launched until the pass starts see every live entry
(section 4.4). The pass runs as follows:

1. The search controller waits until no search is in flight and launches no
   new search. Headers wait in the FIFO.
2. It sends ``srch_valid`` with ``srch_renumber`` to every slice. Each slice
   writes all queued inserts, abandons any compaction move and holds
   compaction until the end of the pass.
3. Each slice presents its first live entry in slot order on ``win_*``, or
   ``win_hit`` = 0 when it has none.
4. The merge takes the presented entry with the smallest relative stamp and
   sends its slice ``cons_valid``, ``cons_take`` = 1 and the next new stamp
   (0, 1, 2 and so on) on ``cons_stamp``. The slice writes {new stamp,
   handle} into the entry's handle word and presents its next live entry.
5. When all eight slices present ``win_hit`` = 0, the merge sends
   ``cons_valid`` with ``cons_take`` = 0 to all slices, reloads epoch
   counter 0 with the number N of renumbered entries, clears the other seven
   and sets ``next_stamp`` to N. Posting resumes, and the search
   controller launches again after seven cycles, which lets the stamp
   copies at the west end settle.

A receive can therefore stay posted indefinitely. A pass is needed at most
once in 57,344 posts and takes one merge step per live entry. The wrap run of
the testbench makes three passes, one of them with holes, queued inserts and
a compaction pass in progress.

6 Compaction
============

Consumed entries leave holes. A compaction pass moves live entries toward the
head of the slice, keeping their order, and returns the freed tail slots to
the dispatcher as credit. The pass uses two lanes, so at most two entries move
per write cycle. Each entry moves atomically, which means that its search
word, its handle word, the set of its new valid bit and the clear of its old
valid bit happen in one cycle. There is no row-wide shift and no compaction
handle buffer.

The pass keeps a write pointer wp and a read pointer rp (slots), with
0 <= wp <= rp <= tail, and every slot in [wp, rp) is a hole. A move reads the
row that holds rp into the row buffers of both channels, with the valid bits
captured at the read edge. Then, for each live entry of the buffered row at a
slot at or above rp, in slot order, the entry stays in place if its slot
equals wp (wp advances, nothing is written), and otherwise it is written to wp
and wp advances. The read pointer advances past each handled entry, and after
the last one to the start of the next row.

Entries to move are picked from the buffered row two at a time. Both handle
words of a pair are read in one cycle, so the second entry joins the first
only when it lies in another handle macro (column bits 1:0 differ). The handle
words go into a move queue of two places, each holding up to two entries. A
handle read waits while the winner's handle word is read, while an insert
writes, and while a compaction write uses the same handle macro. Each write
cycle takes the head of the queue: the search words come from the channel row
buffers through the candidates and the lane choice (section 3.3), the handle
words from the queue. The destinations wp and wp + 1 of one write cycle lie in
adjacent columns, so they use two different search macros and two different
handle macros.

The rules in the table keep the interval [wp, rp) free of live entries
against searches, consumes, inserts and renumbering. Edge C is the edge that
loads ``cons_valid`` into the slice input register.

==========================  ==================================================
Case                        Rule
==========================  ==================================================
Pass start                  When holes = tail - live >= max(threshold, 1),
                            or when tail = 1,024 and holes >= 1, whatever
                            the threshold. Not from the arrival of a search
                            until its consume or release, and not during a
                            renumbering pass.
Row and handle reads        Whenever the macros are free and no insert is
                            written: with no search in the slice, and in a
                            search from its last row read until
                            ``cons_valid`` arrives. Not from edge A to the
                            last row read, and not during renumbering.
Search arrives              The move in progress is abandoned at edge A. A
                            write presented in the cycle before edge A
                            completes at edge A. The row buffer, the picked
                            entries and the move queue are dropped, and wp
                            and rp are kept. Entries already written stay
                            moved. A search never waits for compaction.
Writes during a search      None from edge A until the consume or release
                            has been applied. Writes start in the cycle
                            after it, the first at edge C + 2, or at C + 3
                            when it moves across the channels and the
                            queue head changed in the cycle before.
Consume                     A consume of an entry in the buffered row drops
                            that entry from the move. Its buffered valid bit
                            is masked and it leaves the pick and the move
                            queue, so it is never written back.
Renumbering arrives         The move is abandoned and compaction is held
                            until the end of the pass.
Entry moved                 Search word, handle word, new valid bit set and
                            old valid bit cleared in one cycle, at most two
                            entries per cycle.
Move across the channels    A write with an entry whose source and
                            destination columns lie in different search
                            channels waits until the exchange register was
                            loaded in the previous cycle with the row
                            buffered and the same source columns. It costs
                            one cycle after each change of the queue head,
                            and none while the head waits for a consume.
Set and clear together      Where one valid bit is set and cleared in one
                            cycle, the set wins.
Tail row                    While the row that holds slot tail or tail - 1
                            is being read or is buffered, inserts to the
                            slice wait.
Pass end                    After the move of the row that holds tail - 1:
                            freed = tail - wp, tail = wp, and the slice
                            pulses ``ins_credit_valid`` with
                            ``ins_credit_count`` = freed when freed > 0.
Insert in the same cycle    The insert has the macros. The compaction write
                            waits one cycle.
Threshold write             Applies to the next pass start. A running pass
                            completes.
==========================  ==================================================

Under back-to-back full-length searches the row read and the handle reads of
a move fall in the wait before the consume, and two write cycles follow it
(edges 78 and 79), so a pass advances by at most four entries per search.
When the second write cycle moves an entry across the channels, it waits
one cycle for the exchange register and would fall at edge 80. The next
search has arrived at edge 79 and abandons it, so the pass advances by at
most two entries in that interval. At one search every 76 cycles the slice
compaction bench moved about 3.5 entries per interval before the exchange
register was added (slice compaction record in runs/). That bench is not
in the repository, and the rate with the exchange register has not been
measured. Nothing deadlocks, because a search never waits for compaction
and an abandoned move keeps wp and rp.

7 Resets
========

7.1 Synchronization
-------------------

Both reset pins are active low with asynchronous assertion. In each domain
every reset has two synchronized versions:

* The handshake gate, from ``tmu_reset_sync``, falls at once with the pin and
  rises two clocks after the pin rises. It is ANDed into ``post_ready``,
  ``res_valid`` and ``unx_valid`` (core reset) and ``hdr_credit`` (fabric
  reset) at the output port, and into the take condition of each output
  buffer, so that a word hidden by the gate is not counted as taken. It
  drives nothing else.
* The internal reset, from ``tmu_bit_sync``, asserts and releases
  synchronously, two clocks after the pin. All other logic uses it. An
  asynchronous assertion into synchronous logic can corrupt state that must
  survive the reset of the other domain, which is why only the handshake
  gates see it.

The core internal reset takes one more register stage. Each slice registers
its ``rst_n`` input at the pin, like every other input, so that its reset
tree starts inside the slice. The top delays its own copy of the core
internal reset by one register to match. Slices and top therefore enter and
leave reset at the same edge, three ``core_clk`` edges after the pin, and no
insert or search can reach a slice that is still in reset.

The core domain also synchronizes ``fabric_rst_n`` into ``fifo_read_reset``,
which clears the FIFO read pointer, its Gray copy and the write-pointer
synchronizer flops, and blocks FIFO reads. The fabric-side write reset is the
fabric internal reset OR the read side still in reset, the latter synchronized
back into the fabric domain with a reset value of 1. The write side and the
credit return therefore restart only after the read side has left reset.

Every flop uses a synchronous, active-low reset except the two inside each
``tmu_reset_sync``, because ASAP7 scan flops have no asynchronous reset. A
clock gate on a register group with a reset is enabled while that reset is
asserted.

7.2 Effect of each reset
------------------------

The table gives what each reset clears and what it keeps.

====================================  ======================  ======================
State                                 ``core_rst_n`` alone    ``fabric_rst_n`` alone
====================================  ======================  ======================
Posted receives, tails, tail credits  Cleared                 Kept
Stamps and epoch counters             Cleared                 Kept
Insert queues and search pipeline     Cleared                 Kept, a launched
                                                              search completes
Configuration registers               Reset values            Kept
Output buffers                        Cleared                 Kept
FIFO contents and read pointer        Kept                    Cleared
FIFO write pointer, credit return     Kept                    Cleared
Header input registers                Kept                    Cleared
Header read, outcome not delivered    Lost                    Delivered
Headers queued in the FIFO            Searched after reset    Lost
Sender credit                         Returned per FIFO       16 after the reset
                                      read only
====================================  ======================  ======================

Both resets together clear everything, and the sender restarts with 16
credits. A port accepts nothing while the logic behind it is in reset.

7.3 Minimum length
------------------

Each internal reset follows its pin through two synchronizer flops (three
stages for the core internal reset, section 7.1), and the pin can change just
after an edge, so the internal reset starts up to one edge later than its
stages alone and lasts at least one cycle less than the pin. The
minimum lengths below give at least three cycles of internal reset. One edge
clears every register (the clock gates are open during reset), the next
clears state loaded from cleared registers, and the third is margin for the
first synchronizer stage.

==================  =========================================  =================
Reset               Minimum low time                           Clocks
==================  =========================================  =================
``core_rst_n``      4 ``core_clk`` cycles (2.96 ns)            ``core_clk`` runs
``fabric_rst_n``    4 ``fabric_clk`` and 6 ``core_clk``        Both clocks run
                    cycles (4.44 ns)
==================  =========================================  =================

The fabric reset needs the extra core cycles because it must also pass the
core-domain synchronizer into ``fifo_read_reset`` (up to three cycles) and
then hold the read side in reset for three cycles, so that both FIFO pointers
are cleared before either side restarts.

The behaviour of each port as a reset releases, with the header sender's
wait after ``fabric_rst_n`` rises, is given in the Headford-TMU interface
specification, section 5.

8 Port budgets
==============

Each budget is the clock period less the external delay and the setup
uncertainty. The external delays count from the mean clock arrival at the
registers of the clock, so the budget is what the design has between the pin
and the port register, beyond that mean. In ``shift`` mode every port has
an external delay of half the 10 ns shift period, so each shift budget is
10,000 - 5,000 - 300 = 4,700 ps.

=================  ======================  ==========  ========  =============================  ==========
Interface          Ports                   Clock       Ext. ps   Budget, func (ps)              Shift (ps)
=================  ======================  ==========  ========  =============================  ==========
Header link in     ``hdr_valid``,          fabric_clk  400       1,000 - 400 - 30 = 570         4,700
                   ``hdr_flit``
Header link out    ``hdr_credit``          fabric_clk  400       1,000 - 400 - 30 = 570         4,700
Posting link in    ``post_valid``,         core_clk    480       740.7 - 480 - 22.2 = 238.5     4,700
                   ``post_data``
Posting link out   ``post_ready``          core_clk    480       740.7 - 480 - 22.2 = 238.5     4,700
Result link out    ``res_valid``,          core_clk    480       740.7 - 480 - 22.2 = 238.5     4,700
                   ``res_data``
Result link in     ``res_ready``           core_clk    480       740.7 - 480 - 22.2 = 238.5     4,700
Unexpected out     ``unx_valid``,          core_clk    330       740.7 - 330 - 22.2 = 388.5     4,700
                   ``unx_data``
Unexpected in      ``unx_ready``           core_clk    330       740.7 - 330 - 22.2 = 388.5     4,700
Scan in            ``scan_in``             core_clk    148.1     740.7 - 148.1 - 22.2 = 570.4   4,700
Scan out           ``scan_out``            fabric_clk  200       1,000 - 200 - 30 = 770         4,700
=================  ======================  ==========  ========  =============================  ==========

The unexpected queue gives no input budget for ``unx_ready``, so its 330 ps
output delay is applied in both directions. Every external driver is
``BUFx4_ASAP7_75t_L`` and every external load is 5 fF. The plan gives no
budget for the scan ports, and this specification sets 20% of the clock
period in ``func`` mode, in and out. ``scan_in`` is timed against
``core_clk`` because each chain enters slice 0 first, and ``scan_out``
against ``fabric_clk`` because each chain leaves from the top's fabric
flops. ``scan_en`` and ``test_mode`` are constant in both modes by case
analysis.

The posting and result links are the tight ones. Every budget, in and out,
counts from the mean clock arrival at the top's registers in the corner
being timed, from the clock's ideal edge, because the partner beyond the
port shares none of the top's clock tree. On an output, the 238.5 ps cover
the port register's clock offset from the mean, its clock-to-output delay,
the handshake AND gate where there is one, and the wire to the pin.
``res_data`` and ``unx_data`` leave straight from the main register of
their output buffer. On an input, they cover the offset, the wire from the
pin and the register setup. ``res_ready`` and ``unx_ready`` are not
registered at the port. Each drives only the last multiplexer in front of
its buffer's main register and occupancy flags, which selects the next
state with or without a transfer, and, through one AND gate, the first
spine stage that returns the buffer's credit. No clock gate enable reads
them. The skid register is written by the push alone. The budget covers
that path.

Slice ports are budgeted at 60% of the core period outside the slice
(444.4 ps external delay in and out), which leaves 740.7 - 444.4 - 22.2 =
274.1 ps inside the slice for the pin-to-register wire of at most 10 um, the
slice clock insertion and setup. The slice counts them from its register
nearest the mean clock arrival, which is the stricter reading for its
outputs: counted from the mean itself, the slice's winner outputs came out
28 to 52 ps later at SS and the top's paths into the merge lost that much.
Flat timing across the hierarchy is the check of the whole path.

9 Clocks
========

9.1 Clock tree
--------------

The ``core_clk`` pin is at the east end of the spine and the ``fabric_clk``
pin at the west end. The table lists the trees.

====================  ======================  ==========================================  ============================
Tree                  Root                    Sinks                                       Target
====================  ======================  ==========================================  ============================
Core trunk            ``core_clk`` pin        East port registers, retiming registers,    Balanced against the slice
                                              top core registers, 8 slice clock pins      insertion of the slice views
Slice tree            slice ``core_clk``      Slice registers, SRAM clocks, clock gates   Built at slice level
Fabric tree           ``fabric_clk`` pin      Header input, FIFO storage and write        Local to the west end
                                              side, fabric synchronizers
====================  ======================  ==========================================  ============================

The trunk is a buffered line along the spine from the east pin to the west
end, with a tap at each slice column. The posting, result and unexpected port
registers and their retiming stage are kept in a placement region at the
east end of the spine, with their pins within 60 um of the spine (section
10.4), but they are clocked from the balanced trunk like every other core
register. The placer chooses their places inside the region. Placement by
script beside the pins cost 5.5 ps of setup at SS, and 43.8 ps with the
gates of the ready ports' cones, so it was not adopted (closure record at
the 62 % outline in runs/, section 2).

The tree builder balances each slice clock pin against the earliest
insertion of the slice views. After routing, the repair stage moves the
clock pins of slices whose output paths miss setup up the tree, and clocks
failing capture registers later where their other paths allow (the same
record, section 6).

The Headford-TMU architecture plan first put these registers on a short
branch at the pin, with insertion of at most 60 ps, and withdrew that branch
in its section 10. Sign-off counts the port budgets from the mean clock
arrival and requires the port registers within 5% of the period of that
mean, and within 30 ps at least (37 ps on ``core_clk``). On a short branch
they arrived 436.9 ps ahead of the mean at SS, the input paths lost that
much setup, and the paths from the branch into the trunk needed as much
hold delay. On the trunk they lie 8.0 ps from the mean at SS in the build
of commit fda4584, and none of the trunk insertion is taken from the port
budgets.

The chip must clock the far end of each link to match the port registers.
The following table gives their offset from the mean clock arrival and
their clock insertion delay, from the clock pin to the register clock pins with the derates of the functional
constraints, as ``make measure-clocks`` read it on the routed layout of
commit fda4584 in its ``make signoff`` run (third sign-off record in runs/,
section 4). The router's timer reads the clock about 12 ps earlier than
sign-off at SS.

==============  ======  ==============  ===============  ===============
Clock           Corner  Off mean (ps)   Earliest (ps)    Latest (ps)
==============  ======  ==============  ===============  ===============
``core_clk``    SS      8.0             587.4            684.0
``core_clk``    TT      5.9             439.3            510.7
``core_clk``    FF      4.2             355.2            412.1
``fabric_clk``  SS      7.2             251.9            302.4
``fabric_clk``  TT      5.2             188.6            226.0
``fabric_clk``  FF      4.7             151.9            182.7
==============  ======  ==============  ===============  ===============

A retiming register stage sits between the port registers and the spine
logic, so that each port register has only a flop and a select behind it. It
is the extra edge of the latency table (edge 74), which keeps the result at
edge 75. On the posting link the port register and the retiming register add
two words to the ``post_ready`` round trip, which is why the skid buffer has
four entries.

9.2 Clock gates
---------------

Every register group with an enable and wider than about 8 bits is clocked
through ``tmu_clock_gate``, whose ``enable`` is the group enable OR the reset
of the group, and whose ``test_enable`` is ``scan_en``. The gated groups
include the FIFO entries, the pending header, the launch register, the spine
stages, the skid buffer entries, the output buffers, the retiming stage and
the merge holding registers at the top. In each slice they include the input
port registers, the insert queue entries, the hit register of each channel,
the row buffer (one gate per four columns), the valid array (one gate per
four rows), the compaction move queue and pointers, the exchange register,
the winner register and the ``win_*`` output registers.

9.3 Scan
--------

Each slice has eight scan chains, stitched at layout. Top chain k runs from
``scan_in[k]`` through chain k of slices 0 to 7, in that order and as the RTL
connects them, and then through the top's own segment k to ``scan_out[k]``.
Scan insertion therefore rewires the ``scan_out`` ports and no slice pin.
Within the top segment the core flops come first, then a lockup latch, then
the fabric flops. The latch takes the clock of the last core flop and is open
while that clock is low, so the fabric flops take data that is stable over
their edge. No chain starts or ends on a synchronizer stage. ``scan_en`` is
buffered as a tree from the west pin along the spine to the top segments and
the eight slice pins. It is constant by case analysis in both modes, so its
tree is held to transition and fanout limits only. The shift time is set by
the longest chain. In the build of commit fda4584 each slice chain holds 554
or 555 flops and each top chain 5,074 to 5,084, so one load takes about
51 us at 100 MHz (``make scan-sim-top`` in its ``make signoff`` run).

In ``shift`` mode one tester clock drives both clock pins, so ``core_clk``
and ``fabric_clk`` have the same period and waveform and are timed together,
the path through each lockup latch included. The core tree is later than
the fabric tree by a few hundred ps, so the functional ``fabric_clk`` to
``core_clk`` paths miss hold in this mode. They end at D pins, which the held
``scan_en`` deselects, and only their hold checks are cut: the FIFO words
into the search control's pending header, and the FIFO write pointer into
its synchronizers.

In the RTL the slice drives ``scan_out`` to 0 and the top connects the chains
between slices. ``test_mode`` is 0 in ``func`` and 1 in ``shift`` and marks
the mode for the constraints.

10 Floorplan
============

10.1 Slice outline
------------------

The slice is sized for 62% utilization at floorplan, where utilization is the
area of the synthesized standard cells and the macros over the core area. The
core area equals the outline, because the slice has no power ring. The
standard-cell area is estimated from the plan's 25,000 cells per slice at an
assumed average of 0.14 um2 per cell. That average assumes one cell in five is
a scan flop (``SDFHx1``, 0.3645 um2) and the rest average 0.084 um2 (for
example ``INVx1`` 0.044 um2, ``NAND2xp5`` 0.058 um2, ``AO22x1`` 0.131 um2):
0.2 x 0.3645 + 0.8 x 0.084 = 0.140 um2. The derivation is laid out so that a
synthesis count replaces the estimate row.

====================================  ====================================  ==============
Item                                  Arithmetic                            Area (um2)
====================================  ====================================  ==============
``fakeram7_128x64``                   16.72 x 21.60 = 361.15, x 16          5,778.43
``fakeram7_256x32``                   8.36 x 42.00 = 351.12, x 4            1,404.48
Macros                                                                      7,182.91
Standard cells, estimate              25,000 x 0.14                         3,500.00
Cell area from first synthesis        see the floorplan record in runs/
Placed area at floorplan              7,182.91 + 3,500.00                   10,682.91
Core area at 62%                      10,682.91 / 0.62                      17,230.50
Outline                               135.54 x 127.17                       17,236.62
Utilization                           10,682.91 / 17,236.62                 62.0%
====================================  ====================================  ==============

The outline is kept 10 um wider than high, so that four slices across and
two rows high give a 2:1 top (section 10.4). The die area goal of the slice
is 16,700 um2. The floorplan step sizes the outline from the netlist by the
same rule, then rounds it up to whole sites and rows. The following table
gives the sizing of the present build, read from its slice floorplan log.
In this section the present build is that of commit fda4584, made by its
``make signoff`` run (third sign-off record in runs/).
The cell count is that of synthesis with the exchange register.

====================================  ====================================  ====================
Item                                  Arithmetic                            Value
====================================  ====================================  ====================
Macros                                as above                              7,182.9 um2
Standard cells, present synthesis     20,839 cells                          3,029.2 um2
Placed area at floorplan              7,182.9 + 3,029.2                     10,212.1 um2
Core area at 62%                      10,212.1 / 0.62                       16,471.1 um2
Sized outline                         h x (h + 10) = 16,471.1               133.437 x 123.437 um
Search macro rows in y                4 x 21.60 + 3 x 2.16                  92.88 um
Least height                          92.88 + 30 (spine band)               122.88 um
Outline                               2,472 sites x 0.054, 458 rows x 0.27  133.488 x 123.660 um
Core area                             133.488 x 123.660                     16,507.1 um2
Utilization                           10,212.1 / 16,507.1                   61.9%
====================================  ====================================  ====================

The routing gaps of 2.16 um and the band of at least 30 um (section 10.3)
fit within the sized height, so the outline is the 62% sizing rounded up
to the site and row grid. It lies about 200 um2 below the goal.

10.2 Slice floorplan
--------------------

The slice is drawn in orientation N with its spine edge at the top. All
signal pins lie on the spine edge. The search macros stand in two facing
pairs of columns of four, each pair around a search channel, and the handle
macros stand in one facing pair of columns around a third channel. A macro's
pins are on one long side, so the west column of each pair is mirrored (MY)
and both columns face the channel. The outer columns are flush with the
core edge and the backs of neighbouring pairs abut, so that no row shorter
than 14 um (which would get no tap cells) is left beside a macro. The table
gives the x positions of the present build, from its slice floorplan log.

=====================  ==================  ================  ==================
Region                 x from (um)         x to (um)         Contents
=====================  ==================  ================  ==================
Search column 0        0.000               16.720            macros 0 to 3, MY
Search channel A       16.720              33.298            16.578 um
Search column 1        33.298              50.018            macros 4 to 7, R0
Search column 2        50.018              66.738            macros 8 to 11, MY
Search channel B       66.738              83.316            16.578 um
Search column 3        83.316              100.036           macros 12 to 15, R0
Handle column 0        100.036             108.396           handle 0, 1, MY
Handle channel C       108.396             125.128           16.732 um
Handle column 1        125.128             133.488           handle 2, 3, R0
=====================  ==================  ================  ==================

In y, the search macros of a column stand at 0, 23.76, 47.52 and 71.28 um,
with a routing gap of 2.16 um above each of the lower three, and end at
92.88 um. The handle macros stand at 0 and 47.52 um, level with search rows
0 and 2, so the space between them (42.00 to 47.52 um) takes in the height
of the middle search gap. The spine band covers 92.88 to 123.66 um
(30.78 um).

The search channels hold the channel datapath of section 3.3 beside their
eight macros, and the handle channel holds the handle read and write paths
and the move queue. The spine band holds the port registers, the insert
queue, the valid array, the scan sequencer, the winner unit, the compaction
pointers, the lane choice and the exchange register. The exchange register
cells (513 in the present build) are kept in a region of 16.0 x 10.8 um
(x = 42.02 to 58.02 um, y = 93.96 to 104.76 um), centred on the line
between the search pairs and 1.08 um above the macros, so that each entry
changes channel within the band.

Macro obstructions cover M1 to M4 and the slice routes on M1 to M5, so no
horizontal layer (M2, M4) crosses a macro. Each of the 12 routing gaps
between two search macros of a column holds no cells (a hard placement
blockage, and its tap cells are removed) and carries M2 and M4 wires
between the channels at mid-height. The space between the two handle
macros of a column is not blocked and keeps its tap cells. Its rows run on
into the handle channel, and with their taps removed 317 cells there were
left with no tap on their well (slice exchange register record in runs/,
section 5). The 258 signal pins are placed on M3 (132) and M5 (126), clear
of the M5 supply straps, in three groups over the units they feed. The
following table gives their x range in the present floorplan.

========================  ==================================  ===========  ===========
Group                     Over                                x from (um)  x to (um)
========================  ==================================  ===========  ===========
Key                       Line between the search pairs       38.457       57.612
Insert word               Search column 3, handle column 0    82.089       103.980
Handle, stamp and winner  Handle pair                         104.121      121.692
========================  ==================================  ===========  ===========

10.3 Channel openings and routing gaps
--------------------------------------

The vertical layers of a channel are M3 (pitch 36 nm) and M5 (pitch 48 nm).
M5 loses four tracks to each 0.12 um supply strap. The horizontal layers of
the band and the gaps are M2, 6 usable tracks per 0.27 um row, and M4 (pitch
48 nm). Row data never leaves its search channel (section 3.3), so the wires
that leave a search channel are those that feed the channel datapath and
those that leave it:

* In: the key (62), the two 64-bit write buses (128), the row address and
  the eight valid bits of the row read, the decoded macro selects and write
  addresses of the insert and the two lanes, the lane source columns, the
  capture enables, clock, reset, scan enable and scan chains.
* Out: the eight hit bits and the two 64-bit candidates (128).

Without gaps, every such wire had to pass the channel's opening into the
band. In the slice routing record in runs/ (section 7) the placement count
gave 1,556 and 1,876 nets with pins inside and outside channels A and B
against 971 vertical tracks each, and the global route did not close
(9,496 tracks of overflow at best). The exchange register takes the entries
that change channel off the macro columns, but without gaps 12 to 25 gcell
edges in one search channel stayed short of tracks (slice exchange register
record in runs/, section 3). Each gap of 2.16 um holds 8 rows of 6 M2
tracks and 45 M4 tracks, so the three gaps give each pair of columns about
280 more horizontal tracks at mid-height. The table gives the route of the
slice of the present build, from its route and repair logs.

=============================  =============================  =============================================
Item                           Count                          Result
=============================  =============================  =============================================
Global route, M2 to M5         2,022 tracks over capacity     Accepted by the router, detailed route
                               on 1,616 gcell edges, no       follows
                               edge short of tracks
Detailed route, M1 to M5       0 violations                   after the repair on the routed database,
                                                              also 0
Outline                        133.488 x 123.660 um           61.9% at floorplan (section 10.1)
=============================  =============================  =============================================

The present build takes the placer's own draw. With the same floorplan,
placement seed 2 missed setup by 55.7 ps at SS and seed 5 kept 9 router
violations (slice exchange register record in runs/, section 5), so the
outline can route but not every draw does.

10.4 Top floorplan
------------------

The top is a 2:1 outline of 574.560 x 287.280 um (165,060 um2) in the
present build, against a die area goal of 168,000 um2. Two rows of four
slices stand on either side of a central spine running west to east. The
south row is placed N and the north row MX, so that every slice has its pin
edge on the spine. The plain channels between slices are 10.368 um wide and
carry no cells. Slices land on a grid of 0.432 um in x and 2.16 um in y,
which keeps their pins on the top's tracks and their rows in step with the
top's rows. The width comes from four slices, three 10 um channels and the
least margins of 4.32 um, and the spine takes the height that the 2:1
outline then leaves (at least 30 um). The table gives the figures of the
present build, from its top floorplan log.

==================  ===============================================  ==============
Item                Arithmetic                                       Size (um)
==================  ===============================================  ==============
Least width         4 x 133.488 + 3 x 10 + 2 x 4.32                  572.592
Least height        2 x 123.660 + 30                                 277.320
Height              572.592 / 2, up to the 2.16 um grid              287.280
Width               2 x height                                       574.560
South row (N)       y = 0 to 123.660
Spine               y = 123.660 to 163.620                           39.960
North row (MX)      y = 163.620 to 287.280
Slice pitch         (574.560 - 2 x 4.32 - 133.488) / 3, down to      143.856
                    the 0.432 um grid
Channel             143.856 - 133.488                                10.368
West margin         (574.560 - 3 x 143.856 - 133.488) / 2, down      4.752
                    to the 0.432 um grid
Slice column c      x = 4.752 + 143.856 c, c = 0 to 3                4.752, 148.608,
                                                                     292.464, 436.320
East margin         x = 569.808 to 574.560                           4.752
==================  ===============================================  ==============

The header link, the fabric clock pin and the CDC logic (header input, FIFO,
synchronizers) are at the west end of the spine, beside slice column 0. The
posting, result and unexpected ports, their registers and the ``core_clk``
pin are at the east end. The port registers, the retiming stage and the
logic between them (1,224 cells) are kept in a region over the last 40 um
of the spine. The 328 east pins (326 signal pins, ``core_clk`` and
``core_rst_n``) are placed on M4, at least 0.144 um apart and within 15 um
of the spine. In the present floorplan they span y = 108.732 to
178.572 um, so the farthest pin is 14.95 um from the spine, inside the
60 um limit. The 150 west pins span y = 123.132 to 164.172 um.

The top routes signals on M1 to M7. Its spine demand and the east margin
strip of the present floorplan are checked as follows.

=========================  =========================================  ==================================  ======  =====
Cut                        Wires                                      Tracks                              Demand  Use
=========================  =========================================  ==================================  ======  =====
Spine at columns 1 to 2    Key, cut and command 80, flit 128,         M4 39.96 / 0.048 = 832,             496     36%
                           insert bus 100, ready and credit 52,       M6 39.96 / 0.064 = 624 less 10%
                           consume 24, configuration 12, merge 74,    straps = 562, total 1,394
                           scan 24, scan enable and reset 2
East margin, each side     East pins outside the spine span, 32       M3 133, M5 100, M7 75, total 308    32      10%
                           south and 18 north
=========================  =========================================  ==================================  ======  =====

11 Power
========

11.1 IR budget
--------------

Static IR drop is held to 3% per rail in total, split 1% in the slice and 2%
at the top, because the drops of the two levels add.

Both IR analyses run at the typical corner, so the shares are taken of
0.7 V.

==============  ==============  ==============
Level           Share           At 0.7 V
==============  ==============  ==============
Slice           1%              7.0 mV
Top             2%              14.0 mV
Total           3%              21.0 mV
==============  ==============  ==============

The macro power of the statement of work is 2.5 mW for each
``fakeram7_128x64`` and 1.5 mW for each ``fakeram7_256x32``:
16 x 2.5 + 4 x 1.5 = 46 mW per slice (73.0 mA at 0.63 V) and 368 mW for
the block (584 mA). Sign-off's power analysis takes the macros from their
Liberty views instead, with the activity of the full-list workload run. In
the ``make signoff`` run of commit fda4584 it gave 124.65 mW per slice at
TT, 121.4 mW of it in the macros, and 1,002 mW for the top with its eight
slices. The IR checks use these figures, which lie above the statement of
work's. They are estimates, because the macro views are typical only and
the activity comes from a simulation without cell delays.

11.2 Grid
---------

The slice places supply on M1 to M5. Standard-cell rows have M1 and M2
followpin rails. M5 straps in VDD and VSS pairs, 0.12 um wide with one pair
every 5.4 um, run vertically across the slice and over the macros, where they
connect to the macro supply pins on M4. The M5 straps are the slice supply
pins.

The top adds M6 horizontal and M7 vertical straps, which cross the slice M5
straps and connect to them, and an M8 and M9 mesh that carries power only.
The package is to feed the supply at bump sites on M9, which form a 40 um
grid over the die with VDD and VSS alternating. Neither IR analysis models
these sites. Sign-off feeds the slice over its M5 supply pins and the top
over its M9 pin shapes, and ``make ir-top`` feeds the top's M9 pins along
their whole length, with each slice's current spread over the length of
its M5 straps. The top figures therefore hold only where the package feeds
the M9 pins along their length. The table gives the results on the layout
of commit fda4584, whose top the release build repeats byte for byte
(third sign-off, own checks and release records in runs/). Sign-off's
top figure feeds each slice's current at one node of each M5 strap and
is open as a tool item, with ``make ir-top`` standing in.

==============  =======================  ================  ================  =======
Level           Run                      VDD               VSS               Limit
==============  =======================  ================  ================  =======
Slice           sign-off, ``make         0.428%            0.435%            1%
                signoff``
Top             ``make ir-top``          1.503%            1.504%            2%
Top             sign-off, ``make         9.649%            10.174%           2%
                signoff`` (tool item)
==============  =======================  ================  ================  =======

12 Sizes
========

The plan estimates 25,000 synthesized cells per slice and 15,000 for the top,
and with 20% for repair, hold buffers and clock trees about 258,000 placed
cells: (8 x 25,000 + 15,000) x 1.2 = 258,000. The first synthesis gives the
real count, and logic is not padded to reach the 300,000 of the Statement of
work: Headford-TMU. The block has 160 macros (8 x 20), inside the range of
160 to 330. The table gives the counts of the build of commit fda4584, from
its ``make signoff`` run. Placed cells exclude taps, fillers and macros.

======================  ===========  ==========  ==============================
Count                   Slice        Top         Block
======================  ===========  ==========  ==============================
Synthesized cells       20,769       11,914      8 x 20,769 + 11,914 = 178,066
Placed cells (routed)   29,763       23,600      8 x 29,763 + 23,600 = 261,704
SLVT share              12.1%        14.6%       12.3%
======================  ===========  ==========  ==============================

13 Changes from the architecture plan
=====================================

The decisions below were taken after the Design review of the architecture
plan and replace the plan where they differ from it.

====  ===================================================================  ========
No.   Decision                                                             Section
====  ===================================================================  ========
1     The cut travels with the key, and slice winners at or above the      4.3
      cut count as misses in the merge.
2     A stamp is assigned only when a tail slot is reserved.               4.3
3     Valid bits are captured at the edge of the SRAM read and travel      4.3
      with the row data.
4     Renumbering drains the insert queues, abandons compaction and        5
      holds it until the end of the pass.
5     Internal resets assert and release synchronously. Asynchronous       7.1
      assertion drives only the handshake gates.
6     A search abandons the compaction move at its arrival, and            6
      compaction writes nothing until the consume or release.
7     Compaction moves at most two entries per cycle through two lanes,    6, 10.3
      each with its handle word in the same cycle. The plan's row-wide
      pack and shift and its compaction handle buffer are removed.
8     A slice scan stops after its first hit row or its tail row.          4.1
9     Each search channel holds its macros, compares, hit register, row    3.3, 10.3
      buffer half, candidate pick and write multiplexers. Only write
      buses, candidates, selects and hit bits cross its opening.
10    Compaction reads rows and handle words in the consume wait, drops    6
      a consumed entry from the buffered row and writes from the cycle
      after the consume.
11    The slice registers ``rst_n`` at its pin, and the top delays its     7.1
      own core reset by one stage to match.
12    The output buffers use ``res_ready`` and ``unx_ready`` only in the   8
      last multiplexer in front of their main register and occupancy
      flags, and in the credit return. The skid buffer has four entries.
13    The stamp base search starts after the epoch of the last stamp       4.4
      given out, and a cut equal to the base covers every live entry.
14    The east port registers and their retiming stage are clocked from    9.1
      the balanced trunk. The plan's east branch of at most 60 ps is
      withdrawn. The registers are kept in a region at the east end and
      are not placed by script.
15    The search macro rows stand 2.16 um apart, and the gaps carry M2     3.3, 10.1,
      and M4 wires between the channels. With the exchange register in     10.2, 10.3,
      the spine band, the gaps and a band of at least 30 um fit within     10.4
      the 62% sizing. The slice is 133.488 x 123.660 um (61.9%) and the
      top 574.560 x 287.280 um.
16    Compaction entries that change search channel pass through the       3.3, 6,
      exchange register in the spine band and are written one cycle        10.2
      after their pick. Search hits and columns keep their cycle.
====  ===================================================================  ========

14 Rebank results
=================

The statement of work asks for two results of the rebank (Headford-TMU
memory map, section 4). Both were measured on the build of commit fda4584
in its ``make signoff`` run (third sign-off record in runs/), whose RTL and
testbench are those of the present design. The set-up step removes
``fakeram7_64x256`` from the run-time copy of the kit before any stage
runs, so a netlist that used it could not be built.

===========================  ==============================  ==============================================
Result                       Run                             Outcome
===========================  ==============================  ==============================================
No netlist instantiates      ``make check-rebank``           pass: 26 netlists of both levels (synthesis,
``fakeram7_64x256``                                          each layout stage's DEF and netlist, hand-off),
                                                             none instantiates it
Check seen to fail           rebank self-test                pass: the check rejects
                                                             ``tests/cases/rebank_withdrawn_macro.v``
Testbench against the        sign-off bench of ``tmu_top``   pass: 11 runs, each outcome checked against
reference model                                              the reference model, full-list workload
                                                             figures 75 and 75 cycles (at most 76)
Gate level                   sign-off gate-level runs of     pass: the 11 runs from four start states
                             the synthesized netlists
Wrap run and four-state      ``make sim`` on the present     pass: 13 runs, the wrap run and the reset
build                        RTL (commit 48ae95b)            check included
===========================  ==============================  ==============================================

Only the workload run measures the latency and the interval. The directed
runs check each outcome against the reference model, but their latency is
not checked against 76 cycles.

15 Reserved tags
================

Tags with bit 23 set (0x800000 to 0xFFFFFF) are reserved for the message
layer's own traffic, and a posted receive with the tag wildcard must not
consume such a header (Headford-TMU architecture plan, section Functional
ECO 1; the rule is given in the Headford-TMU interface specification,
section 3.3). The rule lies in the entry compare of each slice, 16 compares
per slice, on the path from the search macros' read data to the hit
registers:

.. code-block:: text

   tag_equal = entry[63] ? NOT key[23] : (entry[23:0] == key[23:0])

No register, port or pin is added for it. Posting order, stamps, the merge,
compaction and the latency bound are those of sections 4 to 6.
