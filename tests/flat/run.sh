#!/usr/bin/env bash
# Flat timing across the hierarchy

set -u -o pipefail
cd "$(dirname "$0")/../.."

top_netlist=${FLAT_TOP_NETLIST:-build/txbf_top/results/6_final.v}
top_spef=${FLAT_TOP_SPEF-build/txbf_top/results/6_final.spef}
partition_netlist=${FLAT_PARTITION_NETLIST:-build/txbf_partition/results/6_final.v}
partition_spef=${FLAT_PARTITION_SPEF:-build/txbf_partition/results/6_final.spef}
partition_views=${FLAT_PARTITION_VIEWS-build/txbf_partition/views}
sdc_dir=${FLAT_SDC_DIR:-flow/txbf_top}
out=${FLAT_OUT:-build/flat/run}
modes=${FLAT_MODES:-func shift txoff}
corners=${FLAT_CORNERS:-slow fast}
parallel=${FLAT_JOBS:-4}
estimate=${FLAT_TOP_ESTIMATE:-0}
max_unannotated=${FLAT_MAX_UNANNOTATED:-10}
view_tolerance=${FLAT_VIEW_TOLERANCE:-0.005}
view_modes=${FLAT_VIEW_MODES:-func}

# Keep to four sessions, one thread each
if (( parallel > 4 )); then
  parallel=4
fi

declare -A corner_names=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
failures=()

