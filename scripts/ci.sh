#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run at every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
THREADS=${CI_THREADS:-8}
mkdir -p "$LOGS"

passed=0
failed=0
failures=""

# Each step runs to the end, so one failure does not hide the next.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "---- $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log"
  fi
}

# ------------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants of both levels
# ------------------------------------------------------------------------------
step function-tile signoff run signoff/triangle_tile.toml -j "$THREADS" \
  --only lock,design,bench,coverage,mutants --out "$LOGS/signoff-tile"

# The top as released in 1.1 and after the hit counter ECO, on the patched
# copy of its sources, side by side on half the threads each
HALF=$(( (THREADS + 1) / 2 ))
function_tops() {
  signoff run signoff/curve_intersector.toml -j "$HALF" \
    --only lock,design,bench,coverage,mutants --out "$LOGS/signoff-top" > "$LOGS/signoff-top.log" 2>&1 &
  local top=$!
  (make eco-source && signoff run signoff/curve_intersector_eco.toml -j "$HALF" \
    --only lock,design,bench,coverage,mutants --out "$LOGS/signoff-eco") > "$LOGS/signoff-eco.log" 2>&1 &
  local eco=$!
  local status=0
  wait $top || status=1
  wait $eco || status=1
  tail -4 "$LOGS/signoff-top.log" "$LOGS/signoff-eco.log"
  return $status
}
step function-tops function_tops

# ------------------------------------------------------------------------------
# Tile through placement, its checks and its equivalence
# ------------------------------------------------------------------------------
step flow-tile make ci-tile
step early-tile make early-tile

# ------------------------------------------------------------------------------
# Top netlist and placement, on the tile's views
# ------------------------------------------------------------------------------
step early-top make early-top
step place-top make place-top check-top

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
step floorplan-tile make check-floorplan-tile
step floorplan-top make check-floorplan-top
step floorplan-faults make check-floorplan-faults

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
