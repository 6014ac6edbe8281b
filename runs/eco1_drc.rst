Functional ECO 1: whole-die DRC of the slice
============================================

1. Scope
--------

The ECO places the reserved-tag gates in filler sites of release 1.2's
routed slice and routes only the changed nets. Under the ECO's DRC
requirement, the whole-die DRC stage must be run on the ECO's slice GDS,
and its counts must be set beside those of release 1.2's slice. The ECO
slice must have no own marker under a rule that release 1.2's run does
not break, and no own marker on a changed net or a new cell.

``make eco-drc-slice`` runs the stage (``scripts/run_drc.py`` with the
options of ``drc-slice``) on ``build/eco1/slice/layout/tmu_slice.gds``
into ``build/eco1/drc/slice``. It then runs ``scripts/compare_drc.py``
against the release run in ``DRC_BASE_DIR`` (by default
``build/drc/slice``). The stage exits 1 on own markers, which both slices
have, so only its exit 2 stops the recipe and the comparison decides.
``make eco-drc-selftest`` runs ``scripts/compare_drc_selftest.py``.

2. Comparison
-------------

The comparison reads each run's ``drc_counts.txt``, ``own_markers.txt`` and
merged ``tmu_slice.lyrdb`` and fails unless the three agree rule by rule.
It takes the changed nets from the two DEF files' NETS sections. A net is
changed when it is new or when its pins or routed pieces differ, piece
order aside. Every routed piece of a changed net in the ECO's DEF becomes
rectangles. Wires take the layer width from the technology LEF and are
extended by half that width at each end. Vias come from the DEF's VIAS
section or the technology LEF. New cells are the components that are new
or placed anew, sized from the cell LEF files.

The comparison fails (``COMPARE FAIL``, exit 1) in each of these cases:

- an own marker of the ECO run under a rule with no own marker in the
  base run
- an own marker whose bounding box touches a changed net's rectangle or
  a new cell's outline, on any layer
- a missing or empty input, an unreadable line or section, or a count
  table without a total or a verdict
- counts that disagree with the marker database or the marker list
- a GDS or DEF that is newer than the start of its run
- two runs of one GDS, or special-net routing that differs between the
  DEF files

A marker on a change fails even where the base run has the same marker at
the same place. Each such line is marked ``(same in the base run)`` or
``(new)``. Markers of the ECO run that are not at the same place in the
base run, and the reverse, are listed for information.

The self-test builds one clean pair of made-up runs and 14 spoilt ones.
The following table lists the cases. Each case ended as predicted
(``SELFTEST PASS: 15 cases as predicted``). With the changed-net check,
the new-rule check or the via rectangles disabled in a copy of the
comparison, the self-test failed on 4, 1 and 1 cases.

=================== =========================================== ==========
Case                Input                                       Exit
=================== =========================================== ==========
``clean``           own marker at a new place, one on an        0
                    unchanged net
``new_rule``        own marker under V2.M3.AUX.2                1
``changed_wire``    own marker on a rerouted wire               1
``new_net_via``     own marker on a new net's via only          1
``new_cell``        own marker inside a new cell                1
``old_on_change``   base marker, same place, on a rerouted wire 1
``no_own_list``     no ``own_markers.txt``                      1
``no_database``     no ``tmu_slice.lyrdb``                      1
``no_count``        rule with markers but no count row          1
``no_verdict``      count file without its verdict line         1
``open_nets``       NETS section without its END                1
``bad_route``       net through an unknown via                  1
``same_gds``        both runs of one GDS                        1
``moved_rail``      power rail moved in the ECO's DEF           1
``stale_run``       DEF newer than the run's start              1
=================== =========================================== ==========

3. Inputs and runs
------------------

The ECO stage was rebuilt three times while this work ran. The last build
has 35 gates, 120 fillers removed, 24 fillers added and 68 routed nets,
against the 34 gates and 67 nets of the earlier build. Its GDS and DEF were
copied with their times to ``build/eco1/drc_input/layout`` and checked from
there, so that a further rebuild could not mix two builds. The
comparison's own DEF reading finds the same 68 changed nets as the ECO
stage's ``changed_nets.txt`` (35 new, 33 with changed pins or routing).

The following table gives the inputs.

