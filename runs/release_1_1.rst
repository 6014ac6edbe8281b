Release 1.1: make signoff and the release bars
==============================================

1. Runs
-------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit 2467d8b. It rebuilt both levels to GDS, ran a whole sign-off of the
slice and then of the top (6 and 12 jobs, with ``--record``), and then
every own check. Its routed DEFs are byte for byte those of draw E of the
top closure record (top ``909667a1...``) and of the slice that the record
signed off on its own (``e710a4d4...``). ``runs/signoff.csv`` is the file
that the run wrote. The summary it wrote follows.

.. code-block:: text

   PASS  kit                       1 s
   PASS  slice_layout            222 s
   PASS  slice_views              10 s
   PASS  top_layout              103 s
   PASS  tmu_slice              1332 s   SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  tmu_top                1753 s   SIGNOFF OPEN tmu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan_sim_slice            0 s
   PASS  scan_sim_top              7 s
   PASS  reset_sim                 0 s
   PASS  flat_timing              50 s
   PASS  flat_timing_signoff      54 s
   PASS  measure_clocks           15 s
   PASS  cell_mix                  2 s
   PASS  ir_top                    6 s
   PASS  rebank                   49 s
   PASS  rebank_selftest           0 s
   PASS  handoff_arcs             12 s
   PASS  handoff_selftest          1 s
   PASS  floorplan                 2 s
   PASS  equiv                     9 s
   19 passed, 1 failed (parts: flow signoff checks)

The script counts only SIGNOFF PASS as a pass, so the top's OPEN verdict
is its one failure. The whole-die DRC part was not run (it is left out by
default, ``drc_stage.rst``).

Then ``signoff run --release`` judged each level of the same build from
the clone's root, the slice with ``-j 4`` and then the top with ``-j 6``,
each into a folder of its own. Under the release bars the top's open DRC
check fails; every other check of both levels passes.

.. code-block:: text

   SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tmu_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

2. Figures
----------

The following table gives the main figures of the two sign-off runs of
``make signoff``.

=================================  ======================  ======================
Figure                             ``tmu_slice``           ``tmu_top``
=================================  ======================  ======================
Setup, all modes and corners       +25.3 ps (SS)           +20.5 ps (SS)
Hold, all modes and corners        +9.9 ps (FF)            +6.3 ps (FF)
Synthesized cells                  20,769                  14,289
Power, full-list workload (TT)     124.67 mW               1,002.1 mW
Static IR drop                     0.435 % (VSS)           1.004 % (VDD)
Lines and branches covered         96.1 %, 93.7 %          97.0 %, 94.7 %
Mutants caught, all and control    93.3 %, 95 %            86.7 %, 70 %
DRC in the drawn windows           0 (37 of 182)           3 M3.S.6 (337 of 1,682)
LVS                                passes                  passes
M1 wire length                     0 um                    0 um
=================================  ======================  ======================

The following table gives the worst setup and hold of ``core_clk`` and
``fabric_clk`` together, per mode and corner, in ps: each level's own
sign-off run, and flat timing on sign-off's extraction and on the flow's.
The total negative slack is 0 everywhere.

======  ======  ================  ================  ================  ================
Mode    Corner  Slice             Top               Flat, sign-off's  Flat, flow's
                setup / hold      setup / hold      setup / hold      setup / hold
======  ======  ================  ================  ================  ================
func    SS      +25.3 / +12.7     +20.5 / +16.8     +19.4 / +16.9     +14.4 / +17.7
func    TT      +106.4 / +12.9    +82.1 / +9.5      +81.9 / +9.5      +81.1 / +10.2
func    FF      +140.8 / +9.9     +114.2 / +6.3     +114.2 / +6.3     +114.0 / +6.7
shift   SS      +4,464 / +12.7    +507.9 / +16.8    +4,332 / +16.9    +4,332 / +17.7
shift   TT      +4,532 / +12.9    +571.9 / +9.5     +4,442 / +9.5     +4,441 / +10.2
shift   FF      +4,567 / +9.9     +605.0 / +6.3     +4,501 / +6.3     +4,499 / +6.7
======  ======  ================  ================  ================  ================

The flat figures are those of ``core_clk``. ``fabric_clk`` has more in
the functional mode, and in shift mode less setup (4,039 ps at SS on
sign-off's extraction) and more hold. The top's setup by group at SS in the functional mode is +23.9 ps into
the merge, +44.5 ps in the second merge stage, +28.9 ps on the credit
update, +26.6 ps on the port inputs and +20.5 ps on the port outputs
(top closure record, section 8, draw E, the same layout). Flat timing
gives +19.4 ps of setup at SS and +6.3 ps of hold at FF on sign-off's
extraction, and +14.4 ps and +6.7 ps on the flow's. The east port arcs of
the top's Liberty lie within 1 ps of the routed top at SS, TT and FF
(1,128 arcs each, worst -0.220 ps at FF). ``make cell-mix`` counts
29,761 placed cells in the slice and 25,187 in the top (263,275 in the
chip), with 11.8 % SLVT over all. Both bench figures are 75 cycles.

3. The top's DRC
----------------

The deck drew 337 of the top's 1,682 windows and found M3.S.6 (corner to
corner spacing of two M3 shapes, 20 nm) three times, at (251.75, 123.68),
(251.75, 163.60) and (363.20, 163.60) um. The slices of the lower row end
at y = 123.66 um and those of the upper row begin at y = 163.62 um, so
each marker lies on a slice edge that faces the spine, where the top's
wires reach the slice pins. The markers were not traced to their nets.
The V0.M1.AUX.3 marker of the closure build, inside every slice copy, is
gone: neither level draws an M1 wire. No scripted repair on the routed
database was run for them; they stand in ``signoff/pending``.

4. Not run
----------

The whole-die DRC stage, ``make trace-handoff`` and the shift-mode and
west-port arc comparisons were not run on this build.
