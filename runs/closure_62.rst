Closure at the 62 % outline
===========================

1. Design
---------

The slice now holds the compaction exchange register in the spine band
and is laid out at 133.434 x 123.660 um (16,500 um2, 61.9 % at floorplan)
with routing gaps of 2.16 um (``slice_exchange_register.rst``). The top's
outline follows from the slice at 2:1. This record covers the top's port
timing, the repair stage and the slice view, from the trials that led to
the build of the closing commit. Every figure below is the flow's own,
after the repair stage on extracted wires, unless it names sign-off.

2. Top port paths
-----------------

The posting and result link inputs must fit between hold at FF and setup
at SS. With the 5 % derates on about 580 ps of insertion at SS and 360 ps
at FF, and with the port budgets counted from a reference register, a
path from ``post_data`` to its port register may take at most about 150 ps
at SS and needs at least about 60 ps at FF. Hold buffers take about twice
as long at SS as at FF, and complex gates (OA33, OA331) about three times,
so these paths have a window of 10 to 20 ps. The build of commit 8dfa697
read +1.0 ps of setup and -1.4 ps of hold at sign-off.

The following trials ran the top from placement to the repair stage in
build folders of their own (``make BUILD=build/NAME finish-top``), the
first four on the synthesized netlist and slice views of commit 8dfa697.

=============================================== ========== ========== ==========
Trial                                           Setup SS   Hold TT    Hold FF
=============================================== ========== ========== ==========
Landed repair (SS and FF)                       -3.6 ps    not timed  -0.5 ps
Repair at SS, TT and FF                         -3.6 ps    +0.2 ps    -0.5 ps
Port buffers and registers placed at the edge   -9.1 ps    -7.4 ps    -8.5 ps
Same, with the gates of each port's cone        -47.4 ps   +15.3 ps   +7.2 ps
New chain order and constraints, resynthesized  -38.3 ps   +14.7 ps   +7.7 ps
Same, synthesis margin of 150 ps on ready ports -37.5 ps   +7.2 ps    +3.3 ps
Same, synthesis margin of 220 ps                -56.4 ps   +11.6 ps   +3.2 ps
Output buffers with ready in the last gate      -7.3 ps    +6.5 ps    +2.5 ps
Same, repair hold margin of 3 ps                -3.2 ps    +4.8 ps    +0.8 ps
=============================================== ========== ========== ==========

Placing the port cells by script beside their pins took the wire out of
the input paths. A wire is as slow at FF as at SS, so it is the cheapest
hold delay there is, and without it the repair needed more buffers than
setup allowed. With the gates of the ready ports' cones placed in the same
rows, those cones stretched over 10 um and more. Neither placement was
adopted, and the ports' registers stay in the east region of the
floorplan, where the placer puts them.

After resynthesis, ``res_ready`` reached ``u_result_buffer.full`` through
four gates (AND2, OR3, OA331, NOR2), 27 to 38 ps short at SS while the path
needs hold buffers at FF. Tighter input delays for synthesis alone did not
move the port to the last gate, and the 220 ps margin made synthesis miss
that path by 142 ps and spread its structure. The RTL of the output
buffers now forms the next state with and without a transfer and lets the
port's ready select between them, which left -7.3 ps on four posting
data registers. The flow reads these ports' hold 2 to 3 ps worse than
sign-off (``own_checks.rst``, section 3), and the top is the last level,
so its repair keeps a hold margin of 3 ps instead of 8. That lets the
repair take 104 hold buffers out and swap 290 buffers to SLVT.

3. Repair stage
---------------

The repair stage times SS, TT and FF. On the top of commit 8dfa697 that
alone changed nothing (-3.6 ps and -0.5 ps, TT hold +0.2 ps), and left no
open net. The open nets came with the fine hold steps: an SLVT buffer
swapped back to LVT inside the router's incremental session lost its
wires when the session closed, and the stage stopped with four unrouted
nets (``net9727``, ``net9885``, ``net9886``, ``net10018``, the nets of two
swapped hold buffers). Routed again, two of them stayed open
(``RCX-0570``). The same cause explains the four open nets of the earlier
trial with SLVT hold cells. The swaps now come after the last route, where
a cell of the same footprint needs no new wires, and any net left without
wires when the session closes is routed again before extraction.

4. Slice view
-------------

