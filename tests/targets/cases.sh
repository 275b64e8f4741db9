#!/bin/bash
# ===========================================================================
# cases.sh  Broken inputs that each target check must fail
# ===========================================================================
# Each case under cases/CHECK/ITEM.tcl breaks its check's input in memory as
# it is read, and the check must fail on ITEM. The clean input is run too,
# and a case whose item fails there as well is marked, since it then shows
# less.

set -u
work=$1
here=$(dirname "$0")
status=0

for case_file in "$here"/cases/*/*.tcl; do
  check=$(basename "$(dirname "$case_file")")
  item=$(basename "$case_file" .tcl)
  case $check in
    slvt_share|slice_utilization|clock_slew)
      level=smp_slice
      input=$SLICE_TARGET_DESIGN
      ;;
    channel_width|hold_buffers|release_pins)
      level=smp_top
      input=$TOP_TARGET_DESIGN
      ;;
    bench_figures)
      level=smp_top
      input=$TOP_BENCH_REPORT
      ;;
    *)
      echo "FAIL  $case_file: no check is named $check"
      status=1
      continue
      ;;
  esac
  if [ $check = clock_slew ]; then
    export TARGET_SESSIONS=$item
  fi

  folder=$work/${check}_$item
  "$here/run.sh" "$check" "$level" "$input" "$folder/clean" > /dev/null
  "$here/run.sh" "$check" "$level" "$input" "$folder/case" "$case_file" > /dev/null
  broken=$?

  note=""
  if grep -q "^  FAIL  *$item " "$folder/clean/$check.log"; then
    note=" (it fails on the clean input too)"
  fi
  if [ $broken -eq 0 ]; then
    echo "FAIL  $case_file: the check passed a broken input"
    status=1
  elif grep -q "^  FAIL  *$item " "$folder/case/$check.log"; then
    echo "PASS  $case_file: the check failed on $item$note"
  else
    echo "FAIL  $case_file: the check did not fail on $item"
    grep -h "^TARGET " "$folder/case/$check.log"
    status=1
  fi
  unset TARGET_SESSIONS
done

exit $status
