======================================
Headford-TMU integration notes (draft)
======================================

1 Design
========

Headford-TMU (``tmu_top``) is a hard block of 574.560 x 287.280 um in
ASAP7 that contains eight hardened slices (``tmu_slice``, 133.434 x
123.660 um each) with 160 SRAM macros. It runs on two asynchronous clocks,
``core_clk`` at 1.35 GHz and ``fabric_clk`` at 1.0 GHz. The header link
enters at the west edge on ``fabric_clk``, and the posting, result and
unexpected links use the east edge on ``core_clk``. Port functions and
formats are given in the Headford-TMU interface specification.

The notes describe release 1.3, the build of commit 032bc4e, whose
``make signoff`` run is recorded in the Release 1.3 record in runs/.
Release 1.3 is release 1.2 with functional ECO 1 (reserved tags) made
inside the slice, so every figure of the top's own layout is release
1.2's. Sections 2, 4 and 5 keep figures of earlier builds where the
release changed nothing that they depend on (the outline, the pin map, the
resets and the scan order), and each table names its run.

The hand-off set of each level is written by ``make handoff`` into
``build/handoff/`` for release 1.2, and by ``make eco-check-handoff``
into ``build/eco1/handoff/`` for release 1.3, with the size and SHA-256
sum of every file in its ``MANIFEST``. The following table gives the set
of ``make handoff`` in the ``make signoff`` run of commit 2467d8b
(release 1.1); the later sets have the same files. Release 1.3 changes
the following files against release 1.2:

* ``tmu_slice.gds``, ``tmu_slice.v`` and the slice's SPEF files: 35 cells
  and 68 nets of the reserved-tag rule (``runs/eco1_stage.rst``).
