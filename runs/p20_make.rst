.. ===========================================================================
.. p20_make.rst
.. Run P20, make signoff from a clean checkout through the ECO stage
.. ===========================================================================

============================================================
Run P20: make signoff from a clean checkout
============================================================

1. Run
======

Run P20 is ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit
fd93f4b with an empty build folder. It is the first run of the current
flow from a clean checkout: the frozen outline of the floorplan stage
(8f6431c), register groups of 16 within 40 um and the second repair round
of the tree stage (29e7283), the ECO stage with its hold, setup and hold
order (5eb284c), its DRT-1231 retry (a08a249, 42a8174) and its
whole-design reroute (8b3b9d5), on the RTL with the response queue change
(d90ab88).

.. figure:: images/p20_final.png

   Final layout of run P20, after the ECO stage and fill, supply nets
   hidden.

2. Placement, tree and routing
==============================

The table gives the figures of each stage up to detailed routing, with
run P16's for comparison. Times are wall-clock at 12 threads.

.. table:: Runs P16 and P20 up to routing

   ================================  ===============  ===============
   Figure                            P16              P20
   ================================  ===============  ===============
   Synthesised cells                 118,187          118,195
   Die (um)                          660.15 x 132.03  661.50 x 132.30
   Placed cells                      125,037          125,054
   Placed setup WNS, SS (ps)         +1.7             -0.4
   Clock gates after the split       1,499            2,109
   Group buffers                     326              608
   Hold buffers, first repair        4,032            2,886
   Cells of the second round         none             1,154
   core_clk at the registers, SS     511 to 675 ps    526 to 604 ps
   Setup WNS after the tree, SS      -165.4           +10.7
   Hold WNS after the tree, SS, FF   +19.1, +9.7      +16.2, +9.9
   Global route overflow             0 (13 it.)       0 (10 it.)
   Setup WNS at global route, SS     -215.5           -153.9
   Hold WNS at global route, SS, FF  -58.3, -81.3     -13.2, -51.7
   Detailed route violations         0 (7 passes)     0 (9 passes)
   Tree stage time                   12 min           43 min
   Detailed routing (minutes)        45.6             47.5
   Detailed routing peak (GB)        28.7             28.5
   ================================  ===============  ===============

Synthesis took 4 minutes, the scan, floorplan and power grid stages under
one, placement 10, the tree stage 43 (hold repair 15.4 and the second
round 5.0) and routing 55. Detailed routing went from 76,063 violations
after the first pass to none:

.. code-block:: text

   pass      violations
   0             76,063
   1             20,964
   2             16,886
   3              1,015
   4                112
   5                  5
   6                  1
   7                  1
   8                  0

The tree stage met setup at the slow corner (+10.7 ps) for the first time
on this design. Setup read -221.7 ps on the bare tree, -139.0 ps after the
first hold repair and +10.7 ps after the second round. Global routing then
gave -153.9 ps. On the route stage's OpenRCX extraction (read afterwards,
at two threads) the worst endpoint was node_banks.gather[0][156] at -218.1
ps. The failing endpoints, by register, were mostly inside the block:

.. code-block:: text

   tag_lookup.count_n        424      node_banks.gather          52
   writeback.counter         331      tag_lookup.valid_n         37
   writeback.read_data       111      tag_lookup.flags2          24
   tag_lookup.dirty_n         94      dram_wr_addr               10
   writeback.entry            82      fe_rsp_counter              8
   walk.victim_counter        56      others                    171

The repairs of this run saw routed wires only in the ECO stage. The
gather chain's cells of the bank mux were therefore of x1 drive and drove
20 to 40 fF with 250 to 530 ps of slew, and the worst routed path (-218.1
ps) crossed five of them after about 370 ps of buffering from its select
register. The route stage now sizes and buffers the chain on global-route
parasitics (runs/t5_route_repair.rst).

3. Tree-stage trials
====================

Two trials ran the flow to the end of the tree stage beside run P20, at
three threads. Trial T3 took a change of the south port in which the DRAM
write and read request registers load only while they will be empty, with
a registered ready towards the writeback buffer and the walk, so that
``dram_wr_ready`` reaches no clock gate enable (the worst family after
the tree of run P17). Its bench, coverage and mutant runs passed, with one
survivor that no port trace tells apart. Trial T4 ran commit 7bacf14,
whose RTL is that of run P20, at the same three threads as T3.

