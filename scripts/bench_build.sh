#!/usr/bin/env bash
# ============================================================================
# bench_build.sh
# Verilator build of the bench for long runs
# ============================================================================

set -eo pipefail
cd "$(dirname "$0")/.."

# usage: bench_build.sh WORK_DIR JOBS, leaves WORK_DIR/obj/bench
WORK=$1
JOBS=${2:-3}

FILES=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
MODELS="$(ls tb/models/*.sv) tests/unit/models/ICGx1_ASAP7_75t_R.sv"
mkdir -p "$WORK"
rm -rf "$WORK/obj"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module mie_tb --prefix Vbench -o bench --Mdir "$WORK/obj" \
    --output-split-cfuncs 1000 -Itb -Irtl $MODELS $FILES > "$WORK/build.log" 2>&1

# The bench's main process lands in one generated file of about 25 MB, which
# takes over 20 minutes at -O1. It is built without optimisation, as the
# other slow files are, and the design keeps -O1.
largest=$(ls -S "$WORK"/obj/Vbench___024root__*.cpp | grep -v Slow | head -1)
largest=$(basename "$largest" .cpp)
sed -i "/^  $largest \\\\\$/d" "$WORK/obj/Vbench_classes.mk"
echo "VM_CLASSES_SLOW += $largest" >> "$WORK/obj/Vbench_classes.mk"
make -s -C "$WORK/obj" -f Vbench.mk -j "$JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$WORK/build.log" 2>&1
test -x "$WORK/obj/bench"
