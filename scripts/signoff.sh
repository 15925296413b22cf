#!/usr/bin/env bash
# each step runs on whatever the others gave, and the summary lists what failed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
rm -rf "$out"
mkdir -p "$out"
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "    passed in $((SECONDS - start)) s"
    else
        echo "    FAILED in $((SECONDS - start)) s; last lines:"
        tail -15 "$out/$name.log" | sed 's/^/    /'
        failures+=("$name")
    fi
}

# only SIGNOFF PASS is signed off
signoff_level() {
    signoff run "signoff/$1.toml" -j "${SIGNOFF_CORES:-8}" --record | tee "$out/signoff_$1.txt"
    grep -q '^SIGNOFF PASS' "$out/signoff_$1.txt"
}

# a release run holds the release bars, on the same layouts, in a folder of its own
release_level() {
    signoff run "signoff/$1.toml" -j "${RELEASE_CORES:-4}" --release --out "build/signoff_release/$1" \
        | tee "$out/release_$1.txt"
    grep -q '^SIGNOFF PASS' "$out/release_$1.txt"
}

step layout make THREADS=8 finish-part abstract-part finish-top
step signoff_trk_part signoff_level trk_part

# each level's release run follows its recording run, whose figures it compares, and goes
# beside the next steps
release_pids=()
release_beside() {
    (
        failures=()
        step release_$1 release_level $1
        printf '%s\n' "${failures[@]}" > "$out/release_$1.failures"
    ) > "$out/release_$1.out" &
    release_pids+=($!)
}
release_beside trk_part
step signoff_trk_top signoff_level trk_top
release_beside trk_top

# own checks on what the sign-off runs and the layout left
step scan_part make scan-part
step scan_top make scan-top
step flat_timing make THREADS=4 flat-timing
step flat_clock make THREADS=4 flat-clock
step hold_area make THREADS=4 hold-area
step utilization make THREADS=4 utilization
step ir_sum make ir-sum
step ir_report make ir-report
step reset_x make reset-x
step corr_bench make corr-bench
step array_test_rtl make array-test
step array_test_part make THREADS=4 array-test-part
step array_test_top make THREADS=4 array-test-top
step handoff make THREADS=4 handoff
step mutant_proofs make mutant-proofs

# the same checks on bad inputs, where each must fail
step own_cases make THREADS=4 own-cases

wait "${release_pids[@]}"
for level in trk_part trk_top; do
    cat "$out/release_$level.out"
    while read -r name; do
        [ -n "$name" ] && failures+=("$name")
    done < "$out/release_$level.failures"
done

echo "=== summary"
for name in "${failures[@]}"; do
    echo "    failed: $name"
done
total=$(ls "$out"/*.log | wc -l)
echo "signoff: $((total - ${#failures[@]})) passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
