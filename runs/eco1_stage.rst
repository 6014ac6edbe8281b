Functional ECO 1: ECO stage on the routed slice
===============================================

1. Change in gates
------------------

The reserved-tag rule changes only the tag term of each of the slice's 16
entry compares. With ``w`` the entry's tag wildcard (read data bit 63 of the
search macro) and ``k`` key bit 23, release 1.2's term is ``w | equal`` and
the ECO's is ``w ? ~k : equal``. Both agree where ``w`` is 0, and where
``w`` is 1 the new term is ``~k``. The new hit is therefore the old one
with the case ``w & k`` removed::

  hit D = old D AND NOT (w AND k)

Each hit register's D pin is driven by the old match term in positive
sense (the register is an SDFH with only a QN output, and its D net is an
AND of the compare's terms), so each compare takes one NAND2 of ``w`` and
``k`` and one AND2 of the old D net and the NAND2. The key register
``search_key[23]`` also has only an inverted output, which starts the key
bit's buffer tree into the compares.

2. Stage
--------

``make eco-layout-slice`` runs four steps on release 1.2's routed slice
database (``build/slice/layout``) and writes only into
``build/eco1/slice/layout``:

#. ``flow/slice/eco_reserved_tags.tcl`` places the gates in filler spans
   beside the hit registers and the key register, connects them, and writes
   the patched DEF without wires on the changed nets.
#. ``flow/slice/eco_route.tcl`` reads that DEF, makes every other signal net
   special with its wires as special wires, and routes the changed nets with
   M2 as the lowest signal layer.
#. ``scripts/splice_def.py`` takes the changed nets' routing into the
   patched DEF.
#. ``flow/slice/eco_finish.tcl`` refills the remainders of cut fillers,
   checks that no changed net has an M1 wire, extracts, times and fails on
   any router violation, unrouted net, M1 wire or slew, load or fanout
   miss.

A gate takes the nearest span of abutting fillers of one threshold flavor
that is at least as wide as the cell and has no signal wire or via on M1
or M2 over it. The fillers under the span are removed, and the parts of
cut fillers outside it are filled again.

3. Attempts
-----------

The following table lists the builds that decided the stage. Slack is the
flow's, on its extraction, at SS. The hit registers' worst setup slack in
release 1.2 is +44.2 ps in the flow (+57.4 ps at sign-off).

===  ==========================================  ======================================================
No.  Build                                       Result
===  ==========================================  ======================================================
1    NAND2 on the high-true key net nearest to   Hit register of channel 0, column 1 from +92.8 to
     each compare; routed in the same session    +24.7 ps: the key tree into the compares took the new
     as the edits                                loads
2    INVx3 per channel at the key register;      34 gates, 67 changed nets, 0 violations. Sign-off's
     routed in the same session (commit          frozen check: 478 nets rerouted, 126 changes on M1
     2ab9cd6)                                    (M1-M2 vias of nets that the router moved), and a
                                                 start database of a newer schema than it reads
3    Every other net held as special wiring in   Gates under M1/M2 wiring had no pin access (DRT-0073).
     a routing session of its own                With such spans skipped: 67 nets rerouted, frozen
                                                 passes with the changed nets' vias excepted. Slice
                                                 sign-off: 0.3895 ns slew at the far NAND2 inputs at
                                                 SS (limit 0.32 ns)
4    INVx8 per channel                           No slew miss, but the larger inputs on the key
                                                 register's output cost the compare path 8.6 ps
                                                 (-8.6 ps at SS)
5    One INVx2 at the key register and one       35 gates, 68 nets, no miss; flow setup +13.1 ps at SS
     BUFx6f per channel beside it (commit        (+14.4 ps in release 1.2)
     f9f9048)
6    Supply rules given again in the finish      Sign-off's grid check had found 48 supply pins of
     session (commit 57c4033)                    refill fillers on no net: a database read from DEF
                                                 keeps no global connection rules
===  ==========================================  ======================================================

4. Result
---------

The stage's figures of the last build (``eco_figures.txt``)::

  gates_added                    35
  fillers_removed               120
  fillers_added                  24
  nets_routed                    68
  m1_wire_shapes                  0
  limit_misses                    0
  router_violations               0
  unrouted_nets                   0

Sign-off's frozen check of the slice's ECO configuration (run of commit
57c4033 in ``build/signoff_make/tmu_slice_eco1``)::

  PASS  frozen       8 of 8 items passed
  figures: cells_added=35 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=68
  PASS  goals        3 of 3 items passed  (cells_moved 0, at most 0; cells_added 35, at most 64)

The check counts no filler. Its M1 keep lists the 68 changed nets, whose
new pins are reached by M1-M2 vias, and the stage fails on any M1 wire.

5. Hit register slack
---------------------

The following table gives the worst slack at the 16 hit registers' D pins
in each corner of the functional mode, from the sign-off runs of release
1.2 (make signoff of commit aca8465) and of the ECO slice (run of commit
57c4033), as ``scripts/hit_slack.py`` reads them. Channel 0, column 0 is
the worst in every corner of both.

======  ==============  ==============  ==============  ==============
Corner  Setup, 1.2      Setup, ECO      Hold, 1.2       Hold, ECO
======  ==============  ==============  ==============  ==============
SS      +57.4 ps        +34.7 ps        +133.6 ps       +136.6 ps
TT      +195.6 ps       +178.4 ps       +91.5 ps        +103.2 ps
FF      +256.5 ps       +242.7 ps       +63.0 ps        +73.7 ps
======  ==============  ==============  ==============  ==============

In shift mode the same paths read over +9,000 ps of setup at every corner.
The flow's own table per compare is ``hit_paths_before.txt`` and
``hit_paths_after.txt`` of the stage. The slice's worst paths are
elsewhere and did not move: setup +25.4 ps at SS and hold +10.0 ps at FF,
against +25.3 and +9.9 ps in release 1.2.

6. Not checked or open
----------------------

- The whole-die DRC stage finds 46 new M4.S.5 markers on the ECO slice
  (ECO DRC record). The item stands in the pending list.
- Gate places follow from the filler spans and the M1/M2 wiring, not from
  timing. Channel 0, column 0 lost 22.7 ps of setup at SS.
