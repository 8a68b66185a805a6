.. ===========================================================================
.. p12_pad_register.rst
.. Run P12, pad request register and scan tails
.. ===========================================================================

====================================================
Run P12: pad request register, scan chain tails
====================================================

1. Run
======

Run P12 is the flow of commit 27a5a40 on RTL 50fdacf: the pad request
choice registered ahead of its data mux, the gather select copied per
macro, the edge-5 counter select registered at edge 4 and the tag lookup's
stage-0 set copied. The scan chains end on the free register nearest their
scan_out pins. Placement ran at 6 threads, the clock-tree stage and the
global route after it at 7 threads, with setup repair after the tree
limited to the worst endpoint (REPAIR_SHARE=0) and hold repair capped at 3%
of the instances (HOLD_BUFFER_PERCENT=3).

.. figure:: images/p12_place.png

   Placed cells of run P12.

2. Result
=========

The table compares the figures with run P11.

.. table:: Placement and clock tree

   ==============================  ===========  ===========
   Figure                          P11          P12
   ==============================  ===========  ===========
   Synthesised cells               118,954      118,665
   Placed cells                    126,255      125,938
   Placed setup WNS (ps)           -191         -108.5
   Placed setup TNS (ns)           -2.6         -38.6
   Placed overflow, 0 iterations   23,855       13,765
   Clock gates after the split     1,493        1,763
   core_clk spread at SS (ps)      101          126
   Setup WNS after the tree, SS    -136         -239
   Hold WNS after capped repair    -24 / -38    -28 / -56
   ==============================  ===========  ===========

The placed worst paths now run inside the walk, from its step level
register (walk.step_level) through its step decisions to the written flag
(-108.5 ps), with 17 of the 20 worst paths in that group. No scan_out
path is among the 20 worst, against -126 ps into scan_out[13] in run P11. After the tree the worst setup endpoints are the enables of one
synthesis clock gate's eleven copies (cell15746, -239 ps): a copy's CLK
pin is reached earlier than the registers behind it, and its enable net now
fans out to every copy.

The global route after the tree, with five congestion iterations, left 431
gcells of overflow (1,064 in run P11), so the routing stage stopped before
detailed routing as it must.

.. code-block:: text

   layer  adjustment     resource       demand    usage   overflow
   M2           0.30      1412623       694077   49.13%         35
   M3           0.25      2082541       858074   41.20%         75
   M4           0.15      1790844       961576   53.69%         84
   M5           0.25      1824785       415610   22.78%         73
   M6           0.15      1737550       776322   44.68%        117
   M7           0.25      1521186       117956    7.75%         47
   total                                                       431

A second global route of the same database with 20 congestion iterations
(8 threads, 55 minutes) left 91 gcells (M2 3, M3 14, M4 19, M5 20, M6 23,
M7 12), and the router suggested a layer adjustment of 11% in place of 15%
(GRT-0704). What is left after five iterations stands where run P11's did: in the row and its south mouth at
x = 200 to 232 um, under the backs of pairs 2 and 3, and over the tag
lookup's status array in the north band at x = 200 to 240 um.

Two paths after the tree were read in full at one corner each. The hold
path into dram_if.beats[0][283] (FF, -57 ps after three hold buffers) is
captured behind a copy of clock gate cell15746 whose tree leaf
(clkbuf_leaf_203) takes 225 ps, so that register is clocked 168 ps after
the register that the port budget is measured from (fe_rsp_valid). The
path from core_rst_n into the synchroniser's first stage (SS, -343 ps)
starts at that register's clock arrival (855 ps) plus the 640 ps budget,
against a max_delay of 1,176 ps: the budget is taken at the mean arrival,
and -ignore_clock_latency does not remove it, so the reset's bound in the
constraints cannot hold after the tree wherever the synchroniser stands.

3. Next
=======

The walk's step decisions need a register between the step level and the
written flag, and the enables of copied clock gates need either a
registered enable or copies limited to gates whose enable arrives early.
The last overflow column must clear before detailed routing: 20
congestion iterations come within 91 gcells of it. Hold repair
still stops at its cap on the DRAM read data registers, whose late tree
leaf must be found first. The core_rst_n and apb_rst_n bounds in the
constraints need a form that holds after the tree.
