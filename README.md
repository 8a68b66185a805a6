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

![Placed layout, run P2](runs/images/p2_place.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Nothing is signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup rate (hits, 2 reads : 1 write) | >= 941 per kcycle | 983 | bench test=workload, 99051cc |
| Hit latency | <= 7 cycles | 7 | bench test=workload, 99051cc |
| Node rate (verified or written back) | >= 250 per kcycle | 21 (open) | bench test=workload, 99051cc |
| Streaming misses, lookups and nodes | informative | 75 and 19 per kcycle (open, S1) | bench test=stream, 99051cc |
| Cells, synthesised | 100,000 planned ceiling | 164,146 (open) | flow run P2, 99051cc |
| Placed WNS, SS, func, ideal clocks | >= -59 ps (5% of 1,176 ps) | -1,146 ps (open) | flow run P2, 99051cc |
| Starting utilisation | 53% | 53% (floorplan), 55.3% placed | flow run P2, 99051cc |
| SLVT share | <= 28% of instances | 0% | flow run P2, 99051cc |
| Coverage, lines and branches | >= 90% | passes | signoff coverage, 7a93ca7 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | signoff mutants, 41d03e7 |
| Global-route overflow | none before detailed routing | 187,076 gcells (open) | flow run P2, 99051cc |
| Static IR drop | 3% per rail | 12.4% VDD, 11.3% VSS, flow estimate (open) | make ir on a placement between runs P1 and P2 |
| Layer RC correlation, post-CTS WNS | 10%, 5%, 40 ps | not run | |

## State

Closed: the interface and design specifications (doc/), two Murphi models
of the walk, path table, writeback and lookup pipeline that pass, the full
RTL at size with two hash lanes, a self-checking testbench of twelve runs
written from the specification that passes on the RTL (and, at commit
13510c9, on the synthesised netlist), coverage above 90%, synthesis with scan flops and 16
chains, the floorplan, power grid and global placement scripts.

Open, each listed in signoff/pending: the node rate (the walk sequencer is
serial), the streaming miss rate (review finding S1), the cell count above
the planned ceiling, placed timing and global-route overflow (runs P1 and P2
in runs/), the static drop estimate, and everything from clock tree
synthesis onwards (routing, GDS, the whole sign-off run, hand-off views and
the correlation figures). The RTL is not frozen.

## Use

The test command, which CI runs, is

    signoff run signoff/mie.toml --only lock,design,bench,coverage,mutants

(`make test`). Other targets: `make synth`, `make floorplan`, `make place`
(each restarts from the stage whose inputs changed), `make flow-ci` (the flow
through placement with its checks), `make early` (`signoff run --early` on
the placed database), `make xcheck` (four-state reset check in Icarus),
`make units` (unit benches), `make model` (Murphi checks, outside CI, about
7 minutes) and `make signoff` (the whole sign-off).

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
| scripts/ | the floorplan and scan check |
| signoff/ | sign-off configuration, locked limits, pending misses |
| doc/ | interface and design specifications, models, review table |
| runs/ | table and records of flow runs, with pictures |
