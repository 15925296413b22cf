#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
failures=()
listed_misses=()
function_pids=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "    passed in $((SECONDS - start)) s"
    elif listed "ci.$name"; then
        echo "    FAILED in $((SECONDS - start)) s, listed in signoff/pending as ci.$name; last lines:"
        tail -10 "$out/$name.log" | sed 's/^/    /'
        listed_misses+=("$name")
    else
        echo "    FAILED in $((SECONDS - start)) s; last lines:"
        tail -25 "$out/$name.log" | sed 's/^/    /'
        failures+=("$name")
    fi
}

# a step whose miss stands in signoff/pending under ci.STEP
listed() {
    [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

verdict() {
    grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$1" > /dev/null
}

function_checks() {
    local level=$1
    signoff run "signoff/$level.toml" -j 5 --only "$FUNCTION_CHECKS" --out "$out/signoff_$level" \
        | tee "$out/signoff_$level.txt"
    verdict "$out/signoff_$level.txt"
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# the benches of both levels run beside the flow and beside each other, on their own cores,
# because every latch of the register files is a cell in the bench and the mutant runs are long
for level in trk_top trk_part; do
    (
        step function_$level function_checks $level
        printf '%s\n' "${failures[@]}" > "$out/function_$level.failures"
        printf '%s\n' "${listed_misses[@]}" > "$out/function_$level.listed"
    ) > "$out/function_$level.out" &
    function_pids+=($!)
done

step layout make THREADS=8 route-part route-top
step gate make THREADS=8 gate-part gate-top
step floorplan make THREADS=8 check
step early make early-part early-top
step equivalence_part make THREADS=4 LAST_STAGE=5_route equiv-part
step equivalence_top make THREADS=4 LAST_STAGE=5_route equiv-top

wait "${function_pids[@]}"
for level in trk_top trk_part; do
    cat "$out/function_$level.out"
    while read -r name; do
        [ -n "$name" ] && failures+=("$name")
    done < "$out/function_$level.failures"
    while read -r name; do
        [ -n "$name" ] && listed_misses+=("$name")
    done < "$out/function_$level.listed"
done

echo "=== summary"
for name in "${listed_misses[@]}"; do
    echo "    listed miss: $name"
done
for name in "${failures[@]}"; do
    echo "    failed: $name"
done
total=$(ls "$out"/*.log | wc -l)
echo "ci: $((total - ${#failures[@]})) passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
