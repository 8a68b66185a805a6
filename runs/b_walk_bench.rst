.. ===========================================================================
.. b_walk_bench.rst
.. Bench runs of the walk pipeline, node rate and cover
.. ===========================================================================

====================================================
Bench runs: node rate and cover of the walk pipeline
====================================================

1. Runs
=======

The node rate is measured by ``+test=workload`` in its miss phase, on the
workload that the interface specification, section 9, defines (DRAM latency
4 to 12 cycles, pads 4 to 10 cycles). The same run gives the lookup rate
and the worst hit latency. Each figure below is that of the bench at the
named commit, with the bench's default seed unless a seed is named.

2. Node rate by commit
======================

The table gives the workload's node rate at each change of the walk that
moved it.

.. code-block:: text

   commit    change                                                 nodes per kcycle
   before    single walk sequencer, two hash lanes                  21
   778e603   walk pipeline with a child bit per child of each way   155
   5936aef   choice of the next slot registered a cycle ahead       150
   2896c00   waiting event chosen a cycle ahead                     148
   a983c26   decision split into a decide and a write stage,        153
             rule M12
   4d6e42e   rule M13, the age order of the walks                   158
   1aeb9aa   no child bits, every descent pass probes all eight     127 (seeds 1 to 12: 127.75 on average)
   58c2acf   eldest walk first in the slot, event, DRAM read and    137
             pad choices
   b5aa74f   eldest walk ahead of the round robin, event, DRAM      124 (seeds 1 to 12: 123.08, 1 to 48: 125.40)
             read and pad choices oldest first in the age order
   2b8a590   answer and bank-write choices oldest first             131 (seeds 1 to 12: 126.25)
   1aa64f3   a fetched beat waits behind at most one zero or        131 (seeds 1 to 48: 127.90)
             copy half
   f1c64fc   holder of the eldest walk's set favoured in its        127 (seeds 1 to 12: 124.75, 1 to 48: 127.69)
             place, not kept (review findings N1 and N2)
   a012145   f1c64fc taken out                                      131
   0b472ca   a candidate that loads is left out of the next         126.71 over 200 pools
             choice
   a2ce90f   evict allowance given back at edge 2 by a slot         128.37 over 200 pools
             that frees no dirty way

The split into a decide and a write stage adds no cycle to a walk step.
Without the child bits a pass over a node with two cached children takes
nine slots where it took three (review finding C1). The eldest-first
choices of 58c2acf left the owner that the oldest walk waits on without a
bound (review finding E1), so the event, DRAM read and pad choices take the
oldest walk first in the age order instead, at 124. The answer and
bank-write choices in the same order raised it to 131 on the registered
seed. The seeds of one commit spread by about 6 to 8 per kcycle, so the
changes from b5aa74f on are within that spread.

3. Trials not kept
==================

Each trial below changed the walk on a copy, ran the workload, and was
taken out.

.. code-block:: text

   trial                                                     nodes per kcycle     finding
   spare register behind the walk's bank write request       153 -> 144 (any      W11
   register, fill beats in consecutive cycles                write), 145 (second
                                                             beat of a fetch only)
   replay hand-off refused while any walk waits on the       151                  W24
   leaf's set
   round robin's place kept across a descent's slots         127 -> 125           (runs/b_walk_progress.rst)
   eldest walk first in the answer and bank-write choices    137 -> 121           E1
   (on 58c2acf)

4. Node rate over many pools
============================

The bench's default seed draws one pool of 256 leaves, and single pools
range from about 113 to 130 nodes per kcycle, so a change of one or two per
kcycle is judged over many pools. A scratch copy of the bench, not
committed, ran the workload of the interface specification, section 9, on
a freshly reset engine for each of seeds 1 to 60, each seed drawing its own
base leaf B. Every leaf was written once, requests then came in every cycle
(one write in three) for 3,000 cycles, and nodes fetched and written back
were counted over the next 40,000 cycles. Every run passed its checks. The
paired difference is taken per seed against commit e823e9d.

