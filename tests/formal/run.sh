#!/bin/sh
set -u

cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${OUT:-build/formal}
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

PROOFS="scheduler_remaining input_waiting mixer_subband input_full post_sum_gate broadcast_swap_reset crossing_full packer_position crossing_replay"
COUNT=$(echo $PROOFS | wc -w)

for tool in python3 sby yosys yosys-smtbmc yices-smt2 yosys-abc; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "formal: $tool not found"
        echo "formal: 0 passed, $COUNT failed"
        exit 1
    fi
done

# mutated copies, each named after its proof's mutant module
for entry in scheduler_remaining:sbf_scheduler_mutant input_waiting:sbf_input_mutant \
        input_full:sbf_input_full_mutant post_sum_gate:sbf_post_mutant \
        broadcast_swap_reset:sbf_broadcast_mutant crossing_full:sbf_crossing_fifo_mutant \
        packer_position:sbf_packer_mutant; do
    if ! python3 tests/formal/mutate.py "${entry%%:*}" "$OUT/${entry#*:}.sv"; then
        echo "formal: 0 passed, $COUNT failed"
        exit 1
    fi
done

passed=0
failed=0
for proof in $PROOFS; do
    sed -e "s#@ROOT@#$ROOT#g" -e "s#@OUT@#$OUT#g" "tests/formal/$proof.sby" > "$OUT/$proof.sby"
    start=$(date +%s)

    # the control tasks expect a failure, so sby returns 0 only when every task met its expectation
    if (cd "$OUT" && timeout 1800 sby -f --sequential -j 1 "$proof.sby" > "$proof.log" 2>&1); then
        echo "$proof: PASS, $(( $(date +%s) - start )) s"
        passed=$((passed + 1))
    else
        grep "DONE" "$OUT/$proof.log"
        echo "$proof: FAIL, $(( $(date +%s) - start )) s (see $OUT/$proof.log)"
        failed=$((failed + 1))
    fi
done

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
