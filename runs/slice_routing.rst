Slice routing
=============

1. Cause
--------

With the datapath in two channel modules the slice still ended global
route with 19,663 tracks of overflow (``slice_channels.rst``, section 4).
A count of the route guides of that run by driver and load showed three
sources.

* About 450 of the 1,031 nets across the band line between the search
  pairs (x = 49 um) belonged to the valid array, which sat across that
  line.
* Read data of the lower search macros ran up the channels to row buffer
  flops in the band, and their outputs ran back down to the candidate
  choice. One clock gate served the buffers of four macros, and global
  placement drew those flops together to the gate.
* The lane choice between the channels, a level above both, was placed in
  the second channel, so the candidates of the first channel crossed the
  macro columns to reach it.

The congestion report of the route stage, summed by place, gave the
following figures.

============================== ========== ==========
Place                          Horizontal Vertical
============================== ========== ==========
Spine band                     9,498      117
Search channel 1               1,296      8,229
Search channel 2               974        10,705
Over the macro columns         391        710
============================== ========== ==========

2. RTL changes
--------------

Port behaviour and cycle timing are unchanged. The following table gives
the changes.

==================== ==========================================================
Part                 Change
==================== ==========================================================
Valid bits           ``tmu_slice_valid`` holds the 512 bits of one channel and
                     is placed inside each ``tmu_slice_channel``. Each array
                     decodes the set and clear slots of its own columns, and
                     the row read is captured in the channel at the read
                     edge. Only the slots, the read row and eight bits per
                     channel leave it.
Row buffer gates     one clock gate per search macro in place of one per four
Lane choice          each channel picks the entry of each lane from its own
                     buffer or from the other channel's candidate and builds
                     its own two write buses, so two entries still cross in
                     each direction
==================== ==========================================================

The following checks ran on the RTL now in ``rtl/slice``.

=============================================== ==================================
Check                                           Result
=============================================== ==================================
Lint of the slice and of ``tmu_top``, ``-Wall`` no warning
Slice smoke test, seeds 1 to 40, plain and      80 runs, 0 errors, output equal
random-only, with assertions                    to the previous RTL line by line
Compaction bench, 6 seeds, 4 modes              24 runs, output equal to the
                                                previous RTL
``make sim`` (four-state, 12 runs)              all PASS
=============================================== ==================================

The compaction bench reads the valid bits by hierarchy, and its copy was
changed to read the two channel arrays. No new assertion was added.

3. Floorplan changes
--------------------

Pins were placed by one call with no groups, and in one run the insert
word spread over the search pairs (x = 34 to 112 um) and drew the insert
queue after it. The floorplan now gives three pin groups a range of the
spine edge: the search key 12 um either side of the line between the
search pairs, the insert word the 22 um west of the handle pair, and the
handle, stamp and winner pins the rest of the edge over the handle pair.

In the slice views ten M5 pins overlapped or touched the slice's own M5
supply straps. The pin placement now excludes, from every strap pair
(5.4 um pitch, 0.3 um offset, 0.312 um wide), the pair and 84 nm on each
side, which is the wide-metal spacing of 72 nm and half a pin width. Pins
stay on M3 and M5, so the top's M6 offset step still finds M5 pins. The
power grid step now fails when an M5 signal pin lies within 72 nm of a
strap. It was seen to fail on the floorplan of the previous run
(``pins_on_straps 10``, exit status 1) and passes on the new one
(``pins_on_straps 0``).

Placement regions that held each channel module in its channel and the
band above it (8 um over the macro columns on either side) were tried and
dropped. The legalizer keeps every other cell out of a region, the rest
of the logic was crowded into the middle of the band, and overflow rose
to 129,376 with -205.1 ps of setup after the tree. The handle pair at the
west end, with the pin groups moved with it, was tried at density 0.62
and dropped (17,792 against 9,496, +12.2 ps of setup after the tree). The
search channel beside the handle channel then carried most of the
overflow, as channel 2 does in the present order.

4. Results
----------

Each run below went through ``make route-slice`` into a build folder of
its own. The stage stops at the global route when overflow is left, so
every row ends there. The following table gives overflow and setup at SS
after the tree. Run-to-run changes of the placement are large at this
size, so one run per setting is a weak measure (the same RTL and pins gave
9,496 to 14,162 between densities 0.62 and 0.70).

