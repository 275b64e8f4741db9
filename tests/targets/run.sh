#!/bin/bash
# ===========================================================================
# run.sh  One target check of one level
# ===========================================================================

set -u
check=$1
level=$2
input=$3
work=$4
case_file=${5:-}
here=$(dirname "$0")

mkdir -p "$work"
log=$work/$check.log

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# Clock slew takes one session for each mode and corner, so that each loads
# one corner. A case, and its clean run, take only the session that the
# case is named after (TARGET_SESSIONS).
clock_sessions() {
  local sessions=()
  if [ -n "${TARGET_SESSIONS:-}" ]; then
    sessions=($TARGET_SESSIONS)
  else
    for mode in func shift bist; do
      for corner in SS TT FF; do
        sessions+=("${mode}_$corner")
      done
    done
  fi

  rm -f "$work"/clock_slew/*.tsv
  mkdir -p "$work/clock_slew"
  for session in "${sessions[@]}"; do
    mode=${session%_*}
    corner=${session##*_}
    TARGET_LEVEL=$level TARGET_DESIGN=$input TARGET_MODE=$mode TARGET_CORNER=$corner \
      TARGET_SDC=sdc/${level}_$mode.sdc TARGET_SPEF=${SIGNOFF_DIR:-build/signoff/$level}/parasitics/$corner.spef \
      TARGET_WORK=$work/clock_slew TARGET_CASE=$case_file \
      $LAYOUT "$here/clock_slew.tcl" > "$work/clock_slew/$session.log" 2>&1
    grep -h '^  [A-Z]* ' "$work/clock_slew/$session.log"
  done
  tclsh "$here/clock_slew_summary.tcl" "$level" "$work/clock_slew" "${sessions[@]}"
}

case $check in
  clock_slew)
    clock_sessions > "$log" 2>&1
    ;;
  bench_figures)
    TARGET_LEVEL=$level BENCH_REPORT=$input TARGET_CASE=$case_file tclsh "$here/bench_figures.tcl" > "$log" 2>&1
    ;;
  *)
    TARGET_LEVEL=$level TARGET_DESIGN=$input TARGET_CASE=$case_file \
      $LAYOUT "$here/$check.tcl" > "$log" 2>&1
    ;;
esac
status=$?

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# A run that ends without a verdict line fails.
verdict=$(grep -h "^TARGET $check " "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  tail -n 20 "$log"
  echo "TARGET $check $level FAIL no verdict, see $log"
  exit 1
fi
echo "$verdict"
if [ $status -eq 0 ] && [[ $verdict != *" PASS "* ]]; then
  exit 1
fi
exit $status
