Release 1.4: make signoff and the release bars
==============================================

1. Runs
-------

Release 1.4 is the build of commit d3631da: both levels laid out again
from RTL that holds the reserved-tag rule in the slice compare and the two
top mends of the core reset record (``core_reset_renumber.rst``).

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit d3631da. It built both levels to GDS, ran a whole sign-off of each
level (the top after the slice), every own check and the slice's whole-die
DRC stage. ``runs/signoff.csv`` is the file that the run wrote. The summary
it wrote follows.

.. code-block:: text

   PASS  kit                           1 s
   PASS  slice_layout                112 s
   PASS  slice_views                  11 s
   PASS  top_layout                  146 s
   PASS  tmu_slice                  2192 s   SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  tmu_top                    2885 s   SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  sim                         216 s
   PASS  bench_probe                  10 s
   PASS  scan_sim_slice                1 s
   PASS  scan_sim_top                 10 s
   PASS  flat_timing                  86 s
   PASS  measure_clocks               30 s
   PASS  cell_mix                      4 s
   PASS  ir_top                        9 s
   PASS  rebank                       86 s
   PASS  rebank_selftest               0 s
   PASS  handoff_arcs                 17 s
   PASS  handoff_selftest              2 s
   PASS  floorplan                     2 s
   PASS  equiv                        14 s
   PASS  drc_selftest                111 s
   FAIL  drc_slice                  1850 s   (build/signoff_make/drc_slice.log)
   PASS  flat_timing_signoff          96 s
   22 passed, 1 failed (parts: flow signoff checks drc)

The run took 90 minutes, beside a CI run of the same code for most of it.
``drc_slice`` failed before it counted any marker: its wide tile, which
runs ACTIVE.LUP.1 over the whole slice, was stopped at the tile limit of
1,800 s.

.. code-block:: text

   DRC ERROR tmu_slice: 1 deck runs failed, first wide_00_00: stopped after 1800 s (build/drc/slice/tiles/wide_00_00.log)

The same stage then ran again in the same clone with longer limits
(``make drc-slice DRC_JOBS=3 DRC_TILE_TIMEOUT=5400
DRC_SLICE_TIMEOUT=7200``), beside the top's release run. It took 3,143 s,
the wide tile 1,963 s, and failed on its own markers as in every release
since 1.1 (``drc_stage`` in ``signoff/pending``). The limits of the Makefile
are now 3,600 s a tile and 4,800 s a run. The following table gives the
counts against release 1.2's slice.

=================  ==============  ==============
Rule               Release 1.2     Release 1.4
=================  ==============  ==============
V4.M5.AUX.2        17,626          17,626
V2.M3.AUX.2        5,573           5,573
M4.S.5             5,118           4,956
GATE.S.1           77              66
M4.S.3             43              46
M4.S.4             29              38
M5.S.5             4               0
Own, total         28,470          28,305
Stock              9,042           9,041
=================  ==============  ==============

.. code-block:: text

   DRC FAIL tmu_slice: 28305 markers in own drawing under 6 rules, 9041 stock markers under 5 rules

The flow is repeatable at the pinned thread count. The routed DEFs of the
run equal those of an earlier build of the same sources in another folder,
byte for byte (slice ``2552fc2e...``, top ``6bad3d81...``).

2. Release runs
---------------

``signoff run --release`` then judged each level of the same build from
the clone's root, the slice with ``-j 6`` and, after it had finished, the
top with ``-j 8``. The top's levels check read the slice's release run.
Both passed, and both record checks passed against the ``runs/signoff.csv``
that ``make signoff`` wrote. The verdict lines follow.

.. code-block:: text

   SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 35 minutes and the top's 53, beside the DRC stage's
second run.

3. Figures
----------

The following table gives the main figures of the two sign-off runs of
``make signoff``.

=================================  ===============  ===============
Figure                             ``tmu_slice``    ``tmu_top``
=================================  ===============  ===============
Setup, func SS                     +26.2 ps         +10.8 ps
Setup, func TT                     +93.8 ps         +72.2 ps
Setup, func FF                     +132.3 ps        +107.4 ps
Hold, func SS                      +24.4 ps         +23.3 ps
Hold, func TT                      +16.0 ps         +13.3 ps
Hold, func FF                      +9.5 ps          +7.3 ps
Setup, shift SS                    +4,452 ps        +553.4 ps
Power (TT, full-list workload)     124.46 mW        1,000.6 mW
IR drop                            0.562 %          1.002 %
Placed cells                       30,199           24,323
Synthesized cells                  20,839           14,104
Coverage (lines, branches)         96.1, 93.8 %     97.0, 94.8 %
Mutants (all, control)             93.3, 95 %       86.7, 70 %
Bench figures (interval, latency)  75, 75           75, 75
DRC windows                        37 of 182        337 of 1,682
=================================  ===============  ===============

The top's groups at SS, read from the slack lines of its sign-off run, are
the port inputs +10.8 ps (``res_ready`` into the result buffer), slices
into the merge +15.8 ps, the second merge stage +30.6 ps, the posting
dispatch into the stamp unit +33.1 ps, the port outputs +38.5 ps and the
credit update +42.1 ps. The hit registers of the slice have +73.6 ps of
setup at SS and +32.1 ps of hold at FF (``scripts/hit_slack.py``).

The flow's final report of the top lists 146 input endpoints below zero
(-29.9 ps at worst at SS). It reads input port paths from a reference
register in its session of several corners. The repair stage's port table
reads the same paths from each corner's mean at +10.7 ps, and sign-off at
+10.8 ps.

4. CI
-----

``.ci/run`` on a clean clone of commit 201c11b, whose code, flow and
configurations are those of commit d3631da (it adds the layout pictures),
with an empty HOME, ended with "20 passed, 0 failed" after 54 minutes,
beside the ``make signoff`` run. On a clean clone of commit 16e046b,
which adds only records, documents, the pending list and the DRC stage's
time limits (a step that CI does not run), it ended with the same line
after 61 minutes, alone on the machine, 13 minutes more than release
1.3's 48. Its longest step was ``top_mutants`` (1,234 s). The step times
were not compared with release 1.3's, so the cause was not traced.
