.. ===========================================================================
.. p14_clean_make.rst
.. Run P14, make from a clean checkout, and the chain reorder
.. ===========================================================================

==========================================================
Run P14: make from a clean checkout, scan chain reorder
==========================================================

1. Run
======

Run P14 is ``make signoff`` at 12 threads in a fresh clone of commit
2a0773d (RTL 178d106), with an empty build folder. It is the first run of
the whole flow through make rather than through the stage scripts. It
passed synthesis, the scan swap, floorplan, power grid, placement and the
clock-tree stage, and was stopped in global routing once the fixes below
had landed, so that run P15 could start from them.

.. table:: Stage times of run P14

   ==========================  =========
   Stage                       Minutes
   ==========================  =========
   Synthesis to power grid     5
   Placement                   14
   Clock tree and repair       93
   ==========================  =========

Synthesis gave the same netlist as run P13 (118,143 cells, 24,122 flops).
Placement read the constraints of 3fdb760 and met timing, at +2.7 ps
against -1.8 ps in run P13.

2. Hold after the tree
======================

The tree stage found 12,367 endpoints with hold misses after the tree, and
repair stopped at its 5% buffer cap after 62.7 minutes (RSZ-0060), with
-64.9 ps at SS and -71.7 ps at FF left. The log of the repair names SI
pins at 85% of its steps, and at the fast corner 10,283 of the endpoints
under the 10 ps margin were SI pins.

The chains were stitched by location after placement, and the tree stage
then splits every register clock net into local groups, each driven by a
copy of its clock gate or by a group buffer. Consecutive chain registers
sat in different groups at 19,829 of about 24,100 links, and group
arrivals differ by up to 140 ps at the slow corner.

The tree stage now reorders each chain, once the group drivers exist, to
take the registers of one group in a row, with the same registers, head
and tail (commit eabe83a). The tree stage was run again on the placement
of run P14 with only that change.

.. table:: Tree stage on the placement of run P14

   ==================================  ===============  ===============
   Figure                              Chains by place  Chains by group
   ==================================  ===============  ===============
   Links across clock groups           19,829           2,789
   Scan wiring, register to register   83,276 um        105,979 um
   Hold endpoints found                12,367           3,519
   Hold buffers                        6,812 (cap)      3,338
   Hold repair                         62.7 min         29.5 min
   Setup WNS after repair, SS          -200.2 ps        -196.0 ps
   Setup TNS after repair, SS          -6.34 ns         -5.94 ns
   Hold WNS after repair, SS           -64.9 ps         +12.2 ps
   Hold WNS after repair, FF           -71.7 ps         +9.2 ps
   Standard cells after the stage      134,790          131,313
   ==================================  ===============  ===============

The lowest possible count of links across groups is 2,782, one less than
the groups of each chain. The scan shift simulation passes on the
reordered tree database (16 of 16 chains, 1,853 bits each); it checks
chain length and polarity, not the position of each register.

3. Setup after the tree
=======================

Setup after the stage is -196 to -200 ps at SS in both runs, worse than
the -120 ps of run P13. Setup repair itself ended at -70.6 ps (-73.3 ps
with the reorder) on cell15771_group5/ENA, the enable of a copied clock
gate, after resizing about 1,000 cells to a faster Vt and adding 14
buffers. The worst endpoints in the stage's report, read after hold
repair and legalisation, are the DRAM read address registers
(dram_rd_req_addr[17] at -200.2 ps, then bits 16, 18 and 11), so about
130 ps were lost between setup repair and the report.

The path to dram_rd_req_addr[17] was read on the tree database of run P14
with placement parasitics (-220.9 ps). Hold repair put three HB4xp67 hold
buffers on it, and the last one drives a 13.3 fF wire to the register's D
pin with a 310 ps slew and a 290 ps delay. Legalisation after hold repair
moved cells by up to 25.9 um, so the buffer no longer stands beside the
pin it was inserted for. The three buffers add about 500 ps to a path
from walk.state.

.. code-block:: text

     1    1.0   39.8   92.0 1430.2 ^ hold10983/Y (HB4xp67_ASAP7_75t_R)
     1    1.3   43.5  116.0 1571.9 v hold10984/Y (HB4xp67_ASAP7_75t_R)
     1   14.5  185.9   92.0 1664.0 ^ walk.cell28783/Y (OAI22x1_ASAP7_75t_L)
     1   13.3  309.6  289.9 1953.9 ^ hold10985/Y (HB4xp67_ASAP7_75t_R)
                            -220.9   slack (VIOLATED)

A trial on the tree database of run P14, with the fitted layer RC of
0abcfb5 and placement parasitics, ran repair_design after the hold
repair: setup at SS went from -220.9 ps to -137.7 ps (TNS -7.68 ns to
-6.15 ns), and hold stayed at -70.1 ps. Its following setup repair was
stopped to free memory for run P15's routing, so the flow does not yet
contain this step.

4. Not run
==========

Global and detailed routing, the ECO stage and sign-off were not run on
this database. The own checks were not run.
