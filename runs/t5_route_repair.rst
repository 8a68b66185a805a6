.. ===========================================================================
.. t5_route_repair.rst
.. Trials R1, E1 and T5, repair on global-route parasitics
.. ===========================================================================

============================================================
Trials R1, E1 and T5: repair before detailed routing
============================================================

1. Cause
========

Run P20 met setup after the tree (+10.7 ps at SS on placement wires),
read -153.9 ps at global route, -218.1 ps on the route stage's extraction
and -206.5 ps after the ECO stage. Two faults of the flow were behind the
gap. The flow had no repair between global and detailed routing, so the
first repair that saw real wires was the ECO stage. The ECO stage judged
every net that it changed on wire load models (EST-0027), so its own view
(-10.9 ps) said nothing about the result. A third fault made the global
route itself optimistic: the layer RC table, fitted on run P13 before the
M5 straps moved to 2.7 um, put M5 and M7 15% under OpenRCX on run P20's
final database.

The changes of commit bbaccfd, judged in the trials below, are these:

* the route stage repairs slew, capacitance, setup and hold on
  global-route parasitics, with an incremental global route after each
  repair, before detailed routing (section 10.3 of the design
  specification gives its margins);
* the layer capacitances are each layer's OpenRCX total over its length in
  a fresh global route, on run P20's final database;
* the ECO stage estimates placement parasitics before it reads the route
  stage's extraction, so a net that repair changes is judged on its Steiner
  tree, and the stage stops if any repair command reports EST-0027;
* every stage after synthesis runs on eight threads, whatever ``THREADS``
  is, because the tree stage of one netlist moved by up to 100 ps between
  three and twelve threads;
* the M7 straps stand at 10.8 um in place of 21.6 um (section 2).

2. Drop at the tag macros
=========================

Sign-off's drop analysis of run P20 (3.07% on VDD) peaked at the two tag
macros in the middle of the row, with the cells just south of them at
about 16 mV. The grid of P20's final database was rebuilt with the power
grid stage's commands and one strap layer changed at a time, and
sign-off's own drop script for P20 was run again on each copy. This was a
probe of the grid only: the rebuilt copies were not routed again, and the
figure of a run that passes comes from sign-off on that run.

.. table:: Drop on VDD with the grid of run P20 rebuilt

   ===================================  ============  ===========
   Grid                                 Worst (mV)    Worst (%)
   ===================================  ============  ===========
   As built (M6 10.8 um, M7 21.6 um)    21.5          3.07
   M7 at 10.8 um                        14.2          2.03
   M6 at 5.4 um                         15.4          2.19
   M6 at 5.4 um and M7 at 10.8 um       10.5          1.50
   ===================================  ============  ===========

M7 carries about 6% of the signal demand at global route and M6 about
39%, so the M7 straps were doubled.

3. Trial R1: the route stage on run P20's tree
==============================================

.. figure:: images/r1_route.png

   Routed layout of trial R1, drawn by OpenROAD's save_image from the
   routed database with the supply nets hidden.

Trial R1 ran the new route stage, with one repair round, on the tree
database of run P20 at eight threads. Global route gave no overflow after
its extra iterations. The table gives its slack at each step.

.. table:: Trial R1, slack at global route, SS

   ==========================================  =============  ============
   Step                                        Setup WNS (ps)  Hold WNS (ps)
   ==========================================  =============  ============
   Before repair, layer RC of P13 (run P20)    -153.9          -13.2
   Before repair, refitted layer RC            -217.1          -1.7
   After slew and capacitance repair           -116.2          -25.4
   After setup and hold repair, rerouted       -186.1          +12.5
   ==========================================  =============  ============

With the refitted table the global route reads -217.1 ps, against -218.1
ps on P20's extraction of its routed design. Setup repair reached -18 ps
in its own view (from -116 ps in its first 50 moves, and 7 ps more in the
next 450), but after hold repair, legalisation and the last incremental
route a few endpoints read -186.1 ps (TNS -1.2 ns). The tree stage had
shown the same after hold repair in run P16, so the route stage now runs
a second round of slew, setup and hold repair, and takes 30 passes an
endpoint in place of 250. The repair took 78 minutes and added 3,106
cells. Detailed routing ended clean after nine passes at eight threads
(99 minutes, peak 29.1 GB), against 76,063 violations after P20's first
pass:

