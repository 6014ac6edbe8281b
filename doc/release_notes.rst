==========================
Headford-TMU release notes
==========================

1 Release 1.5
=============

Release 1.5 is the build of commit 2ca0fba. It mends a fault of the top's
RTL, by which a receive posted during a long search could be missed by a
header accepted more than 40 core cycles later, and lays out the top
again from the mended RTL. The slice is unchanged. One ``make signoff``
run from a clean clone of that commit built both levels to GDS, ran a
whole sign-off of each level, every own check and the slice DRC stage,
and ``signoff run --release`` then judged each level of the same build
against the release bars (``runs/release_1_5.rst``). The following table
gives the verdicts.

============== ================================= ================================
Level          ``make signoff``                  ``signoff run --release``
============== ================================= ================================
``tmu_slice``  SIGNOFF PASS                      SIGNOFF PASS
``tmu_top``    SIGNOFF PASS                      SIGNOFF PASS
============== ================================= ================================

Both levels are signed off. Of the 23 steps of ``make signoff``, 22 pass.
The one that fails is the whole-die DRC stage on the slice (section 3).

2 Changes since 1.4
===================

A post is stamped only when it is dispatched, and a slice takes no insert
while it scans. A post that found the insert queue of every eligible slice
full during a long search therefore waited unstamped in the skid buffer,
with ``post_ready`` high, and the next search could launch with a cut that
left it out. A header accepted 40 or more cycles after such a receive then
went to the unexpected output although the four conditions of the
scoreboard guarantee held (Headford-TMU interface specification, section
6.3). Each skid buffer entry now counts its cycles in the buffer, and a
post that has waited 24 cycles for an insert queue, with tail credit left
in an enabled slice, holds back the next search launch until it is
stamped (Headford-TMU specification, section 4.3). The interface
specification's exception for this case is removed.

The testbench adds the ``queue_wait`` run, which sweeps 1,625 cases of
posts in front of a receive during a 59-row search, checks the guarantee
over the 40 cycles after the receive, and fails 193 of its 1,373 covered
cases on the RTL before the mend (``make queue-sim``, part of ``make
sim``). Eight of its cases run in the top's sign-off bench behind the tail
run (``runs/launch_hold.rst``).

The top was placed and routed again from the mended RTL. The top's repair
stage moves a slice's clock pin earlier only where the paths into that
slice keep 50 ps of setup (``TOP_ECO_BLOCK_IN_MARGIN``,
``runs/release_1_5.rst``, section 3). The slice's stage is unchanged. The
pin placer orders the pins from the netlist, so single pins moved along
their edges again, by up to 40.6 um (``unx_ready``) (Headford-TMU
integration notes, section 2.3).

3 Results and open items
========================

The following table gives the release 1.5 build's figures against release
1.4's. The slice's figures are unchanged, since its layout is release
1.4's.

============================== ============================ ================ ================
Target                         Limit                        Release 1.4      Release 1.5
============================== ============================ ================ ================
Setup, top (SS)                no negative slack            +10.8 ps         +13.9 ps
Slices into the merge (SS)     no negative slack            +15.8 ps         +13.9 ps
Hold, top (FF)                 no negative slack            +7.3 ps          +4.6 ps
Flat timing (SS, FF)           no negative slack            +10.5 / +7.3 ps  +12.6 / +4.6 ps
Placed cells, chip             about 300,000                265,915          265,075
SLVT share                     at most 35 %                 10.4 %           10.5 %
Power, top (TT)                none                         1,000.6 mW       1,000.8 mW
Static IR drop, top            2 %                          1.002 %          1.002 %
Bench figures                  at most 76 cycles            75, 75           75, 75
Mutants, top (all, control)    85 %, 70 %                   86.7, 70 %       86.7, 70 %
Coverage, top (lines, br.)     90 %                         97.0, 94.8 %     97.1, 94.8 %
DRC and LVS (sign-off)         no error                     clean            clean
============================== ============================ ================ ================

