.. ===========================================================================
.. spec.rst
.. Design specification of the memory integrity engine
.. ===========================================================================

=================================================
Memory Integrity Engine: Design Specification
=================================================

1. Design
=========

The memory integrity engine keeps an 8-ary counter tree over one DDR5-6400
channel and answers one counter lookup per ``core_clk`` cycle at 850 MHz. It
is a flat hardened block, ``mie``, placed once per channel. The ports,
protocols, register map, node format and the outcome of colliding requests
are given in the interface specification, which this document does not
repeat. This document gives the internal organisation that the RTL follows.

The tree, its node format and its MAC are those of the interface
specification, section 5. Level 0 (eight root counters) and the written
flags of levels 1 and 2 (8 and 64 bits) are held in flops. The elision
summary holds one written bit for each level-5 node. Nodes of levels 1 to 9
are cached on chip in a 4-way node cache of 512 nodes.

2. Units
========

The RTL has one module per file. The units and their jobs are listed below.

.. table:: Units

   ====================  ====================================================
   Module                Function
   ====================  ====================================================
   mie                   Top level, reset synchronisers, start-up sequencer
   mie_frontend          Request input register, registered ready and slot
                         booking, response queue, replay injection
   mie_path_table        16 entries of parked or walking requests, compare of
                         each new request against every entry and the two
                         requests ahead, order of parked requests
   mie_tag_lookup        Tag and summary SRAMs, valid, dirty, reserved,
                         cached-child count and recently-used flops, 4-way
                         compare, elision decode, level-1 and level-2 flags
   mie_node_banks        8 banks of two 64x256 SRAMs, row drive, 512-bit
                         gather, centre register, forwarding, counter select
                         and increment, 4-entry write buffer, background
                         access of idle banks
   mie_walk              Walk sequencer: probe, victim choice, fetch,
                         instantiation, fill, eviction, replay, failure
   mie_writeback         8-node writeback buffer, MAC signing, DRAM writes
                         until done, service of fetches of buffered nodes
   mie_dram_if           South port, read tags, beat intake, write beats,
                         link pair
   mie_hash_unit         Key powers, block distribution, lane combine, pad
                         XOR, MAC compare
   mie_hash_lane         One GF(2^64) multiply-accumulate step per cycle
   mie_pad_port          East port, credits, link pair, 16-entry pad buffer
   mie_apb_regs          APB slave, key and base registers, crossings
   mie_sram_64x256,      SRAM wrappers
   mie_sram_128x64,
   mie_sram_256x64
   mie_clock_gate        Kit clock gate with scan enable
   mie_sync,             Two-flop synchronisers of a signal and of a reset
   mie_reset_sync
   ====================  ====================================================

3. Node cache
=============

3.1 Organisation
----------------

The cache has 128 sets of 4 ways. A leaf (level 9) node n is placed in set
``n[6:0]``. A node n of level k from 1 to 8 is placed in set
``{k[1:0], n[4:0]}``. With this index at most three nodes of one path share
a set: the leaf, and two interior levels whose numbers are equal modulo 4.
Random addresses and the all-zero path behave alike.

Bank b holds the sets with ``set[2:0] = b`` at row ``{set[6:3], way}``, so
consecutive leaves fall in different banks. Macro 2b holds half 0 and macro
2b+1 half 1 of each node in bank b.

Each way has a 32-bit tag, ``{level[3:0], node[26:0]}``, held in the tag
SRAMs (macro w holds ways 2w and 2w+1 of each set). The tags are written once
per fill. The state that changes on a hit or a walk step is held in flops for
every way: valid, dirty, reserved (a fill is in flight), a cached-child count
of 0 to 8, and a recently-used bit. A way hits only when it is valid and its
tag matches.

3.2 Inclusion
-------------

