#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh  Scan shift simulation of one level's netlist
# ===========================================================================
# Run through make (scan_shift_slice, scan_shift_top, scan_shift_cases),
# which sets the netlists, chain tables, models and simulator command.
# Cases: swapped, scan_en_late and reset_pulse, each of which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: scan_shift.sh LEVEL [swapped|scan_en_late|reset_pulse]}
case_name=${2:-}
: "${OUT_DIR:?}" "${SLICE_NETLIST:?}" "${SLICE_CHAINS:?}" "${MODELS:?}" "${SIM_COMMAND:?}"

if [ "$level" = smp_top ]; then
    : "${TOP_NETLIST:?}" "${TOP_CHAINS:?}"
    netlists=("$SLICE_NETLIST" "$TOP_NETLIST")
    tables=("$SLICE_NETLIST" "$SLICE_CHAINS" "$TOP_NETLIST" "$TOP_CHAINS")
else
    netlists=("$SLICE_NETLIST")
    tables=("$SLICE_NETLIST" "$SLICE_CHAINS")
fi
for file in "${tables[@]}"; do
    [ -f "$file" ] || { echo "scan_shift $level: FAIL, $file does not exist"; exit 1; }
done
mkdir -p "$OUT_DIR"
start=$(date +%s)

# Protocol cases break the bench's own pin drive
plusargs=
protocol_check=
case "$case_name" in
    ""|swapped) ;;
    scan_en_late) plusargs=+protocol_fault=scan_en_late; protocol_check=scan_en_settled ;;
    reset_pulse)  plusargs=+protocol_fault=reset_pulse;  protocol_check=resets_held ;;
    *) echo "scan_shift $level: FAIL, unknown case $case_name"; exit 1 ;;
esac

# ---------------------------------------------------------------------------
# Chain tables, checked against the netlist
# ---------------------------------------------------------------------------
if ! tclsh tests/scan_shift/scan_chains.tcl "$level" "$OUT_DIR" "${tables[@]}" > "$OUT_DIR/chains.log" 2>&1; then
    cat "$OUT_DIR/chains.log"
    echo "scan_shift $level: FAIL, the chain table and the netlist disagree"
    exit 1
fi

# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------
# In the swapped case two links are crossed in a copy of the level's own
# netlist (the top's spine, or the slice). The chain check must then stop
# at the first of them, and the simulation must fail on those two chains.
if [ "$case_name" = swapped ]; then
    broken_index=$(( ${#netlists[@]} - 1 ))
    broken_source=${netlists[$broken_index]}
    broken_table=${tables[$(( broken_index * 2 + 1 ))]}
    broken=$OUT_DIR/swapped.v
    tclsh tests/scan_shift/swap_links.tcl "$broken_source" "$broken_table" "$broken" 0 1 > "$OUT_DIR/swap.log"
    cat "$OUT_DIR/swap.log"
    netlists[$broken_index]=$broken
    broken_tables=("${tables[@]}")
    broken_tables[$(( broken_index * 2 ))]=$broken
    read -r _ chain_a position_a _ < <(sed -n 1p "$OUT_DIR/swap.log")
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
{
    printf '%s\n' $MODELS
    printf '%s\n' "${netlists[@]}"
    echo "+incdir+$OUT_DIR"
    echo tests/scan_shift/scan_shift_tb.sv
} > "$OUT_DIR/files.f"

status=0
$SIM_COMMAND $plusargs > "$OUT_DIR/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -v -i 'warning' "$OUT_DIR/sim.log" | grep -E '^(scan shift|chain| +[0-9]|SCAN SHIFT)' || true

if [ -z "$case_name" ]; then
    if [ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$OUT_DIR/sim.log"; then
        echo "scan_shift $level: PASS in $seconds s"
        exit 0
    fi
    echo "scan_shift $level: FAIL (simulator exit $status), see $OUT_DIR/sim.log"
    exit 1
fi

# ---------------------------------------------------------------------------
# Verdict of a protocol case
# ---------------------------------------------------------------------------
if [ -n "$protocol_check" ]; then
    if [ $status -ne 0 ] && grep -q "^SCAN SHIFT FAIL $protocol_check:" "$OUT_DIR/sim.log" &&
       ! grep -q '^SCAN SHIFT PASS' "$OUT_DIR/sim.log"; then
        echo "scan_shift $level $case_name: PASS in $seconds s, the check $protocol_check failed"
        exit 0
    fi
    echo "scan_shift $level $case_name: FAIL, the check $protocol_check did not fail (simulator exit $status)"
    exit 1
fi

# ---------------------------------------------------------------------------
# Verdict of the broken case
# ---------------------------------------------------------------------------
verdict=PASS
if tclsh tests/scan_shift/scan_chains.tcl "$level" "$OUT_DIR/check" "${broken_tables[@]}" > "$OUT_DIR/check.log" 2>&1; then
    echo "chain check passed the crossed links"
    verdict=FAIL
elif ! grep -q "chain $chain_a position $position_a:" "$OUT_DIR/check.log"; then
    echo "chain check failed elsewhere than at chain $chain_a position $position_a:"
    grep '^Error' "$OUT_DIR/check.log" | head -n 3
    verdict=FAIL
else
    echo "chain check: $(grep -m 1 "chain $chain_a position $position_a:" "$OUT_DIR/check.log")"
fi

failed_chains=$(sed -n 's/^SCAN SHIFT FAIL chain \([0-9]*\):.*/\1/p' "$OUT_DIR/sim.log" | tr '\n' ' ')
if [ $status -eq 0 ]; then
    echo "simulation passed the crossed links"
    verdict=FAIL
elif [ "$failed_chains" != "0 1 " ]; then
    echo "simulation failed on chains '${failed_chains}', not on chains 0 and 1 alone"
    verdict=FAIL
fi
if [ $verdict = PASS ]; then
    echo "scan_shift $level swapped: PASS in $seconds s, the check failed on the crossed chains 0 and 1"
    exit 0
fi
echo "scan_shift $level swapped: FAIL, the check did not fail for the crossed links"
exit 1