Flat timing is on sign-off's extraction. The paths into the merge lie
below the repair stage's goal of 15 ps at sign-off, which release 1.4
met, because two slice clock pins keep one tree level less
(``runs/release_1_5.rst``, section 3).

The following items stay open:

* ``drc_stage``. The whole-die DRC stage on the slice finds 28,305 own
  markers under 6 rules, nearly all on the power grid's vias, as on
  release 1.4's slice, whose layout the slice keeps. The top's stage was
  not run.
* ``clock_insertion``: the trunk to the slice pins is 270.6 ps at SS and
  the slice tree 326.9 ps.
* ``mutant_proofs``: the top's draw passes at 86.7 % and 70 %, the control
  mutants at exactly the bar.
* The bench's general guard counts its windows before the header's flit.
  The ``queue_wait`` run uses the window after the receive.
* The compaction rate with the exchange register has not been measured.

4 Release 1.4
=============

Release 1.4 is the build of commit d3631da. It mends two faults of the
top's RTL and lays out both levels again from the RTL, which now holds the
reserved-tag rule of release 1.3. One ``make signoff`` run from a clean
clone of that commit built both levels to GDS, ran a whole sign-off of
each level, every own check and the slice DRC stage, and ``signoff run
--release`` then judged each level of the same build against the release
bars (``runs/release_1_4.rst``). The following table gives the verdicts.

============== ================================= ================================
Level          ``make signoff``                  ``signoff run --release``
============== ================================= ================================
``tmu_slice``  SIGNOFF PASS                      SIGNOFF PASS
``tmu_top``    SIGNOFF PASS                      SIGNOFF PASS
============== ================================= ================================

Both levels are signed off. Of the 23 steps of ``make signoff``, 22 pass.
The one that fails is the whole-die DRC stage on the slice (section 6).

5 Changes since 1.3
===================

A core reset alone read the header FIFO on every core edge of the reset,
so headers queued there were lost while their credits went back to the
sender, about one a core cycle of reset. The search controller now reads
the FIFO only outside the core reset. Headers queued in the FIFO, and
flits written during the reset, are searched after it, and at most four
headers read before it are lost (Headford-TMU interface specification,
section 7).

A renumbering pass requested as the last live receive of the due epoch
was consumed could start after posting had resumed, so stamps repeated or
a reload met a dispatch. The dispatcher's request register now holds until
the pass has reloaded the stamp unit and stops posting itself
(Headford-TMU specification, section 5).

The reserved-tag rule lies in the slice compare of ``rtl/``, and both
levels were placed and routed again from the mended RTL. The slice grew
by one site to 133.488 um (16,507 um2), since synthesis gave 5.4 um2 more
cell area with the rule's gates, so the top's channels are 10.368 um. The top's pins keep their
edges and spans, but single pins moved, ``res_ready`` by 10.4 um
(Headford-TMU integration notes, section 2.3). Release 1.3's ECO
patches, scripts and configurations stay in ``eco/`` and run at commit
eaa67ea.

The testbench adds core resets of 4 to 64 cycles with headers queued in
the FIFO, allows at most the four oldest unanswered headers to be lost,
and sweeps the renumbering race over offsets -4 to 20 (``make
race-sim``). Every added case fails on the RTL before the mends
(``runs/core_reset_renumber.rst``).

The documents state the scoreboard window, the renumbering test, the
first header flit, the posting handshake, the pass request and the
handshake gate as the design behaves, and give 76 cycles as the interval
of back-to-back full-list searches.

6 Results and open items
========================

The following table gives the release 1.4 build's figures against release
1.3's.