.. table:: Tree stage of run P20 and trials T3 and T4

   ====================================  =============  ==============  ==============
   Figure                                P20            T3              T4
   ====================================  =============  ==============  ==============
   Threads                               12             3               3
   Placed setup WNS, SS (ps)             -0.4           -1.0            +1.0
   core_clk at the registers, SS (ps)    526 to 604     520 to 624      510 to 658
   Hold buffers, first repair            2,886          3,633           4,310
   Setup on the bare tree, SS (ps)       -221.7         -266.8          -199.6
   Setup at the end of the stage (ps)    +10.7          -93.1           +2.6
   Hold at the end, SS and FF (ps)       +16.2, +9.9    +11.1, +10.0    +12.8, +10.0
   ====================================  =============  ==============  ==============

The worst path of T3 runs from ``fe_req_valid``, through 211 ps of hold
buffers at the port, to the set register of the tag lookup's stage 0, and
none of its 50 worst endpoints is on the DRAM write port. In T4 and P20 the
write port's address and completion registers are among the 50 worst
endpoints at the end of the stage, but meet (+9.8 and +16.9 ps). One run a
side at three threads cannot separate the change from the spread of the
tree and hold repair, which is larger than the paths it removes, so the
change was not taken onto main and waits for a run at the flow's twelve
threads.

4. ECO stage
============

The ECO stage read the routed database with the route stage's OpenRCX
extraction at both corners and completed for the first time. Its repairs
went as below.

.. code-block:: text

   [INFO RSZ-0034] Found 1793 slew violations.
   [INFO RSZ-0038] Inserted 1928 buffers in 1498 nets.
   [INFO RSZ-0046] Found 1120 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1377 hold buffers.
   [INFO RSZ-0094] Found 1297 endpoints with setup violations.
          0* | ... | -150.593 | ... | writeback.read_data\[1\]$_DFF_P_/D
       final | ... |  -10.940 | ... | node_banks.counter\[27\]$_DFF_P_/D
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.

The incremental global route rerouted 6,386 nets. Since 8,015 nets had
changed, every signal wire was removed and the whole design was routed
again on the global routes. The DRT-1231 stops of run P16 did not recur.
Detailed routing took 82 minutes (peak 30.6 GB) over 12 passes, from 89,152
violations after the first to none:

.. code-block:: text

   pass      violations
   0             89,152
   1             24,843
   2             19,156
   3              1,424
   4                256
   5                114
   6                 26
   7, 8              19
   9, 10              1
   11                 0

The stage's own report, on a new extraction of the rerouted design:

.. code-block:: text

   corner   check    WNS before     TNS before    WNS after      TNS after
   slow     setup        -218.1       -60536.8       -206.5       -18956.4
   slow     hold          -22.5         -173.3         11.9            0.0
   fast     setup         134.6            0.0        149.8            0.0
   fast     hold          -49.9       -12722.4        -26.7          -32.9

Setup repair had reached -10.9 ps, but the extraction of the routed result
reads -206.5 ps. Every repair command of the stage warned that it had no
estimated parasitics and used wire load models (EST-0027), so each net
that repair split or created was judged without its wire. The worst path
after the stage runs from node_banks.macro[1].select into
node_banks.gather[0][210], through two gather cells of the bank mux
(AO221x1, LVT) that each drive about 40 fF with 530 ps and 260 ps of slew,
and through buffers from slew repair (wire12039, wire11543, BUFx2) that
drive 28 and 39 fF:

.. code-block:: text

     1   28.4  189.1   69.9 1061.3 ^ wire12039/Y (BUFx2_ASAP7_75t_L)
     1   40.6  530.1  274.9 1336.3 ^ node_banks.cell33607/Y (AO221x1_ASAP7_75t_L)
     1    0.9   36.0  239.9 1576.2 ^ node_banks.cell33608/Y (AO221x2_ASAP7_75t_R)
     1   39.4  261.2   80.9 1657.1 ^ wire11543/Y (BUFx2_ASAP7_75t_L)
     1   10.6  139.8  229.1 1886.2 ^ node_banks.cell33609/Y (AO221x1_ASAP7_75t_L)
                                                               -206.5   slack (VIOLATED)

The repair therefore needs parasitics for the nets that it changes: the
global-route estimate, which the incremental global route keeps up to
date for changed nets, in place of the extraction that it cannot update.
That is the next change of the ECO stage. A second repair round on the new
extraction would touch fewer nets and route them among the old wires.

5. Final stage and sign-off
===========================

The final stage read the ECO database and reported the same slack as the
ECO stage's extraction (-206.5 ps setup at SS, -26.7 ps hold at FF). The
final stage, GDS and the hand-off views took 22 minutes. The sign-off ran
at 12 jobs on the final database and GDS and took 3 hours 2 minutes,
most of it in the timing audits of each mode (43 minutes each, one
thread). Its checks went as below. Power on the workload is 146.0 mW.

