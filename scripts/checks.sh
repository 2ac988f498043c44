#!/usr/bin/env bash
# Runs every landing check, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -20 "$log" | sed 's/^/    /'
  fi
}


# MODEL
check model python3 model/test_model.py

# FUNCTION
check engine_function signoff run signoff/fec_engine.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_engine_function
check top_function signoff run signoff/fec_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_top_function

# ENGINE FLOW THROUGH PLACEMENT
check engine_flow make fec_engine-check
check engine_equivalence make fec_engine-equiv
check engine_early make fec_engine-early

# TOP
check top_flow make fec_top-check
check top_early make fec_top-early

# SCAN AND FOUR-STATE CHECKS
# Each runs on the design and on a broken copy, which it must catch.
check four_state make xcheck
check four_state_unreset make xcheck-unreset
check scan_shift_engine make scan-shift-engine
check scan_shift_broken make scan-shift-broken

# ENGINE PROBE
check decode_count make engine-probe
check decode_count_bad make engine-probe-bad
check late_flip_count make engine-probe PROBE_RUN=+case=late_flip
check late_flip_undropped make late-flip-undropped
check engine_probe_failed_run bash -c '! make engine-probe PROBE_RUN=+case=missing'

# TOP BUSY PROBE
check top_busy_probe make top-busy-probe
check top_busy_probe_bad make top-busy-probe-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
