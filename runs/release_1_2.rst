Release 1.2: make signoff and the release bars
==============================================

1. Runs
-------

Release 1.2 is the build of commit aca8465. It differs from release 1.1
in the slice abstract only: the supply via landings that reach past the
slice outline are part of its blockage (top closure record, section 9).
The slice's DEF and timing views are those of release 1.1, byte for
byte, and the top was drawn again from its floorplan on the new abstract.

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit aca8465. It rebuilt both levels to GDS, ran a whole sign-off of the
slice and then of the top, and then every own check. Its routed DEFs are
those of the record's run on commit 63b8720 (top ``c9e79f02...``, slice
``e710a4d4...``). ``runs/signoff.csv`` is the file that the run wrote. The
summary it wrote follows.

.. code-block:: text

   PASS  kit                       1 s
   PASS  slice_layout            211 s
   PASS  slice_views               7 s
   PASS  top_layout               94 s
   PASS  tmu_slice              1377 s   SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  tmu_top                2170 s   SIGNOFF PASS tmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan_sim_slice            1 s
   PASS  scan_sim_top              5 s
   PASS  reset_sim                 0 s
   PASS  flat_timing              49 s
   PASS  flat_timing_signoff      53 s
   PASS  measure_clocks           15 s
   PASS  cell_mix                  2 s
   PASS  ir_top                    6 s
   PASS  rebank                   57 s
   PASS  rebank_selftest           0 s
   PASS  handoff_arcs             13 s
   PASS  handoff_selftest          2 s
   PASS  floorplan                 1 s
   PASS  equiv                    13 s
   20 passed, 0 failed (parts: flow signoff checks)

The run took 68 minutes, with other jobs on the machine. The whole-die
DRC part was not in it (left out by default, ``drc_stage.rst``).

Then ``signoff run --release`` judged each level of the same build from
the clone's root, the slice with ``-j 3`` and the top with ``-j 6``, each
into a folder of its own: SIGNOFF PASS at both levels (section 4).

2. Figures
----------

The following table gives the main figures of the two sign-off runs of
``make signoff``.

=================================  ======================  ======================
Figure                             ``tmu_slice``           ``tmu_top``
=================================  ======================  ======================
Setup, all modes and corners       +25.3 ps (SS)           +10.9 ps (SS)
Hold, all modes and corners        +9.9 ps (FF)            +7.4 ps (FF)
Synthesized cells                  20,769                  14,289
Placed cells                       29,761                  25,171
Power, full-list workload (TT)     124.67 mW               1,002.1 mW
Static IR drop                     0.435 %                 1.004 %
Lines and branches covered         96.1 %, 93.7 %          97.0 %, 94.7 %
Mutants caught, all and control    93.3 %, 95 %            86.7 %, 70 %
DRC in the drawn windows           0 (37 of 182)           0 (337 of 1,682)
LVS                                passes                  passes
Router violations, M1 wire         0, 0 um                 0, 0 um
=================================  ======================  ======================

The following table gives the worst setup and hold of ``core_clk`` per
mode and corner, in ps: each level's own sign-off run, and flat timing on
sign-off's extraction and on the flow's. The total negative slack is 0
everywhere.

======  ======  ================  ================  ================  ================
Mode    Corner  Slice             Top               Flat, sign-off's  Flat, flow's
                setup / hold      setup / hold      setup / hold      setup / hold
======  ======  ================  ================  ================  ================
func    SS      +25.3 / +12.7     +10.9 / +18.1     +12.8 / +18.1     +14.4 / +19.1
func    TT      +106.4 / +12.9    +75.8 / +10.8     +75.4 / +10.8     +74.3 / +11.5
func    FF      +140.8 / +9.9     +108.0 / +7.4     +108.0 / +7.4     +108.2 / +7.9
shift   SS      +4,464 / +12.7    +504.8 / +18.1    +4,291 / +18.1    +4,294 / +19.1
shift   TT      +4,532 / +12.9    +568.6 / +10.8    +4,416 / +10.8    +4,419 / +11.5
shift   FF      +4,567 / +9.9     +603.8 / +7.4     +4,483 / +7.4     +4,487 / +7.9
======  ======  ================  ================  ================  ================

