.. ===========================================================================
.. t7_walk_split.rst
.. Trials T7 and T9, the walk pipeline after its decision split, placed
.. ===========================================================================

=====================================================
Trials T7 and T9: the walk pipeline after the split
=====================================================

1. Run
======

Trial T7 synthesised and placed the walk pipeline RTL after the decision
split (commit 9abd5b2 of the walk work, merged to main as the RTL of this
record) on the flow of commit 3963b1d, at eight threads, with ``make place
image`` from a copy of the sources in a build folder of its own. It took
46 minutes, with a peak of 8.9 GB.

The split moves the walk's choices into a decide stage at edge 6, which
reads only registers that the copy stage loads at edge 5, and writes the
walk's tables from registers at edge 7 (design specification, sections
5.2 and 10.2). On the synthesised netlist at SS, with no wires, the walk's
worst endpoint rose from -687 ps to +162 ps and the netlist met timing
(WNS 0, the tag lookup worst at +29 ps). Before the split (commit 1567971)
3,327 walk endpoints failed, nearly all written by the single decision
stage of about 1.8 ns. At commit a983c26, which adds rule M12 to the split,
every walk endpoint has at least +198 ps against the 150 ps then kept for
wires, and the block has no failing endpoint.

Two units whose RTL did not change moved between these syntheses. The
writeback buffer's worst path, from the ``dram_wr_ready`` port through six
gates, read +318 ps against +342 ps at commit 1567971 (+328 ps in two other
runs of the change), and the hash unit's worst path, from the walk's
staging register, +487 ps against +480 ps (+442 ps in one run before its
pad test was formed ahead of the head select). Synthesis of unchanged
logic moves by up to about 50 ps between runs.

2. Placement
============

The table compares T7 with trial T6 (the walk pipeline before the split)
and trial T5 (the frozen netlist), all in the frozen outline of 661.50 x
132.30 um.

.. code-block:: text

   figure                          T5 (frozen)     T6 (5936aef)    T7 (split)
   cells after synthesis           118,195         194,158         198,621
   starting utilisation            52.9%           64.8%           65.6%
   cells after placement           125,308         207,900         212,095
   placed utilisation              54.7%           68.3%           68.9%
   setup WNS, SS, ideal clocks     -12.9 ps        -1,367.1 ps     -431.2 ps
   setup TNS                       -0.36 ns        -13,793 ns      -3,758 ns
   route overflow, estimate        7,856           392,567         412,994

Placement's repair took the slow corner from -1,295.4 ps to -431.2 ps.
Of the endpoints that still fail, 8,521 are in the tag lookup and 4,407
in the walk; the frontend (228), hash unit (464), node banks (174), path
table (51) and top (63) fail by 160 to 330 ps, although each had 170 to
460 ps to spare at synthesis. The worst path families, read from the
legalised database with placement parasitics:

.. code-block:: text

   count   worst (ps)  family
    3,781  -430.8      tag_lookup.op_sets -> tag_lookup.child_n[set][bit]
    1,637  -387.4      tag_lookup.op_sets -> tag_lookup.count_n[set][bit]
    2,048  -421.8      tag_lookup.op_sets -> dirty_n, used_n, valid_n, reserved_n
        1  -431.2      tag_lookup.s0_set -> tag_lookup.summary0.macro/we_in
      411  -401.4      tag_lookup.tags[*].sram.macro/rd_out -> tag_lookup.count_n
      384  -423.7      walk.d_node -> walk.node[walk][bit]
      512  -401.4      walk.d_node -> walk.partner[walk][bit]
       53  -422.3      walk.pick -> walk.slot_op
       46  -407.5      node_banks.s3 -> walk.state

The tag lookup's walk operation reads its set's row of status and child
bits through a 128-way AND-OR tree and writes the new row back into the
flops of that set in the same cycle, and the worst path from the lookup's
set number reaches a summary macro's write enable through a 128-way read
and five wire buffers in series (about 230 ps of wire). The walk's write
stage fans each decided field out to the 16 walk contexts. Both meet
timing without wires, and both lose about 400 ps to the distances of a
placement at 69% in which the design's estimate of global routing
overflows 50 times more than the frozen netlist's did.

3. Diagnosis
============

The decision split removed the walk's logic-depth problem: T7 misses by
431 ps where T6 missed by 1,367 ps, and the walk's failures no longer
lead. What remains is size. The walk pipeline netlist has 198,621 cells
against 118,195 for the frozen netlist and the corrected estimate of about
130,000, with the walk at 56,795 cells (7,516 um2) and the tag lookup at
49,112 (8,467 um2), and the frozen outline keeps the die of the freeze.
The overflow estimate is 35,422 in the north band, where the tag lookup,
the frontend and the hash unit stand, and 15,879 vertically in the data
row's channels, which the walk in the south band and the tag lookup in
the north band cross. Placement spreads the logic of every unit over
longer distances, and paths that had several hundred ps to spare at
synthesis now fail.

