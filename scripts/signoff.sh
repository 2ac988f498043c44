#!/usr/bin/env bash
# Rebuilds every level to GDS, runs the whole sign-off on each and then the
# project's own scripts, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ ! -x /usr/bin/time ]; then
  echo "missing /usr/bin/time (Debian package time), which measures each step"
  exit 1
fi
mkdir -p build/usage
passed=0
failed=0
failures=()

# STEPS
# Each step's wall time and peak memory go to build/usage/STEP.txt.
step() {
  local name=$1
  shift
  local log=build/usage/$name.log
  if /usr/bin/time -v -o "build/usage/$name.txt" "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    status=PASS
  else
    failed=$((failed + 1))
    failures+=("$name")
    status=FAIL
  fi
  local wall memory
  wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "build/usage/$name.txt")
  memory=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "build/usage/$name.txt")
  printf "%-5s %-16s %9s %6s GB\n" "$status" "$name" "$wall" \
    "$(awk -v kilobytes="${memory:-0}" 'BEGIN { printf "%.1f", kilobytes / 1048576 }')" | tee -a build/usage/summary.txt
  if [ "$status" = FAIL ]; then
    tail -5 "$log" | sed 's/^/    /'
  fi
}

rm -f build/usage/summary.txt

# ENGINE
# Each whole run records its figures in runs/signoff.csv, to be committed.
step engine_layout make fec_engine-final
step engine_signoff signoff run signoff/fec_engine.toml -j 8 --record

# TOP
# The top's run judges the engine's by its GDS, so it follows it.
step top_layout make fec_top-final
step top_bumps python3 scripts/bump_sources.py --check build/fec_top/final.def signoff/fec_top.toml
step top_signoff signoff run signoff/fec_top.toml -j 8 --record

# ECO REVISION
# Rounds on the base's routed databases at 0.943 ns, engine first, since the
# top's rounds read the engine's ECO views.
step engine_eco_layout make fec_engine-eco
step engine_eco_signoff signoff run signoff/fec_engine_eco.toml -j 8 --record
step top_eco_layout make fec_top-eco
step top_eco_bumps python3 scripts/bump_sources.py --check build/fec_top/eco/final.def signoff/fec_top_eco.toml
step top_eco_signoff signoff run signoff/fec_top_eco.toml -j 8 --record

# PROJECT SCRIPTS
step scan_shift make scan-shift
step four_state make xcheck
step targets make -k measure
step scan_shift_eco make scan-shift-eco
step eco_targets make -k eco-designs eco-changes eco-slvt eco-bad eco-flat-timing

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