The top's figures cover both clocks, and the flat figures are those of
``core_clk``; ``fabric_clk`` has more in every cell of the table but
shift-mode setup (4,037 ps at SS on sign-off's extraction). The top's
setup by group at SS in the functional mode, read from the sign-off
run's path list, is as follows.

========================== ============ ================================================
Group                      Slack        Worst path
========================== ============ ================================================
Into the slices            +10.9 ps     ``u_spine_insert.ins_entry[30]`` to ``u_slice_0``
Into the merge             +21.4 ps     ``u_slice_0/win_stamp[9]`` to merge column 0
Second merge stage         +46.4 ps     column 0 relative stamp to ``decided_stamp[7]``
Credit update              +26.1 ps     ``slice_mask[0]`` to ``tail_credit[38]``
Port inputs                +20.1 ps     ``res_ready`` to ``u_result_buffer.main_data[58]``
Port outputs               +17.2 ps     ``u_result_buffer.main_data[47]`` to ``res_data[47]``
========================== ============ ================================================

Every group of the closure plan holds its goal (15 ps for the merge and
the credit update, 10 ps for the ports). Flat timing gives +12.8 ps of
setup at SS and +7.4 ps of hold at FF on sign-off's extraction, out of
the slices +18.5 ps. The east port arcs of the top's Liberty lie within
1 ps of the routed top (1,128 arcs a corner; worst +0.199 ps at SS,
-0.422 ps at TT, -0.711 ps at FF). ``make cell-mix`` counts 29,761 placed
cells in the slice and 25,171 in the top (263,259 in the chip), with
11.9 % SLVT over all. ``make ir-top`` reads 1.503 % on VDD and 1.504 % on
VSS. Both bench figures are 75 cycles.

The following table gives the clock insertion of ``core_clk`` (the
trunk and the top's mean from ``make measure-clocks`` on the flow's
extraction, the slice tree and the top's mean from the sign-off runs).

======  ==================  ==============  ==================  ==================
Corner  Trunk to the slice  Slice tree      Top registers,      Top registers,
        pins, mean                          flow                sign-off
======  ==================  ==============  ==================  ==================
SS      279.9 ps            306.9 ps        611.3 ps            624.8 ps
TT      213.4 ps            230.7 ps        459.2 ps            473.8 ps
FF      176.0 ps            187.6 ps        373.7 ps            388.6 ps
======  ==================  ==============  ==================  ==================

The new draw's trunk is 10.9 ps longer at SS than release 1.1's (269.0
ps), and its top registers 17.4 ps later at sign-off (607.4 ps).

3. The top's DRC
----------------

The deck drew the same 337 of the top's 1,682 windows as in release 1.1
and found no marker outside the rules that stock blocks also break
(170,031 markers under 17 such rules, not judged by sign-off). The three
M3.S.6 markers of release 1.1 were caused by the slice's supply via
landings beyond its outline and are gone with the new abstract (top
closure record, section 9).

4. Release bars
---------------

The slice's release run (``--out`` beside the top's, 29 checks) passed.
The first release run of the top started while the slice's release run
was still writing its report, and failed its levels and record checks
only: it found no finished run of the slice for the slice's GDS, so it
counted the slices without their power (4.7 mW against the recorded
1,002.1 mW). Every other check passed, DRC among them (337 of 1,682
windows, no marker outside the stock rules). The top's release run was
then made again once the slice's report was written, with the same
command, and passed with 30 checks. The verdict lines follow, the first
top run's last.

.. code-block:: text

   SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL tmu_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 53 minutes with three jobs, and the top's runs took
50 minutes and 47 minutes with six, beside CI and the DRC stage.

``.ci/run`` on a clean clone of commit aca8465, with an empty HOME,
ended with "19 passed, 0 failed" after 43 minutes, and on a clean clone of
commit aa4477d, which adds the tiled DRC stage and its self-test, with the
same line after 40 minutes.

5. Not run
----------

The whole-die DRC stage was not part of ``make signoff``. It ran on this
build's top GDS on its own, with the settings of commit aa4477d, and failed
on 446,505 markers in the own drawing under nine rules, none of them
M3.S.6 (Whole-die DRC stage record, section 16). It was not run again on
the slice, whose DEF is that of its release 1.1 run. ``make
trace-handoff`` and the shift-mode and west-port arc comparisons were not
run on this build.