.. code-block:: text

   pass      violations
   0             77,764
   1             21,494
   2             17,858
   3                999
   4                 76
   5                 24
   6, 7              15
   8                  0

The project's correlation check was run on R1's routed database and its
extraction:

.. code-block:: text

   layer     length (um)     estimate    extracted   diff (%)
   M2           579581.8       78.533       74.720       5.10
   M3           438221.0       82.298       80.492       2.24
   M4           515693.1      116.804      116.311       0.42
   M5           168464.6       35.782       30.154      18.66
   M6           433722.1       94.855       98.607      -3.80
   M7            63197.6       13.253       11.399      16.27
   paths over 5.0 %                         34 of 200
   largest difference                    26.23 %  rank 12, node_banks.gather[0][254]$_DFF_P_/D

The table fitted on P20's final database misses on R1 by +18.7% on M5 and
+16.3% on M7. Per um of global route, OpenRCX gave 0.179 fF on M5 in R1
and 0.212 fF in P20's final database, whose ECO stage had removed every
signal wire and routed the design again. The detailed router's share of
M5 and M7 therefore differs by nearly a fifth between two routings of one
placement, and a table fitted on one routing is judged against another.
Of the 34 paths over 5%, 18 are gather paths of the bank mux, on which the
fresh global route detours through the row and reads 8 to 26% slower than
the routed result, 9 run from the pad port's link register into the
walk's pad buffer, and the rest are lane sums and walk registers.

4. Trial E1: the ECO stage on R1
================================

Trial E1 ran the new ECO stage on R1's routed database. No repair command
reported EST-0027. Its repairs, on the route stage's extraction with
placement estimates for the nets that they changed:

.. code-block:: text

   [INFO RSZ-0034] Found 559 slew violations.
   [INFO RSZ-0038] Inserted 654 buffers in 523 nets.
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO RSZ-0094] Found 239 endpoints with setup violations.
          0* | ... |  -73.582 | ... | node_banks.counter\[52\]$_DFF_P_/D
       final | ... |   -5.763 | ... | cell8839/ENA
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO GRT-0009] rerouting 1698 nets.

