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

![Final layout, run P20](runs/images/p20_final.png)

The block is not signed off. The RTL was frozen at commit 178d106. Two
changes followed: the response queue's entry load enable, for a timing
report (doc/spec.rst sections 4.5 and 10.1), and the walk pipeline with
three hash lanes, because the node rate was under a tenth of its target
(doc/spec.rst sections 5 and 10.9). The walk pipeline meets the hit path's
targets and raises the node rate from 21 to 124 per kcycle, against 250.
It has 188,786 cells against the corrected estimate of about 130,000 and
starts at 63.2% in the outline frozen at RTL freeze (a die of 661.50 x
132.30 um, 87,516.5 um2, set from 53%). Placed, it reads -26.9 ps of setup
slack against the -59 ps allowed at that stage (trial T21 on commit
4798f8a, runs/t20_oldest_first.rst), after registers were moved in the tag
lookup, node banks, walk, path table and writeback buffer, each large unit
was given a starting area in placement, and placement repair was run twice
(runs/t14_seeds.rst). No routed layout of the current RTL exists, so the
block has not been laid out or signed off with the oldest-first walk
choices, the held LOCKED and the cleared FAIL_ADDR.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Bench figures are
from `make test` on the RTL of commit b5aa74f, unless a row says
otherwise.
Layout figures come from two netlists. Run P20 is `make signoff THREADS=12
RECORD=1` from a clean checkout of fd93f4b on the frozen RTL (with the
queue change), which built every stage and ran the whole sign-off
(runs/p20_make.rst). Trials R1, E1 and T5 ran the flow of bbaccfd on that
netlist (runs/t5_route_repair.rst), and trial T7 placed the walk pipeline
(runs/t7_walk_split.rst), and trials T10 to T21 placed its later netlists
(runs/t10_size.rst, runs/t14_seeds.rst, runs/t20_oldest_first.rst). No run of `make signoff` has been made on the walk
pipeline.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup rate (hits, 2 reads : 1 write) | >= 941 per kcycle | 984 | bench, b5aa74f |
| Hit latency | <= 7 cycles | 7 | bench, b5aa74f |
| Node rate (verified or written back) | >= 250 per kcycle | 124 (open); 127 before the oldest-first choices (b6d771e), 158 with the child bits (e899ee1) | bench, b5aa74f |
| Streaming misses, lookups and nodes | informative | 157 lookups and 40 nodes per kcycle (S1) | bench, b5aa74f |
| Cells, synthesised | <= 260,000 (twice the corrected estimate of about 130,000) | 188,786 (walk 65,450, tag lookup 30,991) | synthesis of 4798f8a (trial T21) |
| Setup at synthesis, SS, no wires | | met (walk +198 ps, tag lookup +29 ps) | synthesis of a983c26 |
| Placed WNS, SS, func, ideal clocks | >= -59 ps (5% of 1,176 ps) | -26.9 ps, 236 endpoints, TNS -1.7 ns; -73.3 ps (T20) with a carry chain in the answer choice; -33.2 ps (T19) before the oldest-first choices; -231.4 ps before the register moves (T13); frozen netlist -12.9 ps (T5) | trial T21 (4798f8a), trials T20, T19, T13 and T5 |
| Starting utilisation | set at 53% at RTL freeze | 63.2% in the frozen outline (52.9% for the frozen netlist), 65.5% placed | trial T21 (4798f8a) |
| SLVT share | <= 28% of instances | 1.0% after the tree (T5); 1.8% final (P20, own check) | trial T5, run P20 |
| Coverage, lines and branches | >= 90% | 99.3% of lines, 98.9% of branches | make test, b5aa74f |
| Mutants | at least 85% of 30, and 70% of 20 in control logic | 27 of 30 (90%; one more proved equivalent and one set aside) and 17 of 20 (85%; one more proved equivalent) | make test, b5aa74f |
| Setup and hold after the clock tree, SS (hold also FF) | | -68.0 ps setup, +11.4 and +6.9 ps hold (T21, current RTL); -41.0, +13.5, +10.0 ps (T5); +10.7, +16.2, +9.9 ps (P20) | trial T21 (4798f8a), trial T5, run P20 |
| core_clk spread at the registers, SS | | 101.7 ps (531.1 to 632.8 ps, T21, 8 threads); 86 ps (T5, 8 threads); 78 ps (P20, 12 threads) | trial T21 (4798f8a), trial T5, run P20 |
| Setup and hold at global route, before detailed routing | | +11.3 ps setup, +18.3 and +8.4 ps hold, after two repair rounds (T5); -153.9 ps with no repair (P20) | trial T5, run P20 |
| Global-route overflow | none before detailed routing | none, before and after repair (R1, T5); the walk pipeline's placement estimate overflows in 412,994 gcells (T7) | trials R1, T5, T7 |
| Detailed routing | no violation | 0 after 9 passes (T5, 82 minutes, 25.6 GB at 8 threads; R1 the same) | trials T5, R1 |
| Routed setup and hold, route stage's extraction | | -42.1 ps setup at SS, -4.0 ps hold at SS, -16.2 ps at FF (T5); -218.1 ps setup (P20) | trial T5, run P20 |
| Signed-off WNS, SS, func | >= 0 | -206.5 ps setup (737 endpoints), hold -26.7 ps at FF and -7.1 ps at TT (open) | signoff on run P20, fd93f4b |
| Slew and capacitance | Liberty limits | 694 slew misses at SS, 1 capacitance miss after the ECO stage of P20 (open); E1's ECO repair had 559 slew misses to fix, against 1,793 in P20's | signoff on run P20; trial E1 |
| Static IR drop | 3% per rail | 3.07% (21.5 mV) on VDD at the tag macros (open); 2.03% on P20's database with the grid rebuilt at the current M7 pitch (probe, not sign-off) | signoff on run P20 |
| DRC, LVS | clean | pass on 188 of the 938 windows that the check draws (144,505 markers in 17 rules that stock blocks also break, not judged); LVS pass (metal traced to pins; no ASAP7 deck) | signoff on run P20, fd93f4b |
| Clock slew and port skew | 60 ps at TT, 5% of the period | pass (signoff clocks, both modes, three corners) | signoff on run P20, fd93f4b |
| Layer RC correlation | 10% per layer, 5% on 200 paths | table fitted on T5's routed database, judged on R1's: every layer of M2 to M7 within 0.6%; 33 of 200 paths over 5%, worst -20.2% (open) | own check on trial R1 with c71d7c0's table |
| Post-CTS WNS against signed-off WNS | 40 ps | -171.0 ps (+10.7 post-CTS, -160.3 signed off on the same 1,000 endpoints, open); T5: -41.0 after the tree, -42.1 ps extracted on the whole design (not the endpoint check) | own check on run P20; trial T5 |
| Scan shift, final netlist | 16 of 16 chains | 16 of 16 chains (15 of 1,593 or 1,594 bits and one of 180), 1,850 bits compared through each | own check on run P20, fd93f4b |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built by `make views` on a copy of P20's final database; not yet from a signed-off run | make views, 3963b1d |

