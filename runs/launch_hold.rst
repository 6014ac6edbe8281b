Launch hold for a post that waits for an insert queue
=====================================================

1. Cause
--------

A receive could be missed by a header accepted more than 40 core cycles
after it, with all four conditions of the scoreboard guarantee met
(Headford-TMU interface specification, section 6.3). The fault was in the
top's RTL of every release up to 1.4.

A post is stamped only when it is dispatched, and the dispatcher sends a
post only to a slice whose ``slice_ready`` is high. A slice writes no
insert while it scans and holds ``ins_ready`` low once its queue would hold
more than six inserts. With one slice enabled and 940 receives in it, each
search reads 59 rows. Thirteen posts sent during such a search fill the
queue, and the next post E then waits unstamped at the head of the skid
buffer with ``post_ready`` high. The search controller launched the next
search as soon as it was idle, with the cut taken from the stamp copy, so
E was dispatched at the edge of that launch and lay at the cut, outside
the search of the header H that matched it.

2. Mend
-------

Each skid buffer entry now counts its cycles in the buffer, up to 24. While
a post that has reached 24 is left in the buffer after the edge's pop, and
an enabled slice still has tail credit after the edge, the dispatcher sets
``post_wait``. The flag reaches the search controller through two status
stages beside the stamp copy, and ``start_search`` waits while it is high.
The flag and the cut both show the east end three edges back, so a search
launched with ``post_wait`` low has every such post below its cut. A post
accepted at edge a enters the buffer at a + 2 and holds back every launch
from edge a + 30 until it is stamped.

A post that waits for tail credit sets no flag, because only a search can
free a slot and holding the search back would lock both up. The renumbering
pass is not held back either. At one post a cycle no entry stays more than
a few cycles in the buffer, so only a stall of the insert queues sets the
flag. It falls once the slices have written their queued inserts, which
they do while no search is in flight. The flag uses the credit after the
edge's take, so a post that takes the last credit of a slice does not hold
back a search for a cycle.

The change adds 27 flip-flops at the east end and the two status stages,
and touches no slice RTL.

3. Testbench run
----------------

``queue_wait`` enables slice 4 alone, posts 940 receives, sends a header
H0 that misses, then a number of posts from a start after H0's flit, then
E, and H's flit 40 to 44 core cycles after E. Each case starts from a core
reset. The run measures the four conditions over the 40 core cycles after
E was accepted, from the port and the model, and uses none of the bench's
general guards. A case that meets all four must return E, and a case that
does not is reported as not covered. After any miss a second header of E's
key must return E. ``make queue-sim`` runs leads 40 to 44, each over 8 to
20 posts started 0 to 24 cycles after H0 (1,625 cases), and ``make sim``
runs it. The sign-off bench of the top runs eight of these cases (13 and
14 posts from 3 to 6 cycles, lead 41) after the tail run in the same
simulation (``+then=queue_wait``), since sign-off allows at most twelve
runs. All eight fail on the RTL before the mend.

The following table gives the sweep on the RTL before the mend (commit
8edb5a0) and after it (commit fea431d), with the testbench of commit
ace5a96.

=======  ===================  ===================  ===================  ===================
Lead     Covered, before      Failed, before       Covered, after       Failed, after
=======  ===================  ===================  ===================  ===================
40       274                  43                   275                  0
41       276                  39                   276                  0
42       273                  39                   276                  0
43       276                  38                   276                  0
44       274                  34                   278                  0
All      1,373                193                  1,381                0
=======  ===================  ===================  ===================  ===================

Before the mend, the failing cases were 13 or 14 posts started 1 to 21
cycles after H0, and 15 to 17 posts started within 2 cycles. Every case
not covered had ``post_ready`` low in the first or second cycle after E,
and in every miss the later header of the key returned E, so no receive
was lost. After the mend, every case not covered returned E as well.

Two variants ran by hand from modified copies of the testbench, which are
not in the tree. The following table gives them at lead 41.

==========================================  ============  ============  ============  ============
Variant                                     Covered,      Failed,       Covered,      Failed,
                                            before        before        after         after
==========================================  ============  ============  ============  ============
Slices 0 and 4, 1,880 receives, 16 to 36    475           7             474           0
posts from 0 to 24 cycles
All eight slices, 7,520 receives, 40 to 72  284           0             284           0
posts from 0 to 8 cycles
All eight slices, 7,520 receives, 64 to 96  154           0             154           0
posts from 0 to 4 cycles
==========================================  ============  ============  ============  ============

With all eight slices enabled the queues did not all fill before the
search ended, so no case of that variant fails on either RTL.

4. Other runs
-------------

``make sim`` passes on the mended RTL, with the new run. The workload run
gives the same log on both RTLs, mean search interval 75.77 cycles, so its
figures (76 and 75 in the four-state simulator) are unchanged. A sign-off
run of the top with ``--only bench,coverage,mutants -j 6`` on the sources
of commit 68d94e8, where the eight cases were a thirteenth run, passed: 17 of 17 bench items, lines 97.08 %
and branches 94.85 %, mutants 86.7 % of all and 70 % of control (14 of
20), with the survivors of release 1.4 and no new one. Mutant 25 of that
draw (``post_wait_stage`` stuck at 0) was caught by the run of the eight
cases.
The design check of the same configuration fails on more than twelve
runs, so commit 007cf53 moved the cases behind the tail run, and the
top's design and bench checks then passed. The layout and
sign-off of the mended RTL are in the release 1.5 record.

5. Not checked
--------------

The stamp condition of the guarantee never fails in the sweep, since the
stamps stay between 940 and 961. The free tail slot is taken from the
number of posts since the reset, which equals the slice's tail only
because one slice is enabled and nothing is consumed before H. The
variants with two and eight slices ran only by hand, at one lead. The bound
of 30 cycles from acceptance is derived from the RTL and no run measures
it, since the sweep starts at a lead of 40. That the hold always ends is
argued in section 2 and not proved.
