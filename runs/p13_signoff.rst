.. ===========================================================================
.. p13_signoff.rst
.. Whole sign-off of run P13, ECO trial and correlation studies
.. ===========================================================================

=====================================================
Run P13: whole sign-off, ECO trial and correlation
=====================================================

1. Sign-off run
===============

``signoff run signoff/mie.toml`` ran whole on the final database and GDS
of run P13 (RTL 178d106, configuration of 2a0773d, two jobs), in modes
``func`` and ``shift`` at the slow, typical and fast corners with OpenRCX
parasitics. The table gives each check's verdict.

.. table:: Whole sign-off of run P13

   ===========  ========  ==================================================
   Check        Verdict   Figure or first miss
   ===========  ========  ==================================================
   lock         pass
   size         pass      118,143 synthesised cells
   design       pass
   structure    open      70 unread inputs not listed (listed since 1cf9f65)
   equiv        pass      compared with scan_en = 0
   crossings    pass
   bench        pass      16 of 16 items
   grid         pass
   coverage     pass
   power        pass      activity of the workload run
   placement    pass
   rtl          open      6,282 of 23,454 registers differ, 20 SRAM inputs
   gatesim      pass      24 of 24 items
   lvs          pass      metal traced to the cells' pins; no ASAP7 deck
   ir           fail      VDD 3.75% (26.3 mV at tag_lookup.tags[1])
   parasitics   pass
   electrical   open      4,004 slew misses at SS (no ECO)
   slack        open      setup -278.5 ps SS, hold -79.2 ps SS, -59.6 ps FF
   corners      pass
   macros       pass
   drc          pass      188 of 938 windows; 97,615 markers in 17 rules
                         that stock blocks break too, not judged
   mutants      pass
   exceptions   pass
   clocks       fail      port skew 69.4 ps against 58.8 ps (dram_wr_addr),
                         clock slew 69.7 ps at TT against 60 ps
   constrained  pass      reset ports timed by set_max_delay alone
   sdc          pass
   routing      pass
   goals        open      21 nodes per kcycle against 250
   record       fail      runs/signoff.csv has no row (run without --record)
   ===========  ========  ==================================================

The run took 5 hours 30 minutes at two jobs and ended in SIGNOFF FAIL, with
21 checks passed. Rows marked open are listed in signoff/pending. Power
on the workload run is 143.8 mW. The structure check passed
on the same netlist once the upper 64 pad bits and the six line-offset
address bits were listed under ``[[allow]]`` with their reasons.

2. ECO trial
============

