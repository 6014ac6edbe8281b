Functional ECO 1: bench of the reserved tags
============================================

1. Scope
--------

Tags with bit 23 set (0x800000 to 0xFFFFFF) are reserved for the message
layer. Under the ECO's rule a tag wildcard matches every key tag with bit 23
clear and none with bit 23 set, and the tag bits that a wildcard post
stores are never compared. Without the wildcard the tags must be equal,
reserved tags too. The compare is ``eco/rtl.patch`` (not changed here). This
record covers the model and bench patches, the probe that shows the new
cases failing on the wrong rules, and the runs. The frozen files in
``rtl/``, ``model/`` and ``tb/`` are unchanged. Every change is a patch in
``eco/`` that ``make eco-sources`` applies to the copy in
``build/eco1/src``.

The following table lists the patches and the commits.

================================ ========= ===================================================
File                             Commit    Content
================================ ========= ===================================================
``eco/model.patch``              95b3198   ``key_matches``: ``tag_wildcard ? !key[23] :
                                           tags equal``
``eco/bench.patch``              5a5b0d3   Seven reserved-tag cases in ``test_wildcard``, the
                                           coverage count, reserved tags in the workload
``Makefile``, target             b67b965   Probe of the cases on two wrong copies
``eco-bench-probe``
================================ ========= ===================================================

2. Cases
--------

2.1 Method
~~~~~~~~~~

``test_wildcard`` calls ``reserved_tag_cases`` after its random part and its
settled list. Every sign-off bench run of ``+test=wildcard`` therefore runs
the cases. Each case posts in a context of its own (0xE101 to 0xE107), so a
failure on a wrong RTL does not spread to the next case. The case waits
until its posts are visible (``wait_posts_done`` and 60 cycles), sends its
headers and waits for quiet. Each header has a written outcome: a hit of a
named receive, or a miss. Each header is checked three ways:

- the design against the reference model: the bench's own ``check_header``
  check, with every failure counted as a bench error during the case;
- the design against the written outcome: through ``header_expect_hit`` or
  ``header_expect_miss``, and compared again when the case ends;
- the model against the written outcome, with the model's prediction
  recorded in ``check_header`` when the outcome is checked.

A case passes only when all three agree and it caused no bench error. It
prints one line, ``reserved case NAME PASS|FAIL``, followed by context,
source, tag, expected, design and model outcome for each header. A failing
case calls ``fail``, so the run ends in the bench's ``BENCH FAIL`` line after
the other cases have also run.

Every case holds a tag-wildcard receive whose stored tag equals the
reserved tag of one of its headers, in the header's context and source.
That receive is either older than the receive that the header must take,
or the header has no receive to take. Release 1.2's rule (``wildcard | tags
equal``) and the wrong form (``tags equal | wildcard & ~key[23]``) both take
it. The headers that no wrong rule can fail (the 0x7FFFFF header, the
unreserved headers and the exact posts) come later in the same case. On a
wrong copy they then find the wildcard receive already taken.

2.2 Case list
~~~~~~~~~~~~~

The following table gives the cases. W is a tag wildcard alone, B a post
with both wildcards, S a source wildcard with an exact tag, and E an exact
post. S0 is source 0x15A5A5, and S1 is source 0x000777. The posts are
listed oldest first.

=============== ================================ ======================================= ================================
Case            Posts                            Headers (tag, source): written outcome  What it checks
=============== ================================ ======================================= ================================
tag_wildcard    W S0 9ABCDE                      9ABCDE S0 miss; C00001 S0 miss;         Tag wildcard alone with bit 23
                                                 000123 S1 miss; 000123 S0 hit W         set and clear; source compared
both_wildcards  B S0 B0000F                      B0000F S0 miss; B0000F S1 miss;         Both wildcards with bit 23 set
                                                 FFFFFE S1 miss; 00ABCD S1 hit B         and clear, any source
decoy_ffffff    W S0 FFFFFF, B S0 FFFFFF         FFFFFF S0 miss twice; 000000 S0 hit W;  Wildcard posts that store
                                                 7FFFFF S0 hit B                         0xFFFFFF miss it and stay
decoy_800000    W S0 800000, B S0 800000         800000 S0 miss twice; 00FFFF S0 hit W;  The same with 0x800000
                                                 00FFFF S0 hit B
boundary        W S0 800000                      800000 S0 miss; 7FFFFF S0 hit W         0x800000 does not match a
                                                                                         wildcard, 0x7FFFFF does
exact_reserved  B S0 FFFFFF, E S0 FFFFFF,        FFFFFF S0 hit E; A00000 S1 hit S;       Exact reserved posts match,
                S S0 A00000                      FFFFFF S0 miss; 000100 S1 hit B         behind an older wildcard
older_wildcard  W S0 C0FFEE, E S0 C0FFEE         C0FFEE S0 hit E; C0FFEE S0 miss;        The younger exact post wins;
                                                 000ABC S0 hit W                         the wildcard stays for the next
                                                                                         unreserved header
=============== ================================ ======================================= ================================

2.3 Coverage point
~~~~~~~~~~~~~~~~~~

