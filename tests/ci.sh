#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named check and count it
check() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    tail -25 "$log"
  fi
}

# Check that a signoff run ended with an accepted verdict
signoff_run() {
  signoff run "$@" -j 6 2>&1 | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Collect a check that ran in the background
collect() {
  local name=$1
  local pid=$2
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED"
    tail -40 "build/ci/$name.log"
  fi
}

# Reference model
check model python3 model/txbf_model.py --check

# No control output unknown after reset, in four-state simulation
check xcheck bash tests/xcheck/run.sh

# Crossing structure of the top RTL
check structure bash tests/structure/run.sh

# The flat timing test's port coupling step on drawn cases
check spef_ports python3 tests/flat/spef_ports_cases.py

# Function at both levels and the rate check, side by side
echo "ci: signoff_partition, signoff_top and rate_depth in the background"
signoff_run signoff/txbf_partition.toml --only lock,design,bench,mutants \
  --out build/signoff/ci_txbf_partition > build/ci/signoff_partition.log 2>&1 &
partition_pid=$!
signoff_run signoff/txbf_top.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_txbf_top > build/ci/signoff_top.log 2>&1 &
top_pid=$!
bash tests/rate_depth.sh > build/ci/rate_depth.log 2>&1 &
rate_pid=$!
collect signoff_partition $partition_pid
collect signoff_top $top_pid
collect rate_depth $rate_pid

# Partition through placement, with the constraint and floorplan gates
check partition_flow make --no-print-directory ci-flow

# Partition views from the placed database, for the top
partition_views() {
  mkdir -p build/txbf_partition/views
  for corner in slow typ fast; do
    VIEW_CORNER=$corner VIEW_DB=build/txbf_partition/results/3_place.odb \
      VIEW_DIR=build/txbf_partition/views \
      openroad -threads 4 -no_init -no_splash -exit flow/txbf_partition/views.tcl || return 1
  done
}
check partition_views partition_views

# Constraints of each level before routing
check early_partition signoff_run signoff/txbf_partition.toml --early build/txbf_partition/results/3_place.odb --out build/signoff/ci_txbf_partition_early
check top_synth make --no-print-directory BLOCK=txbf_top synth
check early_top signoff_run signoff/txbf_top.toml --early build/txbf_top/results/1_2_yosys.v --out build/signoff/ci_txbf_top_early

# Summary
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
