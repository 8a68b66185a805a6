.. ===========================================================================
.. model.rst
.. Murphi models of the walk and the lookup pipeline
.. ===========================================================================

==================================================
Memory Integrity Engine: Walk and Pipeline Models
==================================================

1. Design
=========

The walk, the path table, the write buffer and the eviction rules are
checked in two Murphi models before their RTL is final. The message model
(``model/mie_messages.m``) has one rule per message or walk step between the
lookup pipeline, the path table, the walk sequencer, the writeback buffer,
the DRAM scheduler and the AES cluster. A message that arrives when its
receiver does not expect it is an error. The pipeline model
(``model/mie_pipeline.m``) has one rule per ``core_clk`` edge and holds
stages 0 to 6, the tag, valid and dirty flops, the bank rows, the write
buffer and the path table, with only the stalls and bypasses of the lookup
pipeline as first specified and the rules of section 8 below.

Both models are run by ``make model`` with rumur on 4 threads, outside CI.
The checker is compiled with ``-O2 -mcx16``. Idle fields are undefined so
that equal states compare equal.

2. Sizes
========

Each model is cut to the smallest size at which requests collide. The table
gives the sizes of the message model.

.. table:: Message model

   ==========================  ==============================================
   Item                        Model
   ==========================  ==============================================
   Tree                        Root on chip, 2 level-1 nodes, 4 leaves
   Counters per node           2, one per half, values 0 to 2
   Lines used                  Tree lines 0, 1, 2, 4 and 6
   Cache                       2 sets of 2 ways, both level-1 nodes and one
                               leaf in set 1
   Path table                  2 requests, so at most 2 walks
   Writeback buffer            1 node
   DRAM write queue            4 beats, done in acceptance order
   Writes per run              2 (reads are unbounded)
   Tampering                   One change of one stored half per run
   South port                  Drops and comes back at any time
   ==========================  ==============================================

A second run, the writeback run, offers only tree lines 2 and 4, with two
writeback entries, three writes and counters up to 3. It reaches a node that
is evicted again while its first writeback is still in flight, which one
entry and two writes cannot reach.

DRAM returns the two beats of a read in either order, and pads return in any
order. A level-1 node is written when its written flag is set, and a leaf
when its counter in the parent is nonzero or it is in the writeback buffer,
so both elision rules of the design specification, section 5.2, are used.
The victim is any way that the rules allow, which covers every replacement
order.

The table gives the sizes of the pipeline model.

.. table:: Pipeline model

   ==========================  ==============================================
   Item                        Model
   ==========================  ==============================================
   Stages                      0 to 6, with set, way and half per stage
   Banks and sets              2 banks with 1 set each, 2 ways per set
   Leaves                      3 in set 0, 1 in set 1, one leaf not cached
   Counters per node           2, one per half, saturating at 3
   Write buffer                4 entries
   Requests per run            4 of any kind, or 10 in the stream runs
   Walk                        One at a time, with any fetch latency
   ==========================  ==============================================

The write stream offers only writes to two rows of bank 0. The read stream
offers reads of one row of bank 0 and of the uncached leaf in bank 0.

3. Properties
=============

The message model checks the properties below.

.. table:: Message model properties

   ==================  ======================================================
   Property            Check
   ==================  ======================================================
   Ownership           A node is in at most one cache way, valid or
                       reserved, and in at most one writeback entry. A node
                       being fetched is not in the writeback buffer. A node
                       is cached and buffered at once only after a refill
                       from the buffer.
   Inclusion           The parent of every valid or reserved node is valid.
                       Every child count equals the cached or reserved
                       children plus the walks that pin the node.
   Data                A response carries the counter of the last write to
                       its line. A cached node and a buffered node that is
                       not cached hold the latest counters. A node that
                       verifies holds the latest counters, and a node fails
                       only when it was tampered.
   Freshness           Every writeback signs with a parent counter above
                       every earlier one of that node.
   Order               Two requests to one line complete in acceptance order.
   Tags                No read tag or pad tag is sent while one with the
                       same tag is outstanding.
   Deadlock            From every state all parked requests can complete
                       (rumur liveness, not in the writeback run).
   Progress            No walk takes more than 12 steps (evictions, fills
                       and meets), so no walk can loop.
   ==================  ======================================================

The pipeline model checks R1, R2, R3 and R5 of the design review. A write
response must be one above the last value of its line (R1) and requests to
one line must complete in acceptance order (R2). A lookup must read a row
that holds its own node, a buffer drain must write a row that holds its
node, and a victim must be dropped or read out with its latest counters
(R3). The write buffer must never overflow, and a walk step that waits for a
bank or a booked cycle must get it within 8 cycles (R5). An accepted request
cannot wait in the model, so each hit is answered at edge 6.

