Whole-die DRC stage
===================

1. Stage (superseded by section 8)
----------------------------------

Sections 1 to 7 record the stage as it ran the deck over each whole GDS.
Sections 8 to 15 describe the tiled stage that replaces it and its runs on
the release 1.1 build.

Sign-off draws about a fifth of each die's windows for its DRC, so a
marker in a window that it does not draw passes unseen. The flow's own
DRC stage runs the kit's KLayout deck (``build/kit/drc/asap7.lydrc``,
which ``make kit`` copies from the installed ASAP7 platform) over the
whole GDS of each level. It finds markers for the flow; sign-off stays
the judge.

The following table lists the targets. Both read the GDS as it stands and
never start a rebuild of the flow.

================== ===================================== ==========================================
Target             Input                                 Results
================== ===================================== ==========================================
``drc-slice``      ``build/slice/layout/tmu_slice.gds``  ``build/drc/slice/``
``drc-top``        ``build/top/layout/tmu_top.gds``      ``build/drc/top/``
``drc-selftest``   made-up marker databases              ``build/drc/selftest/``
================== ===================================== ==========================================

``scripts/run_drc.py`` runs the deck in batch (``klayout -b -r``, with
``in_gds`` and ``report_file`` given by ``-rd``), writes the marker
database ``<level>.lyrdb`` and the deck's log ``drc.log``, and reads the
database into ``drc_counts.txt``: the markers of each rule as the deck
reports them (once per cell), their number in the die (once per placed
copy), the cells that hold them and the first locations in top
coordinates. It exits with 1 on any marker and with 2 on a run that it
cannot judge: a missing deck, GDS or database, a GDS whose top cell is
not the level's, a deck exit other than 0, an error line in the deck's
log, a time-out, a database that does not parse, is of another top cell,
or lacks a category for any rule that the deck writes. The self-test
feeds the parser nine made-up or spoilt databases and inputs and checks
each exit code. It runs in ``make ci`` and ``make signoff``.

``make signoff`` runs ``drc_selftest``, ``drc_slice`` and ``drc_top`` after
the flow and ahead of both sign-off runs, each with its log in
``build/signoff_make``. ``SIGNOFF_PARTS=drc`` runs them alone.

2. Deck settings
----------------

The first two paragraphs are superseded by section 8, which runs each
tile flat on one thread and runs ACTIVE.LUP.1 on the slice. The deck
works in KLayout's hierarchical mode and sets ``threads(8)`` in
its own text, with no variable for it. The stage pins ``DRC_THREADS`` to 8
and fails when the deck's count differs, so a kit update that changes it
is seen. The deck's grid section (``OFFGRID``) is off in the kit and stays
off.

One rule is left out, by name, through ``DRC_SKIP_RULES``: ACTIVE.LUP.1,
the latch-up distance from a device to a tap of at most 30 um. The deck
sizes every device by 30 um for it. On the slice alone, that step had run
47 minutes at 15.8 GB, still growing, when it was stopped, while every
rule before it had taken about one minute. The script runs a copy of the
deck without the rule's two output lines, written to the level's result
folder, and names the rule in its summary. No other rule is left out or
waived.

The deck's category names have three faults, which the parser reads
through: M1.S.2 is written under a blank name, LIG.S.2 writes into the
category of LISD.S.2, and 17 rules (seven LIG spacing rules, V0.AUX.1-2
and V1.AUX.1 to V9.AUX.1) have their name joined to their description. A
LISD.S.2 marker can therefore be either rule.

3. Inputs
---------

The top's GDS is merged by ``scripts/stream_gds.py`` from the routed DEF,
with the slice's routed GDS given as a macro layout. It holds the
``tmu_slice`` cell with the slice's whole drawing (387,193 shapes and
568,647 instances, as in the slice's own GDS), placed 8 times, so a
whole-die run of the top checks every slice copy in context. The SRAM
macros (``fakeram7_128x64`` and ``fakeram7_256x32``) have no layout in
the kit and are empty cells in both files: their interiors are not
checked, the wires over them are. Over the slices' interiors the top
draws only M5 and above (vias V5 to V8 and their landing shapes); below
M5 none of its shapes lies more than 2 um inside a slice.

