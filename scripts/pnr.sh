#!/usr/bin/env bash
# Full-device place and route of the synthesized design on one seed.
set -eu
cd "$(dirname "$0")/.."

# With --summary-only FOLDER the summary and its exit status are made again from the
# reports of an earlier run in FOLDER, without nextpnr and without packing.
if [ "${1:-}" = --summary-only ]; then
    out=${2:?--summary-only needs the folder of a run}
    status=0
    python3 scripts/pnr_summary.py "$out" >"$out/summary.txt" 2>&1 || status=1
    cat "$out/summary.txt"
    exit $status
fi

seed=${1:-1}
# NETLIST names an existing synthesized netlist to place instead of synthesizing now.
netlist=${NETLIST:-build/synth/top.json}
[ -n "${NETLIST:-}" ] || bash scripts/synth.sh
# PNR_OUT names another folder for the run, so that two netlists can be placed side by side.
out=${PNR_OUT:-build/pnr}/seed$seed
mkdir -p "$out"
rm -f "$out"/report.json "$out"/routed.json "$out"/top.config "$out"/top.bit "$out"/summary.txt
# The summary reads the release, because nextpnr logs a hold result only when it fails
nextpnr-ecp5 --version >"$out/nextpnr_version.txt" 2>&1

# A run that has not routed within PNR_TIMEOUT seconds is stopped and fails.
set +e
timeout "${PNR_TIMEOUT:-10800}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf constr/top.lpf --pre-place constr/floorplan.py \
    --placer static --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --textcfg "$out/top.config" --log "$out/pnr.log" >/dev/null 2>&1
pnr_status=$?
set -e
grep -E '^(Info|Warning|ERROR): (Max frequency|.*FAIL)' "$out/pnr.log" | tail -n 12 || true

# A failed timing run still writes its report, which the summary reads. The status is
# the summary's own, taken before its text is shown.
status=0
python3 scripts/pnr_summary.py "$out" >"$out/summary.txt" 2>&1 || status=1
cat "$out/summary.txt"
if [ -f "$out/routed.json" ]; then
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png"
fi
if [ $pnr_status -ne 0 ]; then
    echo "nextpnr exited $pnr_status"
    status=1
fi

# nextpnr writes the configuration of a routed design even when a clock misses. It is
# packed so that the image can be inspected, but the run still fails.
if [ -f "$out/top.config" ] && grep -q "^Info: Routing complete" "$out/pnr.log"; then
    ecppack --compress "$out/top.config" "$out/top.bit" && echo "bitstream packed" || status=1
else
    echo "not routed"
    status=1
fi
[ $status -eq 0 ] || echo "place and route of seed $seed failed"
exit $status
