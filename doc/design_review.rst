==========================
Headford-TMU design review
==========================

1 Findings on the architecture plan
===================================

The Design review of the architecture plan reported 17 findings, each with a
failing case. The table gives each case in short form, its severity, the fix
in this design or the reason for none, and the test or run that covers it.

Test names are runs of the testbench (``+test=...``). Every run except wrap
runs in both the two-state build and the four-state simulation. The wrap run
takes 71 s in the two-state build, so it runs only in the four-state
simulation. The reset check is a four-state run of its own (``make
reset-sim``) in which no handshake output may be unknown after the resets.
The protocol model and the slice pipeline model are those of the Murphi
models of the matching protocol. A listed model passes with the fix in place,
and its counterexamples with each fix switched off are given in that
document, section 6. Flow runs are named by their record in runs/.

A status of passes means that the run passed on the present RTL, that of
commit 48ae95b. On it the eleven sign-off bench runs passed in the ``make
signoff`` run of commit fda4584 (third sign-off record in runs/), and
``make sim`` passed the twelve testbench runs, wrap included, and the reset
check. Fails names the run that shows the miss, and planned means that no
run exists yet.

====  ======================================  ========  ==========================================  ==========================  ========
No.   Failing case                            Severity  Fix or reason for none                      Test or run                 Status
====  ======================================  ========  ==========================================  ==========================  ========
1     A fabric reset alone clears the FIFO    Serious   ``fifo_read_reset`` clears the read         ``+test=reset_fabric``,     passes
      write pointer but not the read                    pointer, its Gray copy and the              ``+test=reset_both``
      pointer. The read side sees a wrapped             write-pointer synchronizer. The write side
      count, replays stale headers and                  restarts after the read side has left
      returns unspent credits.                          reset.
2     One receive that stays live stops       Serious   A renumbering pass rewrites the live        ``+test=wrap``              passes
      posting once the stamps wrap to its               stamps as a run in posting order.
      epoch, with the list nearly empty.
3     A compaction write lands around a       Serious   The move is abandoned when the search       ``+test=compaction``        passes
      winner not yet known (hit in row 63):             arrives, and compaction writes nothing
      a later entry is written ahead of it,             until the consume or release.
      or the write pointer lands on it.
4     A row shift moves entries to other      Serious   Each entry moves with its handle word in    ``+test=compaction``        passes
      handle macros. A hit on a moved entry             the same cycle, two entries at most, so no
      reads a stale handle word, so the                 handle buffer exists.
      wrong slice wins and the wrong epoch
      counter is decremented.
5     An insert written at the tail after     Serious   Inserts wait while the row that holds tail  ``+test=compaction``,       passes
      compaction read that row lies inside              or tail - 1 is read or buffered. The pass   ``+test=full``
      the hole interval and is overtaken or             ends with tail = wp.
      overwritten.
6     With one insert queue backed up, a      Serious   Each search has a cut. The slice writes     ``+test=order``,            passes
      later post in another slice is                    its held inserts before the first row       ``+test=workload``
      searchable while an earlier one is                read, and the merge treats winners at or
      not.                                              above the cut as misses.
7     A threshold above the hole count with   Serious   A full slice with a hole starts a pass      ``+test=full``,             passes
      every slice at its tail. No pass                  whatever the threshold.                     ``+test=config``
      starts, and the write that would lower
      the threshold waits behind the stalled
      post.
8     The row-wide compaction shift needs     Serious   Two move lanes, and the row data stays in   Slice routing record        passes
      about 1,166 wires per channel opening             its search channel (change D9). Write
      against about 737 tracks.                         buses, candidates, selects and hit bits
                                                        leave through the opening or the routing
                                                        gaps between macro rows (change D15).
9     A balanced clock tree at the east pin   Serious   The port budgets count from the mean clock  ``make measure-clocks``,    fails
      leaves the posting and result outputs             arrival, and the east port registers and    sign-off slack (third
      short of their 238.5 ps budget.                   retiming stage stay on the balanced trunk   sign-off record)
                                                        (change D14), 8.0 ps from that mean at SS
                                                        against 37 ps, so the trunk insertion is
                                                        not taken from the budget. Their pins lie
                                                        within 15 um of the spine. The plan's 60
                                                        ps branch is withdrawn. Sign-off still
                                                        reads -14.1 ps of setup at SS on the
                                                        posting link inputs.
10    A synchronously reset ``post_ready``    Serious   The handshake outputs are ANDed with the    ``+test=reset_core``,       passes
      stays high after the reset pin falls,             reset synchronizer output, which falls      ``+test=reset_both``
      so a transfer completes into logic in             with the pin.
      reset.
11    A valid bit set and cleared in one      Minor     The set wins.                               ``+test=compaction``,       passes
      cycle loses a receive that stays in                                                           slice pipeline model
      its slot.
