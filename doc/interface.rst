======================================
Headford-TMU interface specification
======================================

1 Top ports
===========

Headford-TMU has four links. The header link delivers message headers on the
fabric clock at the west end. The posting link delivers posted receives and
configuration writes, the result link returns matched handles, and the
unexpected output forwards unmatched headers, all on the core clock at the
east end. Every link input and output of ``tmu_top`` is registered at the
port, with one flop and no logic between pin and flop, with three
exceptions. Each of the four handshake outputs ``hdr_credit``,
``post_ready``, ``res_valid`` and ``unx_valid`` has a reset AND gate after
its flop. ``res_data`` and ``unx_data`` leave straight from the main
register of their output buffer, which has a skid register behind it. The
ready inputs ``res_ready`` and ``unx_ready`` are not registered. Each drives
only the last multiplexer in front of its buffer's main register and
occupancy flags, and one AND gate into the spine stage that returns the
buffer's credit. ``scan_en`` and ``test_mode``
drive their buffer trees, ``scan_in[k]`` enters chain k in slice 0, and
``scan_out[k]`` ends the top's own segment k.

The ports are listed below. External delays apply in ``func`` mode, and the
derived budgets are in the Headford-TMU specification, section 8.

==================  ====  =====  ==============  =====  =====================
Port                Dir   Width  Clock           Edge   External delay
==================  ====  =====  ==============  =====  =====================
``core_clk``        in    1                      east
``core_rst_n``      in    1      asynchronous    east
``fabric_clk``      in    1                      west
``fabric_rst_n``    in    1      asynchronous    west
``hdr_valid``       in    1      ``fabric_clk``  west   400 ps
``hdr_flit``        in    128    ``fabric_clk``  west   400 ps
``hdr_credit``      out   1      ``fabric_clk``  west   400 ps
``post_valid``      in    1      ``core_clk``    east   480 ps
``post_data``       in    128    ``core_clk``    east   480 ps
``post_ready``      out   1      ``core_clk``    east   480 ps
``res_valid``       out   1      ``core_clk``    east   480 ps
``res_data``        out   64     ``core_clk``    east   480 ps
``res_ready``       in    1      ``core_clk``    east   480 ps
``unx_valid``       out   1      ``core_clk``    east   330 ps
``unx_data``        out   128    ``core_clk``    east   330 ps
``unx_ready``       in    1      ``core_clk``    east   330 ps
``scan_en``         in    1      constant        west
``test_mode``       in    1      constant        west
``scan_in``         in    8      ``core_clk``    west   148.1 ps
``scan_out``        out   8      ``fabric_clk``  west   200 ps
==================  ====  =====  ==============  =====  =====================

Every external driver is ``BUFx4_ASAP7_75t_L`` and every external load is
5 fF. ``scan_en`` and ``test_mode`` are 0 in ``func`` mode and 1 in
``shift`` mode. The external delays above hold in ``func`` mode. In
``shift`` mode one tester clock drives both clock pins, and every port has
an external delay of 5,000 ps.

2 Link protocols
================

2.1 Header link
---------------

The header link uses credits. After a fabric reset the sender holds 16
credits, one per FIFO entry. It sends a flit by holding ``hdr_valid`` high for
one fabric cycle with the flit on ``hdr_flit``, and only while it holds a
credit. ``hdr_credit`` is high for one fabric cycle per credit returned. A
credit is returned for each FIFO entry that the core side reads, and never
otherwise. A flit sent without a credit finds the FIFO full and is dropped,
and no credit is returned for it.

2.2 Posting, result and unexpected links
----------------------------------------

These links use valid and ready. A word is transferred at a ``core_clk`` edge
where both are high. ``post_ready`` is registered and does not depend on
``post_valid`` in the same cycle. The sender may lower ``post_valid`` or
change ``post_data`` while ``post_ready`` is low. ``res_valid`` and
``unx_valid`` stay high, with their data unchanged, until the word is
accepted. ``res_ready`` and ``unx_ready`` may be held low for any time.

3 Formats
=========

3.1 Header flit
---------------

The key and message identifier sit in the flit as shown. All other bits are
carried unchanged to ``unx_data``.

==========  ====================================
Bits        Field
==========  ====================================
127:96      carried unchanged
95:64       message identifier
63:62       carried unchanged
61:46       context (16 bits)
45:24       source (22 bits)
23:0        tag (24 bits)
==========  ====================================

3.2 Posting word
----------------

The opcode in ``post_data[127:124]`` selects the meaning of the word.

==========  ==================  ==============================================
Opcode      Meaning             Fields
==========  ==================  ==============================================
4'h0        Post                key [61:0], source wildcard [62], tag
                                wildcard [63], receive handle [79:64]
