.. ===========================================================================
.. t30_dram_span.rst
.. Trials T30 and T31, the dram_ pins at the centre
.. ===========================================================================

=====================================================
Trials T30 and T31: the dram_ pins at the centre
=====================================================

1. Runs
=======

Both ran at eight threads in build folders of their own. T30 took the
synthesis and scan netlist of T29 (the RTL of 9ff510f, unchanged in
content) and ran the flow from the floorplan on. T31 ran every stage from
synthesis on the RTL with the drain's walk slots (399d1d8) and the
floorplan of T30.

.. code-block:: text

   run  commit             change                                     stage reached
   T30  9ff510f RTL,       dram_ pins over 120 um at the centre,      global route; stopped in
        5c70481 floorplan  DRAM interface seeded over the same span   repair at global route
   T31  d5dd2bb            RTL of 399d1d8 on T30's floorplan          repair at global route;
                                                                      detailed route stopped

2. T30: the dram_ pins at the centre
====================================

T29's global-route overflow lay on ``dram_rd_data`` and ``dram_wr_data``
nets that ran along M6 over the macros, from the ends of the 240 um pin
span to the DRAM interface over the tags. T30 narrowed the span to 120 um
(270.75 to 390.75 um, over the tags, the summaries and the inner halves of
macros 7 and 8) and seeded the DRAM interface over the same span, so that
these nets cross the row straight up on M5 and M7.

.. code-block:: text

   figure                               T29                   T30
   placed setup WNS / TNS               -24.7 ps / -0.14 ns   -80.7 ps / -0.09 ns
   placed hold WNS                      -8.7 ps               -9.3 ps
   placer's weighted congestion         1.096                 1.136
   overflow estimate (gcells)           17,339                14,488
     data row, horizontal / vertical    13,161 / 1,720        11,072 / 1,581
   after the tree, setup WNS / TNS SS   -22.5 ps / -0.24 ns   -25.3 ps / -0.32 ns
   after the tree, hold SS / FF         +12.7 / +10.0 ps      +10.7 / +10.0 ps
   core_clk at the registers, SS        507 to 598 ps         515 to 580 ps
   global-route overflow (gcells)       132                   16

The placed WNS is one endpoint: ``walk.answer_yield``, whose enable net
crosses about 100 um of the band through a BUFx16f into an AOI21x1
(87.8 ps of wire, 266 ps of slew at the gate). The tree stage's repair
brought setup to -25.3 ps. Global route stopped on the overflow check
with 16 gcells:

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.25      1471624       945892   64.28%          0
   M3           0.20      2053730      1167957   56.87%          0
   M4           0.10      1776788      1108740   62.40%         12
   M5           0.10      1948411       548942   28.17%          0
   M6           0.05      1979827       944199   47.69%          4
   M7           0.05      1878204       155668    8.29%          0
   total                                                        16

The congestion report names one region, at x = 252 um, y = 20 um, on the
east edge of macro 6 where pin channel 3 begins. The nets there are the
write data of macros 6 and 7 (``wd_in``), each driven by a BUFx16f in
channel 3 that also drives the next wire buffer in channel 2 at x = 182
um, and two gather nets of the bank read mux that run from channel 2 to
channel 3. The write data and the gathers thus run along the row from
channel to channel at the height of the macro pins, over macro 6 on M6
and into the channel on M4. Moving the write-data buffers and the gather
stages out of the row into the band, so that only the drop to each
channel runs inside it, is the next change to try.

At global route, before repair, setup read -299.3 ps (TNS -71.8 ns) and
hold +7.2 ps at SS and -26.2 ps at FF:

.. code-block:: text

   corner   check           WNS            TNS
   slow     setup        -299.3       -71776.7
   slow     hold            7.2            0.0
   fast     setup         157.3            0.0
   fast     hold          -26.2         -961.9

A restart of the route stage with ``ROUTE_ALLOW_OVERFLOW=1`` was stopped
in its first slew repair at global route, to free the machine for T31, so
no repaired figure exists for T30.

.. image:: images/t30_place.png
   :alt: Placed layout of trial T30, dram_ pins at the centre of the south edge

3. T31: the current RTL on T30's floorplan
==========================================

T31 synthesised the RTL of 399d1d8 (192,549 cells in 25,342 um2, 56 fewer
than T29's netlist) and ran every stage on T30's floorplan.

.. code-block:: text

   figure                               T30                   T31
   placed setup WNS / TNS               -80.7 ps / -0.09 ns   -10.7 ps / -0.01 ns
   placed hold WNS                      -9.3 ps               -9.3 ps
   placer's weighted congestion         1.136                 1.098
   overflow estimate (gcells)           14,488                14,025
   after the tree, setup WNS / TNS SS   -25.3 ps / -0.32 ns   -95.9 ps / -1.98 ns
   after the tree, hold SS / FF         +10.7 / +10.0 ps      +16.0 / +9.5 ps
   core_clk at the registers, SS        515 to 580 ps         513 to 596 ps
   global-route overflow (gcells)       16                    0

The placed WNS is again ``walk.answer_yield``, one endpoint. After the
tree the eight worst endpoints, -43 to -96 ps, are the enables of the
eight groups into which the tree stage split one clock gate of the
writeback buffer (``writeback.cell34104``); the next endpoint reads
-35 ps. Global route ended without overflow, the first global route of
the walk pipeline to do so:

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.25      1471308       976798   66.39%          0
   M3           0.20      2053730      1185167   57.71%          0
   M4           0.10      1776788      1086012   61.12%          0
   M5           0.10      1948411       504214   25.88%          0
   M6           0.05      1979827       956793   48.33%          0
   M7           0.05      1878204       150040    7.99%          0
   total                                                         0

   Slack at global route, before repair, in ps.
   corner   check           WNS            TNS
   slow     setup        -424.1       -46444.2
   slow     hold          -45.2         -612.3
   fast     setup         -78.3         -142.0
   fast     hold          -71.5        -2391.5

The global route of T30 read -299.3 ps at the same point. The route
stage's two rounds of repair at global route took 63 minutes and added
2,756 cells, and global route stayed without overflow:

.. code-block:: text

   Slack at global route, in ps (SS setup, SS hold, FF hold).
   before repair                                   -424.1   -45.2   -71.5
   round 1, after slew and capacitance repair      -345.8   -43.2   -68.6
   round 1, after setup and hold repair             -84.6   +20.9    +2.9
   round 2, after slew and capacitance repair       -86.6   -14.2   -24.8
   round 2, after setup and hold repair             -93.3   +19.9    +1.4

Setup TNS after the second round was -0.46 ns. Setup repair itself ended
at -65.3 ps on the write enable of summary macro 1
(``tag_lookup.summary1.macro/we_in``); the hold repair and the incremental
route after it lost another 28 ps. Detailed routing was stopped in its pin
access, because setup was not near met.

.. image:: images/t31_place.png
   :alt: Placed layout of trial T31, the current RTL on T30's floorplan

4. Not run
==========

No detailed route, ECO, final stage or sign-off ran on T30 or T31. The
paths of T31 after its repair were not read beyond the worst endpoint.