.. code-block:: text

   check        result
   lock         pass
   design       pass
   size         pass
   structure    pass
   bench        pass   983 lookups and 21 nodes per kcycle, latency 7
   coverage     pass
   equiv        pass   scan_en = 0 only
   crossings    pass
   mutants      pass   30 of 30 and 20 of 20
   gatesim      pass
   placement    pass
   rtl          fail   only the stale pending row (removed)
   power        pass
   lvs          pass   metal traced to pins, no ASAP7 deck
   drc          pass   188 of 938 windows, 144,505 markers in 17 rules
                       that stock blocks break too, not judged
   grid         pass
   ir           open   3.07% (21.5 mV) on VDD at tag_lookup.tags[1]
   electrical   open   694 slew misses at SS (worst 0.774 ns), 1 cap miss
   parasitics   pass
   corners      pass
   slack        open   setup -206.5 ps SS (737 endpoints), hold -26.7 ps
                       FF (6), -7.1 ps TT (3)
   exceptions   pass
   constrained  pass
   clocks       fail   only the stale pending row (removed): clock slew
                       and port skew pass
   sdc          pass
   macros       pass
   routing      pass
   goals        open   21 nodes per kcycle against 250
   record       fail   only the stale pending row (removed): 18 figures
                       written to runs/signoff.csv
   antenna      n/a    the kit has no antenna rules
   levels       n/a
   faults       n/a

   SIGNOFF FAIL mie (not signed off): 22 passed; failed: rtl, clocks,
   record; open: ir, slack, electrical, goals

The rtl check matched every register of the routed netlist to the RTL
(72 of 77,528 compare points rest on 20,000 random cycles), so its only
failure was the pending row, which has been removed. IR drop on VDD fell
from 3.75% in run P13 to 3.07% with the 2.7 um M5 straps, still over 3%.
The slew misses lie mostly on the gather nets of the bank mux, which the
ECO repair left driving about 40 fF (section 4).

The project's own checks ran on the final database by hand, with the
make targets' scripts and a build folder of their own, while the sign-off
was in its last checks (make ran them again after it):

.. code-block:: text

   scan_shift               16 of 16 chains shift          16 of 16         PASS
   cts_signoff_wns_ps       -171.0 (10.7 against -160.3)   max 40.0         FAIL
   rc_layer_cap_pct         -15.61 (M7)                    max 10.0         FAIL
   rc_path_delay_pct        33.54 (18 of 200 over)         max 5.0          FAIL
   utilisation_pct          56.6                           53 at floorplan  REPORT
   slvt_share_pct           1.8                            max 28           PASS

Per layer, the global-route estimate is within 6% of OpenRCX on M2, M3,
M4 and M6, and 15.3% and 15.6% low on M5 and M7, with the layer RC that
was fitted on run P13. Post-CTS WNS (+10.7 ps) and the signed-off WNS on
the same 1,000 endpoints (-160.3 ps) are 171.0 ps apart, and 570 of the
endpoints differ by more than 40 ps. Most of the gap is the loss from the
tree stage to the routed design (-218.1 ps on the route stage's
extraction), which the ECO stage did not recover (section 4).

The flow datasheet and the integration notes quote the figures below from
this run's reports. The correlation check's per-layer table gave the
global-route length and the OpenRCX total of each layer, from which the
layer RC of bbaccfd was fitted (capacitance per um is the total over the
length).

.. code-block:: text

   layer  length (um)   OpenRCX (pF)
   M2     579,056.2     78.455
   M3     436,097.0     81.904
   M4     513,295.9    116.286
   M5     169,899.9     36.089
   M6     436,569.7     95.488
   M7      64,672.2     13.564

The clocks check gave the mean core_clk arrival at the 1,394 port
registers as 582.8, 455.8 and 384.3 ps at SS, TT and FF, with a spread
of 46.3, 35.6 and 31.0 ps; apb_clk reached its 117 port registers at
152.8, 112.1 and 90.2 ps with 14.9, 11.5 and 9.7 ps. The scan report gave
chains of 1,593 or 1,594 bits in the core domain and 180 bits in the APB
domain. Of the 146.0 mW on the workload, the SRAM macros took 128.4 mW.

6. Not run or not checked
=========================

The registered DRAM ready of trial T3 has not been routed. No second ECO
round was run on the extraction of the ECO stage. The route stage's
extraction was read with the kit's one set of rules for both corners, as
the sign-off's corners check notes. Setup after the tree varies by up to
100 ps between runs of one netlist at different thread counts, and only
one run was made at each count.