When a header with bit 23 set is accepted, the bench reads the model's
live list. It counts the search if a live tag-wildcard receive of the
key's context matches in source (equal, or source wildcard) and stores
exactly the key's tag. In such a search the wrong form takes a receive that
the rule excludes. The count is printed as ``COVER
reserved_equal_tag_searches N`` at the end of the wildcard test and of the
workload. The wildcard test fails when the count is zero.

2.4 Workload
~~~~~~~~~~~~

In ``+test=workload``, one post in eight (12 %) carries a reserved tag, with
the wildcards at 10 % each as before. Three headers in four still come from
a live receive's key. A tag wildcard then gets an unreserved tag, and an
exact reserved post gives a reserved header that must match it. Of the
other headers, two in five are reserved headers aimed at a live receive:
its stored key with bit 23 set. Half of those take the first tag wildcard
that stores a reserved tag, from a random place in the list on, and carry
its own tag. The remaining headers are aimed at no receive, as before. The
figure check (both figures at or under 76) is unchanged.

3. Runs on the patched copy
---------------------------

Commands, at commit ``b67b965``, with the two
commands run side by side:

- ``make eco-sources eco-sim``: copy, patches and the 15 sim runs and the
  reset sim on ``build/eco1/src``
- ``make sim``: the frozen copy

The following table gives the results.

============================= ========================================= =========
Command                       Result                                    Time
============================= ========================================= =========
``make eco-sources eco-sim``  PASS: reset and all 15 runs               47.1 s
``make sim`` (frozen)         PASS: reset and all 15 runs               46.9 s
============================= ========================================= =========

Wildcard test on the patched copy (``build/eco1/sim/wildcard.log``): all
seven cases PASS, and the cases end at 7,088 ns of the test's 25,000 ns
watchdog, which is unchanged. ``COVER reserved_equal_tag_searches 12``.
Summary: 660 posts, 605 headers, 591 hits, 14 misses, 604 guarded checks,
0 errors, ``BENCH PASS``. One case line as printed::

  reserved case older_wildcard PASS | e107 15a5a5 c0ffee expected hit:0293 design hit:0293 model hit:0293 | e107 15a5a5 c0ffee expected miss design miss model miss | e107 15a5a5 000abc expected hit:0292 design hit:0292 model hit:0292

The following table gives the workload (``+test=workload``, seed 1).

=================================== ================== ===================
Figure                              Patched copy       Frozen copy (1.2)
=================================== ================== ===================
``search_interval_cycles``          76 (mean 75.77)    75 (mean 74.92)
``result_latency_cycles``           75                 75
Reserved headers, matched           262, 122           0
``reserved_equal_tag_searches``     61                 not counted
Hits, misses                        1,015, 185         1,050, 150
Result                              BENCH PASS         BENCH PASS
=================================== ================== ===================

Both figures are at or under 76. The rise of the mean interval comes from
the changed workload, not from the RTL. The frozen bench on a copy with only
``eco/rtl.patch`` applied gives 74.92 and 75 again, equal to release 1.2.
Seeds 2 to 4 of the patched copy give means of 75.01, 75.22 and 74.91
(frozen: 75.12, 74.81, 74.89), so seed 1 of the new workload is at the high
end. These checks were made outside the targets: the copy was made
with ``cp`` and ``patch``, and the seeds were run through a scratch makefile
that includes ``tools/tools.mk`` and calls ``run_sim``.

4. Runs on the wrong RTLs
-------------------------

``make eco-bench-probe`` (7.3 s, ``PROBE PASS``) builds two copies under
``build/eco1/probe/`` with ``apply_patches`` and runs ``+test=wildcard`` and
``+test=workload`` on each through the parametrized ``sim`` target (the reset
sim passes on both):

- ``release``: release 1.2's RTL with ``eco/bench.patch`` and ``eco/model.patch``;
- ``wrong``: all three patches of ``eco/`` plus ``eco/probe/wrong_rule.patch``.

