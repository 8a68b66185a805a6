.. ===========================================================================
.. t14_seeds.rst
.. Trials T14 to T19, unit seeds, register boundaries, repair
.. ===========================================================================

==============================================================
Trials T14 to T19: unit seeds, register boundaries and repair
==============================================================

1. Runs
=======

Each trial ran the flow's stages at eight threads from a copy of the
sources in a build folder of its own. T14 to T16 started from the RTL and
flow of trial T13 (RTL of commit 1aeb9aa, runs/t10_size.rst). T17 took the
seeded placement of T16 together with the register boundaries of the tag
lookup, node banks and walk at commits 9387e72 and da1d77a.

.. code-block:: text

   trial  change                                          stage reached   result
   T14    ABC delay target of 882 ps (0.75 of the period)  synthesis       no change in the walk
   T15    timing-driven global placement                   placement       stopped after 53 minutes
   T16    unit seeds                                       placement       -164.6 ps
   T17    unit seeds, register boundaries                  placement       -93.3 ps
   T18    later register boundaries, one repair            placement       -185.6 ps
   T19    main at 28f7331, two repairs                     placement       -33.2 ps

2. Where T13 placed the units
=============================

The leading paths of T13 crossed between units. Cell positions on its
legalised database, by unit (x in um from the west die edge, and the share
of cells in the south band, the data row and the north band):

.. code-block:: text

   unit         cells    x10   x50   x90    south  row  north
   frontend       700    307   554   570        0    0    100
   path_table    4188    306   334   429        0    0    100
   tag_lookup   28966     36   157   247        6   12     82
   walk         64963    345   473   622        5   10     86
   hash_unit    36360     27   173   485       71    1     27
   pad_port      5069    611   638   658       43   12     45
   writeback    19159    407   551   599       70    7     22

The walk and the tag lookup, which exchange the way operations and the set
status, stood about 300 um apart, the hash unit 460 um from the pad port,
and the front end 200 um east of its ``fe_`` pins (270 to 392 um). The
placer starts every cell at the middle of the row and lets density spread
them, so each unit lands wherever free room is left when it spreads.

3. Synthesis delay target (T14)
===============================

The ABC script maps for delay and recovers area, and its ``-D`` had no
place in the script, so the period never reached ABC. T14 passed 882 ps to
``map``, ``upsize`` and ``dnsize``. The walk and the tag lookup came out with
exactly the same cells (64,968 and 29,017), while the hash lanes lost 8% of
their area. ABC's own estimate of the walk's delay is 13,258 ps, because it
sees the high-fanout nets before buffering, so any target below the period
changes nothing there. The change was not kept.

4. Timing-driven placement (T15)
================================

T15 added ``-timing_driven`` to global placement. After 53 minutes it was
still in the resizing of its first timing-driven step (138,400 of 173,931
nets), and it was stopped. The untimed placement takes about 12 minutes.

5. Unit seeds (T16)
===================

The placement stage now runs initial placement alone, moves each large
unit into an area of a band chosen from its neighbours and pins
(``unit_seeds`` in flow/settings.tcl), keeping the order of its cells
between its 5th and 95th percentiles, and then runs Nesterov placement from
those positions (flow/place.tcl). Nesterov placement keeps the order of the
units but not their edges. On T16 everything moved west by 50 to 150 um,
and a third of the tag lookup went to the south band.

.. code-block:: text

   unit         cells    x10   x50   x90    south  row  north
   frontend       700    278   399   421        2    7     91
   path_table    4188    158   194   243        0    0    100
   tag_lookup   28965     12    82   138       34   13     53
   walk         64955    167   291   463       10   12     78
   hash_unit    36360    527   592   634       26   10     64
   pad_port      5069    631   646   657        0    8     92
   writeback    19159    373   475   550       43   22     35

The tag lookup, walk, hash unit and pad port now lie in that order along
the north band. On the same netlist:

.. code-block:: text

   figure                           T13              T16
   setup WNS, SS, ideal clocks      -231.4 ps        -164.6 ps
   setup TNS                        -305 ns          -99 ns
   failing endpoints after repair   3,634            2,270
   placed utilisation               66.6%            65.8%
   route overflow, estimate         333,296          214,908

6. Register boundaries (T17)
============================

The families left on T16 were the walk's write stage (``d_slot`` and
``d_level`` into the registers of 16 walks, 710 endpoints), the age matrix
(``node_banks.s5 -> walk.older``, -116.6 ps), the way operation and stage 0
reads of the tag lookup (-164.5 and -151.4 ps) and the gather of the node
banks. The tag lookup now reads its status under select flops that stand
with each set (design specification, section 3.1), the node banks take
their forwarding selects from registers, and the walk forms its write
enables from decide-stage registers (section 5.2). T17 placed that RTL with
the seeds of T16:

.. code-block:: text

   figure                           T16              T17
   cells after synthesis            186,665          181,353
   walk, tag lookup, node banks     64,968 29,017    61,030 30,896
                                    21,364           17,714
   setup WNS, SS, ideal clocks      -164.6 ps        -93.3 ps
   setup TNS                        -99 ns           -11.4 ns
   failing endpoints                2,306            464
   placed utilisation               65.8%            64.9%
   route overflow, estimate         214,908          64,947

Its worst paths spread over many small families, each failing by 50 to 93
ps:

.. code-block:: text

   count  worst (ps)  family
      56     -51.3    node_banks.s4 -> walk.slot_root
      30     -60.2    writeback.free_count -> walk.state
      28     -43.4    tag_lookup.s1 -> node_banks data macro write data
      22     -63.3    writeback.write_label -> writeback.read_data
      21     -57.4    fe_req_valid -> tag_lookup.s0_sets (input port, 470 ps budget)
      16     -76.2    walk.pick_hot -> walk.issue_tag_data
      13     -80.7    node_banks.s5 -> path_table.match1
       1     -93.1    tag macro read data -> summary macro write enable
       1     -93.3    walk.desc_walk_hot -> walk.decided_taken

The path table now sits at 123 to 267 um, west of the front end and of the
node banks' centre, so its compare against stage 5 crosses 200 um. The
picture is runs/images/t17_place.png.

7. Placement repair (T18)
=========================

T18 placed the two branches' later commits (a4dfdb6 and 097e8dc merged)
with the same seeds. Before repair it read -960.1 ps and -900 ns on 3,776
endpoints, close to T17's -652.2 ps and -940 ns, but repair stopped after
1,700 moves, against 3,900 in T17:

.. code-block:: text

       0* |  0 |    0 |   0 | 0 |  0 | +0.0% | -960.097 | -228361.0 | -900320.3 | 3776 | walk.answer_yield
    final | 18 | 2047 |  82 | 0 | 32 | +0.0% | -189.723 |  -87978.5 | -160363.8 | 2572 | walk.answer_yield
   [WARNING RSZ-0062] Unable to repair all setup violations.

Repair chases its worst endpoint and gives up once that endpoint stops
improving, however many others are left. The worst path, from a walk's
state to ``answer_yield``, runs 14 gates and about 350 ps of wire buffers
across the walk. A second ``repair_timing`` on T18's legalised database,
with the same settings, gave:

.. code-block:: text

   figure                           T18 (one repair)   second repair
   setup WNS, SS, ideal clocks      -185.6 ps          -173.1 ps
   setup TNS                        -155.5 ns          -27.2 ns
   failing endpoints                2,523              924

The placement stage now repairs twice. The families of T18 that T17 had
met or nearly met (the writeback's half select at -147.5 ps against -63.3
ps, with no change of its RTL) show that one repair's result on this
netlist depends on where it stops, not on the structure alone.

8. Trial T19
============

T19 placed main at commit 28f7331: the register boundaries of the tag
lookup, node banks, walk, path table and writeback buffer, the walk's
buffer room from the writeback buffer's flags, the find offered under a
descent without its set's lock, the seeds and the second repair. Its
picture is runs/images/t19_place.png.

.. code-block:: text

   figure                           T13 (1aeb9aa)    T19 (28f7331)
   cells after synthesis            186,665          188,044
   starting utilisation             63.0%            63.2%
   placed utilisation               66.6%            65.5%
   setup WNS, SS, ideal clocks      -231.4 ps        -33.2 ps
   setup TNS                        -305 ns          -1.0 ns
   hold WNS                         -7.3 ps          -9.6 ps
   route overflow, estimate         333,296          45,189

The first repair stopped at -79.0 ps with 687 endpoints failing, and the
second took them to -35.4 ps and 98:

.. code-block:: text

    final |  85 | 4342 | 360 | 7 | 252 | +0.1% | -78.989 | -53825.9 | -14631.6 | 687 | walk.answer_yield
    final |  23 |  583 |  63 | 0 | 157 | +0.0% | -35.418 | -45564.0 |  -1227.6 |  98 | walk.descent[0].unit.phase[3]

The placed WNS is within the 59 ps that the specification allows at this
stage. Placement of this netlist has moved its worst path by 45 to 100 ps
between checkouts (section 3 of runs/t10_size.rst), so the margin of 26 ps
is not yet a repeatable result.

Every endpoint left failing on T19's legalised database starts at the
walk's one-hot candidate register (``pick_hot``) and ends in the walk's
state or a descent unit's phase, children or bump mask, the load of the
issue register that waits for the grant from the front end's slot booking
(88 endpoints, worst -33.2 ps), apart from one path into ``answer_yield``
(-32.2 ps).

9. Not run or not checked
=========================

No trial went beyond placement, and none ran the floorplan and scan check
or the early sign-off run by hand (CI runs both on its own placement). The bench ran on the two branches
whose merge T17 placed, not on the merged copy itself. A global route
with congestion iterations on T13's placement did not finish 20 iterations
in an hour and was stopped at the twelfth, so the overflow figures above
are the placement stage's estimate without congestion iterations.
