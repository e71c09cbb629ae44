#!/usr/bin/env bash
# ============================================================================
# handoff_summary.sh : verdict of the hand-off read-back parts
# ============================================================================
set -uo pipefail

# Usage: handoff_summary.sh DIR PART..., where DIR/PART.log is a part's log
# ending in the line "handoff-check exit N". The failed items go to
# DIR/failed, one a line.
dir=$1
shift

failed=()
lines=()
for part in "$@"; do
  log=$dir/$part.log
  if [ ! -f "$log" ]; then
    lines+=("FAIL $part  did not run")
    failed+=("$part/exit")
    continue
  fi
  code=$(sed -n 's/^handoff-check exit \([0-9]*\)$/\1/p' "$log" | tail -1)
  passes=$(grep -c '^PASS ' "$log")
  items=$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$log")
  count=$(printf '%s' "$items" | grep -c .)

  # A time-out or a crash fails the part even where its items passed
  reason=""
  if [ -z "$code" ]; then
    reason="no exit status"
  elif [ "$code" = 124 ] || [ "$code" = 137 ]; then
    reason="time-out"
  elif [ "$code" != 0 ] && [ "$count" = 0 ]; then
    reason="exit $code without a failed item"
  elif [ "$code" = 0 ] && [ "$count" != 0 ]; then
    reason="exit 0 with failed items"
  elif [ "$passes" = 0 ] && [ "$count" = 0 ]; then
    reason="no items"
  fi
  if [ -n "$reason" ]; then
    failed+=("$part/exit")
  fi
  [ "$count" != 0 ] && failed+=($items)

  if [ -z "$reason" ] && [ "$count" = 0 ]; then
    lines+=("PASS $part  $passes items")
  elif [ "$count" = 0 ]; then
    lines+=("FAIL $part  $reason, $passes items passed")
  else
    lines+=("FAIL $part  $count of $((passes + count)) items failed${reason:+, $reason}")
  fi
done

grep -h '^FAIL ' $(for part in "$@"; do [ -f "$dir/$part.log" ] && echo "$dir/$part.log"; done) /dev/null
echo
printf '%s\n' "${lines[@]}"
printf '%s\n' "${failed[@]}" | grep . | sort -u > "$dir/failed"

if [ -s "$dir/failed" ]; then
  echo "HANDOFF CHECK FAIL: $(grep -c '^FAIL' <(printf '%s\n' "${lines[@]}")) of $# parts failed"
  exit 1
fi
echo "HANDOFF CHECK PASS: $# parts"
