#!/usr/bin/env bash
# Crossing structure of the top RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${STRUCTURE_RTL:-$root/rtl}
build=${STRUCTURE_BUILD:-$root/build/structure}

# Check the tools and sources
for tool in yosys python3; do
  command -v "$tool" >/dev/null || { echo "structure: $tool not found" >&2; exit 1; }
done
for dir in common partition top; do
  ls "$rtl/$dir"/*.sv >/dev/null 2>&1 || { echo "structure: no RTL in $rtl/$dir" >&2; exit 1; }
done

# Elaborate the top with the partition, kit cells and SRAM as black boxes.
# Enables are taken into the flip-flops so that a held word shows its load
# enable; constants and registers stay as written.
mkdir -p "$build"
echo "structure: elaborating $rtl into $build"
rm -f "$build/txbf_top.json"
yosys -q -l "$build/yosys.log" -p "
  read_slang --top txbf_top --empty-blackboxes --blackboxed-module txbf_partition \
    $root/tests/structure/cells.sv $rtl/common/*.sv $rtl/partition/*.sv $rtl/top/*.sv
  hierarchy -top txbf_top
  proc
  opt_clean
  opt_dff -nosdff
  opt_clean
  write_json $build/txbf_top.json
" || { tail -20 "$build/yosys.log"; echo "structure: elaboration failed" >&2; exit 1; }
test -s "$build/txbf_top.json" || { echo "structure: Yosys wrote no netlist" >&2; exit 1; }

# Judge the crossings
echo "structure: judging $build/txbf_top.json"
python3 "$root/tests/structure/judge.py" "$build/txbf_top.json"
