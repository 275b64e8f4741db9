#!/usr/bin/env bash
# ===========================================================================
# queue_depth.sh  Slice workload rates at several fetch-queue depths
# ===========================================================================
# The sign-off bench runs the default depth only, because it may not
# override parameters. This script runs the same bench once per depth, with
# the depth given to the bench as a define. SIMULATE is the simulator
# command of tools/tools.mk, which make passes in.
set -euo pipefail
cd "$(dirname "$0")/.."

: "${SIMULATE:?run this script through make queue-depth, which sets SIMULATE}"
depths=(${DEPTHS:-4 8 12})
out=build/queue_depth
mkdir -p "$out"

# Sources as the slice's design description lists them, with the macro models
python3 - > "$out/files.f" <<'EOF'
import json
design = json.load(open("designs/smp_slice.json"))
models = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/INVx1_ASAP7_75t_R.sv", "tb/models/AO22x1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
print("\n".join(models + design["files"] + design["bench"]["files"]))
EOF

status=0
printf '%-6s  %-18s  %-18s  %s\n' depth steady_rate_milli refill_rate_milli verdict
for depth in "${depths[@]}"; do
    log="$out/depth_$depth.log"
    $SIMULATE -f "$out/files.f" --top smp_slice_tb --timescale 1ns/1ps \
        -DSMP_SLICE_FETCH_QUEUE_DEPTH="$depth" +test=workload +period_ns=1 > "$log" 2>&1 || true

    steady=$(awk '$1 == "FIGURE" && $2 == "steady_rate_milli" { print $3 }' "$log")
    refill=$(awk '$1 == "FIGURE" && $2 == "refill_rate_milli" { print $3 }' "$log")
    verdict=pass
    if ! grep -qx "BENCH PASS" "$log"; then
        verdict="bench failed, see $log"
    elif [ "${steady:-0}" -lt 1000 ] || [ "${refill:-0}" -lt 800 ]; then
        verdict="below target"
    fi
    [ "$verdict" = pass ] || status=1
    printf '%-6s  %-18s  %-18s  %s\n' "$depth" "${steady:-none}" "${refill:-none}" "$verdict"
done
exit $status
