Runs
====

Each row is one run that reached the stage named, with figures from its
stage reports. Timing is at the slow corner (SS) unless marked FF, and
rests on estimated or global-route wires and the typical-only SRAM views,
so every figure is an estimate. Hold is the worse of SS and FF.

============================ ========= ========== ========== ========= ========== ======= ========== ===========================
Run                          Level     Stage      WNS        TNS       Hold       DRC     Overflow   Area (placed cells)
============================ ========= ========== ========== ========= ========== ======= ========== ===========================
First placement              slice     place      +23.1 ps   0         not run    none    none       22,188 cells, 65.7 %
First placement              top       place      +13.8 ps   0         not run    none    none       15,392 cells, 84.8 %
2:1 outline                  top       place      +36.1 ps   0         not run    none    none       15,379 cells, 82.4 %
SRAM clocks on leaf nets     slice     cts        -259.9 ps  -98,280   -416.2 ps  none    none       27,352 cells, 69.1 %
SRAM clocks 1 level up       slice     cts        +1.2 ps    0         +3.1 ps    none    none       27,469 cells
SRAM clocks 4 levels up      slice     cts        +11.4 ps   0         +10.0 ps   none    none       25,350 cells, 67.6 %
Slice global route           slice     route      not read   not read  not read   none    116,864    25,350 cells
Channel RTL, old floorplan   slice     route      not read   not read  not read   none    88,638     not read
Channels, no partial block   slice     cts        -48.3 ps   -3,683    +9.3 ps    none    32,738     not read
Two write buses, 3 levels    slice     cts        +4.3 ps    0         +10.0 ps   none    19,663     25,407 cells, 67.8 %
Slice route stage            slice     route      not read   not read  not read   none    19,663     25,407 cells
Valid bits per channel       slice     cts        -31.0 ps   -1,196    +10.0 ps   none    15,487     26,228 cells, 67.9 %
One buffer gate per macro    slice     cts        -13.8 ps   -61       +10.0 ps   none    11,444     25,971 cells, 67.9 %
Lane choice per channel      slice     cts        -33.8 ps   -613      +10.0 ps   none    13,286     26,866 cells, 68.1 %
Same, density 0.62           slice     cts        +3.2 ps    0         +10.0 ps   none    9,496      25,464 cells, 67.3 %
Vertical cuts off, trial     slice     route      not read   not read  not read   44,313  592        detailed route trial
Density 0.62, seed 2         slice     cts        +1.1 ps    0         +10.0 ps   none    14,773     not read
Density 0.62, seed 3         slice     cts        +28.2 ps   0         +10.0 ps   none    14,364     not read
Handle channel 14 um         slice     cts        +2.3 ps    0         +10.0 ps   none    9,310      not read
Same, seed 2                 slice     cts        -42.2 ps   -445      +9.2 ps    none    10,998     not read
Same, seed 3                 slice     cts        +5.4 ps    0         +9.9 ps    none    12,500     not read
Outline 135.0 x 121.2 um     slice     cts        -37.4 ps   -3,849    +8.5 ps    none    9,077      not read
Top tree, views after tree   top       cts        -56.0 ps   -394      -9.6 ps    none    none       top place 15,680 cells
Top trees on listed nets     top       cts        -152.6 ps  -43,953   -329.9 ps  none    none       not kept
Top route                    top       route      -41.9 ps   -1,315    -0.0 ps    none    8 edges    27,792 cells, 83.0 %
Abstract with pin windows    top       route      not read   not read  not read   55      0          trial on the run above
Fences, east branch          top       cts        -329.2 ps  -33,688   -450.9 ps  none    none       19,308 cells
Fences, trunk (no branch)    top       cts        -59.3 ps   -128      -2.6 ps    none    none       trunk variant
East branch, routed          top       route      -411.9 ps  -54,966   -156.4 ps  2       0          28,090 cells, 82.5 %
Trunk, routed                top       route      -155.8 ps  -30,768   -13.2 ps   2       0          28,884 cells, 82.5 %
Slice pins hung on the tree  top       global     -332.1 ps  -23,674   -29.5 ps   none    0          24,684 cells, trial
No crosstalk buffers         top       global     -63.1 ps   -4,745    -3.1 ps    none    0          24,671 cells, trial
Trunk, no crosstalk buffers  top       route      -48.8 ps   -4,084    +1.6 ps    2       0          24,740 cells, 82.3 %
Trunk, chains by clock gate  top       route      -37.7 ps   -310      +4.4 ps    2       0          19,393 cells, 82.1 %
Row gaps 4.32 um, trial      slice     route      -116.0 ps  -31,059   +10.0 ps   0       2,369      global-route wires, trial
Same, routed stages          slice     eco        -70.7 ps   not read  +8.9 ps    0       not read   first extracted figure
First lane column register   slice     eco        -21.0 ps   not read  +9.4 ps    0       not read   85 ends, trial
Same, SRAM clocks 2 levels   slice     layout     -14.0 ps   -121      +10.1 ps   0       2,702      26,233 cells, 56.4 %
Top against routed slice     top       layout     -5.0 ps    -9        -5.1 ps    0       1          21,957 cells, 83.3 %
Repair per corner, launch up slice     eco        -0.2 ps    -0.2      +10.1 ps   0       not read   same route as ae52994
Supply vias cut at grid      slice     eco        -29.8 ps   -1,118    +9.0 ps    0       not read   placement moved, withdrawn
Port registers no reset      top       layout     -3.9 ps    -6        -0.5 ps    0       not read   23,688 cells, trial
Slice scan inputs gated      top       layout     -23.6 ps   -825      +0.0 ps    0       not read   withdrawn
SLVT hold buffers            top       layout     -3.6 ps    -7        -0.5 ps    0       not read   23,743 cells, 83.4 %
Slices first in each chain   top       layout     -3.1 ps    -12       -9.7 ps    0       not read   21,081 cells, 83.3 %
Landed RTL, no gaps          slice     cts        +2.1 ps    0         +10.0 ps   none    11,408     26,385 cells, 68.1 %
Exchange register, no gaps   slice     cts        -0.4 ps    -0.4      +0.0 ps    none    9,419      29,686 cells, 69.4 %
Same, seed 5                 slice     cts        +0.2 ps    0         +10.0 ps   none    4,563      26,919 cells, 68.0 %
Exchange, gaps 2.16 um       slice     layout     +19.9 ps   0         +10.2 ps   0       2,022      29,760 cells, 69.6 %
Middle-column gaps, band 28  slice     cts        -0.5 ps    -0.5      +10.0 ps   none    13,563     27,739 cells, 68.5 %
Ready in the last gate       top       eco        -7.3 ps    -59 ends  +2.5 ps    0       not read   old slice views, trial
Top hold margin 3 ps         top       eco        -3.2 ps    -10 ends  +0.8 ps    0       not read   old slice views, trial
Slice at 62 %, slew repair   slice     eco        +9.0 ps    0         +10.2 ps   0       2,022      commit 4cd5e0c
Top at the 62 % slices       top       eco        -37.5 ps   -68 ends  +1.6 ps    0       not read   165,060 um2 outline
Top, make signoff build      top       eco        -16.4 ps   -67 ends  -8.0 ps    0       not read   commit fda4584, clean clone
Slice enable slew, BUFx4     slice     eco        not read   not read  not read   7-21    not read   reroute not closed, stopped
Slice enable slew, SLVT twin slice     eco        +9.0 ps    0         +10.2 ps   0       not read   commit 426ea5a
Top, pin windows cut back    top       layout     -28.0 ps   -155      -22.2 ps   0       not read   LVS clean, not adopted
Top, inputs from the mean    top       layout     -5.7 ps    -47.1     -4.4 ps    0       not read   commit 7503574, clean clone
Slice, no M1 signal wire     slice     layout     +14.4 ps   0         +10.4 ps   0       not read   trial, not adopted
Top draw A, new merge        top       layout     -34.8 ps   not read  -14.7 ps   0       not read   sign-off +7.4 ps, trial
Slice, budgets from the mean slice     layout     +10.2 ps   0         +10.1 ps   0       not read   winner arcs later, not kept
Top draw B, on that slice    top       layout     -35.6 ps   -1,971    -4.8 ps    0       not read   sign-off -20.7 ps, trial
Top draw C, credit count     top       layout     -38.5 ps   -1,834    -4.8 ps    0       not read   sign-off +3.0 ps, trial
Top draw D, hold removal     top       layout     -39.0 ps   -1,872    -4.7 ps    0       not read   sign-off +2.6 ps, trial
Top draw E, margin 20 ps     top       layout     -16.3 ps   -1,003    -2.8 ps    0       not read   sign-off +20.5 ps, release
Slice, route calls           slice     layout     +14.4 ps   0         +10.4 ps   0       not read   release build
Top clock nets on M5 to M7   top       layout     -14.7 ps   -510      -1.0 ps    0       not read   sign-off +15.2 ps, not kept
Whole-die DRC, LUP left out  slice     drc        not read   not read  not read   9,416   not read   58 min, stopped at 138 of 258
Whole-die DRC, tiles         slice     drc        not read   not read  not read   28,470  not read   23 min, every rule
Whole-die DRC, tiles         top       drc        not read   not read  not read   446,108 not read   52 min, slice interiors cut
Top on the via-landing abst. top       layout     -24.5 ps   -1,678    +0.3 ps    0       not read   sign-off +10.9 ps, release 1.2
ECO, one session             slice     eco        +13.8 ps   0         +10.4 ps   0       not read   478 nets rerouted
ECO, nets held, INVx3        slice     eco        +13.5 ps   0         +10.4 ps   0       not read   67 nets, slew 0.39 ns
ECO, INVx8 per channel       slice     eco        -8.6 ps    not read  not read   0       not read   not kept
ECO, INVx2 and BUFx6f        slice     eco        +13.1 ps   0         +10.4 ps   0       not read   35 gates, sign-off +25.4 ps
Whole-die DRC, ECO slice     slice     drc        not read   not read  not read   28,512  not read   26 min, 46 new M4.S.5
Release 1.4, rule in RTL     slice     layout     +19.6 ps   0         +9.9 ps    0       not read   30,199 cells, sign-off +26.2 ps
Release 1.4, top mends       top       layout     -29.9 ps   -1,610    -5.1 ps    0       not read   24,323 cells, sign-off +10.8 ps
Whole-die DRC, release 1.4   slice     drc        not read   not read  not read   28,305  not read   52 min, wide tile 1,963 s
Launch hold RTL, first top   top       layout     -24.8 ps   -1,314    -4.6 ps    0       not read   23,481 cells, sign-off -7.3 ps
Release 1.5, slice margin    top       layout     -15.3 ps   -717      -1.2 ps    0       not read   23,483 cells, sign-off +13.9 ps
============================ ========= ========== ========== ========= ========== ======= ========== ===========================