4'h1        Configuration       register address [67:64], data [31:0]
            write
Other       Discarded           Accepted and ignored, no stamp
==========  ==================  ==============================================

Bits not listed are ignored. A post with a wildcard bit set matches every
value of that field.

3.3 Match rule
--------------

An entry matches a key when the context fields are equal,
the source fields are equal or the entry's source wildcard is set, and the
tag rule holds. Tags with bit 23 set (0x800000 to 0xFFFFFF) are reserved for
the message layer's own traffic. With the entry's tag wildcard set, the tag
rule holds for every key tag with bit 23 clear and for none with bit 23 set.
With the wildcard clear, it holds when the tag fields are equal, for reserved
tags too. The tag bits that a wildcard post carries are never compared.

=================  ===========  ===========================  ========
Entry tag          Key tag      Tag fields                   Match
wildcard           bit 23
=================  ===========  ===========================  ========
0                  any          equal                        yes
0                  any          different                    no
1                  0            any                          yes
1                  1            any, equal ones included     no
=================  ===========  ===========================  ========

A header with a reserved tag that matches no entry leaves on the unexpected
output. When a wildcard post is older than an exact post of the same
reserved tag, the exact post is consumed and the wildcard post stays.

3.4 Result and unexpected words
-------------------------------

A matched header produces one result word. An unmatched header produces one
unexpected word, which is the header flit unchanged.

==============  ==========  ============================================
Word            Bits        Field
==============  ==========  ============================================
``res_data``    63:32       message identifier of the header
``res_data``    31:16       posting stamp of the matched receive
``res_data``    15:0        receive handle of the matched receive
``unx_data``    127:0       header flit, unchanged
==============  ==========  ============================================

4 Configuration registers
=========================

The registers are written with configuration writes on the posting link and
cannot be read. A write is applied in order with the posts around it and
takes no stamp.

=======  =====================  ======  =======  ================================================
Address  Register               Bits    Reset    Effect
=======  =====================  ======  =======  ================================================
0        Compaction threshold   10:0    16       A pass starts in a slice when its holes reach
                                                 max(threshold, 1). Applies from the next pass
                                                 start.
1        Slice enable mask      7:0     8'hFF    Bit i enables inserts into slice i. A disabled
                                                 slice keeps its entries searchable and takes
                                                 no inserts. A write of 0 is ignored.
2 to 15  none                                    Write ignored
=======  =====================  ======  =======  ================================================

A full slice (1,024 slots in use) with at least one hole starts a pass
whatever the threshold.

5 Resets at the ports
=====================

Both reset pins assert asynchronously and are released synchronously inside.
The effect of each reset on the state and the minimum lengths (4 ``core_clk``
cycles for ``core_rst_n``, and 4 ``fabric_clk`` plus 6 ``core_clk`` cycles
for ``fabric_rst_n``) are given in the Headford-TMU specification, section 7.
The ports behave as follows:

* ``post_ready``, ``res_valid`` and ``unx_valid`` fall as soon as
  ``core_rst_n`` falls, and ``hdr_credit`` as soon as ``fabric_rst_n``
  falls, so no transfer completes at an edge where the reset pin is low.
* After ``core_rst_n`` rises, a post may be offered in the first cycle. It is
  held off by ``post_ready``, which stays low until the internal core reset
  has released. It rises after the fourth ``core_clk`` edge at the earliest.
* After ``fabric_rst_n`` rises, the sender holds 16 credits. Its first flit
  may be sampled at the eighth ``fabric_clk`` rising edge after
  ``fabric_rst_n`` rises, and not earlier. The FIFO write side restarts
  only after the read side has left reset. That takes up to three
  ``core_clk`` cycles (2.2 ns) for the core-side reset to release, up to
  three ``fabric_clk`` cycles to bring the release back to the write side,
  and one cycle for the port register, which rounds up to eight fabric
  cycles. A flit sent earlier can be dropped and its credit lost.
* A core reset alone does not stop the header link. Flits are still written
  to the FIFO, and credits of FIFO reads made before the reset are still
  returned.

6 Order and visibility
======================

6.1 Matching order
------------------

Receives are matched in posting order, which is the order of acceptance at
the posting port. Headers are processed one at a time in the order of
acceptance at the header port. A header gets the earliest live matching
receive among the posts visible to it, or goes to the unexpected output. A
matched receive is consumed and can never be matched again.

6.2 Visibility
--------------

