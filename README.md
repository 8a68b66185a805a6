# mie: memory integrity engine

The memory integrity engine keeps an 8-ary counter tree with tree elision over
one DDR5-6400 channel of a confidential-computing server die, and answers one
counter lookup per cycle at 850 MHz. Each 64-byte tree node holds eight
56-bit counters and a 64-bit MAC, a keyed GF(2^64) polynomial hash XORed with
a pad from the chip's AES cluster. Nodes are cached on chip in a 32 KB 4-way
node cache of 16 SRAM macros, with tags and elision summaries in 4 more. The
block is hardened once in ASAP7 and placed once per channel. This repository
holds its RTL, testbench, protocol models, constraints and Yosys/OpenROAD
flow.

![Placed layout of the walk pipeline with the row on the south edge, trial T29](runs/images/t29_place.png)

The block is not signed off. No routed layout of the current RTL exists.
With the macro row 27 um above the south edge, global route of the current
RTL overflowed by 5,730 gcells (run P21). The row now stands on the south
edge of the core with every unit in the band above it, and global route of
the walk pipeline left 132 gcells (trial T29, runs/p21_row_south.rst), so
the flow still stops before detailed routing. The only routed and signed-off layout is that of
the frozen RTL of commit 178d106 with one later change (run P20, commit
fd93f4b), which ended in SIGNOFF FAIL (runs/p20_make.rst).