============================== ============================ ================ ================
Target                         Limit                        Release 1.3      Release 1.4
============================== ============================ ================ ================
Setup, slice (SS)              no negative slack            +25.4 ps         +26.2 ps
Hit registers, setup (SS)      no negative slack            +34.7 ps         +73.6 ps
Hold, slice (FF)               no negative slack            +10.0 ps         +9.5 ps
Setup, top (SS)                no negative slack            +11.1 ps         +10.8 ps
Hold, top (FF)                 no negative slack            +7.4 ps          +7.3 ps
Flat timing (SS, FF)           no negative slack            +13.1 / +7.4 ps  +10.5 / +7.3 ps
Placed cells, chip             about 300,000                263,539          265,915
SLVT share                     at most 35 %                 11.9 %           10.4 %
Slice die area                 at most 16,700 um2           16,500 um2       16,507 um2
Power, top (TT)                none                         1,002.2 mW       1,000.6 mW
Static IR drop, slice, top     1 %, 2 %                     0.435, 1.004 %   0.562, 1.002 %
Bench figures                  at most 76 cycles            75, 75           75, 75
Mutants, top (all, control)    85 %, 70 %                   86.7, 70 %       86.7, 70 %
Coverage, slice (lines, br.)   90 %                         96.1, 93.8 %     96.1, 93.8 %
DRC and LVS (sign-off)         no error                     clean            clean
============================== ============================ ================ ================

Flat timing is on sign-off's extraction. The hit registers gain because
the compare is now synthesized and placed with the rest of the slice.

The following items stay open:

* ``drc_stage``. The whole-die DRC stage on the slice finds 28,305 own
  markers under 6 rules (28,470 under 7 on release 1.2's slice), nearly
  all on the power grid's vias. In ``make signoff`` it stopped at its
  wide tile's limit of 1,800 s before counting. The counts come from the
  same command with longer limits on the same GDS, and the limits are now
  4,800 s a run and 3,600 s a tile. The top's stage was not run.
* ``clock_insertion``: the trunk to the slice pins is 267.8 ps at SS and
  the slice tree 326.9 ps, 20 ps longer than release 1.3's.
* ``mutant_proofs``: the top's draw passes at 86.7 % and 70 %, the
  control mutants at exactly the bar.
* The scoreboard guarantee (Headford-TMU interface specification, section
  6.3) does not cover a post that finds every eligible slice's insert
  queue full during a long search. The case has not been run.
* The compaction rate with the exchange register has not been measured.

7 Release 1.3
=============

Release 1.3 is the build of commit 032bc4e. It is release 1.2 with
functional ECO 1 (reserved tags), made on release 1.2's routed layout. One
``make signoff`` run from a clean clone of that commit rebuilt release 1.2,
applied the ECO, ran a whole sign-off of the base and ECO configurations of
both levels, every own check on the ECO build and the slice DRC stage, and
``signoff run --release`` then judged each ECO level of the same build
against the release bars (``runs/release_1_3.rst``). The following table
gives the verdicts.

=================== ================================= ================================
Configuration       ``make signoff``                  ``signoff run --release``
=================== ================================= ================================
``tmu_slice_eco1``   SIGNOFF PASS                      SIGNOFF PASS
``tmu_top_eco1``    SIGNOFF PASS                      SIGNOFF PASS
``tmu_slice``       SIGNOFF PASS                      not run
``tmu_top``         SIGNOFF PASS                      not run
=================== ================================= ================================

Both ECO levels are signed off. Of the 34 steps of ``make signoff``, 32
pass. The two that fail are the whole-die DRC stage on release 1.2's
slice (``drc_stage``, open since release 1.1) and its comparison of the
ECO slice with release 1.2's (``eco_drc_slice``, section 9).

8 The change and how it was made
================================

Tags with bit 23 set (0x800000 to 0xFFFFFF) are reserved for the message
layer's own traffic. A posted receive with the tag wildcard now matches
every key tag with bit 23 clear and none with bit 23 set; one without it
matches on equal tags, reserved ones too (Headford-TMU interface
specification, section 3.3). Posting order, stamps, the merge, compaction,
the unexpected path and the latency bound are unchanged.

The frozen design is release 1.2, whose RTL, constraints and layout
scripts are unchanged; ``make`` rebuilds its routed DEFs byte for byte
(slice ``e710a4d4...``, top ``c9e79f02...``). The compare, the reference
model and the testbench are patched in a copy (``eco/``). In each of the 16
compares of a slice the new hit is the old one with the case (tag wildcard
and key bit 23) removed. The ECO stage on release 1.2's routed slice adds
a NAND2 and an SLVT AND2 per compare beside its hit register, and an INVx2
and two BUFx6f at the key register, 35 cells in filler sites. Only the
fillers under them were removed and only the cut remainders refilled; no
start cell moved. The 68 changed nets were routed with M2 as the lowest
signal layer while every other net was held, and their routing was
spliced into the patched database (``runs/eco1_stage.rst``). The top's
routed database is used unchanged, with the ECO's slice views and GDS.

The bench adds seven reserved-tag cases to the wildcard run and reserved
tags to the full-list workload. Each case fails on release 1.2's RTL and
on the wrong form ``tags equal | (wildcard & ~key[23])``
(``runs/eco1_bench.rst``).

9 Results and open items
========================

The following table gives the ECO build's figures against release 1.2's.

============================== ============================ ================ ================
Target                         Limit                        Release 1.2      Release 1.3
============================== ============================ ================ ================
Setup, slice (SS)              no negative slack            +25.3 ps         +25.4 ps
Hit registers, setup (SS)      no negative slack            +57.4 ps         +34.7 ps
Hold, slice (FF)               no negative slack            +9.9 ps          +10.0 ps
Setup, top (SS)                no negative slack            +10.9 ps         +11.1 ps
Hold, top (FF)                 no negative slack            +7.4 ps          +7.4 ps
Flat timing (SS, FF)           no negative slack            +12.8 / +7.4 ps  +13.1 / +7.4 ps
ECO cells, slice               at most 64 logic cells       none             35, none moved
Placed cells, chip             about 300,000                263,259          263,539
SLVT share                     at most 35 %                 11.9 %           11.9 %
Power, top (TT)                none                         1,002.1 mW       1,002.2 mW
Static IR drop, slice, top     1 %, 2 %                     0.435, 1.004 %   0.435, 1.004 %
Bench figures                  at most 76 cycles            75, 75           75, 75
Mutants, top (all, control)    85 %, 70 %                   86.7, 70 %       86.7, 70 %
Coverage, slice (lines, br.)   90 %                         96.1, 93.7 %     96.1, 93.8 %
DRC and LVS (sign-off)         no error                     clean            clean
============================== ============================ ================ ================

Flat timing is on sign-off's extraction. The hit registers lose 22.7 ps
of setup at SS to the new AND2 and the
places of the new gates; the slice's worst paths lie elsewhere and did
not move.

The following items stay open:

* ``eco_drc_slice``. The DRC stage on the ECO slice finds 46 own M4.S.5
  markers that release 1.2's run does not have, 28 of them on changed
  nets, and 24 of release 1.2's markers touch a changed net or a new
  gate. M4.S.5 is a rule that release 1.2 breaks 5,118 times and that
  sign-off counts among those that stock blocks also break; the router
  does not know it. Two routing trials gave no fewer
  (``runs/eco1_drc.rst``).
* ``drc_stage``, ``clock_insertion`` and ``mutant_proofs`` stay as in
  release 1.2 (section 12): the DRC stage gives the same counts on release
  1.2's slice, the top's layout and clock tree are release 1.2's, and the
  top's mutant draw on the patched RTL is the same, with the same
  verdicts.
* The compaction rate with the exchange register has not been measured.

10 Release 1.2
==============

Release 1.2 is the build of commit aca8465. One ``make signoff`` run from
a clean clone of that commit rebuilt both levels to GDS, ran a whole
sign-off of each level and every own check, and ``signoff run
--release`` then judged each level of the same build against the release
bars (``runs/release_1_2.rst``). The following table gives the verdicts.

============== ================================= ================================
Level          ``make signoff``                  ``signoff run --release``
============== ================================= ================================
``tmu_slice``  SIGNOFF PASS                      SIGNOFF PASS
``tmu_top``    SIGNOFF PASS                      SIGNOFF PASS
============== ================================= ================================

Both levels are signed off, and every own check of ``make signoff``
passes.

11 Changes since 1.1
====================

Release 1.1 left three M3.S.6 markers (corner spacing of M3, 20 nm) on
slice edges that face the spine. Each lay between a top wire and an M3
landing shape of a slice via stack that joins an edge rail to an M5
strap. Those landings are centred on the rail, so they reach 17 nm (M3)
and 12 nm (M4) past the slice outline, where the slice abstract's
blockage, cut back to the outline, did not cover them. The abstract now
blocks every such piece as drawn, and the top was drawn again on it
(``runs/top_closure.rst``, section 9). The slice's layout and timing
views are unchanged.

Nothing else changed in the design or the flow. The new draw of the top
has less setup margin than release 1.1's (+10.9 ps against +20.5 ps at
SS), on a path from the spine into slice 0 that is not one of the groups
of the closure plan; every group holds its goal.