Each search has a cut, which is a stamp. Exactly the posts stamped below the
cut are visible to it. Stamps are assigned in posting order, so the visible
set is always a prefix of the posting sequence. A post is stamped only when a
slice has reserved a free tail slot for it. A post still waiting at the port
or in the skid buffer has no stamp and is ordered after the search. A post
that waits only for a slice's insert queue, while an enabled slice has a free
tail slot, is still stamped before every search launched 30 or more core
cycles after it was accepted, because the search controller holds a launch
back for it (Headford-TMU specification, section 4.3).

6.3 Guarantee for a scoreboard
------------------------------

For a header H, let E be the earliest live receive that matches H and was
accepted before H's result or unexpected word is first presented
(``res_valid`` or ``unx_valid`` high). The outcome of H is either E or a
miss. A later receive can never be returned while E is live, and a receive
accepted after the outcome was presented is never visible to H.

The outcome must be E when all of the following hold:

1. E was accepted at least 40 ``core_clk`` cycles before H's flit was
   accepted at the header port.
2. ``post_ready`` was high in each of the 40 core cycles after E was
   accepted.
3. In each of those 40 cycles the next stamp mod 8,192 was at least 5. A
   renumbering pass is requested, pending or running only while the stamp
   unit's own next stamp is a multiple of 8,192, and that stamp trails the
   next stamp at the port by the posts accepted and not yet stamped, at
   most four (the port, retiming and skid registers hold at most four
   words). Before the first pass after a core reset, the next stamp is the
   number of posts accepted since that reset, mod 65,536.
   After a pass that renumbered N receives, the next stamp is N plus the
   number of posts accepted from the post that triggered the pass on. The
   stamps in the result words show the renumbering.
4. Some enabled slice had a free tail slot in each of those 40 cycles. This
   holds while the number of posts accepted since the last core reset stays
   below 1,024 times the number of enabled slices, with the mask unchanged.
   In other cases it depends on compaction.

Condition 4 covers a post that waits alone in the skid buffer while every
enabled slice is out of tail slots. ``post_ready`` then stays high, but the
post has no stamp. A testbench may use a stricter guard than these four.

6.4 Output order
----------------

Results leave in header order, and so do unexpected words. Across the two
outputs, the words are first presented in header order. Which of two words
on different outputs is accepted first depends on ``res_ready`` and
``unx_ready``. Every header produces exactly one word on exactly one of the
two outputs, unless a reset discards it (section 5).

6.5 Stamps
----------

Before the first renumbering pass, the n-th post since the last core reset
(n from 0) has stamp n mod 65,536. Configuration writes and discarded
opcodes take no stamp. A renumbering pass gives the N live receives the
stamps 0 to N - 1 in posting order, and the next post gets stamp N. The
result word carries the stamp that the receive holds when it is matched.

7 Concurrent requests
=====================

The table gives the outcome wherever two requests meet on one entry, slot or
resource, or states that their order is free.

===============================  =============================================================
Requests                         Outcome
===============================  =============================================================
Post against search              The post is visible when it was stamped three edges or more
                                 before the launch (its stamp is below the cut). Otherwise it
                                 is ordered after the search, and a slice hit on it counts as
                                 a miss.
Post waiting at the port         Ordered after every search that launches while it waits.
Two headers, one receive         The header accepted first takes the receive. Its consume
                                 clears the valid bit (edge 77) before the next search reads
                                 its first row (edge 80 or later), so the second header gets
                                 the next visible match or goes to the unexpected output.
Matches in several slices        The receive with the smallest relative stamp below the cut
                                 wins. The other slices get a release and keep their entries.
Consume against compaction       The move in progress is abandoned when the search reaches
                                 the slice, and compaction writes nothing until the consume
                                 or release has been applied. A row that compaction read in
                                 the wait for the consume may hold the winner. The consume
                                 clears the winner's slot and drops the entry from the move,
                                 so it is never written back.
Consume against insert           The winner lies below the tail and the insert at the tail,
                                 so both apply, in the same cycle if they meet there.
Insert against search            Inserts held by the slice when the search arrives are written
                                 before its first row read. Later inserts wait until after its
                                 last row read and are at or above the cut.
Insert against compaction        An insert takes the macros before a compaction write in the
                                 same cycle. While the row that holds slot tail or tail - 1
                                 is being read or is buffered by compaction, inserts to that
                                 slice wait.
Set and clear of one valid bit   The set wins.
Configuration write and posts    Applied in posting order. A mask write governs the choice of
                                 slice from the next post on. Inserts already sent to a slice
                                 that becomes disabled are written and stay searchable. A
                                 threshold write is broadcast to every slice and applies from
                                 the next pass start.
Renumbering against posts        The dispatcher stops at the post that would take the
                                 triggering stamp. That post and later ones wait, and
                                 ``post_ready`` falls once the skid buffer is full. After the
                                 pass the waiting post gets stamp N.
