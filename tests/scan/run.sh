#!/bin/sh
# run.sh LEVEL [PLUSARG...], LEVEL sbf_antenna or sbf_top, with the netlists and place logs
# in the environment (see scan.mk)
set -u

cd "$(dirname "$0")/../.."
LEVEL=${1:-}
[ $# -gt 0 ] && shift
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
THREADS=${THREADS:-3}
TIMEOUT=${TIMEOUT:-900}
OUT=${OUT:-build/scan/$LEVEL}

fail() {
    echo "scan: FAIL, $*"
    exit 1
}

case $LEVEL in
    sbf_antenna) BENCH=antenna_tb ;;
    sbf_top) BENCH=top_tb ;;
    *) fail "unknown level '$LEVEL'" ;;
esac
command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -d "$CELLS" ] || fail "no cell models under $CELLS"
ANTENNA_NETLIST=${ANTENNA_NETLIST:-}
ANTENNA_LOG=${ANTENNA_LOG:-}
TOP_NETLIST=${TOP_NETLIST:-}
TOP_LOG=${TOP_LOG:-}
inputs="$ANTENNA_NETLIST $ANTENNA_LOG"
[ "$LEVEL" = sbf_top ] && inputs="$inputs $TOP_NETLIST $TOP_LOG"
for file in $inputs; do
    [ -f "$file" ] || fail "$file is missing"
done
[ -n "$ANTENNA_NETLIST" ] && [ -n "$ANTENNA_LOG" ] || fail "ANTENNA_NETLIST and ANTENNA_LOG must be set"
[ "$LEVEL" = sbf_antenna ] || { [ -n "$TOP_NETLIST" ] && [ -n "$TOP_LOG" ]; } || fail "TOP_NETLIST and TOP_LOG must be set"
mkdir -p "$OUT"

# chain lengths as the flow stitched them
chains_of() {
    sed -n 's/^scan: chain scan_in\[\([0-9]*\)\] to scan_out\[\([0-9]*\)\] on [a-z_]*, \([0-9]*\) flops\(, .*\)\{0,1\}$/\1 \2 \3/p' "$1"
}
chains_of "$ANTENNA_LOG" > "$OUT/antenna_chains.txt"
[ "$(wc -l < "$OUT/antenna_chains.txt")" -eq 4 ] || fail "$ANTENNA_LOG does not list four chains"
plusargs=""
while read -r in_port out_port length; do
    [ "$in_port" = "$out_port" ] || fail "chain from scan_in[$in_port] ends at scan_out[$out_port]"
    if [ "$LEVEL" = sbf_antenna ]; then
        plusargs="$plusargs +length$in_port=$length"
    else
        for partition in 0 1 2 3 4 5 6 7; do
            plusargs="$plusargs +length$((4 * partition + in_port))=$length"
        done
    fi
done < "$OUT/antenna_chains.txt"
if [ "$LEVEL" = sbf_top ]; then
    chains_of "$TOP_LOG" > "$OUT/top_chains.txt"
    [ "$(wc -l < "$OUT/top_chains.txt")" -eq 3 ] || fail "$TOP_LOG does not list three chains"
    while read -r in_port out_port length; do
        [ "$in_port" = "$out_port" ] || fail "chain from scan_in[$in_port] ends at scan_out[$out_port]"
        plusargs="$plusargs +length$in_port=$length"
    done < "$OUT/top_chains.txt"
fi

# the kit has simulation models for the RVT cells only, which share the function of the others
sed 's/_ASAP7_75t_S\{0,1\}L\b/_ASAP7_75t_R/g' "$ANTENNA_NETLIST" > "$OUT/sbf_antenna.v"
sources="$OUT/sbf_antenna.v"
if [ "$LEVEL" = sbf_top ]; then
    sed 's/_ASAP7_75t_S\{0,1\}L\b/_ASAP7_75t_R/g' "$TOP_NETLIST" > "$OUT/sbf_top.v"
    sources="$sources $OUT/sbf_top.v"
fi

# The C++ is compiled without optimization, because at -Os the compile took 500 s of the 870 s
# that the top needed to build, against about 80 s for the whole top run at -O0.
echo "scan: building $BENCH, log in $OUT/build.log"
start=$(date +%s)
if ! verilator --binary --timing -j "$THREADS" --top-module "$BENCH" --Mdir "$OUT/obj" -o "$BENCH" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        tests/scan/scan_shifter.sv "tests/scan/$BENCH.sv" $sources \
        tests/scan/sequential.v rtl/macros/*.sv "$CELLS/empty.v" \
        "$CELLS"/asap7sc7p5t_AO_RVT_*.v "$CELLS"/asap7sc7p5t_OA_RVT_*.v \
        "$CELLS"/asap7sc7p5t_SIMPLE_RVT_*.v "$CELLS"/asap7sc7p5t_INVBUF_RVT_*.v \
        > "$OUT/build.log" 2>&1; then
    grep "%Error" "$OUT/build.log" | head -10
    fail "$BENCH did not build"
fi
built=$(date +%s)
echo "scan: built in $((built - start)) s"

timeout "$TIMEOUT" "$OUT/obj/$BENCH" $plusargs "$@" > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
echo "scan: ran in $(($(date +%s) - built)) s"
[ "$status" -eq 124 ] && fail "$BENCH timed out after $TIMEOUT s"
grep -q "^scan: PASS" "$OUT/run.log" && [ "$status" -eq 0 ] && exit 0
grep -q "^scan: FAIL" "$OUT/run.log" || echo "scan: FAIL, $BENCH stopped without a verdict (status $status)"
exit 1
