#!/usr/bin/env bash
# Isolation simulation of the top netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/isolation"
build=${ISOLATION_BUILD:-$root/build/isolation}
database=$root/build/txbf_top/results/6_final.odb
netlist=${ISOLATION_NETLIST:-$root/build/txbf_top/results/6_final.v}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
start=$SECONDS

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "isolation: $tool not found" >&2; exit 1; }
done
mkdir -p "$build"
if [[ ! -f $netlist && -z ${ISOLATION_NETLIST:-} ]]; then
  netlist=$build/txbf_top_final.v
  echo "isolation: writing the final top netlist from $database"
  command -v openroad >/dev/null || { echo "isolation: openroad not found" >&2; exit 1; }
  echo "read_db $database
write_verilog $netlist" > "$build/write_netlist.tcl"
  openroad -no_init -threads 4 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -20 "$build/write_netlist.log"; echo "isolation: netlist export failed" >&2; exit 1; }
fi
[[ -f $netlist ]] || { echo "isolation: netlist $netlist not found" >&2; exit 1; }
echo "isolation: netlist $netlist"

# Tie off one clamp's isolation input, to see the check fail
if [[ -n ${ISOLATION_TIE_CLAMP:-} ]]; then
  python3 "$here/netlist.py" tie "$netlist" "$ISOLATION_TIE_CLAMP" "$build/tied_netlist.v"
  netlist=$build/tied_netlist.v
fi

# Find the isolation request register and every clamp
python3 "$here/netlist.py" probes "$netlist" "$build/probes.vh"

# Give every flip-flop a clock-to-Q delay. With none, Icarus can update a
# flip-flop before another one behind a deeper clock buffer has sampled it.
awk '
  /^module / { sequential = ($2 ~ /^sg13g2_s?df/) }
  sequential && /^[ \t]*buf \(Q(_N)?,/ { sub(/buf \(/, "buf #(0.1) (") }
  { print }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_delayed.v"
grep -q "buf #(0.1) (Q," "$build/sg13g2_stdcell_delayed.v" \
  || { echo "isolation: no flip-flop output found in the cell models" >&2; exit 1; }

# Rename the partition RTL, which the model wraps
sed 's/^module txbf_partition /module txbf_partition_core /' "$root/rtl/partition/txbf_partition.sv" \
  > "$build/txbf_partition_core.sv"
grep -q "^module txbf_partition_core " "$build/txbf_partition_core.sv" \
  || { echo "isolation: partition module not found" >&2; exit 1; }
partition_rtl=()
for file in "$root"/rtl/partition/*.sv; do
  [[ $(basename "$file") == txbf_partition.sv ]] || partition_rtl+=("$file")
done

# Compile
echo "isolation: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$build/isolation.vvp" -s txbf_isolation_tb -I "$build" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$build/sg13g2_stdcell_delayed.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$netlist" \
  "$root/rtl/common/txbf_reset_sync.sv" "$root/rtl/common/txbf_sync.sv" \
  "$root/rtl/common/txbf_sram_256x64.sv" \
  "${partition_rtl[@]}" "$build/txbf_partition_core.sv" \
  "$here/txbf_partition_model.sv" "$here/txbf_isolation_tb.sv" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "isolation: compile failed" >&2; exit 1; }

# Run and judge the last line
echo "isolation: running"
plusargs=()
case ${ISOLATION_FROM:-clamp} in
  clamp) plusargs+=(+from_clamp) ;;
  decision) ;;
  *) echo "isolation: ISOLATION_FROM must be clamp or decision" >&2; exit 1 ;;
esac
vvp -n "$build/isolation.vvp" "${plusargs[@]}" | tee "$build/run.log"
echo "isolation: finished in $((SECONDS - start)) s"
grep -q "^isolation: PASS$" "$build/run.log"
