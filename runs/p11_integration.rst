.. ===========================================================================
.. p11_integration.rst
.. Run P11, merged timing fixes, new row and clock tree
.. ===========================================================================

==============================================================
Run P11: timing fixes merged, closed pair gaps, new clock tree
==============================================================

1. Run
======

Run P11 is the flow of commit 885c131 through placement on RTL 4143862,
which holds every RTL change of runs P8 to P10: the writeback buffer's beat
choice and half-node read registered, the tag status selects decoded a
cycle ahead, the response counter taken at edge 5, a core reset copy per
unit and the leaf query split. The pin channels take the former gaps
between the backs of the pairs. Placement ran at 8 threads, the clock-tree
stage of commit b85cf26 (with its hold-repair fix of commit 27a5a40) and the
global route after it at 8 threads, with setup repair after the tree
limited to the worst endpoint (REPAIR_SHARE=0) and hold repair capped at 3%
of the instances (HOLD_BUFFER_PERCENT=3).

.. figure:: images/p11_place.png

   Placed cells of run P11.

2. Trials before the run
========================

Two placements and global routes on the netlist of run P10, without setup
repair, judged the pin channels. Closing the 2 um gaps gave 7.1 um channels
and 15,910 gcells of overflow, against 25,126 for P10 with its 5.3 um
channels. Moving each pair's gather cells into its channel after global
placement raised it to 19,003 (M2 from 1,496 to 2,566), so that was dropped.
On the netlist of P11, padding the tag lookup's cells by two sites each side
gave 24,737 gcells against 25,105 without, which is within the placer's
noise, so that was dropped too.

Tree-only trials of the new clock-tree stage on the placement of run P6
(6 threads) gave the figures below, in ps at SS. The stock tree is that of
run P7.

.. table:: Clock-tree trials on the placement of run P6

   ======================================  ==========  ==========  ===========
   Tree                                    Gates       Spread      Hold misses
   ======================================  ==========  ==========  ===========
   Stock tree, gates on a macro tree       416         355         23,605
   Gates copied per 24 registers, 60 um    2,119       124         about 11,000
   As above, enables repaired, SRAM groups 2,119       93          about 11,000
   As above, leaf clusters of 10 in 30 um  2,119       84          11,209
   Gates copied per 16 registers, 40 um    3,152       160         not read
   ======================================  ==========  ==========  ===========

3. Placement
============

The table compares the placed figures with run P8, the last build of the
whole RTL before this series.

.. table:: Placement

   =========================  ===========  ===========
   Figure                     P8           P11
   =========================  ===========  ===========
   Synthesised cells          130,364      118,954
   Placed cells               141,200      126,255
   Die (um)                   668.3 x 134  661.5 x 132
   Setup WNS (ps)             -884         -191
   Setup TNS (ns)             -1,972       -2.6
   Global-route overflow      86,795       23,855
   =========================  ===========  ===========

.. code-block:: text

   Layer   Resource   Demand    Usage (%)  Overflow
   M2      1417463     664751   46.90%      5698
   M3      2082541     774023   37.17%      4090
   M4      1790824     901335   50.33%      3801
   M5      1824785     278798   15.28%      3927
   M6      1737550     751513   43.25%      3737
   M7      1521186      86373    5.68%      2602

   region          horizontal   vertical
   south band             757        117
   data row              5962       9953
   north band            6528        538

The worst placed paths were the walk's pad request choice into the pad
port's data register (-191 ps), the last register of chain 13 into
scan_out[13] (-126 ps, the chain ending 600 um from its pin), and paths of
-49 ps and better into the tag lookup's early status read and the node
banks' edge-5 counter and gather. Commits 27a5a40 and 50fdacf change each
of them. The north band's overflow sits over the tag lookup's status
array at x = 170 to 250 um, whose 128-row read and write trees (nets
tag_lookup.columns and tag_lookup.s0_sets) crowd M2 and M4 there. The row's
vertical overflow sits in the pin columns of pairs 1 and 5.

4. Clock tree
=============

The clock-tree stage's report gave the figures below. The first attempt
stopped when hold repair reached its buffer cap (RSZ-0060) and wrote no
database. The stage now records the cap and goes on (commit 27a5a40), and
the figures are from the second attempt.

.. code-block:: text

   clock gates placed                    415
   clock gates after split              1493
   group buffers                         318
   enable repair cells                   244
   tree buffers                          329
   hold repair cells                    4095
   hold repair run time                  9.4 min
   hold repair at buffer cap             yes

   corner   branch       earliest       latest
   slow     gated           519.3        620.0
   slow     free            537.9        616.3
   fast     gated           330.0        413.3
   fast     free            340.2        408.6

   corner   check      WNS tree       TNS tree    WNS final      TNS final
   slow     setup        -334.3       -81081.0       -136.4       -26051.3
   slow     hold         -130.4       -66156.0        -24.2         -973.6
   fast     setup         -15.2          -21.8          4.5            0.0
   fast     hold         -101.8       -95554.0        -38.4        -8435.0

core_clk reaches its registers within 101 ps at SS and 83 ps at FF, gated
and free alike, against 355 ps in run P7. Hold repair worked down from
12,065 failing endpoints and stopped at its cap with the DRAM read data
register (dram_if.beats) left at -53 ps. Those registers take dram_rd_data
straight from the ports, whose minimum input delay is zero at the mean
register arrival (579 ps at SS), while the latest register is clocked
37 ps after it. The
worst setup endpoints after the tree are the core reset synchroniser's first
stage (-136 ps, its input from core_rst_n bounded to one period), the tag
lookup's operation selects and early status read (about -100 ps), and the
enables of one clock gate's copies (about -98 ps). Setup repair after the
tree was limited to the worst endpoint.

5. Global route
===============

The global route after the tree, with five congestion iterations, left
1,064 gcells of overflow (37,357 in run P7), so the routing stage stopped
before detailed routing as it must.

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.30      1413791       672864   47.59%        170
   M3           0.25      2082541       839568   40.31%        100
   M4           0.15      1790844       950287   53.06%        357
   M5           0.25      1824785       399781   21.91%        100
   M6           0.15      1737550       760855   43.79%        275
   M7           0.25      1521186       121443    7.98%         62
   total                                                      1064

A second global route of the same database with 20 congestion iterations
(4 threads, about 55 minutes) left 455 gcells (M6 237, M4 102), so further
iterations alone do not clear it. The overflow left stands in one column at
x = 208 to 240 um, from the south band to the north edge: over the tag lookup's status array in the
north band, and in the row where pairs 2 and 3 meet back to back.

6. Next
=======

The netlist of commit 50fdacf changes the worst placed paths of this run,
and the scan chains now end beside their pins. The tag lookup's status
array needs room or fewer wires at x = 208 to 240 um before detailed
routing. The DRAM read data registers need hold room, and the reset
synchroniser's first stage belongs beside core_rst_n.