A node is cached only while its parent is cached, and the root is always on
chip. A fetched node is therefore always verified against a trusted parent,
and a dirty victim always finds its parent on chip to take the counter
increment. The cached-child count of a node counts its children that are
cached or reserved. The walk raises the parent's count in the same step that
reserves a way for a child, and lowers it when the child is evicted or its
fill fails. A node with a nonzero count is never a victim.

3.3 Victim choice
-----------------

The walk chooses a victim in the target set in this order: an invalid way
that is not reserved; then the least recently used valid way with a zero
child count that is not reserved. When every way has children, the walk
evicts descendants of the least recently used way first: it probes that
way's children, descends to a cached descendant without children, evicts
it, and repeats. This needs no fetch, and the descent is at most eight
levels deep. A way that is reserved, or whose child count includes a
reserved child, is skipped, and the walk waits for that fill to end.

A victim is invalidated in a booked cycle and read out only when no lookup in
stages 2 to 6 holds its set and way and the write buffer holds no half of
it. A clean victim is dropped. A dirty victim is copied into a writeback
buffer entry, its parent's counter for it is incremented in the cache and the
parent is marked dirty, all in the step that invalidates it. The buffer entry
holds the node's address from that step, so a walk that needs the node finds
it there (section 5.4).

4. Lookup pipeline
==================

4.1 Stages
----------

Lookups own the SRAM ports. An accepted request never waits, so every hit
responds at the same latency. Edge 0 is the edge at which ``fe_req_valid``
and ``fe_req_ready`` are both high.

.. table:: Pipeline stages

   =====  ====================================================================
   Edge   Registered result
   =====  ====================================================================
   0      Request in the input register
   1      Window check, line index, leaf set; tag SRAMs and summary SRAM
          capture the set and the level-3 word; path-table compare against
          every entry and the two requests ahead
   2      4-way compare, hit way, elision decode of levels 1 to 5, park decision
   3      The hit bank's two SRAMs capture the row address, driven along the
          row from the centre
   4      Each half-row's gather register takes the bank's 512 bits
   5      Centre register holds the node, with the newest copy of each half
          from the write buffer and from updates in stages 3 to 6
   6      Counter selected and incremented for a write; response register
          loaded; the updated half enters the write buffer
   7      Response taken by the front end at the latest
   =====  ====================================================================

A request that is outside the window, or whose path the level-1, level-2 or
summary flags show as never written and that is a read, is answered at the
same latency with status OUT_OF_WINDOW or ELIDED and touches no bank. A
request that misses, or that must wait behind an earlier request, parks in
the path table at edge 2 and leaves the pipeline.

4.2 Forwarding and the write buffer
-----------------------------------

A write hit produces one updated half at edge 6. The half waits in a
four-entry write buffer at the centre and is written to its bank in a cycle
in which no lookup uses that bank. Every lookup takes the newest copy of each
half of its node from the write buffer and from the updates of the requests
in stages 3 to 6, for reads and writes alike, so writes that follow writes
to one node, in any line, see each other. When the buffer holds three
entries, the next cycle is booked so that a drain is certain.

4.3 Booked cycles
-----------------

The walk's tag and summary accesses, replays and write buffer drains need
cycles without a lookup. Such a cycle is booked one cycle ahead by holding
the registered ``fe_req_ready`` low, so no compare result reaches a port in
the same cycle. ``fe_req_ready`` is also low unless the response queue and
the path table have room for every request that is accepted but not yet
answered.

5. Misses and the walk
======================

5.1 Path table
--------------

The path table holds 16 requests. A request parks when its leaf is not
cached, when its leaf matches an entry, or when one of the two requests
accepted just ahead of it has the same leaf and parked. Requests to one leaf
are kept in acceptance order. The first request of a leaf starts a walk; the
others wait for it.

5.2 Walk
--------

One walk sequencer serves all walks, one step at a time, so each step sees
the cache, the flags and the writeback buffer as the previous step left
them. A step that needs the tag or summary SRAMs books a cycle. DRAM fetches
of different walks overlap; the walk of one request has at most one fetch in
flight, and fetches a level only after its parent is verified.

