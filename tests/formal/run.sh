#!/bin/sh
set -u

cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${OUT:-build/formal}
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

if ! python3 tests/formal/mutate.py scheduler_remaining "$OUT/sbf_scheduler_mutant.sv" ||
        ! python3 tests/formal/mutate.py input_waiting "$OUT/sbf_input_mutant.sv"; then
    echo "formal: 0 passed, 3 failed"
    exit 1
fi

passed=0
failed=0
for proof in scheduler_remaining input_waiting mixer_subband; do
    sed -e "s#@ROOT@#$ROOT#g" -e "s#@OUT@#$OUT#g" "tests/formal/$proof.sby" > "$OUT/$proof.sby"

    # the control tasks expect a failure, so sby returns 0 only when every task met its expectation
    if (cd "$OUT" && timeout 1800 sby -f --sequential -j 1 "$proof.sby" > "$proof.log" 2>&1); then
        echo "$proof: PASS"
        passed=$((passed + 1))
    else
        grep "DONE" "$OUT/$proof.log"
        echo "$proof: FAIL (see $OUT/$proof.log)"
        failed=$((failed + 1))
    fi
done

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
