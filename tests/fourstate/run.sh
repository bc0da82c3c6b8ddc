#!/bin/sh
# four-state runs of the top's netlist, plusargs are passed to every run
set -u

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
NETLIST=${NETLIST:-build/sbf_top/6_final.v}
ANTENNA_NETLIST=${ANTENNA_NETLIST:-}
OUT=${OUT:-build/fourstate}
BENCHES=${BENCHES:-"clamp reset"}
TIMEOUT=${TIMEOUT:-900}

count=$(echo $BENCHES | wc -w)
give_up() {
    echo "fourstate: $*"
    echo "fourstate: 0 passed, $count failed"
    exit 1
}

for tool in iverilog vvp yosys; do
    command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
[ -f "$NETLIST" ] || give_up "$NETLIST is missing"
[ -z "$ANTENNA_NETLIST" ] || [ -f "$ANTENNA_NETLIST" ] || give_up "$ANTENNA_NETLIST is missing"
[ -d "$CELLS" ] || give_up "no cell models under $CELLS"
mkdir -p "$OUT"

# The kit has models for the RVT cells only, which share the function of the LVT and SLVT
# cells. Filler, tap and decap cells have no ports and are dropped, because a routed netlist
# holds many more of them than logic cells. A physical cell written over several lines stays
# and fails the compile, since no model defines it.
netlist_copy() {
    sed -E -e 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' \
        -e '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_R +[^ ]+ +\(\); *$/d' "$1" > "$2"
    echo "fourstate: $1, $(grep -c '^ *[A-Za-z0-9]*_ASAP7_75t_R ' "$2") cells," \
        "$(grep -cE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_S?[LR] ' "$1") physical cells dropped"
}
netlist_copy "$NETLIST" "$OUT/sbf_top.v"

# Icarus cannot elaborate the partition's SystemVerilog, so Yosys writes the RTL, or the
# memory models beside a partition netlist, as plain Verilog after proc, with no optimization
# or mapping.
if [ -n "$ANTENNA_NETLIST" ]; then
    netlist_copy "$ANTENNA_NETLIST" "$OUT/sbf_antenna_cells.v"
    if ! yosys -q -l "$OUT/macros.log" -p "read_slang --ignore-assertions rtl/macros/*.sv; \
            proc; opt_clean; write_verilog -noattr $OUT/macros.v" > /dev/null; then
        give_up "the macro models did not elaborate, see $OUT/macros.log"
    fi
    partition="$OUT/sbf_antenna_cells.v $OUT/macros.v"
else
    cat > "$OUT/clock_gate_stub.v" <<'STUB'
(* blackbox *)
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
endmodule
STUB
    if ! yosys -q -l "$OUT/sbf_antenna.log" -p "read_verilog -lib $OUT/clock_gate_stub.v; \
            read_slang --top sbf_antenna --ignore-assertions rtl/common/*.sv rtl/antenna/*.sv rtl/macros/*.sv; \
            proc; bwmuxmap; opt_clean; write_verilog -noattr $OUT/sbf_antenna_lvt.v" > /dev/null; then
        give_up "the partition RTL did not elaborate, see $OUT/sbf_antenna.log"
    fi
    sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$OUT/sbf_antenna_lvt.v" > "$OUT/sbf_antenna.v"
    partition="$OUT/sbf_antenna.v"
fi

# combinational cells from the kit, sequential ones from tests/fourstate/sequential.v unless
# SEQUENTIAL=kit asks for the kit's own
case ${SEQUENTIAL:-own} in
    own) cells="tests/fourstate/sequential.v $(ls "$CELLS"/asap7sc7p5t_*.v | grep -v _SEQ_)" ;;
    kit) cells=$(ls "$CELLS"/asap7sc7p5t_*.v) ;;
    *) give_up "SEQUENTIAL must be own or kit" ;;
esac

passed=0
failed=0
for bench in $BENCHES; do
    log=$OUT/$bench.log
    start=$(date +%s)
    if ! iverilog -g2012 -o "$OUT/$bench.vvp" -s "${bench}_tb" "tests/fourstate/${bench}_tb.sv" \
            "$OUT/sbf_top.v" $partition $cells > "$OUT/$bench.compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$OUT/$bench.compile.log" | head -20
        echo "$bench: FAIL (compile)"
        failed=$((failed + 1))
        continue
    fi
    compiled=$(date +%s)
    timeout "$TIMEOUT" vvp -n "$OUT/$bench.vvp" "$@" > "$log" 2>&1
    status=$?
    echo "$bench: compile $((compiled - start)) s, run $(($(date +%s) - compiled)) s" >> "$log"
    grep "^error\|^$bench:" "$log"
    if [ $status -ne 0 ]; then
        echo "$bench: FAIL (vvp exit status $status, see $log)"
        failed=$((failed + 1))
    elif grep -q "^$bench: PASS" "$log"; then
        passed=$((passed + 1))
    else
        grep -q "^$bench: \(PASS\|FAIL\)" "$log" || echo "$bench: FAIL (no verdict, see $log)"
        failed=$((failed + 1))
    fi
done

echo "fourstate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
