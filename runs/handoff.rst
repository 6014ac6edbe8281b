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

The following table gives the set of the build of commit 8dfa697, taken
from the ``MANIFEST`` of each folder, which also holds the SHA-256 sum of
every file.

=========================== ============= =========================== =============
``tmu_top``                 Bytes         ``tmu_slice``               Bytes
=========================== ============= =========================== =============
``tmu_top.gds``             146,589,518   ``tmu_slice.gds``           60,861,460
``tmu_top.lef``             119,077       ``tmu_slice.lef``           51,650
``tmu_top.v``               30,644,121    ``tmu_slice.v``             15,465,619
``tmu_top_SS.lib``          1,173,065     ``tmu_slice_SS.lib``        700,696
``tmu_top_TT.lib``          1,147,082     ``tmu_slice_TT.lib``        698,280
``tmu_top_FF.lib``          1,103,237     ``tmu_slice_FF.lib``        701,515
``tmu_top_SS.spef``         44,381,717    ``tmu_slice_SS.spef``       54,099,960
``tmu_top_TT.spef``         44,381,768    ``tmu_slice_TT.spef``       54,099,968
``tmu_top_FF.spef``         44,381,764    ``tmu_slice_FF.spef``       54,099,853
``tmu_top_func.sdc``        5,773         ``tmu_slice_func.sdc``      4,267
``tmu_top_shift.sdc``       5,918         ``tmu_slice_shift.sdc``     4,054
=========================== ============= =========================== =============

The top's GDS holds the eight slices merged in. ``make check-rebank`` now
reads both hand-off netlists as well and fails when either is missing. It
passed on 26 netlists with no ``fakeram7_64x256``, and failed as it should
with the top's hand-off netlist moved away.

2. East port arc check
----------------------

``make check-handoff`` times the routed top (``build/top/layout``) at SS
with the finish stage's SPEF and ``constraints/tmu_top_func.sdc``, and
writes one ``report_checks`` path per east port, edge and check
(``scripts/east_port_paths.tcl``). ``scripts/check_handoff_arcs.py`` then
reads the hand-off ``tmu_top_SS.lib`` at the slews of that path (the clock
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

The check fails. Of 1,128 arcs at 282 ports, 33 differ by more than 1 ps,
all at ``unx_data``. The result, ``build/handoff_check/east_arcs.txt``, ends
as follows.

.. code-block:: text

   ports          326 in the Liberty, 326 in the report
   compared       1128 arcs, 33 over 1.0 ps
   worst          1.638 ps at unx_data[101] rise max
   FAIL  east port arcs, 33 misses

The following table gives the differences (Liberty less report) by bus and
check.

================ ========= ====== ===================== =====================
Ports            Check     Arcs   Difference (ps)       Over 1 ps
================ ========= ====== ===================== =====================
``post_data``    setup     168    -0.02 to +0.82        0
``post_data``    hold      168    -0.76 to -0.02        0
``post_valid``   setup     2      +0.10 to +0.12        0
``post_valid``   hold      2      -0.13 to -0.12        0
``res_ready``    setup     2      -0.30 to +0.20        0
``res_ready``    hold      2      -0.23 to +0.18        0
``unx_ready``    setup     2      +0.07 to +0.43        0
``unx_ready``    hold      2      -0.42 to -0.11        0
``post_ready``   late      2      +0.10 to +0.69        0
``post_ready``   early     2      -0.77 to -0.29        0
``res_valid``    late      2      +0.10 to +0.31        0
``res_valid``    early     2      -0.88 to -0.39        0
``res_data``     late      128    +0.03 to +0.81        0
``res_data``     early     128    -0.91 to -0.29        0
``unx_valid``    late      2      +0.82 to +0.83        0
``unx_valid``    early     2      -0.82 to -0.29        0
``unx_data``     late      256    +0.53 to +1.64        29
``unx_data``     early     256    -1.13 to -0.27        4
================ ========= ====== ===================== =====================

The 33 misses are listed as ``MISS`` lines in the result. Every one lies on
the pessimistic side (the late arc later, the early arc earlier than the
routed top), and the 29 late ones start at
``u_unexpected_buffer.read_pointer``, which selects all 128 ``unx_data``
bits. Their cause was not traced. The tables of those arcs have columns at
5.27 and 11.52 fF and rows at 40 and 80 ps, so the reading at about 10 fF
and 47 ps is an interpolation, and an error of that size from the table
grid was not ruled out. The input arcs read their hold constraint up to
0.76 ps lower than the routed top, which is the optimistic side.

The 44 pins ``post_data[123:80]`` have neither a path nor an arc, because
no register reads them (the posting word ignores those bits), and the
check lists them without a miss.

4. Not checked
--------------

* The TT and FF Liberty, the shift mode, the west ports and every slice
  view were not compared with a timing report.
* The comparison holds at the slews of the interface's ``BUFx4`` driver and
  the 5 fF load only. Other points of the tables were not checked.
* The 5 % derate of the clock-to-output arcs is not in the Liberty. A chip
  that times the block with a different derate will see other delays.
* The model leaves out the exceptions with ``-to`` (the crossing bounds),
  as the view session warns, which matters to no east port path.

5. Clock arrival for the integration notes
------------------------------------------

The insertion delays of the integration notes come from
``scripts/measure_clocks.tcl`` on ``build/top/layout/tmu_top.odb`` with
``CORNERS="SS TT FF"``, run once with ``build/top/views/views.sdc`` and
once with the shift constraints less their ``set_driving_cell`` lines, so
that the clock pins see an ideal edge. The script extracts the routed
wires itself. Both runs give the same arrivals. The func run ends in its
known east branch miss (the plan's 60 ps branch, listed as pending). The
following lines are from the func run.

.. code-block:: text

   core_clk   SS  registers  2940 mean   562.6 ps | port registers  110   553.7 to   566.5 ps, skew   12.8 ps,    8.9 ps off the mean (limit 37.0 ps)
   core_clk   TT  registers  2940 mean   427.0 ps | port registers  110   420.1 to   429.0 ps, skew    8.8 ps,    6.9 ps off the mean (limit 37.0 ps)
   core_clk   FF  registers  2940 mean   349.6 ps | port registers  110   342.5 to   351.3 ps, skew    8.8 ps,    7.1 ps off the mean (limit 37.0 ps)
   fabric_clk SS  registers  2209 mean   235.8 ps | port registers  140   227.9 to   241.9 ps, skew   14.1 ps,    7.9 ps off the mean (limit 50.0 ps)

``make measure-clocks`` with ``MEASURE_DB=build/top/layout/tmu_top.odb``
and ``REPAIR_CORNERS="SS TT FF"``, which keeps the ``BUFx4`` driver of the
constraints, gives 586.5, 441.2 and 358.5 ps on ``core_clk`` and 258.7 ps
on ``fabric_clk`` at SS. These runs are not a make target of their own.