12    Credit return blocked during a core     Minor     Credits follow FIFO reads only.             ``+test=reset_core``        passes
      reset loses the credit of a read made
      just before it. Sixteen such resets
      stop the header link.
13    A mask write of 0 disables every slice  Minor     Such a write is ignored.                    ``+test=config``            passes
      and hangs posting behind it.
14    Clock gates closed during reset keep    Minor     Every gate on a group with a reset is       Reset check (``make         passes
      the synchronous reset from the valid              enabled while that reset is asserted.       reset-sim``)
      bits.
15    The plan's 132 x 122 um slice reaches   Minor     The outline is derived from macro and       Floorplan record            passes
      62% only at 0.093 um2 per cell.                   synthesized cell area at 62%.
16    W = 8 with a rebanked handle store      Minor     No fault. The handle store is not           none, no design change      closed
      would give 320 macros.                            rebanked, so W = 8 gives 96 macros.
17    The placed-cell sum of 267,000 did not  Minor     Corrected to 258,000. The first synthesis   First synthesis record      passes
      follow from the estimates.                        count sets the size.
====  ======================================  ========  ==========================================  ==========================  ========

2 Second review and later changes
=================================

Six further failing cases were found in the plan with the first fixes
applied (R1 to R6). Decisions 7 to 16 of the Headford-TMU specification,
section 13, changed the architecture afterwards, and the rows marked D give
the failing cases that they could cause and why the design holds or what
remains open. D9, D10, D12, D14, D15 and D16 are decisions 9, 10, 12, 14,
15 and 16. Decision 13 is finding M1 of section 3. Decision 11 changes no
protocol, and the runs ``+test=reset_core`` and ``+test=reset_both`` cover
it.

Rows D12 and D16 cover the two RTL changes after the RTL freeze at commit
c37aaca: the output buffers' ready in the last gate (commit 48ae95b, from
the setup report of the routed top) and the exchange register (commit
4fb3a80, from finding 19 and the slice route reports). Finding 19 asked
for the exchange register before it was written. No review of either
change by reviewers outside it is recorded, so these rows give the failing
cases with the checks that were run.

====  ======================================  ======  ============================================  ==========================  ========
No.   Case                                    Fault   Resolution                                    Test or run                 Status
====  ======================================  ======  ============================================  ==========================  ========
R1    A post is stamped while no tail slot    Yes     A stamp is assigned only with a reserved      ``+test=full``, protocol    passes
      is free. A search then waits for an             tail slot. A post waiting at the port is      model
      insert that needs a consume, which              ordered after the search.
      needs the search, so searches stop.
R2    The cut is taken at the west end two    Yes     The cut travels with the key. Winners at or   ``+test=order``,            passes
      stages from the stamps, so a newer              above the cut count as misses, and inserts    ``+test=workload``,
      receive can beat an older one.                  below the cut are written before the first    protocol model
                                                      row read.
R3    An insert just after the last row read  Yes     Valid bits are captured at the SRAM read      ``+test=compaction``,       passes
      makes stale SRAM data valid in the              edge and go with the read data to the         slice pipeline model
      compare, because the valid bits were            compare. The next search's first read
      applied two cycles later.                       follows the previous consume's clear.
R4    Renumbering misses entries that         Yes     The pass writes all queued inserts, abandons  ``+test=wrap``, protocol    passes
      compaction is moving or that are still          the move and holds compaction until the       model
      queued.                                         counters are reloaded.
R5    An asynchronous reset assertion         Yes     Internal resets assert and release            ``+test=reset_core``,       passes
      corrupts state that must survive: FIFO          synchronously. ``fifo_read_reset`` stops      ``+test=reset_fabric``,
      read pointer flops miss setup, or a             reads before the pointers clear, and the      ``+test=reset_both``,
      pointer enable comes from logic in              asynchronous edge drives only the handshake   reset check
      reset.                                          gates.
R6    Compaction holding the tail row, a      Yes     The move is abandoned when the search         ``+test=compaction``,       passes
      queued insert and a launched search             arrives, so the search never waits for        protocol model
      wait for each other.                            compaction, and inserts wait only while the
                                                      tail row is read or buffered.
D7a   Two lanes need one macro in the same    No      Slots wp and wp + 1 lie in adjacent columns,  Macro and handle port       passes
      cycle.                                          so they use different search and handle       assertions in every run
                                                      macros. The two source handle words of a
                                                      pair lie in different handle macros.
D7b   A move holds a handle word read before  No      An abandoned move drops the row buffer and    ``+test=wrap``              passes
      a renumbering pass rewrote it.                  the move queue, and the next move reads the
                                                      handle store again.
