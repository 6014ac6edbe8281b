Hand-off views and the east port arc check
==========================================

1. Hand-off set
---------------

``make handoff`` writes one folder per level under ``build/handoff/``. The
top's LEF and Liberty are written as the slice's are, in one session a
corner, from the functional constraints without their ``set_driving_cell``
lines (``build/top/views/views.sdc``). The SPEF of each corner is the one
that the corner's view session extracted with ``flow/common/extract.tcl``.
The kit's extraction rules hold one RC corner, so the three files carry the
same parasitics and differ only in rounding (the slice's SS and FF files
differ in the sixth digit of a few values).

The following table gives the set of the release build (the clean clone
of commit 861fe1e whose ``make signoff`` run is in the release record),
taken from the ``MANIFEST`` of each folder, which also holds the SHA-256
sum of every file. The set of the build of commit 8dfa697 that this
section listed before is superseded.

=========================== ============= =========================== =============
``tmu_top``                 Bytes         ``tmu_slice``               Bytes
=========================== ============= =========================== =============
``tmu_top.gds``             140,597,258   ``tmu_slice.gds``           61,124,714
``tmu_top.lef``             118,472       ``tmu_slice.lef``           50,426
``tmu_top.v``               28,072,925    ``tmu_slice.v``             11,923,711
``tmu_top_SS.lib``          1,149,510     ``tmu_slice_SS.lib``        718,641
``tmu_top_TT.lib``          1,117,183     ``tmu_slice_TT.lib``        712,823
``tmu_top_FF.lib``          1,121,786     ``tmu_slice_FF.lib``        700,057
``tmu_top_SS.spef``         40,806,273    ``tmu_slice_SS.spef``       59,241,536
``tmu_top_TT.spef``         40,806,272    ``tmu_slice_TT.spef``       59,241,531
``tmu_top_FF.spef``         40,806,278    ``tmu_slice_FF.spef``       59,241,647
``tmu_top_func.sdc``        5,652         ``tmu_slice_func.sdc``      4,267
``tmu_top_shift.sdc``       5,851         ``tmu_slice_shift.sdc``     4,054
=========================== ============= =========================== =============

The top's GDS holds the eight slices merged in. ``make check-rebank`` now
reads both hand-off netlists as well and fails when either is missing. It
passed on 26 netlists with no ``fakeram7_64x256`` on the release build,
as on the earlier builds, and failed as it should with the top's hand-off
netlist moved away.

2. East port arc check
----------------------

``make check-handoff`` times the routed top (``build/top/layout``) at SS,
TT and FF with the finish stage's SPEF and ``constraints/tmu_top_func.sdc``,
and writes one ``report_checks`` path per east port, edge and check
(``scripts/east_port_paths.tcl``). ``scripts/check_handoff_arcs.py`` then
reads the hand-off Liberty of the same corner at the slews of that path (the clock
pin and the data pin) and, for an output, at the load on the port's driver,
and compares:

* for an input, the setup or hold constraint with the path's data delay
  from the pin, the library setup or hold time and the capture clock delay
  from the ``core_clk`` pin;
* for an output, the late or early clock-to-output delay with the arrival
  at the pin less the arrival at the ``core_clk`` pin.

Two settings follow from what the model holds. The model's delay arcs come
without the constraints' cell delay derate, which any session that reads
the model applies to them (late 1.05, early 0.95), while its setup and hold
arcs already hold the derated paths. The check applies the derates that it
reads from the constraints to the clock-to-output arcs. Without them every
output differed by about 37 ps (``res_valid`` rise: Liberty 759.691 ps,
report 797.571 ps), and the inputs agreed. The report session also turns
clock reconvergence pessimism removal off. The port budgets count from a
reference register that shares its clock path with every port register,
and its credit made ``report_checks`` pick paths other than the longest
ones, by up to 30 ps on ``res_data`` (``res_data[13]`` fall min), which no
Liberty arc stands for.

The check fails on a difference over 1 ps, on a port with a path but no
arc or an arc but no path, and on a missing or unread Liberty, report or
constraint file. ``make check-handoff-selftest`` runs it on spoilt copies.
It passed the untouched views on ``post_data[38]``, failed with the rise
setup of that port moved by 2 ps (``MISS  post_data[38] rise max: Liberty
-418.369 ps, report -420.519 ps, 2.150 ps apart``), failed with the hold
arc of ``post_valid`` taken out, and failed with the report missing.

3. Result
---------

3.1 Check
~~~~~~~~~