.. code-block:: text

   RTL                                             mean    std. error   paired difference   higher on
   d4f2646, lowest index first, no eldest walk     124.21  0.40         +0.82 (0.27)        39 of 60
   58c2acf, eldest walk first, else lowest index   122.76  0.36         -0.62 (0.24)        22 of 60
   e823e9d, oldest first in the age order          123.38  0.36         -                   -

Trials on e823e9d changed one choice on a copy and were not kept, because
none raised the mean by more than its standard error.

.. code-block:: text

   trial                                                          mean    paired difference   higher on
   eldest walk first, then a round robin from the walk after      123.04  -0.34 (0.24)        24 of 60
   the last grant, in the event, DRAM read, pad, answer and
   bank-write choices
   round robin alone in those five choices                        123.17  -0.21 (0.28)        29 of 60
   lowest index first in those five choices                       123.11  -0.27 (0.24)        26 of 60
   events of hash results, fills and failures ahead of wakes      123.08  -0.30 (0.24)        24 of 60
   slots other than finds and probes ahead in the round robin     123.36  -0.02 (0.28)        32 of 60
   slot choice without the eldest walk ahead of the round robin   123.61  +0.23 (0.26)        35 of 60
   eldest walk ahead of the round robin only after 8 cycles       123.65  +0.27 (0.25)        36 of 60
   ready without a pick
   fetched beats ahead of every zero or copy half                 123.27  -0.11 (0.16)        17 of 60
   an event holds back a slot after 2 cycles, not 8               114.68  -8.71 (0.23)        0 of 60
   an event holds back a slot after 4 cycles                      120.59  -2.79 (0.22)        3 of 60
   an event holds back a slot after 16 cycles                     123.16  -0.22 (0.27)        28 of 60

No order of the choices among walks moved the mean by more than 0.4 per
kcycle, so the node rate of this workload is not set by those orders. A
cycle taken from the walk slots costs rate, as the earlier holds of a
waiting event show, and a later hold gains nothing. The 137 of 58c2acf and
the 127 of 1aeb9aa in section 2 are figures of one pool. The target of 127
as a mean over pools was not reached, and the choices of e823e9d are kept. On
e823e9d the twelve bench runs pass, and so do seeds 1 to 24 of
``+test=random`` and of ``+test=descent,meet,fail_once,held,progress,copy,nested``.

5. Cover of the walk pipeline by commit
=======================================

The walk pipeline's bench was merged at commit b4b6bc2. All twelve bench
runs passed, and ``+test=descent,meet,fail_once`` held the directed tests
of rules M7, M8 and M9. On the single-sequencer RTL, which lacks rules M7
and M9, ``+test=descent`` and ``+test=fail_once`` failed: a read under a
descent was not answered within 3,000 cycles while a write stream went
on, and two fetches of one failing node were counted twice. The RTL had
first failed every run as Yosys reads it, because the tag lookup wrote
through variable part-selects, and passed once they became constant
selects (commit 2197b64). Ten of the runs passed with seeds 13 to 40 on the
last four RTL commits of the walk pipeline.

.. code-block:: text

   figure                            b4b6bc2          a983c26          4d6e42e
   twelve bench runs                 pass             pass             pass
   lookups per kcycle                984              984              984
   worst hit latency                 7                7                7
   nodes per kcycle                  148              153              158
   hash unit busy, miss phase        44.4%            -                -
   +test=stream, lookups and nodes   158 and 40       -                -
   coverage, lines and branches      99.4%, 98.9%     not run          -
   main mutant draw                  24 of 30         not run          -
                                     (80% against 85%)
   seeded runs                       seeds 13 to 40   280 of 280       679 of 680
                                     of ten runs      (seeds 13-40)    (seeds 13-80)
   make model                        8 runs pass      8 runs pass      10 runs (with the
                                                                       progress and
                                                                       livelock runs)
   synthesis, worst walk endpoint    -                +198 ps          +186 ps

A dash marks a figure that this record does not give. The control
mutant draw passed on b4b6bc2. The seeded runs of a983c26 had the walk's
assertions compiled in, and those of 4d6e42e did not. The seeded results
are in runs/b_walk_progress.rst, and the synthesis figures in
runs/t7_walk_split.rst.

6. Leaf query test
==================

