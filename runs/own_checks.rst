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
``flat-timing``    ``scripts/flat_timing.tcl``    any mode, corner and check has negative
                                                  slack, a clock or the paths between spine
                                                  and slices have no paths, a reference is
                                                  missing or unparsed, or a run ends without
                                                  its result lines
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
one router session for each mode and corner (SS, TT and FF). Each session
reports the worst setup and hold slack and the total negative slack of
every clock. It also reports, on their own, the worst setup and hold slack
of the paths from top registers through the slice input pins to slice
registers and from slice registers through the slice output pins to top
registers. The top's own run times those paths against the slice views, so
the flat run is their check. Before routing, each level's placed database
writes its placement estimates as SPEF, and every result line says so.

3.1 Port budget reference
~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC counts every port budget from the register that sign-off's SDC
procedure ``at_mean_arrival`` returns, the one nearest the mean clock
arrival of the level's registers. In the flat netlist the slices' registers
count among those sinks, so the reference moved away from that of the top's
own run. The earlier flat runs on the routed layouts therefore missed at
the top's ports (func SS setup -59.3 ps on the result link outputs, FF hold
-25.9 ps on the posting link inputs).

Each mode and corner now first runs a session of the top alone, with the
slice views of that corner, the top's SPEF and the same SDC, as sign-off
times the top. It writes the reference register of each clock and its clock
arrival to ``build/owncheck/flat/<mode>_<corner>.reference``. Once the flat
session's SDC has sourced sign-off's SDC procedures, ``at_mean_arrival`` is replaced by a
procedure that returns the register from that file, so every input and
output delay of the SDC counts from the same pin as in the top's own run.
Neither the SDC nor sign-off's procedures are changed. The flat session fails when the
file has no line for a clock of the SDC, when a line is unparsed, or when
the SDC never asks for the reference of a clock in the file. Each ``ref``
line of the result gives the register and its arrival in both sessions.

The router and sign-off's timer do not pick the same register. In the
sign-off run of the top at SS, sign-off chose
``u_merge.gen_column[3].u_column.column_relative[10]`` at its mean of
598.5 ps, while the router session chose
``u_result_buffer.entry0_data[18]`` at its own mean of 586.5 ps. The router
puts the sign-off register at 583.7 ps, 2.8 ps from its mean. The two
timers differ by about 12 ps in clock arrival at the same registers, so the
flat run counts from the router's mean, not from sign-off's.

3.2 Results on the routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing THREADS=4`` ran on a copy of the build of commit 8dfa697
(slice and top ``layout`` stages with their extracted SPEF, slice views of
the same build). The following table gives the worst slack and total
negative slack of each clock (ps). Shift mode gives the same hold figures
as the functional mode at every corner, and its setup slack is over
4,200 ps.

====== ====== ============ ============ ============= ============ ============ =============
Mode   Corner Setup        Setup        Setup         Hold         Hold         Hold
              core_clk     core_clk TNS fabric_clk    core_clk     core_clk TNS fabric_clk
====== ====== ============ ============ ============= ============ ============ =============
func   SS     -0.2         -1.9         +304.5        -3.4         -5.7         +31.4
func   TT     +68.2        0.0          +380.5        -4.7         -10.2        +18.2
func   FF     +99.0        0.0          +402.5        -4.8         -57.7        +10.3
====== ====== ============ ============ ============= ============ ============ =============

The following table gives the paths between the spine and the slices, in
the functional mode. Every figure passes.

====== ====================== ========== ================================================================
Corner Paths                  Worst      Worst path
====== ====================== ========== ================================================================
SS     into slices, setup     +109.9 ps  ``u_spine_insert.ins_entry[30]`` to ``u_slice_0/arrival_word[30]``
SS     out of slices, setup   +2.3 ps    ``u_slice_5/u_winner.win_stamp[8]`` to
                                         ``u_merge.gen_column[1].u_column.column_handle[11]``
TT     out of slices, setup   +205.7 ps  the same path
FF     into slices, hold      +82.8 ps   ``u_merge.cons_take[1]`` to ``u_slice_1/consume_take``
FF     out of slices, hold    +38.3 ps   ``u_slice_4/u_winner.win_valid`` to
                                         ``u_merge.gen_column[0].u_column.column_relative[8]``