=============================================== ========== ==========
Run                                             Overflow   Setup SS
=============================================== ========== ==========
Previous RTL, ``slice_channels.rst``            19,663     +4.3 ps
Valid bits per channel                          15,487     -31.0 ps
Same, one buffer gate per macro                 11,444     -13.8 ps
Same, lane choice in each channel               15,334     +2.1 ps
Same, pin groups and strap gaps                 13,286     -33.8 ps
Same pins, lane choice above the channels       11,974     -52.0 ps
Lane choice in each channel, density 0.62       9,496      +3.2 ps
Same, density 0.66                              13,365     +2.9 ps
Same, density 0.70                              14,162     -24.9 ps
=============================================== ========== ==========

The row at density 0.62 was repeated in ``build/slice`` by
``make route-slice THREADS=8 SLICE_DENSITY=0.62`` with the same figures.
Its congestion report gives the following layers.

======= ========== ========== ======= ==========
Layer   Resource   Demand     Usage   Overflow
======= ========== ========== ======= ==========
M2      173,883    74,628     43 %    3,159
M3      324,158    157,937    49 %    1,939
M4      243,403    128,966    53 %    3,245
M5      449,135    140,271    31 %    1,153
Total   1,190,579  501,802    42 %    9,496
======= ========== ========== ======= ==========

Summed by place, the band now holds 220 of it and the search channels
3,030 vertical. The remaining 5,722 is horizontal over the macro columns,
where M2 to M4 have no tracks. About 90 nets, mostly candidates between
the channels and read data of column D to channel 2 logic placed in the
handle channel, take the straight path across the macros because the
channel mouths have no vertical tracks to spare. The run reported the
following lines.

.. code-block:: text

   [WARNING GRT-9012] 16% of the die asks for more than detailed routing
   can fill, up to 215% near (63.8, 52.4) um.
   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
   (65.5, 123.1) um: 812 nets must cross its edge, and at these settings
   the router counts 820 tracks across it.

The floorplan of that run keeps 61.9 % utilization (132.948 x 123.120 um),
the macro arrangement and all pins on the spine edge, and the slice items
of the floorplan check (``scripts/check_floorplan.tcl`` on its placed DEF)
passed all 20. Timing after the
tree is met: +3.2 ps of setup at SS, +138.5 ps at FF, +26.5 ps of hold at
SS and +10.0 ps at FF, with 25,464 placed cells (67.3 %).

5. Layer adjustments
--------------------

The route stage cuts the global router's tracks by 0.40 on M2, 0.20 on M3,
0.25 on M4 and 0.15 on M5. The database of the run above after its tree
was globally routed by a script outside the flow with
``-allow_congestion`` and other cuts. The following table gives the
overflow. Note that the first row does not match the stage (9,496),
whose route ends early when rounds stop gaining.

======== ======== ======== ======== ==========
M2       M3       M4       M5       Overflow
======== ======== ======== ======== ==========
0.40     0.20     0.25     0.15     16,720
0.40     0.10     0.25     0.05     7,049
0.40     0.00     0.25     0.00     1,866
0.30     0.00     0.15     0.00     592
0.20     0.00     0.10     0.00     593
======== ======== ======== ======== ==========

The vertical cuts are what the channels lack. A trial detailed route of
the 592 run on a copy (M1 to M5, eight threads) did not converge. Its
rounds left 54,250, 289,776 and 150,853 violations, and it rested with
44,313 after three rounds (``DRT-9910``), most of them shorts on M1
(14,649), M5 (6,700) and M3 (5,653). The same copy
routed from M2 up left 80,057. The global route without the vertical
cuts therefore promises tracks that detailed routing cannot use, and the
cuts of the route stage are unchanged.

6. Handle channel and placement draws
-------------------------------------

The placement step was given a seed (``global_placement -random_seed``)
and the floorplan two settings, the width of the handle channel and the
difference between width and height, in a copy of the flow. Each run went
from the present netlist through the route stage at density 0.62 and
stopped at the global route. Seed 1 is the flow's own draw and gave the
same placement and the same 9,496 as ``make route-slice``.

At equal channels the three draws differ by half the overflow, so the
figure of section 4 is the best of them, not a typical one. The handle
channel holds far less logic than a search channel. At 14.0 um (the least
width that still gets tap cells) the search channels grow from 16.4 to
17.7 um each at the same outline and utilization. The following table
gives overflow and setup at SS after the tree.

