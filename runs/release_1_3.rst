Release 1.3: make signoff and the release bars
==============================================

1. Runs
-------

Release 1.3 is the build of commit 032bc4e: release 1.2 with functional
ECO 1 (reserved tags) made on its routed slice (``eco1_stage.rst``).

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit 032bc4e. It rebuilt release 1.2 to GDS and checked its routed DEFs
against release 1.2's checksums (slice ``e710a4d4...``, top
``c9e79f02...``: both OK), applied the ECO, ran a whole sign-off of the
base and ECO configurations of both levels in two chains (each top after
its slice), every own check on the ECO build, and the whole-die DRC stage
on release 1.2's slice and on the ECO slice with their comparison.
``runs/signoff.csv`` is the file that the run wrote. The summary it wrote
follows.

.. code-block:: text

   PASS  kit                           1 s
   PASS  slice_layout                281 s
   PASS  slice_views                  11 s
   PASS  top_layout                  106 s
   PASS  eco_base_check                0 s
   PASS  eco_sources                   0 s
   PASS  eco_synth_slice               4 s
   PASS  eco_layout_slice             22 s
   PASS  eco_views_slice               9 s
   PASS  eco_gds_top                  11 s
   PASS  tmu_slice                  2114 s   SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  tmu_top                    3678 s   SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  tmu_slice_eco1             2194 s   SIGNOFF PASS tmu_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  tmu_top_eco1               3729 s   SIGNOFF PASS tmu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  eco_sim                      83 s
   PASS  eco_bench_probe              11 s
   PASS  scan_sim_slice                1 s
   PASS  scan_sim_top                 14 s
   PASS  reset_sim                     0 s
   PASS  flat_timing                  67 s
   PASS  measure_clocks               20 s
   PASS  cell_mix                      3 s
   PASS  ir_top                        6 s
   PASS  rebank                       62 s
   PASS  rebank_selftest               0 s
   PASS  handoff_arcs                 12 s
   PASS  handoff_selftest              1 s
   PASS  floorplan                     1 s
   PASS  equiv                        10 s
   PASS  drc_selftest                 98 s
   FAIL  drc_slice                  2230 s   (build/signoff_make/drc_slice.log)
   FAIL  eco_drc_slice              2241 s   (build/signoff_make/eco_drc_slice.log)
   PASS  eco_drc_selftest              1 s
   PASS  flat_timing_signoff          71 s
   32 passed, 2 failed (parts: flow eco signoff checks drc)

The run took 107 minutes. ``drc_slice`` is the stage on release 1.2's
slice, which fails on its own markers as in releases 1.1 and 1.2
(``drc_stage`` in ``signoff/pending``): 28,470 under 7 rules. It is the
reference of ``eco_drc_slice``, which fails on 46 new M4.S.5 markers of
the ECO slice (section 3). Every other step passed. The own checks from
``eco_sim`` to ``equiv`` and ``flat_timing_signoff`` ran on the ECO build
(``eco-check-NAME``); ``floorplan`` reads the placed databases, which the
ECO does not change.

Then ``signoff run --release`` judged each ECO level of the same build from
the clone's root, the slice with ``-j 6`` and then the top with ``-j 8``
and ``-D slice_run`` naming the slice's release folder (section 4).

2. Figures
----------

The following table gives the main figures of the four sign-off runs of
``make signoff``.

=================================  ===============  ===============  ===============  ===============
Figure                             ``tmu_slice``    ``tmu_top``      ``tmu_slice_``   ``tmu_top_``
                                                                     ``eco1``         ``eco1``
=================================  ===============  ===============  ===============  ===============
Setup, all modes and corners       +25.3 ps (SS)    +10.9 ps (SS)    +25.4 ps (SS)    +11.1 ps (SS)
Hold, all modes and corners        +9.9 ps (FF)     +7.4 ps (FF)     +10.0 ps (FF)    +7.4 ps (FF)
Frozen: added, removed, moved      not run          not run          35, 0, 0         0, 0, 0
Frozen: nets rerouted              not run          not run          68               0
Synthesized cells                  20,769           14,289           20,839           14,289
Power, full-list workload (TT)     124.67 mW        1,002.1 mW       124.69 mW        1,002.2 mW
Static IR drop                     0.435 %          1.004 %          0.435 %          1.004 %
Lines and branches covered         96.1, 93.7 %     97.0, 94.7 %     96.1, 93.8 %     97.0, 94.8 %
Mutants caught, all and control    93.3, 95 %       86.7, 70 %       93.3, 95 %       86.7, 70 %
DRC in the drawn windows           0 (37 of 182)    0 (337/1,682)    0 (37 of 182)    0 (337/1,682)
LVS                                passes           passes           passes           passes
Bench figures (cycles)             75, 75           75, 75           75, 75           75, 75
=================================  ===============  ===============  ===============  ===============

