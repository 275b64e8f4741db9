#!/usr/bin/env bash
# ===========================================================================
# four_state.sh  Four-state reset simulation of one level's netlist
# ===========================================================================
# Run through make (four_state_slice, four_state_top, four_state_cases),
# which sets the netlists, models and simulator command.
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: four_state.sh LEVEL [short_reset]}
case_name=${2:-}
: "${OUT_DIR:?}" "${SLICE_NETLIST:?}" "${MODELS:?}" "${SIM_COMMAND:?}"

case $level in
    smp_slice) netlists=("$SLICE_NETLIST") ;;
    smp_top)   netlists=("$SLICE_NETLIST" "${TOP_NETLIST:?}") ;;
    *)         echo "four_state: LEVEL is smp_slice or smp_top, not $level"; exit 2 ;;
esac
for file in "${netlists[@]}"; do
    [ -f "$file" ] || { echo "four_state $level: FAIL, $file does not exist"; exit 1; }
done
mkdir -p "$OUT_DIR"
start=$(date +%s)

{
    printf '%s\n' $MODELS
    printf '%s\n' "${netlists[@]}"
    echo tests/four_state/four_state_monitor.sv
    echo "tests/four_state/four_state_${level#smp_}_tb.sv"
} > "$OUT_DIR/files.f"

plusargs=
[ "$case_name" = short_reset ] && plusargs=+short_reset=rst_n

status=0
$SIM_COMMAND $plusargs > "$OUT_DIR/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -v -i 'warning' "$OUT_DIR/sim.log" | grep -E '^ +(output|[a-z_]+ +[a-z_]+ +[0-9]+)|^FOUR STATE' | head -n 40 || true

if [ "$case_name" != short_reset ]; then
    if [ $status -eq 0 ] && grep -q '^FOUR STATE PASS' "$OUT_DIR/sim.log"; then
        echo "four_state $level: PASS in $seconds s"
        exit 0
    fi
    echo "four_state $level: FAIL (simulator exit $status), see $OUT_DIR/sim.log"
    exit 1
fi

# ---------------------------------------------------------------------------
# Verdict of the short reset
# ---------------------------------------------------------------------------
# rst_n falls and rises between two clk edges, so the run must fail, and
# every output found unknown must belong to rst_n's domain.
unknown=$(sed -n 's/^FOUR STATE X \([a-z_]*\) (\([a-z_]*\)).*/\1 \2/p' "$OUT_DIR/sim.log" | sort -u)
outputs=$(echo "$unknown" | awk 'NF { print $1 }' | tr '\n' ' ')
others=$(echo "$unknown" | awk 'NF && $2 != "rst_n"' | tr '\n' ' ')
if [ $status -ne 0 ] && [ -n "$outputs" ] && [ -z "$others" ]; then
    echo "four_state $level short_reset: PASS in $seconds s, the check failed on rst_n outputs: $outputs"
    exit 0
fi
echo "four_state $level short_reset: FAIL, simulator exit $status, unknown: ${outputs:-none}, other domains: ${others:-none}"
exit 1
