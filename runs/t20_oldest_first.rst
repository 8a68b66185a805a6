.. ===========================================================================
.. t20_oldest_first.rst
.. Trials T20 and T21, oldest-first walk choices
.. ===========================================================================

==============================================
Trials T20 and T21: oldest-first walk choices
==============================================

1. Runs
=======

Both trials ran ``make place image`` and then ``make cts`` at eight threads
from an archive of one commit, in a build folder of their own. The RTL
changes against trial T19 (commit 28f7331) are the eldest walk ahead of the
slot choice's round robin, the event, DRAM read and pad choices taken
oldest first in the age order, LOCKED held across an APB reset alone and
FAIL_ADDR cleared by a core reset (design specification, sections 5.2 and
8). The flow is unchanged.

.. code-block:: text

   trial  commit    change                                            stage reached       placed WNS
   T20    485be5f   oldest-first choices, answer and bank-write       placement           -73.3 ps
                    choices rewritten as lowest-bit isolation
   T21    4798f8a   answer and bank-write choices back in their       clock tree          -26.9 ps
                    prefix form

2. T20
======

T20 placed at -73.3 ps, 40 ps worse than T19, with one path well ahead of
the rest:

.. code-block:: text

   Startpoint: walk.state[0][2]$_DFFE_PP_
   Endpoint: walk.answer_yield$_DFF_P_
                             -73.3   slack (VIOLATED)
   Startpoint: walk.decided_target_level[0]$_DFF_P_
   Endpoint: walk.next_query_addr[26]$_DFF_P_
                             -37.2   slack (VIOLATED)

The answer choice had been rewritten from a prefix test of each bit into
``want & (~want + 1)``, an increment of the want vector. The path from the
walk states through the answer want, the choice, the leaf line select and
the yield test starts with a chain of AND3 gates, as a 16-bit carry would
give. T19 placed the same path at -32.2 ps. The answer and bank-write
choices went back to the prefix form (commit 4798f8a), with the same bench
results, and the answer path is not among T21's leading paths. The netlist
of T20 was not searched for the carry itself.

3. T21
======

.. code-block:: text

   standard cells                 198011   (188,786 synthesised)
   utilisation                      65.5 %
   setup WNS                       -26.9 ps
   setup TNS                     -1651.4 ps
   hold WNS                         -9.4 ps
   route overflow                  51070   (placement estimate)

   Startpoint: fe_req_valid (input port clocked by core_clk)
   Endpoint: tag_lookup.s0_sets[95]$_DFF_P_          -26.9
   Startpoint: walk.decided_target_level[1]$_DFF_P_
   Endpoint: walk.next_query_addr[60]$_DFF_P_        -25.2
   Startpoint: walk.d_level[3]$_DFF_P_
   Endpoint: walk.state[13][1]$_SDFFCE_PN0P_         -24.2

The second repair left 236 failing endpoints. The worst is the stage 0
select flops of the tag lookup behind the front end's input delay (review
finding T5, budget in the design specification, section 10.2), then the
walk's query address and walk states behind the decide stage. The answer
path no longer leads. The placement is within the -59 ps allowed at this
stage.

.. image:: images/t21_place.png

4. Clock tree of T21
====================

``make cts`` on T21's placement, from the stage report:

.. code-block:: text

   core_clk latency at the registers before repair, in ps.
   corner   branch       earliest       latest
   slow     gated           531.1        629.0
   slow     free            547.5        632.8

   corner   check    WNS tree     TNS tree   WNS hold     TNS hold  WNS final    TNS final
   slow     setup      -337.1    -154463.1     -148.1     -31612.6      -68.0      -2896.7
   slow     hold       -117.4     -48197.6       11.4          0.0       11.4          0.0
   fast     hold        -86.0     -52720.9        8.9          0.0        6.9          0.0

   hold repair cells                   3556
   recovery cells                      2562
   standard cells                    208274

The tree spreads core_clk over 101.7 ps at the slow corner (T5 on the
frozen netlist: 86 ps), and the stage ends 68.0 ps short of setup with
hold met at both corners.

5. Not run
==========

Global and detailed routing, the ECO stage, the final stage and sign-off
were not run on this netlist, so the slack, slew, IR, DRC and correlation
rows of signoff/pending have no figure of the current RTL. CI's own
placement of the same commit, in a clone at four threads, read -44.4 ps.