The first attempt stopped in setup repair with GRT-0703 ("No segment was
found in the routing that connects to the pin position") on its first
buffer removal, because joining two routed nets is not something the
incremental global route of a routed database can follow. The ECO's setup
repair now skips buffer removal.

The second attempt changed 1,698 nets in the global route, more than the
1,000 above which the stage removes every signal wire and routes the whole
design again. Its detailed routing was stopped during pin access when
T5's detailed routing began, because two routings of this design do not
fit in the machine's 47 GB together, so E1 gives no extracted result. The
stage's repair count is about a third of P20's (654 slew buffers against
1,928, 58 hold buffers against 1,399), since R1's route stage had already
repaired at global route.

5. Trial T5: run P20's netlist through the current flow
=======================================================

Trial T5 ran ``make route`` on commit bbaccfd's flow with the RTL of run
P20 (the same netlist, 118,195 cells), at eight threads. The table gives
its figures beside run P20's.

.. table:: Run P20 and trial T5

   ======================================  ===============  ===============
   Figure                                  P20 (12 threads)  T5 (8 threads)
   ======================================  ===============  ===============
   Placed setup WNS, SS (ps)               -0.4             -12.9
   core_clk at the registers, SS (ps)      526 to 604       568 to 653
   Setup after the tree, SS (ps)           +10.7            -41.0
   Hold after the tree, SS and FF (ps)     +16.2, +9.9      +13.5, +10.0
   Global route, before repair (ps)        -153.9           -124.4
   After round 1, slew repair (ps)                          -78.1
   After round 1, setup and hold (ps)                       -53.6
   After round 2, setup and hold (ps)                       +11.3
   Hold after round 2, SS and FF (ps)                       +18.3, +8.4
   Cells added at global route                              2,694
   Detailed routing                        clean, 9 passes  stopped (memory)
   ======================================  ===============  ===============

T5's placement and tree stage saw the higher capacitance of the refitted
table, which shows as a lower setup slack after the tree (-41.0 ps) and a
better start at global route (-124.4 ps against R1's -217.1 ps on P20's
tree). Its placed database passed the floorplan checks and ``signoff run
--early``.

The route stage's second round took setup from -53.6 ps to +11.3 ps at
global route with hold met at both corners (+18.3 ps SS, +8.4 ps FF), no
overflow, and 2,694 cells added over both rounds in 117 minutes:

.. code-block:: text

   Slack at global route, round 2, after setup and hold repair, in ps.
   corner   check           WNS            TNS
   slow     setup          11.3            0.0
   slow     hold           18.3            0.0
   fast     setup         218.4            0.0
   fast     hold            8.4            0.0

Detailed routing started from that database, but the kernel's
out-of-memory killer stopped it 27 minutes in, during pin access and its
first pass, when a 24 GB Yosys run of other work started beside it on the
47 GB machine. Its routed and extracted figures are therefore not known,
and the run is to be resumed from the repaired database
(``route/mie_route.repaired.odb``) with nothing else of that size beside
it.

6. Trial T6: the walk pipeline placed
=====================================

Trial T6 synthesised and placed the walk pipeline RTL of commit 5936aef
with three hash lanes, on commit bbaccfd's flow. It had 194,158 cells
after synthesis, a starting utilisation of 64.8% in the frozen outline
(against 52.9% for the frozen netlist) and 207,900 cells after placement.
Placement's setup repair took the slow corner from -2,163.8 ps to
-1,367.1 ps, with 16,073 endpoints still failing, nearly all written by
the walk's decision stage (``walk.state``). The synthesised netlist of
commit 232ada5 had read -1,107 ps on OpenSTA before any wire, through
about 60 gate levels from the writeback buffer's valid bits into the
walk's slot choice. The RTL's timing is therefore the first item of the
walk pipeline, ahead of any flow change (design specification, section
12).

The floorplan check held the utilisation of every netlist to the 53% of
the freeze, and failed T6 at 64.8%. Since the frozen outline is kept for
later netlists, it now checks that the die keeps its frozen height and
that the starting utilisation stays under the placement limit of 70%,
and reports the utilisation. With the frozen height set to 130.00 um and
the limit to 60% it reported both misses on T6, and it passes T6 with
the real settings. T6's placed database passed ``signoff run --early``.

7. Trial T5 routed
==================

T5's detailed routing was run again from the repaired global route
(``route/mie_route.repaired.odb`` and its guides) with nothing of that size
beside it, at eight threads. It took 82 minutes with a peak of 25.6 GB and
ended with no violation after nine passes (63,091 after the first) and no
antenna violation. The route stage's extraction with OpenRCX gave:

.. code-block:: text

   corner   check     WNS (ps)   TNS (ps)
   slow     setup        -42.1    -1482.7
   slow     hold          -4.0       -4.0
   fast     setup       +142.7        0.0
   fast     hold         -16.2     -337.5

The table compares the route stage of T5 with that of run P20 on the same
netlist.

.. code-block:: text

   figure, SS setup unless named       P20 (fd93f4b)    T5 (bbaccfd)
   after the tree                      +10.7 ps         -41.0 ps
   global route, before repair         -153.9 ps        -124.4 ps
   global route, after repair          no repair        +11.3 ps
   extracted, after detailed routing   -218.1 ps        -42.1 ps
   hold, FF, extracted                 not recorded     -16.2 ps

The route stage now starts detailed routing from a design that meets
timing at global route, and the extraction misses by 42.1 ps where P20's
missed by 218.1 ps. The global route with the table fitted on P20 was
53 ps optimistic against the extraction on the worst path. Post-CTS WNS
(-41.0 ps) and the extracted WNS (-42.1 ps) are 1.1 ps apart on the whole
design, in a session of this trial; this is not the project's check,
which compares endpoint by endpoint with the sign-off's timing, and that
was not run on T5. The ECO stage, the final stage and the sign-off were
not run on T5, because the walk pipeline replaces this netlist.

8. Layer RC fitted on T5, judged on R1
======================================

The correlation check ran on T5's routed database with the table of
bbaccfd (fitted on P20's final database) and repeated what R1 had shown:

.. code-block:: text

   layer   length (um)   estimate (pF)   OpenRCX (pF)   diff (%)
   M2        588,826.9          79.786         76.089       4.86
   M3        443,099.9          83.214         81.035       2.69
   M4        520,558.9         117.907        117.626       0.24
   M5        165,743.7          35.204         29.377      19.83
   M6        429,634.6          93.961         98.332      -4.45
   M7         67,683.5          14.193         11.998      18.30

   paths over 5.0 %                 70 of 200 (63 with the estimate slower)
   largest difference               -15.73 %  rank 142, cell8840/ENA

R1 (M5 +18.7%, M7 +16.3%) and T5 (+19.8%, +18.3%) are two route-stage
routings and agree with each other, and P20's final database, whose ECO
stage had rerouted every net from an incremental global route, was the
odd one. The table is therefore fitted on T5, the first routed run of the
current grid (M7 at 10.8 um): each capacitance is T5's OpenRCX total of
the layer over its length in the check's fresh global route. The
placement estimate is the mean over M2 to M7 weighted by T5's lengths.

.. code-block:: text

   layer   T5 length (um)   T5 OpenRCX (pF)   fit (fF/um)   was (P20)
   M2          588,826.9           76.089       0.1292        0.1355
   M3          443,099.9           81.035       0.1829        0.1878
   M4          520,558.9          117.626       0.2260        0.2265
   M5          165,743.7           29.377       0.1772        0.2124
   M6          429,634.6           98.332       0.2289        0.2187
   M7           67,683.5           11.998       0.1773        0.2097
   mean                                         0.1871        0.1918

The check was then run on R1's routed database with T5's table (the
commit of this record). Every layer lies within 0.6% of OpenRCX:

.. code-block:: text

   layer   length (um)   estimate (pF)   OpenRCX (pF)   diff (%)
   M2        580,175.6          74.959         74.720       0.32
   M3        438,750.7          80.247         80.492      -0.30
   M4        516,561.4         116.743        116.311       0.37
   M5        169,152.8          29.974         30.154      -0.60
   M6        432,446.5          98.987         98.607       0.39
   M7         64,030.4          11.353         11.399      -0.40

   paths over 5.0 %                 33 of 200 (22 slower, 11 faster)
   largest difference               -20.24 %  rank 102, cell8840/ENA

The path figure barely moved (34 of 200 with P20's table): the median
path is now 0.9% from its extraction, but 11 gather paths of the bank mux
and 6 paths into the walk's pad buffer lie over 5%, where the check's
fresh global route takes another course than the detailed router did,
and the worst are the enables of one clock gate (``cell8840``), whose
clock arrival differs between the two views. R1 has the M7 straps of P20
(21.6 um), so a judgement on a routed run of the current grid with another
netlist is still to come.

9. Open
=======

* The ECO stage, final stage and sign-off on T5: not run, since the walk
  pipeline replaces this netlist. The route stage's extraction misses
  setup by 42.1 ps at SS and hold by 16.2 ps at FF.
* The ECO stage's second round on a fresh extraction, touching only the
  nets that still fail, is not built.
* The layer RC table of T5 is judged on R1, whose grid is P20's; the path
  figure (33 of 200 over 5%) stays open, led by gather paths on which the
  check's fresh global route detours and by one clock gate's enables.
* The drop on VDD at the current grid needs a sign-off run; the 2.03% is a
  probe on P20's database.