D7c   Compaction gets only two cycles         Yes     Change D10. Compaction reads in the consume   Slice compaction record     open
      between the consume and the next                wait and writes at edges 78 and 79, at most
      search, less than one move needs, so            four entries per search. The record measured
      under back-to-back full searches a              about 3.5 entries per interval at one search
      pass stops advancing and posting into           every 76 cycles before the exchange
      a full slice stalls.                            register. With the register a second write
                                                      cycle across the channels falls after the
                                                      next search (D16), and the bench of the
                                                      record is not in the repository, so the
                                                      present rate is not measured.
D7d   The lane crossbar overloads the spine   No      Change D9 keeps row data in its channel, and  Slice routing record        passes
      band cut between the two search                 change D15 adds three routing gaps across
      channels.                                       the macro columns. The slice routes with 0
                                                      violations.
D8a   A slice stops at a hit at or above the  No      Slot order is posting order, so an entry      ``+test=order``, protocol   passes
      cut while an older visible entry lies           behind the hit is newer.                      model
      in a later row.
D8b   A slice stops at its tail row before    No      The held inserts are written before the       ``+test=order``, protocol   passes
      an insert below the cut is written.             first row read.                               model
D8c   Drained inserts push the last row read  Open    The bound holds where drained inserts plus    ``+test=workload``          passes
      past edge 67, so the result misses 76           rows read are at most 64, which includes
      cycles.                                         every full slice. Otherwise it is a case of
                                                      contention with posting. The full-list
                                                      workload met no such search.
D9    Channel-local datapath. The insert and  No      An insert and a compaction write never fall   ``+test=compaction``,       passes
      lane 0 share a write bus and meet in            in one cycle. The hit register loads only on  ``+test=workload``,
      one cycle, a compaction read loads the          search reads and the row buffer only on       per-macro and
      hit register, or a lane takes its               compaction reads. Each lane picks by the low  insert-or-move assertions
      entry from the wrong channel.                   column bits in the channel and by the high
                                                      bit between channels. Port timing is
                                                      unchanged.
D10   Compaction reads before the consume. A  Open    The consume drops the entry from the          ``+test=compaction``        passes
      row read in the wait holds the winner,          buffered valid bits, the pick and the move
      and the move writes it back after the           queue, and writes start only after the
      consume. An insert in the wait lands            consume. The tail hold covers a row read in
      in the buffered tail row.                       the wait. The protocol and slice models keep
                                                      compaction quiet in the wait, so this path
                                                      is not model-checked.
D12   Ready in the last gate. The next state  Open    The occupancy flags and read pointer take     ``+test=backpressure``,     fails
      formed with and without a transfer              the state with a transfer when the port's     ``make sim``, sign-off
      loses or repeats a word where a push            ready is high and the state without one       slack (third sign-off
      and a transfer meet, or the ready path          otherwise, and the entries are written by     record)
      still misses setup at SS or hold at             the push alone. The function was checked by
      FF.                                             simulation only, in the runs of ``make
                                                      sim``. The flow's setup at SS went from
                                                      -37.5 to -7.3 ps on the same slice views.
                                                      Sign-off of the build of commit fda4584
                                                      reads hold -7.0 ps at FF from ``res_ready``
                                                      to ``u_result_buffer.full``.
D14   East ports on the trunk. The trunk      No      Sign-off counts the port budgets from the     ``make measure-clocks``     passes
      insertion of up to about 630 ps is              mean clock arrival, so the trunk insertion    (third sign-off record)
      taken from the 238.5 ps port budget.            is not taken from the budget. The plan
                                                      withdrew its 60 ps east branch, and the port
                                                      registers stay on the balanced trunk, 8.0 ps
                                                      from the mean at SS against 37 ps in the
                                                      build of commit fda4584. Their insertion
                                                      delay at each corner is in the Headford-TMU
                                                      specification, section 9.1.
D15   Routing gaps between macro rows. The    Yes     Gaps of 2.16 um and a 30 um band fit within   Slice exchange register     passes
      gaps make the slice taller and break            the 62% sizing, so the slice stays 10 um      record, section 5,
      the 2:1 top or its 12 um channels, or           wider than high at 133.434 x 123.660 um       floorplan check, sign-off
      a cell lands in a gap row with no tap.          (61.9%). The top is 574.560 x 287.280 um      placement and goals (third
                                                      with 10.422 um channels. The gaps between     sign-off record)
                                                      search macros have a hard blockage and no
                                                      tap cells. With the taps removed between the
                                                      handle macros as well, 317 cells had no tap,
                                                      so that space keeps cells and taps. In the
                                                      build of commit fda4584 the floorplan check
                                                      passes with that space as a gap with taps,
                                                      and sign-off finds no cell more than 24.7 um
                                                      from a tap (at most 30).