The slice's views carry the flow's worst setup slack as their minimum
period, and the top reads it at ``u_slice_*/core_clk``. The worst path is
the winner clock gate's enable (``u_winner.u_found_gate``), from
``u_sequencer.walk_waiting`` through the search channel's hit logic. Two
fixes were tried in the repair stage and both were refused by its own
checks: a clock buffer in front of the gate moved the enable from -21.8 to
+1.0 ps, but the gated registers' paths then missed by 14.7 ps; an earlier
clock for ``walk_waiting`` gained 35.0 ps, but its own input then missed
by 21.3 ps.

On the slice at 62 % the repair closes setup with +11.1 ps at SS in the
flow (hold +11.2, +12.9 and +10.2 ps at SS, TT and FF), and the view's
minimum period is 729.7 ps against the 740.7 ps period, so the top reads
no negative slack from it.

5. Slice slew
-------------

The first sign-off run of the slice at 62 % (``build/so3_slice``, on the
build of commit 3969419) passed 27 checks and failed electrical: 28 pins
over the 0.32 ns slew limit at SS, the worst 0.385 ns at
``u_row_store.g_channel[1].u_channel/_11475_/A``. That net runs from an
INVx3 in the first search channel to loads in the second, across the
middle macro columns. The resizer in the repair stage judges slew on
placement estimates and found 2 violations there; on the extracted wires
the flow itself reads 0.397 ns. The repair stage now reads the slew
violators on the extracted wires at each round and gives their drivers
the smallest cell of their kind with at least twice the drive. The
strongest cell (INVx13) was tried first and left a short after the
reroute, so the extraction stopped.

6. Top at the new outline
-------------------------

The top at 574.560 x 287.280 um (165,060 um2) with the new slice views
missed setup at SS by 38.7 ps on 228 endpoints after the repair. The
slice's tree now spans 267 to 385 ps of insertion at SS (198 to 292 ps
before), and its clock-to-output on ``win_stamp`` rose from 351 to 442
ps. The tree builder balances the slice pin against the earliest of that
insertion, so the slice's late registers launch into the merge about
120 ps before the merge registers capture. The repair stage now moves a
slice clock pin up the tree where the paths out of the slice miss setup
(``TOP_ECO_EARLY_BLOCKS``), and clocks failing capture registers later
where their other paths allow (``TOP_ECO_LATE_CAPTURE``).

=============================================== ========== ========== ==========
Repair on the same routed top                   Setup SS   Hold TT    Hold FF
=============================================== ========== ========== ==========
Hold margin 8 ps                                -38.7 ps   +13.1 ps   +5.9 ps
Hold margin 3 ps                                -38.7 ps   +7.6 ps    +3.0 ps
Same, later capture registers                   -29.5 ps   +7.9 ps    +3.0 ps
Same, slice clock pins earlier                  -37.5 ps   +7.5 ps    +1.6 ps
=============================================== ========== ========== ==========

The last row has 68 failing endpoints against 94 and 152 in the rows
above, but its worst path, ``res_ready`` to ``u_result_buffer.full``,
again runs through four gates after synthesis (AO32, AO221, AO21, INV),
and the merge column of slices 0 and 4 keeps -26.7 ps from
``u_slice_0/win_valid`` through an eight-inverter fanout chain. These
remain open in signoff/pending.

The slice with the slew repair of commit 4cd5e0c gave new views, and the
top, synthesized again against them, is a different draw. In the clean
clone of commit fda4584 its repair ended at -16.4 ps of setup at SS on 67
endpoints, now mostly the posting link inputs and ``res_data`` outputs,
and with hold misses of -7.5, -8.0 and -6.6 ps at SS, TT and FF on the
``res_ready`` cone (``u_result_buffer.full``), where setup left no room
for a delay buffer. Sign-off read -14.1 ps and -7.0 ps on the same build
(``third_signoff.rst``).

7. Scan enable slew
-------------------

The slice of the ``make signoff`` run of commit fda4584 failed only
electrical: 25 pins over the 0.32 ns slew limit at SS in both modes, the
worst 0.346 ns at ``u_insert.g_entry[7].u_gate.u_gate/SE``. All 25 lie
on ``net53``, which a BUFx2 (``rebuffer53``) drives into 54 fF, 31 fF
of it wire, spread over 47 um of the scan enable tree. The repair
stage's timer reports no slew on a net that case analysis holds
constant, and the flow's constraints hold ``scan_en`` and ``test_mode``
at 0, so the stage never saw it. Sign-off reports it in both modes.

