#!/bin/sh
# ============================================================================
# run.sh
# Four-state simulation of the engine after reset
# ============================================================================
#
# Icarus does not take every construct of the RTL, so Yosys writes the RTL
# out as plain Verilog first. "opt -keepdc" leaves every unknown value in
# place, and registers without a reset stay unknown, as in silicon.
# XCHECK_UNDRIVEN names an output whose driver is removed from the copy.

set -e

: "${FLOW_HOME:?FLOW_HOME must name the flow that holds platforms/asap7}"
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/bench/xcheck}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"
cd "$root"

# ============================================================================
# RTL to plain Verilog
# ============================================================================

cat > "$out/icg_blackbox.v" <<'VERILOG'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
VERILOG

sources="rtl/mie_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/mie_pkg.sv$' | tr '\n' ' ')"
models="tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv"
unset_driver=""
if [ -n "$XCHECK_UNDRIVEN" ]; then
  unset_driver="connect -unset $XCHECK_UNDRIVEN;"
fi

yosys -q -l "$out/yosys.log" -p "read_slang $sources $models $out/icg_blackbox.v --top mie; \
  hierarchy -top mie; proc; bwmuxmap; opt -keepdc; $unset_driver write_verilog -noattr $out/mie_rtl.v"

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$out/xcheck.vvp" -s mie_xcheck_tb \
  "$out/mie_rtl.v" "$kit_cells" tests/xcheck/mie_xcheck_tb.sv > "$out/iverilog.log" 2>&1 || {
  cat "$out/iverilog.log"
  exit 1
}
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