12 Results and open items
=========================

The following table gives the figures that changed from release 1.1;
the slice's figures are the same.

============================== ============================ ==========================================
Target                         Limit                        Release 1.2 run
============================== ============================ ==========================================
Setup, top                     no negative slack            +10.9 ps at SS
Hold, top                      no negative slack            +7.4 ps at FF
Placed cells                   about 300,000                263,259
SLVT share                     at most 35 %                 11.9 %
DRC and LVS                    no error                     clean at both levels
Flat timing                    no negative slack            +12.8 ps setup at SS, +7.4 ps hold at FF
Hand-off east arcs             within 1 ps                  0 of 1,128 over at SS, TT and FF
============================== ============================ ==========================================

The following items stay open:

* ``drc_stage``. The flow's whole-die DRC stage, which now runs the kit's
  deck in tiles and finishes on both levels, fails both on markers in the
  own drawing: 28,470 in the slice and 446,505 in the top, nearly all on
  the power grid's vias (the deck's AUX.2 rules). Sign-off lists every one
  of those rules among those that stock blocks also break. The stage is
  left out of ``make signoff`` by default for its run time.
* ``clock_insertion``. The clock insertion was not shortened. The new
  draw's trunk is 279.9 ps at SS, 10.9 ps more than release 1.1's.
* ``mutant_proofs``. Two survivors of the top's draw are argued
  equivalent, and proofs from reset ended undecided. The top's control
  mutants are caught at exactly the bar, and two are caught only outside
  the sign-off bench.
* The compaction rate with the exchange register has not been measured.

13 Release 1.1
==============

Release 1.1 is the build of commit 2467d8b. One ``make signoff`` run from
a clean clone of that commit rebuilt both levels to GDS, ran a whole
sign-off of each level and every own check, and ``signoff run
--release`` then judged each level of the same build against the release
bars (``runs/release_1_1.rst``). The following table gives the verdicts.

============== ================================= ================================
Level          ``make signoff``                  ``signoff run --release``
============== ================================= ================================
``tmu_slice``  SIGNOFF PASS                      SIGNOFF PASS
``tmu_top``    SIGNOFF OPEN (drc)                SIGNOFF FAIL (drc)
============== ================================= ================================

The slice is signed off. The top is not: its one open check is three
M3.S.6 markers in sign-off's DRC windows, on slice edges that face the
spine (section 16). Every other check of the top passes, and so does every
own check of ``make signoff``. A chip that places this release takes the
top as an unsigned block.

14 Changes since 1.0
====================

Release 1.0 left the top with setup and hold misses at its east ports and
on the paths into the merge, the outputs' budgets counted from a
reference register, one DRC marker inside every slice copy and a hand-off
model over 1 ps from the routed top. The causes were in the design, so
release 1.1 closes the top there (``runs/top_closure.rst``).

* Every port budget of the top counts from the mean clock arrival at the
  corner being timed, outputs too. The slice keeps its reference register,
  the stricter reading on its outputs.
* The result and unexpected outputs leave from a main register with a
  skid register behind it. The ready inputs reach only the last
  multiplexer ahead of the registers, and no clock gate enable.
* The first merge stage reads epoch tables and held fields and compares
  in trees, and the credit update adds through a parallel prefix adder.
  No cycle is added: both bench figures stay at 75 cycles.
