.. ===========================================================================
.. p21_row_south.rst
.. Run P21 and trials T28 and T29, the data row on the south edge
.. ===========================================================================

===============================================================
Run P21 and trials T28 and T29: the data row on the south edge
===============================================================

1. Runs
=======

Each ran at eight threads in a build folder of its own. P21 took the
placed database of a clean CI build of commit c119410 (the RTL with the
path-table drain) and ran the flow's clock-tree and route stages on it,
with ``ROUTE_ALLOW_OVERFLOW=1`` so that the route stage would not stop at
its overflow check. T28 ran ``make place image cts route`` from the same
synthesis and scan netlist, on the floorplan of section 3, and T29 ran
the same stages from synthesis (section 4).

.. code-block:: text

   run  commit             change                                   stage reached                 result
   P21  c119410            none                                     global route, stopped         overflow 5,730,
                                                                                                  setup -1,422 ps
   T28  c119410 + db96d9f  data row on the south core edge, every   global route                  overflow 1,653
                           unit seeded in the one band above it
   T29  3f9d643 + RTL      every macro on the bottom of the row;    global route                  overflow 132
        of 9ff510f         walk slot-choice change (section 4)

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

T28 moved the row onto the south edge of the core, at the first step of
the 2.16 um macro grid (1.08 um above the core edge), so that one band of
82.3 um holds every unit. The scan pins joined the APB and clock pins on
the west edge of the band, and every unit was seeded in the band over the
same west-to-east spans as before. The tag and summary macros still
reached the top of the row.

.. code-block:: text

   figure                               P21 (c119410)         T28 (db96d9f)
   cells placed                         202,697               200,071
   cell area placed (um2)               29,801                29,316
   placed setup WNS / TNS               -81.2 ps / -0.47 ns   -35.1 ps / -0.39 ns
   placed hold WNS                      -9.5 ps               -9.5 ps
   placer's weighted congestion         1.267                 1.195
   overflow estimate (gcells)           78,302                36,524
     data row, horizontal / vertical    8,139 / 26,667        19,909 / 1,820
   after the tree, setup WNS / TNS SS   -78.2 ps / -6.07 ns   -43.0 ps / -0.73 ns
   after the tree, hold SS / FF         +10.8 / +10.0 ps      +16.1 / +10.0 ps
   core_clk at the registers, SS        530 to 626 ps         520 to 590 ps

The vertical estimate over the row fell from 26,667 to 1,820 gcells,
because no unit stood on both sides of the row. A design review of the
trial found that the tags, standing at the top of the row, left a pocket
of about 970 um2 of rows under them that opened only towards the ``dram_``
pins. The placer filled it with 3,309 cells, among them most of the DRAM
interface, whose nets then ran east and west under the macros (1,900
gcells of horizontal overflow in the strip under the row, between x = 215
and 431 um). T29 (section 4) stands the tags and summaries on the bottom
of the row. The review also found that the pin placement took the M5
strap offset for the strap's edge, where the power grid takes it for the
centre, so five M5 pins overlapped a strap and six touched one. T29 moves
the keep-out by half a strap width.

.. image:: images/t28_place.png
   :alt: Placed layout of trial T28, with the row on the south edge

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

4. T29: every macro on the bottom of the row
============================================

T29 stood the tags and summaries on the bottom of the row, so that the
rows over them open into the band, and moved the M5 pins' strap keep-out
by half a strap width (commit 3f9d643). Its netlist came from the RTL of
9ff510f: the walk's slot choice made a second time without a candidate
that loads, and an evict slot that frees no dirty way giving its writeback
allowance back at edge 2, which raised the node rate of ``make node-rate``
from 123.1 to 128.4 per kcycle. The netlist has 192,625 cells in 25,384 um2
at synthesis, 132 more than P21's.

The tree stage first stopped in legalisation (DPL-0036) with six gather
cells at the bottom of pin channel 3. The channels now open only to the
north and are 173 rows tall, so the stages from the tree on legalise
within 200 rows (commit 821e856), and the stage was run again.

.. code-block:: text

   figure                               T28                   T29
   placed setup WNS / TNS               -35.1 ps / -0.39 ns   -24.7 ps / -0.14 ns
   placed hold WNS                      -9.5 ps               -8.7 ps
   overflow estimate (gcells)           36,524                17,339
     data row, horizontal / vertical    19,909 / 1,820        13,161 / 1,720
   after the tree, setup WNS / TNS SS   -43.0 ps / -0.73 ns   -22.5 ps / -0.24 ns
   after the tree, hold SS / FF         +16.1 / +10.0 ps      +12.7 / +10.0 ps
   core_clk at the registers, SS        520 to 590 ps         507 to 598 ps
   global-route overflow (gcells)       1,653                 132

Global route ran its 20 extra iterations and stopped on the overflow
check with 132 gcells:

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.25      1471367       933399   63.44%         13
   M3           0.20      2053730      1159671   56.47%          3
   M4           0.10      1776788      1111905   62.58%         34
   M5           0.10      1948411       645742   33.14%          2
   M6           0.05      1979827       965843   48.78%         75
   M7           0.05      1878204       197736   10.53%          5
   total                                                       132

All of it lies in the row, 102 gcells between x = 250 and 300 um (over
macro 7 and pin channel 3) and 18 between 400 and 450 um. The nets named
there are gather cells and read data of the nearest macros and 305
``dram_rd_data`` and ``dram_wr_data`` nets. The ``dram_`` pins spread over
240 um from x = 210 um, while the DRAM interface now stands over the tags
at the centre, so the pins at the ends of the span reach it along M6 over
the macros. A narrower ``dram_`` span over the centre group is the next
change to try. The route stage was started again with
``ROUTE_ALLOW_OVERFLOW=1`` and stopped in its global route, to free the
machine for CI; no detailed route has run.

.. image:: images/t29_place.png
   :alt: Placed layout of trial T29, every macro on the bottom of the row

5. Not run
==========

No detailed route, ECO, final stage or sign-off ran on P21, T28 or T29.
The static drop was estimated on T28's placement only (design review,
finding F3).
