#!/bin/bash
# Global placement, again past the placer's rebuffering stops
# The placer's virtual repair can stop on one pin with RSZ-2008 (wire step
# options empty). Hold that pin's net out of rebuffering (fanout.tcl reads
# the list) and place again, a few times at most.
set -uo pipefail

results=$1
logs=$2
shift 2
held=$results/held_pins.txt
rm -f "$held"
touch "$held"

for attempt in 1 2 3 4 5; do
  echo "global_place: attempt $attempt, $(wc -l < "$held") pins held"
  if "$@" do-3_3_place_gp; then
    exit 0
  fi
  # The flow keeps a failed step's log as .tmp.log
  log=$(ls -t "$logs"/3_3_place_gp.tmp.log "$logs"/3_3_place_gp.log 2>/dev/null | head -1)
  pin=$(sed -n 's/.*RSZ-2008\] buffering pin \([^ :]*\): wire step options empty.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || grep -qxF "$pin" "$held"; then
    echo "global_place: failed, and not on a new RSZ-2008 pin" >&2
    exit 1
  fi
  echo "global_place: the placer stopped on $pin; holding its net"
  echo "$pin" >> "$held"
done
echo "global_place: still failing after $attempt attempts" >&2
exit 1