The repair stage now frees the two case ports while it reads and
repairs slew, and holds them again after. The flow then reads 0.355 ns
on ``net53`` (sign-off 0.346 ns). Three forms of the fix were run on the
routed slice of the same build, each from ``build/slice/route``:

=============================================== ============== ======================================
Driver of ``net53``                             Slew (flow)    Routing of the repair
=============================================== ============== ======================================
BUFx4, before the repair's route                0.204 ns       not closed: the moved neighbours left
                                                               7 to 21 violations at (33, 93) um
BUFx3, before the repair's route                0.253 ns       1 violation after the first route and
                                                               after a retry, run stopped
BUFx2 in SLVT, after the last route             0.310 ns       the repair's route unchanged, 0
                                                               violations
=============================================== ============== ======================================

A stronger buffer is wider, so the legalizer moves its neighbours and
the nets that the repair routes again change. The router then met a
crowded spot beside the first search column at (33, 93) um, far from the
buffer, which the unchanged run had passed. The SLVT twin keeps the
footprint, so the swap comes after the last route and needs no new
wires. The stage now makes that swap wherever it alone meets the limit,
and gives other drivers the stronger cell before a route, as before.
Each round's route also retries the nets that the router left with
violations before it extracts, since extraction stops on a short
(RCX-0577).

The routed slice of the third row is the routed slice of commit fda4584
with one cell swapped: its repair reports, stage figures and timing
views are byte for byte those of that build, and its flow slack is
unchanged (setup +9.0 ps at SS, hold +10.2 ps at FF). The SLVT twin
reads 0.310 ns in the flow, 3 % under the limit. The flow reads this
net 2.5 % above sign-off, which puts sign-off's figure near 0.30 ns.

8. Slice pin windows
--------------------

The top's LVS short of the fda4584 build joins ``net489`` to a wire
inside ``u_slice_3``. The GDS shows a top M6 wire along y = 123.603 um,
57 nm inside the slice's north edge (the slice uses no M6), dropping to
M5 by a VIA56 at x = 508.140 um. That track carries no pin of ``net489``.
The via's M5 pad reaches down to 123.575 um, and a slice M5 wire of
another net, rising to a VIA45, ends at 123.577 um on the same track. The
slice abstract opens a window on each pin's layer two track pitches
around the pin and two pitches below it (down to 123.480 um on M5), so
that the top's router can reach the pin at the wide-metal spacing that
it keeps from a blockage. Windows of neighbouring pins merge into a band
along the edge, and the slice's own wires of other nets reach into it.
Of 2,064 windows, 22 hold a top via pad that reaches 1 nm below a pin's
depth beside a pin of another net, ``net489``'s among them. The two
M5.S.2 markers at (250.96, 163.70) um lie in the same band of
``u_slice_5``.

One trial, in a build folder of its own with the abstract alone
changed, cut each window back to the depth of its pin, keeping the two
pitches on either side. The slice, its views' timing and the top's
netlist stay as they were; the top is placed and routed anew.

The following table compares the two tops.

==================================== ===================== ==============================
Top (sign-off, --only lvs,slack,drc) fda4584 build         Windows cut back
==================================== ===================== ==============================
LVS shorts                           1                     0
DRC markers judged                   4                     1 (V0.M1.AUX.3 inside the
                                                           slice)
Setup at SS                          -14.1 ps, 74 ends     -18.5 ps, 3 ends
Hold at SS and FF                    -4.1 and -7.0 ps      -24.3 and -16.6 ps, 72 ends
                                                           at FF
Router violations, access errors     0 and 0               0 and 0
==================================== ===================== ==============================

The new draw's repair stage read hold at FF as -1.2 ps on one endpoint,
while its finish stage and sign-off read -16.6 ps, a gap that the fda4584
build does not show and that was not traced. With the hold misses of
that draw, the cut windows were not adopted for this build, and the
short and the markers stay in the pending list with this cause.

The V0.M1.AUX.3 marker inside the slice lies in cell ``_09518_``
(OR2x2 in SLVT, mirrored), where the router's access to its pin drops
from M2 to M1 through two V1 cuts placed either side of the cell's own
V0. The slice's own deck windows do not cover that place (37 of 182
windows; 37 others with ``--seed 2`` also pass), so the slice's DRC
passes while its GDS holds this marker in every copy.

9. Top input budgets against the mean
-------------------------------------

