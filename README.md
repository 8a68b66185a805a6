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
targets and raises the node rate from 21 to 148 per kcycle, against 250,
but its decision stage does not yet run at 850 MHz: the synthesised
netlist misses by 738 ps before wires, and placement leaves -1,367 ps
(trial T6). The outline is the one frozen at RTL freeze from 53% starting
utilisation, a die of 661.50 x 132.30 um (87,516.5 um2); the walk pipeline
netlist starts at 64.8% in it (doc/spec.rst, section 10.1).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Bench figures are
from `make test` on commits b4b6bc2 and 2197b64 (the walk pipeline, the
same figures on both). Layout figures
come from two netlists. Run P20 is `make signoff THREADS=12 RECORD=1` from
a clean checkout of fd93f4b on the frozen RTL (with the queue change),
which built every stage and ran the whole sign-off (runs/p20_make.rst).
Trials R1, E1 and T5 ran the current flow (bbaccfd) on that netlist, and
trial T6 placed the walk pipeline (runs/t5_route_repair.rst). No run of
`make signoff` has been made on the walk pipeline.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup rate (hits, 2 reads : 1 write) | >= 941 per kcycle | 984 | make test, b4b6bc2 |
| Hit latency | <= 7 cycles | 7 | make test, b4b6bc2 |
| Node rate (verified or written back) | >= 250 per kcycle | 148 (open); hash unit busy 44.4% of the window | make test, b4b6bc2 |
| Streaming misses, lookups and nodes | informative | 158 lookups and 40 nodes per kcycle (S1) | make test, b4b6bc2 |
| Cells, synthesised | <= 260,000 (twice the corrected estimate of about 130,000) | 195,094 (walk 53,452, tag lookup 48,626) | synthesis of caeb56d |
| Placed WNS, SS, func, ideal clocks | >= -59 ps (5% of 1,176 ps) | -1,367 ps, 16,073 endpoints (open); frozen netlist -12.9 ps in T5 | trial T6 (5936aef), trial T5 (bbaccfd) |
| Starting utilisation | set at 53% at RTL freeze | 64.8% in the frozen outline (52.9% for the frozen netlist), 68.3% placed | trial T6 (5936aef) |
| SLVT share | <= 28% of instances | 1.0% after the tree (T5); 1.8% final (P20, own check) | trial T5, run P20 |
| Coverage, lines and branches | >= 90% | 99.4% of lines, 98.9% of branches | make test, b4b6bc2 |
| Mutants | at least 85% of 30, and the control draw | 24 of 30 (80%, open; survivors in the walk, its descent unit, the APB read and a tag macro enable); the control draw passes | make test, 2197b64 |
| Setup and hold after the clock tree, SS (hold also FF) | | -41.0 ps setup, +13.5 and +10.0 ps hold (T5); +10.7, +16.2, +9.9 ps (P20) | trial T5, run P20 |
| core_clk spread at the registers, SS | | 86 ps (568 to 653 ps, T5, 8 threads); 78 ps (P20, 12 threads) | trial T5, run P20 |
| Setup and hold at global route, before detailed routing | | +11.3 ps setup, +18.3 and +8.4 ps hold, after two repair rounds (T5); -153.9 ps with no repair (P20) | trial T5, run P20 |
| Global-route overflow | none before detailed routing | none, before and after repair | trials R1, T5 |
| Detailed routing | no violation | 0 after 9 passes (R1, 99 minutes at 8 threads); T5's routing was stopped by the out-of-memory killer | trials R1, T5 |
| Signed-off WNS, SS, func | >= 0 | -206.5 ps setup (737 endpoints), hold -26.7 ps at FF and -7.1 ps at TT (open) | signoff on run P20, fd93f4b |
| Slew and capacitance | Liberty limits | 694 slew misses at SS, 1 capacitance miss after the ECO stage of P20 (open); E1's ECO repair had 559 slew misses to fix, against 1,793 in P20's | signoff on run P20; trial E1 |
| Static IR drop | 3% per rail | 3.07% (21.5 mV) on VDD at the tag macros (open); 2.03% on P20's database with the grid rebuilt at the current M7 pitch (probe, not sign-off) | signoff on run P20 |
| DRC, LVS | clean | pass on 188 of the 938 windows that the check draws (144,505 markers in 17 rules that stock blocks also break, not judged); LVS pass (metal traced to pins; no ASAP7 deck) | signoff on run P20, fd93f4b |
| Clock slew and port skew | 60 ps at TT, 5% of the period | pass (signoff clocks, both modes, three corners) | signoff on run P20, fd93f4b |
| Layer RC correlation | 10% per layer, 5% on 200 paths | table fitted on P20's final database, judged on R1's routed database: M2 +5.1%, M3 +2.2%, M4 +0.4%, M6 -3.8%, M5 +18.7% and M7 +16.3% (open); 34 of 200 paths over 5%, worst 26.2% (open) | own check on trial R1 |
| Post-CTS WNS against signed-off WNS | 40 ps | -171.0 ps (+10.7 post-CTS, -160.3 signed off on the same 1,000 endpoints, open) | own check on run P20 |
| Scan shift, final netlist | 16 of 16 chains | 16 of 16 chains, 1,850 bits each | own check on run P20, fd93f4b |

