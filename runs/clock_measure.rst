Clock arrival at the port registers
===================================

1. Script
---------

``scripts/measure_clocks.tcl`` runs in the router on a clock tree or
routed database, one session per mode, with the slow and fast corners
loaded. It reads the rising-edge clock arrival at every register clock
pin (macros and clock gates left out) and takes the mid point of early
and late as the latency. The port registers of a clock are the registers
at the ends of timed paths from input ports and at the starts of timed
paths to output ports. Each must lie within 5 % of the period or 30 ps of
the mean latency of the clock's registers, whichever is wider (sign-off's
rule for ASAP7). At the top in the functional mode, the latest arrival at
the east registers at SS must be 60 ps or less (Headford-TMU architecture
plan, section 10). Clock slew is read only where the constraints set a
clock path slew limit, and none of the four constraint files does. The
script exits with 1 on any miss and with an error where a reading is
missing.

``make measure-clocks`` runs both modes on the routed top, or on
``MEASURE_DB``. ``PARASITICS=estimate`` makes it estimate the wires of a
routed database, which was needed here because extraction of the routed
top fails (``top_route.rst``).

2. Results
----------

The following table gives the runs. The top figures come from
``PARASITICS=estimate make measure-clocks
MEASURE_DB=build/top/route/tmu_top_routed.odb
SLICE_VIEWS=build/top/slice_views`` (east branch variant). The slice
figures come from the same script run by hand on a copy of the slice
after its clock tree (``build/top/slice_clocks``).

================== ===== ====== =========== ================ ============ ========
Level, clock       Mode  Corner Mean        Port registers   Off mean     Result
================== ===== ====== =========== ================ ============ ========
top core_clk       func  SS     533.4 ps    96.5 to 576.6    436.9 ps     miss
top core_clk       func  FF     333.3 ps    64.0 to 360.9    269.3 ps     miss
top fabric_clk     func  SS     280.2 ps    278.8 to 286.9   6.7 ps       pass
top fabric_clk     func  FF     177.8 ps    175.8 to 181.8   4.0 ps       pass
top core_clk       shift SS     533.4 ps    96.5 to 576.6    436.9 ps     pass
top core_clk       shift FF     333.3 ps    64.0 to 360.9    269.3 ps     pass
slice core_clk     func  SS     252.6 ps    242.8 to 288.3   35.7 ps      pass
slice core_clk     func  FF     154.7 ps    146.4 to 177.5   22.8 ps      pass
slice core_clk     shift SS     252.6 ps    242.8 to 288.3   35.7 ps      pass
================== ===== ====== =========== ================ ============ ========

The limit is 37.0 ps for core_clk and 50.0 ps for fabric_clk in the
functional mode, and 500 ps in the shift mode (10 ns). The east branch
of the top reached 88.7 to 556.8 ps at SS and 58.7 to 345.7 ps at FF
against its 60 ps. The script exited with 1 (three misses in the
functional mode). Both misses of the top follow from the branch, as
``top_clock_tree.rst`` explains. The slice passes with 1.3 ps to spare at
SS, on estimated wires.

3. Failure on a bad input
-------------------------

The script was run on the slice with the port limit set to 1 ps
(``PORT_SHARE=0 PORT_FLOOR=1``). It reported two misses and exited with 1,
as the report shows.

.. code-block:: text

   MISS  core_clk SS: port register u_valid.g_group[15].g_row[3].bits[1]$_SDFF_PP0_ is 35.7 ps off the mean, limit 1.0 ps
   MISS  core_clk FF: port register u_valid.g_group[15].g_row[3].bits[1]$_SDFF_PP0_ is 22.8 ps off the mean, limit 1.0 ps
   misses         2

4. Not covered
--------------

The top was measured on estimated wires, since extraction of the routed
top fails. The slice was measured on its database after the clock tree,
which had been rebuilt from changed slice RTL after the slice views used
by the top were copied. Clock slew was not read, because no constraint
file limits it. In the shift mode the script found the same port
registers as in the functional mode. Whether the timed paths it searched
there honour the shift mode's case analysis was not checked.

5. Mean arrival against sign-off's budget reference
---------------------------------------------------

Sign-off counts the top's ``core_clk`` budgets from a mean that lies
12 to 13 ps after the project's. The figures below come from the release
build's ``make signoff`` run: sign-off's mean is the ``-min`` input delay
of ``post_valid`` in its ``timing/func/CORNER/effective.sdc``, and its
registers and their arrivals are the ``sink`` lines of ``sta.tsv`` beside
it. The project's mean is the ``make measure-clocks`` line of the same run
(``signoff_make/measure_clocks.log``).

========= ========================= ========================= ===========
Corner    Project, 2,940 registers  Sign-off, 2,948 registers Difference
========= ========================= ========================= ===========
SS        608.5 ps                  621.392 ps                12.9 ps
TT        459.3 ps                  472.028 ps                12.7 ps
FF        375.2 ps                  387.305 ps                12.1 ps
========= ========================= ========================= ===========

Both sides take the midpoint of the early and late rising arrival, with
the constraints' 5 % derates and the ``BUFx4`` driver on ``core_clk``,
and neither counts the slices' clock pins, the SRAMs or the clock gates.
Sign-off's list holds the eight scan lockup latches besides the 2,940
flip-flops. A session of the router on the same routed top read each of
sign-off's 2,948 clock pins as ``measure_clocks.tcl`` reads them, once
with the finish stage's SPEF and once with sign-off's own
(``parasitics/CORNER.spef``). The following table gives the means.

========= ================== ================== ==============================
Corner    Flow's SPEF        Sign-off's SPEF    Sign-off less sign-off's SPEF
========= ================== ================== ==============================
SS        608.46 ps          621.55 ps          -0.22 ps
TT        459.29 ps          472.05 ps          -0.07 ps
FF        375.18 ps          387.34 ps          -0.08 ps
========= ================== ================== ==============================

These are the means over the 2,940 flip-flops. On sign-off's SPEF the
project's reading agrees with sign-off's figure within 0.31 ps at every
flip-flop. The lockup latches read 18 to 30 ps later in sign-off's list
than their rising-edge midpoint, and add 0.05 to 0.07 ps to its mean. The
difference therefore comes from the extraction. Sign-off's parasitics put
every register's clock about 2 % later than the flow's extraction does.

The constraints are not affected, because each sign-off session
evaluates ``mean_clock_arrival`` on its own parasitics. The flow's repair
stage (``flow/common/port_paths.tcl``) and ``make measure-clocks`` read the
mean from the flow's extraction, so the repair balances the input port
paths against a reference 12 to 13 ps earlier than sign-off's. The
project's computation was not changed. A change to the flow's
extraction would rebuild both levels, and the 4.5 to 6.0 ps gap first
reported could not be found in this run's files.
