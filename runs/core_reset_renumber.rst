Core reset with queued headers, and the renumbering request race
================================================================

1. Causes
---------

Two faults of the top's RTL lost or corrupted data on legal input. Both
were in releases 1.2 and 1.3.

A core reset alone read the header FIFO on every core edge of the reset.
While the internal core reset held the search controller, ``busy``,
``holdoff`` and ``pending_valid`` were 0 and both output credits 2, and the
spine held ``renumber_request`` at 0, so ``fifo_read`` followed
``~fifo_empty``. The FIFO's read pointer, which a core reset keeps, moved
on, each header landed in the pending register that the same reset clears,
and its credit went back on ``hdr_credit``. About one header a core cycle
of reset was lost.

The dispatcher stopped posting on ``renumber_block``, a level formed from
the epoch counters, and raised ``renumber_request`` from it every cycle.
When the search that consumed the last live receive of the due epoch ended,
``renumber_block`` fell and the waiting post was stamped, while the request
already in the spine's two stages still started a pass. The pass reloaded
``next_stamp`` under posts in flight: stamps repeated, or the reload met a
dispatch.

2. Mends
--------

``fifo_read`` in ``tmu_search_control`` now carries ``~reset``. The
dispatcher's request register holds until the pass reloads the stamp unit
(``reload_valid``), and it stops dispatch itself, so the request and the
stop of posting are one state. The other levels that cross the spine were
read: the result and unexpected takes, the slice credit returns and the
search launch are events; the stamp and epoch copies are snapshots behind
the controller's hold-off after a pass; ``slice_ready`` has the insert
queue's free entries behind it. Two assertions in the dispatcher check
that the request holds and that no dispatch happens while it is up.

3. Testbench runs
-----------------

``reset_core`` adds core resets of 4, 8, 12, 16 and 64 core cycles, each
at two phases, with both outputs held low, 16 headers sent (two read, 14
queued) and two flits sent during the reset. A core reset may lose only
headers read from the FIFO before the internal reset, at most four, the
oldest unanswered. With ``TMU_FIFO_MONITOR`` (``make sim``'s file list) the
bench reads the FIFO's read port and the internal reset by their RTL names
to tell which headers were read; without it, as in sign-off's bench and
netlist runs, any of the four oldest unanswered headers may be lost.

``renumber_race`` holds receive 3 live over a lap of 65,536 posts, sends its
header at core cycle t and the next post at t + offset, then 40 posts of one
key and 41 headers of that key. Each header must hit the oldest live post of
the key, receive 3 must return stamp 3 (or 0 if a pass ran first), and the
posts of the key must carry consecutive stamps from 0 or 1. ``make
race-sim`` runs offsets -4 to 20 at header leads of 8 and 9 fabric cycles,
which put the header's crossing at two phases of the core clock, and
``make sim`` runs it.

The following table gives the runs of ``make sim`` on the sources of commit
911902d, with the two mends reversed in a copy (old) and as committed
(new).

=========================== ============================================ ================================
Run                         Old RTL                                      New RTL
=========================== ============================================ ================================
``reset_core``              fails: 5 of 18 headers lost at 4 cycles,     passes: 2 of 18 lost at every
                            9 at 8, 13 and 14 at 12, 17 at 16, 18 at 64  length (the two read before)
``renumber_race``, lead 8   fails at offsets 1 to 13                     passes at -4 to 20
``renumber_race``, lead 9   fails at offsets 0 to 12                     passes at -4 to 20
``backpressure``            fails (queued headers lost at its resets)    passes
``reset_edges``             fails (the same)                             passes
Other runs                  not run on the old copy                      pass (15 runs, 50 race runs)
=========================== ============================================ ================================

Lines from the old copy's logs:

.. code-block:: text

   [reset_core]: header 00001002 (accepted at core cycle 31) read from the FIFO at core cycle 354,
                 while the core reset held, got no outcome (link quiet)
   tmu_stamp_unit.sv:140: [ProcAssertFail] concurrent assertion failed  Scope: tmu_tb.dut.u_stamp_unit.reload_alone
   [renumber_race]: header 0001100e key 025c400000000000: result handle 0016 stamp 0001, expected
                 earliest receive handle 000f stamp 000f (posting 65550) or a miss; returned receive is posting 65557

Without the FIFO monitor, ``reset_core`` on the old copy still fails
("core reset of 4 cycles: 5 of 18 headers lost, at most 4 may be"), and the
new RTL passes ``reset_core``, ``reset_fabric``, ``reset_both``,
``backpressure``, ``handshake``, ``reset_edges`` and ``workload``.

One race offset takes about 8 s, and the sweep of 50 runs about 2 minutes
at six at a time. ``make sim`` took 3 min 14 s in all.

4. Not covered
--------------

* The failure of a receive returned with a stamp that no renumbering gives
  did not appear in any old-copy run. Each lead alone misses one of the 14
  failing offsets; together they cover 0 to 13.
* The race run checks the stamps itself, since the reference model cannot
  predict them once the race starts.
* ``fabric_reset_pulse`` can hold ``fabric_rst_n`` for less than its
  4.44 ns minimum. It was left as it is.
