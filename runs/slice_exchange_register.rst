Slice exchange register
=======================

1. Cause
--------

Without routing gaps, at 62 % utilization, the slice ended global route
with 9,496 tracks of overflow at best, and most of it lay over the middle
macro columns at mid-height (Slice routing, sections 4 and 7). Those
nets carry the compaction exchange between the search channels: each
channel's two 64-bit candidates go to the other channel's write buses. The
exchange is off the search path, so it can take a register stage where the
hit bits and columns cannot.

2. Change
---------

The exchange now passes through ``tmu_slice_exchange`` in
``tmu_slice_row_store``. It holds the two candidates of both channels
(4 x 64 flops, no reset) behind one clock gate enabled while a row is
buffered. A lane whose source and destination columns lie in different
channels writes the registered entry. The compaction unit keeps the source
columns and a filled flag of the last load (9 flops) and holds such a write
until the register was loaded in the previous cycle with the same columns.
That costs one cycle after each change of the move queue head and none
while the head waits for a consume. Search hits and columns are unchanged.
The rules of the specification (section 6) for abandon, consume, tail and
handle reads are untouched, and their wording now covers the added cycle.

The slice floorplan places the exchange cells in a region of 16.0 x 10.8 um
in the spine band, centred on the line between the search pairs and
1.08 um above the macros. ``SLICE_PLACE_SEED`` sets the global placement
seed; empty keeps the placer's own draw, which is seed 1 below.

The following table gives the function checks of the new RTL.

================================================= ==============================
Check                                             Result
================================================= ==============================
Lint of the slice and ``tmu_top``, ``-Wall``      no warning that the landed
(with and without ``SYNTHESIS``)                  RTL does not give
``make sim`` (four-state, reset and 12 runs)      all PASS
Sign-off ``--only lock,design,bench``             design 14 of 14, bench 14 of
                                                  14, lock N/A (no lock file)
Cross-channel write without the wait (copy)       assertion ``exchange_current0``
                                                  and ``_1`` fire, the
                                                  compaction run fails with
                                                  wrong and missing hits
Synthesis                                         20,769 cells (+547), 4,434
                                                  flops (+265), 3,023.8 um2
                                                  (+91.3 um2)
================================================= ==============================

In a copy of the RTL with counters, the compaction run (seed 1, eight
slices) made 26,524 write cycles, 8,157 of them across the channels, and
waited 6,694 cycles for the exchange. The workload run made 6,803 write
cycles, 3,626 across, with 2,594 waits. Its mean search interval went
from 33.62 to 33.81 cycles (figure 34 both times). The compaction rate
under back-to-back searches (Slice compaction under back-to-back searches,
section 3) was not measured
again, because its bench is not in the repository.

3. Global route
---------------

Each run went through ``make route-slice THREADS=4 SLICE_ROW_GAP=0
SLICE_MIN_BAND=30`` (with ``SLICE_PLACE_SEED`` for seeds 2 to 7) into a
build folder of its own. The landed RTL of commit 85d5fe4 ran with the same
flow and settings for comparison. The floorplan gives 133.434 x 123.660 um
(16,500 um2) at 61.9 % for the new netlist and 132.840 x 122.850 um
(16,319 um2) at 62.0 % for the landed one. Every run stopped at the global
route, which fails while any gcell edge is short of free tracks.

The following table gives the overflow of the route log and the gcell
edges short of tracks. Overflow by place is summed from the congestion
report by ``scripts/congestion_by_place.py``, which holds the last round
only, so its totals differ from the log's by up to 2 %. Horizontal (H) and
vertical (V) are given where both count, and the handle column figure adds
the space between its two macros to the overflow over them.

=========== ======== ======= ========== ============ ============ ============ ========
Run         Overflow Short   Band H     Channel A V  Channel B V  Macros H     Handle H
=========== ======== ======= ========== ============ ============ ============ ========
Landed, 1   11,408   6,123   172        592          3,693        5,698        801
Landed, 2   11,479   6,175   251        351          3,800        5,748        840
Landed, 3   14,649   8,007   240        766          4,524        7,385        1,192
Exchange, 1 9,419    24      1,184      4,533        2,847        51           0
Exchange, 2 5,786    16      3,207      1,492        865          55           2
Exchange, 3 6,995    22      840        3,393        2,463        48           0
Exchange, 4 7,642    20      3,561      1,808        1,881        65           1
Exchange, 5 4,563    12      487        2,668        1,096        30           0
Exchange, 6 8,135    25      1,545      3,169        2,990        106          4
Exchange, 7 6,894    15      720        2,447        3,364        29           0
=========== ======== ======= ========== ============ ============ ============ ========

The register moves the exchange off the macro columns: their horizontal
overflow falls from 5,698 to 7,385 tracks to 29 to 106, and the edges short
of tracks from over 6,000 to 12 to 25. The mean overflow of seeds 1 to 3
falls from 12,512 to 7,400 (7,062 over seven seeds). The demand now stands
in the search channels' vertical tracks and in the band west of the
region, where the candidates climb to the register and its outputs come
back down. In every run the remaining short edges lie in one search
channel, and the router names it, as in seed 5:

