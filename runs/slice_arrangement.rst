Slice macro arrangement at 62 %
===============================

1. Cause
--------

The routed slice (145.368 x 135.540 um, 51.3 % at floorplan) needs routing
gaps of 4.32 um between the search macro rows of every column. The
outline goal of the specification (section 9) is 16,700 um2, about 133 x
123 um at 62 %. Four fifths of the routed slice's overflow lay in the gaps
across the two middle columns (``slice_routing.rst``, section 7), where
the nets between the two search channels cross. The outer search columns
and the handle columns carry no such nets.

2. Change
---------

The floorplan step can now keep the gaps to the two middle columns and to
chosen row boundaries (``SLICE_GAP_COLUMNS=middle``, ``SLICE_GAP_ROWS``),
so that the outer columns stand solid and leave their height to the band,
and can set the handle channel narrower (``SLICE_HANDLE_CHANNEL``), which
widens both search channels. The defaults keep the routed floorplan. No
RTL was changed.

3. Runs
-------

Each run below went from the RTL of the routed build through the route
stage in a build folder of its own (``make BUILD=build/fpN route-slice
THREADS=4 SLICE_GAP_COLUMNS=middle ...``) and stopped at global route with
overflow, so detailed routing was not started. The following table gives
the outline, the overflow and the timing after the clock tree.

=================================== ================= ======= ======== ========= =========
Floorplan                           Outline (um)      Util.   Overflow Setup SS  Hold FF
=================================== ================= ======= ======== ========= =========
Gaps at boundaries 2 and 3, band 28 133.056 x 123.120 61.7 %  13,563   -0.5 ps   +10.0 ps
Gaps at boundaries 1 to 3, band 24  133.110 x 123.120 61.7 %  14,549   -0.8 ps   -54.3 ps
As the first, handle channel 14 um  133.056 x 123.120 61.7 %  14,358   -1.8 ps   +10.0 ps
=================================== ================= ======= ======== ========= =========

The congestion report of the first run, summed by place with
``scripts/congestion_by_place.py`` (last round of the report, so within
2 % of the log's total), gives the following tracks.

=============================== =========== ========= =======
Place                           Horizontal  Vertical  Edges
=============================== =========== ========= =======
Over the search macro columns   4,768       71        3,676
Gaps between macros of a column 4,307       4         798
Search channel B                370         2,145     1,603
Search channel A                130         883       666
Over the handle macro columns   691         0         573
Spine band                      147         0         137
Total                           10,413      3,103     7,453
=============================== =========== ========= =======

The router reported the following line for the first run.

.. code-block:: text

   [WARNING GRT-1285] 1038 nets must cross the edge of the area from
   (65.5, 0.0) to (83.2, 59.3) um, but at these settings the router counts
   720 tracks across it, so the route can't finish.

The picture of the first run (``doc/images/slice_62_middle_gaps.png``,
from its global-route DEF) shows the lower halves of the channels nearly
empty and the logic drawn up to the band and to the channel tops.

4. Result
---------

Two gaps hold about half the tracks of the routed slice's three, and the
nets between the channels overfill them by about 4,300 tracks. Channel B
is 16.4 um wide here against 20.6 um in the routed slice, and its lower
half is short of vertical tracks by about a third. A narrower handle
channel moves the shortage from channel B to channel A. No arrangement of
the same macros at this outline gave fewer than 13,500 tracks of
overflow, against 2,369 with no edge short in the routed slice.
