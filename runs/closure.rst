Timing and DRC closure after the first sign-off
===============================================

1. Starting point
-----------------

The first full sign-off runs (``first_signoff.rst``, build of commit
ae52994) left three kinds of misses: slice setup at SS (-6.6 ps on SRAM
write data from ``u_compact.first_column``), top setup at SS (-79.0 ps on
88 posting link inputs), and 62 M4 spacing markers at a search macro's pin
edge inside slice 4. The fixes below are in commits c37aaca, 88f11d9 and
f676f88, and the figures come from the build of commit 8dfa697
(``make finish-top THREADS=8``) and its sign-off runs
(``second_signoff.rst``).

2. Slice setup
--------------

The failing paths started at ``u_compact.first_column[1]``, which the tree
builder had put two leaf buffers below the trunk at 309 ps of insertion,
while the SRAM clock pins that capture its write data sit at 203 ps. The
register's own input paths had 64 ps of setup slack and its launched
paths 38 ps of hold slack at FF.

The repair stage on the routed database now moves a register that
launches a failing setup path one tree level up, to the net that feeds its
leaf buffer, and keeps the move only where its input setup and launched
hold stay above the margins at every corner. Seven registers moved (25 to
36 ps each), among them ``first_column[0..2]`` and ``queue_count[0,2]``,
which launch the winner clock gate enable. The stage also judges the hold
cost of removing a hold buffer with that buffer's delay at each corner;
it used the slow corner's delay before, about twice the fast one's.

The following table gives the slice's flow figures after the repair
stage, on the same routed database.

=============================== ============ ============ ==============
Repair stage                    Setup SS     Failing      Hold FF
=============================== ============ ============ ==============
Before (commit ae52994)         -17.0 ps     35 ends      +9.6 ps
Per-corner cost, early launch   -0.2 ps      1 end        +10.1 ps
=============================== ============ ============ ==============

Sign-off reads the same layout at +4.2 ps (setup, SS) and +9.0 ps (hold,
FF). The flow's remaining -0.2 ps is the clock gate enable of
``u_winner.u_found_gate``, and it reaches the top through the slice's
timing view (section 5).

3. SRAM pin edge vias
---------------------

The SRAMs' M4 supply bars end 48 nm from the pin edge and their signal
pins are 24 nm deep, so an M5 strap that crosses the pin edge gets M4-M5
vias whose M4 landing stands 28 nm from the signal pins and the wires on
them. Two of the slice's straps (x = 16.63 and 70.63 um) cross the pin
edges of the eight FN-oriented search macros. The finish stage now
removes the 112 vias within 100 nm of a pin edge, after routing, so that
placement and routing stay as they were. Each bar keeps the vias of the
two or three other straps across its macro.

A first attempt removed the vias in the power grid stage. Placement then
differed and the routed slice read -29.8 ps after repair, so the removal
was moved to the finish stage.

The top's DRC run on the new GDS drew 404 of its 2,016 windows and found
no M4.S.2 marker and no V0.M1.AUX.3 marker; the slice's run drew 42 of 210
and found none. The windows drawn do not cover the whole die at either
level.

4. Posting link inputs
----------------------

The input budget of the posting link is 480 ps of the 740.7 ps period,
counted from the register nearest the mean clock arrival. That reference
and the port registers carry no common path credit, so the 5 % derates
cost about 63 ps at SS and 38 ps at FF on top of the skew. Hold at FF then
needs about 60 ps of data delay and setup at SS allows about 140, and a
path of LVT buffers costs about 2.2 times its fast corner delay at the slow
corner.

The path had a port buffer, the reset gate of the port register and up
to seven hold buffers, of which the flow's earlier stages had put in more
than hold at FF needs. Three changes apply:

* The opcode and data port registers take no reset (commit c37aaca). They
  are read only behind ``port_valid``, which keeps its reset, and the
  reset gate cost about 30 ps at SS.
* The repair stage adds missing port buffers first, so that the hold
  slack it judges includes them, and then removes hold buffers by their
  delay at each corner.
* Hold and port buffers left on failing setup paths become SLVT buffers
  where hold allows. On ``post_data[13]`` three SLVT buffers gained 12.0
  ps at SS for 3.2 ps at FF. Where the setup slack pays for fewer hold
  buffers than the margin asks, those few still go in.

The following table gives the top's flow figures after the repair stage.

=================================== ============ ============ ==============
Build                               Setup SS     Failing      Hold FF
=================================== ============ ============ ==============
Commit ae52994                      -72.6 ps     89 ends      +3.7 ps
Port registers without reset        -3.9 ps      2 ends       -0.5 ps
Same, with SLVT buffers (8dfa697)   -3.6 ps      4 ends       -0.5 ps
=================================== ============ ============ ==============

Sign-off reads the build of 8dfa697 at +1.0 ps of setup at SS and -1.4 ps
of hold at FF (``second_signoff.rst``). Port placement moves these figures
by tens of ps: a build that also gated the first slice's scan inputs with
``scan_en`` in the RTL read -30.8 ps after repair (-23.6 ps with SLVT
buffers), with the same scripts. That change was withdrawn.

5. Open
-------

* Hold at the top misses by 1.4 ps at FF on six posting link port
  registers and by 1.2 ps at TT at ``u_result_buffer.occupied``, whose
  setup slack at SS (20 to 30 ps) does not pay for a delay buffer. The
  flow's repair does not time the typical corner. A trial that did, with
  SLVT hold buffers, left four nets open in the congested east port area.
* The slice's timing view carries the flow's -0.24 ps at the winner clock
  gate enable as its minimum period, which the top's sign-off reports.
* The port path window depends on placement, as section 4 shows, so the
  closure of these paths is not robust to netlist changes at the top.
