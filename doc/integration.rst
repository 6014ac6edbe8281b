======================================
Headford-TMU integration notes (draft)
======================================

1 Design
========

Headford-TMU (``tmu_top``) is a hard block of 574.560 x 287.280 um in
ASAP7 that contains eight hardened slices (``tmu_slice``) with 160 SRAM
macros. It runs on two asynchronous clocks, ``core_clk`` at 1.35 GHz and
``fabric_clk`` at 1.0 GHz. The header link enters at the west edge on
``fabric_clk``, and the posting, result and unexpected links use the east
edge on ``core_clk``. Port functions and formats are given in the
Headford-TMU interface specification.

Every figure in these notes comes from the landed build of commit 8dfa697
unless stated otherwise. The views are those of ``make handoff``, and the
run behind each other figure is named where it is given. The hand-off set
of each level (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF at
each corner, constraints of both modes) is listed with its sizes and
SHA-256 sums in its ``MANIFEST`` and in the hand-off record in runs/.

The outline and the pin positions of section 2 are those of the floorplan
of the present build, whose slice holds the compaction exchange register
and routing gaps of 2.16 um. Its commit is named in the run records in
runs/. These figures were read from the top's floorplan log and DEF,
because no hand-off views of this floorplan have been written. The final
DEF of the present top has every signal pin where the floorplan placed
it. The clock, timing, scan and power figures of sections 3 to 7 are
still those of commit 8dfa697 and its 622.080 x 311.040 um outline, and
were not repeated on the present build.

2 Physical
==========

2.1 Outline and layers
----------------------

The block is a rectangle with its origin at the lower left corner. The
following table gives its outline, from the top floorplan log of the
present build, and its layers, from the hand-off LEF.

======================  ================================================
Item                    Value
======================  ================================================
Outline                 574.560 x 287.280 um (165,060 um2)
Signal routing          M1 to M7
Power only              M8 and M9
Signal pins             M4, on the east and west edges
Supply pins             ``VDD``, ``VSS``, on M9 (and at the die edge on
                        M1, M2, M6 and M8)
======================  ================================================

2.2 Blockages and halos
-----------------------

The LEF obstructs M1 to M9 over the whole outline, except a window of two
track pitches around each signal pin on its own layer. The chip's router
reaches each pin through its window and can route nothing over the block. The block sets no halo of its own. Note that the router spaces
wires from the obstruction as from wide metal (72 nm on M5), which the
chip's placement of neighbouring blocks must allow for.

2.3 Pin map
-----------

All 478 signal pins are on M4, at least 0.144 um apart and within 15 um of
the spine (y = 123.660 to 163.620 um). The 328 east pins span y = 108.732
to 178.572 um and the 150 west pins y = 123.132 to 164.172 um. Buses are
interleaved, so the table gives the y range of the pin centres that each
bus spans. It was read from the PINS section of the top floorplan DEF of
the present build.

========  ==================  =====  ====  ===============  ============  ====================
Edge      Port                Width  Dir   y from (um)      y to (um)     Clock domain
========  ==================  =====  ====  ===============  ============  ====================
east      ``post_data``       128    in    108.732          178.572       ``core_clk``
east      ``post_valid``      1      in    151.932                        ``core_clk``
east      ``post_ready``      1      out   149.772                        ``core_clk``
east      ``res_data``        64     out   136.812          154.524       ``core_clk``
east      ``res_valid``       1      out   151.212                        ``core_clk``
east      ``res_ready``       1      in    149.196                        ``core_clk``
east      ``unx_data``        128    out   125.004          165.324       ``core_clk``
east      ``unx_valid``       1      out   165.612                        ``core_clk``
east      ``unx_ready``       1      in    165.468                        ``core_clk``
east      ``core_rst_n``      1      in    148.620                        asynchronous
east      ``core_clk``        1      in    124.860                        clock
west      ``hdr_flit``        128    in    128.748          159.852       ``fabric_clk``
west      ``hdr_valid``       1      in    146.172                        ``fabric_clk``
west      ``hdr_credit``      1      out   144.300                        ``fabric_clk``
west      ``fabric_rst_n``    1      in    144.876                        asynchronous
west      ``fabric_clk``      1      in    145.020                        clock
west      ``scan_en``         1      in    144.732                        constant
west      ``test_mode``       1      in    143.436                        constant
west      ``scan_in``         8      in    123.132          124.140       shift only
west      ``scan_out``        8      out   163.164          164.172       shift only
========  ==================  =====  ====  ===============  ============  ====================

The bits ``post_data[123:80]`` reach no register (the posting word ignores
them) and have no timing arc in the Liberty.

3 Clocks and port timing
========================

3.1 Insertion delay
-------------------

