.. ===========================================================================
.. p10_gather_by_half.rst
.. Run P10, node data macros arranged by half
.. ===========================================================================

===============================================
Run P10: node data macros arranged by half
===============================================

1. Run
======

Run P10 is the flow of commit e547846 (tags and summaries in the row)
through placement on RTL b616b6e, in which the west eight data macros hold
half 0 of every bank and the east eight half 1, so each half of the row
gathers 256 bits instead of 512. It ran from synthesis at 4 threads.

.. figure:: images/p10_place.png

   Placed cells of run P10.

2. Result
=========

The table compares the placed figures with run P9.

.. table:: Placement

   =========================  ===========  ===========
   Figure                     P9           P10
   =========================  ===========  ===========
   Synthesised cells          129,234      129,362
   Placed cells               139,215      137,304
   Setup WNS (ps)             -439         -462
   Global-route overflow      19,494       25,126
   Horizontal overflow        13,193       3,538
   Vertical overflow          6,301        21,588
   =========================  ===========  ===========

.. code-block:: text

   Layer   Resource   Demand    Usage (%)  Overflow
   M2      1466614     667857   45.54%       300
   M3      2131538     798608   37.47%      9934
   M4      1839901     894509   48.62%       917
   M5      1862931     310692   16.68%      7066
   M6      1763176     688315   39.04%      2323
   M7      1544471     105141    6.81%      4586

   region          horizontal   vertical
   channel 1               52       4976
   channel 2               48       2352
   channel 5               98       2738
   data row              3179      19853

3. Diagnosis
============

The east-west overflow fell to a quarter, but the pin channels of pairs 1
to 5, 5.3 um wide, now overflow vertically. The synthesised gather is the
chain that the RTL describes: one AO221 per bit and pair, joining the
pair's two macros to the chain from the outer end. The placer put these
cells just below the channel mouths in the south band (for pair 1, 256
cells between y = 20 and 40 um), not in the channel, whose rows are 3.3 um
wide, so all 512 read-data nets of a pair leave the channel downwards. The
write bus comes into the same channels from repair buffers in the north
band. The two worst paths start at the walk's leaf query and the writeback
link register, both changed in later commits.

4. Next
=======

The 2 um gaps between the backs of the pairs go to the pin channels, which
then are 7.1 um wide with 5.1 um of rows, room for a pair's gather cells
beside their pins.
