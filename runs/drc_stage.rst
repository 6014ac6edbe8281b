Whole-die DRC stage
===================

1. Stage
--------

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

The deck works in KLayout's hierarchical mode and sets ``threads(8)`` in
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

4. Runs on the present build
----------------------------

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

5. Top
------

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

6. Run on the slice routed from M2
----------------------------------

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

7. Open items
-------------

* No whole-die run finished. On the slice the deck's last 59 outputs are
  unchecked in the second run; at the top, every rule is.
* ACTIVE.LUP.1 is left out at both levels.
* No marker was located.
* ``make signoff`` leaves the part out by default, since it would spend up
  to two hours in ``drc_slice`` and 40 minutes in ``drc_top`` and fail on
  both limits.