* ``tmu_slice_*.lib``: the cell area (+2.9 um2) and the slice's minimum
  period arc at FF (the hit registers' paths, 10.3 ps longer); every
  boundary arc lies within 0.5 ps of release 1.2's.
* ``tmu_top.gds``: the new slice GDS merged in; the top's own layout is
  release 1.2's.
* ``tmu_top_*.lib``: written again from the same top with the new slice
  views; the east port arcs lie within 1 ps of the routed top as before.

``tmu_slice.lef`` holds the same pins and blockages, with the supply pins
written ahead of the signal pins. ``tmu_top.lef``, ``tmu_top.v`` and both
levels' constraints are unchanged.

=========================== ============= =========================== =============
``tmu_top``                 Bytes         ``tmu_slice``               Bytes
=========================== ============= =========================== =============
``tmu_top.gds``             142,249,504   ``tmu_slice.gds``           59,801,992
``tmu_top.lef``             142,823       ``tmu_slice.lef``           50,426
``tmu_top.v``               28,112,190    ``tmu_slice.v``             11,923,566
``tmu_top_SS.lib``          2,269,671     ``tmu_slice_SS.lib``        721,869
``tmu_top_TT.lib``          2,230,148     ``tmu_slice_TT.lib``        714,903
``tmu_top_FF.lib``          2,152,581     ``tmu_slice_FF.lib``        699,210
``tmu_top_SS.spef``         44,695,770    ``tmu_slice_SS.spef``       58,419,103
``tmu_top_TT.spef``         44,695,770    ``tmu_slice_TT.spef``       58,419,150
``tmu_top_FF.spef``         44,695,769    ``tmu_slice_FF.spef``       58,419,153
``tmu_top_func.sdc``        7,089         ``tmu_slice_func.sdc``      4,267
``tmu_top_shift.sdc``       7,292         ``tmu_slice_shift.sdc``     4,054
=========================== ============= =========================== =============

The top's GDS holds the eight slices merged in. The kit has one set of
extraction rules, so the three SPEF files of a level carry the same
parasitics.

2 Physical
==========

2.1 Outline and layers
----------------------

The block is a rectangle with its origin at the lower left corner. The
slices sit in two rows, the south row at y = 0 and the north row mirrored
at y = 163.620 um, with the spine between them (y = 123.660 to
163.620 um). The following table gives the outline, from the top
floorplan log of the build of commit c36e626, and the pins, from its
hand-off LEF. The routing layers are those of the top's routing check in
the ``make signoff`` run of commit fda4584, which found no signal wire
above M7.

======================  ================================================
Item                    Value
======================  ================================================
Outline                 574.560 x 287.280 um (165,060 um2)
Signal routing          M1 to M7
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
from the edge and 0.108 um above and below the pin centre. The windows of
neighbouring pins merge into bands along each edge. The chip's router
reaches each pin through its window and can route nothing over the block.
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
floorplan DEF of the build of commit c36e626. The final DEF and the
hand-off LEF of that build place every signal pin at the same point on
the same layer.

========  ==================  =====  ====  ===============  ============  ====================
Edge      Port                Width  Dir   y from (um)      y to (um)     Clock domain
========  ==================  =====  ====  ===============  ============  ====================
east      ``post_data``       128    in    108.732          178.572       ``core_clk``
east      ``post_valid``      1      in    138.684                        ``core_clk``
east      ``post_ready``      1      out   140.556                        ``core_clk``
east      ``res_data``        64     out   135.516          152.076       ``core_clk``
east      ``res_valid``       1      out   139.548                        ``core_clk``
east      ``res_ready``       1      in    140.268                        ``core_clk``
east      ``unx_data``        128    out   123.132          163.452       ``core_clk``
east      ``unx_valid``       1      out   122.844                        ``core_clk``
east      ``unx_ready``       1      in    122.988                        ``core_clk``
east      ``core_rst_n``      1      in    141.708                        asynchronous
east      ``core_clk``        1      in    163.596                        clock
west      ``hdr_flit``        128    in    128.172          162.588       ``fabric_clk``
west      ``hdr_valid``       1      in    136.956                        ``fabric_clk``
west      ``hdr_credit``      1      out   140.412                        ``fabric_clk``
west      ``fabric_rst_n``    1      in    142.716                        asynchronous
west      ``fabric_clk``      1      in    142.284                        clock
west      ``scan_en``         1      in    143.148                        constant
west      ``test_mode``       1      in    143.724                        constant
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
registers, from ``make measure-clocks`` on the routed top of the release
1.2 build (``make signoff`` run of commit aca8465), with the flow's extraction and the
functional constraints (their 5 % derates and the ``BUFx4_ASAP7_75t_L``
driver on the clock pin). The mean and the port register range use the
mean of the early and late arrival of each register. The earliest and
latest columns are the insertion delay to the port registers with the
derates applied.

==============  ======  ==========  ======================  ==========  ==========  ==========
Clock           Corner  Mean (ps)   Port registers (ps)     Earliest    Latest      Off mean
                                                            (ps)        (ps)        (ps)
==============  ======  ==========  ======================  ==========  ==========  ==========
``core_clk``    SS      611.3       600.0 to 620.4 (288)    558.0       661.1       11.4
``core_clk``    TT      459.2       451.6 to 467.5          420.7       497.8       8.3
``core_clk``    FF      373.7       368.2 to 381.1          344.0       406.5       7.4
``fabric_clk``  SS      250.6       243.2 to 253.0 (138)    225.7       274.2       7.4
``fabric_clk``  TT      188.2       184.6 to 190.3          171.6       205.6       3.6
``fabric_clk``  FF      153.3       151.2 to 155.4          140.8       167.5       2.2
==============  ======  ==========  ======================  ==========  ==========  ==========

The mean is taken over 3,017 ``core_clk`` and 2,209 ``fabric_clk``
registers, with macros and clock gates left out. The port registers must
lie within 37.0 ps (``core_clk``) and 50.0 ps (``fabric_clk``) of the
mean. The shift mode run gives the same arrivals.

The ``core_clk`` insertion splits into the top's trunk, from the clock
pin to the eight slice clock pins, and the slice's own tree, from its
clock pin to its registers. The following table gives both per corner.
The trunk is the mean of the same run's arrival at the slice clock pins
(257.2 to 295.9 ps at SS, a spread of 38.7 ps against 8.6 ps in release
1.1). The slice tree is the mean register arrival of the
slice's sign-off run of the same build, with the slice clock pin as an
ideal edge.

======  ==============  ==============  ==============
Corner  Trunk (ps)      Slice tree      Top registers
                        (ps)            (ps)
======  ==============  ==============  ==============
SS      279.9           306.9           611.3
TT      213.4           230.7           459.2
FF      176.0           187.6           373.7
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
flow's extraction. The second is the mean that the top's sign-off run of
the release build read on its own extraction, over the same registers.

==============  ======  ================  ==================
Clock           Corner  Flow extraction   Sign-off
==============  ======  ================  ==================
``core_clk``    SS      611.3             624.8
``core_clk``    TT      459.2             473.8
``core_clk``    FF      373.7             388.6
``fabric_clk``  SS      250.6             258.7
``fabric_clk``  TT      188.2             195.4
``fabric_clk``  FF      153.3             159.8
==============  ======  ================  ==================

Sign-off's mean lies 6.5 to 14.9 ps after the flow's. Both take the
midpoint of the early and late arrival with the same derates and driver
over the same registers, and with sign-off's parasitics the project's
method gives sign-off's mean within 0.22 ps, so the difference is the
extraction (clock measurement record, section 5). Sign-off judges the
block against its own mean. The Liberty's ``min_clock_tree_path`` and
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
``make signoff`` run of commit aca8465, in the functional mode.

=====================  ===============================================================
Check                  Worst slack
=====================  ===============================================================
Input setup, SS        +20.1 ps, ``res_ready`` to ``u_result_buffer.main_data[58]``
Output setup, SS       +17.2 ps, ``u_result_buffer.main_data[47]`` to
                       ``res_data[47]``
Input hold             +48.0 ps (SS), +33.0 ps (TT), +21.2 ps (FF), ``hdr_flit[57]``
                       to ``u_header_receiver.header_flit[57]``
Output hold            +62.5 ps (SS), +42.0 ps (TT), +28.9 ps (FF), ``res_valid``
Recovery, SS           +580.7 ps, ``fabric_rst_n`` to
                       ``u_reset_control.u_fabric_gate.second_stage``
=====================  ===============================================================

The paths from the slices into the merge have +21.4 ps at SS and those
from the top into the slices +10.9 ps, the worst of the block. Flat
timing, with the slice's netlist in every instance, gives +12.8 ps of
setup at SS and +7.4 ps of hold at FF on sign-off's extraction.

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
of commit aca8465 compared the 1,128 east port arcs of each corner's view
with the routed top: none differs by more than 1 ps at SS, TT or FF, the
worst by -0.711 ps at ``post_data[75]`` fall min at FF. The west ports,
shift mode and the slice views were not compared.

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
of the ``make signoff`` run of commit fda4584, whose RTL is the same.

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
reports of the place stage of the build of commit c36e626, and the cell of
the lockup latch ``scan_lockup_k`` of chain k from its routed netlist. In
the ``make signoff`` run of commit fda4584, ``make scan-sim-top`` shifted
the same totals and ``make check-floorplan`` found the domain order above
in every chain.

======  ===============  ===============  ==============  =================================
Chain   Slice segment    Top segment      Total           Lockup latch
======  ===============  ===============  ==============  =================================
0       8 x 554          642              5,074           ``DLLx1_ASAP7_75t_L``
1       8 x 554          643              5,075           ``DLLx1_ASAP7_75t_L``
2       8 x 554          643              5,075           ``DLLx1_ASAP7_75t_L``
3       8 x 555          644              5,084           ``DLLx3_ASAP7_75t_L``
4       8 x 554          643              5,075           ``DLLx2_ASAP7_75t_L``
5       8 x 554          643              5,075           ``DLLx3_ASAP7_75t_L``
6       8 x 554          643              5,075           ``DLLx2_ASAP7_75t_L``
7       8 x 555          644              5,084           ``DLLx1_ASAP7_75t_L``
======  ===============  ===============  ==============  =================================

A full load takes 5,084 shift cycles (50.84 us at 100 MHz). Every scan
flop feeds the chain from ``QN``, so a chain inverts once per flop. The
latch adds no shift cycle. ``scan_en`` is buffered as a tree from the
west pin along the spine to the top segments and the eight slice pins.

The following table gives the shift timing of the lockup latch paths,
from the top's sign-off path lists in ``shift`` mode of the ``make
signoff`` run of commit fda4584.

================================  ===============  ===============
Path                              SS               FF
================================  ===============  ===============
Core flop to latch D, hold        +47.9 ps         +18.7 ps
Latch D, setup                    +4,589 ps        +4,638 ps
Latch Q to fabric SI, setup       +4,037 ps        +4,295 ps
Latch Q to fabric SI, hold        +5,380 ps        +5,226 ps
================================  ===============  ===============

In the ``make signoff`` run of commit aca8465 the slice has +4,464 ps of
setup and +12.7 ps of hold in ``shift`` mode at SS, and the top +504.8
ps and +18.1 ps, from their sign-off runs. The lockup latch paths above
were not read again on that build.

6 Power
=======

The supply pins are ``VDD`` and ``VSS``, each 23 M9 straps 1.6 um wide at
a pitch of 25 um across the full height of the block, ``VDD`` from
x = 4.2 um and ``VSS`` from x = 6.8 um. The static IR drop is limited to
3 % of 0.7 V on each rail, of which the top takes 2 % and each slice 1 %.
The following table gives the power at the full-list workload, which
keeps every slice full, and the IR drop, from the ``make signoff`` run of
commit 032bc4e (release 1.3).

=============================  ===============================  ==========================================
Figure                         Value                            Run
=============================  ===============================  ==========================================
Power per slice                124.69 mW, TT                    slice ECO sign-off (``tmu_slice_eco1``)
Power of the block             1,002.2 mW, TT, each slice at    top ECO sign-off (``tmu_top_eco1``)
                               124.69 mW
IR drop, slice share (1 %)     0.428 % ``VDD``, 0.435 %         slice ECO sign-off
                               ``VSS`` (3.04 mV)
IR drop, top share (2 %)       1.004 % ``VDD``, 0.996 %         top ECO sign-off, which reads the slice
                               ``VSS`` (7.03 mV)                abstract with its straps cut at the rail
                                                                pitch
IR drop, top, own check        1.503 % ``VDD``, 1.504 %         ``make ir-top`` on the ECO build
                               ``VSS``
=============================  ===============================  ==========================================

Sign-off forms the power as follows. For each SRAM macro it adds the
specification's figure (2.5 mW for ``fakeram7_128x64``, 1.5 mW for
``fakeram7_256x32``) to the power that the macro's Liberty gives at the
workload, about 3.77 mW a macro. The top counts each slice with the power
of the slice's own run and adds its own cells. The following table gives
the parts.

