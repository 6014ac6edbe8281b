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
