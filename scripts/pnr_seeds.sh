#!/usr/bin/env bash
# The committed seed and three others, side by side (nextpnr uses one core each).
set -u
cd "$(dirname "$0")/.."
[ -n "${NETLIST:-}" ] || bash scripts/synth.sh || exit 1
out=${PNR_OUT:-build/pnr}
mkdir -p "$out"
for seed in 1 2 3 4; do
    rm -f "$out/seed$seed/summary.txt"
    bash scripts/pnr.sh "$seed" >"$out/seed$seed.out" 2>&1 &
    pids[$seed]=$!
done

for seed in 1 2 3 4; do
    wait "${pids[$seed]}"
    result[$seed]=$?
    echo "== seed $seed: scripts/pnr.sh exited ${result[$seed]}"
    cat "$out/seed$seed/summary.txt" 2>/dev/null || echo "no summary"
done

# RELEASE RULE
python3 scripts/pnr_release.py "$out" || exit 1

# The release image comes from the committed seed, so its run must also have packed.
if [ "${result[1]}" -ne 0 ]; then
    echo "the run of the committed seed failed after its summary, see $out/seed1.out"
    exit 1
fi