``signoff.csv`` is written by ``signoff run ... --record`` with the main
figures of the latest full runs (the ``make signoff`` run of commit
d3631da for ``tmu_slice`` and ``tmu_top``, ``release_1_4.rst``; the rows of
the ECO configurations are those of release 1.3's run), and later runs
compare against it. The records are ``first_signoff.rst``,
``closure.rst``, ``second_signoff.rst``, ``own_checks.rst``,
``mutants.rst`` (surviving mutants and the full-list workload),
``floorplan.rst`` (outlines and placement), ``clock_trees.rst``,
``routing.rst``, ``slice_channels.rst``, ``slice_routing.rst`` and
``scan_order.rst``, ``handoff.rst`` (hand-off views and their east port
arcs), ``slice_exchange_register.rst``, ``slice_exchange_narrow.rst``,
``slice_arrangement.rst``, ``closure_62.rst`` (the port paths, the
repair stage and the top at the new outline), ``third_signoff.rst``,
``release_1_0.rst`` (the release run), ``drc_stage.rst`` (the flow's
whole-die DRC), ``top_closure.rst`` (the top closed in the design),
``release_1_1.rst`` (its release run), ``release_1_2.rst`` (the release
run after the slice edge markers), ``eco1_bench.rst``, ``eco1_stage.rst``
and ``eco1_drc.rst`` (the reserved-tag ECO), ``release_1_3.rst`` (its
release run), ``core_reset_renumber.rst`` (the core reset and renumbering
mends), ``release_1_4.rst`` (the new layout of both levels),
``launch_hold.rst`` (the launch hold), ``release_1_5.rst`` (the top laid
out again), and
for the top ``top_pin_access.rst``, ``top_route.rst``,
``top_clock_tree.rst``, ``clock_measure.rst`` and ``top_timing.rst``.
The routed rows of the top up to the trunk runs give timing on global
routes after repair, because extraction of the routed top failed on slice
pins that touched the slice's supply straps. The rows from the row gaps on
give the flow's own extracted figures after the repair on the routed
database (stage eco or layout). The rows ``Same, SRAM clocks 2 levels``
and ``Top against routed slice`` are the build of commit f3a2844, whose
sign-off figures are in ``first_signoff.rst``. The rows from ``Repair per
corner`` on are described in ``closure.rst``; ``Repair per corner`` and
``SLVT hold buffers`` are the build of commit 8dfa697, whose sign-off
runs are in ``second_signoff.rst``. ``Slices first in each chain`` is the
build of commit 8c1721f, rebuilt from placement with the new scan chain
order (``scan_order.rst``). The rows from ``Landed RTL, no gaps`` to
``Exchange, gaps 2.16 um`` are trials at 62 % utilization (Slice exchange
register, sections 3 and 5), ``Middle-column gaps`` is the first trial of
the slice arrangement record, and the last five rows are described in
``closure_62.rst``. ``Slice at 62 %, slew repair`` and the last row are the
build whose ``make signoff`` run is in ``third_signoff.rst``. The three
rows after them are sections 7 and 8 of ``closure_62.rst``; the SLVT twin
is the build of the release run (``release_1_0.rst``). The last two rows
are sections 10 to 14 and 13 of ``closure_62.rst``. The draws of the top
and the slice that follow are those of ``top_closure.rst`` (section 8 for
the top's draws, section 6 for the clock nets on M5 to M7). The row of the
whole-die DRC stage is its slice run in ``drc_stage.rst``, stopped with
138 of the deck's 258 outputs done; its DRC column is the deck's marker
count in those outputs, not the router's. The two rows after it are the
tiled stage's runs on the release 1.1 build (``drc_stage.rst``, section
10); their DRC column counts the deck's markers in the own drawing. The
last row is the top drawn on the slice abstract that blocks its via
landings (``top_closure.rst``, section 9), the release 1.2 build. The ECO rows are
the reserved-tag ECO stage on that slice (``eco1_stage.rst``, section 3;
stage eco is ``make eco-layout-slice``) and its whole-die DRC
(``eco1_drc.rst``); their bench is in ``eco1_bench.rst``. The release 1.4
rows are the build of the ``make signoff`` run of commit d3631da
(``release_1_4.rst``). The two release 1.5 rows are the top's layout of the
launch hold RTL with release 1.4's repair stage (the build of the stopped
``make signoff`` run of commit 4d2aa43) and with 50 ps kept on the paths
into a moved slice, the build of the ``make signoff`` run of commit
2ca0fba (``release_1_5.rst``). The flow reads the
top's input port paths from the reference register, the more pessimistic
reading, so its figures there are below sign-off's (setup +0.4 ps, hold
+8.0 ps at FF on the same build). The DRC column is the router's count after
detailed routing. The rows marked as trials ran the clock tree and global
route stages only.

RTL freeze
----------

The RTL is frozen at commit c37aaca, the last change to ``rtl/`` (the
posting port registers without reset, called for by the top's setup
report in ``first_signoff.rst``). From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
The testbench, the constraints and the flow are not frozen. Two RTL
changes followed, each with its reason in its commit: the compaction
exchange register for the 62 % slice (``slice_exchange_register.rst``)
and the output buffers' ready in the last gate (``closure_62.rst``).
Later RTL changes name their reason in their commits and records in the
same way (``core_reset_renumber.rst``, ``launch_hold.rst``).
