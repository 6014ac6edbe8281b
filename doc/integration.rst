======================================
Headford-TMU integration notes (draft)
======================================

1 Design
========

Headford-TMU (``tmu_top``) is a hard block of 574.560 x 287.280 um in
ASAP7 that contains eight hardened slices (``tmu_slice``, 133.488 x
123.660 um each) with 160 SRAM macros. It runs on two asynchronous clocks,
``core_clk`` at 1.35 GHz and ``fabric_clk`` at 1.0 GHz. The header link
enters at the west edge on ``fabric_clk``, and the posting, result and
unexpected links use the east edge on ``core_clk``. Port functions and
formats are given in the Headford-TMU interface specification.

The notes describe release 1.5, the build of commit 2ca0fba, whose
``make signoff`` run is recorded in the Release 1.5 record in runs/.
Release 1.5 lays out the top again from RTL that holds back a search
launch while a post waits for an insert queue (Headford-TMU
specification, section 4.3), which adds 27 flip-flops at the east end
and in the two status stages. The top's repair stage moves a slice's
clock only where the paths into that slice keep 50 ps of setup. The
slice is built from the sources and settings of release 1.4. The figures
of the layout, the clock trees, timing, power and scan come from that run
unless the text names another. Figures that do not depend on the layout
are kept from earlier builds, and each table names its run.

``make handoff`` writes the hand-off set of each level into
``build/handoff/``, with the size and SHA-256 sum of every file in its
``MANIFEST``. The following table gives the set of the ``make signoff``
run of commit 2ca0fba.

=========================== ============= =========================== =============
``tmu_top``                 Bytes         ``tmu_slice``               Bytes
=========================== ============= =========================== =============
``tmu_top.gds``             139,546,934   ``tmu_slice.gds``           59,414,338
``tmu_top.lef``             142,560       ``tmu_slice.lef``           53,490
``tmu_top.v``               28,168,654    ``tmu_slice.v``             11,823,445
``tmu_top_SS.lib``          2,246,143     ``tmu_slice_SS.lib``        728,603
``tmu_top_TT.lib``          2,223,225     ``tmu_slice_TT.lib``        723,952
``tmu_top_FF.lib``          2,096,453     ``tmu_slice_FF.lib``        716,678
``tmu_top_SS.spef``         44,193,730    ``tmu_slice_SS.spef``       58,608,302
``tmu_top_TT.spef``         44,193,727    ``tmu_slice_TT.spef``       58,608,310
``tmu_top_FF.spef``         44,193,728    ``tmu_slice_FF.spef``       58,608,312
``tmu_top_func.sdc``        7,089         ``tmu_slice_func.sdc``      4,267
``tmu_top_shift.sdc``       7,292         ``tmu_slice_shift.sdc``     4,054
=========================== ============= =========================== =============

The top was laid out again, so its GDS, netlist, Liberty, SPEF and LEF
are new in release 1.5. Its LEF differs from release 1.4's only in the
signal pins and their M4 windows, since the pins lie where section 2.3
gives them. The slice was built again from the same sources, and every
file of its set is byte-equal to release 1.4's except the GDS, which
differs only in the creation dates of its library and structure records.
The four SDC files are copies of the constraints of commit 2ca0fba, which
are byte-equal to those of commit d3631da, so they are unchanged.

The top's GDS holds the eight slices merged in. The kit has one set of
extraction rules, so the three SPEF files of a level carry nearly the
same parasitics. They differ in fewer than 80 values, the largest by
3.2 ohm on one wire segment of the top.

2 Physical
==========

2.1 Outline and layers
----------------------

The block is a rectangle with its origin at the lower left corner. The
slices sit in two rows, the south row at y = 0 and the north row mirrored
at y = 163.620 um, with the spine between them (y = 123.660 to
163.620 um). The following table gives the outline, from the top
floorplan log of the ``make signoff`` run of commit 2ca0fba, and the
pins, from the hand-off LEF of the same run. The routing layers are those
of the top's sign-off run in it, whose routing check found no signal wire
above M7 and whose wire lengths hold none on M1.