``make handoff check-handoff THREADS=4`` was run on the build of commit
fda4584, the build of its ``make signoff`` run, copied into a build folder
of its own and not rebuilt (the flow files are those of this branch). The
check fails. Of 1,128 arcs at 282 ports, 90 differ by more than 1 ps, and
every one is a clock-to-output arc on the pessimistic side (the late arc
later, the early arc earlier than the routed top). The summary lines of
``build/handoff_check/east_arcs.txt`` are the following.

.. code-block:: text

   ports          326 in the Liberty, 326 in the report
   compared       1128 arcs, 90 over 1.0 ps
   worst          1.517 ps at unx_data[120] rise max
   FAIL  east port arcs, 90 misses

``make handoff check-rebank check-handoff THREADS=4`` on the release build
(clean clone of commit 861fe1e) gives the same result: 90 misses, the
worst 1.517 ps at ``unx_data[120]`` rise max, since its top is the top of
commit fda4584 byte for byte.

The following table gives the differences (Liberty less report) by bus and
check.

================ ========= ====== ===================== =====================
Ports            Check     Arcs   Difference (ps)       Over 1 ps
================ ========= ====== ===================== =====================
``post_data``    setup     168    -0.35 to +0.77        0
``post_data``    hold      168    -0.72 to +0.25        0
``post_valid``   setup     2      +0.02 to +0.11        0
``post_valid``   hold      2      -0.13 to -0.06        0
``res_ready``    setup     2      -0.48 to +0.21        0
``res_ready``    hold      2      -0.31 to +0.34        0
``unx_ready``    setup     2      +0.48 to +0.64        0
``unx_ready``    hold      2      -0.60 to -0.47        0
``post_ready``   late      2      +0.13 to +0.52        0
``post_ready``   early     2      -1.07 to -0.48        1
``res_valid``    late      2      +0.15 to +0.32        0
``res_valid``    early     2      -0.99 to -0.52        0
``res_data``     late      128    +0.76 to +1.47        12
``res_data``     early     128    -1.14 to -0.48        62
``unx_valid``    late      2      +0.86 to +0.92        0
``unx_valid``    early     2      -0.60 to -0.58        0
``unx_data``     late      256    +0.64 to +1.52        15
``unx_data``     early     256    -0.77 to +0.01        0
================ ========= ====== ===================== =====================

The 27 late misses start at the two read pointers
(``u_unexpected_buffer.read_pointer`` 15, ``u_result_buffer.read_pointer``
12). The 63 early ones start at the entry registers of the result buffer
and, for ``post_ready``, at the core reset synchronizer. The build of
commit 8dfa697 had given 33 misses, all at ``unx_data``, worst 1.638 ps.
``make check-handoff-selftest`` passed on the new views and report (0 of 4
cases wrong).

The 44 pins ``post_data[123:80]`` have neither a path nor an arc, because
no register reads them (the posting word ignores those bits), and the
check lists them without a miss.

3.2 Cause
~~~~~~~~~

``make trace-handoff`` splits each output difference into three parts
(``scripts/trace_handoff_arcs.py``). It times the routed top from the view
constraints, which have no driver on the inputs, at every slew and load of
the Liberty's own output tables (``scripts/east_port_points.tcl``, 4,674
points), and once more at the check's clock slews (49.453 ps late,
47.411 ps early) with the 5 fF load. It also times the Liberty as one cell
of a wrapper netlist (``scripts/model_readback.tcl``). The following table
gives its result on the same build, in ps with the derates applied as the
check applies them. For each arc the check's difference is the table's
offset at its own points, read at the check's point, plus the
interpolation, plus the part of the driving cell.

============== ===== ================== ================== ================== ==============
Ports          Arc   Check              Offset at points   Interpolation      Driving cell
============== ===== ================== ================== ================== ==============
``post_ready`` late  +0.13 to +0.52     +1.03 to +1.29     -1.35 to -0.70     +0.19
``post_ready`` early -1.07 to -0.48     -0.01 to +0.01     -1.23 to -0.64     +0.16
``res_valid``  late  +0.15 to +0.32     +0.86 to +1.23     -1.27 to -0.74     +0.19
``res_valid``  early -0.99 to -0.52     -0.01 to +0.01     -1.16 to -0.68     +0.16
``res_data``   late  +0.76 to +1.47     +1.15 to +1.66     -1.08 to -0.26     +0.19
``res_data``   early -1.14 to -0.48     -0.01 to +0.01     -1.29 to -0.64     +0.16
``unx_valid``  late  +0.86 to +0.92     +1.57 to +1.61     -0.91 to -0.88     +0.19
``unx_valid``  early -0.60 to -0.58     -0.00 to +0.01     -0.76 to -0.74     +0.16
``unx_data``   late  +0.64 to +1.52     +1.12 to +1.75     -1.20 to -0.23     +0.19
``unx_data``   early -0.77 to +0.01     -0.01 to +0.01     -0.93 to -0.15     +0.16
============== ===== ================== ================== ================== ==============