====== ====================== ========== ================================================================

The check fails. Every flat miss also appears without the slice netlists:

* Setup at SS misses by 0.24 ps on the eight slices' clock gate enable
  ``u_winner.u_found_gate`` from ``u_sequencer.walk_waiting``, the figure
  that the slice's own flow extraction reads (sign-off reads +4.2 ps on the
  slice).
* Hold misses only on paths from top input ports: ``res_ready`` to
  ``u_result_buffer.full`` and ``u_result_buffer.occupied`` at every
  corner, and at FF ``post_valid`` and 28 ``post_data`` bits to their port
  registers (31 endpoints, ``post_data[38]`` the worst). A session of the
  top alone with the slice views gives the same worst slack and the same
  endpoint count at each corner (2 at SS, 4 at TT, 31 at FF). These are
  the top's known port hold misses, which sign-off reads at -1.4 ps (FF)
  and -1.2 ps (TT) and the router reads 2 to 3 ps worse.

The worst setup path out of the slices reads +1.66 ps in the top alone,
where the slice view stands in for ``u_winner.win_stamp[8]``, and +2.3 ps
flat. The following table sets the earlier reference against the new one.

================================= ========================= ==========================
Figure                            Reference with slices     Top-alone reference
================================= ========================= ==========================
func SS setup core_clk            -59.3 ps (TNS -4,257.3)   -0.2 ps (TNS -1.9)
func FF hold core_clk             -25.9 ps (TNS -1,793.1)   -4.8 ps (TNS -57.7)
func FF hold endpoints below 0    91                        31
shift SS setup core_clk           +4,178.3 ps               +4,222.7 ps
================================= ========================= ==========================

The check was seen to fail on a bad input: the flat session for func FF
read a copy of ``func_FF.reference`` without its ``fabric_clk`` line and
stopped with exit status 1 and ``flat_timing: the top-alone session gave
no reference for fabric_clk``. The negative slack above fails ``make
flat-timing`` with ``FAIL  flat-timing`` and make's exit status 2.

3.3 Placement
~~~~~~~~~~~~~

Before the reference change, the check ran on the placed databases of
``build/owncheck/``, with ideal clocks, so no reference register applied.
The following lines come from that run (slack in ps).

::

  func   SS  setup  core_clk   wns    -35.3 tns    -3723.6  fabric_clk wns    328.6 tns        0.0  (placement estimates, not extracted)
  func   FF  hold   core_clk   wns      6.0 tns        0.0  fabric_clk wns     14.8 tns        0.0  (placement estimates, not extracted)
  shift  SS  setup  core_clk   wns   4176.0 tns        0.0  fabric_clk wns   4398.3 tns        0.0  (placement estimates, not extracted)
  shift  FF  hold   core_clk   wns      6.0 tns        0.0  fabric_clk wns     14.8 tns        0.0  (placement estimates, not extracted)

The flat TNS was eight times the slice's alone (-465.5 ps), so the failing
paths lay inside the slices and no path across the slice boundary failed at
placement.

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
``make flat-timing``           fail     first run: func SS setup core_clk -59.3 ps (TNS
                                        -4,257.3), FF hold -25.9 ps (TNS -1,793.1); with
                                        the top-alone reference (section 3.2): SS setup
                                        -0.2 ps, FF hold -4.8 ps (TNS -57.7)
``make measure-clocks``        pass     port registers 8.9 ps off the mean at SS (limit
                                        37.0 ps), on the ``layout`` stage
============================== ======== ==================================================

The first flat setup miss lay on the result link outputs, and every one of
its 91 hold misses started at a top input port. Section 3.1 gives the cause
and the change of reference.

Clock measurement
~~~~~~~~~~~~~~~~~

The plan's 60 ps east branch is withdrawn, so ``make measure-clocks`` no
longer checks it. The port registers stay on the balanced trunk, and the
check holds them within 5 % of the period or 30 ps, whichever is wider, of
the mean clock arrival of the level's registers, at each corner. It now
reads the routed and repaired database (``build/top/layout``) at SS, TT
and FF in one session, and gives the port registers' insertion delay, the
earliest and the latest clock arrival at their clock pins with the
functional SDC's derates. The following table gives ``make measure-clocks
THREADS=4`` on the copy of the build of commit 8dfa697. The shift mode gives
the same arrivals against a limit of 500 ps.

