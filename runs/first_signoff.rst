First full sign-off runs
========================

1. Runs
-------

Both levels were routed from commit ae52994 (``make finish-top
THREADS=8``, which builds the slice first) and judged by ``signoff run
signoff/tmu_slice.toml -j 6 --record`` and then ``signoff run
signoff/tmu_top.toml -j 8 --record``, with every check, both modes (func,
shift) and the corners SS, TT and FF on extracted wires. The reports are in
``build/signoff/tmu_slice`` and ``build/signoff/tmu_top``. Paths through the
SRAM macros rest on their typical-only views, so their figures are
estimates.

Three earlier full runs on builds of this session found the faults that the
commits before ae52994 mend: the flow timed routed stages without wire
loads (slice setup -76.4 ps where the flow read +54.1 ps), the gate
simulations from random starts tripped the RTL assertions before reset,
the shift-mode constraints timed the clock crossings and reset pins as
same-clock paths, and 51 header link inputs had lost their port buffers.

2. Results
----------

The following table gives the verdict of each check that did not pass or
that needs a remark. Every other check passed at both levels.

============ ============ ============ ================================================
Check        Slice        Top          Remark
============ ============ ============ ================================================
slack        fail         fail         setup at SS only, section 3
equiv        pass         fail         8 scan inputs of the first slice, section 4
rtl          pass         fail         the same 8 pins
ir           pass         fail         with the slices' power, section 5
drc          pass         fail         42 of 210 and 404 of 2,016 windows drawn
gatesim      pass         pass         22 runs at the top
antenna      n/a          n/a          the kit has no antenna rules
levels       n/a          fail         the slice's run fails on setup
============ ============ ============ ================================================

The runs wrote their main figures to ``runs/signoff.csv`` (``--record``),
which later runs compare against.

3. Slack
--------

The slice misses setup at SS on the write data of the search macros. The
report gave the following line.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 331 s
         fail setup/func/SS: -0.006573 ns (at least 0), u_compact.first_column[1]$_SDFF_PP0_/QN
         to u_row_store.g_channel[0].u_channel/g_column[7].u_macro.u_macro/wd_in[49];
         8 of 9735 endpoints miss, by 0.02222 ns in all

The top misses setup at SS on the posting link inputs, and its view of the
slice carries the slice's own miss as a minimum period.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 378 s
         fail setup/func/SS: -0.079008 ns (at least 0), post_data[126] to
         u_post_receiver.port_opcode[2]$_SDFF_PP0_/D; 88 of 11941 endpoints miss, by 2.327 ns in all
         fail min_period/func/SS: -0.01703 ns (at least 0), u_slice_0/core_clk; 8 of 8 endpoints
         miss, by 0.1362 ns in all

The worst top path enters at 480 ps after the reference register
(``u_merge.decided_handle[8]``, clocked at 670.8 ps), passes the port
buffer (42.6 ps), one gate and seven hold buffers (135.3 ps) and reaches a
port register clocked at 586.2 ps. In a session with FF alone the flow's
timer gives the same path 42.5 ps of hold slack with the hold buffers in
place, so they cannot simply be taken out: the port registers are clocked
early against the reference at SS and late against it at FF. Hold and the
shift mode pass at both levels.

4. Scan inputs of the first slice
---------------------------------

The top's own scan segment k ends in ``u_slice_0/scan_in[k]``, which the
RTL drives from the ``scan_in[k]`` port. The equiv and rtl checks compare
macro inputs with scan_en held at 0 and report the eight pins as
different. ``[[inserted]]`` accepts ports only (``u_slice_0/scan_in*``
gave "matches no port of the final netlist"), so the items stand as
'tool:' rows in ``signoff/pending``. ``make equiv`` proves the routed top
equal to its RTL with those pins fed from ``scan_in``, and ``make
scan-sim-top`` shifts a flush and a pattern through every chain.

5. Power and IR drop at the top
-------------------------------

The full top run came before the slice's run had ended, so it counted the
slices at the power of their Liberty views alone (4.98 mW for the whole
top) and gave 0.46 % of drop. A run of the power and ir checks after the
slice's run (``--only power,ir``, ``build/so_top_ir``) counted each slice
at the 124.2 mW of its own run, 998.3 mW in all, and gave 11.22 % (78.5 mV)
on VDD and 10.76 % on VSS against the top's 2 % share. The worst node of
each slice is at its centre on M1 (for example u_slice_4 at 74.82,
243.27 um), where the analysis puts the whole slice current into one node
instead of its 28 M5 supply straps, and the slice's own run, fed over those
straps, gives 0.57 %. The item stands as a 'tool:' row. No own check of
the combined drop was written.

6. Open
-------

* Setup at SS at both levels (section 3).
* The top's scan rewiring of the first slice (section 4).
* DRC at the top: 62 markers of M4 spacing inside slice 4 at the pin edge
  of search column 2, and one V0 width marker in the spine. The drawn
  windows cover 42 of the slice's 210 and 404 of the top's 2,016, so the
  rest of each die was not checked by these runs, and the slice's own run
  did not look where the top found the M4 markers.
* The top's levels check finds no passing run of the slice, whose run
  fails on setup.
