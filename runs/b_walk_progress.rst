.. ===========================================================================
.. b_walk_progress.rst
.. Bench runs that found walk hangs and livelocks
.. ===========================================================================

==========================================
Bench runs: walk hangs and livelocks
==========================================

1. Runs
=======

The bench runs below stopped on a request that was never answered, or
passed only after a change of the walk's rules. Each seeded run is one of
the ten registered bench runs with ``+seed=N``, and a run fails when a
request stays unanswered for 20,000 cycles or a check of the bench fails.

.. code-block:: text

   commit    runs                                       result
   1567971   seeds 41 to 80 of ten runs                 3 of 400 fail
   a983c26   seeds 13 to 40 of ten runs                 280 of 280 pass (walk assertions compiled in)
   a983c26   seeds 41 to 80 of ten runs                 1 of 400 fails (+test=evict +seed=49)
   4d6e42e   seeds 13 to 80 of ten runs                 679 of 680 pass (+test=evict +seed=21 misses)
   4df2677   +test=evict                                misses with seed 23
   a9d638f   +test=evict                                misses with seeds 21 and 70
   0b44954   +test=evict, seeds 13 to 80                68 of 68 pass
   6f17b9b   +test=progress, seeds 1 to 30              fail (one walk starves)
   e899ee1   +test=progress, bench run and seeds 1-40   pass, longest answer 402 cycles
   4fba639   +test=links +seed=5                        14 requests unanswered from cycle 22,681
   aa25faa   +test=links +seed=5, seeds 1 to 20         pass

At commit 1567971, ``+test=links +seed=62`` hangs as the evict run of seed 49
does at a983c26 (section 2), and two runs of ``+test=evict`` and
``+test=descent,meet,fail_once`` find a node that their eviction phase
expected written back still cached.

Earlier hangs of the walk pipeline each led to a rule of the design
specification, sections 3.3, 5.2 and 5.3:

.. code-block:: text

   run                          hang                                             fix, commit
   +test=random +seed=17        a descent starved for its set lock               finds under a running descent take no
                                                                                 lock and wait, d963dd6
   +test=links +seed=8          two descents waited for each other               no target holds the pin of the other
                                                                                 descent's walk, 94f5af1
   +test=links +seed=42         no progress in a deep subtree                    a busy nested node gives way to a
                                                                                 deeper one, c73252b
   +test=evict +seed=45         hung                                             an owner whose find ends in a wait
                                                                                 gives its node up, 6de61d1
   +test=workload               a descent waited for a walk pinned inside it     review finding W4
   +test=evict                  finds from below kept a descent's target busy    review finding W6

2. Livelock of two walks over one set
=====================================

``+test=evict +seed=49`` at commit a983c26 is a livelock of two walks whose
level-7 nodes share set 117 while its other ways are busy. Walk A fetches
its level-7 node and pins it. Walk B starts a descent on that node for a
way of its own. A's next finds lie in the descent's subtree (rule M7), so A
drops its pins and probes again from above. B evicts A's node, and A then
starts a descent on an ancestor of B's path for the way that it needs,
which sends B back up in the same way. The cycle repeats about every 450
cycles. The descent rules keep two descents from waiting for each other
but give neither walk priority.

Rule M13 (commit 4d6e42e) orders the walks by age, and no descent starts on
a node that an older walk has passed, so the older walk keeps its path.
With it ``+test=evict +seed=49`` and ``+test=links +seed=62`` pass, the twelve bench runs pass with 984
lookups, 158 nodes per kcycle and a worst hit latency of 7, and seeds 13 to
80 of the ten runs pass in 679 of 680. The seeded runs of this commit were
made without the walk's assertions. The progress run of the pipeline model
passes with the rule and finds the livelock without it (Walk and Pipeline
Models, section 4).

The miss, ``+test=evict +seed=21``, is the bench's phase of write hits to
two ways of one set, which expects both leaves cached and dirty at its
mark. The leaf was evicted and written back at cycle 31,518, 65 cycles
before the mark at 31,583, as the design specification, section 3.3,
allows, so the bench reported it not written back. Commit 0b44954 makes the
bench accept such a leaf when DRAM already holds the reference model's
counters for all its lines, and ``+test=evict`` then passes in seeds 13 to
80, seed 21 through the early writeback.

``+test=progress`` builds the livelock's set in the bench. At commit
6f17b9b, before the rule, it fails in the bench run and in seeds 1 to 30,
where B's walks empty A's path from its level-3 node by descent and one
walk starves. The two-sided case of seed 49 is not reproduced.

3. Find held back by the set lock
=================================

``+test=links +seed=5`` stopped at commit 4fba639 with 14 requests
unanswered from cycle 22,681. The oldest walk (entry 15) ran a descent on a
level-8 node in set 0, which the next oldest walk (entry 13) had pinned
just before as it moved down to its leaf. That walk's find lay under the
descent and would have dropped the pin, but it was offered only in cycles
in which no other walk held the lock of set 0. Five other walks of the set
took the lock in turn and were woken every 64 cycles, and every pass of
the descent moved the round robin to entry 15, so the turn restarted from
the lowest entries and never reached entry 13. The descent then passed for
ever.

Commit aa25faa offers a find below a running descent's target without the
set lock (design specification, section 5.2). The run passes with it, as do
seeds 1 to 20 of ``+test=links``, and it is a registered bench run.

A trial that instead kept the round robin's place across the descent's
slots did not end the hang, and was not kept:

.. code-block:: text

   change                                 links seed 5                            node rate
   none (4fba639)                         stops at cycle 22,681, 14 unanswered   127
   round robin kept across descent slots  stops at cycle 53,416, two descents    125
                                          in set 0, each with a pinning walk
                                          held back by the lock
   find under a descent without the lock  passes                                 127
   (aa25faa)

4. Before and after
===================

.. code-block:: text

   figure                              a983c26         4d6e42e (rule M13)
   +test=evict +seed=49                hangs           passes
   seeded runs passing                 280 of 280      679 of 680
                                       (seeds 13-40)   (seeds 13-80)
   nodes per kcycle, workload          153             158
   worst hit latency                   7               7

5. Not run or not checked
=========================

Rule M13 bounds the steps of the oldest walk but not its waits. The three
races and the three waits without a bound of the design specification,
section 5.3, are not excluded, and no bench run has shown one. The seeded
runs of commit 4d6e42e ran without the walk's assertions, and
``+test=progress`` does not reproduce the two-sided livelock of seed 49.