Renumbering against searches     The pass starts only when no search is in flight, and no
                                 search launches until it ends. Headers wait in the FIFO.
Output back-pressure             An outcome waits in its two-entry buffer. A header is read
                                 from the FIFO only when both buffers have a free entry, so
                                 back-pressure on either output stops all searches. Headers then wait in
                                 the FIFO and credits stop. Nothing is lost or reordered.
Flit without credit              Dropped, and no credit is returned for it.
Core reset alone                 Posted receives, stamps, configuration, the skid buffer and
                                 the output buffers are cleared. A header read from the FIFO
                                 whose word has not been accepted at its port is lost, and its
                                 credit has already been returned. At most four headers are
                                 lost, because a header is read only when both output buffers
                                 have a free entry: two words in each buffer, or one header
                                 pending or in search with at most one word in each. Headers
                                 queued in the FIFO, and flits written during the reset, are
                                 searched after the reset against an empty list.
Core reset after a FIFO read     The credit of that read is returned. The header is lost.
Fabric reset alone               Headers queued in the FIFO are lost. A search already
                                 launched completes and its word is delivered. Posted receives
                                 are kept. The sender restarts with 16 credits.
Both resets, any overlap         Everything is cleared. Each domain releases after its own
                                 pin, the FIFO write side waits for the read side, and the
                                 sender restarts with 16 credits.
Reset during a transfer          The handshake output falls at once, so the transfer does not
                                 complete. A word presented before the reset and not accepted
                                 is lost.
===============================  =============================================================

8 Slice ports
=============

8.1 Port list
-------------

The slice ports all face the spine and use ``core_clk``. Every slice input
and output is registered within 10 um of its pin, except ``scan_en`` and
``test_mode``, which are constant in each mode.

======================  ====  =====  ======================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ======================================================
``core_clk``            in    1
``rst_n``               in    1      Synchronous reset, active low (the top's internal
                                     core reset), registered at the pin
``srch_valid``          in    1      One-cycle command
``srch_renumber``       in    1      With ``srch_valid``: start a renumbering pass
``srch_key``            in    62     Search key
``ins_valid``           in    1      One-cycle insert
``ins_entry``           in    64     {tag wildcard, source wildcard, key}, which is
                                     ``post_data[63:0]``
``ins_handle``          in    16     Receive handle
``ins_stamp``           in    16     Posting stamp
``ins_ready``           out   1      Insert queue can take inserts
``ins_credit_valid``    out   1      One-cycle: tail slots freed by a compaction pass
``ins_credit_count``    out   11     Number of freed tail slots (1 to 1,024)
``win_valid``           out   1      One-cycle: slice answer
``win_hit``             out   1      1 when an entry is presented
``win_stamp``           out   16     Stamp of the entry
``win_handle``          out   16     Handle of the entry
``cons_valid``          in    1      One-cycle: consume, release, renumber step or end
``cons_take``           in    1      1: consume or renumber step, 0: release or end
``cons_stamp``          in    16     New stamp for a renumber step
``cfg_valid``           in    1      One-cycle configuration
``cfg_threshold``       in    11     Compaction threshold
``scan_en``             in    1      Scan enable
``test_mode``           in    1      Test mode
``scan_in``             in    8      Scan chain inputs
``scan_out``            out   8      Scan chain outputs, driven to 0 in the RTL
======================  ====  =====  ======================================================

8.2 Insert flow control
-----------------------

The slice has an insert queue of 16 entries. ``ins_ready`` is registered and
is high while the queue holds at most 7 entries. The top may send up to 8
more inserts after ``ins_ready`` falls, which covers the round trip. The top
also keeps a tail credit per slice, 1,024 after reset. It decrements the
credit for each insert sent, adds ``ins_credit_count`` on each
``ins_credit_valid``, and never sends an insert to a slice with no credit, so
a slice never receives an insert without a free tail slot.

8.3 Search and renumber commands
--------------------------------

For a search the slice answers with exactly one ``win_valid``, then waits for
one ``cons_valid``. With ``cons_take`` = 1 it clears the winner's valid bit,
and with ``cons_take`` = 0 it changes nothing. The top sends the next
``srch_valid`` no earlier than two cycles after the previous ``cons_valid``.

For a renumbering pass the slice presents its first live entry in slot order,
or ``win_hit`` = 0 when none is left. Each ``cons_valid`` with ``cons_take``
= 1 writes ``cons_stamp`` into the presented entry's stamp and brings the
next presentation. ``cons_valid`` with ``cons_take`` = 0 ends the pass.
