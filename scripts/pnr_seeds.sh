#!/usr/bin/env bash
# The committed seed and three others, side by side (nextpnr uses one core each).
set -u
cd "$(dirname "$0")/.."
[ -n "${NETLIST:-}" ] || bash scripts/synth.sh || exit 1
mkdir -p "${PNR_OUT:-build/pnr}"
for seed in 1 2 3 4; do
    bash scripts/pnr.sh "$seed" >"${PNR_OUT:-build/pnr}/seed$seed.out" 2>&1 &
done
wait
status=0
for seed in 1 2 3 4; do
    echo "== seed $seed"
    cat "${PNR_OUT:-build/pnr}/seed$seed/summary.txt" 2>/dev/null || { echo "no summary"; status=1; }
done
grep -L ERROR "${PNR_OUT:-build/pnr}/seed1/summary.txt" >/dev/null || status=1
exit $status
