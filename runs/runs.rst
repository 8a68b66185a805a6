.. ===========================================================================
.. runs.rst
.. Table of flow runs of the mie block
.. ===========================================================================

==================
mie: Flow runs
==================

1. Runs
=======

Each row is one run of the flow on the full-size netlist. Timing is at the
slow corner (SS, 0.63 V, 100 C) in mode ``func`` with scan flops, clock
gates, 5% derates and 35 ps uncertainty, and ideal clocks before the tree.
Area is the standard-cell area of the netlist at that stage. A record of
each run that decided something follows the table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 13510c9
     - placement, legalised, before repair
     - -1,881
     - -9,260
     - not run
     - not run
     - not run
     - 22,236
     - p1_first_placement.rst
   * - P2
     - 99051cc RTL, 7a93ca7 flow
     - placement, repaired, global route estimate
     - -1,146
     - -960
     - -7
     - 187,076 gcells
     - not run
     - 24,617
     - p2_placement.rst