=============================================== ====== ========== ==========
Setting                                         Seed   Overflow   Setup SS
=============================================== ====== ========== ==========
Equal channels, 16.4 um                         1      9,496      +3.2 ps
Equal channels, 16.4 um                         2      14,773     +1.1 ps
Equal channels, 16.4 um                         3      14,364     +28.2 ps
Handle channel 14.0 um                          1      9,310      +2.3 ps
Handle channel 14.0 um                          2      10,998     -42.2 ps
Handle channel 14.0 um                          3      12,500     +5.4 ps
Same, channel 2 widened to 19.7 um              1      18,507     +1.0 ps
Handle channel 14.0 um, outline 135.0 x 121.2   1      9,077      -37.4 ps
Handle channel 14.0 um, outline 135.0 x 121.2   2      13,800     -26.2 ps
Handle channel 14.0 um, density 0.58            1      14,653     +0.3 ps
Handle channel 14.0 um, density 0.58            2      9,384      -2.2 ps
=============================================== ====== ========== ==========

The narrow handle channel lowers the mean of three draws from 12,878 to
10,936, but one draw misses setup after the tree by 42.2 ps, and none
comes near zero. Density 0.58 on top of it gave no better mean and
missed setup once. The floorplan and density of the flow are therefore
unchanged.

Summed by place, the handle channel run of seed 1 keeps 2,924 of vertical
overflow in channel 2, 3,256 horizontal over the two middle columns (the
candidate exchange) and 2,376 over the columns between channel 2 and the
handle channel. The outline bent by 4 um (channels 18.7 um, band 34.8 um)
takes nearly all overflow off the macro columns, since the wider channels
carry the detours, but channel 2 then holds 6,598 and the band 976, and
both draws miss setup. Channel 2 widened alone at the expense of channel 1
draws more logic into it and doubles the total. The vertical demand of
channel 2 and its opening is therefore the limit in every setting tried,
and the overflow over the macros is where that demand goes when the
channel is full.

The search macros' LEF obstructs M1 to M4 over the whole macro, so the
global router has no M2 to M4 capacity there and every net shown over the
columns is overflow, not a track that detailed routing would lack.

7. Routing gaps
---------------

The overflow over the macro columns comes from nets between the two search
channels, which have no horizontal track below the band. In the best run
above, 156 of the 192 nets with horizontal overflow over columns 1 and 2
were nets of the channel modules themselves, most of them between channel
0 cells and channel 1 cells, with pins at mid-height (y = 40 to 72 um).
Such a net must climb to the band and come back down, so it loads both
channels' vertical tracks over most of their height.

The floorplan now leaves a gap between the search macro rows of each
column, with a hard placement blockage over it and no tap cells in it, so
that its M2 and M4 tracks carry those nets across at mid-height. The band
keeps at least 36 um, the width stays 10 um above the height, and global
placement is routability driven. Each run below went from the same netlist
through the route stage in a build folder of its own, four threads each.

=========================== ================== ======= ============ ============= ===========
Floorplan                   Outline (um)       Util.   Overflow     Edges short   Detailed
=========================== ================== ======= ============ ============= ===========
No gaps, band 42 um         138.402 x 128.520  56.9 %  7,496        4,192         not started
Gaps of 2.16 um, band 36    138.888 x 129.060  56.5 %  7,518        2,126         stopped
Gaps of 4.32 um, band 36    145.368 x 135.540  51.4 %  2,369        0             0 violations
=========================== ================== ======= ============ ============= ===========

Routability alone took the old arrangement from 9,496 to 7,496, with
channel B still full over rows 1 to 3. Gaps of 2.16 um still left edges
short, and that run reached -683.8 ps at SS after the global route repair,
so it was stopped during detailed routing. Gaps of 4.32 um leave 2,369
tracks over on 1,675 gcell edges but no edge short of tracks, which the
router accepts, and detailed routing ends with 0 violations. The run gave
the same global route and repair figures at four and at eight threads.
These are now the flow's defaults (``SLICE_ROW_GAP``, ``SLICE_MIN_BAND``,
``SLICE_ROUTABILITY``).

The following table gives the congestion report of the route of the
build of commit f3a2844 (``build/r2``, repeated in ``build/r4`` with the
same figures), summed by place against the opening count of its
placement. The report holds 1,490 tracks of the 2,702 over capacity in the
last round, and four fifths of them lie in the three gaps across the
middle pair of macro columns, where the nets between the two search
channels cross.

=========================================== ========== ============== ===========
Place                                       Overflow   Nets (placed)  Tracks
=========================================== ========== ============== ===========
Gaps across search columns 1 and 2, H       1,175      871 at x = 54  1,557 band
Search channel B, V                         104        1,896          971
Search channel A, H and V                   75         1,544          971
Band, H                                     8          not counted    1,557
Handle channel C                            0          534            969
=========================================== ========== ============== ===========