.. code-block:: text

   [WARNING GRT-1285] 681 nets must cross the edge of the area from (16.0,
   0.0) to (33.6, 59.3) um, but at these settings the router counts 612
   tracks across it, so the route can't finish.

Seeds 1, 5 and 6 name the lower half of channel A, seeds 3 and 7 channel B,
and seeds 2 and 4 the west half of the die. In seed 1 the channels' own
nets made most of the vertical overflow there. Nets between a channel and
the exchange made 1,472 of about 41,000 net crossings of over-full edges in
channel A and 1,170 of about 29,000 in channel B.

The following trials were dropped. The region and handle channel trials
ran from copies of the flow, the densities through ``SLICE_DENSITY``.

================================================= ====== ======== =======
Trial                                             Seed   Overflow Short
================================================= ====== ======== =======
No region (about 110 of 500 exchange cells in     1      11,597   5,862
the band, 6,066 H over the macros)                2      15,399   7,890
Region 24.0 x 14.04 um                            1      19,997   69
Region 24.0 x 14.04 um                            2      11,609   44
Density 0.58                                      1      7,262    37
Density 0.58                                      2      6,414    16
Density 0.66                                      1      8,388    17
Handle channel 14.0 um, search channels wider     1      8,457    24
Handle channel 14.0 um, search channels wider     2      8,772    15
Handle channel 14.0 um, search channels wider     5      8,983    21
================================================= ====== ======== =======

4. Timing after the tree
------------------------

The following table gives the figures of the clock tree stage after its
repair, on placement wires, for the exchange runs. Setup at SS lies
within 1 ps of zero in every draw, and hold at FF reaches 8 to 10 ps in
five of seven.

=========== ========== ========== ========== ==========
Seed        Setup SS   Setup FF   Hold SS    Hold FF
=========== ========== ========== ========== ==========
1           -0.4 ps    +139.9 ps  +9.7 ps    +0.0 ps
2           +1.6 ps    +136.2 ps  +17.9 ps   +10.0 ps
3           +1.1 ps    +134.7 ps  +22.1 ps   +10.0 ps
4           -0.1 ps    +136.4 ps  +4.1 ps    -3.1 ps
5           +0.2 ps    +136.8 ps  +23.1 ps   +10.0 ps
6           -0.7 ps    +134.5 ps  +17.9 ps   +8.0 ps
7           +0.3 ps    +128.3 ps  +17.7 ps   +9.9 ps
=========== ========== ========== ========== ==========

The landed RTL gave +2.1, -30.8 and +1.1 ps at SS for seeds 1 to 3 under
the same flow. The worst path of seed 1 runs from
``u_compact.first_column[0]`` through the candidate pick and the write
multiplexer to ``wd_in`` of a search macro in the same channel. The
exchange register inputs keep 141 ps of setup slack at SS.

``doc/images/tmu_slice_exchange_placed.png`` shows the placed slice of seed
1, built from the RTL of commit 4fb3a80 and the floorplan of commit c809ce5
(``tmu_slice_global.def`` of its route stage). It was drawn by
``flow/common/draw_layout.tcl`` and reduced with ImageMagick. The exchange
region is the lighter block in the band over the middle of the search
macros.

5. Routing gaps of 2.16 um
--------------------------

At 62 % the outline leaves room for gaps of 2.16 um between the search
macro rows: the macros then span 92.88 um of the 123.660 um height, and the
band keeps 30.78 um. Each run below went through ``make route-slice
THREADS=4 SLICE_ROW_GAP=2.16 SLICE_MIN_BAND=30``, with the seed where
given, into a build folder of its own, and through ``make finish-slice``
where named. Overflow is the route log's figure at the end of the global
route. The following table gives the results.

=========== ======== ====== =========== ====================================
Run         Overflow Short  Router      Result
=========== ======== ====== =========== ====================================
Landed, 1   9,701    1      not started global route stopped
Landed, 2   8,455    0      28          violations left after routing
Landed, 5   10,607   19     not started global route stopped
Exchange, 1 4,269    0      0           the repair on the routed database
                                        left 2 violations, and extraction
                                        stopped on 4 shorts (RCX-0577)
Exchange, 2 1,056    0      1           finish not run
Exchange, 5 365      0      0           finished, 0 violations
=========== ======== ====== =========== ====================================

The landed RTL ran at 132.894 x 123.120 um (61.8 %). Summed by place, the
exchange runs keep 571 to 3,039 tracks in the band, at most 490 in a search
channel and 115 to 264 in the gaps, against 3,001 in the gaps and 3,630 in
channel B for the landed RTL's seed 1.

The exchange run of seed 5 ended the flow with +5.1 ps of setup at SS and
+18.3 ps (SS) and +8.3 ps (FF) of hold on extracted wires, 0 router
violations, 32,663 placed cells (70.8 %) and 12.3 % SLVT cells. Sign-off
(``signoff run signoff/tmu_slice.toml`` with the selection given) ran on
its layout with the following results.

