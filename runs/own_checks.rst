Own checks on the placed and routed design
===========================================

1. Checks
---------

Three checks of the project's own cover what sign-off does not: a scan
shift simulation of each level, flat timing of the top with the slice
netlist in all eight instances, and the utilization and threshold mix of
each level. Each copies the netlists, databases or DEFs that it reads into
its own folder under ``build/owncheck/`` before it starts, since a stage
can be rewritten by another run meanwhile.

The following table lists the targets.

================== ============================== ==============================================
Target             Script                         Fails when
================== ============================== ==============================================
``scan-sim-slice`` ``tb/tmu_scan_tb.sv`` and      a chain output differs from its input one
                   ``scripts/scan_sim_files.py``  chain length earlier, with the chain's
                                                  inversion, or is unknown; a chain report,
                                                  netlist or cell model is missing
``scan-sim-top``   the same                       the same, through the top and eight slices
``flat-timing``    ``scripts/flat_timing.tcl``    any (mode, corner) has negative slack, or
                                                  a run ends without its result line
``cell-mix``       ``scripts/cell_mix.py``        the SLVT share of a level or of the whole
                                                  chip is over 35 %, or a DEF, LEF size or
                                                  section is missing
================== ============================== ==============================================

The stage that each check reads is the routed layout (``layout``), with
the chain reports of the stitch at placement, unless a variable names
another (``SCAN_SLICE_STAGE``, ``SCAN_TOP_STAGE``, ``SCAN_SLICE_NETLIST``,
``SCAN_TOP_NETLIST``, ``FLAT_SLICE_STAGE``, ``FLAT_TOP_STAGE``,
``MIX_SLICE_STAGE``, ``MIX_TOP_STAGE``).

2. Scan shift simulation
------------------------

The stitch script writes ``scan_chains.rpt`` into the stage folder, one
line a chain with its length and its number of inverting stages, counted
over the level's own segment (from ``scan_in`` in a slice, from
``u_slice_7/scan_out`` at the top). Every SDFH flop feeds the chain from
QN, so each flop inverts; the lockup latch and the chain-end buffers do
not. At the top the testbench adds eight times the slice's figures,
because each chain runs through ``u_slice_0`` to ``u_slice_7`` before the
top's own segment. Since the chain order changed, the testbench also checks
that order (``scan_order.rst``); the results below are of the older order.

The netlist runs in the four-state simulator with the kit's cell models,
without specify paths or timing checks, and the SRAMs by their behavioural
models. The kit has Verilog models for RVT cells only, so the file list
generator writes a renamed copy of each RVT model for every LVT and SLVT
cell that the netlist uses. Both clocks are driven by one 10 ns shift
clock, ``scan_en`` and ``test_mode`` are 1, and both resets are held low.