Covers confirm that the checked cases occur. In the message model these are
a refill from the writeback buffer, an eviction by descent, a walk that meets
another fetch, an integrity failure with a parked request, a fetch voided
after one beat and write beats sent again after a port drop. In the pipeline
model they include forwarding from each source, a park behind a miss just
ahead, a booked replay and both kinds of victim. Covers are checked in the
two main runs only.

4. Results
==========

The runs below pass with the rules of section 8.

.. table:: Runs of make model

   ======================  ===========  =============  =========
   Run                     States       Rules fired    Time (s)
   ======================  ===========  =============  =========
   Message model           670,322      3,365,322      66
   Writeback run           3,758,325    22,933,293     139
   Pipeline model          8,130,592    22,530,158     65
   Pipeline write stream   226,844      828,212        3
   Pipeline read stream    6,592,987    21,348,154     67
   ======================  ===========  =============  =========

The whole target takes 7 minutes with compilation, and each model takes less
than 5 minutes.

5. Counterexamples of the message model
=======================================

Each counterexample below was found with the rules of the design
specification as first modelled. The table gives the failing case and the
rule that fixed it.

.. table:: Message model findings

   =====  ============================================  ===========================================
   Ref    Failing case                                  Rule
   =====  ============================================  ===========================================
   M1     A write and then a read of a never-written    The walk answers ELIDED only the reads
          line park. The walk answers every read        parked ahead of the first parked write of
          ELIDED before the write completes.            the leaf, then instantiates.
   M2     Two walks for sibling leaves both see a       Every step first checks its node. A valid
          level missing. The first instantiates it,     node is passed, and a reserved one is
          the second fills a second copy.               waited for.
   M3     A leaf shares its set with its parent. The    A walk pins its deepest cached node from
          parent has no cached child yet and is         the probe to its last replay. A pinned
          chosen as the victim for its own child.       node is never a victim.
   M4     A dirty victim is invalidated with its        The way belongs to the evicting walk, and
          address only. The next fill writes the way    the victim is read out before the first
          before the read-out, which copies the new     write of the new node.
          node's counters.
   M5     The south port drops during a fetch. The      A void fetch keeps its way, pad and tag.
          restarted walk's old pad returns to a walk    Received beats are dropped and the read
          that did not ask for it.                      is sent again once the port is up.
   M6     A walk evicts a clean victim in one step.     The eviction and the reservation of the
          Before its next step another walk fills       freed way are one step.
          the victim back into the way, again and
          again.
   M7     A walk empties a way by descent, and other    The way being emptied takes no new pin.
          walks keep filling children under it.         New walks below it wait until it is
                                                        evicted.
   M8     A walk waits on another walk's fetch. A       Walks waiting on a fetch pin the node in
          third walk evicts the node before the         the step that verifies it.
          waiting walk probes again, again and again.
   M9     A walk waits on a fetch that fails. It        Walks waiting on a fetch that fails are
          probes again, meets the next failing fetch    answered INTEGRITY_FAIL with it.
          of the same node and never ends.
   M10    A dirty leaf is evicted, copied back from     A dirty node whose writeback entry is not
          the buffer, written and evicted again         freed yet is not a victim.
          before its first writeback is done. Two
          versions of the node go to DRAM in either
          order.
   =====  ============================================  ===========================================

6. Counterexamples of the pipeline model
========================================

The table gives the failing case and the rule for each counterexample of the
pipeline model.

.. table:: Pipeline model findings

   =====  ============================================  ===========================================
   Ref    Failing case                                  Rule
   =====  ============================================  ===========================================
   P1     A write's half enters the buffer at the       Edge 5 also takes the halves drained into
          edge at which a later read captures the       the bank at the two edges before it, from
          row. It drains at the next edge, so the       a two-entry history per bank.
          read finds it neither in the row nor in
          the buffer (R1).
   P2     A write hits clean node A, and A is           A write hit sets the dirty flag at edge 2.
          invalidated as a victim before the write's
          edge 6 sets the dirty flag. A is dropped as
          clean and the increment is lost (R3).
   P3     A new request to a leaf parks while the       A replay skips the path-table and
          leaf is filled. The replay of the older       two-ahead compares.
          parked request enters one cycle behind it
          and parks behind it (R2).
   P4     Eight writes to two rows of one bank in       ``fe_req_ready`` is low when the buffer
          eleven cycles. The buffer books a cycle at    entries and the writes in stages 0 to 5,
          three entries, too late, and overflows        including one accepted at this edge, make
          (R5).                                         4 or more.
   P5     A fill waits for an idle bank while a read    The walk books cycles for its fill, its
          stream hits the same bank, for as long as     victim read-out and a victim that waits
          the stream lasts (R5).                        for the buffer.
   =====  ============================================  ===========================================