========== ====== ========= ========== ======== ============ ============ ==========
Clock      Corner Port      Mean       Off the  Limit        Insertion    Insertion
                  registers (ps)       mean     (ps)         earliest     latest
========== ====== ========= ========== ======== ============ ============ ==========
core_clk   SS     110       586.5      8.9      37.0         540.5        629.2
core_clk   TT     110       441.2      6.9      37.0         406.8        471.0
core_clk   FF     110       358.5      7.1      37.0         329.4        383.4
fabric_clk SS     140       258.7      7.9      50.0         233.7        286.6
fabric_clk TT     140       193.5      4.7      50.0         176.1        213.2
fabric_clk FF     140       157.2      3.8      50.0         143.3        172.7
========== ====== ========= ========== ======== ============ ============ ==========

The route stage had given 109 port registers on ``core_clk``, 9.2 ps off the
mean at SS. The check was seen to fail with ``PORT_SHARE=0.0 PORT_FLOOR=5``
(a 5 ps limit): ``MISS  core_clk SS: port register
u_post_receiver.port_data[46]$_DFF_P_ is 8.9 ps off the mean, limit 5.0
ps``, four misses in the functional mode, ``FAIL  measure-clocks`` and
make's exit status 2. These arrivals come from the router's timer, which
reads the clock about 12 ps earlier than sign-off's at SS (section 3.1).

The floorplan check's new exemption for routing gaps was seen to fail on
a bad input: the placed slice DEF with its placement blockages removed
gave ``FAIL macro_flush`` (0 blocked routing gaps) and ``FAIL
channel_keepouts``. The new assertion ``first_column_follows`` failed in
``+test=compaction`` when the abandon term was dropped from the register's
next value in a copy of the RTL.

Whole check target
~~~~~~~~~~~~~~~~~~

``make signoff`` (``scripts/signoff.sh``) rebuilds both levels to GDS, runs
a whole sign-off of the slice and then of the top, each with its own
``--out`` under ``build/signoff_make``, and then every own check. Each step
runs after a failure, a level passes only on ``SIGNOFF PASS``, and the
result lines go to ``build/signoff_make/summary.txt``. The whole target was
not run. ``make signoff SIGNOFF_PARTS=checks THREADS=4`` ran the own checks
on the copy of the build of commit 8dfa697 in 101 s and exited with status 2
after these lines::

  PASS  scan_sim_slice            2 s
  PASS  scan_sim_top             12 s
  PASS  reset_sim                 0 s
  FAIL  flat_timing              54 s   (build/signoff_make/flat_timing.log)
  PASS  measure_clocks            9 s
  PASS  cell_mix                  3 s
  PASS  ir_top                    7 s
  PASS  rebank                    1 s
  PASS  rebank_selftest           0 s
  PASS  floorplan                 2 s
  PASS  equiv                    11 s
  10 passed, 1 failed (parts: checks)

The sign-off part was run once with ``signoff`` left off the path, and both
levels failed with ``no verdict line, exit 127``, which is how the script
treats a run that ends without a verdict.

7. Static IR drop of the top
----------------------------

The top's static IR drop is limited to 2.0 % of 0.7 V on each rail, its
share of the 3 % per rail, and the slice keeps the other 1.0 %. Sign-off
feeds each slice's whole current into one node at the middle of each of
its 27 M5 supply straps (section 7.1), so its top figure (11.22 % on VDD,
10.76 % on VSS) stands as a 'tool:' row, and ``make ir-top`` stands in for
it.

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

7.1 Where sign-off puts the slice current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current file of sign-off's top IR check
(``build/signoff/tmu_top/ir/VDD.current.csv`` and ``VSS.current.csv`` of
the full top run of the build of commit 8dfa697) lists every resistor of the
supply network with its two nodes and its current. It was read with pandas,
together with the slice origins of the top DEF and the VDD and VSS pin
shapes of the slice LEF. Inside each slice outline the network holds the 27
M5 straps of each rail with 25 V5 vias each (675 vias), and one extra M5
node on each strap with no via, where the slice current enters. The
following table gives these nodes for VDD.

========= ================ ====== ============= ===== ========== ========== =================
Slice     Origin (um)      Orient Node y (die,  Nodes Current    Per node   Node x on the
                                  um)                 (mA)       (mA)       27 strap centres