======================  ================================================
Item                    Value
======================  ================================================
Outline                 574.560 x 287.280 um (165,060 um2)
Signal routing          M2 to M7
Power only              M8 and M9
Signal pins             478, on M4, at the east and west edges, each
                        0.084 x 0.024 um
Supply pins             ``VDD``, ``VSS``, on M9 (section 6), and at the
                        die edge on M1, M2, M6 and M8
======================  ================================================

2.2 Blockages and halos
-----------------------

The LEF obstructs M1 to M9 and the threshold voltage layers over the
whole outline. On M4 it leaves a window at each signal pin, 0.180 um deep
from the edge, from the pin's lower edge to 0.096 um (two M4 pitches)
above its upper edge. Windows of pins at the 0.144 um minimum pitch are
parted by 0.024 um of obstruction (hand-off LEF of the ``make signoff``
run of commit 2ca0fba). The chip's router reaches each pin through its
window and can route nothing over the block.
The block sets no halo of its own. Note that the router spaces wires from
an obstruction as from wide metal (Access to the slice pins at the top,
section 3), which the placement of neighbouring blocks must allow for.

2.3 Pin map
-----------

All 478 signal pins are on M4, with their centres at x = 574.518 um on the
east edge and x = 0.042 um on the west edge, at least 0.144 um apart. The
328 east pins span y = 108.732 to 178.572 um and the 150 west pins
y = 123.132 to 164.172 um, within 15 um of the spine. Buses are
interleaved, so the following table gives the y range of the pin centres
that each bus spans. It was read from the PINS section of the top
floorplan DEF of the ``make signoff`` run of commit 2ca0fba. The final
DEF and the hand-off LEF of that run place every signal pin at the same
point on the same layer. The pin placer orders the pins from the
netlist, so 410 of the 478 pins lie elsewhere than in the map of
release 1.4, by up to 40.6 um (``unx_ready``).

========  ==================  =====  ====  ===============  ============  ====================
Edge      Port                Width  Dir   y from (um)      y to (um)     Clock domain
========  ==================  =====  ====  ===============  ============  ====================
east      ``post_data``       128    in    108.732          178.572       ``core_clk``
east      ``post_valid``      1      in    134.220                        ``core_clk``
east      ``post_ready``      1      out   135.372                        ``core_clk``
east      ``res_data``        64     out   133.356          156.828       ``core_clk``
east      ``res_valid``       1      out   133.212                        ``core_clk``
east      ``res_ready``       1      in    156.972                        ``core_clk``
east      ``unx_data``        128    out   122.844          163.164       ``core_clk``
east      ``unx_valid``       1      out   122.700                        ``core_clk``
east      ``unx_ready``       1      in    163.308                        ``core_clk``
east      ``core_rst_n``      1      in    135.228                        asynchronous
east      ``core_clk``        1      in    163.452                        clock
west      ``hdr_flit``        128    in    127.884          159.708       ``fabric_clk``
west      ``hdr_valid``       1      in    135.660                        ``fabric_clk``
west      ``hdr_credit``      1      out   132.492                        ``fabric_clk``
west      ``fabric_rst_n``    1      in    132.060                        asynchronous
west      ``fabric_clk``      1      in    141.420                        clock
west      ``scan_en``         1      in    143.004                        constant
west      ``test_mode``       1      in    143.580                        constant
west      ``scan_in``         8      in    123.132          124.140       ``core_clk``
west      ``scan_out``        8      out   163.164          164.172       ``fabric_clk``
========  ==================  =====  ====  ===============  ============  ====================

The bits ``post_data[123:80]`` reach no register (the posting word ignores
them). They, ``scan_en`` and ``test_mode`` have no timing arc in the
Liberty.

3 Clocks and port timing
========================

3.1 Insertion delay
-------------------