==============================  ==============  ===============
Part                            ``tmu_slice``   ``tmu_top``
==============================  ==============  ===============
Macros, Liberty                 75.41 mW        in the slices
Macros, specification figure    46.00 mW        in the slices
Slices                          none            997.50 mW
Clock tree                      2.01 mW         2.39 mW
Registers                       0.51 mW         1.79 mW
Other logic                     0.75 mW         0.49 mW
Total                           124.69 mW       1,002.17 mW
==============================  ==============  ===============

The standard cells of a slice take 3.27 mW and those of the top 4.67 mW.
Release 1.2 read 124.67 mW a slice and 1,002.1 mW in all.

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
straps, 0.4 % below the present slice figure, and the top's cells at an
input activity of 0.1 (33.3 mW, 1,026.1 mW in all). Together with the
slice's 0.435 %, the worse rail comes to 1.94 % of the 3 %. Sign-off's
top figure lies at a third of the own check's on the same layout, and
the difference was not traced (Own checks on the placed and routed
design, section 7.2).

7 Estimates and open items
==========================

The following figures rest on estimates:

* The SRAMs have a typical Liberty view only, which stands for every
  corner with a 10 % derate. Every path through them is an estimate, and
  so is their power, which is what their Liberty states plus the
  specification's figure a macro (section 6).
* The power comes from a zero-delay workload run, so glitch power is left
  out.
* The DRC deck of the ``make signoff`` run of commit 032bc4e ran on the
  windows that the run drew only, 37 of 182 in the slice and 337 of 1,682
  in the top.
* The sign-off equivalence and RTL checks compare ``scan_en`` = 0 and
  ``test_mode`` = 0 only and leave out ``scan_out``. The scan shift
  simulation, which has zero delays, stands in for the chain order.

The following items of the pending list are not met:

* ``eco_drc_slice``: the DRC stage on the ECO slice finds 46 own M4.S.5
  markers that release 1.2's slice does not have, 28 on the ECO's
  changed nets (``runs/eco1_drc.rst``).
* ``drc_stage``: the flow's whole-die DRC stage fails both levels on
  markers in the own drawing, nearly all on the power grid's vias (28,470
  in the slice, 446,505 in the top of release 1.2), under rules that
  sign-off lists among those that stock blocks also break.

The following are also open:

* The clock insertion was not shortened (section 3.1 gives its split).
* The top IR figures hold only for a feed along the whole M9 straps
  (section 6).
