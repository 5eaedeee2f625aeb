#!/usr/bin/env bash
# Runs every CI step, independent steps side by side, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
jobs=${CI_JOBS:-$(nproc)}
steps=()

# One step: its log, exit status and run time go to build/ci.
run_step() {
    local name=$1; shift
    local file=$out/${name//\//_}
    local start=$SECONDS
    "$@" >"$file.log" 2>&1
    echo $? >"$file.rc"
    echo $((SECONDS - start)) >"$file.time"
}

wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
}

start_step() {
    steps+=("$1")
    wait_for_slot
    run_step "$@" &
}

# TOOLS
for tool in yosys nextpnr-ecp5 iverilog verilator python3 make; do
    steps+=("tool/$tool")
    run_step "tool/$tool" command -v "$tool"
done

# SYNTHESIS AND PACKING, the longest step, first
steps+=(synth pack)
( run_step synth bash scripts/synth.sh
  if [ "$(cat $out/synth.rc)" = 0 ]; then
      run_step pack bash scripts/pack.sh
  else
      echo "not run: synthesis failed" >"$out/pack.log"; echo 1 >"$out/pack.rc"; echo 0 >"$out/pack.time"
  fi ) &
synth_job=$!

# LINT AND CONSTRAINTS
start_step lint bash scripts/lint.sh
start_step constraints bash scripts/check_constraints.sh
start_step constraints/bad-table-rejected bash -c \
    'python3 scripts/gen_pins.py tests/cases/pins_bad.csv > build/ci/pins_bad.out 2>&1; [ $? -ne 0 ] && grep -q "FAIL, 10 errors" build/ci/pins_bad.out'
start_step constraints/clocks python3 tests/scripts/test_gen_pins.py

# DOCUMENTS
start_step docs python3 scripts/check_docs.py

# REFERENCE MODEL
start_step ref python3 -m unittest discover -s tests/ref -t .

# PLACE-AND-ROUTE SUMMARY AND RELEASE RULE, on committed reports with planted misses
start_step pnr-summary python3 tests/scripts/test_pnr_summary.py
start_step pnr-release python3 tests/scripts/test_pnr_release.py

# FLOORPLAN, which must refuse a design without the tracker's blocks
start_step floorplan/bad-design-rejected bash -c \
    'yosys -q -p "read_verilog tests/cases/pnr_summary_globals/top.v; synth_ecp5 -top top -json build/ci/floorplan_bad.json" &&
     nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/ci/floorplan_bad.json \
         --run scripts/floorplan_check.py --log build/ci/floorplan_bad.log >build/ci/floorplan_bad.err 2>&1;
     [ $? -ne 0 ] && grep -q "floorplan fixed 0 tracker blocks" build/ci/floorplan_bad.err'

# UNIT TESTS, BOTH WRAPPER FORMS
# The two forms of one unit run one after the other, because some units compare the
# forms' results in each other's build folders.
unit_forms() {
    local dir=$1 unit=$2
    run_step "unit/$unit/asic" make -C "$dir" test FORM=asic
    run_step "unit/$unit/fpga" make -C "$dir" test FORM=fpga
}

for dir in tb/unit/*/; do
    unit=$(basename "$dir")
    [ -f "$dir/Makefile" ] || continue
    steps+=("unit/$unit/asic" "unit/$unit/fpga")
    wait_for_slot
    unit_forms "$dir" "$unit" &
done

# TOP LEVEL, BOTH WRAPPER FORMS
if [ -f tb/top/Makefile ]; then
    for form in asic fpga; do
        start_step "top/$form" make -C tb/top test FORM=$form
    done
    # The planted faults of the newer top-level checks reuse the asic build, so they
    # wait for it
    steps+=("top/plants")
    ( while [ ! -f "$out/top_asic.rc" ]; do sleep 5; done
      run_step "top/plants" make -C tb/top plants FORM=asic ) &
fi

# PLANTED FAULTS
start_step mutate python3 scripts/mutate.py run

wait
wait $synth_job 2>/dev/null

# SUMMARY
passed=0
failed=0
for name in "${steps[@]}"; do
    file=$out/${name//\//_}
    rc=$(cat "$file.rc" 2>/dev/null || echo missing)
    time=$(cat "$file.time" 2>/dev/null || echo 0)
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        printf 'PASS %-34s %4ds\n' "$name" "$time"
    else
        failed=$((failed + 1))
        printf 'FAIL %-34s %4ds  (exit %s, log %s.log)\n' "$name" "$time" "$rc" "$file"
        tail -n 25 "$file.log" 2>/dev/null | sed 's/^/    | /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
