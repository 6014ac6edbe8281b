=========================
Headford-TMU memory map
=========================

1 Slots and rows
================

Each slice holds 1,024 entries in slots 0 to 1,023, in posting order. Slot s
lies in row r = s / 16 and column j = s mod 16, so s = 16r + j. A search
reads one row of 16 entries per cycle, and a full slice has 64 rows. Every
slot has a 64-bit search word, a 32-bit handle word and a valid flop. The
valid bits are flops in the slice logic and are not part of the map.

2 Search words
==============

The search word of slot 16r + j is held in search macro j at address r. Each
search macro is one ``fakeram7_128x64`` behind ``tmu_sram_search``, and a
slice has 16 of them. The wrapper ties address bit 6 low, so addresses 64 to
127 of every macro are unused.

==========  ================  ==================================================
Bits        Field             Source
==========  ================  ==================================================
63          tag wildcard      ``post_data[63]``
62          source wildcard   ``post_data[62]``
61:0        key               ``post_data[61:0]``
==========  ================  ==================================================

The table gives the placement of the 16 macros in the slice floorplan.

===============  =============  ================  ===============
Macro            Columns j      Search channel    Orientation
===============  =============  ================  ===============
0 to 3           0 to 3         A                 MY
4 to 7           4 to 7         A                 R0
8 to 11          8 to 11        B                 MY
12 to 15         12 to 15       B                 R0
===============  =============  ================  ===============

3 Handle words
==============

The handle word of slot 16r + j is {stamp[15:0], handle[15:0]}, with the stamp
in bits 31:16. It is held in handle macro j mod 4 at address 4r + j / 4
(integer division). Each handle macro is one ``fakeram7_256x32`` behind
``tmu_sram_handle``, and a slice has four. All 256 addresses are used. The
handle words of one row are spread over the four macros at four consecutive
addresses, so a whole row of handles takes four reads.

==========  ==============  ==============  ==================================
Slot        Row, column     Search macro,   Handle macro, address
                            address
==========  ==============  ==============  ==================================
0           0, 0            0, 0            0, 0
5           0, 5            5, 0            1, 1
37          2, 5            5, 2            1, 9
1,023       63, 15          15, 63          3, 255
==========  ==============  ==============  ==================================

Two slots in adjacent columns always use different search macros and
different handle macros. A compaction write of two entries to slots wp and
wp + 1 therefore needs no more than one port of each macro.

4 Choice of shape
=================

The memory release withdraws ``fakeram7_64x256``. The plan used four of them
per slice, each word holding four entries, beside the same four
``fakeram7_256x32`` handle macros. The search rows are rebanked on the
remaining shapes with the same row width, capacity and latency. The table
compares them for one slice, which needs 16 entries of 64 bits per row and 64
rows. None of the shapes has a write mask.

==================  =======  ===================================  =============  ======
Shape               Word     Entry layout                         Search macros  Block
                                                                  per slice      total
==================  =======  ===================================  =============  ======
``64x256``          256      4 entries per word (withdrawn)       4              64
``128x64``          64       1 entry per word, half depth unused  16             160
``64x28``           28       1 entry over 3 macros (84 bits)      48             416
``32x46``           46       1 entry over 2 macros, 2 banks of    64             544
                             32 rows
==================  =======  ===================================  =============  ======

The block totals include the four handle macros of each slice. The 128x64
shape is the only remaining one whose word is exactly one 64-bit entry. An
insert writes one macro and a compaction move writes whole entries, and the
row read still takes one cycle. The 64x28 and 32x46 shapes split each entry
across macros. That triples or quadruples the macro count, puts the block
above the range of 160 to 330 macros, and multiplies the pins that crowd M1
to M5 around the compare array. The cost of the 128x64 shape is half of every
macro unused: 16 x 361.15 = 5,778 um2 per slice against 4 x 1,556.1 =
6,224 um2 for the withdrawn shape. At 2.5 mW per 128x64 macro the search
macros take 40 mW per slice, against 48 x 1.2 = 57.6 mW for the 64x28 shape.

A rebank check looks for the withdrawn shape in every netlist, and the set-up
step removes it from the run-time copy of the kit. Its result and that of the
testbench against the reference model are given in the Headford-TMU
specification, section 14.