The walk first finds the deepest cached ancestor of the leaf by probing
upwards from level 8. It then handles each missing level top-down:

1. The node is written when its written flag is set (levels 1 to 5, from the
   level-1 and level-2 flops and the summary word), or, for levels 6 to 9,
   when its counter in the parent is nonzero or it is in the writeback
   buffer.
2. A node in the writeback buffer is copied back into the cache from the
   buffer, clean, once the buffer entry holds its data.
3. A written node is fetched. The walk chooses and reserves a way, writes its
   tag, raises the parent's child count, and sends the DRAM read and the pad
   request with one tag, the walk's own. Both beats are written into the
   reserved way as they arrive, then the node is read back and hashed. A node
   whose MAC matches becomes valid and clean.
4. A node that is not written ends a read's walk: every read waiting on it is
   answered ELIDED with counter 0. A write instantiates it as a new dirty node
   with zero counters, sets its written flag (the summary bit for levels 3 to
   5 is set when the level-5 node is instantiated) and goes on.

When the leaf is cached, the walk's requests replay through the lookup
pipeline in booked cycles, in acceptance order, and are answered there.

5.3 Failure
-----------

A walk whose fetched node fails verification fills nothing. It frees the
reserved way, lowers the parent's count, answers every request waiting on its
leaf with INTEGRITY_FAIL, frees their entries and latches the node address for
APB.

5.4 Walks that meet
-------------------

Before a step fetches or instantiates a node, it compares the node with the
node in flight of every other walk. A step that meets a fetch of the same
node waits until that fetch ends, then probes again. A step whose node is in
the writeback buffer takes it from there. Because the sequencer is serial,
two walks can never instantiate one node.

6. Writeback
============

The writeback buffer holds 8 nodes. An entry is allocated, with the node's
address, in the step that invalidates a dirty victim. The node's data is read
out of its bank once no lookup holds it, the pad is requested with the
incremented parent counter and the entry's own tag, the hash unit signs the
node, and the two halves are written to DRAM, each with its own 32-byte
address. The entry is freed when ``dram_wr_done`` has been seen for both
beats. While the south port is down, sent beats without their done are sent
again once the port is up. A victim that finds the buffer full waits.

7. Hash unit
============

A node's MAC uses the eight counters as 64-bit blocks. Lane j of
``HASH_LANES`` takes blocks j, j+L, j+2L and so on, with Horner steps
``acc = (acc xor c) * P``. P is K^L for every step but the lane's last, and
K^(8-i) for its last block i, so the lane results combine by xor. The key
powers are computed once at key load by the lane multipliers. A node takes
``ceil(8 / HASH_LANES)`` cycles, and a new node starts every such period.
The pad is needed only at the final xor, so a node starts hashing before its
pad arrives. Pad tags 0 to 15 belong to walks (one per path-table entry) and
16 to 23 to writeback entries, so no tag aliases.

8. Clocks, resets and modes
===========================

.. table:: Modes

   ======  ==================  ========================  =============
   Mode    core_clk            apb_clk                   Case analysis
   ======  ==================  ========================  =============
   func    1.176 ns (850 MHz)  10 ns, asynchronous       scan_en = 0
   shift   10 ns               10 ns                     scan_en = 1
   ======  ==================  ========================  =============

Uncertainty is 35 ps for setup and 8 ps for hold, with 5% derates on cells
and nets and 10% on the three SRAM macros, which have a typical view only.
Each reset enters through a two-flop synchroniser in its own domain. After a
core reset the start-up sequencer waits for the configuration copy, loads
the key into the hash unit, clears the 512 summary words (256 cycles, both
macros in parallel) and then raises the link-up outputs. The tag SRAMs need
no clearing, because every way's valid flop is reset.

Full scan uses 16 chains, 15 in the ``core_clk`` domain and one in the
``apb_clk`` domain. Clock gates are kit ICG cells whose test enable is
``scan_en``.
