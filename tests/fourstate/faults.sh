#!/bin/sh
# both benches on their bad inputs, with the netlists of run.sh; succeeds only when each fails as expected
set -u

cd "$(dirname "$0")/../.."
OUT=${OUT:-build/fourstate}/faults
caught=0
missed=0

# clamp enable forced to 0, so the unknown outputs of partitions 4 to 7 reach the merge
if env OUT="$OUT/open_clamps" BENCHES=clamp tests/fourstate/run.sh +open_clamps; then
    echo "faults: open clamps passed the clamp bench"
    missed=$((missed + 1))
elif grep -q "^clamp: unknown on edges of [0-9]*: fft_tdata [1-9]" "$OUT/open_clamps/clamp.log"; then
    echo "faults: open clamps caught, unknown fft_tdata"
    caught=$((caught + 1))
else
    echo "faults: open clamps failed without an unknown fft_tdata, see $OUT/open_clamps/clamp.log"
    missed=$((missed + 1))
fi

# only dfe_rst_n asserted, so the clk domain never leaves its unknown state
if env OUT="$OUT/keep_rst_n" BENCHES=reset tests/fourstate/run.sh +keep_rst_n; then
    echo "faults: a missing rst_n passed the reset bench"
    missed=$((missed + 1))
elif grep -q "^reset: unknown on [0-9]* of [0-9]* edges (fft_tvalid [1-9]" "$OUT/keep_rst_n/reset.log"; then
    echo "faults: missing rst_n caught, unknown fft_tvalid"
    caught=$((caught + 1))
else
    echo "faults: missing rst_n failed without an unknown fft_tvalid, see $OUT/keep_rst_n/reset.log"
    missed=$((missed + 1))
fi

echo "faults: $caught of 2 bad inputs caught"
[ "$missed" -eq 0 ]