4. Runs on the present build (superseded by section 10)
-------------------------------------------------------

The runs read the GDS of the routed build in ``build/`` (the build behind
the ``make signoff`` run of commit 7503574), one run at a time, with the
deck's 8 threads. Other work shared the machine (load average about 17 on
15 cores), so the times are upper figures. KLayout used 1.1 to 1.4 cores
on average in the hierarchical mode.

The following table gives the runs.

==================================== =============== ================= ==========================
Run                                  Wall time       Peak memory       Result
==================================== =============== ================= ==========================
Slice, whole deck                    47 min, stopped 15.8 GB, growing  still in ACTIVE.LUP.1
Slice, ACTIVE.LUP.1 left out         58 min, stopped 5.4 GB            138 of 258 outputs done
Top, whole GDS                       not run         not run           see section 5
==================================== =============== ================= ==========================

The first run was the deck as the kit has it. It reached ACTIVE.LUP.1
within two minutes and was still in that rule's first statement when it
was stopped.

The second run was ``scripts/run_drc.py`` with the settings of
``make drc-slice``, with a time limit of 50 minutes. Its Python process was
stopped at 28 minutes so that the limit could not end the deck, and the
deck ran on alone until it was stopped at 58 minutes, in its 14th minute
on V1.M1.EN.1. Peak memory is the largest resident size in samples taken
every 10 s. KLayout writes the marker database only at the end of a run,
so this run left none, and no marker location was read. The counts below
come from the deck's verbose log, which gives the shape count of every
output, as the script now prints them on a time-out.

The following table gives the rules with markers among the 138 outputs
that finished (every rule up to V1.S.4, that is the front-end layers,
V0, M1, M2, M3 and the spacing of V1). Reported is the count in the
cells where the hierarchical mode found them, in the die the flat count.
A rule reported far less often than it occurs lies in cells placed many
times, the kit's standard cells.

================== ========= =========== ==========================================
Rule               In die    Reported    Where
================== ========= =========== ==========================================
GATE.S.1           77        77          slice context, not located
GATE.ACTIVE.S.4    10        6           mostly in cells
LIG.S.4-5          4,434     9           in cells
LIG.LISD.S.7       68        8           in cells
V0.S.1             95        4           in cells
V0.M1.AUX.3        1         1           slice context, not located
M1.S.2             4,442     17          in cells
M1.S.4-5           35        35          slice context, not located
M1.S.6             16        16          slice context, not located
V1.S.4             238       238         slice context, not located
================== ========= =========== ==========================================

The one V0.M1.AUX.3 marker agrees with the one that sign-off found inside
every slice copy (the M1 segment over the V0 of cell ``_09518_``, Closure
at the 62 % outline, section 13), but its location was not read from this
run. The 128 other finished outputs had no marker. The present GDS is the
bad input that shows the stage failing: the slice holds markers under ten
rules. The stage's own verdict on it was not reached, since the run was
stopped; its parser's verdicts were seen on the self-test's databases.

5. Top (superseded by section 10)
---------------------------------

The top was not run. The slice's run alone passed the 40-minute bar for
``make signoff`` with less than half of the deck done, and the top holds
the slice cell and its own cells, whose front-end layers have about four
times the slice's shapes (6.7 million fin shapes flat against 1.7
million). A top run with each slice cut to a 2 um edge band, with its M4,
V4 and M5 kept whole, keeps 22,539 of the slice's 568,647 instances and
7,959 of its 387,193 shapes, but it still holds the top's own cells, so it
was not expected to meet the bar either, and it was not run. ``drc-top``
runs the top's whole GDS with a limit of 40 minutes and fails on its
time-out.

6. Run on the slice routed from M2 (superseded by section 11)
------------------------------------------------------------

``make drc-slice`` ran once more on the slice of the build of commit
2467d8b, which routes signals from M2 upwards and draws no M1 wire. It
stopped at its limit of 7,200 s with 199 of the deck's 258 outputs
written, on a machine shared with a ``make signoff`` run and CI. The
following table gives the markers that the deck's log counted in those
outputs.

