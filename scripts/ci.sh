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
# The three function runs (the tile, the top as released in 1.1, and the top
# after the hit counter ECO on the patched copy of its sources) take most of
# the time, so they run in the background beside the layout steps: the tile
# on a quarter of the threads, each top on three eighths.
QUARTER=$(( THREADS / 4 > 0 ? THREADS / 4 : 1 ))
EIGHTHS=$(( THREADS * 3 / 8 > 0 ? THREADS * 3 / 8 : 1 ))
background=""

background_step() {
  local name=$1
  shift
  echo "---- $name (in the background)"
  (
    start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
      echo "PASS $name ($((SECONDS - start)) s)" > "$LOGS/$name.status"
    else
      echo "FAIL $name ($((SECONDS - start)) s)" > "$LOGS/$name.status"
    fi
  ) &
  background="$background $name:$!"
}

rm -f "$LOGS"/*.status
background_step function-tile signoff run signoff/triangle_tile.toml -j "$QUARTER" \
  --only lock,design,bench,coverage,mutants --out "$LOGS/signoff-tile"
background_step function-top signoff run signoff/curve_intersector.toml -j "$EIGHTHS" \
  --only lock,design,bench,coverage,mutants --out "$LOGS/signoff-top"
function_eco() {
  make eco-source && signoff run signoff/curve_intersector_eco.toml -j "$EIGHTHS" \
    --only lock,design,bench,coverage,mutants --out "$LOGS/signoff-eco"
}
background_step function-eco function_eco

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

# ------------------------------------------------------------------------------
# The function runs' results
# ------------------------------------------------------------------------------
for entry in $background; do
  name=${entry%%:*}
  wait "${entry##*:}"
  if [ -f "$LOGS/$name.status" ] && grep -q "^PASS" "$LOGS/$name.status"; then
    passed=$((passed + 1))
    cat "$LOGS/$name.status"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    cat "$LOGS/$name.status" 2>/dev/null || echo "FAIL $name (no status)"
    echo "last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log"
  fi
done

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
