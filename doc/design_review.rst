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

A status of passes means that the run passed on the present RTL. The eleven
testbench runs and the reset check all passed in one ``make sim`` on the
channel-local slice RTL (slice datapath record in runs/). Fails names the
run that shows the miss, and planned means that no run exists yet.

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
9     A balanced clock tree at the east pin   Serious   The port budgets count from the mean clock  Top clock tree record,      fails
      leaves the posting and result outputs             arrival, and the east port registers and    clock measurement record
      short of their 238.5 ps budget.                   retiming stage are on the balanced trunk
                                                        within 37 ps of that mean, so the trunk
                                                        insertion is not taken from the budget.
                                                        Their pins lie within 60 um of the spine.
                                                        The plan's 60 ps branch is not met (change
                                                        D14).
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
applied (R1 to R6). Decisions 7 to 15 of the Headford-TMU specification,
section 13, changed the architecture afterwards, and the rows marked D give
the failing cases that they could cause and why the design holds or what
remains open. D9, D10, D14 and D15 are decisions 9, 10, 14 and 15. Decision 13 is
finding M1 of section 3. Decisions 11 and 12 change no protocol, and the
runs ``+test=reset_core``, ``+test=reset_both`` and ``+test=backpressure``
cover them.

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
D7c   Compaction gets only two cycles         Yes     Change D10. Compaction reads in the consume   Slice compaction record     passes
      between the consume and the next                wait and writes at edges 78 and 79, at most
      search, less than one move needs, so            four entries per search. About 3.5 entries
      under back-to-back full searches a              per interval at one search every 76 cycles.
      pass stops advancing and posting into
      a full slice stalls.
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
                                                      contention with posting.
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
D14   East ports on the trunk. The trunk      No      Sign-off counts the port budgets from the     ``make measure-clocks``     passes
      insertion of up to about 630 ps is              mean clock arrival, so the trunk insertion
      taken from the 238.5 ps port budget.            is not taken from the budget. The plan
                                                      withdrew its 60 ps east branch, and the
                                                      port registers stay on the balanced trunk,
                                                      8.9 ps from the mean at SS against 37 ps.
                                                      Their insertion delay at each corner is in
                                                      the own checks record.
D15   Routing gaps between macro rows. The    Yes     Gaps of 2.16 um and a 30 um band fit within   Slice exchange register     open
      gaps make the slice taller and break            the 62% sizing, so the slice stays 10 um      record, section 5;
      the 2:1 top or its 12 um channels, or           wider than high at 133.434 x 123.660 um       floorplan logs of the
      a cell lands in a gap row with no tap.          (61.9%). The top is 574.560 x 287.280 um      present build
                                                      with 10.422 um channels. The gaps between
                                                      search macros have a hard blockage and no
                                                      tap cells. With the taps removed between
                                                      the handle macros as well, 317 cells had
                                                      no tap, so that space keeps cells and
                                                      taps. The floorplan check was not run on
                                                      this floorplan. Its macro rule accepts a
                                                      macro only on the core edge, another macro
                                                      or a blocked gap, and the upper handle
                                                      macros stand on none of these.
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
back either half of the M1 fault makes the wrap run fail
(``runs/mutants.rst``, section 3).

4 Review of the outline and closure changes
===========================================

The plan was changed after the first full layout pass: a die area goal at
both levels with the slice laid out again at 62 %, the withdrawn east clock
branch, the chain order with both clocks timed together in shift mode, the
flat timing reference and the full-list workload. One reviewer who had no
part in the change read the requirements and the change and reported
findings 18 to 20. The items of the closure work follow them.

====  ======================================  ======  ============================================  ==========================  ========
No.   Case                                    Fault   Resolution                                    Test or run                 Status
====  ======================================  ======  ============================================  ==========================  ========
18    The 16,400 um2 slice goal leaves no     Yes     The goal is 16,700 um2. The slice with the    Floorplan log of each       passes
      room for tap cells and an exchange              exchange register starts at 61.9 % in         attempt, sign-off goals
      register at 62 %.                               133.434 x 123.660 um (16,500 um2).
19    A register stage on the candidates      Yes     Only the compaction exchange is registered;   ``+test=workload`` (full    passes
      makes the interval 77 cycles.                   hits and columns stay in cycle 69. The        list), FIGURE lines
                                                      full-list workload reads 75 and 75 cycles.
20    The plan's top outline was 580 x 290    Yes     About 576 x 288 um in the plan. Built:        Top floorplan log           passes
      um, over the 168,000 um2 goal.                  574.560 x 287.280 um (165,060 um2) from
                                                      133.434 x 123.660 um slices, 10.422 um
                                                      channels and a 39.96 um spine.
C1    The slice at 62 %: nets between the     Yes     Three attempts. Gaps on the middle columns    Slice arrangement, narrow   passes
      search channels cross the middle                only: 13,563 tracks over. The exchange        and exchange register
      macro columns at mid-height.                    narrowed to one entry a way: 9,031 to         records
                                                      10,596. The exchange registered in the band
                                                      with gaps of 2.16 um: routed, 0 violations.
C2    East port hold misses of 1.2 to 1.4     Yes     The repair times SS, TT and FF and takes      ``runs/closure_62.rst``     open
      ps, and paths that move by tens of ps           fine SLVT-to-LVT steps; the output buffers'
      with the placer's draw.                         ready selects in the last gate. Registers
                                                      placed by script at the east edge lost 5 to
                                                      40 ps of setup and were not adopted.
C3    Four open nets after the repair with    Yes     A swap inside the router's incremental        ``runs/closure_62.rst``     passes
      the TT corner.                                  session dropped the cell's wires. Swaps now
                                                      follow the last route, and dropped nets are
                                                      routed again.
C4    The slice view's -0.24 ps minimum       Yes     On the old slice neither a later clock for    ``runs/closure_62.rst``     passes
      period at the top.                              the gate nor an earlier one for its launch
                                                      register was possible. The slice at 62 %
                                                      closes with +11.1 ps at SS in the flow, and
                                                      its view's minimum period is 729.7 ps.
C5    The top's scan segment came before      Yes     Each chain runs through slices 0 to 7 and     ``runs/scan_order.rst``,    passes
      slice 0 and rewired a slice pin.                then the top's own segment. Sign-off's equiv  sign-off equiv and rtl
                                                      and rtl pass.
C6    Shift mode cut hold between the two     Yes     Both clocks share period and waveform; hold   ``runs/scan_order.rst``     passes
      clocks, so the lockup latch was never           is cut only on paths that the held scan
      hold-checked.                                   enable deselects, each written out.
C7    Flat timing counted the slices'         Yes     The flat run takes the reference register of  ``runs/own_checks.rst``     open
      registers into the port reference.              a top-alone session and reports the paths
                                                      between the slices and the spine apart.
C8    The east branch check held the          Yes     The limit and its pending row are gone; the   ``make measure-clocks``     passes
      withdrawn 60 ps branch.                         port registers' distance from the mean
                                                      stays, with their insertion per corner.
C9    The workload read 19 of 64 rows.        Yes     Every slice is kept full; 75 and 75 cycles.   ``+test=workload``          passes
C10   Eleven surviving mutants and the cut    Open    Two are caught by new cases, seven are        ``runs/mutants.rst``        open
      filter mutant.                                  argued equivalent at the ports, two are
                                                      caught only by the wrap run, and the cut
                                                      filter mutant is caught by nothing.
====  ======================================  ======  ============================================  ==========================  ========