=====================  ==============
Rule                   In the die
=====================  ==============
GATE.S.1               77
GATE.ACTIVE.S.4        10
LIG.S.4-5              4,434
LIG.LISD.S.7           68
V0.S.1                 95
(no name)              4,435
V2.M3.AUX.2            5,573
M4.S.3                 43
M4.S.4                 29
M4.S.5                 5,118
M5.S.5                 4
V4.M5.AUX.2            17,626
=====================  ==============

V0.M1.AUX.3, V1.S.4 and the M1 rules of the first run have no marker
here. Sign-off's slice run of the same build passed its DRC on its drawn
windows and noted markers in rules that stock blocks also break, which it
does not judge; which of the rules above those are was not traced. The
deck's outputs after these 199 are unchecked.

7. Open items (superseded by section 15)
----------------------------------------

* No whole-die run finished. On the slice the deck's last 59 outputs are
  unchecked in the second run; at the top, every rule is.
* ACTIVE.LUP.1 is left out at both levels.
* No marker was located.
* ``make signoff`` leaves the part out by default, since it would spend up
  to two hours in ``drc_slice`` and 40 minutes in ``drc_top`` and fail on
  both limits.

8. Tiled stage
--------------

The stage cuts each level's GDS into square tiles and runs the kit's deck
on every tile in its own KLayout process, six at a time, on one thread
each. Every tile is cut with a halo of 2 um around its core and written
flat. The script writes two run-time copies of the deck into the level's
result folder. The main copy differs from the kit's deck in three lines
(``flat`` for ``deep``, ``threads(1)`` and the left-out rule's output
lines), and the wide copy keeps the setup and the output lines of the
latch-up rule alone. A tile's database keeps a marker when the marker
touches the tile's core, and the merge keeps a marker found by two tiles
once, since both see the same context. The merged markers are written to
``<level>.lyrdb``, one category for each class and rule, and counted in
``drc_counts.txt``. ``own_markers.txt`` lists every marker in the own
drawing, the first 100 of each rule with the shapes that the rule reads
at that place and the cells that draw them, and ``tiles.txt`` gives each
tile's run time.

The halo is twice the deck's largest rule distance, the 1 um of M8.S.8
and M9.S.8. Two statements reach further, but only within one polygon
(the 1 mm notch check of ACTIVE.AUX.3 and the 1 mm column sizing of
GATE.AUX.2, whose output is the gate shape itself). A shape that is cut at
a tile's clip edge gives false markers, for example on area or width, but
these lie within 1 um of the clip edge and so wholly inside the halo,
where they are dropped.

Each tile runs flat for two reasons. The hierarchical mode was slower on
a 20 um slice tile (53 s against 34 s), and its database names a single
placement of each cell that holds markers, however many the cell has, so
the markers of a via cell or a kit cell could not be counted in the die.
The hierarchical runs of sections 4 and 6 counted their markers from the
deck's log, which gives the flat count of every output, so their counts
stand.

