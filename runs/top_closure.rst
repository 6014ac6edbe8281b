Top closure
===========

1. Design
---------

The closure build of commit 7503574 signed off the slice and left the top
OPEN on one V0.M1.AUX.3 marker inside every slice copy, with +0.4 ps of
setup at SS on the paths into the merge, flat timing 8.2 ps short on the
result link outputs and the outputs' budgets counted from a reference
register. This record covers the changes that closed the top in the
design: one reading of the port budgets, registers at the east ports, a
shallower merge and credit update, signal routing from M2 upwards at both
levels, and the repair stage settings that followed. The clock insertion
trials are in section 6. Figures are sign-off's, from ``signoff run
signoff/tmu_top.toml --only slack`` on the routed top of each draw, at SS in
the functional mode, unless they name the flow. The release run of section
9 repeats them on a clean clone.

2. Port budgets from the mean
-----------------------------

Every budget of the top's ports, inputs and outputs, now counts from the
mean register clock arrival at the corner being timed, from the clock's
ideal edge. The partner beyond a port shares none of the top's clock tree,
so no port path earns common-path credit from a reference register. In a
session of one corner (sign-off, the views, flat timing) the constraints
take the mean from ``mean_clock_arrival``. A session with several corners
loaded has no one mean. There the inputs keep the register nearest the
mean and the repair stage moves their slack to each corner's mean
(``flow/common/port_paths.tcl``). The outputs take the latest corner mean
for setup and the earliest for hold, exact at SS setup and FF hold and
optimistic at the other corners.

The mean needs the wires. The flow read the constraints right after
loading each database, so on the first trial the outputs counted from a
mean of 367 ps at SS where the extracted one is 623 ps, and the repair
stage read ``res_valid`` at -197 ps. The top's stages now read the
constraints again once wires exist: after the tree's estimate, after the
global route's estimate and after every extraction
(``SDC_ON_WIRES``).

The slice keeps the reference register. Counted from the mean, one slice
draw (all else equal) gave winner output arcs 28 to 52 ps later at SS, and
the top drawn on it read -20.7 ps on the paths into the merge (draw B of
section 8). The slice's budgets split the spine cycle between the levels,
and on the slice's outputs the reference register is the stricter reading
of that split. Flat timing (section 7) times the whole path in the mean
reading.

3. Registers at the east ports
------------------------------

The result and unexpected output buffers were two entries with a read
pointer that selected the port data. Each is now a main register, which
drives its port through the port buffer alone, and a skid register behind
it. ``post_ready``, ``res_valid`` and ``unx_valid`` keep the core reset's
AND gate between register and port buffer, so they fall in the cycle that
the reset asserts. The main register's clock gate is enabled by a push or
a held skid entry, and the skid register's by a push. The ready inputs
reach only the last multiplexer ahead of the main register and the
occupancy flags, and the spine stage that returns the credit. A result
still leaves in cycle 75.

The ready paths took three draws. With the data registers reset, the
result link ready reached the main register through a NAND3, a buffer
tree, an OAI21 and an AO332 with the reset (+7.7 ps in draw A). Without the
reset on the data registers it took a NAND3, two buffers and two AO22
stages, since synthesis folded the ready into the terms ahead of the last
multiplexer (+3.0 ps in draw C). The two next-state words are now kept
nets, which leaves the ready, after the port buffer and one inverter, as a
select of a single AO32 ahead of each data register (+26.6 ps over the port
inputs in draw E).