D16   Exchange register. A write across the   Open    A write across the channels waits until the   ``+test=compaction``,       open
      channels takes an entry loaded for              register was loaded in the previous cycle     ``+test=workload``,
      another queue head, the register slows          with the row buffered and the same source     exchange assertions,
      searches past 76 cycles, or its extra           columns. The assertions                       sign-off mutants (third
      cycle stalls compaction.                        ``exchange_current0`` and ``_1`` compare      sign-off record)
                                                      each such write with the present pick, and
                                                      fired in a copy of the RTL without the wait.
                                                      Hits and columns keep cycle 69, and the
                                                      full-list workload figures stay at 75.
                                                      The compaction rate with the register is not
                                                      measured (D7c). The sign-off mutant runs
                                                      leave the assertions out, and the top's draw
                                                      leaves ``exchange0[87]`` stuck at 0
                                                      uncaught, with no better test yet.
====  ======================================  ======  ============================================  ==========================  ========

In the Fault column, Yes means the case failed against the plan or an earlier
form of this design, No means the design cannot fail that way, and Open means
that the design holds as described but a figure or a check named in the row
is still missing or failing.

3 Findings of the protocol models
=================================

The Murphi models of the matching protocol found the five cases below while
checking the fixed design. Each is resolved in the RTL and covered as listed.

====  ========================================  ============================================  ==========================  ========
No.   Finding                                   Resolution                                    Test or run                 Status
====  ========================================  ============================================  ==========================  ========
M1    Epoch wrap. The stamp base search began   The base search starts after the epoch of     ``+test=wrap``, protocol    passes
      after next_stamp's epoch, so with         the last stamp given out, and a cut equal to  model
      next_stamp on the first stamp of a live   the base covers every live entry
      epoch it found the newest epoch first. A  (Headford-TMU specification, section 4.4).
      search launched there had a cut equal to
      the base, which hid every receive.
M2    Drain snapshot counting. A count of the   The count is the queue after that insert      ``+test=order``, slice      passes
      queue taken before the insert written in  plus the insert input register.               pipeline model
      the arrival cycle leaves the drain
      waiting for an insert already written.
M3    Valid capture point. Valid bits sampled   Valid bits are captured at the read edge.     ``+test=compaction``,       passes
      at the compare stage let an insert after  Taking them at the row register would also    slice pipeline model
      the row read validate stale data.         be safe, because inserts resume only after
                                                the last row read.
M4    Handle write timing. A handle word        The search word and handle word of an insert  ``+test=compaction``,       passes
      written one cycle after its search word   or a moved entry are written in one cycle.    slice pipeline model
      can slip past a later winner read.
M5    Tail hold. An insert that lands in the    Inserts wait while the row that holds tail    ``+test=compaction``,       passes
      buffered row holding tail - 1 is left     or tail - 1 is read or buffered.              ``+test=full``, protocol
      above the new tail when the pass ends.                                                  model
====  ========================================  ============================================  ==========================  ========

The wrap run sends matching headers in the state of M1: a spare receive
matched there, and a second header matches the newest receive, one stamp
below the cut, checked against the reference model with its stamp. Putting
back either half of the M1 fault makes the wrap run fail (surviving
mutants record in runs/, sections 2 and 4).

4 Review of the outline and closure changes
===========================================

The plan was changed at the RTL freeze, after the first full layout pass,
in four parts: the planned size, a die area goal at both levels with the
slice laid out again at 62 %, the withdrawn east clock branch, and the chain
order with both clocks timed together in shift mode. These changes were
reviewed from the requirements and the changes alone, outside the work on
them, and the review reported findings 18 to 20 (Design review of the
architecture plan, section Review of the changes at RTL freeze). It found
no fault in the withdrawal of the branch or in the chain order. The items
C1 to C15 of the closure work follow the findings. No review of them is
recorded.

====  ======================================  ======  ============================================  ==========================  ========
No.   Case                                    Fault   Resolution                                    Test or run                 Status
====  ======================================  ======  ============================================  ==========================  ========
18    The 16,400 um2 slice goal leaves no     Yes     The goal is 16,700 um2. The slice with the    Floorplan log of each       passes
      room for tap cells and an exchange              exchange register starts at 61.9 % in         attempt, sign-off goals
      register at 62 %.                               133.434 x 123.660 um (16,500 um2).
19    A register stage on the candidates      Yes     Only the compaction exchange is registered    ``+test=workload`` (full    passes
      makes the interval 77 cycles.                   (D16), and hits and columns stay in cycle     list), sign-off goals
                                                      69. The full-list workload reads 75 and 75
                                                      cycles.
20    The plan's top outline was 580 x 290    Yes     About 576 x 288 um in the plan. Built:        Top floorplan log           passes
      um, over the 168,000 um2 goal.                  574.560 x 287.280 um (165,060 um2) from
                                                      133.434 x 123.660 um slices, 10.422 um
                                                      channels and a 39.96 um spine.