The check reads the tables as a timer does. The timer's own reading of the
Liberty, which adds the pin's capacitance to the 5 fF load, agrees with the
check's reading within 0.002 ps on all 780 output arcs. The early tables
agree with the routed top within 0.007 ps at every one of their points.

The late misses come from the writing of the model. Every late
clock-to-output table lies above the routed top's late arrival at its own
points, by a constant of 0.86 to 1.75 ps for each table that varies by at
most 0.014 ps over its slews and loads. The offset is found at every
output, at the ports that start at the reset synchronizer as at those
behind the read pointers, so it does not come from the read pointer's
fanout. It does not come from the view session's timing either. A session
set up by hand as ``flow/common/views.tcl`` sets it up, with its own
extraction, reports the routed top's figure in ``report_checks`` and then
writes the same Liberty (``unx_valid`` rise at slew 0 and no outside load
is 897.371 ps with the derates, 854.639 ps without, where the table holds
856.16 ps). A session without the ``set_timing_derate`` lines, on the
finish stage's SPEF, wrote the same output tables. Where the model writer
adds the offset was not found.

The early misses come from the table grid. Between its points a table is
read by linear interpolation, while the delay is concave in both slew and
load. The check's slew lies between the rows at 20 and 80 ps (the early
``res_data`` tables and those of ``res_valid`` and ``post_ready``) or 40
and 80 ps, and its load between columns such as 7.13 and 23.04 fF, so the
reading is 0.15 to 1.29 ps low. The same interpolation takes 0.23 to 1.35 ps off the
late arcs and hides part of their offset.

The constraints' ``BUFx4`` driver on ``core_clk`` adds 0.16 ps (early)
and 0.19 ps (late) to every output difference. The report times the wire
behind the clock port from that driver, while the Liberty stands for an
ideal ramp of the same slew at the pin.

``write_timing_model`` takes no index points. Its options name the scene or
corner, the library and the cell, in the router's help and in OpenROAD's,
and the writer chooses the points itself, so ``flow/common/views.tcl`` was
not changed. A finer grid would not pass the check either. With the
interpolation taken out, every late arc would lie 1.06 to 1.94 ps over the
report (390 of 390 over 1 ps) and every early arc within 0.17 ps.

The input arcs pass at the check's points. At the grid points of
``make trace-handoff`` (0, 40 and 80 ps on the clock and the data pin, no
driver) the hold tables agree within 0.006 ps, and the setup tables agree
at 0 ps but read up to 1.67 ps below the routed top at 40 and 80 ps, on the
optimistic side (``res_ready`` -1.65 to -1.67 ps, ``post_data`` down to
-1.51 ps on 6 arcs, ``unx_ready`` -0.66 ps). At the check's own points,
with the constraints' driver on every input, the same tables pass.

4. Port tables timed again
--------------------------

4.1 Cause
~~~~~~~~~

The check was run again on a copy of the routed build of commit 7503574
(the top of its ``make signoff`` run, not rebuilt). It failed at SS with
165 of 1,128 arcs over 1 ps, the worst 1.709 ps at ``unx_data[98]`` rise
max. Timed with the derates removed, in a session set up as the view
session, the routed top gives that arc 833.479 ps at the table's first
point (slew 0, no outside load), where the late table holds 835.06 ps.
The early table holds 734.71 ps against 734.713 ps. The late tables of
all 195 outputs lie 0.75 to 1.60 ps (rise) over the routed top at their
points, the early ones within 0.04 ps. A view written from the finish
stage's SPEF, with the SPEF read before or after the constraints, gave
the same tables, so the parasitics are not the cause. The writer keeps
a coarse grid of its own (for ``unx_data[98]`` late rise, loads of 6.40,
11.52, 46.08 and 92.16 fF), which neither ``write_timing_model`` nor any
constraint moves, and it lifts each late table so that linear
interpolation between its points never reads below the routed top. That
lift and the interpolation at the outside's slews and loads make the
misses. Each corner's view is written in a session of its own, and the
TT and FF views read only their own corner's libraries.