The posting link's input paths fit between setup at SS and hold at FF
with a few ps to spare, whatever the hold delay on them. On the top of
commit fda4584, with sign-off's parasitics, ``post_data[75]`` needed 63.5
ps of hold delay at FF and could spend 138.6 ps at SS. Seven hold buffers
gave -12.5 ps of setup and +5.5 ps of hold. The sum of the two slacks
falls by each buffer's delay at SS less its delay at FF. That path was
timed with its seven buffers of each kind in turn:

=========================== ================ ================ ==================
Seven hold buffers          Setup at SS      Hold at FF       SS delay / FF delay
=========================== ================ ================ ==================
BUFx2, LVT (the build)      -12.5 ps         +5.5 ps          2.25
BUFx2, SLVT                 +15.1 ps         -1.7 ps          2.0
BUFx12f, SLVT               +24.8 ps         -1.3 ps          1.83
BUFx12f, LVT                +2.8 ps          +3.6 ps          2.1
=========================== ================ ================ ==================

The window is narrow because the port budgets counted from a reference
register (``at_mean_arrival``), whose own clock path takes the 5 %
derates: late (681.7 ps) for setup at SS and early (365.2 ps) for hold
at FF, on some 650 ps and 390 ps of insertion, with no common path credit
against the capture register. The top's input delays now add each
corner's mean register arrival to the budget (``mean_clock_arrival``,
which sign-off offers for this) and launch from the ideal edge, so the
outside clock stands at the mean. A session with several corners loaded
has no one mean and keeps the reference register, the more pessimistic
reading.

On one layout (the top of the fda4584 draw after a repair stage with
hold chains of its own, an early form of section 10), sign-off timing
only, each run in a folder of its own:

=============================================== ============== ==============
Input budgets                                   Setup at SS    Hold at FF
=============================================== ============== ==============
From the reference register                     -8.7 ps (25    +1.8 ps
                                                endpoints)
Posting link from the mean                      +39.5 ps on    +31.0 ps on
                                                the link       the link
Every input from the mean                       +11.5 ps       +5.5 ps
=============================================== ============== ==============

The outputs still count from the reference register. For them that
reading is the more favourable one: OpenSTA took the reference's late
arrival as the outside clock for setup. On the layout of section 10, the
result link's worst output read +21.5 ps of setup at SS from the
reference register and -21.9 ps from the mean (64 of 204 output
endpoints under zero; hold +110.3 ps and +66.9 ps). This is listed as a
weakness in the README.

10. Top repair stage
--------------------

The repair stage times with SS, TT and FF loaded, where the constraints
count the inputs from the reference register. ``flow/common/port_paths.tcl``
finds each corner's mean as sign-off does and moves the slack of every
path from an input port by the offset between the two readings (at SS,
+39.8 ps for both setup and hold on the first build). Each endpoint of
those paths gets a hold chain of its own, out of the plain hold repair:
other hold buffers in front of it are taken out, and BUFx12f in SLVT go
in or out one at a time while the worse of setup (margin 10 ps) and hold
(margin 6 ps) gains. Capture registers go to their SLVT twin where that
widens the window. On the 89 posting and result link endpoints, sign-off
read setup 2.2 to 6.9 ps better than the stage and hold 0.9 ps worse to
2.2 ps better.

Cells on paths within the setup margin at SS go to their SLVT twins
where hold allows. The new draw of the top (pin windows of section 11)
first missed setup on the paths from the slices into the merge columns:

=============================================== ==================== ==============
Repair stage                                    Setup at SS          Hold
                                                (sign-off)           (sign-off)
=============================================== ==================== ==============
Buffers to SLVT on failing paths                -18.5 ps, 2 ends     met
Logic cells too, on failing paths               -2.7 ps, 3 ends      met
Logic cells on paths within 10 ps               +0.4 ps              +8.0 ps
=============================================== ==================== ==============

The last row is the flow of commit 4689168. The slack left on the slice
to merge paths is small, and is listed as a weakness.

11. Slice pin windows at the pins' depth
----------------------------------------

The abstract's pin windows now stop at each pin's depth (section 8).
The top's sign-off of that flow (build of commit 8c3685c, in a folder of
its own) passed LVS with no short; of the four DRC markers of the
fda4584 build, the two M5.S.2 markers and the V0.M1.AUX.3 marker in the
top's own cell are gone. The marker inside the slice stays.

12. Supply pins of the slice abstract
-------------------------------------

