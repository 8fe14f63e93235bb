#!/usr/bin/env bash
# Clamp table check of the top layout
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${CLAMP_BUILD:-build/clamps}
start=$SECONDS

# Check the tools and the kit
for tool in openroad timeout; do
  command -v "$tool" >/dev/null || { echo "clamps: $tool not found" >&2; exit 1; }
done
[[ -n ${FLOW_HOME:-} ]] || { echo "clamps: FLOW_HOME is not set" >&2; exit 1; }
mkdir -p "$build"

# Run the check and judge its last line
status=0
timeout 600 openroad -no_init -no_splash -threads 4 -exit tests/clamps/check_clamps.tcl 2>&1 \
  | tee "$build/clamps.log" || status=$?
echo "clamps: finished in $((SECONDS - start)) s"
[[ $status -eq 0 ]] && [[ $(tail -n 1 "$build/clamps.log") == "clamps: PASS" ]]