The deck's run time grows faster than a tile's area. The following table
gives single tiles cut from the release build (core plus a 2 um halo on
each side, named by the core's lower left corner), each run on one thread
while other work shared the machine.

==================== ========= ============ ========== ============
Tile                 Core      Clip (um)    Wall (s)   Peak (MB)
==================== ========= ============ ========== ============
Slice at (95, 80)    10 um     14 x 14      5.9        398
Slice at (95, 80)    15 um     19 x 19      43.7       444
Slice at (95, 80)    20 um     24 x 24      115.5      537
Slice at (60, 100)   10 um     14 x 14      62.8       479
Top at (300, 140)    5 um      9 x 9        21.4       420
Top at (300, 140)    7 um      11 x 11      29.8       441
Top at (300, 140)    10 um     14 x 14      45.7       460
Top at (300, 140)    15 um     19 x 19      94.3       530
==================== ========= ============ ========== ============

The slice runs in 10 um tiles. At the top the halo weighs more on small
tiles and the time per area grew little up to 15 um, so the top runs in
15 um tiles.

Every failure fails the stage with exit code 2: a deck run that exits
other than 0, stops at the tile limit (``DRC_TILE_TIMEOUT``, 1,800 s) or
the level's limit, or writes an error line to its log; a tile database
that is missing, empty, cut short, of another cell, without a category
for any rule of its run, or with a marker below its top cell; and every
check of section 1 on the deck and the GDS. The stage exits with 1 on any
marker in the own drawing and with 0 otherwise, stock markers included.

The latch-up rule ACTIVE.LUP.1 sizes every device by 30 um. On the slice
it runs alone, flat, as one wide tile over the whole die with the layers
that it reads (well, gate, active and both selects), next to the other
tiles. In the slice run of section 10 that tile took 1,081 s. In 84 um
tiles (20 um cores with a 32 um halo) the rule had taken 183 s and 1.4 GB
a tile, and the whole die needs no halo, so one tile is cheaper. At the
top the rule is left out, since the checked region of section 10 spans
the die and would need about 15 tiles of that size.

9. Marker classes
-----------------

A marker is stock when a kit cell placed at its place shows the same
marker, in cell coordinates, with the cell alone. The script runs the
deck once more on every kit cell of the die, each placed alone and 5 um
from the next, in a tile of its own (``kit_reference.gds``). A die cell
counts as a kit cell only when its drawing equals the kit cell of its name
on every layer. The top's GDS holds a second copy of each kit cell that
the top uses, named with a ``$1`` suffix, and these copies equal the
kit's as well. Every other marker is in the own drawing: routing, vias,
the power grid, block edges, and kit cells whose context changes a
marker, for example two cells that abut. The SRAM macros are empty cells
in the GDS (section 3), so no marker lies in their drawing.

The kit cells alone show markers under nine rules: FIN.W.2, WELL.W.1,
NSELECT.W.1 and PSELECT.W.1 in the half-width fillers, GATE.ACTIVE.S.4
in AO211x2, LIG.S.4-5 and M1.S.2 in the scan flops, LIG.LISD.S.7 in the
tie cell, and V0.S.1 in the tie and clock gate cells. In the dies the
fillers' markers vanish, since their neighbours widen the shapes.

10. Runs on the release build
-----------------------------

The runs read the GDS files of the release 1.1 build, the build of the
``make signoff`` run of commit 2467d8b (``runs/release_1_1.rst``), with
the settings of ``make drc-slice`` and ``make drc-top`` at commit
9ac6fc0, on five jobs, since a sixth core served the other run or a trial.
Other work shared the machine (load average 10 to 14 on 15 cores), so the
times are upper figures.

The top's run checks the die less the slice interiors, where the slice
interior is the slice outline shrunk by a 3 um band. The band and the
area between the slices are checked with every layer, so every wire of
the top that comes within 1 um of a slice edge is checked against the
slice's shapes. Over the slice interiors a second pass in 40 um tiles
checks the layers from M5 upwards, on which the top draws over the slices
(section 3). Inside the interiors the layers below M5 are left to the
slice's run, which checks the same cell. The band's markers on slice
shapes repeat the slice's own markers there.

The following table gives the runs. Tiles are the main tiles plus the
wide tile (slice) or the upper pass (top). The slice's wall time is that
of ``make drc-slice``, whose deck runs took 1,208 s and whose wide tile
took 1,081 s of them. The top's deck runs took 47 min 23 s. Its first
merge, with a search for kit cells at every marker, was stopped after 20
minutes, and the merge of the present script over the same tile databases
(``--merge-only``, with the slice run's markers) took 4 min 28 s. Peak is
the largest resident size of one deck run.

============== ========= ============ ========== =========== ========== ==========
Level          Tiles     Wall time    Tile runs  Peak (MB)   Own        Stock
============== ========= ============ ========== =========== ========== ==========
Slice          182 + 1   22 min 49 s  3 to 62 s  3,222       28,470     9,042
Top            360 + 120 52 min       3 to 112 s not read    446,108    13,357
============== ========= ============ ========== =========== ========== ==========

11. Slice markers
-----------------

The slice's run found 37,512 markers under 12 rules, 28,470 of them in the
own drawing. The following table gives them by rule and class, with the
cells or shapes that the markers lie on. The stage fails on the slice.

================== ======== ======== ====================================================
Rule               Own      Stock    Where
================== ======== ======== ====================================================
GATE.ACTIVE.S.4    0        10       AO211x2 (L 6, SL 4)
GATE.S.1           77       0        gates of two abutting kit cells, 7 pairs
LIG.LISD.S.7       0        68       TIELOx1
LIG.S.4-5          0        4,434    SDFHx1 (L 4,366, SL 67), SDFHx2_SL 1
M1.S.2             0        4,435    SDFHx1 (L 4,366, SL 67), SDFHx2_SL 2
M4.S.3             43       0        M4 pads of the grid vias VIA_VIA45_1_2_58_58
M4.S.4             29       0        the same pads
M4.S.5             5,118    0        signal M4 beside via pads (VIA_VIA34, VIA_VIA45)
M5.S.5             4        0        two M5 jogs at the north edge
V0.S.1             0        95       ICGx1 78, TIELOx1 17
V2.M3.AUX.2        5,573    0        every V2 of the grid stack VIA_VIA23_1_3_36_36
V4.M5.AUX.2        17,626   0        every V4 of the grid via VIA_VIA45_1_2_58_58
================== ======== ======== ====================================================

The own markers have five causes.

* The power grid's vias. Each grid via VIA_VIA45_1_2_58_58 sets two 24 nm
  V4 cuts on a 120 nm M5 stripe (for example at (0.271, 0.432) um on the
  stripe at x = 0.24 to 0.36 um), and the deck asks a V4 to span the M5
  exactly (V4.M5.AUX.2). Each grid stack VIA_VIA23_1_3_36_36 sets an
  18 nm V2 under a 90 nm M3 landing (V2.M3.AUX.2, for example at (0.300,
  22.410) um). The counts equal the number of these via cells, so every
  one of them is flagged. The fix lies in the grid's via definitions.
* Signal M4 next to via pads on the adjacent track with less than 44 nm of
  parallel run (M4.S.5, for example at (11.797, 45.480) um, an M4 wire of
  the slice and the pad of a VIA_VIA34). 3,274 of these markers touch an
  M4 wire of the slice's routing, the rest lie between via pads.
* Tip-to-tip spacing of the grid via pads on M4 (M4.S.3 and M4.S.4, for
  example at (11.048, 69.939) um).
* Two M5 jogs on the north edge, at (48.408, 123.576) and (111.480,
  123.576) um, where a wire of the slice's routing (x = 48.384 to 48.408
  um, y up to 123.612 um) meets another on the next track (48.432 to
  48.456 um) for 1 nm of run (M5.S.5, two markers each).
* Gate pitch between two abutting kit cells (GATE.S.1), at x = 35.991,
  37.557, 60.885, 62.397, 63.855, 67.797 and 124.011 um, 11 markers each
  along one cell height, for example a BUFx12f beside an AO332x1 at
  (35.991, 93.422) um. The cells alone show no marker, so the placement
  of the pair causes it.

``build/drc/slice/own_markers.txt`` lists every own marker with the
shapes involved (this run predates the limit of 100 a rule). No marker
lies under ACTIVE.LUP.1, and the old slice runs' V0.M1.AUX.3 and M1 rules
(section 4) have none either, since the slice draws no M1 wire. The counts of section 6 are the same build's
and agree under every rule that run reached, V4.M5.AUX.2 included.

12. Top markers
---------------

The top's run found 459,465 markers under 17 rules, 446,108 of them in
the own drawing, and 18,320 of those repeat a marker of the slice's run in
a slice copy's band. The following table gives them by rule and class.
The stage fails on the top.

================== ======== ======== ======== ===============================================
Rule               Own      Repeat   Stock    Where
================== ======== ======== ======== ===============================================
GATE.ACTIVE.S.4    0        0        2        AO211x2_SL
LIG.LISD.S.7       0        0        28       TIEHIx1 20, TIELOx1 8
LIG.S.4-5          0        0        6,614    SDFHx1 (L 6,459, SL 155)
LIG.SDT.S.8        0        0        4        DFFASRHQNx1
M1.S.2             0        0        6,614    SDFHx1 (L 6,459, SL 155)
M3.S.6             3        0        0        top M3 ends beside the slices' grid stacks
M4.S.3             50       8        0        M4 pads of the grid vias
M4.S.4             36       8        0        the same pads
M4.S.5             2,834    960      0        M4 beside via pads on the adjacent track
M5.S.5             562      32       0        M5 ends and VIA_VIA56 pads on adjacent tracks
V0.S.1             0        0        87       ICGx1 76, TIEHIx1 5, DFFASRHQNx1 4
V1.S.4             0        0        8        DFFASRHQNx1
V2.M3.AUX.2        19,515   4,000    0        grid stacks VIA_VIA23_1_3_36_36
V4.M5.AUX.2        44,342   13,312   0        grid vias VIA_VIA45_1_2_58_58
V5.M6.AUX.2        34,478   0        0        grid vias VIA_via5_6_120_288_1_2_58_322
V6.M7.AUX.2        157,304  0        0        grid vias VIA_via6_7_544_288_4_7_78_78
V7.M8.AUX.2        186,984  0        0        grid vias VIA_via7_8_544_1600_21_7_78_78
================== ======== ======== ======== ===============================================

Most own markers are the grid vias of section 11 on every layer pair:
each cut of a grid via is narrower than the stripe it lands on, and the
deck's AUX.2 rules ask for the full width. V5.M6.AUX.2 to V7.M8.AUX.2 lie
only at the top, which alone draws M6 to M8. The three M3.S.6 markers are
those that sign-off found in its drawn windows (``signoff/pending``),
here with their shapes. At each a signal wire of the top on M3 (x =
251.748 to 251.766 um at the first two, 363.204 to 363.222 um at the
third) ends with the M3 pad of a VIA_VIA23 just outside a slice edge, 3
nm beside and 14 nm beyond the corner of the M3 pad of a grid stack
VIA_VIA23_1_3_36_36 of the slice (x = 251.655 to 251.745 um), which the
rule needs 20 nm from it.

* (251.746, 123.684) um, south slice edge of the spine.
* (251.746, 163.596) um, north slice edge of the spine.
* (363.202, 163.596) um, north slice edge of the spine.

The wire's end or the grid stack on the slice's edge row has to move for
these to clear. M5.S.5 adds 530 markers of the top's own M5, for example
at (0.696, 157.999) um where a top M5 wire and a VIA_VIA56 pad on the
next track overlap by 1 nm.

The stock markers come from the same kit cells as on the slice, and from
DFFASRHQNx1 and TIEHIx1, which only the top uses. The repeats are the
slice's own markers in the 3 um band of each slice copy, 8 times each of
those that lie in the band. Inside the slice interiors the upper pass
found only grid via markers (269,705 under V5.M6.AUX.2 to V7.M8.AUX.2), so
the top draws no spacing fault over the slices on M5 and above.

13. Cross-check against a whole-die run
---------------------------------------

The slice's layers M2 to M5 with their vias V2 to V4 were run with the
main copy of the deck as one flat run over the whole die (369 s, 1.1 GB).
Its markers equal the tiled slice run's, marker for marker, under all 57
rules that these layers alone decide.

The following table gives the rules with markers. The other 51 of the
57 rules that M2 to M5 decide alone have none in either run.

================== ========== ========== ==========
Rule               Whole die  Tiled      Same
================== ========== ========== ==========
M4.S.3             43         43         43
M4.S.4             29         29         29
M4.S.5             5,118      5,118      5,118
M5.S.5             4          4          4
V2.M3.AUX.2        5,573      5,573      5,573
V4.M5.AUX.2        17,626     17,626     17,626
================== ========== ========== ==========

A first tiled run read the tiles' databases through the cell placements
that they name and found 15,280 V4.M5.AUX.2 markers, since each via cell
named one placement only. That run is the reason why the tiles are now
written flat.

14. Self-test
-------------

``make drc-selftest`` runs the stage on four made-up slices and a made-up
top, built from the kit's cells and a few wires, and on spoilt copies of
one run.
The following table gives its cases. Every case that expects exit 1 or 2
is a bad input that the stage is seen to fail on.

================================ ====== ===========================================
Case                             Exit   Input
================================ ====== ===========================================
stock markers only               0      two scan flops, a tie cell and a tap cell
own marker across tiles          1      an M2 wire 10 nm wide across a tile edge
no tap within 30 um              1      the cells above without the tap cell
block alone                      1      a block with thin M2 and M5 wires
block interior                   1      that block in a top, with its run's markers
cut tile database                2      one tile database cut in half
empty tile database              2      one tile database emptied
tile database lacks a rule       2      WELL.W.1 category removed
tile database of a neighbour     2      top cell name of the next tile
tile run fails                   2      deck copy that raises an error
tile run times out               2      tile limit of 1 s
missing GDS                      2      no GDS file
missing kit GDS                  2      empty kit folder
thread count                     2      stage asks for 4 threads
other top cell                   2      top named ``tmu_top``
================================ ====== ===========================================

The first case passes with 9 stock markers under four rules. The second
finds exactly one M2.W.1 marker, which both tiles report, so the merge
keeps it once. The third finds two ACTIVE.LUP.1 markers in the wide tile.
In the fifth the top's run counts the M5.W.1 marker of its pass over the
upper layers, names it a repeat of the block run's marker, and leaves the
M2 marker inside the interior to the block's run. All 15 cases gave the
expected exit code and message. The self-test takes about 20 s
and runs in ``make ci`` and ``make signoff``.

15. Open items
--------------

* Both levels fail the stage on markers in the own drawing. Most are
  grid vias that the deck's AUX.2 rules flag at every cut, the rest are
  spacing faults of via pads, wire ends and abutting kit cells (sections
  11 and 12). Sign-off judges its drawn windows only and passed the
  slice's. Its reports of both levels list every one of these rules,
  and no other, among the 17 that stock blocks also break, whose
  markers it does not judge (section 16).
* The three M3.S.6 markers of the top are fixed in the release 1.2
  build (section 16).
* ACTIVE.LUP.1 is left out at the top.
* The top checks the slice interiors only on M5 and above. Below M5 it
  relies on the slice's run of the same cell.
* The top takes about 52 minutes on five jobs, which ``make signoff`` can
  afford only beside its other steps. ``make signoff`` still leaves the
  DRC part out by default.
* The tile size was chosen on single tiles. Neither level was run at
  other tile sizes in full.

16. Top of release 1.2
----------------------

The stage ran on the top's GDS of the release 1.2 build (``make signoff``
of commit aca8465, ``release_1_2.rst``) with the settings of ``make
drc-top`` at commit aa4477d, on five jobs beside the release runs and CI
(load average 13 to 17 on 15 cores). The slice's report of section 10
served as the block report, since the slice's DEF and GDS content are the
same in both releases. The run took 3,054 s for the tiles and 55 min 37 s
in all. Its summary follows.