* The credit count of the output buffers no longer loses a return when
  an entry leaves a port in the cycle that the other outcome frees the
  same buffer's credit (found by the new handshake run).
* Both levels route signals from M2 upwards, and the slice's route makes
  up to three calls until it is clean.
* The repair stage of the top works to a 20 ps setup margin and removes
  hold buffers on paths within it where hold allows.
* The top's Liberty link port tables are timed again on the routed top,
  and the east arc check runs at every corner in ``make signoff``.
* Flat timing also reads sign-off's extraction, and both runs pass.
* New bench runs: handshake patterns (in the sign-off bench), resets
  between edges and renumbering across the stamp wrap (``make sim``),
  and phases for the held-winner compare and the credit sums.

15 Results
==========

The following table gives the targets of the statement of work against
the release run. Paths through the SRAM macros rest on their typical-only
timing views and are estimates.

============================== ============================ ==========================================
Target                         Limit                        Release run
============================== ============================ ==========================================
Setup, slice                   no negative slack            +25.3 ps at SS
Setup, top                     no negative slack            +20.5 ps at SS
Hold, slice                    no negative slack            +9.9 ps at FF
Hold, top                      no negative slack            +6.3 ps at FF
Search interval, full list     at most 76 cycles            76 cycles (workload interval figure 75)
Result latency, full list      at most 76 cycles            75 cycles
Slice die area                 at most 16,700 um2           16,500 um2 (133.434 x 123.660 um)
Top die area                   at most 168,000 um2          165,060 um2 (574.560 x 287.280 um)
Withdrawn macro in a netlist   none                         none in 26 netlists
Macros                         160 to 330                   160
Placed cells                   about 300,000                263,275
SLVT share                     at most 35 %                 11.8 %
Coverage, lines and branches   90 %                         slice 96.1 and 93.7 %, top 97.0 and 94.7 %
Mutants, all and control       85 % and 70 %                slice 93.3 and 95 %, top 86.7 and 70 %
Static IR drop                 slice 1 %, top 2 %           slice 0.435 %, top 1.004 %
Power, full-list workload      none                         124.67 mW a slice, 1,002.1 mW the block
DRC and LVS                    no error                     slice clean; top LVS clean, 3 DRC markers
Flat timing                    no negative slack            +19.4 ps setup at SS, +6.3 ps hold at FF
Hand-off east arcs             within 1 ps                  0 of 1,128 over at SS, TT and FF
============================== ============================ ==========================================

16 Open items
=============

Each item below that has a key is a row of ``signoff/pending``, where its
full figure and cause are kept.

* ``tmu_top:drc:*``. M3.S.6 three times on slice edges that face the
  spine, where the top's wires reach the slice pins, not traced to their
  nets.
* ``drc_stage``. The flow's whole-die DRC stage finished no run: 199 of
  the deck's 258 outputs in two hours on the slice, the top not run.

The following items are open outside the pending list:

* The clock insertion was not shortened (six slice tree settings and a
  trunk on M5 to M7 tried).
* The top's control mutants are caught at exactly the bar, two survivors
  are argued equivalent without a proof, and two are caught only outside
  the sign-off bench.
* The compaction rate with the exchange register has not been measured.

17 Release 1.0
==============

Release 1.0 is the build of commit f4af8a7. One ``make signoff`` run from
a clean clone of that commit rebuilt both levels to GDS, ran a whole
sign-off of each level and every own check, and ``signoff run
--release`` then judged each level of the same build against the release
bars (``runs/release_1_0.rst``). The following table gives the verdicts.

============== ================================= ================================
Level          ``make signoff``                  ``signoff run --release``
============== ================================= ================================
``tmu_slice``  SIGNOFF PASS                      SIGNOFF PASS
``tmu_top``    SIGNOFF OPEN                      SIGNOFF FAIL (ir, drc, lvs, slack)
============== ================================= ================================

The slice is signed off. The top is not: its open items are listed in
section 19, and under the release bars each open item fails. A chip that places
this release takes the top as an unsigned block.

