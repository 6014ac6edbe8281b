Release 1.0: make signoff and the release bars
==============================================

1. Runs
-------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran once in a clean clone of
commit f4af8a7. It rebuilt both levels to GDS, ran a whole sign-off of the
slice and then of the top (6 and 12 jobs, with ``--record``), and then
every own check. Its routed DEFs are those of the build of commit
c36e626 byte for byte (slice ``06b5008f...``, top ``bbd1a5cf...``), and
the top's DEF is that of commit fda4584. ``runs/signoff.csv`` came out
unchanged. The summary it wrote follows.

.. code-block:: text

   PASS  kit                       1 s
   PASS  slice_layout            779 s
   PASS  slice_views              10 s
   PASS  top_layout               89 s
   PASS  tmu_slice              1557 s   SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  tmu_top                1920 s   SIGNOFF OPEN tmu_top (not signed off): 25 passed; open: ir, drc, lvs, slack
   PASS  scan_sim_slice            1 s
   PASS  scan_sim_top             10 s
   PASS  reset_sim                 0 s
   FAIL  flat_timing              68 s
   PASS  measure_clocks            8 s
   PASS  cell_mix                  2 s
   PASS  ir_top                    7 s
   PASS  rebank                   12 s
   PASS  rebank_selftest           0 s
   PASS  floorplan                 2 s
   PASS  equiv                    10 s
   15 passed, 2 failed (parts: flow signoff checks)

The script counts only SIGNOFF PASS as a pass, so the top's OPEN verdict
is one of its two failures.

Then ``signoff run --release`` judged each level of the same build from
the clone's root: the slice first (``-j 4``), and the top with ``-j 6``
once the slice's run had ended. Under the release bars an open item
fails, so the top's four open checks end as failures. The slice's run was written to
``build/release_slice`` and moved to ``build/signoff/tmu_slice``, where the
top's block check and power read it. A first top run, started beside the
slice's and reading no slice run, counted each slice at 0 W and reported
that nothing failed under the IR row. It was stopped and is not counted.

======== ============================================================================
Level    Verdict of ``signoff run --release``
======== ============================================================================
slice    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults
top      SIGNOFF FAIL tmu_top (not signed off): 26 passed; failed: ir, drc, lvs,
         slack; not applicable: frozen, antenna, rebuilt, faults
======== ============================================================================

An earlier clean clone of commit 861fe1e gave the same layouts and the
same slice verdict. Its top ended FAIL on IR, because the IR row had
been taken out of the pending list after a run of the IR check alone,
which counted the slices at 0 W (Own checks on the placed and routed
design, section 7.2). The row is back in commit f4af8a7.

2. Slice
--------

Every check passes. The following figures come from the ``make
signoff`` run's report.

.. code-block:: text

   setup SS +20.1 ps, TT +107.4 ps, FF +142.3 ps; hold SS +9.5 ps, TT +11.2 ps, FF +9.9 ps
   slew worst 0.306 ns at u_insert.g_entry[6].entry_stored[28]$_SDFF_PP0_/SE (at most 0.32)
   ir drop 0.435 % (at most 1); power 124.65 mW (SRAMs 121.41 mW)
   mutants 93.3 % and 95 %; coverage lines 96.1 %, branches 93.7 %
   die area 16,500 um2 (at most 16,700); drc 0 markers in 37 of 182 windows

3. Top
------

The top passes 25 checks, among them mutants (86.7 % of 30 and 75 % of
20), the block check (the slice's run says PASS), equivalence, the bench
(75 and 75 cycles) and the outline goal (165,060 um2). Four checks are
open, each under its row in ``signoff/pending``.

.. code-block:: text

   fail setup/func/SS: -0.01409 ns, post_data[75] to u_post_receiver.port_data[75]$_DFF_P_/D; 74 of 11941 endpoints miss
   fail hold/func/FF: -0.007017 ns, res_ready to u_result_buffer.full$_SDFFE_PP0P_/D; 8 of 11930 endpoints miss
   fail shorts: 1 shorts: net489 to the inside of u_slice_3
   fail drop/VDD: 9.649 % (at most 2), 67.5 mV at u_slice_3 (501.42, 61.83)
   fail rule/M5.S.2: 2 at (250.96, 163.70); fail rule/V0.M1.AUX.3: 2 at (313.28, 147.83) and (541.66, 94.64)

Flat timing fails on the top's own port paths as before (setup -13.8 ps
at SS, hold -6.6 ps at FF); the paths between the spine and the slices
pass (out of the slices +9.0 ps hold at FF).

4. Hand-off set
---------------

``make handoff check-rebank check-handoff THREADS=4`` ran on the clean
clone of commit 861fe1e, whose layouts are those above. The rebank check
passed on 26 netlists, and the east port arc check failed with 90 of
1,128 arcs over 1 ps (Hand-off views and the east port arc check,
section 3). The set and its sizes are in the release notes.

5. Not run
----------

* The DRC deck ran on the drawn windows only: 37 of 182 in the slice and
  337 of 1,682 in the top.
* The hand-off check compares the top's SS Liberty at the east ports
  only.