================================================ ===================================
Selection                                        Result
================================================ ===================================
``--only slack``                                 PASS, 36 of 36, setup +3.2 ps, hold
                                                 +7.8 ps
``--only electrical,constrained,exceptions,``    PASS for the six checks, goals
``macros,grid,routing,goals -j 4``               ERROR because that selection
                                                 measures no die area
``--only placement,goals``                       goals PASS (``die_area_um2``
                                                 16,500); placement FAIL
================================================ ===================================

The placement check failed with the following line.

.. code-block:: text

   fail taps: 317 cells lie on a well with no tap cell (LEF class CORE
   WELLTAP): _08701_ at (112.104, 43.47), ...

Those cells sit in the handle channel at the height of the space between
the two handle macros of a column. The floorplan removes the taps of every
row that crosses a gap, and with 2.16 um gaps those rows run from the space
between the handle macros on into the handle channel, so they lost all
their taps. A first try that kept the taps under the blockage failed the
placement step's own check (34 fixed cells under a placement blockage,
DPL-0033). The floorplan now makes blockages and removes taps
only in the gaps between search macros, and leaves the space between the
handle macros to cells with their taps. The runs below repeat the gaps of
2.16 um with that floorplan.

=========== ======== ====== =========== ====================================
Run         Overflow Short  Router      Result
=========== ======== ====== =========== ====================================
Exchange, 1 2,022    0      0           finished, 0 violations
Exchange, 2 5,560    0      0           finished, 0 violations, setup
                                        -55.7 ps at SS on 495 ends
Exchange, 5 1,312    0      9           the repair on the routed database
                                        stopped on the violations
=========== ======== ====== =========== ====================================

The run of seed 1, the placer's own draw, ended the flow with +19.9 ps of
setup at SS and +11.6 ps (SS) and +10.2 ps (FF) of hold, 0 router
violations, 29,760 placed cells (69.6 %) and 12.1 % SLVT cells. Sign-off
gave placement 4 of 4 and goals PASS (``die_area_um2`` 16,500) with
``--only placement,goals``, and ``--only slack`` passed 36 of 36 items
with +27.4 ps of setup and +9.4 ps of hold. With ``--only
electrical,constrained,exceptions,macros,grid,routing -j 4`` five checks
passed and electrical failed on slew in both modes.

.. code-block:: text

   fail slew/func/SS: 32 pins over; worst u_insert.g_entry[7].u_gate.u_gate/SE
   0.3468 ns (at most 0.32), u_insert.g_entry[6].u_gate.u_gate/SE 0.3467 ns

TT and FF had 1 and 3 pins over, the worst 0.3214 ns at a channel 0 cell.
The scan enable net of the insert queue's clock gates is the main miss, and
it was not repaired.

``doc/images/tmu_slice_exchange_gaps_routed.png`` shows this routed layout,
drawn from its final DEF like the picture of section 4. The draws at the
same settings differ as much as in section 3. Two draws of three routed
with 0 violations and one of them met timing, which shows that the outline
can route, not that every draw will.

The flow's defaults (gaps of 4.32 um, 145.368 x 135.540 um) with the new
RTL and the first floorplan ended global route with 803 tracks of overflow,
detailed routing with 0 violations, and the flow at +4.4 ps of setup at SS
and +9.2 ps of hold at FF (29,722 placed cells, 58.1 %). With the present
floorplan the route stage gave 594 tracks and 0 violations, and the later
stages were not run. The landed layout has -0.2 ps and 2,702 tracks.

6. Open
-------

* No run without gaps reached detailed routing. The short edges left in
  one search channel (12 to 25) come from the channels' own vertical
  demand, and neither density, nor a larger region, nor a narrower handle
  channel removed them.
* With gaps of 2.16 um one draw of three routed clean and met timing
  through the flow at 16,500 um2. Seed 2 missed setup by 55.7 ps at SS and
  seed 5 kept 9 router violations. The flow's defaults still open gaps of 4.32 um, so the die
  stays at 19,703 um2 until ``SLICE_ROW_GAP`` and ``SLICE_MIN_BAND`` change.
  No full sign-off run was made of either layout, and the checks listed
  in section 5 are the only ones run. The clean draw fails the electrical
  check on slew (32 pins at SS, most of them the scan enable of the insert
  queue's clock gates).
* The floorplan change at the handle macros also moves cells and taps in
  the default floorplan. Only its route stage was run (594 tracks, 0
  violations).
* Hold at FF after the tree missed by 3.1 ps in seed 4 and came to 0.0 ps
  in seed 1 (section 4).
* Coverage, mutants, equivalence, scan shift and gate-level runs were not
  run on the new RTL. The exchange register carries no reset. The
  four-state runs pass with it because a write reads it only after a load,
  and the reset run checks control outputs only.
* The one-cycle wait lowers the compaction rate by an amount that was only
  counted in the bench's runs of section 2, not measured under
  back-to-back searches.
