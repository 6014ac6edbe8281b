Slice compaction exchange
=========================

1. Cause
--------

Without the routing gaps the slice at 62 % utilization ended global route
with 9,077 to 18,507 tracks of overflow in the draws tried, and much of it
lay over the middle pair of search macro columns (Slice routing record,
sections 6 and 7). Those nets run between the two search channels at mid-height, where the
macros leave no horizontal track. The largest group was the compaction
exchange, in which each channel sent both lane candidates to the other
channel, so 2 x 2 x 64 = 256 wires crossed in every cycle.

2. Change
---------

Each channel now sends one 64-bit crossing entry instead of two candidates,
so 128 wires cross. The crossing entry is the lane 0 candidate when lane 0
leaves the channel, and the lane 1 candidate otherwise. A lane leaves a
channel when the high bit of its source column names that channel and the
high bit of its target column does not. When both lanes of a compaction
write would leave the same channel, the compaction unit writes lane 0 alone
and keeps lane 1 at the head of the move queue, and the next write cycle
writes it to the new write pointer. The read pointer then advances past
lane 0 only, so an abandoned move fetches lane 1 again. Two lanes that cross
in opposite directions are still written together.

The attempt was not adopted, so its RTL is kept as a patch on commit
85d5fe4 (``runs/patches/exchange_narrow.patch``), and the commit names
below refer to it and to the settings that went with it. The following
table gives the RTL changes (commit b7406bd).

==================== ==========================================================
Part                 Change
==================== ==========================================================
Channel ports        ``candidate0``, ``candidate1``, ``far_candidate0`` and
                     ``far_candidate1`` replaced by ``cross_entry`` and
                     ``far_entry``
Compaction unit      ``same_crossing`` holds lane 1 back, ``write_lane1`` is
                     low in that cycle, the head keeps lane 1, and the read
                     pointer follows the last lane written
Assertion            ``one_crossing_each_way`` in ``tmu_slice_row_store``
                     checks from the ports that no channel sends two lanes in
                     one write cycle
==================== ==========================================================

Lint with ``-Wall`` of ``tmu_slice`` and ``tmu_top``, with and without
``SYNTHESIS``, gives the same warnings as the previous RTL and none in the
changed code. The assertion was seen to fail on a copy in which
``same_crossing`` was tied low. The compaction run (seed 1) then stopped
with the assertion and 1,276 bench errors.

The following checks ran on the new RTL.

=============================================== ==================================
Check                                           Result
=============================================== ==================================
``make sim`` (four-state, reset and 12 runs)    all PASS
Sign-off, ``--only lock,design,bench``          design 14 of 14, bench 14 of 14,
(``build/so_bench``)                            lock N/A; figures 34 and 34 cycles
Workload, compaction, full and backpressure     48 runs, all BENCH PASS
runs, seeds 1 to 6, four-state
Synthesis (``make route-slice``)                20,498 cells against 20,222
=============================================== ==================================

3. Compaction rate
------------------

The compaction counts come from the testbench with a monitor that reads
``compact_write_go``, ``compact_write_lane1``, ``tail`` and ``live`` of
every slice by hierarchy and sums them over the eight slices each core
cycle. The monitor is not part of the repository, because sign-off's design
check refuses a bench that reaches inside the design. Both RTL versions ran
with the same bench and seeds 1 to 6 (``+seed``), and the following table
gives the mean over the six seeds of each run. A stall cycle has
``post_valid`` high and ``post_ready`` low.

============= ====================================== ============ ============
Run           Measure                                Previous     Narrow
============= ====================================== ============ ============
workload      entries moved                          14,400       13,335
workload      write cycles (of two entries)          7,417        9,341
                                                     (6,983)      (3,994)
workload      mean holes, all slices                 102.5        118.8
workload      peak holes, all slices, worst seed     181          201
workload      posting stall cycles                   0            0
workload      ``search_interval_cycles``, per seed   33 to 34     34
workload      ``result_latency_cycles``, per seed    34 to 35     34 to 35
compaction    cycles of the run                      166,890      171,274
compaction    entries moved                          51,765       50,407
compaction    write cycles (of two entries)          27,336       31,710
                                                     (24,429)     (18,697)
compaction    mean holes, all slices                 82.0         82.2
compaction    posting stall cycles                   14,348       18,404
full          entries moved                          321,999      321,999
full          write cycles                           169,336      170,906
full          posting stall cycles                   998          1,101
backpressure  mean holes, all slices                 38.6         38.9
backpressure  posting stall cycles                   1            1
============= ====================================== ============ ============

In the workload run the two-entry writes fall from 6,983 to 3,994. A pair
is split whenever the write pointer and both entries lie in different
halves of a row, which depends on the holes ahead of the read pointer and
is frequent at the workload's hole counts. Compaction still
keeps up there: posting never stalls and the search interval and result
latency stay at 34 and 35 cycles against the limit of 76. The mean hole
count rises by 16 %. The compaction run, which opens many holes and posts
against them, stalls posting for 28 % more cycles and takes 2.6 % longer.

4. Global route at 62 %
-----------------------

