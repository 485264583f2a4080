#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci_checks
mkdir -p "$out"
passed=0
failed=0

# Runs one step, records its outcome and keeps going
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    echo "FAILED: $name"
  fi
  tail -n 12 "$out/$name.log"
}

# -----------------------------------------------------------------------------
# Function at both levels
# -----------------------------------------------------------------------------
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}

step part-function signoff run signoff/ulrx_part.toml --only "$function_checks" --out "$out/part_function"
step top-function  signoff run signoff/ulrx.toml      --only "$function_checks" --out "$out/top_function"

# -----------------------------------------------------------------------------
# Flow through global placement of the partition
# -----------------------------------------------------------------------------
step part-flow make ci-flow

step part-early signoff run signoff/ulrx_part.toml --early build/ci/ulrx_part/8_legal.odb \
  --out "$out/part_early"

step part-floorplan make ci-check-floorplan

# -----------------------------------------------------------------------------
# Top constraints on its synthesized netlist
# -----------------------------------------------------------------------------
step top-synth make synth-top

step top-early signoff run signoff/ulrx.toml --early build/ulrx/synth.v --out "$out/top_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