7. Decisions
============

The specification left the points below open, and the models take them as
stated. The design specification, section 11, gives where the RTL takes
them otherwise.

* The update of the request one ahead reaches the centre register at the
  same edge 5 through a bypass from its increment. The request two ahead is
  in the write buffer by then.
* A path-table entry is written one edge after the park decision, so the
  compare at edge 1 sees requests that parked three or more requests ahead.
  The two requests just ahead are covered by the ahead compare, which parks
  a request when the matching request ahead parked.
* The buffer drains the oldest entry of a bank. A walk access to an idle
  bank goes before a drain.
* The writeback buffer sends half 0 and then half 1 of a node.
* In the message model a dirty victim is read out in the step that evicts
  it. The wait for the pipeline and the buffer to clear is in the pipeline
  model.

8. Rules for the RTL
====================

The rules below were added to the specification. Each rule comes with the
directed test that shows it on the RTL. The design specification, section
11, gives how the RTL meets each rule and which are still open.

.. table:: Rules and directed tests

   =====  ================================================  =================================================
   Ref    Rule                                              Directed test
   =====  ================================================  =================================================
   M1     Elided reads stop at the first parked write.      Write X, read X and read X back-to-back on a
                                                            never-written line, each answered VERIFIED 1.
   M2     Each step checks its node's tag and valid flag    First-touch writes to two leaves with common
          before it fetches or instantiates.                ancestors, one cycle apart, then reads of both.
   M3     A walk pins its deepest cached node until its     Cold read of a leaf that shares its set with its
          last replay.                                      parent, with the other ways holding parents.
   M4     The victim's way is read out before the new       Dirty leaf evicted by a first-touch write into
          node is written into it.                          the same set, then read back.
   M5     A void fetch keeps way, pad and tag and sends     ``dram_peer_up`` dropped after one beat of a
          the read again.                                   fetch and before any beat.
   M6     Eviction and reservation are one step.            Cold walk into a full set while a stream reads
                                                            the set's victim leaf. The walk must end.
   M7     The way being emptied by descent takes no new     Eviction by descent while a stream reads a line
          pin.                                              under the way being emptied.
   M8     Walks waiting on a fetch pin its node when it     Two cold reads under one evicted node with a
          verifies.                                         third walk forcing evictions in its set.
   M9     Walks waiting on a failing fetch fail with it.    Reads of two leaves under one tampered node.
   M10    A dirty node with an unfinished writeback entry   Dirty leaf evicted, fetched from the buffer,
          is not a victim.                                  written and evicted again with
                                                            ``dram_wr_done`` held back.
   P1     Edge 5 forwards from a two-entry history of       Write A0 and, 3 cycles later, read A0 with a
          drained halves per bank.                          lookup of another bank between them.
   P2     A write hit sets the dirty flag at edge 2.        Write to clean A, then a miss in A's set that
                                                            evicts A within 4 cycles. Read A later.
   P3     A replay skips the path-table and ahead           Requests to a cold line every cycle while its
          compares.                                         fill completes. Responses in order.
   P4     Booking counts writes in stages 0 to 5 with       Same-bank write stream at full rate. No lost
          the buffer entries.                               increment, hit latency 7.
   P5     The walk books cycles for its bank accesses.      Cold read in bank b during a full-rate read
                                                            stream to bank b. The cold read completes.
   =====  ================================================  =================================================

9. Limits
=========

The message model leaves out core and APB resets, the key copy, the east
port's link pair and credits, the response queue, the summary word shared by
levels 3 to 5 and walks deeper than two levels. Two writeback entries and a
third write are checked only on two lines and without the liveness check.
Saturation at 2^56 - 1 is not reached, because the counters never pass the
number of writes.

The pipeline model has one walk at a time, no failing verification and no
elided or out-of-window requests. The front end always takes responses, and
the path table holds every request of a run. Rumur's liveness check did not
finish within five minutes at 8 million states, so the pipeline model
checks a bound of 8 cycles on every port wait of the walk instead. A write
buffer overflow needs at least eight writes and a starved walk a long
stream, so those two cases are checked only in the stream runs, with 10
requests of two kinds.