C1    The slice at 62 %: nets between the     Yes     Three attempts. Gaps on the middle columns    Slice arrangement, narrow   passes
      search channels cross the middle                only: 13,563 tracks over. The exchange        and exchange register
      macro columns at mid-height.                    narrowed to one entry a way: 9,031 to         records
                                                      10,596. The exchange registered in the band
                                                      with gaps of 2.16 um: routed, 0 violations.
C2    East port hold misses of 1.2 to 1.4     Yes     The repair times SS, TT and FF and takes      Closure at the 62 %         fails
      ps, and paths that move by tens of ps           fine SLVT-to-LVT steps, and the output        outline and third sign-off
      with the placer's draw.                         buffers' ready selects in the last gate       records
                                                      (D12). Registers placed by script at the
                                                      east edge lost 5.5 and 43.8 ps of setup and
                                                      were not adopted. Sign-off of the build of
                                                      commit fda4584 reads hold -7.0 ps at FF and
                                                      setup -14.1 ps at SS on the port paths.
C3    Four open nets after the repair with    Yes     A swap inside the router's incremental        Closure at the 62 %         passes
      the TT corner.                                  session dropped the cell's wires. Swaps now   outline record
                                                      follow the last route, and dropped nets are
                                                      routed again.
C4    The slice view's -0.24 ps minimum       Yes     On the old slice neither a later clock for    Closure at the 62 %         passes
      period at the top.                              the gate nor an earlier one for its launch    outline and third sign-off
                                                      register was possible. The slice at 62 % of   records
                                                      commit fda4584 closes with +9.0 ps at SS in
                                                      the flow, and sign-off of the top reads its
                                                      view's minimum period with +9.0 ps of slack.
C5    The top's scan segment came before      Yes     Each chain runs through slices 0 to 7 and     Top scan chain order        passes
      slice 0 and rewired a slice pin.                then the top's own segment. Sign-off's equiv  record, sign-off equiv and
                                                      and rtl pass, also in the build of commit     rtl
                                                      fda4584.
C6    Shift mode cut hold between the two     Yes     Both clocks share period and waveform. Hold   Top scan chain order        passes
      clocks, so the lockup latch was never           is cut only on paths that the held scan       record
      hold-checked.                                   enable deselects, each written out.
C7    Flat timing counted the slices'         Yes     The flat run takes the reference register of  Own checks record, third    open
      registers into the port reference.              a top-alone session and reports the paths     sign-off record
                                                      between the slices and the spine apart.
                                                      Those paths pass, and the check fails on the
                                                      top's own port paths (-13.8 ps of setup at
                                                      SS in the build of commit fda4584).
C8    The east branch check held the          Yes     The limit and its pending row are gone. The   ``make measure-clocks``     passes
      withdrawn 60 ps branch.                         port registers' distance from the mean
                                                      stays, with their insertion per corner.
C9    The workload read 19 of 64 rows.        Yes     Every slice is kept full, and the run's       ``+test=workload``          passes
                                                      figures read 75 and 75 cycles.
C10   Surviving mutants of the second         Open    Of mutants 1 to 15 of the surviving mutants   Surviving mutants record,   passes
      sign-off draws, the cut filter mutant           record, 1 and 4 are caught by new cases and   sign-off mutants (release
      among them.                                     9 by the tail run. Mutants 2, 5, 6, 8, 10,    record)
                                                      11 and 14 are argued equivalent at the
                                                      ports, with no proof. Mutants 3 and 7 are
                                                      caught only by the wrap run, 13 and 15 by no
                                                      bench check, and the cut filter mutant 12 by
                                                      nothing. A case in the compaction run moves
                                                      every bit of the exchange word across the
                                                      channels, and the top's draw catches 26 of
                                                      30 (86.7 %, at the bar).
C11   The slice's scan enable net missed      Yes     The repair stage reads slew with the case     Closure at the 62 %         passes
      the slew limit at 0.346 ns, since the           ports free, and swaps the driver for its      outline, section 7;
      flow's timer reads no slew on nets              SLVT twin after the last route (0.306 ns at   slice sign-off (release
      held constant by case analysis.                 sign-off).                                    record)
C12   The top's LVS short and M5 spacing      Yes     The slice abstract's pin windows stop at      Closure at the 62 %         passes
      markers at the slice edge.                      each pin's depth; they opened two pitches     outline, sections 8 and
                                                      below it, where the slice keeps wires of      11; top sign-off (LVS)
                                                      other nets.