``core_clk`` has a period of 740.74 ps and ``fabric_clk`` of 1,000 ps.
Each clock pin drives a balanced tree to every register of its domain,
the port registers included. The architecture plan's 60 ps east branch
is not used. The following table gives the clock arrival at the
registers, from ``make measure-clocks`` on the routed top in the ``make
signoff`` run of commit 2ca0fba, with the flow's extraction and the
functional constraints (their 5 % derates and the ``BUFx4_ASAP7_75t_L``
driver on the clock pin). The mean and the port register range use the
mean of the early and late arrival of each register. The earliest and
latest columns are the insertion delay to the port registers with the
derates applied.

==============  ======  ==========  ======================  ==========  ==========  ==========
Clock           Corner  Mean (ps)   Port registers (ps)     Earliest    Latest      Off mean
                                                            (ps)        (ps)        (ps)
==============  ======  ==========  ======================  ==========  ==========  ==========
``core_clk``    SS      576.8       570.3 to 590.6 (288)    528.9       630.0       13.7
``core_clk``    TT      431.1       426.3 to 442.5          396.1       471.6       11.3
``core_clk``    FF      349.2       345.4 to 358.7          321.7       381.9       9.5
``fabric_clk``  SS      259.2       250.8 to 261.9 (141)    233.0       283.0       8.4
``fabric_clk``  TT      196.0       190.7 to 197.8          177.5       213.1       5.3
``fabric_clk``  FF      160.3       156.3 to 162.8          145.8       174.0       4.0
==============  ======  ==========  ======================  ==========  ==========  ==========

The mean is taken over 3,044 ``core_clk`` and 2,209 ``fabric_clk``
registers, with macros and clock gates left out. The port registers must
lie within 37.0 ps (``core_clk``) and 50.0 ps (``fabric_clk``) of the
mean. The shift mode run gives the same arrivals. Against release 1.4
the ``core_clk`` mean is 5.0 ps earlier at SS and the ``fabric_clk``
mean 3.5 ps earlier.

The ``core_clk`` insertion splits into the top's trunk, from the clock
pin to the eight slice clock pins, and the slice's own tree, from its
clock pin to its registers. The following table gives both per corner.
The trunk is the mean of the same run's arrival at the slice clock pins
(252.4 to 287.9 ps at SS, a spread of 35.5 ps against 47.2 ps in release
1.4). The slice tree is the mean register arrival of the slice's
sign-off run in the same ``make signoff`` run, with the slice clock pin
as an ideal edge.

======  ==============  ==============  ==============
Corner  Trunk (ps)      Slice tree      Top registers
                        (ps)            (ps)
======  ==============  ==============  ==============
SS      270.6           326.9           576.8
TT      207.9           244.7           431.1
FF      172.7           198.0           349.2
======  ==============  ==============  ==============

3.2 Budget reference
--------------------

The external delays of the block's constraints count from the clock edge
at the block's mean register arrival in the corner being timed, from the
ideal edge at the clock pin, inputs and outputs alike. The constraints
take it from the sign-off command's SDC procedure ``mean_clock_arrival``,
so the chip's timing sessions must provide that procedure. The far end of
each link must be clocked so that its link registers see the edge at the
block's clock pin arrival plus this mean, and it must meet the external
delay of section 3.3 from that edge.

The following table gives the mean that the far end must match, in ps.
The first column is the ``make measure-clocks`` run of section 3.1, on the
flow's extraction. The second is the mean that the top's sign-off run in
the same ``make signoff`` run read on its own extraction, over the same
registers.

==============  ======  ================  ==================
Clock           Corner  Flow extraction   Sign-off
==============  ======  ================  ==================
``core_clk``    SS      576.8             586.8
``core_clk``    TT      431.1             440.7
``core_clk``    FF      349.2             358.4
``fabric_clk``  SS      259.2             263.6
``fabric_clk``  TT      196.0             201.0
``fabric_clk``  FF      160.3             165.5
==============  ======  ================  ==================

