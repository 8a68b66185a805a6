.. ===========================================================================
.. p2_placement.rst
.. Run P2, placement after the RTL path fixes
.. ===========================================================================

=================================================
Run P2: placement after the RTL path fixes
=================================================

1. Run
======

Run P2 took the RTL of commit 99051cc, with the walk, tag status and beat
intake paths registered after run P1, through the flow of commit 7a93ca7:
synthesis (164,146 cells, 24,284 flops, 20,675 um2), the scan flop swap, the
floorplan, the power grid, global placement, repair_design, detailed
placement, scan stitching into 16 chains and a global route for congestion.
Timing is at SS in mode ``func`` with ideal clocks and placement
parasitics.

.. figure:: images/p2_place.png

   Placed cells of run P2 around the row of eight bank pairs.

2. Result
=========

The flow's placement report gave the figures below.

.. code-block:: text

   standard cells                 174678
   standard cell area            24616.6 um2
   utilisation                      55.3 %
   SLVT share                        0.0 %
   setup WNS                     -1145.5 ps
   setup TNS                   -959527.1 ps
   hold WNS                         -6.6 ps
   route overflow                 187076

   region                     horizontal     vertical
   channel 5                         115         1414
   south band                       9446          956
   data row                        16979        11087
   north band                       6154          230

The worst path now runs from the walk's query register to its mode
register, 2,203 ps, of which about 1,000 ps is buffers and wire.

.. code-block:: text

   Startpoint: walk.query_leaf[15]
   Endpoint:   walk.mode[1]
    1207.1 wire1535/Y (BUFx12f_ASAP7_75t_R)   fanout 9
    1599.3 _271457_/Y (AO32x1_ASAP7_75t_R)    slew 293 ps
    2202.8 walk.mode[1]/D

3. Diagnosis
============

The RTL fix of run P1 worked where it was aimed: TNS fell from -49,651 ns
(P1 after repair) to -960 ns, and the tag status flops no longer lead.
Two causes remain. The walk's query to the path table and the writeback
buffer crosses the die, because those units are placed in the south band
and the walk's decision logic spreads along the whole row, so a
register-to-register path carries about 1 ns of wire. Global routing
overflows in 187,076 gcells, most of them in the data row and in the bands
beside it, which is where the 512-bit gather, the writeback buffer's 4,096
data flops and the tag status flops meet. The placed cell count is 175,000
against a plan of 64,000, so the block is denser in wires than the 53%
utilisation suggests.

4. Next
=======

The next run must cut wires before it cuts logic depth. The fixes that
follow from this run are to register the walk's queries at both ends of the
die, to keep the walk, the path table and the writeback buffer together by
a region in the south band, and to reduce the cell count (writeback data
and tag status flops) so that the data row routes. Routing, the clock tree
and hold repair were not run.
