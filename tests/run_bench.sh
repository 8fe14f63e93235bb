#!/usr/bin/env bash
# Build and run the top-level testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb/bench}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rtl_dir=${BENCH_RTL:-$root/rtl}

# Check the tools and sources
for tool in verilator make; do
  command -v "$tool" >/dev/null || { echo "run_bench: $tool not found" >&2; exit 1; }
done
for file in "$rtl_dir/top/txbf_top.sv" "$rtl_dir/partition/txbf_partition.sv" "${BENCH_TB:-$root/tb/txbf_tb.sv}" \
            "${BENCH_MODEL:-$root/tb/txbf_sram_model.sv}" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "run_bench: missing $file" >&2; exit 1; }
done

# Compile
mkdir -p "$build"
echo "run_bench: compiling into $build"
verilator --binary --timing -j 4 --top-module txbf_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  +define+FUNCTIONAL --Mdir "$build" -o txbf_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${BENCH_MODEL:-$root/tb/txbf_sram_model.sv}" \
  "$rtl_dir"/common/*.sv "$rtl_dir"/partition/*.sv "$rtl_dir"/top/*.sv \
  "${BENCH_TB:-$root/tb/txbf_tb.sv}" > "$build/compile.log" 2>&1 \
  || { tail -30 "$build/compile.log"; echo "run_bench: compile failed" >&2; exit 1; }

# Run each set of plusargs given, or the workload
cd "$root"
[ $# -gt 0 ] || set -- "+test=workload"
status=0
for args in "$@"; do
  echo "run_bench: running $args"
  log="$build/$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/txbf_tb" $args +period_ns=7.142857 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  result=$(grep -v '^- ' "$log" | tail -1)
  grep -E '^FIGURE' "$log" || true
  printf 'run_bench: %s: %s (%.1f s)\n' "$args" "$result" "$(echo "$end - $start" | bc)"
  [ "$result" = "BENCH PASS" ] || { status=1; grep -E 'FAIL|MISMATCH|Error' "$log" | head -20; }
done
exit $status
