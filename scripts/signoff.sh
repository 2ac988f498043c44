#!/usr/bin/env bash
# Rebuilds every level of both revisions to GDS, runs the whole sign-off on
# each and then the project's own scripts, keeps going after a failure, and
# ends with the count. Sign-off runs go on in the background while the next
# layouts are built; make itself runs one target at a time.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ ! -x /usr/bin/time ]; then
  echo "missing /usr/bin/time (Debian package time), which measures each step"
  exit 1
fi
# Every step of a run, in order. A step passes only when its status file
# says PASS: a step that was not run or whose status could not be written
# (a full disk, a killed shell) fails the run.
STEPS=(engine_layout engine_signoff engine_eco_layout engine_eco_signoff
       top_layout top_bumps top_signoff top_eco_layout top_eco_bumps
       top_eco_signoff scan_shift scan_shift_eco four_state decode_count
       targets eco_targets)

# The count at the end of a run; 'scripts/signoff.sh --summary' judges the
# status files of an earlier run again.
summary() {
  local name passed=0 failed=()
  for name in "${STEPS[@]}"; do
    if [ "$(cat "build/usage/$name.status" 2>/dev/null)" = PASS ]; then
      passed=$((passed + 1))
    else
      failed+=("$name")
    fi
  done
  echo
  if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
  fi
  echo "$passed passed, ${#failed[@]} failed"
  [ ${#failed[@]} -eq 0 ]
}
if [ "${1:-}" = --summary ]; then
  summary
  exit
fi

# PLAN
# The build folder takes about 16 GB. At most two top sign-offs run at once
# (the base's and the ECO's, about 12 GB each), beside a layout or the
# engine sign-offs (about 5 GB each) and the project scripts. Too little disk
# stops the run before it starts, since a full disk ends the sign-offs on a
# write error; too little memory is only reported, since other work on the
# machine may end before the tops start.
MIN_DISK_GB=${SIGNOFF_MIN_DISK_GB:-16}
PEAK_MEMORY_GB=24
mkdir -p build
disk_gb=$(df -Pk build/. | awk 'NR == 2 { printf "%d", $4 / 1048576 }')
memory_gb=$(awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
echo "plan: ${#STEPS[@]} steps (${STEPS[*]})"
echo "plan: at most two top sign-offs at once, about 12 GB each, so about $PEAK_MEMORY_GB GB at the peak"
echo "plan: build/ needs about $MIN_DISK_GB GB of disk; free: $disk_gb GB of disk under build/, $memory_gb GB of memory"
if [ -z "$disk_gb" ] || [ "$disk_gb" -lt "$MIN_DISK_GB" ]; then
  echo "refused: ${disk_gb:-unknown} GB free under build/ ($(realpath build)), less than the $MIN_DISK_GB GB a run needs" >&2
  exit 1
fi
if [ -z "$memory_gb" ] || [ "$memory_gb" -lt "$PEAK_MEMORY_GB" ]; then
  echo "warning: ${memory_gb:-unknown} GB of memory free, less than the $PEAK_MEMORY_GB GB of two top sign-offs at once" >&2
fi

mkdir -p build/usage
rm -f build/usage/summary.txt build/usage/*.status
JOBS=${SIGNOFF_JOBS:-6}

# STEPS
# Each step's wall time and peak memory go to build/usage/STEP.txt, and its
# result to build/usage/STEP.status.
step() {
  local name=$1
  shift
  local log=build/usage/$name.log
  local status
  if [[ " ${STEPS[*]} " != *" $name "* ]]; then
    echo "step $name is not in STEPS, so the count would not judge it" >&2
    exit 1
  fi
  if /usr/bin/time -v -o "build/usage/$name.txt" "$@" >"$log" 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  echo $status > "build/usage/$name.status"
  local wall memory
  wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "build/usage/$name.txt")
  memory=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "build/usage/$name.txt")
  printf "%-5s %-18s %9s %6s GB  ended %s\n" "$status" "$name" "$wall" \
    "$(awk -v kilobytes="${memory:-0}" 'BEGIN { printf "%.1f", kilobytes / 1048576 }')" "$(date -u +%H:%M:%S)" \
    | tee -a build/usage/summary.txt
  if [ "$status" = FAIL ]; then
    tail -5 "$log" | sed 's/^/    /'
  fi
}

# A background step; its process id is kept under its name.
declare -A running
background() {
  local name=$1
  step "$@" &
  running[$name]=$!
}
finish() {
  local name
  for name in "$@"; do
    [ -n "${running[$name]:-}" ] && wait "${running[$name]}"
  done
  return 0
}

# Each whole run records its figures in runs/signoff.csv, to be committed.
# The top's run judges the engine's by its GDS, and an ECO level's by its
# base, so each follows the runs it reads.

# ENGINE, BOTH REVISIONS
step engine_layout make fec_engine-final
background engine_signoff signoff run signoff/fec_engine.toml -j "$JOBS" --record
# The ECO rounds start from the base's routed database at 0.943 ns.
step engine_eco_layout make fec_engine-eco
background engine_eco_signoff signoff run signoff/fec_engine_eco.toml -j "$JOBS" --record

# TOP, BOTH REVISIONS
step top_layout make fec_top-final
step top_bumps python3 scripts/bump_sources.py --check build/fec_top/final.def signoff/fec_top.toml
finish engine_signoff
background top_signoff signoff run signoff/fec_top.toml -j "$JOBS" --record
# The top's ECO rounds read the engine's ECO views.
step top_eco_layout make fec_top-eco
step top_eco_bumps python3 scripts/bump_sources.py --check build/fec_top/eco/final.def signoff/fec_top_eco.toml
finish engine_eco_signoff
background top_eco_signoff signoff run signoff/fec_top_eco.toml -j "$JOBS" --record

# PROJECT SCRIPTS
step scan_shift make scan-shift
step scan_shift_eco make scan-shift-eco
step four_state make xcheck
# Decodes per codeword from the engine probe, which fails under the
# specification's minimum unless signoff/pending lists the miss.
step decode_count make engine-probe
finish top_signoff top_eco_signoff
step targets make -k measure
step eco_targets make -k eco-designs eco-changes eco-slvt eco-bad eco-flat-timing eco-ir

summary