Sign-off's mean lies 4.4 to 10.0 ps after the flow's. Both take the
midpoint of the early and late arrival with the same derates and driver
over the same registers. On an earlier build, the project's method gave
sign-off's mean within 0.22 ps when it read sign-off's parasitics, so the
difference is taken to be the extraction (clock measurement record,
section 5). That comparison was not repeated on the 1.5 build. Sign-off
judges the block against its own mean. The Liberty's ``min_clock_tree_path`` and
``max_clock_tree_path`` tables give the spread over all sinks against the
slew at the pin.

3.3 Port budgets
----------------

Each budget is the clock period less the external delay and the setup
uncertainty, derived in the Headford-TMU specification, section 8. The
following table gives the functional budgets.

=====================  ==========================================  ==============  ===============  ================
Link                   Ports                                       Clock           External (ps)    Inside (ps)
=====================  ==========================================  ==============  ===============  ================
Header                 ``hdr_valid``, ``hdr_flit``,                ``fabric_clk``  400              570
                       ``hdr_credit``
Posting                ``post_valid``, ``post_data``,              ``core_clk``    480              238.5
                       ``post_ready``
Result                 ``res_valid``, ``res_data``, ``res_ready``  ``core_clk``    480              238.5
Unexpected             ``unx_valid``, ``unx_data``, ``unx_ready``  ``core_clk``    330              388.5
Scan in                ``scan_in``                                 ``core_clk``    148.1            570.4
Scan out               ``scan_out``                                ``fabric_clk``  200              770
=====================  ==========================================  ==============  ===============  ================

The external delay of a link holds for its inputs and outputs alike,
with a minimum of 0 ps. Each driver is taken as ``BUFx4_ASAP7_75t_L`` and each load as
5 fF. In ``shift`` mode every port has 5,000 ps. The two clocks are
asynchronous, and every crossing is inside the block. The reset pins
are bounded to 740 ps into the block, with no hold check.

3.4 Timing at the ports
-----------------------

The block meets its port budgets at every corner in both modes. The
following table gives the port paths of the top's sign-off timing in the
``make signoff`` run of commit 2ca0fba, in the functional mode.

=====================  ===============================================================
Check                  Worst slack
=====================  ===============================================================
Input setup, SS        +28.3 ps, ``res_ready`` to ``u_result_buffer.main_data[46]``
Output setup, SS       +23.1 ps, ``u_result_buffer.main_data[22]`` to ``res_data[22]``
Input hold             +49.8 ps (SS, ``hdr_flit[66]``), +32.5 ps (TT,
                       ``post_data[73]``), +21.6 ps (FF), ``post_data[5]`` to
                       ``u_post_receiver.port_data[5]``
Output hold            +66.9 ps (SS, ``res_data[61]``), +45.6 ps (TT), +32.4 ps (FF),
                       ``res_valid``
Recovery, SS           +646.5 ps, ``fabric_rst_n`` to
                       ``u_reset_control.u_fabric_gate.first_stage``
=====================  ===============================================================

The worst setup path of the top's sign-off run is not at a port. It runs
from slice 3 into the merge with +13.9 ps at SS, and the paths from the
top into the slices have +47.3 ps. Flat timing, with the slice's netlist
in every instance, gives +12.6 ps of setup at SS and +4.6 ps of hold at
FF on sign-off's extraction.

3.5 Liberty views
-----------------

The Liberty of each corner was written in a session of its own from the
functional constraints without ``set_driving_cell``. Its clock-to-output
arcs hold no on-chip variation derate, and its setup and hold arcs hold
the block's 5 % derate. A chip session that applies
``set_timing_derate -cell_delay`` 1.05 late and 0.95 early to the block
sees the routed block's own times.

The link port tables (setup, hold and clock-to-output of the posting,
result, unexpected and header ports) are then timed again on the routed
top in one session a corner, from the same parasitics, with clock slews
and output loads from the constraints and data slews from a range of
drivers around ``BUFx4_ASAP7_75t_L`` (Hand-off views and the east port
arc check, section 4). ``make check-handoff`` in the ``make signoff`` run
of commit 2ca0fba compared the 1,128 east port arcs of each corner's view
with the routed top. None differs by more than 1 ps at SS, TT or FF, and
the worst is -0.195 ps at ``post_data[66]`` fall min at FF (+0.150 ps at
SS, +0.106 ps at TT). The west ports, shift mode and the slice views were
not compared.