============ ========================================= ==================================
Slice        GDS                                       MD5 of GDS, of DEF
============ ========================================= ==================================
Release 1.2  ``build/slice/layout/tmu_slice.gds``      ``4b52b953...``, ``e710a4d4...``
ECO          ``build/eco1/drc_input/layout/``          ``cb5e6e35...``, ``f5bf299d...``
============ ========================================= ==================================

Every run used the settings of ``drc-slice`` with ``DRC_JOBS=5``: 182
tiles of 10 um with a 2 um halo, and ACTIVE.LUP.1 alone in one 140 um
tile. Other work kept the load average between 6 and 23 on 15 cores. The
release run overlapped the first ECO run for about 7 minutes, and the two
ECO runs overlapped for about 7 minutes. The following table gives the
runs. Wall time is that of the make command and includes the comparison
for the ECO runs.

========================== ============================ ========= ===================================
Run                        Folder                       Wall time Result
========================== ============================ ========= ===================================
Release 1.2 slice          ``build/drc_base/slice``     25.3 min  28,470 own, 9,042 stock
ECO slice, superseded      ``build/eco1/drc_slice``     26.4 min  28,512 own, 9,042 stock, not valid
ECO slice, last build      ``build/eco1/drc_slice2``    26.0 min  28,512 own, 9,042 stock
========================== ============================ ========= ===================================

The first ECO run read the GDS of the second ECO build, which was
replaced while the tiles ran. Its comparison at first read the newer DEF
and passed the time check, which then compared against the end of the
run. The check now compares against the run's start, and the rerun of
that comparison fails with ``tmu_slice.gds is newer than the start of the
run``. Its counts equal those of the last build's run.

4. Counts
---------

The following table sets the two runs side by side. The last column counts
the ECO run's markers that are not at the same place in the base run.

================= ========= ========= =========== ========== ==========
Rule              Base own  ECO own   Base stock  ECO stock  New place
================= ========= ========= =========== ========== ==========
GATE.ACTIVE.S.4   0         0         10          10         0
GATE.S.1          77        77        0           0          0
LIG.LISD.S.7      0         0         68          68         0
LIG.S.4-5         0         0         4,434       4,434      0
M1.S.2            0         0         4,435       4,435      0
M4.S.3            43        43        0           0          0
M4.S.4            29        29        0           0          0
M4.S.5            5,118     5,160     0           0          46
M5.S.5            4         4         0           0          0
V0.S.1            0         0         95          95         0
V2.M3.AUX.2       5,573     5,573     0           0          0
V4.M5.AUX.2       17,626    17,626    0           0          0
Total             28,470    28,512    9,042       9,042      46
================= ========= ========= =========== ========== ==========

The release run repeats the open item of releases 1.1 and 1.2 exactly
(28,470 own markers under 7 rules, 9,042 stock markers under 5 rules).

5. Verdict
----------

The comparison fails with 52 findings::

  COMPARE FAIL: 52 findings against the ECO's DRC requirement

No own marker lies under a new rule. The ECO run has 46 M4.S.5 markers
at new places, in pairs 24 nm apart, and 4 base markers are gone, all
M4.S.5. Of the new markers, 28 touch a changed net
and 18 touch none of its DEF rectangles. The following table lists the
changed nets that the 28 new markers touch.

============================================ ========
Net                                          Markers
============================================ ========
``g_channel[1].u_channel/_01168_``           4
``g_channel[1].u_channel/_01232_``           4
``g_channel[1].u_channel/_01296_``           3
``eco_reserved_key_net_0``                   3
``eco_reserved_key_net_1``                   2
``g_channel[1].u_channel/_01424_``           2
``net9721``                                  2
``eco_reserved_hit_net_0_2``                 1
``eco_reserved_hit_net_0_3``                 1
``eco_reserved_nand_net_1_1``                1
``g_channel[0].u_channel/_01232_``           1
``g_channel[1].u_channel/_01104_``           1
``g_channel[1].u_channel/_05979_``           1
``g_channel[1].u_channel/_06065_``           1
``g_channel[1].u_channel/_06391_``           1
============================================ ========

