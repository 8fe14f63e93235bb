#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Check the tools
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "xcheck: $tool not found" >&2; exit 1; }
done

# Compile the RTL with the kit's models
mkdir -p "$build"
echo "xcheck: compiling into $build"
iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s txbf_xcheck_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root"/rtl/common/*.sv "$root"/rtl/partition/*.sv "$root"/rtl/top/*.sv \
  "$root/tests/xcheck/txbf_xcheck_tb.sv" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "xcheck: compile failed" >&2; exit 1; }

# Run with both resets held long, then with hresetn at its shortest, and
# judge the last line of each
echo "xcheck: running"
vvp -n "$build/xcheck.vvp" "$@" | tee "$build/run.log"
grep -q "^xcheck: PASS$" "$build/run.log"
echo "xcheck: running with hresetn held for two hclk cycles"
vvp -n "$build/xcheck.vvp" +hresetn_cycles=2 "$@" | tee "$build/run_short.log"
grep -q "^xcheck: PASS$" "$build/run_short.log"