The ECO stage (flow/eco.tcl of 28907ce's parent) ran on a copy of the
routed database of run P13 at 4 threads. Its repair on the route stage's
extraction went as below, and it was then stopped after two hours and
ten minutes in the incremental global route that precedes the detailed
routing of the changed nets.

.. code-block:: text

   [INFO RSZ-0034] Found 2609 slew violations.
   [INFO RSZ-0038] Inserted 3010 buffers in 2242 nets.
   [INFO RSZ-0046] Found 5561 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5435 hold buffers.
   [INFO RSZ-0094] Found 2318 endpoints with setup violations.
       0* | ... | -221.079 | ...
    final | ... |  -50.865 | ... | writeback.entry\[4\].node_gate.gate_group2/ENA

A stack trace showed the router in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``. With detailed routes present, the router
takes every existing wire as an obstruction, and the route stage's layer
adjustments (0.10 to 0.25) then took those tracks a second time. A test on
the same routed database, with one ``repair_design`` pass (2,876 cells),
rerouted its 5,592 nets as follows.

.. table:: Incremental global route on the routed database of run P13

   ==========================  ===========================
   Layer adjustments           Incremental route
   ==========================  ===========================
   as the route stage          not ended after 10 minutes
   none                        4.6 minutes, no overflow
   ==========================  ===========================

The ECO stage now clears the adjustments before its incremental route
(d70a138), and it keeps the wires of cells that repair only swapped to
another Vt in place, since the kit's L, R and SL layouts differ only in
their implant layer (28907ce). The trial also used the route stage's SPEF
of run P13, written before clock-group nets were named apart from their
cells, so some clock nets had no parasitics in it (STA-1652).

3. Layer RC correlation
=======================

The own check compares the flow's post-global-route estimate with OpenRCX.
Its first form ran a fresh global route on the routed database, whose
wires the router took as obstructions. It now extracts first and removes
the signal wires, in its own session, before the global route (d70a138).
The layer values were also measured on the routed wires of run P13, with
each layer's OpenRCX totals and lengths.

.. table:: Per-um values of the routed wires of run P13 and of the kit

   =====  ============  ============  ==========  ==========  ============
   Layer  Routed (um)   Global (um)   R kit       R routed    C kit, C
                                      (ohm/um)    (ohm/um)    routed (fF/um)
   =====  ============  ============  ==========  ==========  ============
   M2     390,745       550,058       46.2        29.7        0.185, 0.182
   M3     512,789       492,550       36.3        31.3        0.154, 0.170
   M4     574,893       531,220       20.3        18.0        0.189, 0.213
   M5     215,005       206,585       19.3        19.0        0.172, 0.173
   M6     430,018       422,356       11.9        11.9        0.176, 0.218
   M7     70,243        69,759        12.5        12.5        0.147, 0.176
   =====  ============  ============  ==========  ==========  ============

The global-route lengths here are those of the first form of the check.
Detailed routing puts 29% less wire on M2 than the global route does. The
flow's layer RC is now each layer's extracted total over its global-route
length (0abcfb5), so that the estimate's layer totals track the extraction.

.. table:: Correlation on run P13

   ====================================  ==========  ===========  ===========
   Check form and layer values           Worst       Paths over   Worst path
                                         layer       5%
   ====================================  ==========  ===========  ===========
   first form, kit values                M2 +42.6%   9 of 200     -7.45%
   first form, fitted values             M5 +0.02%   46 of 200    +13.4%
   routes on an unrouted copy, kit       M2 +47.7%   183 of 200   +10.7%
   routes on an unrouted copy, fitted    M3 -3.39%   35 of 200    +21.8%
   ====================================  ==========  ===========  ===========

With the check's global route on an unrouted copy, the kit's values make
the estimate 6.0% slow on the mean path and the fitted ones 3.2%. The
fitted values were fitted on this database, so their layer figure is not
an independent test; run P15 is the first to be measured with them. The
paths furthest out are bank-select to gather paths
(node_banks.macro[1].select to node_banks.gather[0][196], +21.8%). On the
one traced in full, the estimate gives the select register's QN net
20.1 fF against 12.2 fF extracted and an AO22 output 29.5 fF against
17.0 fF, so the global route makes these nets longer than detailed
routing does. That is not yet mended.

4. IR drop
==========

signoff's static analysis at the workload's power, with every SRAM at
4 mW, gave 3.75% (26.3 mV) on VDD at tag_lookup.tags[1] and 3.6% at
tags[0], the only instances over 3%; the summary macros read 2.7% and
2.1%, the data macros about 1.5%, and the worst standard cell 2.7%. VSS
passes. The tag macros are 16.7 um wide and meet an M5 strap pair only
three times at the 5.4 um strap pitch, so the M5 straps are now at 2.7 um
(be5af4f). The floorplan and grid stages run clean with them; the drop
has not yet been measured.

5. Register matching
====================

The rtl check paired 669 RTL registers and 629 netlist registers with no
partner. Synthesis had widened arrays (pad_port.entry_pad_q, the tag status
arrays, path_table.waits_on, walk.beats and others) by 4 to 32 words,
absorbed address registers into read ports, recoded state machines, and
left the flops' QN nets named after inverted aliases (tag_lookup.columns).
In the netlist of run P13, 6,117 of 24,122 flops had names that are not
RTL register bits. Synthesis now maps arrays before widening, keeps state
encodings, names only flops by their register and hides names on QN nets
(51e43b4): 1,177 flops then carry an alias of the same polarity, and none
an inverted one, for 44 more cells (118,187). ``signoff run --only rtl``
on the scan-stage database of that synthesis, with the final database
taken from it, paired every register and passed all its items; 72 of
77,528 compare points rest on 20,000 random cycles (dram_rd_req_tag[4]
and others), and its only failure was the pending row of the P13 miss,
under which nothing failed. No routed run has been built with it yet.

6. Not run
==========

The ECO stage has not completed on any routed database, so the final
stage, GDS and views of run P13 are from the routed database without it.
The own post-CTS against sign-off check on run P13 gives -158.6 ps
(-119.9 ps after the tree, -278.5 ps signed off) against 40 ps.
The runs/signoff.csv record was not written, since the run was made
without --record.
