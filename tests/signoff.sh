#!/bin/bash
# Full build and sign-off of both levels
# Steps that do not depend on each other run side by side: the partition's
# sign-off and checks beside the top's flow (8 threads beside 6), and the
# top's strict antenna check (4) beside its sign-off (10).
set -uo pipefail

cd "$(dirname "$0")/.."
start=$SECONDS
steps=build/signoff_steps

# One run at a time in a build folder: the steps' results and sign-off's
# folders are shared, and the lock stays held while any background step of
# this run is alive
mkdir -p build
exec 9> build/.signoff.lock
if ! flock -n 9; then
  echo "signoff: another make signoff is using this build folder" >&2
  exit 1
fi
rm -rf "$steps"
mkdir -p "$steps"
order=()

# Run one step, keep its log and its result, and go on after a failure
step() {
  local name=$1
  shift
  local log=$steps/$name.log
  order+=("$name")
  echo "signoff: $name ($(( (SECONDS - start) / 60 )) min)"
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name" > "$steps/$name.result"
  else
    echo "FAIL  $name ($log)" > "$steps/$name.result"
  fi
  tail -n 3 "$log"
}

# Reference model, four-state reset check and crossing structure of the RTL
step model python3 model/txbf_model.py --check
step xcheck env XCHECK_BUILD=build/xcheck/signoff bash tests/xcheck/run.sh
step structure env STRUCTURE_BUILD=build/structure/signoff bash tests/structure/run.sh

# Partition: layout and views; then its sign-off and own layout checks
# in the background, beside the top's flow
step partition_flow make BLOCK=txbf_partition views
partition_checks() {
  step partition_signoff signoff run signoff/txbf_partition.toml --record \
    --out build/signoff/txbf_partition -j 6
  step partition_floorplan env CHECK_DB=build/txbf_partition/results/6_final.odb \
    openroad -threads 2 -no_init -no_splash -exit tests/check_floorplan.tcl
  step spares_partition env CHECK_DB=build/txbf_partition/results/6_final.odb SPARE_LEVEL=partition \
    openroad -threads 2 -no_init -no_splash -exit tests/layout/spares.tcl
  step tm2_partition env CHECK_GDS=build/txbf_partition/results/6_final.gds \
    klayout -b -r tests/layout/tm2_spacing.py
  step extra_rules_partition env EXTRA_GDS=build/txbf_partition/results/6_final.gds \
    EXTRA_CELL=txbf_partition EXTRA_BUILD=build/extra_rules/partition EXTRA_THREADS=2 \
    bash tests/drc/extra_rules.sh
  step scan_partition env SCAN_LEVEL=partition \
    SCAN_NETLIST=build/txbf_partition/results/6_final.v bash tests/scan/run.sh
}
partition_checks > "$steps/partition_checks.out" 2>&1 &
partition_job=$!

# Top: layout, with its ECO passes
step top_flow make BLOCK=txbf_top layout

# Antenna ratios of the merged top GDS, partitions included, by the strict
# reading of the kit's deck (about 50 minutes at 4 threads), then the kit's
# extra rules on its upper layers, in the background beside the top's
# sign-off
step_antenna() {
  step antenna_top env ANTENNA_GDS=build/txbf_top/results/6_final.gds ANTENNA_CELL=txbf_top \
    ANTENNA_BUILD=build/antenna/top bash tests/antenna/run.sh
  step extra_rules_top env EXTRA_GDS=build/txbf_top/results/6_final.gds EXTRA_CELL=txbf_top \
    EXTRA_BUILD=build/extra_rules/top EXTRA_THREADS=4 bash tests/drc/extra_rules.sh
}
step_antenna > "$steps/antenna_checks.out" 2>&1 &
antenna_job=$!

# The top's sign-off reads the partition's (LVS, levels, the partition's
# power in IR), so it waits for that run to end. When the top's layout was
# already built, it had started while the partition's run was emptying its
# folder, and failed LVS, DRC and levels and read no VDD_TX drop (run C13).
while [ ! -f "$steps/partition_signoff.result" ] && kill -0 "$partition_job" 2>/dev/null; do
  sleep 20
done
step top_signoff signoff run signoff/txbf_top.toml --record --out build/signoff/txbf_top -j 10
step top_channels env CHECK_DB=build/txbf_top/results/6_final.odb \
  openroad -threads 4 -no_init -no_splash -exit tests/layout/top_channels.tcl
step spares_top env CHECK_DB=build/txbf_top/results/6_final.odb SPARE_LEVEL=top \
  openroad -threads 4 -no_init -no_splash -exit tests/layout/spares.tcl
step tm2_top env CHECK_GDS=build/txbf_top/results/6_final.gds \
  klayout -b -r tests/layout/tm2_spacing.py

# Scan shift through every chain
step scan_top env SCAN_LEVEL=top SCAN_NETLIST=build/txbf_top/results/6_final.v \
  SCAN_PARTITION_NETLIST=build/txbf_partition/results/6_final.v bash tests/scan/run.sh

# Isolation of the final top netlist
step isolation env ISOLATION_NETLIST=build/txbf_top/results/6_final.v \
  ISOLATION_BUILD=build/isolation/final bash tests/isolation/run.sh

# Clamp table against the routed top
step clamps env CLAMP_DB=build/txbf_top/results/6_final.odb CLAMP_BUILD=build/clamps/final \
  bash tests/clamps/run.sh

# The partition's sign-off, which flat timing reads, must have finished
wait $partition_job
cat "$steps/partition_checks.out"
order=(partition_signoff partition_floorplan spares_partition tm2_partition extra_rules_partition scan_partition "${order[@]}")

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

# Summary, once the antenna and extra-rules checks have finished
wait $antenna_job
cat "$steps/antenna_checks.out"
order+=(antenna_top extra_rules_top)
echo
failed=0
for name in "${order[@]}"; do
  if [ -f "$steps/$name.result" ]; then
    cat "$steps/$name.result"
    grep -q '^PASS' "$steps/$name.result" || failed=$((failed + 1))
  else
    echo "FAIL  $name (no result)"
    failed=$((failed + 1))
  fi
done
echo "signoff: $((${#order[@]} - failed)) passed, $failed failed, $(( (SECONDS - start) / 60 )) min"
[ "$failed" -eq 0 ]
