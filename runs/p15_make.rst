.. ===========================================================================
.. p15_make.rst
.. Run P15, make signoff from a clean checkout with this round's fixes
.. ===========================================================================

=============================================================
Run P15: make signoff from a clean checkout, fitted layer RC
=============================================================

1. Run
======

Run P15 is ``make signoff`` at 12 threads in a fresh clone of commit
be5af4f (RTL 178d106) with an empty build folder. Against run P14 it
changes the layer RC (fitted to OpenRCX on run P13), the M5 supply straps
(2.7 um), the ECO's rerouting of Vt swaps, and the scan chain reorder by
clock group (pulled at eabe83a once placement had ended, so placement ran
again). Make was started again at the routing stage on commit 0fc2f9b, so
that the ECO stage runs without the route stage's layer adjustments; the
stages before it were kept, since their inputs had not changed.

.. figure:: images/p15_place.png

   Placed cells of run P15.

2. Results so far
=================

The table gives the figures of each stage that has ended, with run P14's
for comparison.

.. table:: Runs P14 and P15

   ================================  =============  ==============
   Figure                            P14            P15
   ================================  =============  ==============
   Synthesised cells                 118,143        118,143
   Placed cells                      125,323        125,779
   Placed setup WNS, SS (ps)         +2.7           -28.6
   Placed setup TNS, SS (ns)         0              -0.49
   Clock gates after the split       1,838          1,869
   Scan links across clock groups    19,829         2,846
   Setup WNS after the tree, SS      -200.2         -130.2
   Hold WNS after the tree, SS, FF   -64.9, -71.7   +11.0, +7.3
   Hold buffers                      6,812 (cap)    3,923
   Hold repair (minutes)             62.7           22.0
   Clock tree stage (minutes)        93             33
   Global route overflow             not run        0 (12 iterations)
   ================================  =============  ==============

Placement reads about 30 ps worse than in run P14 because the fitted
layer capacitance is 13 to 26% above the kit's on M3 to M7, where most
long wires run. The worst endpoints after the tree are the enables of the
copies of clock gate cell15753 (the DRAM write registers, -130.2 ps) and
the DRAM read address registers (-118.9 ps).

3. Detailed routing stopped
===========================

The first detailed routing began at 02:53 with 81,610 violations after
its first pass and 28.2 GB in use. While the whole sign-off of run P13 was
still running beside it, the kernel ended the router for lack of memory
in its second pass:

.. code-block:: text

   Out of memory: Killed process 18209 (openroad.bin) total-vm:30333468kB,
   anon-rss:29023680kB

Make was started again in the same checkout and resumed at the routing
stage, and its detailed routing was held until the sign-off and CI runs
beside it had ended. The second detailed routing repeated the first
exactly: 81,610 violations after its first pass, which took 38.5 minutes
at 12 threads and 26.7 GB, and 24,046 after the second, about 30 minutes
later. Its third pass had run for more than 20 minutes when this record
was last written.

4. Not run
==========

Detailed routing, the ECO, final, GDS and view stages and sign-off of run
P15 had not ended when this record was written.