``+test=query`` was written on the single-sequencer RTL for the path
table's leaf query and its bypass of an entry written in the cycle of the
compare. A walk answers eight parked reads of a never-written leaf ELIDED
while a read of a written leaf that is off chip parks in the entry that the
first replay freed, one cycle later in each of 40 trials. With the bypass
removed from a copy of that RTL, 20 of the 40 trials failed in each of five
seeds (the read answered ELIDED), and the other runs passed. The walk
pipeline finds the next request of a leaf by its order mask and has no
leaf query, and the test checks the same outcome on it.

7. Drain of parked requests
===========================

Requests to a leaf that came back on chip waited behind replays of earlier
requests to it. Each later request of the leaf had its own walk start in
the replay state when the request ahead freed its entry, which took about
six cycles a request, and every request to the leaf accepted meanwhile
parked behind them. With a request to the leaf in every fourth cycle the
chain did not empty. A scratch directed stimulus of the defect's input
(leaf L off chip, then 3,000 cycles of one request a cycle, a quarter of
them to L) gave at commit e823e9d, seed 1:

.. code-block:: text

   PROBE leafback: 486 requests after cycle 1575, 434 slow, first slow accepted 1579, last 4132

Seed 2 had 141 of 576 slow, up to 850 cycles after the fetch. At commit
46ff61b the requests behind a walk leave in a drain of the path table, one
replay in each booked cycle, and no request is accepted until it ends
(design specification, section 5.1). Seeds 1 to 4 of the same stimulus
gave no slow request (595, 591, 684 and 641 requests to L after the
fetch). The stimulus is not part of the testbench. The table gives the
bench figures before and after.

.. code-block:: text

   figure                                   e823e9d          46ff61b
   twelve bench runs                        pass             pass
   lookups per kcycle (seed 1)              984              984
   worst hit latency                        7                7
   nodes per kcycle, seed 1                 131              108
   nodes per kcycle, seeds 1 to 48          127.90           126.29
   +test=stream, lookups and nodes          157 and 40       141 and 36
   +test=stream lookups, seeds 1 to 9       157.33           141.67
   workload and random, seeds 1 to 24       not run          48 of 48 pass

The node rate changes by -1.6 per kcycle over 48 seeds with a standard
error of 1.3 on the differences, within the spread of one seed. The stream
is slower. Its 16-entry path table holds two leaves, whose walks now run
together and end together, and their drains keep ``fe_req_ready`` low for
about 18 cycles before the next 16 requests refill the table. The old
chain freed one entry about every six cycles and admitted the next leaf's
requests as it went. A trial that let a drain take at most two cycles in
three, with a request cycle after each pair, gave 149 lookups and 38 nodes
per kcycle, but it lets requests join a running drain and park, so it was
not kept.

Over 200 pools of the workload of the interface specification, section 9
(``make node-rate``), the node rate is 123.05 per kcycle at e823e9d and
123.14 at 46ff61b, with standard errors of 0.23 and 0.22, so the drain
does not change it. The figure of seed 1 alone falls from 131 to 108.

8. Slot losses and the writeback allowance
==========================================

A scratch copy of the bench, not committed, counted in every cycle of the
workload's 40,000 counted cycles what the front end took (a request, a
walk slot, a drain replay or nothing), why the walk's issue register was
not loaded, the state of every walk, the outcome of every find and descent
probe, and the cycles in which evict slots waited for writeback room. The
figures below are means of seeds 1 to 8 per 40,000 cycles, at commit
c119410 and at a2ce90f.

The path table held 14.6 of 16 entries and 14.1 walks ran, so requests
were accepted only as walks ended, and the rate followed the slots that
the walk could issue. In 4,488 cycles the registered candidate could not
load: in 2,593 it was a descent whose last probe had loaded in the cycle
before, and in 1,201 it was the eldest walk, whose slot had loaded in the
cycle before. Both are kept candidates, which the choice did not leave out
after their load, so the next cycle had no slot to issue. Evict slots also
waited for writeback room in 2,919 cycles, because every evict slot held
a unit of the writeback allowance until edge 6, while 7,787 of the 9,857
descent probes met an uncached child and the 1,278 clean ones never take an
entry (review finding C2). No rule of the design specification, section
5.3, needs either loss.