Sign-off's drop analysis feeds a hardened block's current into the grid
at the middle of each of its supply pin shapes. The abstract had one
shape per M5 strap, the whole height of the slice, so each slice's
current went in at 26 points a net. The slice's M2 rails join each strap
at every 0.54 um. With the abstract alone cut into one shape per rail
pitch, the release build's top (commit f4af8a7) read 1.003 % (7.02 mV)
in place of 9.649 %, with each slice at the power of its own run. The
views now write that copy (``tmu_slice_cut.lef``), and sign-off reads it.
The flow keeps whole straps: with cut shapes the grid generator placed
M6-to-M5 vias to the slices only within one shape, and the placed grid
held 8,421 such via lines in place of 11,435.

13. Trial without M1 signal wires
---------------------------------

The V0.M1.AUX.3 marker inside the slice comes from an M1 segment that
joins two V1 cuts, 36 nm apart, on the B pin of ``_09518_``, over the
cell's own V0. The slice routes with M1 open to signal wires (8,670 M1
segments). One trial, in a worktree and build folder of its own, routed
the slice and the repair stage with M2 as the lowest signal layer, and
the top the same way:

============================================ ====================================
Level and repair setting                     Result
============================================ ====================================
Slice                                        0 router violations, no M1 wire;
                                             sign-off PASS (setup +25.3 ps, hold
                                             +9.9 ps, DRC in its 37 windows)
Top, repair setup margin 10 ps               setup -5.7 ps at SS, 1 endpoint
                                             (u_slice_4 into merge column 0)
Top, setup margin 20 ps                      setup met; hold -8.7 ps at SS on 2
                                             endpoints behind a later-clock
                                             buffer of the repair stage
Top, setup margin 20 ps, no later clock      setup -10.2 ps at SS, 12 endpoints
============================================ ====================================

The top's slice to merge paths did not close on that draw, so the trial
was not adopted; the marker stays in the pending list.

14. make signoff of commit 7503574
----------------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran in a clean clone of
commit 7503574 (build folder empty at the start). Its summary line was
"15 passed, 2 failed". The top's DEF is byte for byte the one of the
working tree runs of sections 10 to 12, and the slice's DEF is the
release build's (commit f4af8a7). The figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  tmu_slice   1432 s   SIGNOFF PASS tmu_slice: 28 passed
   FAIL  tmu_top     1587 s   SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: drc
   FAIL  flat_timing   69 s
   (every other step passes: kit, both layouts, slice views, scan shift
   at both levels, four-state reset, clock measurement, cell mix, top IR
   drop, both rebank checks, floorplan, equivalence)

Excerpt of the top's sign-off log:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as
         M1 along the direction perpendicular to the M1 length' at
         (541.66, 94.64) in tmu_top
         note: the deck ran on 337 of the die's 1682 windows

Top figures of that run, sign-off's:

====================================== ========================================
Figure                                 Value
====================================== ========================================
Setup, func, SS / TT / FF              +0.4 / +78.8 / +109.6 ps
Hold, func, SS / TT / FF               +18.5 / +16.7 / +8.0 ps
Setup, shift, SS                       +492.4 ps
Hold, shift, SS / TT / FF              +18.5 / +16.7 / +8.0 ps
Clock latency (SS), skew, slew (TT)    621.4 ps, 53.7 ps, 42.6 ps
IR drop                                1.003 % (7.02 mV), limit 2 %
Power (full-list workload, TT)         1,001.4 mW, slices 997.2 mW of it
Placed cells, SLVT share               22,033, 14.7 % (``make cell-mix``)
Router violations                      0
Mutants                                86.7 % of 30, 75 % of 20
Coverage                               97.1 % lines, 94.8 % branches
====================================== ========================================

Flat timing (``make flat-timing``, the flow's extraction) failed on setup
at SS: -8.2 ps (TNS -18.9 ps) on the result link outputs from
``u_result_buffer.read_pointer``, and -0.5 ps on the paths out of
``u_slice_7`` into merge column 3. Hold passes at every corner in both
modes (+22.7, +16.1 and +10.2 ps at SS, TT and FF). The top alone at
sign-off gives those outputs +22.3 ps. ``make measure-clocks`` put the
98 core port registers 4.4 ps off the mean at SS (limit 37 ps).

On the same layouts, ``make check-handoff`` (not part of ``make
signoff``) compared 1,128 east port arcs: 165 are more than 1 ps apart,
the worst 1.709 ps (``unx_data[98]`` rise max), all of the kind traced in
the hand-off record.
