Release 1.5: make signoff and the release bars
==============================================

1. Runs
-------

Release 1.5 is the build of commit 2ca0fba: the top laid out again from
RTL that holds the launch hold of the launch hold record
(``launch_hold.rst``), with the repair stage's margin on the paths into a
slice whose clock pin it moves (section 3). The slice's RTL and flow are
those of release 1.4.

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit 2ca0fba. It built both levels to GDS, ran a whole sign-off of each
level (the top after the slice), every own check and the slice's whole-die
DRC stage. ``runs/signoff.csv`` is the file that the run wrote. The summary
it wrote follows.

.. code-block:: text

   PASS  kit                           1 s
   PASS  slice_layout                110 s
   PASS  slice_views                  12 s
   PASS  top_layout                  123 s
   PASS  tmu_slice                  2918 s   SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  tmu_top                    3912 s   SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  sim                         188 s
   PASS  bench_probe                  12 s
   PASS  scan_sim_slice                3 s
   PASS  scan_sim_top                 22 s
   PASS  flat_timing                 153 s
   PASS  measure_clocks               39 s
   PASS  cell_mix                      4 s
   PASS  ir_top                       13 s
   PASS  rebank                      128 s
   PASS  rebank_selftest               0 s
   PASS  handoff_arcs                 20 s
   PASS  handoff_selftest              2 s
   PASS  floorplan                     3 s
   PASS  equiv                        22 s
   PASS  drc_selftest                134 s
   FAIL  drc_slice                  4052 s   (build/signoff_make/drc_slice.log)
   PASS  flat_timing_signoff          96 s
   22 passed, 1 failed (parts: flow signoff checks drc)

The run took 120 minutes, beside the slice's release run for most of its
first hour and the top's for its last hour. ``drc_slice`` failed on its
own markers as in every release since 1.1 (``drc_stage`` in
``signoff/pending``), with the counts of release 1.4's slice, 28,305
under 6 rules, in 4,052 s.

.. code-block:: text

   DRC FAIL tmu_slice: 28305 markers in own drawing under 6 rules, 9041 stock markers under 5 rules

The slice's routed DEF equals release 1.4's byte for byte
(``2552fc2e...``), so the slice's layout and views are those of release
1.4, and its GDS differs only in the dates of its records. The top's routed DEF equals that of an earlier build of the
same sources in another folder (``f8e993ff...``), on which a sign-off run
of the parasitics, slack and corners checks gave the same slacks.

2. Release runs
---------------

``signoff run --release`` judged each level of the same build from the
clone's root, the slice with ``-j 6`` beside the first hour of ``make
signoff`` and the top with ``-j 8`` beside its top sign-off, started ten
minutes after it so that ``runs/signoff.csv`` was written first. The top's
levels check read the slice's release run. Both passed, and so did both
record checks, the top's against the ``runs/signoff.csv`` that ``make
signoff`` wrote. That file's slice rows are the same as release 1.4's. The
verdict lines follow.

.. code-block:: text

   SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 46 minutes and the top's 64.

3. The top's first layout
-------------------------

The first layout of the mended RTL, with the repair stage of release 1.4,
was judged by a ``make signoff`` run of commit 4d2aa43. Its top sign-off
was stopped before its verdict, once two failures had been read. The
design check failed on a thirteenth bench run, which commit 007cf53 moved
behind the tail run, and the slack check failed on one endpoint.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 344 s
           fail setup/func/SS: -0.007347 ns (at least 0), u_spine_search.search_flit[45]$_SDFF_PP0_/QN to u_slice_7/srch_key[45]; 1 of 12150 endpoints miss, by 0.007347 ns in all

