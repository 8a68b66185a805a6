.. ===========================================================================
.. p21_row_south.rst
.. Run P21 and trial T28, the data row on the south edge
.. ===========================================================================

=====================================================
Run P21 and trial T28: the data row on the south edge
=====================================================

1. Runs
=======

Both ran at eight threads in build folders of their own. P21 took the
placed database of a clean CI build of commit c119410 (the RTL with the
path-table drain) and ran the flow's clock-tree and route stages on it,
with ``ROUTE_ALLOW_OVERFLOW=1`` so that the route stage would not stop at
its overflow check. T28 ran ``make place image cts route`` from the same
synthesis and scan netlist, on the floorplan of section 3.

.. code-block:: text

   run  commit             change                                   stage reached                 result
   P21  c119410            none                                     global route, stopped         overflow 5,730,
                                                                                                  setup -1,422 ps
   T28  c119410 + c215018  data row on the south core edge, every   see section 3                 see section 3
                           unit seeded in the one band above it

2. P21: the current RTL on the floorplan of T24
===============================================

The netlist has 192,493 cells in 25,366 um2 at synthesis (T24: 188,972).
Placement ended at 66.2% utilisation with setup at -81.2 ps, past the
-59 ps that the placement stage allows, and hold at -9.5 ps. The worst
placed path ran from ``walk.state`` to ``walk.answer_yield`` through two
wire buffers of 68 ps each. The clock tree ended at -78.2 ps setup
(TNS -6.07 ns, 403 failing endpoints, 78 of them ``tag_lookup.slot_sets``)
and +10.8 ps hold at SS.

Global route ran its 20 extra iterations in 65 minutes and left 5,730
gcells of overflow, against 1,625 for T24:

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.25      1470875      1080839   73.48%        336
   M3           0.20      2053175      1283290   62.50%        188
   M4           0.10      1780444      1310996   73.63%        707
   M5           0.10      1952105       855854   43.84%       1200
   M6           0.05      1979827      1129675   57.06%       2647
   M7           0.05      1878204       418715   22.29%        652
   total                                                      5730

   corner   check           WNS            TNS
   slow     setup       -1422.1      -586393.4
   slow     hold         -181.9       -17875.5

The congestion report gives the overflow by region. Half of it is at the
west end, over data macros 0 and 1 and in their pin channel, and most of
the rest beside pair 1 and west of the centre group:

.. code-block:: text

   x (um)      south band  H / V    data row  H / V    north band  H / V
   0 to 50             0 / 195       1520 / 1190              0 / 0
   100 to 150          0 / 61         767 / 79                0 / 0
   250 to 300        302 / 91         642 / 157              40 / 0

The placed cells show why. The tag lookup stood on both sides of the row
at its west end (about 3,300 um2 in the north band and 1,500 um2 in the
south band west of x = 200 um), and the node data path (write buffer,
gathers, forwarding and write data, about 2,300 flops) in the south band
from x = 250 to 390 um. The worst paths at global route were the tag
lookup's: from ``tag_lookup.s0_sets`` to ``tag_lookup.stored_read`` a
buffer drove 98.5 fF and an AND5 79.2 fF, each net detoured around the
west end of the row, and the path arrived 1,422 ps late. Detailed routing
was not started, because the overflow was three times T24's and timing
was far from met. The run was stopped during repair at global route.

.. image:: images/p21_place.png
   :alt: Placed layout of run P21 (CI placement of c119410)

3. T28: the data row on the south edge
======================================

T28's global route ran its 20 extra iterations in 27 minutes and stopped
on the flow's overflow check with 1,653 gcells, against 5,730 for P21:

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.25      1471083       983680   66.87%        148
   M3           0.20      2053646      1229922   59.89%        138
   M4           0.10      1777207      1174680   66.10%        282
   M5           0.10      1948288       705693   36.22%        128
   M6           0.05      1979827       950412   48.00%        895
   M7           0.05      1878204       243170   12.95%         62
   total                                                      1653

Total demand fell by 13% against P21 (5,287,557 against 6,079,369
tracks). Every gcell of overflow lay inside the row, 1,189 of them between
x = 250 and 300 um and 332 between x = 400 and 450 um, on either side of
the pocket under the tags. The nets named there were the gather cells and
read data of macros 6 to 9 and 956 ``dram_rd_data`` and ``dram_wr_data``
nets, which ran under the macros into the pocket.