18 Results of 1.0
=================

The following table gives the targets of the statement of work against
the release run. Paths through the SRAM macros rest on their typical-only
timing views and are estimates.

============================== ============================ ==========================================
Target                         Limit                        Release run
============================== ============================ ==========================================
Setup, slice                   no negative slack            +20.1 ps at SS
Setup, top                     no negative slack            -14.1 ps at SS on 74 endpoints
Hold, slice                    no negative slack            +9.5 ps at SS, +9.9 ps at FF
Hold, top                      no negative slack            -7.0 ps at FF on 8 endpoints
Search interval, full list     at most 76 cycles            76 cycles (workload interval figure 75)
Result latency, full list      at most 76 cycles            75 cycles
Slice die area                 at most 16,700 um2           16,500 um2 (133.434 x 123.660 um)
Top die area                   at most 168,000 um2          165,060 um2 (574.560 x 287.280 um)
Withdrawn macro in a netlist   none                         none in 26 netlists
Macros                         160 to 330                   160
Placed cells                   about 300,000                261,704
SLVT share                     at most 35 %                 12.3 %
Coverage, lines and branches   90 %                         slice 96.1 and 93.7 %, top 97.1 and 94.8 %
Mutants, all and control       85 % and 70 %                slice 93.3 and 95 %, top 86.7 and 75 %
Static IR drop                 slice 1 %, top 2 %           slice 0.43 %; top 1.503 % (own check)
Power, full-list workload      none                         124.65 mW a slice, 1,002 mW the block
DRC and LVS                    no error                     slice clean; top 4 markers and 1 short
Flat timing                    no negative slack            -13.8 ps setup at SS, -6.6 ps hold at FF
============================== ============================ ==========================================

19 Open items of 1.0
====================

Each item below is a row of ``signoff/pending``, where its full figure
and cause are kept.

* ``tmu_top:slack:*``. Setup misses by 14.1 ps at SS on the posting link
  inputs, ``res_ready`` and the slice-to-merge paths, and hold by 4.1,
  6.0 and 7.0 ps at SS, TT and FF from ``res_ready`` to the result
  buffer. The port paths must fit between setup at SS and hold at FF,
  and the 5 % derates on about 630 ps of clock insertion leave only a few
  ps between the two.
* ``tmu_top:ir:*`` (tool). Sign-off puts each slice's current into one
  node of each M5 strap and reads 9.649 % and 10.174 %. ``make ir-top``
  spreads it along the straps and reads 1.503 % and 1.504 % against the
  2 % share.
* ``tmu_top:lvs:shorts``. A top via lands in the slice abstract's pin
  window beside a slice wire of another net. The windows open two track
  pitches below each pin, where the slice keeps its own wires.
* ``tmu_top:drc:*``. Two M5 spacing markers in the same windows, and two
  V0.M1.AUX.3 markers where the router reaches a cell pin on M1 over the
  cell's own V0, one of them inside a slice.
* ``flat_timing``. The flat run fails on the top's own port paths, as the
  top does alone. The paths between the spine and the slices pass.

The following items are open outside the pending list:

* The V0.M1.AUX.3 marker inside the slice lies in every copy of it, in a
  place that the slice's own deck windows do not cover.
* The hand-off east port arc check fails: 90 of 1,128 arcs differ by
  more than 1 ps from the routed top, all pessimistic clock-to-output
  arcs.
* The top's mutant draw passes at exactly its bar, and the mutant of the
  cut filter is caught by no run.
* The DRC deck ran on about a fifth of each die.
* The stamp wrap run, which catches two mutants, runs only in the
  four-state simulation.
* The compaction rate with the exchange register has not been measured.

20 Hand-off set of 1.0
======================

``make handoff`` writes the set of each level under ``build/handoff/``,
with SHA-256 sums in its ``MANIFEST``. The following table gives the
files of the release build and their sizes.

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

The clocks, resets, scan chains, power and pin map of the block are given
in the Headford-TMU integration notes.