## State

Closed: the interface and design specifications (doc/), with the walk
pipeline planned, reviewed (findings W1 to W17, doc/design_review.rst) and
built; two Murphi models of the walk pipeline, path table, writeback and
lookup pipeline, whose eight runs pass, each under five minutes; the full
RTL at size with three hash lanes; a self-checking testbench of twelve
runs written from the specification, with directed tests of the model
rules M7 to M10, of the path table's leaf-query bypass, of the victim
order in all 128 leaf sets, of walk answers under back-to-back hits
(review finding W7) and of the failure count read over APB up to 4,095
failures; coverage and mutants above their bars in CI; synthesis with
clock gates, scan flops and 16 chains; and the
floorplan, power grid, placement, clock tree, routing, ECO, final, GDS and
hand-off view stages driven by make. The clock-domain crossings are
listed, and the unread inputs (the upper half of each pad and the line
offset of each request) are allowed with their reasons.

`make signoff` has run once from a clean checkout through the whole
sign-off, on the frozen RTL (run P20, fd93f4b, 12 threads, about seven
hours), and ended in SIGNOFF FAIL with 22 checks passed: ir (3.07% on
VDD), electrical (694 slew misses at SS), slack (-206.5 ps setup, -26.7
ps hold) and goals (node rate) failed (runs/p20_make.rst).

The flow changed after P20 at the causes that its record names
(runs/t5_route_repair.rst). The route stage now repairs slew, setup and
hold on global-route parasitics in two rounds before detailed routing,
and on P20's netlist (trial T5) it started detailed routing at +11.3 ps
setup and +18.3 and +8.4 ps hold, where P20 had started at -153.9 ps. The
layer RC table was refitted on P20's final database, which brought the
global route from -153.9 ps to -217.1 ps on P20's tree, in line with
P20's extraction (-218.1 ps); judged on trial R1's routing it is still
18.7% high on M5 and 16.3% on M7. The ECO stage judges every net that it
changes on placement estimates and stops on EST-0027. The M7 straps are at
10.8 um, which gave 2.03% on P20's database in a probe. Every stage after
synthesis runs on eight threads. T5's detailed routing was stopped by
the out-of-memory killer when another 24 GB job started beside it, so the
extracted slack of a route stage that meets timing at global route is
still to be measured.

Open, each listed in signoff/pending: the mutant score of the walk
pipeline (24 of 30 against 85%), the walk's timing at 850 MHz
(placed -1,367 ps, trial T6), the node rate (148 per kcycle against 250,
with the review's slot, decision, pad and fill-beat fixes W8 to W11 not
built), the streaming miss rate (review finding S1), rule M12 of the
models (a walk whose copy holds the only free writeback entry can wait
for ever), signed-off setup, hold, slew and capacitance, IR drop on VDD,
the RC layer and path correlation, post-CTS against signed-off WNS, the
tree's spread at the pinned thread count, and the goals check. No
`make signoff` has run on the walk pipeline, so the figures of its layout
are those of placement.

The RTL of the walk pipeline first failed every bench run as Yosys reads
it, because the tag lookup wrote the way of a forwarded operation and a
dropped child bit through variable part-selects, which the netlist that
Yosys writes does not simulate as the RTL does. They are now written
through constant selects (2197b64), and the mutant check's run with no
mutant on passes.

Known weaknesses: the node rate holds only for the bench's short DRAM
latency; with the walk's cap on owed pads a DDR5 round trip would limit
it to about 70 to 90 per kcycle (W10). The pipeline model has
leaf walks only, so nested and mutually waiting descents rest on the bench
runs.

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