Each run below is ``make route-slice THREADS=4 SLICE_ROW_GAP=0
SLICE_MIN_BAND=30`` in a build folder of its own, with ``SLICE_PLACE_SEED``
empty (the placer's own draw), 2 and 3. The previous RTL ran from commit
85d5fe4 with the same commands and the seed setting applied. These runs
passed the seed in the placement script itself. It now comes from the router
settings (commits b99e6ac and 0829edb), and placement of draw 2 of the new
RTL, repeated that way, gave a byte-identical DEF. The floorplan sets
133.002 x 123.120 um (16,375 um2, 61.9 %) for the new netlist and 132.840 x
122.850 um (16,319 um2, 62.0 %) for the previous one. Every run stopped at
global route with overflow left, so detailed routing was not reached.

The following table gives the overflow of the route stage and the timing
after the clock tree. Hold is the worse of SS and FF.

============== ====== ========== ========== ========== ========== ==============
RTL            Seed   Overflow   Setup SS   Setup FF   Hold       Placed cells
============== ====== ========== ========== ========== ========== ==============
Previous       own    11,408     +2.1 ps    +132.4 ps  +10.0 ps   26,385
Previous       2      11,479     -30.8 ps   +137.4 ps  +10.0 ps   27,706
Previous       3      14,649     +1.1 ps    +133.5 ps  +9.7 ps    27,865
Narrow         own    9,172      +0.9 ps    +130.4 ps  +9.1 ps    27,496
Narrow         2      9,031      -79.3 ps   +133.5 ps  -64.0 ps   28,891
Narrow         3      10,596     -7.9 ps    +136.2 ps  +10.0 ps   26,726
============== ====== ========== ========== ========== ========== ==============

The congestion report of each run (``route/congestion.rpt``) was summed by
place, each gcell by its centre. The search macros stand in four columns
(x = 0 to 16.72, 33.14 to 66.58 for the middle pair, and 82.99 to 99.71 um)
up to y = 86.4 um, with search channel A and B between them, and the spine
band lies above. The following table gives the overflow in tracks.

=============================== ======= ======= ======= ======= ======= =======
Place                           Prev.   Prev. 2 Prev. 3 Narrow  Narr. 2 Narr. 3
=============================== ======= ======= ======= ======= ======= =======
Spine band                      177     255     250     111     96      185
Search channel A                717     474     894     1,945   3,162   1,950
Search channel B                4,098   4,257   5,035   1,315   1,747   2,636
Handle channel C                0       0       0       0       0       0
Over search columns 1 and 2     2,983   2,682   3,492   4,143   3,493   4,121
Over search column 0            67      67      85      212     415     236
Over search column 3            2,565   2,903   3,701   1,207   118     1,271
Over the handle macros          801     841     1,192   239     0       197
Total                           11,408  11,479  14,649  9,172   9,031   10,596
=============================== ======= ======= ======= ======= ======= =======

The narrow exchange lowers the mean of the three draws from 12,512 to
9,600 tracks, mostly in search channel B and over column 3. The overflow
over the middle pair of columns does not fall (mean 3,052 before, 3,919
after). In the run with the placer's own draw, 121 of the 189 nets with
horizontal overflow over columns 1 and 2 have pins in both channels,
against 53 of 174 before, so the remaining crossing entries and the other
nets between the channels still take the straight path at mid-height. The
router's log of that run puts the densest spot at (63.8, 47.9) um, at
207 % of what detailed routing can fill, and counts 860 nets that must
leave the west half (x below 65.5 um) against 806 tracks across its edge.
Its layers give the following overflow.

======= ========== ========== ======= ==========
Layer   Resource   Demand     Usage   Overflow
======= ========== ========== ======= ==========
M2      173,853    71,375     41 %    3,204
M3      323,848    152,117    47 %    1,677
M4      243,287    123,098    51 %    3,044
M5      449,350    135,320    30 %    1,247
Total   1,190,338  481,910    40 %    9,172
======= ========== ========== ======= ==========

The placement of that run was drawn by ``flow/common/draw_layout.tcl`` from
its global route DEF, with the overflowed gcells of the congestion report
laid over it (horizontal in red, vertical in blue) outside the flow. The
picture was not committed.

In draw 2 of the new RTL the tree clocked a search macro of channel A about
150 ps after the row buffer flop that feeds its write data. The worst hold
path at FF (-64.0 ps) is of that kind, setup at SS missed by 79.3 ps on
write data paths into the macros, and both remained after the repair that
follows the tree. The tree of that draw was not
examined further.

5. Open
-------

* No draw at 62 % comes near zero overflow, so the routing gaps remain
  needed and the flow's defaults (``SLICE_ROW_GAP``, ``SLICE_MIN_BAND``)
  are unchanged. The middle columns carry more overflow than before in all
  three draws.
* Compaction is slower: posting stalls 28 % more in the compaction run and
  the workload run holds 16 % more holes on average. The slice-level
  compaction bench of the Slice compaction record was not run again, so the
  rate per 76-cycle interval quoted in the specification (section 6) is the
  previous RTL's.
* The split adds logic from ``write_pointer`` and the head columns to
  ``write_lane1``, which selects the write data and enables of every search
  macro. The worst path after the tree of the first draw runs from
  ``first_column`` to a search macro at +0.9 ps. No run of the new RTL went
  past global route, so routed timing, equivalence, gate-level simulation,
  coverage and mutants were not run on it.
* The compaction counts rest on a monitor outside the repository.