Each run shifts a flush (a step from 0 to 1 placed eight cycles past the
chain's length) and then a random pattern of the chain's length in and out.
Every output bit from the chain's length on is compared, so a shorter or
longer chain, a wrong inversion count or an unknown value all fail.

The following table gives the results of ``make scan-sim-slice`` and
``make scan-sim-top`` on the placed netlists of ``build/owncheck/`` (slice
netlist sha256 ``09f2f48a``, top netlist ``64b0448b``, equal to those of
``build/slice/place`` and ``build/top/place`` at the time), seed 1.

======== ====== =============== =========== =========== ===============
Level    Chain  Length          Inverting   Flush bits  Pattern bits
======== ====== =============== =========== =========== ===============
slice    0..7   520 to 521      same        1,058 each  521 to 522
top      0..7   4,801 to 4,811  same        9,638 each  4,811 to 4,821
======== ====== =============== =========== =========== ===============

Every bit matched at both levels. The slice also passed on its clock tree
netlist (``build/slice/cts/tmu_slice.v``, with the chain report of the
placement that it came from), and the top passed again on a later top
placement in ``build/top/place``, whose chains have the same lengths.

3. Flat timing
--------------

``scripts/flat_timing.tcl`` reads the slice and top netlists, links the top
with its hierarchy kept, reads the top's SPEF and the slice's SPEF once for
each ``u_slice_N`` (``read_spef -path``) and then the SDC of one mode, in
one router session for each mode and corner. Setup is reported at SS and
hold at FF. No level is routed yet, so each level's placed database wrote
its placement estimates as SPEF, and every result line says so. Clocks are
ideal at placement.

The following lines come from ``make flat-timing`` on the placed databases
of ``build/owncheck/`` (slack in ps).

::

  func   SS  setup  core_clk   wns    -35.3 tns    -3723.6  fabric_clk wns    328.6 tns        0.0  (placement estimates, not extracted)
  func   FF  hold   core_clk   wns      6.0 tns        0.0  fabric_clk wns     14.8 tns        0.0  (placement estimates, not extracted)
  shift  SS  setup  core_clk   wns   4176.0 tns        0.0  fabric_clk wns   4398.3 tns        0.0  (placement estimates, not extracted)
  shift  FF  hold   core_clk   wns      6.0 tns        0.0  fabric_clk wns     14.8 tns        0.0  (placement estimates, not extracted)

The following table sets the flat figures beside those of each level alone
at the same placement.

====================== ================ ================ ==============
Figure (func, SS)      Slice alone      Top alone        Flat
====================== ================ ================ ==============
core_clk WNS           -35.3 ps         +45.5 ps         -35.3 ps
core_clk TNS           -465.5 ps        0.0 ps           -3,723.6 ps
fabric_clk WNS         none             +328.6 ps        +328.6 ps
====================== ================ ================ ==============

The flat TNS is eight times the slice's, so the failing paths lie inside
the slices and no path across the slice boundary fails at placement. The
check fails at this stage because of the slice's own setup miss.

4. Utilization and threshold mix
--------------------------------

``scripts/cell_mix.py`` reads each level's DEF and the LEF sizes. Cells
exclude taps, fillers, decaps and macros; utilization is the area of cells,
taps and macros over the core, which both floorplans make equal to the die.
The following table gives ``make cell-mix`` on the DEFs of
``build/owncheck/`` (slice DEF sha256 ``f5561e77``, top ``d91c08be``).

================ ======== ======= ======== ========== ============
Level            Cells    SLVT    SLVT %   Core um2   Utilization
================ ======== ======= ======== ========== ============
slice            22,811   2,648   11.6     16,312.8   66.1 %
top              15,619   1,211   7.8      162,586.8  81.8 %
chip (8 slices)  198,107  22,395  11.3     none       none
================ ======== ======= ======== ========== ============

The figures agree with the placement reports of both levels. A later top
placement in ``build/top/place`` gave 15,889 cells at 6.0 % SLVT.

5. Each check seen to fail
--------------------------

The following table lists the bad inputs and the lines that failed.

================= ======================================= =============================================================
Check             Bad input and command                   Failing line
================= ======================================= =============================================================
scan-sim-slice    slice netlist copy with the SI pin of   ``chain 3 cycle 521: scan_out x, expected 1 (input of cycle
                  chain 3's tenth flop left open;         0)``, ``BENCH FAIL scan shift, 1579 mismatches``
                  ``make scan-sim-slice
                  SCAN_SLICE_STAGE=build/owncheck/
                  mutants/slice_cut``
scan-sim-top      top netlist copy with the D pin of      ``chain 5 cycle 4803: scan_out x, expected 1 (input of cycle
                  ``scan_lockup_5`` left open;            0)``, chain 5 matched 0 of 9,638 flush bits,
                  ``make scan-sim-top                     ``BENCH FAIL scan shift, 14457 mismatches``
                  SCAN_TOP_STAGE=build/owncheck/
                  mutants/top_cut``
scan-sim-slice    placement without a chain report;       ``cp: cannot stat 'build/slice/place/scan_chains.rpt'``
                  ``make scan-sim-slice``
flat-timing       the placed design itself;               ``func SS setup core_clk wns -35.3 tns -3723.6``, then
                  ``make flat-timing``                    ``make: *** [Makefile:484: flat-timing] Error 1``
cell-mix          slice DEF copy with every LVT cell      ``FAIL  slice: SLVT share 100.0 % over 35 %``,
                  renamed to SLVT; ``make cell-mix        ``FAIL  chip (8 slices): SLVT share 92.5 % over 35 %``
                  MIX_SLICE_STAGE=build/owncheck/
                  mutants/slvt``
================= ======================================= =============================================================

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-sim`` runs ``tb/tmu_reset_tb.sv`` in the four-state
simulator from an all-unknown start and fails when ``post_ready``,
``res_valid``, ``unx_valid`` or ``hdr_credit`` is unknown after both
resets have released. It was run once on a copy of the RTL whose output
buffer left ``head_valid`` out of its reset, and failed with exit 1 and
``unknown core control output at cycle 13: post_ready 1 res_valid x
unx_valid x``. The same run on the RTL passes.

6. Routed design
----------------

The checks were run on the routed and repaired layouts of commit 8dfa697,
built by ``make finish-top THREADS=8`` in ``build/``. The following table
gives the results.

============================== ======== ==================================================
Check                          Result   Figures
============================== ======== ==================================================
``make scan-sim-slice``,       pass     eight chains of 520 or 521 flops in each slice,
``make scan-sim-top``                   4,810 to 4,820 at the top, flush and pattern
                                        through every chain
``make equiv``                 pass     routed slice netlist 7 s, routed top 4 s
``make check-floorplan``       pass     scan chain ends, scan swap and scan enable tree
                                        among the items, 5,145 SE pins on 122 buffers
``make cell-mix``              pass     SLVT slice 9.4 %, top 13.0 %, chip 9.8 %;
                                        233,591 cells; utilization slice 56.4 %, top 83.4 %
``make check-rebank``          pass     24 netlists, none instantiates ``fakeram7_64x256``
``make ir-top``                pass     VDD 1.270 %, VSS 1.373 % against 2.0 % (section 7)
``make flat-timing``           fail     func SS setup core_clk -59.3 ps (TNS -4,257.3),
                                        FF hold core_clk -25.9 ps (TNS -1,793.1); shift
                                        SS setup +4,178.3 ps, FF hold -25.9 ps
``make measure-clocks``        fail     port registers 9.2 ps off the mean at SS (limit
                                        37.0 ps); east branch 530 to 638 ps at SS against
                                        the plan's 60 ps
============================== ======== ==================================================

The flat setup miss lies on the result link outputs, and every one of the
91 flat hold misses starts at a top input port (``post_data[38]`` to its
port register is the worst, -25.9 ps) and none lies inside a slice. The
SDC measures the port budgets from the register nearest the mean clock
arrival, and in the flat netlist the slices' registers count among the
sinks, so the reference moves against the top's own timing, where the same
ports miss hold by 1.4 ps at most. The hold paths were listed in a
separate session on the flat netlists of ``build/owncheck/flat``.

The floorplan check's new exemption for routing gaps was seen to fail on
a bad input: the placed slice DEF with its placement blockages removed
gave ``FAIL macro_flush`` (0 blocked routing gaps) and ``FAIL
channel_keepouts``. The new assertion ``first_column_follows`` failed in
``+test=compaction`` when the abandon term was dropped from the register's
next value in a copy of the RTL.

7. Static IR drop of the top
----------------------------

The top's static IR drop is limited to 2.0 % of 0.7 V on each rail, its
share of the 3 % per rail, and the slice keeps the other 1.0 %. Sign-off
puts the whole current of each slice into one node at the slice centre,
so its top figure (11.22 % on VDD, 10.76 % on VSS) stands as a 'tool:'
row, and ``make ir-top`` stands in for it.

``scripts/check_ir_top.tcl`` reads the kit views, the slice abstract and
the routed top database, with the functional SDC, the top's SPEF and the
typical (TT) Liberty views. The layout tool's drop analysis then runs on
VDD and on VSS, and the worst pin voltage of each rail is read from the
analysis's voltage file. The model is built as follows:

* M1 to M7 and the vias V1 to V8 take the resistances of the kit's RC
  settings, as the flow's extraction does. These settings give nothing
  for M8 and M9, which take the first resistance table of the extraction
  rules instead (0.338 and 0.356 ohm per square at 40 nm).
* The supplies are the top's own M9 pin shapes, each tiled with 1.6 um
  squares (4,875 for each rail). The pin shapes that the grid also has on
  M1, M2, M6 and M8 at the die edge are left out.
* Each slice is set to ``SLICE_POWER_MW`` (124.1 mW, the figure of its own
  sign-off run). The analysis divides a macro's current equally among
  the nodes of its supply pins, which are 27 M5 straps on each rail with
  564 nodes each, or 11.65 uA a node. This was read from the network deck
  of a probe run.
* The top's own cells take their power from ``report_power`` at TT, with
  every input toggling 0.1 times per clock period and the clock nets at
  their clock rate, which gives 42.7 mW.

The check fails when either rail is over ``IR_LIMIT_PCT`` (2.0 by default).
It also fails when an input file or setting is missing, when a supply
layer has no resistance, when the grid has faults, or when the voltage
file is missing, unparsed or lacks a slice.

The following table gives the runs. Each called the script with the
variables of the ``ir-top`` rule, with four threads. The first five read
the routed top of an earlier build of the same floorplan and grid, at
124.2 mW a slice; the last is ``make ir-top`` on the layout of commit
8dfa697 at the slice's 124.1 mW.

=========== ================ ======= ============================ ============================ ======== =========
Run         SLICE_POWER_MW   Limit   VDD worst                    VSS worst                    Result   Run time
=========== ================ ======= ============================ ============================ ======== =========
real        124.2            2.0 %   8.90 mV (1.271 %),           9.18 mV (1.311 %),           pass     5.7 s
                                     ``u_slice_6``                ``clkbuf_0__05624_``
bad_power   1242             2.0 %   88.86 mV (12.694 %),         89.59 mV (12.799 %),         fail     6.2 s
                                     ``u_slice_6``                ``u_slice_5``
bad_limit   124.2            0.1 %   as real                      as real                      fail     5.2 s
no_power    not set          2.0 %   not run                      not run                      fail     0.02 s
no_spef     124.2            2.0 %   not run                      not run                      fail     0.02 s
8dfa697     124.1            2.0 %   8.89 mV (1.270 %)            9.61 mV (1.373 %),           pass     7.8 s
                                                                  ``rebuffer20320``
=========== ================ ======= ============================ ============================ ======== =========

In the earlier build the worst VSS pin was the clock root buffer in the
spine, at (419.69, 145.26) um, and in the build of 8dfa697 a buffer beside
it at (429.62, 153.36) um. The worst VDD pin is that of ``u_slice_6``. The analysis
gives a macro pin a single voltage, that of its worst node, and places it
at the centre of the pin's extent (386.72, 243.27 um), so the point within
the slice is not known. All eight slices lie between 8.80 and 8.96 mV on
both rails. The failing runs ended with exit status 1 and these lines::

  FAIL  ir-top VDD 12.694 %, VSS 12.799 %, limit 2.0 %
  FAIL  ir-top VDD 1.271 %, VSS 1.311 %, limit 0.1 %
  FAIL  SLICE_POWER_MW must give the power of one slice in mW
  FAIL  missing input build/top/layout/missing.spef

Together with the 0.57 % of the slice's own run, fed over the same
straps, the worse rail comes to at most 1.94 % of the 3 %.

The following points were not checked or rest on assumptions:

* The M9 pin shapes run the full height of the die, so every M9 node is a
  source and M9's resistance plays no part. A probe run without the SDC
  (top cells at about 2.4 mW) fed each VDD
  M9 strap at a single 1.6 um square at its middle and gave 41.6 %, so the
  result holds only where the package meets the M9 pins along their
  length.
* In the same probe, doubling the M8 resistance moved the VDD drop from
  8.88 to 11.3 mV, so about a quarter of the drop lies in M8.
* The slice current is spread evenly along its straps. Local hot spots
  inside a slice, such as its SRAM columns, are not seen at the top.
* The top's cells run at an assumed input activity, not at the workload's.
* The kit's RC settings give M1 to M4 1.1 to 2.3 times the sheet
  resistance of the extraction rules. The flow's values were kept.

8. Open items
-------------

* Flat timing fails on the routed layouts (section 6). Both the setup
  miss on the result link outputs and the hold misses at the top's input
  ports come from the mean-arrival reference of the port budgets in a flat
  netlist. No flat path inside a slice misses.
* The own IR check assumes that the package feeds the M9 pins along their
  whole length (section 7).
* The scan simulation has zero delays, so it checks the chain order and
  inversion, not shift hold timing, which is left to the shift-mode hold
  checks of sign-off and of the flat run.
* The count of nets without parasitics in the flat runs (143 at
  placement) was not taken again on the routed layouts.