Each clock pin drives a balanced tree to every register of its domain,
the port registers included. The following table gives the clock arrival
at the registers from the pin, with extracted wires, an ideal edge at the
pin (no driving cell) and the functional constraints, from
``scripts/measure_clocks.tcl`` on the routed top at each corner (hand-off
record in runs/, section 5). The mean is over all registers of the clock.

==============  ======  ============  ===========================  ============
Clock           Corner  Mean (ps)     Port registers (ps)          Off mean
==============  ======  ============  ===========================  ============
``core_clk``    SS      562.6         553.7 to 566.5 (110)         8.9 ps
``core_clk``    TT      427.0         420.1 to 429.0               6.9 ps
``core_clk``    FF      349.6         342.5 to 351.3               7.1 ps
``fabric_clk``  SS      235.8         227.9 to 241.9 (140)         7.9 ps
``fabric_clk``  TT      179.6         174.9 to 183.7               4.7 ps
``fabric_clk``  FF      148.2         144.4 to 151.5               3.8 ps
==============  ======  ============  ===========================  ============

With the interface's ``BUFx4_ASAP7_75t_L`` driving the pin, the arrival
at SS is about 23 ps later (586.5 ps mean on ``core_clk``, 258.7 ps on
``fabric_clk``), which includes that driver's own delay. The Liberty's
``min_clock_tree_path`` and ``max_clock_tree_path`` tables give the
spread over all sinks against the pin's slew.

3.2 Port budgets
----------------

The external delays of the block's constraints count from the clock edge
at the block's mean register arrival (the register nearest that mean at
every corner is the reference). The far end of each link must therefore
be clocked so that its link registers see the edge at the block's pin
arrival plus the mean of section 3.1 (562.6 ps at SS on ``core_clk``,
235.8 ps on ``fabric_clk``), and it must meet the external delay below
from that edge. The derivation of the budgets is in the Headford-TMU
specification, section 8.

=====================  ==========================================  ==============  ===============  ================
Link                   Ports                                       Clock           External (ps)    Inside (ps)
=====================  ==========================================  ==============  ===============  ================
Header                 ``hdr_valid``, ``hdr_flit``,                ``fabric_clk``  400              570
                       ``hdr_credit``
Posting                ``post_valid``, ``post_data``,              ``core_clk``    480              238.5
                       ``post_ready``
Result                 ``res_valid``, ``res_data``, ``res_ready``  ``core_clk``    480              238.5
Unexpected             ``unx_valid``, ``unx_data``, ``unx_ready``  ``core_clk``    330              388.5
=====================  ==========================================  ==============  ===============  ================

Each external delay holds both ways (input and output) with a minimum of
0 ps. Each driver is taken as ``BUFx4_ASAP7_75t_L`` and each load as 5 fF.
The two clocks are asynchronous, and every crossing is inside the block.
The constraints source the sign-off command's SDC helper
(``at_mean_arrival``), which the chip's timing sessions must provide.

3.3 Liberty views
-----------------

The Liberty of each corner was written in a session of its own from the
functional constraints without ``set_driving_cell``. Its clock-to-output
arcs hold no on-chip variation derate, and its setup and hold arcs hold the
block's 5 % derate. A chip session that applies ``set_timing_derate
-cell_delay`` 1.05 late and 0.95 early to the block sees the routed
block's own times. At SS the east port arcs were compared with the routed
top's timing (``make check-handoff``). Of 1,128 arcs, 1,095 agree within
1 ps, and 33 at ``unx_data`` differ by 1.0 to 1.6 ps, on the pessimistic
side (hand-off record in runs/, section 3). The TT and FF views, the west
ports and shift mode were not compared.

Hold at the east ports is not closed at the block (section 7).

4 Resets
========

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

The following table gives the behaviour of each port group, from the
Headford-TMU interface specification, section 5, and the specification,
section 7.

================================  ==========================================  ==========================================
Port group                        While its reset is low                      First transfer after release
================================  ==========================================  ==========================================
``post_valid``, ``post_data``     ``post_ready`` falls with ``core_rst_n``    A post may be offered from the first
                                                                              cycle; ``post_ready`` rises after the
                                                                              fourth ``core_clk`` edge at the earliest
``res_*``, ``unx_*``              ``res_valid``, ``unx_valid`` fall with      When an outcome is presented; the ready
                                  ``core_rst_n``, and a word not accepted     inputs may be held at any value
                                  is lost
``hdr_valid``, ``hdr_flit``       ``hdr_credit`` falls with                   No flit before the eighth ``fabric_clk``
                                  ``fabric_rst_n``                            cycle; the sender then holds 16 credits
================================  ==========================================  ==========================================