C13   The top's input port paths fit between  Yes     Input delays count from each corner's mean    Closure at the 62 %         passes
      setup at SS and hold at FF with a few           arrival in sessions of one corner; the        outline, sections 9 and
      ps to spare.                                    repair stage reads them as sign-off does and  10; top sign-off (slack)
                                                      balances each with a chain of SLVT BUFx12f.
                                                      Outputs keep the reference register, the
                                                      more favourable reading for them.
C14   The top's drop put each slice's         Yes     Sign-off reads a copy of the slice abstract   Closure at the 62 %         passes
      current through one via stack per               with each supply strap cut at the 0.54 um     outline, section 12; top
      strap (9.6 %).                                  rail pitch; the flow keeps whole straps.      sign-off (ir)
C15   V0.M1.AUX.3 inside every slice copy:    Yes     Open. A slice routed without M1 signal        Closure at the 62 %         fails
      an M1 segment joins two V1 cuts over            wires passed its sign-off, but the top on it  outline, section 13; top
      a cell's own V0.                                missed the slice to merge paths by 5.7 ps.    sign-off (drc)
====  ======================================  ======  ============================================  ==========================  ========

5 Review of the top closure plan
================================

The architecture plan's section on top closure moved the top's closure
into the design: one reading of the port budgets, registers at the east
ports, a shallower merge, a shorter clock tree, no M1 signal wires, a
whole-die DRC stage and hand-off models within 1 ps. The review of that
section reported findings 21 to 25 (Design review of the architecture
plan, section Review of the top closure plan). The first table gives each
finding, its resolution and the run that covers it. The second gives the
items of the closure work that follow from the plan, C16 to C27. Runs
are named by their record in runs/, chiefly the top closure record, and
the release run is that of release 1.2 (``release_1_2.rst``).

====  ========================================  ============================================  ==========================  ========
No.   Failing case                              Resolution                                    Test or run                 Status
====  ========================================  ============================================  ==========================  ========
21    With nothing between a port register and  The reset AND gate stays between the          ``+test=reset_edges``;      passes
      its port buffer, ``post_ready`` stays     ``post_ready``, ``res_valid`` and             top sign-off (slack)
      high for the edge after ``core_rst_n``    ``unx_valid`` registers and their port
      asserts.                                  buffers, inside the 10 ps margin.
22    A relative stamp formed in the slice has  Not applicable. The relative stamp stays in   ``+test=renumber_wrap``     passes
      no reference in the renumbering pass, so  the top, whose epoch tables are loaded from   (make sim)
      a stale cut writes a wrong order.         the base of each search or pass; the run
                                                drives live entries from 0x6000 past the
                                                wrap with a cut near 0x5F00.
23    Port registers without clock gates break  The main and skid registers keep their        Cell mix, power of the      passes
      clock gating throughout.                  gates, enabled by a push or a held skid       full-list workload
                                                entry; the ready select stays on D.
24    Dropping the merge bypass adds a search   The bypass is kept as a late pick between     ``+test=workload``:         passes
      cycle (sustained interval 77).            new and held winners; no cycle is added.      figures 75 and 75
25    The top's own cells are routed with M1    Both levels' detailed routes and the repair   Floorplan check; sign-off   passes
      open, so the V0.M1.AUX.3 class stays      stage start at M2; neither level draws an     (drc, routing) at both
      possible there.                           M1 wire, and the marker is gone.              levels
====  ========================================  ============================================  ==========================  ========

====  ========================================  ============================================  ==========================  ========
No.   Case                                      Resolution                                    Test or run                 Status
====  ========================================  ============================================  ==========================  ========
C16   The outputs counted their budgets from a  Every top port budget counts from the mean    Top closure, section 2;     passes
      reference register; read from the mean,   at the corner in session; the top reads its   top sign-off (slack)
      the result link outputs missed by         constraints again on wires. The slice keeps
      21.9 ps.                                  its reference register, the stricter
                                                reading on its outputs.
C17   ``res_data`` left through the read        Main and skid registers, the ready on the     Top closure, section 3;     passes
      pointer's select, and the ready reached   last multiplexer only (kept next-state        ``+test=handshake``
      the data through a reset and enable       words), data registers without reset.
      gates.
C18   The first merge stage took 14 to 16       Epoch tables, held fields, tree compares,     Top closure, sections 4     passes
      gate levels (+0.4 ps at SS).              late pick by ``win_valid``.                   and 8
C19   The credit update added through a ripple  Parallel prefix adder.                        Top closure, sections 4     passes
      of eight full adders.                                                                   and 8
C20   A port take and a freed credit of one     Both count.                                   ``+test=handshake``         passes
      buffer in one cycle counted as one.
C21   The clock insertion is most of a period.  Trunk and slice tree measured; six slice      Top closure, section 6      open
                                                tree settings and a trunk on M5 to M7 gave
                                                no shorter insertion at the registers.