4 Resets
========

4.1 Minimum length
------------------

Both resets are active low, assert asynchronously and release through
synchronizers inside the block. The following table gives the minimum
length of each, from the Headford-TMU specification, section 7.3.

==================  ==================================================  ================
Reset               Minimum low time                                    Clocks running
==================  ==================================================  ================
``core_rst_n``      4 ``core_clk`` cycles (2.96 ns)                     ``core_clk``
``fabric_rst_n``    4 ``fabric_clk`` and 6 ``core_clk`` cycles          both
                    (4.44 ns)
==================  ==================================================  ================

``post_ready``, ``res_valid`` and ``unx_valid`` fall with ``core_rst_n``,
and ``hdr_credit`` with ``fabric_rst_n``, so no transfer completes at an
edge where a reset pin is low. A result or unexpected word that has not
been accepted when ``core_rst_n`` falls is lost.

4.2 Reset of one domain
-----------------------

A reset of one domain alone leaves the other link running. The following
table gives the effect at the ports, from the Headford-TMU specification,
section 7.2, and the Headford-TMU interface specification, sections 5
and 7.

====================  ==============================================  ==============================================
Port group            ``core_rst_n`` alone                            ``fabric_rst_n`` alone
====================  ==============================================  ==============================================
Posting link          Held off, posted receives and configuration     Runs, posted receives are kept
                      cleared
Result, unexpected    Outputs cleared, a header already read whose    Run, a launched search completes and its word
                      word was not accepted is lost                   is delivered
Header link           Runs, flits are written to the FIFO and         Held off, headers queued in the FIFO are lost,
                      searched after the release against an empty     the sender restarts with 16 credits
                      list, credits of earlier reads are returned
====================  ==============================================  ==============================================

4.3 First transfer after release
--------------------------------

The following table gives, for each port group, the rule of the
Headford-TMU interface specification, section 5, what the testbench does,
and the edge that a probe measured. The probe ran the ``reset_core``,
``reset_fabric`` and ``reset_both`` bench runs on the RTL of commit
c36e626 with seeds 1, 2 and 3, with a monitor added to a copy of the
testbench that counted the edges from each release to the first edge at
which ``post_ready`` was high or the FIFO write reset was low. The
release at power-on is counted, and each run ended in ``BENCH PASS``.

=====================  ==========================================  ==========================================  ==========================================
Port group             Interface rule                              Testbench                                   Probe
=====================  ==========================================  ==========================================  ==========================================
``post_valid``,        A post may be offered from the first        Offers a post in the first cycle and        ``post_ready`` high at the 5th
``post_data``          cycle, ``post_ready`` rises after the       checks that the handshakes stay low at      ``core_clk`` edge after every one of 111
                       fourth ``core_clk`` edge at the earliest    the first two edges                         releases per seed
``res_*``, ``unx_*``   A word is presented when an outcome is      Checks that ``res_valid`` and               not measured
                       ready, the ready inputs may be held at      ``unx_valid`` stay low at the first two
                       any value                                   edges
``hdr_valid``,         The first flit may be sampled at the        Sends no flit before the eighth             FIFO write side out of reset at the 5th
``hdr_flit``           eighth ``fabric_clk`` rising edge after     ``fabric_clk`` cycle                        ``fabric_clk`` edge after every one of
                       the release, the sender holds 16 credits                                                129 releases per seed
=====================  ==========================================  ==========================================  ==========================================

The first post is therefore accepted at the fifth ``core_clk`` edge after
``core_rst_n`` rises. The header rule of the eighth edge binds, and the probe
shows three cycles of margin at the bench's clock periods and phase. The
probe is a zero-delay RTL simulation and is not part of the bench. The
same three bench runs ended in ``BENCH PASS`` in the sign-off bench check
of the ``make signoff`` run of commit fda4584, whose RTL is the same. In
the ``make signoff`` run of commit 2ca0fba they ended in ``BENCH PASS`` in
the sign-off bench checks of both levels, but the probe was not repeated
on that RTL, whose top no longer reads the header FIFO during a core
reset and holds back a search launch while a post waits for an insert
queue.