The result link outputs had two hold buffers of 49 ps between a main
register and its port (``res_data[60]``, +8.5 ps in draw C), which the
global route stage's estimates had asked for. The repair stage now removes
hold buffers on paths within its setup margin where hold keeps its margin
without them (the outputs' worst went to +11.1 ps in draw D).

4. Merge depth and credit update
--------------------------------

The first merge stage took 14 to 16 gate levels after the slice pins:
the bypass of the holding registers, the epoch subtraction, two 16-bit
compares that synthesis mapped as ripples, and the select. It now reads
per-epoch tables (rank, cut verdict, side of the base) that are loaded at
the search start, keeps the visibility, relative stamp and side of each
winner in its holding register, compares the low 13 bits in a two-level
tree (``tmu_compare``) and forms the result for the four pairs of new and
held winners, picked late by ``win_valid``. The relative stamp stays in the
top, so a renumbering step compares against the base of its own pass. The
second stage's six compares use the same tree. Assertions check that the
tables match the search context whenever a winner arrives and that no
winner is held at a search start. Each was seen to fail on a spoilt copy.

The credit update of the insert dispatcher added each slice's returned
count to its tail credit through a ripple of eight full adders, 310 ps of
the path at SS. Both sums now go through a parallel prefix adder
(``tmu_add``).

The bench found a fault in the credit count of the output buffers. A
header takes a credit of both buffers, and the one that its outcome does
not use comes back with the notice. When an entry left the same buffer's
port in that cycle, the two returns counted as one and the buffer stayed a
credit short. The handshake run showed it, and both now count.

5. Routing layers
-----------------

Both levels route signals with M2 as their lowest layer, in the detailed
routes of the layout stages and of the repair stage, and the floorplan
check holds that setting. The slice drawn that way (draw of section 13 of
the record of the 62 % outline) routed with no violation and passed its
sign-off. One later slice draw left one short on M4 after the router's
first call. A further call goes on from the wires, so the slice's route
stage now makes up to three calls. The top's global route left one track
over capacity at the east end of the spine after four routes with smaller
cuts and cleared at the sixth, so it now makes up to six.

The whole-die DRC stage (``drc_stage.rst``) is built and left out of
``make signoff``'s default parts: one run of the kit's deck over the slice
alone had not finished after 58 minutes.

6. Clock insertion
------------------

``make measure-clocks`` now gives the trunk's arrival at the eight slice
clock pins (the flow's extraction). The slice tree is the mean register
arrival in the slice's own sign-off run, from its clock pin, and the top's
register mean is that of the top's sign-off run. The following table gives
the figures at SS. The closure build's trunk was not measured.

==========================  ============  ============  ============
Figure (SS)                 7503574       Draw E        Trunk trial
==========================  ============  ============  ============
Trunk to the slice pins     not measured  269.0 ps      236.7 ps
Slice tree                  300.1 ps      306.9 ps      306.9 ps
Top register mean           621.4 ps      607.4 ps      not read
Top register mean (flow)    608.5 ps      592.8 ps      596.7 ps
==========================  ============  ============  ============

The slice tree was built six ways from the same placement (bounds on
cluster size and diameter, buffer distance, slew aims, stronger buffer
lists). The tree builder chose 11 to 14 levels each time, and the
insertion stayed at 300 to 345 ps against 305 to 314 ps for the flow's own
settings, so none was kept. The trunk trial routed the top's clock nets
on M5 to M7 with the tree built for M6 wires. It shortened the trunk by
32 ps, but the top's registers kept their insertion (596.7 ps), so the
derates on the paths between the levels did not fall, and the paths into
the merge read +15.2 ps against +23.9 ps on draw E. With the clock nets on
M6 and M7 alone the global route kept one track over capacity after six
routes. Neither was kept, so the insertion stays where the tree builder
puts it and this item of the closure plan is open.

7. Flat timing
--------------

``make flat-timing`` times the top with the slice's netlist in every
instance, in the same reading as the top's own run. It now also reads
sign-off's extraction of each corner (``FLAT_PARASITICS=signoff``), and
``make signoff`` runs both. On draw E and the slice draw of the release
both passed at every corner and in both modes. In the functional mode at
SS the worst setup was +19.4 ps on sign-off's extraction and +14.4 ps on
the flow's, the paths out of the slices +19.4 and +20.7 ps, and the worst
hold +6.3 ps (FF) on both.

8. Draws
--------

The following table gives the sign-off slack at SS of each group named
by the closure plan, for each draw of the top. A: new merge, old output
buffers and adders, on the slice drawn with M2 lowest. B: as A with the
dispatcher adder and the data registers without reset, on the slice drawn
in the mean reading. C: B's RTL with the credit count mended, on A's
slice. D: C with the hold buffer removal. E: D with kept next-state words
and the repair stage's setup margin at 20 ps.

=============================== ======== ======== ======== ======== ========
Group (setup at SS, ps)         A        B        C        D        E
=============================== ======== ======== ======== ======== ========
Slices into the merge           +16.9    -20.7    +13.9    +11.0    +23.9
Second merge stage              +57.0    +28.9    +56.3    +57.0    +44.5
Dispatcher credit update        +7.4     +37.7    +20.5    +20.4    +28.9
Port inputs                     +7.7     +6.0     +3.0     +2.6     +26.6
Port outputs                    +16.4    +10.4    +8.5     +11.1    +20.5
Worst setup, all modes          +7.4     -20.7    +3.0     +2.6     +20.5
Worst hold, all modes           +6.9     +0.7     +6.5     +6.1     +6.3
=============================== ======== ======== ======== ======== ========

On one slice the paths into the merge read +16.9, +13.9 and +11.0 ps in
draws A, C and D, and -20.7 ps on the slice drawn in the mean reading
(B). Draw E holds every group above its goal (15 ps for the merge and
dispatcher groups, 10 ps for the ports), with the repair stage working to
20 ps.

9. Corner markers at the slice edges
------------------------------------

The three M3.S.6 markers of the release 1.1 build lay where a top wire
ends beside a supply via stack of a slice. The slice's edge rails join
its M5 straps through stacked vias, whose M3 and M4 landing shapes are
centred on the rail, so they reach 17 nm (M3) and 12 nm (M4) past the
slice outline. The abstract's blockage is cut back to the outline (Access
to the slice pins at the top, section 2), so the top's router saw free
space there. At (251.75, 123.68) um the slice's landing shape ends at
(251.745, 123.677) and the top's M3 via landing begins at (251.748,
123.691), 3 nm across and 14 nm up, under the 20 nm corner rule. The other
two markers are the same pair in the upper row.