A reset of one domain alone leaves the other link running. After
``core_rst_n`` alone the header link goes on, flits are still written to
the FIFO and searched against an empty list after the release, and a
header already read whose word was not accepted is lost. After
``fabric_rst_n`` alone the posted receives are kept, headers queued in the
FIFO are lost, a launched search completes and its word is delivered, and
the sender restarts with 16 credits.

These figures follow from the synchronizer depths of the RTL and are given
by the specifications. No figure here was measured from a simulation. The
testbench runs ``reset_core``, ``reset_fabric`` and ``reset_both`` of
``make sim`` offer posts from the first cycle after release and flits from
the eighth fabric cycle, and their logs in the landed build end in
``BENCH PASS``. They were not repeated for these notes.

5 Scan
======

The block has eight scan chains, shifted with ``scan_en`` = 1 and
``test_mode`` = 1 on both clock pins, driven from one shift clock of
100 MHz (10 ns). Both are 0 in functional mode. Chain k runs as follows:

1. ``scan_in[k]``;
2. chain k of slices 0 to 7, in that order;
3. the top's own segment k;
4. ``scan_out[k]``.

Each top segment holds a lockup latch (``DLLx1`` or ``DLLx2``) between its
fabric and core flops. The following table gives the chain lengths in
flops of the build of commit 8dfa697, from the stitch reports at
placement. That build still has the earlier order, with the top segment
first, so the lengths are the same and the latch position within the
segment is to be confirmed when the new order is built.

======  ===============  ===============  ==============
Chain   Slice segment    Top segment      Total
======  ===============  ===============  ==============
0       8 x 521          642              4,810
1       8 x 521          643              4,811
2       8 x 521          643              4,811
3       8 x 521          644              4,812
4       8 x 521          643              4,811
5       8 x 521          643              4,811
6       8 x 521          643              4,811
7       8 x 522          644              4,820
======  ===============  ===============  ==============

A full load takes 4,820 shift cycles (48.2 us at 100 MHz). Every scan flop
inverts (it feeds the chain from ``QN``), so a chain inverts once per flop.
The shift-mode constraints give ``scan_in`` and ``scan_out`` 3,000 ps of
external delay.

6 Power
=======

The supply pins are ``VDD`` and ``VSS``, each 25 M9 straps 1.6 um wide at
a pitch of 25 um across the full height of the block. The following table
gives the power and the static IR drop.

=============================  ===============================  ==========================================
Figure                         Value                            Source
=============================  ===============================  ==========================================
Power per slice                124.1 mW (SRAMs 121.4 mW)        slice sign-off run, workload, SS
Power of the block             998.0 mW                         top sign-off run, workload, slices at
                                                                124.1 mW each
IR drop, slice share (1 %)     0.568 % (4.0 mV)                 slice sign-off run
IR drop, top share (2 %)       1.270 % ``VDD``,                 ``make ir-top``, percent of 0.70 V
                               1.373 % ``VSS``
=============================  ===============================  ==========================================

The top's figure assumes that the package feeds every M9 supply strap
along its whole length (4,875 source squares per rail). A feed through
bumps at discrete sites will give a larger drop, and the chip's package
design must hold the top's 2 % share with the bumps it places. The check
counts each slice at 124.1 mW spread over its M5 supply straps and the top
cells at an input activity of 0.1 (1,035.5 mW in all).

7 Estimates and open items
==========================

The following rest on estimates or are not met in the build of commit
8dfa697:

* The SRAMs have a typical Liberty view only, which stands for every
  corner with a 10 % derate. Every path through them is an estimate.
* DRC was judged in the drawn windows only, 42 of 210 in the slice and 404
  of 2,016 in the top.
* Hold at the top misses by 1.4 ps at FF on six posting link port
  registers and by 1.2 ps at TT at ``u_result_buffer.occupied`` from
  ``res_ready``, in both modes. The slice view's minimum period reads
  0.24 ps over the core period.
* The sign-off equivalence and RTL checks of the top are open on the first
  slice's scan inputs, which the top's own segment rewires. The project's
  own equivalence run and scan shift simulation stand in.
* The sign-off IR check of the top puts each slice's current into one node
  and reads 11.2 %. The top's figure of section 6 is the project's own
  check.
* Flat timing across the hierarchy misses at the top's ports (setup
  -59.3 ps at SS on the result link outputs, hold -25.9 ps at FF on the
  posting and result link inputs), because the budget reference moves when
  the slices' registers count among the sinks.
* The architecture plan's 60 ps east clock branch is not used. The east
  port registers sit on the balanced trunk.
* 33 east port arcs of the top's SS Liberty differ from the routed top by
  more than 1 ps (section 3.3).
* The new scan order of section 5 is not yet built.
