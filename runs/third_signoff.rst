Third sign-off: make signoff at the 62 % outline
================================================

1. Run
------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit fda4584. It rebuilt both levels to GDS, the repair stage included,
ran a whole sign-off of the slice and then of the top (6 and 12 jobs,
with ``--record``, which wrote ``runs/signoff.csv``), and then every own
check. The slice is 133.434 x 123.660 um (16,500 um2, 61.9 % at
floorplan) and the top 574.560 x 287.280 um (165,060 um2). Commits after
fda4584 change only the CI script, ``signoff/pending``, records, documents
and pictures. The summary it wrote follows.

.. code-block:: text

   PASS  kit                       1 s
   PASS  slice_layout            741 s
   PASS  slice_views               9 s
   PASS  top_layout               81 s
   FAIL  tmu_slice              1325 s   SIGNOFF FAIL tmu_slice (not signed off): 26 passed; failed: electrical
   FAIL  tmu_top                1542 s   SIGNOFF FAIL tmu_top (not signed off): 22 passed; failed: mutants, drc, lvs, levels; open: ir, slack
   PASS  scan_sim_slice            1 s
   PASS  scan_sim_top              6 s
   PASS  reset_sim                 0 s
   FAIL  flat_timing              54 s
   PASS  measure_clocks            7 s
   PASS  cell_mix                  3 s
   PASS  ir_top                    7 s
   PASS  rebank                   12 s
   PASS  rebank_selftest           0 s
   PASS  floorplan                 2 s
   PASS  equiv                    10 s
   14 passed, 3 failed (parts: flow signoff checks)

The pending list then held only the top's slack and IR rows and flat
timing, so the slice's electrical item and the top's mutants, DRC, LVS
and levels items ended as FAIL. They are now listed, with these figures,
in ``signoff/pending``.

2. Slice
--------

Every check but electrical passes. The following lines come from the
run's report.

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst u_insert.g_entry[7].u_gate.u_gate/SE 0.3463 ns (at most 0.32)
   slack setup/func/SS 0.020121 ns, u_compact.write_pointer[1] to g_column[7].u_macro/ce_in
   slack hold/func/SS 0.009483 ns, scan_in[6] to consume_stamp[13]/SI
   ir drop/VDD 0.42786 % (at most 1)
   mutants all 93.333 % (at least 85), control 95 % (at least 70)
   coverage lines 96.058 %, branches 93.724 %
   goals die_area_um2 16500 (at most 16700)
   drc: the deck ran on 37 of the die's 182 windows

The slew misses lie on the scan enable tree, which case analysis holds
constant. The timer that the repair stage uses checks no slew on such
nets, so the stage saw none of them. A trial that lifted the case
analysis while the stage read the slew violators found the tree's buffer
and resized it on the slice's routed database, but the reroute left two
shorts and the extraction stopped, so the change was not kept.

3. Top
------

The following lines come from the top's report.

.. code-block:: text

   slack setup/func/SS -0.01409 ns, post_data[75] to u_post_receiver.port_data[75]/D; 74 of 11941 endpoints miss, by 0.4701 ns in all
   slack hold/func/FF -0.007017 ns, res_ready to u_result_buffer.full/D; 8 of 11930 endpoints miss
   slack min_period/func/SS 0.009024 ns, u_slice_0/core_clk
   lvs fail shorts 1 shorts: net489 to the inside of u_slice_3
   drc fail rule/M5.S.2 2 at (250.96, 163.70); rule/V0.M1.AUX.3 2 at (313.28, 147.83), (541.66, 94.64)
   mutants all 83.333 % (at least 85), 25 of 30; control 75 %
   ir drop/VDD 9.649 %, drop/VSS 10.174 % (tool row; make ir-top 1.503 % and 1.504 %)
   goals die_area_um2 1.6506e+05 (at most 1.68e+05); bench 75 and 75 cycles (at most 76)
   power total 1002 mW on the run test=workload (full list), corner TT

Equivalence and the RTL check pass at the top, with the slices' scan
inputs unchanged by scan insertion. The slice view's minimum period is
met (+9.0 ps). The setup misses are the posting link inputs and the
slice-to-merge paths described in ``closure_62.rst``, and the hold misses
the ``res_ready`` cone.

4. Own checks
-------------

The following table gives the own checks' figures from the same run.

=============== =========================================================================
Check           Result
=============== =========================================================================
Flat timing     fail: func setup -13.8 ps at SS, hold -2.8 / -7.1 / -6.6 ps at SS / TT /
                FF on the top's port paths; into the slices +68.9 ps, out of them +16.3
                ps setup at SS, +9.0 ps hold at FF
Clocks          pass: core_clk port registers 8.0 ps off the mean at SS; insertion 587.4
                to 684.0 ps at SS, 439.3 to 510.7 ps at TT, 355.2 to 412.1 ps at FF
Cell mix        pass: slice 29,763 cells (12.1 % SLVT), top 23,600 (14.6 %), chip 261,704
                (12.3 %)
Top IR drop     pass: 1.503 % (VDD), 1.504 % (VSS) against 2 %
Scan shift      pass at both levels, in the new chain order
Equivalence     pass at both levels
Rebank          pass, and the self-test
Floorplan       pass
Reset           pass (four-state)
=============== =========================================================================

5. Not run
----------

No ``signoff run --release`` was made, the hand-off set was not rebuilt on
this build, and the DRC deck ran on the windows that the run drew only (37 of 182
in the slice, 337 of 1,682 in the top).
