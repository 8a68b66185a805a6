.. ===========================================================================
.. b_stream_drain.rst
.. Streaming misses and the drain of parked requests
.. ===========================================================================

=================================================
Bench runs: streaming misses and the drain
=================================================

1. Runs
=======

``+test=stream_rate`` writes one line in each of 768 consecutive leaves of a
region aligned to 2^18 lines, then offers lines 0 to 3,583 of the region in
address order, one write in three, with DRAM reads of 6 to 20 cycles, pads
of 4 to 12 cycles and every ready and credit given. Each of the 448 leaves
of the stream is off chip, and seven of its eight requests park behind the
first. The test counts the accepted requests and the fetched and
written-back nodes from the first offer to the acceptance of the last
request, and fails under 156 lookups or 40 nodes per kcycle.

The cycle account below was counted by a scratch copy of the bench that
was not committed, over the same window, on seed 1. The first column is
commit fc708a3 (the drain of section 5.1 of the design specification as it
was), the second commit 399d1d8. The RTL of 6fea9b1, before the drain, was
run on the same bench for comparison.

2. Cycle account
================

The table gives the cycles of the stream per leaf and the reasons for
which ``fe_req_ready`` was low.

.. code-block:: text

   per leaf of 448, seed 1                            fc708a3   399d1d8   6fea9b1
   cycles                                             56.1      53.7      50.4
   requests accepted                                  8.0       8.0       8.0
   ready low, path table full                         34.1      31.9      -
   ready low, drain                                   7.3       7.6       -
   ready low, walk slot granted                       5.6       5.3       -
   ready low, walk answer waiting                     1.1       0.9       -
   walk slot requests held back by a drain            2.0       0.1       -
   first request of a leaf to its leaf DRAM read      60.2      -         56.3
   first request of a leaf to the walk's retire       107.1     102.7     -
   first request of a leaf to its first response      101.2     -         94.5
   lookups per kcycle                                 142.5     149.0     158.8
   nodes per kcycle                                   36.5      38.1      40.6

The path table holds two leaves of the stream, so the rate is set by the
time from a leaf's first request to the end of its drain. On fc708a3 a
drain held back every walk slot for its k + 2 cycles, so a walk of the
other leaf in the table waited on average 2.0 cycles per leaf. Commit
399d1d8 grants walk slots other than replays ahead of the drain's replays,
which gave 149.0 lookups per kcycle on seed 1 and 147.0 to 149.0 on seeds
1 to 8. Two more trials were run and not taken: a walk answer taken
beside a lookup result into two queue entries (148.4, 147.7, 148.1 on
seeds 1 to 3, no gain), and drain replays left out of the requests that
may park (no change in any count). A third, the drain's first replay taken
in the cycle in which the drain starts (commit 0099376), is described in
section 3.

3. Bound of a drain within the interface rules
==============================================

Once the first response of a leaf is valid, every request of the leaf
accepted later must hit and follow the parked requests of its line
(interface specification, section 3.2). A request accepted during a drain
may be of any line of the leaf, and ``fe_req_ready`` cannot depend on the
address offered, so the front end must stay closed until the last parked
request of the leaf is in stage 0. Two thirds of the leaves of the stream
are read first, and their walk answers that read through the result port
in the cycle in which the drain starts, so the drain's k replays and the
cycle of the slot register, k + 1 cycles, close the front end whatever the
order of the replays. Taking the first replay in the cycle of the answer
saves at most that one cycle per drain, 409 cycles of 24,041 on seed 1, or
at most 151.6 lookups per kcycle. Commit 0099376 took it and gave 147.9 to
149.8 lookups and 38.1 to 38.5 nodes per kcycle on seeds 1 to 8, with the
node rate at 128.64 over 200 pools, but its synthesised netlist failed
setup by 207.3 ps into the tag lookup's set copy, on a path from the
walk's forced-status flops through the answer choice and the drain's
take, so commit 2d020b8 reverted it. The rest of the gap to 156 is the
walk's own time from a leaf's first request to its answer, about 100
cycles, of which about 50 are walk slots in flight. 6fea9b1 reached 158.8
because it accepted requests while the parked ones replayed, which
answered some requests after the first response behind those replays.

4. Synthesis timing
===================

The table gives the worst setup slack of the changed paths in the
synthesised netlists of the two commits (``make synth``, timed by OpenSTA
at SS with no wires, functional mode).

.. code-block:: text

   endpoints                                          588867a   399d1d8
   whole block                                        +121.2    +108.3 ps
   walk registers (grant into a walk's state)         +135.6    +108.3 ps
   front end registers                                +353.9    +328.7 ps
   path table registers                               +364.3    +381.0 ps
   fe_req_ready register                              +246.0    +276.2 ps
   tag lookup's set copy from the path table          +159.3    +219.6 ps

The walk's worst path is in both the grant from the node banks' booking
through the front end into a walk's state register. Its four cells in the
front end take about 110 ps on both, and the difference lies in the node
banks and the walk, which synthesis mapped differently. Both leave less than the 150 ps that the design
specification, section 10.2, keeps for wires on a walk path.

5. Not run or not checked
=========================

Coverage, the mutant draw, ``make model`` and the four-state check were not
run on 399d1d8. No placement ran on it. The pipeline model still does not
model the drain.
