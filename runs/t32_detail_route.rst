.. ===========================================================================
.. t32_detail_route.rst
.. Trial T32, detailed route of the current RTL
.. ===========================================================================

==============================================
Trial T32: detailed route of the current RTL
==============================================

1. Run
======

T32 continues trial T31 (the RTL of 399d1d8 on the floorplan of d5dd2bb)
in T31's build folder, at eight threads. Commit 849cc4c split the route
stage in two: ``groute`` (global route, the two rounds of repair at
global route and antenna repair, checkpointed with its guides and its
overflow) and ``route`` (detailed route and extraction). The commands of
``groute`` are those of the old route stage, moved unchanged, so T32 took
T31's database after its repair (``mie_route.repaired.odb`` of the old
stage, no antenna violation, so no diode was added after it) as the
``groute`` checkpoint. A session of its own added the overflow of 0 as a
property, and the guides were copied beside it. ``make route eco final
gds`` then started at 20:23 on the ``route`` stage alone.

Detailed routing started at -93.3 ps setup (TNS -0.46 ns) and +19.9 ps
SS, +1.4 ps FF hold on global-route parasitics, which is further from met
than the guide for starting detailed routing. It was started because 13
endpoints fail, all of them within reach of the ECO stage, and because
the route stage of trial T5 read setup 1 ps apart between global route
and extraction.

2. Timing at global route after repair
======================================

A read of the ``groute`` checkpoint in OpenSTA at SS, on global-route
parasitics, gave these failing endpoints of ``core_clk``:

.. code-block:: text

   endpoint                                        slack (ps)
   beat_data[10]$_DFF_P_/D                            -93.3
   tag_lookup.summary1.macro/we_in                    -66.2
   tag_lookup.tags[0].sram.macro/we_in                -51.3
   tag_lookup.tags[1].sram.macro/we_in                -47.0
   walk.cell114804_group1/ENA                         -32.9
   walk.cell114804_group2/ENA                         -29.8
   node_banks.macro[13].sram.macro/addr_in[3]         -25.9
   walk.cell114804_group6/ENA                         -25.1
   walk.decided_taken$_DFF_P_/D                       -24.4
   tag_lookup.summary0.macro/we_in                    -21.1
   dram_if.beats[1][10]$_DFF_P_/D                     -18.0
   walk.cell114804/ENA                                -12.7
   walk.cell114804_group3/ENA                         -11.4

The worst is an input path. ``dram_rd_data[10]`` drives a hold buffer
that the second round's hold repair added after its slew repair, and
that buffer drives 22 fF of wire:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1   11.8   55.0   29.0 1143.2 ^ dram_rd_data[10] (in)
        1   22.2  520.9  309.5 1452.7 ^ hold14615/Y (HB4xp67_ASAP7_75t_R)
        1    2.4   40.0  114.7 1597.9 ^ hold11800/Y (BUFx2_ASAP7_75t_R)
        2   14.4   33.4   47.1 1645.5 ^ wire14587/Y (BUFx10_ASAP7_75t_R)
        1    4.1   66.3   57.3 1710.7 ^ cell9351/Y (AO21x1_ASAP7_75t_R)
                                 -93.3   slack (VIOLATED)

The write enables of the summary and tag macros come from a tag macro's
read (240 ps clock to output, then 148 ps of wire to the first gate)
through 21 cells of the tag compare and two wire buffers. The split
enables of the walk's clock gate ``cell114804`` are the tree stage's
groups, as in T31. Each of these is a case for the ECO stage's repair,
not for detailed routing.

3. Detailed route
=================

The table gives the violations after each pass and its time. The first
pass left 162,947 violations, against 89,152 on P20's netlist. From pass
12 on, the passes kept fewer than two threads busy on average (processor
time 1.0 to 1.8 times the elapsed time, once 3.6), so only a few regions
still held violations.

.. code-block:: text

   pass   violations   minutes      pass   violations   minutes
   0         162,947      29.8      12            520       5.9
   1          63,977      29.9      13            403       7.5
   2          58,190      27.3      14            289       5.5
   3           9,280      13.9      15            218       9.6
   4           4,396       4.8      16            175      12.4
   5           2,738       2.5      17            179       4.0
   6           2,153       1.9      18            126      10.5
   7           1,784       2.1      19            117       7.1
   8           1,448       2.2      20             74       3.9
   9           1,328       3.2      21             59       9.3
   10          1,015       4.2      22             57       9.4
   11            790       5.3      23             57      18.6

Peak memory was 31.0 GB. At pass 23, four hours after the start, 57
violations were left. The later passes took from a few seconds to 19
minutes each:

.. code-block:: text

   pass   violations   minutes      pass   violations   minutes
   24             57       4.3      43              7      18.9
   28             30       4.0      46              5      11.7
   35             15       3.3      48              2      13.1
   39             14       2.7      50              2       0.0

Pass 50 ended five hours and 20 minutes after the start, with two
violations left.

4. Cell density after repair
============================

The violations of the later passes were not located (section 5). A count
of standard-cell area and pins in bins of 10 by 10 um on the ``groute``
checkpoint finds the densest cells in the strip just above the macro row,
whose top edge is at y = 49.0 um:

.. code-block:: text

   bin (um)                   cell area   pins
   x 140-150, y 50-60            92%       2,506
   x 510-520, y 50-60            89%       2,051
   x 520-530, y 50-60            87%       2,332
   x 220-230, y 50-60            86%       2,110
   x 430-440, y 50-60            80%       2,223
   bins over 80%                 4 of 673
   most pins in a bin            2,807 (x 120-130, y 120-130, 58%)

Below that strip only M5 to M7 cross the macros, so pin access there
competes with every net that drops into the row. A density cap along the
row's top edge is the change to judge at global route and in the first
passes of the next detailed route, once the DRC report shows whether the
violations lie there.

5. Not run or not checked
=========================

The detailed route was still in its 51st pass when this record was
written, so no routed database, DRC report, extraction or ECO of T32
exists, and the place of the last violations is not known. The final stage,
GDS and sign-off did not run. The detailed route of T31's netlist is the
next run to finish and read.

.. image:: images/t32_groute.png
   :alt: Trial T32's layout after repair at global route