# Check the inputs
# A SPEF path may hold {corner}, which each session replaces with its corner.
need() {
  local label=$1 path=$2 corner
  for corner in $corners; do
    local file=${path//\{corner\}/${corner_names[$corner]}}
    if [[ ! -f $file ]]; then
      failures+=("$label missing: $file")
      echo "flat: $label missing: $file"
      return
    fi
  done
}
need "top netlist" "$top_netlist"
need "partition netlist" "$partition_netlist"
need "partition SPEF" "$partition_spef"
for mode in $modes; do
  need "$mode constraints" "$sdc_dir/$mode.sdc"
done
if [[ -n $partition_views ]]; then
  for corner in $corners; do
    need "partition $corner view" "$partition_views/txbf_partition_$corner.lib"
  done
fi

# Insist on the top's extraction unless an estimate is asked for
if [[ $estimate == 1 ]]; then
  basis="ESTIMATE (top parasitics: ${top_spef:-none}, every clock ideal)"
  if [[ -n $top_spef ]]; then
    need "top SPEF" "$top_spef"
  fi
elif [[ -z $top_spef ]]; then
  failures+=("no top SPEF given (set FLAT_TOP_ESTIMATE=1 to time without it)")
  echo "flat: no top SPEF given"
else
  basis="extracted parasitics at both levels"
  need "top SPEF" "$top_spef"
fi

if (( ${#failures[@]} )); then
  echo "flat: FAIL, cannot run"
  exit 1
fi

# List the sessions
views="flat"
if [[ -n $partition_views ]]; then
  views="flat views"
fi
sessions=()
for mode in $modes; do
  for corner in $corners; do
    for view in $views; do
      sessions+=("$mode $corner $view")
    done
  done
done
# Judge the sessions of an earlier run again when asked, without rerunning
# them (FLAT_REUSE=1), or rerunning only those on the views (FLAT_REUSE=views)
reuse=${FLAT_REUSE:-0}
if [[ $reuse == 1 ]]; then
  echo "flat: judging the ${#sessions[@]} sessions already in $out"
elif [[ $reuse == views ]]; then
  echo "flat: rerunning the sessions on the views in $out"
else
  echo "flat: ${#sessions[@]} sessions, $parallel at a time, into $out"
  rm -rf "$out"
  mkdir -p "$out"
fi
echo "flat: $basis"

# Ground the partition's coupling capacitors at its port nodes
# read_spef -path leaves out a coupling capacitor at a port node of the
# partition, which the partition's own timing and its view count
# (tests/flat/spef_ports.py). The flat sessions read a copy in which each
# is a grounded capacitor at the port node.
if [[ $reuse != 1 ]]; then
  mkdir -p "$out/partition_spef"
  for corner in $corners; do
    source_spef=${partition_spef//\{corner\}/${corner_names[$corner]}}
    python3 tests/flat/spef_ports.py "$source_spef" "$out/partition_spef/${corner_names[$corner]}.spef" \
      || { echo "flat: FAIL, cannot ground the port couplings of $source_spef"; exit 1; }
  done
fi
partition_spef="$out/partition_spef/{corner}.spef"

# Run one session
run_session() {
  local mode=$1 corner=$2 view=$3
  local dir=$out/$mode/$corner/$view
  local start=$SECONDS
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_VIEW=$view FLAT_SESSION=$dir \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_TOP_ESTIMATE=$estimate \
    FLAT_PARTITION_NETLIST=$partition_netlist FLAT_PARTITION_SPEF=$partition_spef \
    FLAT_PARTITION_VIEWS=$partition_views FLAT_SDC_DIR=$sdc_dir \
    sta -no_splash -exit tests/flat/flat.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/rc"
  echo "flat: finished $mode $corner $view in $(( SECONDS - start )) s"
}

# Run the sessions, four at most at once
started=0
sessions_to_run=()
for session in "${sessions[@]}"; do
  if [[ $reuse == 0 || ( $reuse == views && $session == *views ) ]]; then
    sessions_to_run+=("$session")
  fi
done
for session in "${sessions_to_run[@]}"; do
  while (( $(jobs -rp | wc -l) >= parallel )); do
    wait -n
  done
  started=$(( started + 1 ))
  echo "flat: started $session (${started}/${#sessions[@]})"
  run_session $session &
done
wait

# Judge one session
# Prints the reasons that it fails, if any.
judge() {
  local mode=$1 corner=$2 view=$3
  local dir=$out/$mode/$corner/$view
  local log=$dir/sta.log results=$dir/results.txt
  if [[ $(cat "$dir/rc" 2>/dev/null) != 0 ]] || ! grep -q "^flat: done" "$log"; then
    echo "did not finish (see $log)"
    return
  fi
  awk '$1 == "leaves" && $4 > 0 { print $4 " cells without a Liberty cell" }' "$results"
  awk '$1 == "partitions" && $2 != 4 { print $2 " partition instances, not 4" }' "$results"

  # Accept only SPEF names of antenna diodes, which the final netlist leaves out
  local spef_warnings
  spef_warnings=$(grep -E "^Warning [0-9]+: .*\.spef line" "$log" \
    | grep -cvE "(net|instance) (ANTENNA_|input_diode_)")
  if (( spef_warnings > 0 )); then
    echo "$spef_warnings SPEF names not found in the netlist"
  fi

  # Count unannotated nets, the top's only where it has a SPEF
  awk -v limit="$max_unannotated" -v top_spef="$top_spef" '$1 == "unannotated" {
    count = $2 + $4
    if (top_spef != "") count += $3 + $5
    if (count > limit) print count " nets without parasitics (limit " limit ")"
  }' "$results"

  # Fail on any warning from the constraints
  local sdc_warnings
  sdc_warnings=$(grep -cE "^Warning [0-9]+: .*\.sdc line" "$log")
  if (( sdc_warnings > 0 )); then
    echo "$sdc_warnings SDC warnings"
  fi
  grep -E "^Error" "$log" | head -3

  awk '$1 == "check" && $3 == "none" { print "no constrained path for " $2 }' "$results"
  if [[ $view == flat ]]; then
    awk '$1 == "check" && $3 != "none" && $3 < 0 { print $2 " slack " $3 " ns" }' "$results"
  fi
}

# Judge every session
for session in "${sessions[@]}"; do
  while IFS= read -r reason; do
    [[ -n $reason ]] && failures+=("$session: $reason")
  done < <(judge $session)
done

# Field of a results line, or a dash
field() {
  local file=$1 key=$2 column=$3
  awk -v key="$key" -v column="$column" '
    index($0, key " ") == 1 { value = $column }
    END { print (value == "" ? "-" : value) }' "$file" 2>/dev/null || echo "-"
}

# Print the slack table
echo
echo "Flat timing of txbf_top, $basis"
printf "%-6s %-16s %-6s %10s %10s %6s %10s %10s\n" mode corner check "WNS(ns)" "TNS(ns)" fail "view WNS" "view TNS"
for mode in $modes; do
  for corner in $corners; do
    for check in setup hold; do
      flat_results=$out/$mode/$corner/flat/results.txt
      view_results=$out/$mode/$corner/views/results.txt
      printf "%-6s %-16s %-6s %10s %10s %6s %10s %10s\n" "$mode" "${corner_names[$corner]}" "$check" \
        "$(field "$flat_results" "check $check" 3)" "$(field "$flat_results" "check $check" 4)" \
        "$(field "$flat_results" "check $check" 5)" \
        "$(field "$view_results" "check $check" 3)" "$(field "$view_results" "check $check" 4)"
    done
  done
done

# Print the worst path across each partition boundary
echo
echo "Worst slack across the partition boundary (ns), flat against the partition's Liberty view"
printf "%-6s %-5s %-8s %-4s %-6s %9s %9s  %s\n" mode corner instance dir check flat view "flat path"
for mode in $modes; do
  for corner in $corners; do
    flat_results=$out/$mode/$corner/flat/results.txt
    view_results=$out/$mode/$corner/views/results.txt
    [[ -f $flat_results ]] || continue
    while read -r _ instance direction check slack start end; do
      printf "%-6s %-5s %-8s %-4s %-6s %9s %9s  %s\n" "$mode" "$corner" "$instance" "$direction" "$check" \
        "$slack" "$(field "$view_results" "boundary $instance $direction $check" 5)" \
        "${start:+$start -> $end}"
    done < <(grep "^boundary" "$flat_results")
  done
done

# Compare the view with flat timing at the partition ports
# A view whose slack is higher than flat timing's at a port, or that has no
# check where flat timing has a path, is optimistic and fails the run.
echo
echo "Worst slack over each partition port's pins (ns), and the view's excess over flat timing."
echo "A path that starts or ends at a port of the top counts here from the clock arrival at its"
echo "budget register, which the two sessions choose apart:"
for mode in $modes; do
  for corner in $corners; do
    for view in $views; do
      awk -v session="$mode $corner $view" '$1 == "reference" {
        printf "  %-18s %s, early %s ns, late %s ns\n", session, $2, $3, $4 }' \
        "$out/$mode/$corner/$view/results.txt" 2>/dev/null
    done
  done
done
printf "%-6s %-5s %-8s %-12s %-4s %8s %8s %8s %8s %8s %8s\n" mode corner instance port dir \
  "setup" "view" "excess" "hold" "view" "excess"
for mode in $modes; do
  for corner in $corners; do
    flat_results=$out/$mode/$corner/flat/results.txt
    view_results=$out/$mode/$corner/views/results.txt
    [[ -f $flat_results && -f $view_results ]] || continue
    awk -v mode="$mode" -v corner="$corner" -v tolerance="$view_tolerance" '
      function fixed(a) { return a == "none" ? a : sprintf("%.3f", a) }
      function excess(flat, view) {
        if (flat == "none") return "none"
        if (view == "none") return "missing"
        return sprintf("%.3f", view - flat)
      }
      function judge(what, amount) {
        if (amount == "none") return
        if (amount == "missing" || amount + 0 > tolerance) {
          bad++
          if (amount == "missing" || worst == "" || amount + 0 > worst + 0) { worst = amount; where = what }
        }
      }
      FNR == 1 { file++ }
      $1 == "port" {
        key = $2 " " $3 " " $4
        if (file == 1) { flat_setup[key] = $5; flat_hold[key] = $6; order[++count] = key }
        else { view_setup[key] = $5; view_hold[key] = $6 }
      }
      END {
        for (i = 1; i <= count; i++) {
          key = order[i]
          setup_view = (key in view_setup) ? view_setup[key] : "none"
          hold_view = (key in view_hold) ? view_hold[key] : "none"
          setup_excess = excess(flat_setup[key], setup_view)
          hold_excess = excess(flat_hold[key], hold_view)
          judge(key " setup", setup_excess)
          judge(key " hold", hold_excess)
          split(key, part, " ")
          printf "%-6s %-5s %-8s %-12s %-4s %8s %8s %8s %8s %8s %8s\n", mode, corner, part[1], part[2], part[3],
            fixed(flat_setup[key]), fixed(setup_view), setup_excess,
            fixed(flat_hold[key]), fixed(hold_view), hold_excess
        }
        if (!count) print "no port slacks recorded" > "/dev/stderr"
        if (bad) printf "optimistic at %d checks by over %s ns, worst %s by %s\n", bad, tolerance, where, worst > "/dev/stderr"
      }' "$flat_results" "$view_results" 2> "$out/$mode/$corner/optimistic.txt"
    # Judge only the modes that the partition's views are written in
    if [[ -s $out/$mode/$corner/optimistic.txt ]]; then
      if [[ " $view_modes " == *" $mode "* ]]; then
        failures+=("$mode $corner views: $(cat "$out/$mode/$corner/optimistic.txt")")
      else
        echo "flat: $mode $corner views, not judged (views written in $view_modes): $(cat "$out/$mode/$corner/optimistic.txt")"
      fi
    fi
  done
done

# Give the verdict
echo
if (( ${#failures[@]} )); then
  printf 'flat: %s\n' "${failures[@]}"
  echo "flat: FAIL, ${#failures[@]} problems; reports in $out"
  exit 1
fi
echo "flat: PASS; reports in $out"