Two changes follow from the record. The tag lookup's read-modify-write
of its status arrays must be split over two cycles with forwarding, so
that no cycle both reads through the 128-way tree and writes the 128 sets,
and its macro enables must come from registers. The size of the walk pipeline and of
the tag lookup's child bits must come down towards the estimate, which
is a change to the plan (16 walk contexts, a child bit per cached child
for the descents' hint) and needs its own review.

4. Trial T9: the tag lookup's two-cycle update and rule M13
===========================================================

Two changes followed from T7 and from a livelock found in seeded bench
runs. The tag lookup reads a walk operation's row a cycle ahead and writes
the 128 sets from registers, and its macro enables no longer wait for a
128-way read (commit 6842418; every tag lookup endpoint +344 ps at
synthesis, against +29 ps). Rule M13 orders walks by age, so that no
descent starts on a node that an older walk has passed, which ends the
livelock of two walks whose descents evict each other's paths over one set
(commit d262d2c, reviewed as findings W23 to W30; ``+test=evict +seed=49``
and ``+test=links +seed=62`` pass, 679 of 680 runs of seeds 13 to 80, 158
nodes per kcycle). Trial T9 placed the two together (commit 2c58a2e) on
the flow of 5d8a4ef.

.. code-block:: text

   figure                          T7 (9abd5b2)    T9 (2c58a2e)
   cells after synthesis           198,621         214,368
   walk, tag lookup cells          56,795, 49,112  70,896, 51,312
   starting utilisation            65.6%           67.7%
   setup WNS before repair         -1,295.4 ps     -970.2 ps
   setup WNS after repair          -431.2 ps       -471.8 ps
   setup TNS after repair          -3,758 ns       -556 ns
   failing endpoints after repair  13,975          5,691
   worst endpoint                  tag_lookup.     tag_lookup.
                                   child_n         op_read

The tag lookup's change cut the failing endpoints to less than half and
the negative slack summed over endpoints to a seventh, but the worst path
moved to the new read register (``op_read``), still a 128-way read across
the status flops' area. Placement's repair then stopped on the placement
limit:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.
   Error: place.tcl, 56 RSZ-0025

Rule M13 added 14,000 cells to the walk, and the netlist starts 2.1 points
closer to the 70% limit. Neither change is in the RTL of main, because the
CI flow would stop on this error; both stay in the history (merged without
their files in d287b66), and the livelock stays a known weakness. The
size of the walk and of the tag lookup is the first item, ahead of either.

5. Synthesis of the two-cycle update and of rule M13
====================================================

Commit a95c7e5 holds the RTL of the tag lookup's two-cycle update. In its
synthesised netlist every tag lookup endpoint has at least +344 ps (9,611
endpoints, none below +300 ps), against +29 ps and 8,517 endpoints below
+300 ps at commit 9abd5b2. The unit grows from 49,066 to 51,262 cells. The
twelve bench runs and seeds 13 to 40 of ten of them give logs identical to
those of commit 9abd5b2 apart from wall time, so the change moves no event
that the testbench records. The table gives the worst setup slack of each
unit in both netlists (``make synth``, slow corner, no wires).

.. code-block:: text

   unit              9abd5b2      a95c7e5
   tag_lookup        +29 ps       +344 ps
   walk              +162 ps      +164 ps
   node_banks        +173 ps      +156 ps
   writeback         +328 ps      +335 ps
   dram_if           +335 ps      +322 ps
   mie (top level)   +359 ps      +373 ps
   pad_port          +384 ps      +384 ps
   frontend          +407 ps      +409 ps
   hash_unit         +442 ps      +485 ps
   path_table        +462 ps      +460 ps
   registers         +744 ps      +743 ps

The node banks, the DRAM interface and the path table lost 2 to 17 ps on
paths whose RTL did not change (the node banks' write-data register into
the counter adder, and ``dram_peer_up`` through the top level into the DRAM
interface's accepted flags). The node banks' netlist came out 473 cells
smaller from the same RTL, so these figures show the variation of about
50 ps between synthesis runs of section 1.

With rule M13 (commit 4d6e42e) the walk's worst endpoint, a clock gate
enable reached from the walk state, has +186 ps, and the registered
compare of the kept ways has +395 ps or more. A trial that also limited
the pin drop of a find at a count of 15 to a descent's subtree (commit
4df2677) left +103 ps on the write stage and was taken out (review finding
W28).

6. Not run or not checked
=========================

T7 stopped after placement. Its placed database passed the floorplan and
scan check (16 chains) and ``signoff run --early`` (placement, exceptions,
constrained and sdc). No clock tree or routing was run on it. The overflow
figures are those of the placement stage's global-route estimate with no
congestion iterations, not of the route stage.
T9 stopped in placement's setup repair, so it wrote no placed database.
