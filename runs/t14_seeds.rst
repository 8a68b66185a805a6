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
between checkouts (section 5 of runs/t10_size.rst), so the margin of 26 ps
is not yet a repeatable result.

Every endpoint left failing on T19's legalised database starts at the
walk's one-hot candidate register (``pick_hot``) and ends in the walk's
state or a descent unit's phase, children or bump mask, the load of the
issue register that waits for the grant from the front end's slot booking
(88 endpoints, worst -33.2 ps), apart from one path into ``answer_yield``
(-32.2 ps).

9. Register boundaries at synthesis
===================================

The register boundaries that T17 to T19 placed were first judged at
synthesis (``make synth``, timed by OpenSTA at the slow corner with no
wires, functional mode). Commits b446456 to 0479d67 restructure the walk
without moving any decision to another edge (design specification,
sections 5.2 and 10.2). The table gives the worst slack of each group of
walk registers over the paths that stay in the walk, on the RTL of T13 and
on commit 0479d67. Both netlists meet setup with no failing endpoint.

.. code-block:: text

   registers                                             1aeb9aa    0479d67
   walk registers copied at edge 5                       +283 ps    +411 ps
   decide stage                                          +206 ps    +397 ps
   write stage (walk registers, way operation, flags)    +219 ps    +392 ps
   lock flops                                            +281 ps    +694 ps
   slot choice and issue register                        +263 ps    +426 ps
   event choice                                          +281 ps    +430 ps
   answers                                               +270 ps    +421 ps
   bank write register                                   +290 ps    +429 ps
   descent units                                         +264 ps    +441 ps
   walk cells, area                                      64,968,    61,258,
                                                         8,287 um2  7,945 um2

Of the paths that leave the walk and come back, the grant that empties the
issue register, from the node banks' stage-3 register through the front
end's slot booking into the walk's state, lock, count and descent
registers, reads +193 ps at 1aeb9aa and +236 ps at 0479d67. Timed with
placement parasitics on T13's placed database it misses by 119.4 ps into
the walk's state, with about 500 ps of its delay inside the walk. A
replay's handover and the answer's successor, through the path table's
successor lookup, read +344 ps (``change_c``) and +363 ps (``pass_valid``)
at 1aeb9aa, and +350 ps and +360 ps at 0479d67.

Synthesis slack does not rank the tag lookup's and node banks' paths,
because T13 read +531.8 ps at synthesis and -231.4 ps placed for the
operation read. The table therefore also gives the cells on each path, for
the leading families of T13 on the RTL of 1aeb9aa and the same reads on
commit bddfa7d.

.. code-block:: text

   family in T13 (1aeb9aa)           slack, cells     path on bddfa7d                  slack, cells
   walk.way_op_set to op_read        +531.8 ps, 16    operation selects to op_read     +653.6 ps, 11
   s0_set to stored_read             +556.7 ps, 14    stage 0 selects to stored_read   +688.2 ps, 11
   slot register to slot_read        +588.8 ps, 15    slot selects to slot_read        +706.6 ps, 10
   held_row to count_n               +674.9 ps, 13    held_row to count_n              +907.2 ps, 4
                                                      operation copy to count_n        +742.5 ps, 9
   counter to node_data              +583.2 ps, 15    counter to node_data             +574.1 ps, 17
   buffer_valid and s4 to node_data  +593.5 ps, 15    no path (matches of edge 4)
   counter to fe_rsp_counter         +522.6 ps, 17    counter to fe_rsp_counter        +490.3 ps, 19

On bddfa7d the walk's way operation ends at the 128 operation selects
(+780.9 ps at the worst select), and the front end's port at the 128 stage
0 selects (+297.3 ps after the 470 ps input delay). The tag compare into
the held row reads +370.1 ps against +390.5 ps, and the node banks' worst
endpoint, the counter slot from the bank write register, +120.9 ps against
+173.5 ps. That path starts with an inverter of fanout 19 from the register
that also drives the 16 data macros, which placement buffers.

.. code-block:: text

   instance                          1aeb9aa                bddfa7d
   tag_lookup                        29,017, 5,778.2 um2    31,324, 6,105.6 um2
   node_banks (16 macros included)   21,364, 26,969.8 um2   19,338, 26,778.0 um2
   whole block                       186,665, 24,812.5 um2  187,024, 24,923.3 um2

The tag lookup grows by 5.7% in area: 384 select flops (operation, stage 0
and slot), the four copies of the operation's read with their new rows,
and the count-of-one bits of the slot ways. The node banks lose 2,000 cells
of key compares and priority multiplexers. On bddfa7d every run of the
testbench passes and prints the same log as on commit df6f3d6, whose RTL is
that of 1aeb9aa (984 lookups per kcycle, a hit latency of 7 cycles and 127
nodes per kcycle). Coverage reads 99.3% of lines and 98.9% of branches, and
the four-state check passes. No placement and no mutant draw ran on
bddfa7d itself, and T19 placed these changes as part of 28f7331.

10. Path table and writeback after T17
======================================

T17 missed setup on paths into the path table and the writeback buffer.
The free of a path-table entry reached the table about 810 ps into the
cycle, after a crossing of about 200 um from the node banks, and then ran
through its decode into the match pipeline, the valid bits and the free
count (-80.7 ps). The binary half-node select reached the writeback
multiplexer about 900 ps into the cycle through its fan-out tree (-63.3
ps). Both now end at registers (design specification, sections 6 and
10.2). The table gives the slack of the registers at the ends of these
paths in the synthesised netlists of commits 4fba639 and 2c254df (``make
synth``, slow corner, no wires).

.. code-block:: text

   registers                               4fba639     2c254df
   path table, first match stage           +487 ps     +712 ps
   path table, second match stage          +494 ps     +871 ps
   path table, valid bits                  +507 ps     +647 ps
   path table, free count                  +464 ps     +572 ps
   path table, freed entry                 none        +629 ps
   writeback, half-node data               +689 ps     +758 ps

The path table grows from 4,188 to 4,902 cells (590.7 to 651.6 um2),
mostly the masks on the outputs of its 256 order bits, and the writeback
buffer from 19,159 to 20,309 cells while its area falls from 3,030.9 to
2,974.4 um2. At 2c254df the writeback buffer's free-count flags were not
in the netlist, because no unit read them yet. The walk reads them from
commit f0757d0 on, and T19 placed both changes.

11. Not run or not checked
==========================

No trial went beyond placement, and none ran the floorplan and scan check
or the early sign-off run by hand (CI runs both on its own placement). The bench ran on the two branches
whose merge T17 placed, not on the merged copy itself. A global route
with congestion iterations on T13's placement did not finish 20 iterations
in an hour and was stopped at the twelfth, so the overflow figures above
are the placement stage's estimate without congestion iterations.