.. code-block:: text

   Rule                       Own  Repeat   Stock
   M4.S.3                      50       8       0
   M4.S.4                      32       8       0
   M4.S.5                    2464     960       0
   M5.S.5                     604      32       0
   V2.M3.AUX.2              19515    4000       0
   V4.M5.AUX.2              44342   13312       0
   V5.M6.AUX.2              35210       0       0
   V6.M7.AUX.2             157304       0       0
   V7.M8.AUX.2             186984       0       0
   total                   446505   18320   13357
   DRC FAIL tmu_top: 446505 markers in own drawing (18320 repeat tmu_slice's) under 9 rules, 13357 stock markers under 7 rules

No M3.S.6 marker is left. The grid via rules keep the counts of the
release 1.1 top but V5.M6.AUX.2 (34,478 to 35,210), and with the new
routes M4.S.5 fell from 2,834 to 2,464, M4.S.4 from 36 to 32, and M5.S.5
rose from 562 to 604.
Sign-off's DRC report of the same build lists 17 rules whose markers
stock blocks also break and which it does not judge (170,031 markers in
its drawn windows). All nine rules above and the seven stock rules of
the stage are among them, so the stage's own markers and sign-off's
unjudged ones fall under the same rules. The stage's own class stays
stricter: it fails on them, and they stand in ``signoff/pending``.