## State

Closed: the interface and design specifications (doc/), with the walk
pipeline, its decision split, the age order of rule M13 and the status
without child bits planned, reviewed (findings W1 to W30 and C1 to C5,
doc/design_review.rst) and built; two Murphi models of the walk pipeline,
path table, writeback and lookup pipeline, whose eight runs pass, each
under five minutes; the full RTL at size with three hash lanes and the
model rules M7 to M13; a self-checking testbench of twelve runs written
from the specification, with directed tests of the rules M7 to M10, M12
and M13, of the M8 count with all 16 path-table entries in use, of a
descent over nested nodes, of the evict check on a victim pinned after
its find, of
the path table's leaf-query bypass, of the victim order in all 128 leaf
sets, of walk answers under back-to-back hits (review finding W7), of
the failure count read over APB up to 4,095 failures, of sixteen
first-touch writes through one set, of an APB reset released in each
cycle of start-up and of the failure record across a core reset; coverage above its
bar and both draws of mutants above theirs; synthesis with clock gates, scan flops and 16 chains; and the
floorplan, power grid, placement, clock tree, routing, ECO, final, GDS and
hand-off view stages driven by make, with the kit's set-up apart from the
block's settings (flow/asap7.tcl, flow/cells/) and datasheets of the flow
(doc/flow.rst) and of the block for integration (doc/integration.rst).
The clock-domain crossings are listed, and the unread inputs (the upper
half of each pad and the line offset of each request) are allowed with
their reasons.

`make signoff` has run once from a clean checkout through the whole
sign-off, on the frozen RTL (run P20, fd93f4b, 12 threads, about seven
hours), and ended in SIGNOFF FAIL with 22 checks passed: ir (3.07% on
VDD), electrical (694 slew misses at SS), slack (-206.5 ps setup, -26.7
ps hold) and goals (node rate) failed (runs/p20_make.rst).