5 Scan
======

The block has eight scan chains, shifted with ``scan_en`` = 1 and
``test_mode`` = 1 on both clock pins, driven from one shift clock of
100 MHz (10 ns). Both are 0 in functional mode and are held constant by
case analysis in both. Chain k runs as follows:

1. ``scan_in[k]``
2. chain k of slices 0 to 7, in that order
3. the top's core flops of segment k
4. a lockup latch on the clock of the last core flop, open while that
   clock is low
5. the top's fabric flops of segment k
6. ``scan_out[k]``

The following table gives the chain lengths in flops from the stitch
reports of the place stage in the ``make signoff`` run of commit 2ca0fba,
and the cell of the lockup latch ``scan_lockup_k`` of chain k from its
routed netlist. In the same run, ``make scan-sim-top`` shifted the same
totals and ``make check-floorplan`` found the domain order above in every
chain.

======  ===============  ===============  ==============  =================================
Chain   Slice segment    Top segment      Total           Lockup latch
======  ===============  ===============  ==============  =================================
0       8 x 554          655              5,087           ``DLLx1_ASAP7_75t_L``
1       8 x 554          656              5,088           ``DLLx1_ASAP7_75t_L``
2       8 x 554          656              5,088           ``DLLx1_ASAP7_75t_L``
3       8 x 555          657              5,097           ``DLLx1_ASAP7_75t_L``
4       8 x 554          656              5,088           ``DLLx2_ASAP7_75t_L``
5       8 x 554          656              5,088           ``DLLx2_ASAP7_75t_L``
6       8 x 554          656              5,088           ``DLLx2_ASAP7_75t_L``
7       8 x 555          657              5,097           ``DLLx1_ASAP7_75t_L``
======  ===============  ===============  ==============  =================================

A full load takes 5,097 shift cycles (50.97 us at 100 MHz). Every scan
flop feeds the chain from ``QN``, so a chain inverts once per flop. The
latch adds no shift cycle. ``scan_en`` is buffered as a tree from the
west pin along the spine to the top segments and the eight slice pins.

The following table gives the shift timing of the lockup latch paths,
from the top's sign-off path lists in ``shift`` mode of the ``make
signoff`` run of commit 2ca0fba.

================================  ===============  ===============
Path                              SS               FF
================================  ===============  ===============
Core flop to latch D, hold        +46.6 ps         +18.0 ps
Latch D, setup                    +4,628 ps        +4,662 ps
Latch Q to fabric SI, setup       +4,056 ps        +4,299 ps
Latch Q to fabric SI, hold        +5,387 ps        +5,218 ps
================================  ===============  ===============

In the same run the slice has +4,452 ps of setup and +24.4 ps of hold in
``shift`` mode at SS, and the top +506.0 ps and +22.4 ps, from their
sign-off runs.

6 Power
=======

The supply pins are ``VDD`` and ``VSS``, each 23 M9 straps 1.6 um wide at
a pitch of 25 um across the full height of the block, ``VDD`` from
x = 4.2 um and ``VSS`` from x = 6.8 um. The static IR drop is limited to
3 % of 0.7 V on each rail, of which the top takes 2 % and each slice 1 %.
The following table gives the power at the full-list workload, which
keeps every slice full, and the IR drop, from the ``make signoff`` run of
commit 2ca0fba (release 1.5).

=============================  ===============================  ==========================================
Figure                         Value                            Run
=============================  ===============================  ==========================================
Power per slice                124.46 mW, TT                    slice sign-off (``tmu_slice``)
Power of the block             1,000.8 mW, TT, each slice at    top sign-off (``tmu_top``)
                               124.46 mW
IR drop, slice share (1 %)     0.562 % ``VDD`` (3.94 mV),       slice sign-off
                               0.484 % ``VSS``