The flow's repair stage read the same path at +5.8 ps. Before the stage it
had +74.3 ps. The stage had moved slice 7's clock pin three tree levels
up, to take its outputs into the merge from -2.0 to +33.6 ps, and the
third move left 49.6 ps on the paths into the slice, above the 20 ps
setup margin that each move keeps. The stage's later steps then took 44 ps
from the search key into slice 7. Each slice clock move at the top now
keeps 50 ps on the paths into the slice (``TOP_ECO_BLOCK_IN_MARGIN``).
With it the stage stops slice 7 and slice 4 one level earlier, and the
flow reads the search key into slice 7 at +61.7 ps.

4. Figures
----------

The following table gives the main figures of the two sign-off runs of
``make signoff``.

=================================  ===============  ===============
Figure                             ``tmu_slice``    ``tmu_top``
=================================  ===============  ===============
Setup, func SS                     +26.2 ps         +13.9 ps
Setup, func TT                     +93.8 ps         +81.5 ps
Setup, func FF                     +132.3 ps        +112.8 ps
Hold, func SS                      +24.4 ps         +22.4 ps
Hold, func TT                      +16.0 ps         +12.0 ps
Hold, func FF                      +9.5 ps          +4.6 ps
Setup, shift SS                    +4,452 ps        +506.0 ps
Power (TT, full-list workload)     124.46 mW        1,000.8 mW
IR drop                            0.562 %          1.002 %
Placed cells                       30,199           23,483
Synthesized cells                  20,839           14,117
Coverage (lines, branches)         96.1, 93.8 %     97.1, 94.8 %
Mutants (all, control)             93.3, 95 %       86.7, 70 %
Bench figures (interval, latency)  75, 75           75, 75
DRC windows                        37 of 182        337 of 1,682
=================================  ===============  ===============

The top's groups at SS, read from the slack lines of its sign-off run, are
the slices into the merge +13.9 ps (``u_slice_3/win_stamp[14]`` into merge
column 3), the credit update +26.2 ps, the port inputs +28.3 ps
(``res_ready`` into the result buffer), the second merge stage +38.8 ps,
the posting dispatch into the stamp unit +39.1 ps and the port outputs
+23.1 ps (``res_data[22]``). The search key into slice 7 has +47.3 ps. The
paths into the merge lie 1.1 ps below the repair stage's goal of 15 ps,
which release 1.4 met at +15.8 ps. The hit registers of the slice have
+73.6 ps of setup at SS and +32.1 ps of hold at FF
(``scripts/hit_slack.py``).

Flat timing on sign-off's extraction gives +12.6 ps of setup at SS and
+4.6 ps of hold at FF, and on the flow's +15.0 and +5.1 ps. The clock
trunk to the slice pins is 270.6 ps at SS (``make measure-clocks``), and
the top's registers see 586.8 ps at sign-off. The hand-off arc check
found 0 of 1,128 east port arcs over 1 ps at each corner.

The flow's final report of the top lists 74 input endpoints below zero
(-15.3 ps at worst at SS), read from the reference register as in release
1.4. The repair stage's port table reads the port paths at +22.1 ps, and
sign-off at +28.3 ps.

5. CI
-----

.ci/run passed on a clean clone of commit c2d8917, whose changes after the
build are documents, records and the layout picture, in 3,468 s (58
minutes; the CI service's run, of which only the verdict and time are
recorded here). On a clean clone of commit 85ce83e, with an empty HOME,
its first 19 steps passed, from ``kit`` to ``slice_routed``
(``top_function`` 245 s, ``top_mutants`` 1,235 s, about 46 minutes in
all). That run was then stopped during its last step, ``top_routed``. Its
run on a clean clone of commit 4d2aa43 passed the kit, self-test, ``sim``,
``bench_probe``, ``slice_function``, ``top_mutants``, layout, rebank,
equivalence, floorplan, scan, cell mix, IR and ``slice_early`` steps and
failed ``top_function`` on the thirteenth bench run, and it was stopped
there. Commit 007cf53 moved that run behind the tail run. The ``make
signoff`` run of commit 2ca0fba ran the checks of the remaining steps
within its whole sign-offs, and ``signoff run --early`` on the top's
placed DEF of a build equal to it passed (5 checks).

