.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ===========================================================================

===============================
Memory Integrity Engine: Review
===============================

1. Findings
===========

The plan was reviewed twice against the requirements, by working concrete
cases through it. The first review gave findings R1 to R11 and the second
gave S1 to S6. Each row below gives the failing case, its severity, the fix
now in the specification, and the test or run in this repository that covers
it. Bench runs are named by their plusargs. The state of each cover is given
in section 2.

.. table:: Findings and their cover

   =====  ==========================================  ========  ==========================================  ===============================
   Id     Failing case                                Severity  Fix                                         Cover
   =====  ==========================================  ========  ==========================================  ===============================
   R1     Two writes to one node a cycle apart: the   critical  Every lookup takes the newest copy of each  test=elision (writes to all
          second reads a stale half and undoes the              half from the write buffer and from          eight lines of a node and to
          first increment                                       stages 3 to 6                                one line, back to back);
                                                                                                             mie_pipeline model
   R2     A request just behind a first-touch write   critical  Compare with the two requests ahead at      test=elision (back-to-back
          sees no path-table entry and returns zero             edge 1 and park behind one that missed      requests to one line and to
          or starts a second walk                                                                           adjacent lines); mie_pipeline
                                                                                                             model
   R3     A hit updates a way that a walk is          critical  Invalidate the victim in a booked cycle     test=evict; mie_pipeline model
          refilling with another node                           and read it out only once stages 2 to 6
                                                                and the write buffer no longer hold it
   R4     Status bits in the tag rows race, and tag   major     Valid, dirty, child count and recently      test=evict (write hits to two
          writes cap the node rate                              used in flops; tags written once per fill   ways of one set, then eviction);
                                                                                                             FIGURE nodes_per_kcycle
   R5     Waits after acceptance break the fixed      major     Accepted requests never wait; the walk,     FIGURE hit_latency,
          latency and the lookup rate                           replays and drains book cycles ahead        FIGURE lookups_per_kcycle;
                                                                                                             mie_pipeline model
   R6     A key reused across a core reset lets an    critical  Request and acknowledge copy gated by       test=tamper (old node restored
          old node replay                                       KEY_VALID, cleared by either reset; the     after a core reset must fail);
                                                                engine stays down until a new key           test=resets
   R7     Credits and write bursts lost or doubled    critical  Link pair on each port; no transfer and     test=links; test=resets
          across a reset of one side                            zero credits while a side is down; a
                                                                32-byte address on every write beat
   R8     A failed walk leaves its parked requests    major     The failing walk answers every parked       test=tamper
          unanswered                                            request with INTEGRITY_FAIL and frees
                                                                their entries
   R9     Shift-mode budgets below the interface      minor     Interface budgets hold in both modes;       signoff run --early, both modes
          budgets                                               only scan ports take 4 ns
   R10    Levels fetched together deadlock the        major     A level is fetched only after its parent    test=evict (deep cold walks,
          south port                                            is verified; beats are written into the     out-of-order returns);
                                                                reserved way                                mie_messages model
   R11    Typical-only SRAM views need a 10% derate   minor     10% early and late on the three SRAM cells  signoff run --early (sdc)
   S1     Streaming misses take two lookup slots per  major     Open: parked requests replay through the    test=stream (figures printed);
          line, and fills need more tag cycles than             pipeline. See section 2                     listed in signoff/pending
          941 lookups leave
   S2     A node being evicted is read as elided or   critical  The writeback entry holds the node's        test=evict; mie_messages model
          refetched stale before its writeback                  address from the invalidation step, and
                                                                walks take the node from the buffer
   S3     A parent is evicted while its child's fetch critical  The parent's child count is raised in the   test=evict; mie_messages model
          is in flight                                          step that reserves the child's way
   S4     Nine nodes of one path share a 4-way set    major     Leaves indexed by node[6:0], levels 1 to 8  test=evict (all-zero paths)
                                                                by {level[1:0], node[4:0]}: at most three
                                                                of a path share a set
   S5     A scheduler that serves a read before an    critical  dram_wr_done per beat; the buffer keeps     test=evict, test=links;
          older write returns a stale node, and a               the node until done, serves fetches of it,  mie_messages model
          scheduler reset loses a write                         and resends after a link drop
   S6     Reprogramming after an APB reset alone      major     RUNNING comes from the core through a       test=apb
          replaces the key under a live tree                    synchroniser; key and base writes while
                                                                running return apb_pslverr
   =====  ==========================================  ========  ==========================================  ===============================

2. State of the cover
=====================

The state of each cover is updated as runs land. Section 2 of the README
gives the run and commit of each figure.