The flow changed after P20 at the causes that its record names
(runs/t5_route_repair.rst). The route stage repairs slew, setup and hold
on global-route parasitics in two rounds before detailed routing; on
P20's netlist (trial T5) it started detailed routing at +11.3 ps and its
extraction read -42.1 ps at SS, where P20's had read -218.1 ps. The
layer RC table is fitted on T5's routed database, the first of the
current grid, and every layer lies within 0.6% of OpenRCX on trial R1's
routing. The ECO stage judges every net that it changes on placement
estimates and stops on EST-0027. The M7 straps are at 10.8 um, which gave
2.03% on P20's database in a probe. Every stage after synthesis runs on
eight threads. Placement now takes its density from the netlist, 12 points
above the cells' own share of the free core, because the fixed 0.45 lay
below the walk pipeline's own share and the placer spread every unit
evenly over the core (runs/t10_size.rst). Each large unit now starts
Nesterov placement from an area of its own band, because the placer had
set the tag lookup 300 um west of the walk, and setup repair runs twice,
because it stops once its worst endpoint stops improving
(runs/t14_seeds.rst).

Open, each listed in signoff/pending: the node rate (124 per kcycle
against 250, with the
review's fixes W8 to W11 and the descent mask of C1 not built; the
fill-beat fix W11 lowered the rate in two trials); the streaming miss
rate (review finding S1); signed-off setup, hold, slew
and capacitance, IR drop on VDD, the path correlation, post-CTS against
signed-off WNS and the tree's spread at the pinned thread count, which
wait for a routed run of the walk pipeline; and the goals check. No
`make signoff` has run on the walk pipeline.

Known weaknesses: a descent pass probes all eight children, and each
probe holds a unit of the writeback buffer's allowance until its decision,
so ordinary evictions can wait behind a pass (review finding C2, open).
A wake of the walks waiting on a parent's set when a child is reserved
there, tried with this change, let `+test=evict +seed=15` hang with a
walk that holds a descent's target never granted a slot; the wake is not
built, but the slot choice's round robin can meet the same case. The
review findings W24, W25, W27 and W28 of rule M13 stay open.
The node rate holds only for the bench's short DRAM latency; with the
walk's cap on owed pads a DDR5 round trip would limit it to about 70 to
90 per kcycle (W10). The pipeline model has leaf walks only, so nested
and mutually waiting descents rest on the bench runs. The main mutant
draw catches 27 of 30 on commit b5aa74f. Two survivors (the walk's event
offer and the second wake after a descent ends) change only how fast
walks finish, which no port test bounds. The third clears bit 22 of the
level-8 node from which a level-9 find probes again after a descent held
it. That needs a descent to start between the walk's pin and its find,
which a trial with 16 descents under a write stream reached once or twice
a run and never with bit 22 set. The control draw's three survivors are
in the walk (the hash job's pad flag, the slot result's entry set and the
reset of the new pin's way).
The eldest walk goes ahead of the slot choice's round robin, and the
event, DRAM read, pad, answer and bank-write choices take the oldest walk
first, so the oldest walk's own waits in these choices are bounded, and a
fetched beat waits behind at most one zero or copy half. One wait stays
without a bound (design specification, section 5.3; review findings E2 and
N2): a set lock held by a younger walk whose evict slot waits for writeback
room behind descent evict slots, which the owner that the oldest walk
waits on can also meet. No bench run has met it.
`+test=same_set` (sixteen first-touch writes whose level-4 and level-8
ancestors share set 0) answers its 16 writes in about 7,700 cycles against
a bound of 20,000, because the walks then finish one after another.
The mutant check runs two Yosys proofs of this netlist side by side, about
24 GB each. On the 47 GB machine without swap the out-of-memory killer
stops one of them, and the verdict then depends on which: 25 of 30 when
the search for survivors that no output uses was stopped, 26 of 30 when
the equivalence proof was. With a 32 GB swap file both complete in 17
minutes and the check passes, so the machine that runs `make test` needs
about 50 GB of memory and swap together.
The block's abstract leaves 57 of 1,124 pins of
P20's layout without access from a top, because the block's own wires run
beside them (doc/flow.rst, section 7). The block's IR-drop limit is the
whole 3%; the die's share of it is not yet set.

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