Commit 0b472ca makes the choice a second time with the loading candidate
left out, and with its descent first only if the descent still offers a
probe or bump once the loaded slot is issued, and the late load selects
between the two choices. Commit a2ce90f gives an evict slot's unit back at
edge 3 when its compare at edge 2 shows no dirty way to free, and commit 050416a
asserts that every writeback allocation finds a free entry and that the
count never falls below zero. With the allowance removed from a copy the
first assertion fails in ``+test=workload``. Commits 620aaa5 and 9ff510f
change no function. The first declares ``load_issue`` ahead of its first
use, because ``make synth`` stopped at elaboration on 0b472ca to 050416a,
and the second keeps the two one-hot choices as nets ahead of the late
select, because synthesis had moved their decode behind it.

.. code-block:: text

   figure (seeds 1 to 8, per 40,000 cycles)          c119410    a2ce90f
   nodes per kcycle                                  123.24     127.41
   cycles with a walk slot                           30,312     31,539
   cycles with a request or drain replay             2,759      2,886
   cycles with neither                               6,929      5,575
   issue cycles, candidate could not load            4,488      1,141
     of which a descent just loaded                  2,593      307
     of which the eldest walk just loaded            1,201      0
   issue cycles with no candidate                    2,849      4,250
   issue cycles held for a waiting event             342        761
   cycles with evict slots held for writeback room   2,919      705
   descent slots (probes of uncached children)       10,622     11,174
                                                     (7,787)    (8,197)
   finds                                             10,675     11,054
   finds that wait for a descent unit                1,558      1,646
   finds after a wake that wait again                1,041      1,110

The rest of the slots are largely set by the design. A quarter of all slots
are probes of uncached children, because each descent pass probes all
eight children (review finding C1), and both descent units are busy 85% of
the time, so finds that need one wait and find again when a descent ends.

The node rate over 200 pools (``make node-rate``, four at a time) and the
other figures of the bench are given in the table below.

.. code-block:: text

   figure                                     c119410          0b472ca          a2ce90f          9ff510f
   node rate, 200 pools (std. error)          123.14 (0.22)    126.71 (0.25)    128.37 (0.26)    128.37 (0.26)
   paired against c119410, 200 pools          -                +3.57 (0.32)     +5.23 (0.32)     +5.23 (0.32)
   higher on                                  -                156 of 200       174 of 200       174 of 200
   twelve bench runs                          pass             pass             pass             pass
   lookups per kcycle, worst hit latency      984, 7           984, 7           984, 7           984, 7
   nodes per kcycle, bench's one pool         108              135              133              133
   +test=stream, lookups and nodes            141 and 36       142 and 36       143 and 36       143 and 36
   +test=stream lookups, seeds 1 to 9         141.67           -                -                141.89
   seeds 1 to 24 of the three lists           -                72 of 72         72 of 72         72 of 72
   walk's worst endpoint, synthesised         +115.9 ps        -                -                +135.6 ps
   cells and area, synthesised                192,493          -                -                192,625
                                              25,366.2 um2                                       25,383.5 um2

The three lists are ``+test=random``,
``+test=descent,meet,fail_once,held,progress,copy,nested`` and
``+test=backpressure,stall,hold,refetch,drain_join``. On 9ff510f the twelve
bench runs, the 72 seeded runs and 60 pools of the workload also pass with
the assertions compiled in (``verilator --assert``). The paired figures
compare the same 200 seeds pool by pool. The synthesised figures are those
of ``make synth`` timed by OpenSTA at the slow corner with no wires in
functional mode, where no endpoint of the block fails. The worst walk
endpoint of both is the grant path into a walk's state register, below
the 150 ps that the design specification, section 10.2, keeps for wires.
On 620aaa5 it was +74.4 ps, at the candidate's one-hot register.

9. Not run or not checked
=========================

Coverage and the mutant draw were not run on the split RTL of a983c26, nor
on 0b472ca to 9ff510f, and neither was ``make model``. The pool
measurements of section 4 were not repeated with the walk's assertions
compiled in, and the trials in it were not synthesized. No placement or
route has run on 9ff510f, so the walk's slack with wires is not known.