All seven cases FAIL on both copies, and both runs of each copy end in
``BENCH FAIL``. The case lines are the same on both copies, because each
case fails first at a header whose stored wildcard tag equals the key.
As printed on each copy::

  reserved case tag_wildcard FAIL | e101 15a5a5 9abcde expected miss design hit:0288 model miss | e101 15a5a5 c00001 expected miss design miss model miss | e101 000777 000123 expected miss design miss model miss | e101 15a5a5 000123 expected hit:0288 design miss model miss | 2 bench errors
  reserved case both_wildcards FAIL | e102 15a5a5 b0000f expected miss design hit:0289 model miss | e102 000777 b0000f expected miss design miss model miss | e102 000777 fffffe expected miss design miss model miss | e102 000777 00abcd expected hit:0289 design miss model miss | 2 bench errors
  reserved case decoy_ffffff FAIL | e103 15a5a5 ffffff expected miss design hit:028a model miss | e103 15a5a5 ffffff expected miss design hit:028b model miss | e103 15a5a5 000000 expected hit:028a design miss model miss | e103 15a5a5 7fffff expected hit:028b design miss model miss | 4 bench errors
  reserved case decoy_800000 FAIL | e104 15a5a5 800000 expected miss design hit:028c model miss | e104 15a5a5 800000 expected miss design hit:028d model miss | e104 15a5a5 00ffff expected hit:028c design miss model miss | e104 15a5a5 00ffff expected hit:028d design miss model miss | 4 bench errors
  reserved case boundary FAIL | e105 15a5a5 800000 expected miss design hit:028e model miss | e105 15a5a5 7fffff expected hit:028e design miss model miss | 2 bench errors
  reserved case exact_reserved FAIL | e106 15a5a5 ffffff expected hit:0290 design hit:028f model hit:0290 | e106 000777 a00000 expected hit:0291 design hit:0291 model hit:0291 | e106 15a5a5 ffffff expected miss design hit:0290 model hit:0290 | e106 000777 000100 expected hit:028f design miss model miss | 3 bench errors
  reserved case older_wildcard FAIL | e107 15a5a5 c0ffee expected hit:0293 design hit:0292 model hit:0293 | e107 15a5a5 c0ffee expected miss design hit:0293 model hit:0293 | e107 15a5a5 000abc expected hit:0292 design miss model miss | 3 bench errors

The wildcard runs report 27 errors on each copy. The workload runs end in
``BENCH FAIL`` with 159 errors (release) and 42 errors (wrong). The first
errors of the workload runs are::

  release: ERROR 7684000 ps core cycle 10384 [workload]: header 00001010 key 0000c0000d80004f: result handle 0310 stamp 0310, expected earliest receive handle 04f9 stamp 04f9 (posting 1273) or a miss; returned receive is posting 784
  wrong:   ERROR 8066000 ps core cycle 10900 [workload]: header 00001017 key 000040000380008f: result handle 1c07 stamp 1c07, but no live matching receive was posted (handle belongs to a receive with another key)

The probe passes only under all of these conditions on each copy:

- each case named in ``ECO_PROBE_FAIL_release`` and ``ECO_PROBE_FAIL_wrong``
  (all seven cases, as the rule predicts) prints exactly one line, and that
  line says FAIL;
- the number of case lines equals the number of cases predicted;
- each run ends in ``BENCH FAIL``.

A case that passes on a wrong copy, or that is missing, fails the probe.

A further run outside the targets shows the written outcomes at work. It
used release 1.2's RTL and release 1.2's model with only
``eco/bench.patch`` (``build/eco1/try_bench_only``, made with
``cp`` and ``patch``, then ``make sim SIM_RUNS=wildcard`` with that copy's
lists). There the design and the model agree on the old rule, yet all
seven cases FAIL on the written outcome (for example ``e101 15a5a5 9abcde
expected miss design hit:0288 model hit:0288``). An error of the model thus
does not hide one of the design.

5. Probe on a bad input
-----------------------

``make eco-bench-probe ECO_PROBE_WRONG=`` leaves the correct rule in the
second copy. The probe must then fail, and it did (6.5 s, exit status 2).
It printed the following lines, with the seven release lines abridged to
``...`` and make's recipe echo left out::

  PROBE release copy, patches: eco/bench.patch eco/model.patch
  PROBE release tag_wildcard FAIL as predicted
  ...
  PROBE release workload BENCH FAIL as predicted
  PROBE wrong copy, patches: eco/bench.patch eco/model.patch eco/rtl.patch
  PASS  reset
  PASS  wildcard
  PASS  workload
  PROBE wrong tag_wildcard not failed as predicted: reserved case tag_wildcard PASS | e101 15a5a5 9abcde expecte
  PROBE wrong both_wildcards not failed as predicted: reserved case both_wildcards PASS | e102 15a5a5 b0000f expec
  PROBE wrong decoy_ffffff not failed as predicted: reserved case decoy_ffffff PASS | e103 15a5a5 ffffff expecte
  PROBE wrong decoy_800000 not failed as predicted: reserved case decoy_800000 PASS | e104 15a5a5 800000 expecte
  PROBE wrong boundary not failed as predicted: reserved case boundary PASS | e105 15a5a5 800000 expected mi
  PROBE wrong exact_reserved not failed as predicted: reserved case exact_reserved PASS | e106 15a5a5 ffffff expec
  PROBE wrong older_wildcard not failed as predicted: reserved case older_wildcard PASS | e107 15a5a5 c0ffee expec
  PROBE wrong wildcard did not end in BENCH FAIL
  PROBE wrong workload did not end in BENCH FAIL
  PROBE FAIL

The bad run was made before the good one, and both write the same
``build/eco1/probe`` folder, so the logs there are those of the good run.

6. Open points
--------------

- The workload's mean search interval on seed 1 is 75.77 cycles. It
  rounds to 76, the bound, so about 0.7 cycles of margin remain before the
  rounded figure reaches 77. Section 3 shows that the RTL does not cause
  this rise.
- ``doc/interface.rst`` section 3.3 still states release 1.2's match rule.
  It is outside this work.
- The cases are directed and run once, on seed 1, with a short list. On a
  full list the reserved rule is exercised only by the workload's random
  reserved headers, not by a written case.