Three of the lines, with the marker centre in um::

  FAIL own M4.S.5 at (21.085, 63.072) ... (new) touches net eco_reserved_hit_net_0_2 M4
  FAIL own M4.S.5 at (75.465, 107.184) ... (new) touches net eco_reserved_key_net_1 M4, ... M5, ... V4
  FAIL own M4.S.5 at (79.890, 67.176) ... (new) touches net net9721 M3, ... M4, ... V3

The other 24 findings are base markers at the same place. There are 14 on
the outlines of ``eco_reserved_and_1_0``, ``eco_reserved_and_1_2`` and
``eco_reserved_nand_1_5`` (V4.M5.AUX.2 and V2.M3.AUX.2 at the rail vias
near (76.0, 69.4) and (76.0, 72.5), M4.S.5 at (78.963, 71.6)). The
remaining 10 are M4.S.5 markers on the routing of
``g_channel[0].u_channel/_01552_``, ``g_channel[1].u_channel/_01232_``,
``g_channel[1].u_channel/_06065_`` and ``eco_reserved_key_net_0``. The
full list is in ``build/eco1/drc_slice2/compare.txt``.

The ECO therefore does not meet its DRC requirement. The 28 new M4.S.5
markers on changed nets come from the ECO's routing and stay open for the
ECO stage. The 24 markers that the base run already had follow from the
requirement as written. They can only clear when the new gates and routes
keep clear of them.

6. Commands
-----------

The following commands were run from the repository root::

  make drc-slice DRC_DIR=build/drc_base DRC_JOBS=5
  make eco-drc-slice ECO_DRC_DIR=build/eco1/drc_slice DRC_BASE_DIR=build/drc_base/slice DRC_JOBS=5
  cp -p build/eco1/slice/layout/{tmu_slice.gds,tmu_slice.def,eco_figures.txt,changed_nets.txt} \
    build/eco1/drc_input/layout/
  make eco-drc-slice ECO_SLICE_DIR=build/eco1/drc_input ECO_DRC_DIR=build/eco1/drc_slice2 \
    DRC_BASE_DIR=build/drc_base/slice DRC_JOBS=5
  python3 scripts/compare_drc.py --base build/drc_base/slice --eco build/eco1/drc_slice \
    --base-def build/slice/layout/tmu_slice.def --eco-def build/eco1/slice/layout/tmu_slice.def \
    --base-gds build/slice/layout/tmu_slice.gds --eco-gds build/eco1/slice/layout/tmu_slice.gds \
    $(for f in build/kit/lef/*.lef; do echo --lef $f; done) --report build/eco1/drc_slice/compare.txt
  make eco-drc-selftest

7. Failed or not checked
------------------------

- The comparison fails (section 5). Sign-off was not run for this record.
- The first ECO run is of a superseded build and stands only for its
  counts.
- The touch test uses bounding boxes on every layer, so it can name a
  marker on another layer than the net's. The 18 new markers that touch
  no changed net were not traced to a cause.
- Wire widths are the LEF default widths, since the DEF has no
  non-default rule. Special nets are not indexed. The check fails when
  their routing differs, and it was the same here.
- Staleness rests on file times, so a copy that keeps an older time
  passes it. The ECO's input copy was checked against the live files by
  MD5 after the run.
- A marker's place is matched exactly (to 0.01 nm), so a marker that
  moved by any amount counts as new.

8. Routing trials against M4.S.5
--------------------------------

Every new M4.S.5 marker is an edge of 1 to 40 nm where an M4 line end of a
changed net and one of a held net on the adjacent track overlap in
projection by less than the rule's 44 nm. The router has no such rule, and
release 1.2 breaks it 5,118 times. Two routing settings of the ECO's
routing session were tried on the last build's patched DEF, each judged
with the rule alone (the deck's M4.S.5 line on layer 40/0 in KLayout,
seconds a run), which gives the stage's counts: 5,118 on release 1.2 and
5,160 on the ECO.

============================================ ===========================================
Routing of the changed nets                  M4.S.5 markers not at a release 1.2 place
============================================ ===========================================
M2 to M5 (the ECO stage)                     46
M2 to M3                                     not routed: the SRAM read data pins lie on
                                             M4 (GRT-0029)
M2 to M5, global-route adjustment 0.95 on    54
M4
============================================ ===========================================

Neither trial was kept, and the item stays open.
