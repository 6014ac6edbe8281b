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
vertical (V) are given where both count.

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

5. Open
-------

* No run reached detailed routing, so there is no router violation count,
  no routed slack and no sign-off figure of this layout. The flow's
  defaults still open the routing gaps (``SLICE_ROW_GAP`` 4.32 um), so the
  landed layout and its 19,703 um2 die are unchanged.
* The short edges left in one search channel (12 to 25) come from the
  channels' own vertical demand. Neither density, nor a larger region, nor
  a narrower handle channel removed them.
* Hold at FF after the tree missed by 3.1 ps in seed 4 and came to 0.0 ps
  in seed 1.
* Coverage, mutants, equivalence, scan shift and gate-level runs were not
  run on the new RTL. The exchange register carries no reset. The
  four-state runs pass with it because a write reads it only after a load,
  and the reset run checks control outputs only.
* The one-cycle wait lowers the compaction rate by an amount that was only
  counted in the bench's runs above, not measured under back-to-back
  searches.
