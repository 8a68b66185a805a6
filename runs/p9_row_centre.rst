.. ===========================================================================
.. p9_row_centre.rst
.. Run P9, tags and summaries moved into the data row
.. ===========================================================================

=====================================================
Run P9: tags and summaries at the centre of the row
=====================================================

1. Run
======

Run P9 placed the scan netlist of run P6 (RTL 05d6307) on the floorplan of
commit e547846, in which the two tag macros and the two summary macros
stand at the centre of the data row, between data pairs 3 and 4, instead of
in the north band. Power grid, placement and the flow settings are those of
run P6. It ran at 4 threads.

.. figure:: images/p9_place.png

   Placed cells of run P9. The small macros stand at the centre of the row.

2. Cause
========

Counting the nets that cross each vertical cut of run P6's placement gave
about 3,300 at the centre and 1,300 to 1,400 near the ends, against a
horizontal supply of about the same 3,300 tracks at the centre. Macros block
M1 to M4, and in the north band the upright summaries took 42 of the band's
58 um of M4 at x = 272 to 290 um and x = 379 to 396 um, and the tags a
further 21.6 um between them. The most crowded cuts of the die were
therefore the ones with the least M4. In the row the small macros block only
layers that the data macros block already, and the north band keeps every
layer over the request pipeline.

3. Result
=========

The table compares the placed figures with run P6 on the same netlist.
Overflow is after a global route with no congestion iterations.

.. table:: Placement

   =========================  ===========  ===========
   Figure                     P6           P9
   =========================  ===========  ===========
   Placed cells               139,991      139,215
   Setup WNS (ps)             -622         -439
   Setup TNS (ns)             -2,024       -1,333
   Global-route overflow      90,411       19,494
   Placer's overflow, last    2,075        1,173
   =========================  ===========  ===========

.. code-block:: text

   Layer   Resource   Demand    Usage (%)  Overflow
   M2      1469759     785899   53.47%      1272
   M3      2136671     859754   40.24%      3002
   M4      1846332    1042664   56.47%      6155
   M5      1866012     356359   19.10%      2027
   M6      1771092     955898   53.97%      5761
   M7      1547966     107940    6.97%      1277

   region          horizontal   vertical
   south band             514        284
   data row             11382       5939
   north band            1297         78

The overflow left lies in the row. Horizontally it runs along y = 48 to
54 um, the height of the data macros' write-data pins (wd_in, 256 pins in
12.3 um of each macro's pin edge), where the write bus must reach every
macro over M6. Vertically it lies in the pin channels of pairs 1, 2 and 5
(1,000 to 1,360 gcells each), which are 5.3 um wide now that the small
macros take 67 um of the row.

4. Next
=======

The run used the old node-bank arrangement. Commit b616b6e gathers 256 bits
in each half of the row instead of 512, which takes 256 wires off every cut
of the row. The pin channels can also take the 2 um gaps between the backs
of the pairs.