C22   The whole-die DRC stage.                  Built (``make drc-slice``, ``drc-top``) and   Whole-die DRC stage         fails
                                                left out of make signoff's default parts;     record
                                                no run finished.
C23   Flat timing read only the flow's          Also reads sign-off's extraction; both run    Top closure, section 7      passes
      extraction and failed by 8.2 ps.          in make signoff.
C24   165 east arcs of the top's Liberty were   Link port tables timed again on the routed    Hand-off record, sections   passes
      over 1 ps from the routed top.            top, from the same parasitics.                4 and 5
C25   The top's mutant draw left survivors,     The order and config runs catch draw          Surviving mutants record,   passes
      four of them new in the changed RTL.      mutants 6 and 17; 11 and 97 are argued        sections 9 and 13; top
                                                equivalent from reset (proofs from reset      sign-off (mutants)
                                                undecided, Surviving mutants record,
                                                section 14); the draw passes at 86.7 % and
                                                70 %.
C26   Sign-off's budget reference sat after     Traced to sign-off's own extraction, 12 to    Clock measurement record,   passes
      the measured mean.                        13 ps later at the clock sinks.               section 5
C27   Three M3.S.6 markers on slice edges that  The slice abstract blocks the supply via      Top closure, section 9;     passes
      face the spine (release 1.1).             landings beyond its outline (M3 and M4);      top sign-off (drc)
                                                the top drawn again on it has none.
====  ========================================  ============================================  ==========================  ========

6 Review of functional ECO 1
============================

The architecture plan's section on functional ECO 1 adds the reserved-tag
match rule as an ECO on the release 1.2 layout. Its review reported
findings 26 to 30 (Design review of the architecture plan, section Review
of functional ECO 1). The first table gives each finding, its resolution
and the run that covers it. The second gives the items of the ECO work,
E1 to E5. Runs are named by their record in runs/: the ECO bench record
(``eco1_bench.rst``), the ECO stage record (``eco1_stage.rst``), the ECO
DRC record (``eco1_drc.rst``) and the release 1.3 record
(``release_1_3.rst``). The statuses are those of release 1.3. Release 1.4
builds the rule from the RTL in a new layout of both levels, so the ECO
stage, its frozen tables and the DRC comparison of row 29 have no
counterpart in it (section 7).

====  ========================================  ============================================  ==========================  ========
No.   Failing case                              Resolution                                    Test or run                 Status
====  ========================================  ============================================  ==========================  ========
26    A wildcard post storing tag 0xFFFFFF      The model writes the rule as a select on the  ``+test=wildcard`` on the   passes
      matches a header of tag 0xFFFFFF under    wildcard. Seven bench cases, each with an     patched copy; ``make
      the wrong rule ``tags equal | (wildcard   older wildcard post that stores the           eco-bench-probe``; ECO
      & ~key[23])``, and no listed case tells   reserved header's tag; a coverage count of    bench record
      the two rules apart.                      such searches that fails at zero.
27    Slice views written over release 1.2's    Everything the ECO writes lies under          ``make signoff`` (base and  passes
      bind the base top to a GDS its slice run  ``build/eco1``; the ECO top reads the         ECO configurations)
      did not pass, and an ECO top reading      patched copy and the ECO slice views and
      ``rtl/`` holds another slice RTL.         names the slice's ECO run (``slice_run``).
28    Placing about 32 gates removes start      Only fillers under the new gates go, and      Slice ECO sign-off          passes
      cells, a full refill adds more than 64,   only the remainders of cut fillers are        (frozen, goals)
      and a moved cell is not read by the       filled again; no start cell moves
      frozen check.                             (cells_moved 0, goal); 35 logic cells.
29    The ECO route could bring back M1         The routing session sets M2 as the lowest     Slice ECO sign-off          fails
      signal wires, and the ECO ran no          layer and fails on any M1 wire; the frozen    (frozen) passes; ``make
      whole-die DRC.                            table keeps M1 (the changed nets' M1-M2 vias  eco-drc-slice`` fails on
                                                excepted); the DRC stage runs on the ECO's    46 new M4.S.5 markers,
                                                slice GDS against release 1.2's.              28 on changed nets
30    The ECO's own checks left out the         ``make signoff`` runs every own check on the  ``make signoff``            passes
      four-state reset simulation, the SLVT     ECO build (``eco-check-NAME``).
      share and the other scripts.
====  ========================================  ============================================  ==========================  ========

The items of the ECO work follow.

====  ========================================  ============================================  ==========================  ========
No.   Failing case                              Resolution                                    Test or run                 Status
====  ========================================  ============================================  ==========================  ========
E1    The frozen RTL, model and bench must      Patches in ``eco/`` applied to a copy;        ``make eco-base-check``;    passes
      stay as release 1.2's, and the base       release 1.2's DEF checksums are checked on    ECO bench record
      rebuilt byte for byte.                    every build. Each new case fails on release
                                                1.2's RTL and on the wrong form.
