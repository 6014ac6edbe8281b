Second full sign-off runs
=========================

1. Runs
-------

Both levels were built from commit 8dfa697 (``make finish-top
THREADS=8``) and judged by ``signoff run signoff/tmu_slice.toml -j 6
--record`` and then, once the slice's run had ended, ``signoff run
signoff/tmu_top.toml -j 12 --record``, with every check, both modes and
the corners SS, TT and FF on extracted wires. The configuration and
pending list are those of commit e958d3c. The reports are in
``build/signoff/tmu_slice`` and ``build/signoff/tmu_top``, and the main
figures are in ``runs/signoff.csv``. The changes since the first runs are
described in ``closure.rst``.

2. Slice
--------

The slice is signed off. The run ended with the following line.

.. code-block:: text

   SIGNOFF PASS tmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives its main figures.

======================== ===================================================
Figure                   Value
======================== ===================================================
Setup, func              +4.2 ps (SS), +96.5 ps (TT), +135.0 ps (FF)
Hold, func               +25.9 ps (SS), +15.5 ps (TT), +9.0 ps (FF)
Power at the workload    124.1 mW, of which the SRAMs 121.4 mW
Static IR drop           0.568 % (4.0 mV), limit 1 %
DRC                      0 markers judged in 42 of 210 windows
LVS, gate simulation     pass, 22 gate-level runs
Coverage                 96.0 % lines, 93.7 % branches
Mutants                  86.7 % of 30 (4 survive), 95 % of 20 (1 survives)
Cells                    20,222 synthesized, 26,231 placed, 56.4 %
======================== ===================================================

The DRC deck drew 42 of the die's 210 windows, so most of the slice was
not checked for DRC by this run. The surviving mutants are listed in
section 4.

3. Top
------

The top is not signed off. Its run ended OPEN, with every failing item on
the pending list. The following lines come from its report.

.. code-block:: text

   OPEN  slack        37 of 42 items passed, 143 s
         fail min_period/func/SS: -0.000244 ns (at least 0), u_slice_0/core_clk; 8 of 8 endpoints miss
         fail hold/func/TT: -0.001151 ns (at least 0), res_ready to u_result_buffer.occupied$_SDFFE_PP0P_/D
         fail hold/func/FF: -0.001361 ns (at least 0), post_data[38] to u_post_receiver.port_data[38]$_DFF_P_/D;
         6 of 11930 endpoints miss, by 0.00338 ns in all
   OPEN  rtl          4 of 6 items passed, 636 s
         error registers: 1 of 5151 registers' next states are undecided, with differences elsewhere:
         u_merge.decided_handle[0]
         fail macros: 8 of 1624 macro inputs differ from the RTL: u_slice_0/scan_in[0], ...
   OPEN  ir           0 of 2 items passed, 718 s
         fail drop/VDD: 11.216 % (at most 2), 78.5 mV at u_slice_4 (74.82, 243.27)

The following table gives the verdict of every top check that did not
pass, with its cause.

============ ========= ==============================================================
Check        Verdict   Cause
============ ========= ==============================================================
slack        open      hold misses of 1.2 to 1.4 ps at the posting and result link
                       port registers, and the slice view's minimum period
                       (``closure.rst``, section 5); setup passes at SS (+1.0 ps)
equiv        open      the eight scan inputs of the first slice, which the top's scan
                       segment rewires ('tool:' row)
rtl          open      the same eight pins, and one register left undecided beside
                       them ('tool:' row)
ir           open      each slice's current at one node ('tool:' row);
                       ``make ir-top`` gives 1.270 % and 1.373 % against 2 %
============ ========= ==============================================================

Every other check passed, among them drc (0 markers judged in 404 of the
die's 2,016 windows, so most of the top was not checked for DRC), lvs,
gatesim (22 runs), levels (on the slice's run above), coverage (97.0 %
of lines, 94.7 % of branches) and mutants (90 % of 30, 70 % of 20). The top's
power at the workload is 998.0 mW with each slice at the 124.1 mW of its
own run. The run ended with the following line.

.. code-block:: text

   SIGNOFF OPEN tmu_top (not signed off): 25 passed; open: equiv, rtl, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

4. Surviving mutants
--------------------

The mutant draws of both runs left the following survivors. Each needs a
better test, which has not been written.

============ =========================================================================
Run          Survivor
============ =========================================================================
slice        ``tmu_slice_valid.sv:80``, bit 7 of a row's clear mask inverted
slice        ``tmu_slice.sv:450``, ``~reset_n`` inverted in the credit port gate enable
slice        ``tmu_slice_walker.sv:32``, ``position[8]`` stuck at 1 in ``at_last``
slice        ``tmu_slice_compact.sv:93``, ``threshold_floor[3]`` stuck at 1
slice        ``tmu_slice_compact.sv:268``, the queue enable stuck at 1 (control)
top          ``tmu_merge.sv:140``, ``srch_valid`` inverted in the setting of ``armed``
top          ``tmu_slice_walker.sv:30``, ``live_bits[10]`` stuck at 0
top          ``tmu_reset_sync.sv:14``, the fabric gate's first stage never reset
top          ``tmu_slice_valid.sv:61``, a ``group_enable`` bit inverted (control)
top          ``tmu_slice_compact.sv:336``, ``tail != write_pointer`` stuck at 1 (control)
top          ``tmu_insert_dispatcher.sv:125``, the credit gate enable stuck at 1 (control)
============ =========================================================================

5. Own checks
-------------

The project's own checks on the same build are in ``own_checks.rst``,
section 6: scan shift, equivalence, floorplan, cell mix, rebank and the top
IR drop pass, and flat timing and the clock measurement of the plan's east
branch fail.