4.2 Fix
~~~~~~~

After the view session of each corner, ``make views-top`` times the link
ports (``post_*``, ``res_*``, ``unx_*``, ``hdr_*``) again on the routed
top, from the finish stage's SPEF, which the check reads too
(``flow/common/port_tables.tcl``, ``scripts/port_tables.py``). A first
session reads the full constraints and takes the clock ports' slews and
the outputs' loads from them. The clock-to-output tables get those slews
and loads as points beside the writer's own, and are timed without the
derates, as the writer's are. The setup and hold tables are timed with
the derates, and their data slews come from a range of driving cells
(``BUFx2`` to ``BUFx24``, the constraints' ``BUFx4`` among them), with
ramps only at 0, 80, 160 ps and the pin's limit. An ideal ramp at the
port slows the wire behind it more than a cell of the same slew does, so
tables from ramps alone missed by up to 2.5 ps on ``post_data``. The
writer's tables stay in ``build/top/views/tmu_top_CORNER.written.lib``,
and the other arcs of the view are left as written.

``make check-handoff`` now runs at SS, TT and FF and fails on a miss at
any of them, and ``make signoff`` runs it and its self-test as own checks
(``handoff_arcs`` and ``handoff_selftest``). The self-test shifts the
setup table of ``post_data[38]`` by 3 ps, since that arc's untouched
difference is now -0.14 ps. With the written TT view put back the check
failed on ``post_data[3]`` (1.072 ps), as it should.

4.3 Result
~~~~~~~~~~

The following table gives ``make check-handoff THREADS=4`` on the same
build copy, before with the written views and after with the tables timed
again.

====== ================= ================= ================= =================
Corner Before, over 1 ps Before, worst     After, over 1 ps  After, worst
====== ================= ================= ================= =================
SS     165 of 1,128      1.709 ps          0 of 1,128        0.139 ps
TT     2 of 1,128        1.072 ps          0 of 1,128        0.198 ps
FF     0 of 1,128        0.845 ps          0 of 1,128        -0.185 ps
====== ================= ================= ================= =================

The worst arcs after are clock-to-output arcs. What is left is the
constraints' driver on ``core_clk``, which the tables stand for with an
ideal ramp of the same slew. ``make check-handoff-selftest`` passed (0 of
4 cases wrong). Only the top's views were written again. The slice and top
layouts did not rerun, their input records being unchanged.

5. Not checked
--------------

* Between their points the new late tables read below the routed top by
  the interpolation error, where the writer's were lifted to stay above
  it. The error was not measured between points.
* Only the link ports' setup, hold and clock-to-output tables are timed
  again. The reset, scan and test ports, the output transition tables,
  the clock tree and pulse width arcs, and every slice view are as
  written. A port whose arcs relate to two clocks, or carry other arc
  types, stops the step.
* The setup and hold figures are the period less the setup slack and the
  hold slack negated, which holds for single-cycle paths only.
* The shift mode and the west ports were not compared with a timing
  report. ``make trace-handoff`` was not run on the new views.
* The 5 % derate of the clock-to-output arcs is not in the Liberty. A chip
  that times the block with a different derate will see other delays.
* The model leaves out the exceptions with ``-to`` (the crossing bounds),
  as the view session warns, which matters to no east port path.

6. Clock arrival for the integration notes
------------------------------------------

The insertion delays of the integration notes come from ``make
measure-clocks`` on the routed top, which keeps the ``BUFx4`` driver of
the constraints, and from ``scripts/measure_clocks.tcl`` run once with
the view constraints, so that the clock pins see an ideal edge
(Headford-TMU integration notes, section 3.1). The following lines are
from ``make measure-clocks`` on the build of commit c36e626, whose top is
the top of the release build.

.. code-block:: text

   core_clk   SS  registers  2940 mean   633.0 ps | port registers   98   629.3 to   641.0 ps, skew   11.7 ps,    8.0 ps off the mean (limit 37.0 ps)
   core_clk   TT  registers  2940 mean   473.3 ps | port registers   98   470.0 to   479.1 ps, skew    9.2 ps,    5.9 ps off the mean (limit 37.0 ps)
   core_clk   FF  registers  2940 mean   382.9 ps | port registers   98   379.5 to   387.1 ps, skew    7.7 ps,    4.2 ps off the mean (limit 37.0 ps)
   fabric_clk SS  registers  2209 mean   276.9 ps | port registers  139   269.7 to   280.1 ps, skew   10.3 ps,    7.2 ps off the mean (limit 50.0 ps)
