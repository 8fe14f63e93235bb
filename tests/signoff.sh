#!/bin/bash
# Full build and sign-off of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
start=$SECONDS
results=()
failed=0

# Run one step, keep its log, and go on after a failure
step() {
  local name=$1
  shift
  local log=build/signoff_steps/$name.log
  mkdir -p build/signoff_steps
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    results+=("PASS  $name")
  else
    results+=("FAIL  $name (build/signoff_steps/$name.log)")
    failed=$((failed + 1))
  fi
  tail -n 3 "$log"
}

# Reference model and four-state reset check of the RTL
step model python3 model/txbf_model.py --check
step xcheck env XCHECK_BUILD=build/xcheck/signoff bash tests/xcheck/run.sh

# Partition: layout, views, sign-off
step partition_flow make BLOCK=txbf_partition views
step partition_signoff signoff run signoff/txbf_partition.toml --record --out build/signoff/txbf_partition
step partition_floorplan env CHECK_DB=build/txbf_partition/results/6_final.odb \
  openroad -threads 4 -no_init -no_splash -exit tests/check_floorplan.tcl

# Top: layout, sign-off
step top_flow make BLOCK=txbf_top eco
step top_signoff signoff run signoff/txbf_top.toml --record --out build/signoff/txbf_top
step top_channels env CHECK_DB=build/txbf_top/results/6_final.odb \
  openroad -threads 4 -no_init -no_splash -exit tests/layout/top_channels.tcl

# TopMetal2 spacing of wide lines, both levels
step tm2_partition env CHECK_GDS=build/txbf_partition/results/6_final.gds \
  klayout -b -r tests/layout/tm2_spacing.py
step tm2_top env CHECK_GDS=build/txbf_top/results/6_final.gds \
  klayout -b -r tests/layout/tm2_spacing.py

# Antenna ratios of the merged top GDS, partitions included, by the strict
# reading of the kit's deck (about 50 minutes at 4 threads)
step antenna_top env ANTENNA_GDS=build/txbf_top/results/6_final.gds ANTENNA_CELL=txbf_top \
  ANTENNA_BUILD=build/antenna/top bash tests/antenna/run.sh

# Scan shift through every chain
step scan_partition env SCAN_LEVEL=partition \
  SCAN_NETLIST=build/txbf_partition/results/6_final.v bash tests/scan/run.sh
step scan_top env SCAN_LEVEL=top SCAN_NETLIST=build/txbf_top/results/6_final.v \
  SCAN_PARTITION_NETLIST=build/txbf_partition/results/6_final.v bash tests/scan/run.sh

# Isolation of the final top netlist
step isolation env ISOLATION_NETLIST=build/txbf_top/results/6_final.v \
  ISOLATION_BUILD=build/isolation/final bash tests/isolation/run.sh

# Clamp table against the routed top
step clamps env CLAMP_DB=build/txbf_top/results/6_final.odb CLAMP_BUILD=build/clamps/final \
  bash tests/clamps/run.sh

# Flat timing across the hierarchy, every mode, slow and fast
# Sign-off's netlists keep the antenna diodes that its SPEF lists
step flat_timing env FLAT_TOP_NETLIST=build/signoff/txbf_top/layout/final.v \
  FLAT_TOP_SPEF='build/signoff/txbf_top/parasitics/{corner}.spef' \
  FLAT_PARTITION_NETLIST=build/signoff/txbf_partition/layout/final.v \
  FLAT_PARTITION_SPEF='build/signoff/txbf_partition/parasitics/{corner}.spef' \
  FLAT_OUT=build/flat/final bash tests/flat/run.sh

# Clock trees and IR drop of both levels
step clock_trees bash tests/clock/run.sh
step ir_figures python3 tests/ir_figures.py build/signoff/txbf_partition build/signoff/txbf_top

# Summary
echo
printf '%s\n' "${results[@]}"
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed, $(( (SECONDS - start) / 60 )) min"
[ "$failed" -eq 0 ]