IR drop, top share (2 %)       1.002 % ``VDD`` (7.01 mV),       top sign-off, which reads the slice
                               0.995 % ``VSS``                  abstract with its straps cut at the rail
                                                                pitch
IR drop, top, own check        1.503 % ``VDD``, 1.505 %         ``make ir-top`` in the same run
                               ``VSS``
=============================  ===============================  ==========================================

Sign-off forms the power as follows. For each SRAM macro it adds the
specification's figure (2.5 mW for ``fakeram7_128x64``, 1.5 mW for
``fakeram7_256x32``) to the power that the macro's Liberty gives at the
workload, about 3.77 mW a macro. The top counts each slice with the power
of the slice's own run and adds its own cells. The following table gives
the parts, from the report figures and the per-instance power table of
each sign-off run.

==============================  ==============  ===============
Part                            ``tmu_slice``   ``tmu_top``
==============================  ==============  ===============
Macros, Liberty                 75.40 mW        in the slices
Macros, specification figure    46.00 mW        in the slices
Slices                          none            995.66 mW
Clock tree                      1.80 mW         2.88 mW
Registers                       0.51 mW         1.84 mW
Other logic                     0.74 mW         0.45 mW
Total                           124.46 mW       1,000.83 mW
==============================  ==============  ===============

The standard cells of a slice take 3.06 mW and those of the top 5.16 mW.
Release 1.4 read the same slice figure and 1,000.6 mW in all.

Sign-off reads a copy of the slice abstract whose M5 supply straps are
cut at the 0.54 um rail pitch, so each slice's current enters along the
straps (Closure at the 62 % outline, section 12). The slice's figure is
fed at its 25 M5 pin shapes of each rail. Both top
figures assume that the package feeds every M9 supply strap along its
whole length. ``make ir-top`` takes 4,140 source squares of 1.6 um on the
23 straps of each rail, and sign-off takes the 23 pin shapes as ideal
supplies. A feed through bumps at discrete sites will give a larger drop,
and the chip's package design must hold the top's 2 % share with the
bumps it places. On an earlier layout, a probe that fed each ``VDD``
strap at one square at its middle gave 41.6 % (Own checks on the placed
and routed design, section 7.1), and it was not repeated on this layout.

``make ir-top`` counts each slice at 124.1 mW spread along its M5 supply
straps, 0.3 % below the present slice figure, and the top's cells at an
input activity of 0.1 (36.55 mW, 1,029.4 mW in all). Together with the
slice's 0.562 %, the worse rail (``VDD``) comes to 2.07 % of the 3 %.
Sign-off's top figure lies a third below the own check's on the same
layout, and the difference was not traced (Own checks on the placed and
routed design, section 7.2).

7 Estimates and open items
==========================

The following figures rest on estimates:

* The SRAMs have a typical Liberty view only, which stands for every
  corner with a 10 % derate. Every path through them is an estimate, and
  so is their power, which is what their Liberty states plus the
  specification's figure a macro (section 6).
* The power comes from a zero-delay workload run, so glitch power is left
  out.
* The DRC deck of the ``make signoff`` run of commit 2ca0fba ran on the
  windows that the run drew only, 37 of 182 in the slice and 337 of 1,682
  in the top.
* The sign-off equivalence and RTL checks compare ``scan_en`` = 0 and
  ``test_mode`` = 0 only and leave out ``scan_out``. The scan shift
  simulation, which has zero delays, stands in for the chain order.

The following items of the pending list are not met:

* ``drc_stage``: the flow's whole-die DRC stage fails both levels on
  markers in the own drawing, nearly all on the power grid's vias, under
  rules that sign-off lists among those that stock blocks also break. On
  the slice of releases 1.4 and 1.5 it finds 28,305 under 6 rules
  (``make signoff`` run of commit 2ca0fba), and on the top of release 1.2
  446,505. It was not run on the tops of releases 1.4 and 1.5.

The following are also open:

* The clock insertion was not shortened (section 3.1 gives its split).
* The top IR figures hold only for a feed along the whole M9 straps
  (section 6).
