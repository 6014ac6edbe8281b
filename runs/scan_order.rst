Top scan chain order and shift timing
=====================================

1. Cause
--------

The stitch at the top put each chain's own segment in front of slice 0,
so it rewired ``u_slice_0/scan_in[k]``, which the RTL drives from the
``scan_in`` port. Sign-off compares every input of a hardened block, and
``[[inserted]]`` names ports only, so the equiv and rtl checks of the top
failed on those eight pins. The rtl proof also left the next state of
``u_merge.decided_handle[0]`` undecided, with differences elsewhere. The
two items stood as 'tool:' rows in ``signoff/pending``.

The shift constraints bounded both crossings with a set_max_delay of
740 ps and cut hold between the two clocks, so the chain's crossing
through the lockup latch was never hold checked.

2. Change
---------

Chain k now runs from ``scan_in[k]`` through chain k of slices 0 to 7, as
the RTL connects them, and then through the top's own segment k to
``scan_out[k]``. The own segment starts at ``u_slice_7/scan_out[k]`` and
holds the core flops, a lockup latch on the clock of the last core flop
(open while it is low), and then the fabric flops. Only the ``scan_out``
ports are rewired. Timing-driven placement had put chains of inverters
between ``u_slice_7`` and the west ``scan_out`` ports, and the stitch
removes them once the port is taken off that net.

The floorplan check follows each top chain from ``u_slice_7/scan_out[k]``
to ``scan_out[k]``, requires the domain order core, latch on the core
clock, fabric, and checks that slice 0 takes ``scan_in[k]`` and slice i
takes slice i-1's ``scan_out[k]``. The scan shift bench checks at the top
that ``u_slice_0/scan_in`` equals ``scan_in`` and that ``scan_out``
repeats ``u_slice_7/scan_out`` one own segment later, with its inversion.

In both modes ``scan_in`` is now timed against ``core_clk`` and
``scan_out`` against ``fabric_clk``. In ``shift`` mode the two clocks have
the same period and waveform and no exception between them. Hold is cut
on two groups of functional paths only, from the FIFO words to the D pins
of ``u_search_control.pending_flit`` and from ``u_cdc_fifo.write_gray`` to
the D pins of its synchronizers' first stages. The held ``scan_en``
deselects those D pins. The reset pin bounds stay as they were.

These two groups are all the ``fabric_clk`` to ``core_clk`` paths of the
layout. The clock trees explain their miss: at SS the flow's latency
report gives 175 to 611 ps at the core registers and 138 to 288 ps at the
fabric registers. The following table gives the cross-clock hold in
``shift`` mode without the two cuts, from a session of the router's timer
on the routed layout with the flow's SPEF (not a sign-off figure).

=================== ========== ================= =================
Paths               Endpoints  Worst hold, FF    Worst hold, SS
=================== ========== ================= =================
fabric to core      133        -191.2 ps (all    -305.8 ps (all
                               133 negative)     133 negative)
core to fabric      14         +187.5 ps         +336.0 ps
=================== ========== ================= =================

The slice has one clock and no exception in its shift constraints, only
the case analysis, so nothing of the above applies to it, and its
constraints are unchanged. ``signoff run signoff/tmu_slice.toml --only
slack,exceptions,constrained --out build/so_slice_shift`` on the landed
slice passed all three (36 of 36 slack items). Its shift slack is +4,446 ps
setup and +25.9 ps hold at SS, and +4,561 ps and +9.4 ps at FF.

3. Rebuild
----------

The top was rebuilt from placement in ``build/`` of this branch by ``make
finish-top THREADS=4``, with ``-o`` on the slice's GDS and views, so the
slice is the landed build's. Synthesis, floorplan and power grid of the
top are the landed build's too (``-o`` on their results). The change of
the scan port clocks in the functional constraints reruns synthesis, and a
first run that did so gave a netlist in which one gate has two input pairs
swapped, and a placement that ended at -38.3 ps setup (SS, 193 ends) in the
flow's own figures. A trial with the new stitch and the old functional
constraints ended at -2.1 ps setup and -3.0 ps hold at FF, so the chain
order itself costs nothing measurable there. Note that the records of the
top's synthesis inputs and of the slice's placement inputs now differ from
the files, so a plain ``make flow`` rebuilds both.

The following table compares the flow's final figures of the build of
commit 8dfa697 with this build.

=========================== =============== ===============
Figure (flow, layout stage) Commit 8dfa697  This build
=========================== =============== ===============
Setup SS                    -3.6 ps, 4      -3.1 ps, 11
Hold FF                     -0.5 ps, 2      -9.7 ps, 2
Placed cells                23,743          21,081
Hold buffers (by name)      6,736           4,207
Router violations           0               0
=========================== =============== ===============

The hold buffers on SI pins are about as many in both (407 and 444). The
difference lies in functional D paths and was not traced further.

4. Equivalence
--------------

``signoff run signoff/tmu_top.toml --only equiv,rtl --out build/so_eqrtl``
on this build gave::

  PASS  equiv        6 of 6 items passed, 48 s
  PASS  rtl          6 of 6 items passed, 57 s