The placement count of the openings (``place_openings.txt``) no longer
measures the limit, because it counts every net with pins inside and
outside a channel (1,556 and 1,876 against 971 vertical tracks each) while
most of them now leave through a gap.

8. Routed slack
---------------

The flow's first routed figures (+13.5 ps setup at SS) were wrong. The
router's extraction does not reach its timer unless written as SPEF and
read back, so the routed stages were timed on pin loads alone, and the
technology LEF gives vias no resistance. Sign-off timed the same layout at
-76.4 ps. With the SPEF read back and the kit's via resistances, the
flow's figure and sign-off's agree within 5 ps (-70.3 against -65.8 ps on
the next layout).

The worst paths run from the compaction lane registers (``head_lanes``,
``head_column0``, ``head_column1``) through the source column select, the
row buffer pick, the exchange between the channels and the write
multiplexer to ``wd_in`` of the search macros. Their select nets fan out
to every write multiplexer of both channels, and the exchange crosses a
gap (wires of about 80 um). The repair on the routed database resized 250
cells and removed 7 hold buffers with no gain (-70.3 to -70.7 ps).

9. SRAM clocks and the first lane column
----------------------------------------

On the routed slice the SRAMs were clocked 33 ps before the registers that
launch their write data, and several of those paths carried hold buffers.
Each SRAM clock pin loads about 25 fF, and the buffer that drives it took
the cell of the nearest leaf buffer (``BUFx4``, 101 ps). The worst path also
began with a multiplexer between ``head_column0`` and ``head_column1`` on
``head_lanes[0]``, whose output fans out to every write multiplexer of both
channels.

The RTL now keeps the first lane's column as a register of its own
(``first_column`` in ``tmu_slice_compact``), loaded with the value that
the head registers take, and an assertion checks that it always equals
the old multiplexer. The flow takes the SRAM clock buffer's cell and tree
level as settings (``SRAM_CLOCK_BUFFER``, ``SRAM_CLOCK_LEVELS``). Each run
below went from synthesis through the repair on the routed database, four
threads, in a folder of its own. Setup is the flow's figure at SS on
extracted wires, before and after the repair, and every run ended with 0
router violations.

========================================= ============ ============ =========
Setting                                   Setup before Setup after  Ends
========================================= ============ ============ =========
Old RTL, leaf cell, 3 levels              -70.3 ps     -70.7 ps     not read
Old RTL, leaf cell, 1 level               -203.4 ps    -86.1 ps     not read
Old RTL, leaf cell, 5 levels              -76.2 ps     -37.2 ps     not read
Old RTL, ``BUFx16f``, 3 levels            -46.5 ps     -95.6 ps     not read
Register, ``BUFx16f``, 3 levels           -47.1 ps     -21.0 ps     85
Register, ``BUFx16f``, 3 levels, den 0.70 -48.9 ps     -23.7 ps     89
Register, ``BUFx16f``, 3 levels, den 0.55 -90.5 ps     -41.0 ps     273
Register, leaf cell, 5 levels             -75.5 ps     -27.7 ps     288
Register, ``BUFx16f``, 5 levels           -64.8 ps     -45.2 ps     665
Register, ``BUFx16f``, 4 levels           -71.3 ps     -48.6 ps     488
Register, ``BUFx16f``, 2 levels           -37.8 ps     -15.7 ps     33
========================================= ============ ============ =========

The register and the strong SRAM clock buffer at two levels above the
leaves gave the best result and are the flow's defaults now. A second
repair pass on the routed database changed 2,568 nets and gained nothing
(-21.0 ps both times), and the repair's outcome varies from run to run: on
the old RTL with ``BUFx16f`` it lost 49 ps, because the nets it resized
were routed again on longer paths. A setup margin of 10 ps in the repair
took the best run from -15.7 to -14.0 ps.

The remaining misses are the write data paths through the exchange
between the channels and the enable of the winner's clock gate, whose
clock pin is about 100 ps earlier than the registers that feed it.


10. Open
--------

* Setup at SS still misses on the routed slice: sign-off read -10.3 ps on
  9 of 9,735 endpoints for the build of commit f3a2844 (write data into
  the search macros through the exchange between the channels, and the
  winner's clock gate enable). Register duplication per channel and a
  later clock on the SRAMs with the hold paths rebuilt were not tried.
* The route is judged by the router, which accepts 2,702 tracks over
  capacity on gcell edges with none short. The congestion map of that
  route was not summed by place again after the gaps.
* Hold repair margins (8 ps) and the repair's setup margin (10 ps) were
  set once and not varied.
