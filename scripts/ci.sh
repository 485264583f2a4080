#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci_checks
mkdir -p "$out"
rm -f "$out"/*.result
start=$SECONDS

# Steps run in the background, so an interrupted run stops them too
trap 'kill $(jobs -p) 2> /dev/null; exit 130' INT TERM

# Runs one step into its own log and records its outcome and wall time
step() {
  local name=$1
  shift
  local begin=$SECONDS
  local outcome=FAILED
  if "$@" > "$out/$name.log" 2>&1; then
    outcome=ok
  fi
  echo "$outcome $((SECONDS - begin))" > "$out/$name.result"
}

# -----------------------------------------------------------------------------
# Thread shares
# -----------------------------------------------------------------------------
# The four chains below run at the same time and take 12 threads together.
# The top's mutant runs are the longest step, so its function check has the
# largest share.
part_function_threads=3
top_function_threads=5
part_flow_threads=2
top_synth_threads=2

# -----------------------------------------------------------------------------
# Function at both levels
# -----------------------------------------------------------------------------
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

step part-function signoff run signoff/ulrx_part.toml -j "$part_function_threads" \
  --only "$function_checks" --out "$out/part_function" &

step top-function signoff run signoff/ulrx.toml -j "$top_function_threads" \
  --only "$function_checks" --out "$out/top_function" &

# -----------------------------------------------------------------------------
# Flow through global placement of the partition
# -----------------------------------------------------------------------------
(
  step part-flow make ci-flow NUM_CORES="$part_flow_threads"

  step part-early signoff run signoff/ulrx_part.toml -j "$part_flow_threads" \
    --early build/ci/ulrx_part/8_legal.odb --out "$out/part_early"

  step part-floorplan make ci-check-floorplan
) &

# -----------------------------------------------------------------------------
# Top constraints on its synthesized netlist, then the BIST select window
# -----------------------------------------------------------------------------
# This chain is the shortest, so the select check and its selftest follow it
# on the same threads.
(
  step top-synth make synth-top NUM_CORES="$top_synth_threads"

  step top-early signoff run signoff/ulrx.toml -j "$top_synth_threads" \
    --early build/ulrx/synth.v --out "$out/top_early"

  step select-check make select-check select-check-selftest SELECT_JOBS="$top_synth_threads"
) &

wait

# -----------------------------------------------------------------------------
# Outcome
# -----------------------------------------------------------------------------
passed=0
failed=0
for name in part-function top-function part-flow part-early part-floorplan top-synth top-early \
            select-check; do
  echo "=== $name"
  outcome=FAILED
  seconds=0
  if [ -f "$out/$name.result" ]; then
    read -r outcome seconds < "$out/$name.result"
  fi
  if [ "$outcome" = ok ]; then
    passed=$((passed + 1))
    echo "ok: $name, $seconds s"
  else
    failed=$((failed + 1))
    echo "FAILED: $name, $seconds s"
  fi
  [ -f "$out/$name.log" ] && tail -n 12 "$out/$name.log"
done

echo "wall time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