Both now read 5,157 of 5,157 registers' next states and 1,624 of 1,624
macro inputs proved. The full run of the build of commit 8dfa697 had read
8 of 1,624 macro inputs differing (``u_slice_0/scan_in``) and, in rtl,
``u_merge.decided_handle[0]`` undecided. With the slice pins equal that
register is proved, so its cause was not looked for further. The two
pending rows are removed. ``make equiv`` passes at both levels (routed
slice 7 s, routed top 4 s).

5. Shift timing
---------------

``signoff run signoff/tmu_top.toml --only slack,exceptions,constrained
--out build/so_shift`` on this build passed exceptions (12 exceptions,
none unmatched, no blanket) and constrained (19 of 19 items). Slack is
open. The following table gives the shift slack per corner.

====== ================ ================================================
Corner Setup            Hold
====== ================ ================================================
SS     +440.1 ps        -9.6 ps, 2 endpoints
TT     +522.1 ps        -10.9 ps, 2 endpoints
FF     +567.3 ps        -12.6 ps, 22 endpoints
====== ================ ================================================

The worst setup path is ``fabric_rst_n`` under its 740 ps bound. Every
hold miss starts at ``res_ready`` or ``post_data`` and ends at a port
register (``u_result_buffer.occupied`` the worst), and the FF list is the
same 22 endpoints in ``func`` mode. The flow reads only the functional
constraints, in which these paths are hold checked. Its repair stage
skips them because their setup slack at SS pays for no delay buffer::

  eco_skip       u_result_buffer.full$_SDFFE_PP0P_/D setup slack too small for 1 buffer
  eco_skip       u_result_buffer.occupied$_SDFFE_PP0P_/D setup slack too small for 1 buffer

So these are the top's known port hold misses (``closure.rst``), larger in
this placement, and not a shift mode fault. The SI pins are hold checked
in ``func`` mode too, since the ASAP7 scan flops have unconditional checks
on SI, so only the path through each lockup latch is new to timing. The
following table gives the worst of the eight lockup latch paths in
``shift`` mode from the sign-off run's path lists
(``timing/shift/*/sta.tsv``).

=========================== ===================== =====================
Check                       FF                    SS
=========================== ===================== =====================
Core flop to latch D, hold  +17.4 ps              +46.0 ps
                            (``scan_lockup_1``)   (``scan_lockup_1``)
Latch D, setup              +4,638 ps             +4,577 ps
                            (``scan_lockup_7``)   (``scan_lockup_7``)
Latch Q to fabric SI, setup +4,330 ps             +4,093 ps
                            (``scan_lockup_4``)   (``scan_lockup_2``)
Latch Q to fabric SI, hold  +5,193 ps             +5,330 ps
                            (``scan_lockup_1``)   (``scan_lockup_1``)
=========================== ===================== =====================

In ``func`` mode the same run gives -1.5 ps setup at SS on one endpoint
(``u_slice_0/win_valid`` to ``u_merge.gen_column[0]``), where the full run
of the build of commit 8dfa697 gave +1.0 ps, and the hold misses above.

6. Own checks
-------------

The following table gives the own checks on this build.

=========================== ======== ===============================================
Check                       Result   Figures
=========================== ======== ===============================================
``make scan-sim-slice``     pass     chains of 521 and 522 flops, every flush and
                                     pattern bit
``make scan-sim-top``       pass     chains of 4,810 to 4,820 flops; slice 0 input
                                     154,368 of 154,368, own segment after slice 7
                                     115,871 of 115,871
``make check-floorplan``    pass     top: scan_slice_order, scan_chains (642 to 644
                                     flops), scan_chain_domains, 5,145 of 5,145 flops
``make equiv``              pass     slice 7 s, top 4 s
=========================== ======== ===============================================

Each new check was run once on a bad input. The following table lists
them.

=================== ========================================== ==============================================
Check               Bad input                                  Result
=================== ========================================== ==============================================
``scan-sim-top``    routed top netlist copy with the D pin of  ``chain 5: scan_out x, expected 1 from
                    ``scan_lockup_5`` left open                u_slice_7/scan_out 643 cycles earlier``,
                    (``SCAN_TOP_NETLIST=build/owncheck/        ``BENCH FAIL scan shift, 28970 mismatches``
                    mutants/top_cut/tmu_top.v``)
``scan-sim-top``    routed top netlist and chain report of     every end-to-end bit matched, then
                    the build of commit 8dfa697 (old order)    ``order slice 0 input 62810/154368, own
                                                               segment after slice 7 47719/110726``,
                                                               ``BENCH FAIL scan shift, 154565 mismatches``
check-floorplan     placed DEF of the build of commit 8dfa697  ``FAIL scan_slice_order`` (slice 0 fed from
                    (old order)                                top flops), chains end after 0 flops, exit 1
=================== ========================================== ==============================================

7. Open
-------

* Hold in both modes misses at the port registers by up to 12.6 ps at
  FF on 22 endpoints, and ``func`` setup at SS by 1.5 ps. Both stand under
  the top's slack row in ``signoff/pending``, with this build's figures.
* No full sign-off run of this build was made, and ``runs/signoff.csv``
  is not updated.
* The scan shift simulation has zero delays. Shift timing rests on the
  sign-off timing above.
* The slice was not rebuilt with the changed stitch script. Its code path
  for a slice is unchanged in effect, but it has not been run.