========= ================ ====== ============= ===== ========== ========== =================
u_slice_0 4.320, 0.000     N      67.77         27    177.4      6.6        27 of 27
u_slice_1 160.272, 0.000   N      67.77         27    177.4      6.6        27 of 27
u_slice_2 316.224, 0.000   N      67.77         27    177.4      6.6        27 of 27
u_slice_3 472.176, 0.000   N      67.77         27    177.4      6.6        27 of 27
u_slice_4 4.320, 175.500   FS     243.27        27    177.4      6.6        27 of 27
u_slice_5 160.272, 175.500 FS     243.27        27    177.4      6.6        27 of 27
u_slice_6 316.224, 175.500 FS     243.27        27    177.3      6.6        27 of 27
u_slice_7 472.176, 175.500 FS     243.27        27    177.4      6.6        27 of 27
========= ================ ====== ============= ===== ========== ========== =================

The straps lie at x = 0.3 to 140.7 um of the slice on a 5.4 um pitch, and
each runs the slice's full height. The node on each strap is the middle of
its pin shape, 67.77 um from the slice's south edge. VSS gives the same
picture, with its straps 0.192 um further east and its nodes within 7 nm of
the same height. 124.1 mW at 0.7 V is 177.3 mA, so each slice's whole
current enters at these 27 nodes.

From each node the current runs along the strap to the nearest vias. The
two via rows beside the node row carry 65 to 69 % of each slice's current
through 54 of its 675 vias, and the most loaded via of each slice carries
3.6 to 5.0 mA, or 43 to 59 mV across its 11.8 ohm alone. The run's worst
drop is 78.5 mV (VDD), and the voltage file reports it as the slice's single
pin voltage at the slice centre (74.82, 67.77 um for ``u_slice_0``), which
is where the earlier reading of one node came from.

The command therefore spreads each slice's current across its straps, but
not along them, while the slice's cells draw it through their own grid from
the full length of every strap. More than half of the 78.5 mV lies across
the first vias beside the 27 feed nodes. The 'tool:' row stays, with its reason
corrected from one node to one node on each strap. The own check, which
spreads the current over the 564 nodes of each strap, stands in.

The following points were not checked or rest on assumptions:

* The M9 pin shapes run the full height of the die, so every M9 node is a
  source and M9's resistance plays no part. The plan feeds the top at bump
  sites on M9, which neither this check nor sign-off's models. A probe run without the SDC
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

7.2 Sign-off 1.6d
~~~~~~~~~~~~~~~~~

The installed sign-off command is now at version 1.6d. A run of its IR
check alone on the routed top of commit fda4584 (``signoff run
signoff/tmu_top.toml --only ir --out build/so_ir_top``) passed at 0.481 %
on ``VDD`` and 0.434 % on ``VSS``, and said that nothing failed under the
pending row, which was then taken out. That run had no slice run to read,
so it counted each slice at 0 W, and its figure is the drop of the top's
own cells alone. The whole top sign-off of the release run (``make
signoff`` of commit 861fe1e, slices counted at 124.65 mW each) gives
9.649 % and 10.174 %, the figures of the fda4584 build to the digit, and
failed on IR with the row gone. The 'tool:' row is back in the pending
list, with its reason as in section 7.1; the current file of the 1.6d run
was not read again. ``make ir-top`` stands in, at 1.503 % and 1.504 %.

8. Open items
-------------

* Flat timing fails on the routed layouts (section 3.2). With the top-alone
  reference, its misses are the slices' clock gate enable at SS (-0.24 ps)
  and the top's port hold paths (-4.8 ps at FF), both also seen without
  the slice netlists. The paths between the spine and the slices pass.
* The flat run and the clock measurement count from the router's mean
  clock arrival, which lies about 12 ps earlier than sign-off's at SS, and
  the router picks another reference register than sign-off (section 3.1).
* The own IR check assumes that the package feeds the M9 pins along their
  whole length, where the plan gives bump sites (section 7).
* The scan simulation has zero delays, so it checks the chain order and
  inversion, not shift hold timing, which is left to the shift-mode hold
  checks of sign-off and of the flat run.
* The count of nets without parasitics in the flat runs (143 at
  placement) was not taken again on the routed layouts.