The abstract now adds every supply shape of M3 and M4 that lies beyond
the outline to its blockage, as drawn (64 pieces, on the north and south
edges). The timing views are unchanged, byte for byte, and the top was
drawn again from its floorplan on the new abstract. A probe of the
merged GDS (M3 and M4 pairs under 20 nm whose edges do not face each
other, in bands of 0.3 um about each slice edge) found the six edge pairs
of the three markers in the release GDS and none in the new one.

The following table compares the top's whole sign-off run on the new
draw (``signoff run signoff/tmu_top.toml -j 6 --out build/so_top9``, commit
63b8720) with the release 1.1 run.

========================== ====================== ======================
Figure                     Release 1.1            Commit 63b8720
========================== ====================== ======================
DRC, drawn windows         3 M3.S.6 (337 of       0 (337 of 1,682)
                           1,682)
Setup, SS                  +20.5 ps               +10.9 ps, into slice 0
Hold, FF                   +6.3 ps                +7.4 ps
Into the merge, SS         +23.9 ps               +21.4 ps
Second merge stage, SS     +44.5 ps               +46.4 ps
Credit update, SS          +28.9 ps               +26.1 ps
Port inputs, SS            +26.6 ps               +20.1 ps
Port outputs, SS           +20.5 ps               +17.2 ps
Placed cells               25,187                 25,171
========================== ====================== ======================

The run's DRC check failed only because the pending row had nothing left
under it, and its levels and record checks because the slice had no run
of its own in that folder (its power is then left out of the top's
figure). Each of those passes only in a run with the slice's own
sign-off, which ``make signoff`` makes. The new worst path runs from the
spine's insert register to the insert word of slice 0, at the far end of
the spine. It is not one of the groups of sections 3 and 4, and it was
not repaired further. The flow's own checks on this build pass: flat
timing (+14.4 ps setup at SS, +7.9 ps hold at FF), the east port arcs
(0 of 1,128 over 1 ps) and the clock measurement.

10. Release runs
----------------

See ``release_1_1.rst`` and ``release_1_2.rst``.

11. Not checked
---------------

The whole-die DRC stage did not complete on either level. The group
figures above come from a script of this record's trials that reads
sign-off's path lists; it is not part of the project. The flow's own
reading of the port paths in its repair sessions stays pessimistic by the
derates on the reference register and about 13 ps on the mean (clock
measurement record, section 5).