Two changes followed the RTL freeze: the response queue's entry load
enable, for a timing report (doc/spec.rst, section 4.5), and the walk
pipeline with three hash lanes, because the node rate was under a tenth of
its target (doc/spec.rst, sections 5 and 10.9). The walk pipeline has
192,493 cells, against the corrected estimate of about 130,000, and starts
at 63.8% in the outline frozen at RTL freeze (a die of 661.50 x 132.30 um,
set from 53%).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run and commit that gave it. Bench figures are
from `make test` on commit c0f45c6, the current RTL. Layout figures of the
walk pipeline come from trial T29 (the floorplan of 3f9d643,
runs/p21_row_south.rst), whose netlist carried a change of the walk's slot
choice and writeback allowance that is not in this tree, and from run P21
(the current RTL on the earlier floorplan).
Routed and signed-off figures come only from run P20 (`make signoff
THREADS=12 RECORD=1` on fd93f4b, the frozen RTL with the queue change) and
from trial T5, the current route stage on P20's netlist
(runs/t5_route_repair.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup rate (hits, 2 reads : 1 write) | >= 941 per kcycle | 984 | bench, 643804b |
| Hit latency | <= 7 cycles | 7 | bench, 643804b |
| Node rate (verified or written back) | >= 250 per kcycle | 128.5 as a mean over 200 pools, 136 on the bench's one pool (open) | make node-rate and bench, 399d1d8 |
| Streaming misses, lookups and nodes | >= 156 and 40 per kcycle | 146.1 lookups and 37.7 nodes per kcycle, 147.0 to 149.0 lookups on seeds 1 to 8 (`+test=stream_rate` in `make stream-rate`, which fails; review finding S1, open) | make stream-rate, 643804b |
| Coverage, lines and branches | >= 90% | 99.4% of lines, 98.9% of branches | make test, 643804b |
| Mutants | at least 85% of 30, and 70% of 20 in control logic | 27 of 30 (90%, one more proved equivalent and one set aside) and 17 of 20 (85%, two more proved equivalent) | make test, 643804b |
| Cells, synthesised | <= 260,000 (twice the corrected estimate) | 192,493 | synthesis of c119410 (P21) |
| Starting utilisation | set at 53% at RTL freeze | 63.8% in the frozen outline, 65.6% placed | trial T29 |
| Placed WNS, SS, func, ideal clocks | >= -59 ps (5% of 1,176 ps) | -24.7 ps (TNS -0.14 ns), hold -8.7 ps; -81.2 ps for the current RTL on the earlier floorplan (P21) | trial T29, run P21 |
| Setup and hold after the clock tree, SS (hold also FF) | | -22.5 ps setup, +12.7 and +10.0 ps hold | trial T29 |
| core_clk spread at the registers, SS | | 91.2 ps (506.6 to 597.8 ps, 8 threads) | trial T29 |
| Global-route overflow | none before detailed routing | 132 with the row on the south edge (T29, M6 75); 1,653 with the small macros at the top of the row (T28); 5,730 for the current RTL on the earlier floorplan (P21) | trials T28 and T29, run P21 |
| SLVT share | <= 28% of instances | 1.3% after the tree | trial T29 |
| Detailed routing | no violation | not reached on the current RTL; 0 after 9 passes on P20's netlist (T5) | trial T5 |
| Signed-off WNS, SS, func | >= 0 | not reached on the current RTL; -206.5 ps setup, hold -26.7 ps at FF (P20, open) | signoff on run P20 |
| Slew and capacitance | Liberty limits | not reached on the current RTL; 694 slew misses and 1 capacitance miss at SS (P20, open) | signoff on run P20 |
| Static IR drop | 3% per rail | not reached on the current RTL; 3.07% on VDD (P20, open); 2.03% on P20's database with the current M7 pitch (probe) | signoff on run P20 |
| DRC, LVS | clean | P20: pass on 188 of 938 windows (144,505 markers in 17 rules that stock blocks also break, not judged); LVS pass (metal traced to pins, no ASAP7 deck) | signoff on run P20 |
| Clock slew and port skew | 60 ps at TT, 5% of the period | pass at both modes and three corners (P20) | signoff on run P20 |
| Layer RC correlation | 10% per layer, 5% on 200 paths | every layer of M2 to M7 within 0.6%, 33 of 200 paths over 5% (open) | own check on trial R1, table of c71d7c0 |
| Post-CTS WNS against signed-off WNS | 40 ps | -171.0 ps (P20, open) | own check on run P20 |
| Scan shift, final netlist | 16 of 16 chains | 16 of 16 (P20) | own check on run P20 |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built by `make views` from P20's final database; none from the current RTL | make views, 3963b1d |

## State

Closed: the interface and design specifications (doc/) with the walk
pipeline, reviewed (doc/design_review.rst) and built; two Murphi models of
the walk pipeline, path table, writeback and lookup pipeline (`make
model`); the full RTL at size with three hash lanes; a self-checking
testbench of twelve runs written from the specification, with directed
tests of the model rules M7 to M13 and of the walk, start-up and
failure-record defects mended after RTL freeze;
coverage and both mutant draws above their bars; synthesis with clock
gates, scan flops and 16 chains; and make targets for every stage from
synthesis to the hand-off views, with the kit's set-up apart from the
block's settings (flow/asap7.tcl, flow/cells/) and datasheets of the flow
(doc/flow.rst) and of the block for integration (doc/integration.rst).

Open, each listed in signoff/pending:

* Routing of the current RTL. With the macro row 27 um above the south
  edge, the tag lookup and the node data path stood on both sides of the
  row and global route overflowed by 5,730 gcells (run P21). The row now
  stands on the south edge of the core with every unit in the band above
  it, and every macro on the bottom of the row. Global route of trial T29
  left 132 gcells, over macro 7 and pin channel 3 and beside macro 9, on
  ``dram_`` nets that run along the row from the ends of the 240 um pin
  span to the DRAM interface over the tags (runs/p21_row_south.rst). A
  narrower ``dram_`` span is the next change to try. No detailed route,
  ECO or sign-off has run on the walk pipeline. CI's placement of the
  current RTL on the new floorplan (cc4bd3e) read -104.0 ps setup (TNS
  -1.79 ns), past the -59 ps allowed at placement, with an overflow
  estimate of 19,885 gcells; its paths have not been read yet.
* Everything measured on a routed layout: signed-off setup and hold, slew
  and capacitance, IR drop on VDD, the path correlation, post-CTS against
  signed-off WNS, and the goals check. No `make signoff` has run on the
  walk pipeline.
* The node rate, 128.5 per kcycle over 200 pools against 250
  (`make node-rate` passes its limit of 127). A quarter of the walk's
  slots are descent probes of uncached children, and both descent units
  are busy 85% of the time (runs/b_walk_bench.rst, section 8). The
  review's fixes W8 to W11 and the descent mask of C1 are not built
  (doc/spec.rst, section 10.9).
* The streaming miss rate (review finding S1), 146.1 lookups and 37.7
  nodes per kcycle on `+test=stream_rate` against 156 and 40. A drain
  holds `fe_req_ready` low until its last replay is in the pipeline, as
  the interface specification, section 3.2, requires, and the walk takes
  about 100 cycles from a leaf's first request to its answer
  (runs/b_stream_drain.rst).

Known weaknesses:

* One wait of the oldest walk has no bound (doc/spec.rst, section 5.3;
  review findings E2 and N2): a set lock held by a younger walk whose
  evict slot waits for writeback room behind descent evict slots, which
  the owner that the oldest walk waits on can also meet. The two races of
  section 5.3 are not excluded (finding W25). No bench run has met any of
  them.
* A drain of waiting requests holds `fe_req_ready` low for k + 2 cycles,
  plus each walk slot granted meanwhile, and longer while the front end
  holds responses off. Walk replays and answers wait for its end. The
  pipeline model (`make model`) still has the earlier hand-over of the pin
  to the next request and does not model the drain. No layout trial has
  timed the drain's logic.
* `+test=same_set` (sixteen first-touch writes whose level-4 and level-8
  ancestors share set 0) answers its 16 writes in about 7,700 cycles
  against its bound of 20,000, because the walks then finish one after
  another.
* A descent pass probes all eight children, a quarter of the walk's slots
  in the workload (review finding C1).
* The node rate holds only for the bench's short DRAM latency. With the
  walk's cap on owed pads a DDR5 round trip limits it to about 70 to 90
  per kcycle (review finding W10).
* The pipeline model has leaf walks only, so nested and mutually waiting
  descents rest on the bench runs.
* Mutant survivors. In the main draw, a bit of the tag lookup's reserved
  rows (`reserved_n`), bit 22 of the level-8 node from which a level-9
  find probes again after a descent held it, the walk's event offer and
  the second wake after a descent ends; the last two change only how fast
  walks finish, which no port test bounds. In the control draw, the hash
  job's pad flag, the slot result's entry set and the reset of the new
  pin's way.
* `+test=slot_rate` and `+test=probe_rate` see walk slots as cycles with
  `fe_req_ready` low, which other causes also give, so they can pass a
  slower walk but not fail a correct one. `probe_rate` sees a fault of
  descent unit 0 only, because the bench's descent always lands there.
  `+test=pinned` with seed 4 passes on the fault of the tag lookup's idle
  rows that it catches with seeds 1 to 3 and 5 to 8, because its probe
  then starts a descent instead of the evict slot under test; the cause
  was not found.
* The mutant check runs two Yosys proofs of about 24 GB each side by
  side. Without swap on a 47 GB machine the out-of-memory killer stops one
  and the verdict depends on which, so `make test` needs about 50 GB of
  memory and swap together.
* The abstract of P20's layout leaves 57 of 1,124 pins without access
  from a top (doc/flow.rst, section 7). The block's IR-drop limit is the
  whole 3%, and the die's share of it is not yet set.

## Use

The test command, which CI runs, is

    signoff run signoff/mie.toml --only lock,design,bench,coverage,mutants

(`make test`). Other targets: `make synth`, `make floorplan`, `make place`
(each restarts from the stage whose inputs changed), `make flow-ci` (the flow
through placement with its checks), `make early` (`signoff run --early` on
the placed database), `make xcheck` (four-state reset check in Icarus),
`make units` (unit benches), `make model` (Murphi checks, outside CI, about
7 minutes), `make cts`, `make route`, `make gds` and `make views` (the later
stages and hand-off views), and `make signoff` (everything to GDS, the whole
sign-off and the project's own checks, outside CI; `THREADS` sets the jobs
of sign-off and of the scan shift check, every flow stage runs on the eight
threads of flow/settings.tcl so that runs repeat, and `RECORD=1` writes the
run's figures to runs/signoff.csv).

Tools needed: `signoff` (the sign-off command, which judges everything the
project builds), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, and rumur for the models. The ASAP7 platform is read in place from
$FLOW_HOME/platforms/asap7. The Debian package rumur is used as named.
`make test` needs about 50 GB of memory and swap together for the mutant
check's two proofs, and detailed routing about 26 GB at eight threads.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, reference model, port models, SRAM models |
| tests/ | unit benches, four-state check, negative cases |
| model/ | Murphi models and their make fragment |
| constraints/ | SDC for modes func and shift |
| flow/ | one Tcl script per flow stage, and the flow settings |
| scripts/ | the floorplan and scan check and the project's own sign-off checks |
| signoff/ | sign-off configuration, locked limits, pending misses |
| doc/ | interface and design specifications, models, review table |
| runs/ | table and records of flow runs, with pictures |