E2    An ECO route on the routed slice          Every other net is held as special wiring     ECO stage record            passes
      rerouted 478 nets and moved their M1-M2   in a routing session of its own; the 68
      vias.                                     changed nets are routed there and spliced
                                                into the patched database.
E3    Key bit 23 taken from the compares' key   One INVx2 at the key register and a BUFx6f    ECO stage record; slice     passes
      tree slowed the compare paths (92.8 to    per channel; an inverter per channel missed   ECO sign-off (slack,
      24.7 ps); inverters per channel missed    slew or setup.                                electrical)
      slew (INVx3) or setup (INVx8).
E4    Sign-off's frozen check reads no          The start is release 1.2's routed DEF.        Slice and top ECO sign-off  passes
      database of the flow's newer schema.                                                    (frozen)
E5    Release 1.3 from one ``make signoff``     Both ECO levels SIGNOFF PASS in ``make        Release 1.3 record          passes
      run and ``signoff run --release`` at      signoff`` and under ``--release`` (commit
      both ECO levels.                          032bc4e); 32 of 34 steps pass, the DRC
                                                stage's two failing.
====  ========================================  ============================================  ==========================  ========

7 Core reset and renumbering request
====================================

Two faults of the top's RTL lost data on legal input in releases 1.2 and
1.3: a core reset alone read the header FIFO and dropped the headers queued
there, and a renumbering pass requested as the last live receive of the due
epoch was consumed started after posting had resumed. Release 1.4 mends
both and lays out both levels again from the RTL, the reserved-tag rule
included. The following table gives each item, its resolution and the run
that covers it. Runs are named by their record in runs/: the core reset and
renumbering record (``core_reset_renumber.rst``), the release 1.4 record
(``release_1_4.rst``), the launch hold record (``launch_hold.rst``) and
the release 1.5 record (``release_1_5.rst``). Item R5 is mended in release
1.5.

====  ========================================  ============================================  ==========================  ========
No.   Failing case                              Resolution                                    Test or run                 Status
====  ========================================  ============================================  ==========================  ========
R1    A core reset alone read the FIFO on       ``fifo_read`` carries ``~reset``; the read    ``reset_core`` (resets of   passes
      every edge of the internal reset: 3       pointer and the credit return no longer move  4 to 64 cycles with 14
      headers lost at 4 cycles, all 15 queued   while the core reset holds the controller.    headers queued); core
      from about 11 ns.                                                                       reset record
R2    The bench allowed six lost headers at     At most four, the oldest unanswered, read     ``reset_core``,             passes
      every core reset and reset the core only  from the FIFO before the internal reset (the  ``backpressure``,
      at the minimum length, which hid R1.      FIFO monitor in ``make sim``; port-level      ``reset_edges`` fail on
                                                bound of four elsewhere).                     the old RTL
R3    A pass requested as the last live         The request register holds until the pass     ``make race-sim`` (offsets  passes
      receive of the due epoch was consumed     reloads the stamp unit and stops dispatch     -4 to 20 at two leads);
      ran after posting resumed: repeated       itself; two assertions check it.              core reset record
      stamps, or ``reload_alone`` fired.
R4    Other levels across the spine could be    Read: takes, credit returns and launches are  Core reset record,          passes
      formed from state that changes before     events, the stamp copies sit behind the       section 2
      their consumer acts.                      hold-off, ``slice_ready`` has the queue's
                                                free entries behind it.
R5    The scoreboard guarantee (interface       A post 24 cycles in the skid buffer, with     ``queue_wait`` (1,625       passes
      specification, section 6.3) failed when   tail credit left in an enabled slice,         cases; 193 of the 1,373
      every eligible slice's insert queue was   raises ``post_wait``, which holds back the    within the guarantee fail
      full during a long search.                next launch until the post is stamped.        on the old RTL); launch
                                                                                              hold record
R6    The bench takes its stall and             Not changed.                                  not run                     open
      renumbering windows as the 40 cycles
      before the header's flit, and the
      interface now counts them after E.
R7    Release 1.4 from one ``make signoff``     Both levels SIGNOFF PASS in ``make signoff``  Release 1.4 record          passes
      run and ``signoff run --release`` at      and under ``--release`` (commit d3631da); 22
      both levels.                              of 23 steps pass, the DRC stage failing.
R8    Release 1.5 from one ``make signoff``     Both levels SIGNOFF PASS in ``make signoff``  Release 1.5 record          passes
      run and ``signoff run --release`` at      and under ``--release`` (commit 2ca0fba); 22
      both levels.                              of 23 steps pass, the DRC stage failing.
====  ========================================  ============================================  ==========================  ========
