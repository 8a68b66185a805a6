.. ===========================================================================
.. p1_first_placement.rst
.. Run P1, first placement of the full-size netlist
.. ===========================================================================

======================================
Run P1: first placement of the netlist
======================================

1. Run
======

Run P1 took the RTL of commit 13510c9 through synthesis, the scan flop swap,
the floorplan, the power grid and global placement, and timed the legalised
placement at SS in mode ``func`` with ideal clocks, before any timing repair.
The netlist had 163,322 cells, 23,877 of them scan flops, in 22,236 um2. The
floorplan gave a core of 94,135 um2 (52.9% utilisation) and a die of
692.6 x 138.5 um.

2. Result
=========

Timing missed the period by far more than placement can explain. The tool's
summary and the head of the worst path were as follows.

.. code-block:: text

   tns max -9260301.00
   wns max -1881.15

   Startpoint dram_if.beat_head
   Endpoint   tag_lookup.used[10][0]
     62.7 dram_if.beat_head/QN (SDFHx1_ASAP7_75t_L)
    294.8 _157988_/Y (BUFx2_ASAP7_75t_L)        fanout 10
    ...
   2990.9 tag_lookup.used[10][0]/D                44 cells
   -1881.1 slack (VIOLATED)

After repair_design and detailed placement the same run reported a WNS of
-3,992 ps and a TNS of -49,651 ns, with 177,656 gcells of global-route
overflow of the same kind as in run P2. The first 3,000 violating endpoints
before repair were all status flops of the tag lookup
(used 512, count 1,654, reserved 311, valid 306, dirty 188) or pins of the
node bank macros.

3. Cause and fix
================

The walk decided its bank write, its booking and its status update in the
cycle in which a DRAM beat reached the head of the beat queue, and applied
the status update to all 512 ways' flops in that same cycle. The path
crossed 44 cells. The fix was in the RTL (commit 99051cc). The walk's status
command is registered and applied one edge later, with forwarding into the
stage-1 status read, every walk bank write leaves from a request register,
and the beat queue shifts so that its head is always entry 0. In a
synthesis-only timing check (no wires) the worst slack moved from -295 ps at
commit 8adb8ba, whose RTL differs from 13510c9 only in two constant selects,
to +212 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Commit 13510c9
     - Commit 99051cc
   * - WNS, synthesis only (ps)
     - -295
     - +212
   * - Violating endpoints, synthesis only
     - 4,639
     - 0
   * - Most cells on a path
     - 44 (placed)
     - 25
   * - WNS, placed before repair (ps)
     - -1,881
     - see run P2

4. Not checked
==============

Hold, routing congestion and the clock tree were not judged in this run.