The following table gives the worst setup and hold of ``core_clk`` per
mode and corner in ps: each ECO level's own sign-off run, and flat timing
of the ECO build on sign-off's extraction and on the flow's. The total
negative slack is 0 everywhere.

======  ======  ================  ================  ================  ================
Mode    Corner  Slice (ECO)       Top (ECO)         Flat, sign-off's  Flat, flow's
                setup / hold      setup / hold      setup / hold      setup / hold
======  ======  ================  ================  ================  ================
func    SS      +25.4 / +13.3     +11.1 / +18.1     +13.1 / +18.1     +13.1 / +19.1
func    TT      +106.7 / +13.0    +75.8 / +10.8     +75.4 / +10.8     +74.3 / +11.5
func    FF      +141.0 / +10.0    +108.0 / +7.4     +108.0 / +7.4     +108.2 / +7.9
shift   SS      +4,465 / +13.3    +504.8 / +18.1    +4,292 / +18.1    +4,295 / +19.1
shift   TT      +4,533 / +13.0    +568.6 / +10.8    +4,417 / +10.8    +4,420 / +11.5
shift   FF      +4,567 / +10.0    +603.8 / +7.4     +4,483 / +7.4     +4,488 / +7.9
======  ======  ================  ================  ================  ================

The hit registers' worst slack, where the ECO's gates lie, read from the
slice runs by ``scripts/hit_slack.py``, is given in the following table
(channel 0, column 0 in every corner).

======  ==================  ==================  ==================  ==================
Corner  Setup, release 1.2  Setup, ECO          Hold, release 1.2   Hold, ECO
======  ==================  ==================  ==================  ==================
SS      +57.4 ps            +34.7 ps            +133.6 ps           +136.6 ps
TT      +195.6 ps           +178.4 ps           +91.5 ps            +103.2 ps
FF      +256.5 ps           +242.7 ps           +63.0 ps            +73.7 ps
======  ==================  ==================  ==================  ==================

The top's setup by group at SS is as in release 1.2 but for the paths into
the slices (+11.1 ps) and into the merge (+21.1 ps against +21.4 ps); the
second merge stage reads +46.4 ps, the credit update +26.1 ps, the port
inputs +20.1 ps and the port outputs +17.2 ps. The east port arcs of the
top's Liberty, written again with the ECO's slice views, lie within 1 ps
of the routed top (1,128 arcs a corner; worst +0.199 ps at SS, -0.422 ps
at TT, -0.711 ps at FF). ``make cell-mix`` counts 29,796 placed cells in
the slice and 25,171 in the top (263,539 in the chip), with 11.9 % SLVT
over all. ``make ir-top`` reads 1.503 % on VDD and 1.504 % on VSS, and
``make measure-clocks`` gives release 1.2's clock figures (trunk 279.9 ps
at SS).

3. Whole-die DRC of the slices
------------------------------

The stage ran on release 1.2's slice (28,470 own and 9,042 stock
markers, as in its earlier runs) and on the ECO slice (28,512 own, 9,042
stock) with three jobs each, beside the sign-off runs. Its comparison
failed::

  COMPARE FAIL: 52 findings against the ECO's DRC requirement

No own marker lies under a rule that release 1.2's run does not break.
46 M4.S.5 markers lie at places where release 1.2 has none, 28 of them on
changed nets, and 24 markers that release 1.2 has too touch a changed net
or a new gate (ECO DRC record, sections 4 and 5).

4. Release bars
---------------

The slice's release run finished before the top's started, and the top's
run named the slice's release folder as its slice (``-D slice_run``). Both
passed. The verdict lines follow.

.. code-block:: text

   SIGNOFF PASS tmu_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tmu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The slice's run took 26 minutes with six jobs and the top's 40 minutes
with eight, beside CI. Both record checks passed against the
``runs/signoff.csv`` that ``make signoff`` wrote.

``.ci/run`` on a clean clone of commit dd01f88, whose flow, checks and
configurations are those of commit 032bc4e (the commits between change
only records and tool notes), with an empty HOME, ended with "25 passed,
0 failed" after 49 minutes, beside the release runs. On a clean clone of
commit 81ba86a, which adds only records and documents, it ended with the
same line after 48 minutes, alone on the machine: 8 minutes more than
release 1.2's 40 to 43, mostly the ECO bench at both levels.

5. Not run
----------

The top's whole-die DRC stage (``make drc-top``) was not run on this
build, whose top layout is release 1.2's (Whole-die DRC stage record,
section 16). ``signoff run --release`` was not run on the base
configurations, whose release runs are those of release 1.2. ``make
trace-handoff`` and the shift-mode and west-port arc comparisons were not
run.
