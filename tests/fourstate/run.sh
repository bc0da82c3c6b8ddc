#!/bin/sh
# four-state runs of the top's netlist with the partition RTL, plusargs are passed to every run
set -u

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
NETLIST=${NETLIST:-build/sbf_top/1_synth.v}
OUT=build/fourstate
BENCHES=${BENCHES:-"clamp reset"}

if [ ! -f "$NETLIST" ]; then
    echo "fourstate: $NETLIST is missing, run make synth-sbf_top first"
    echo "fourstate: 0 passed, 2 failed"
    exit 1
fi
if [ ! -d "$CELLS" ]; then
    echo "fourstate: no cell models under $CELLS"
    echo "fourstate: 0 passed, 2 failed"
    exit 1
fi
mkdir -p "$OUT"

# the kit has simulation models for the RVT cells only, which share the LVT cells' function
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$NETLIST" > "$OUT/sbf_top.v"

# Icarus cannot elaborate the partition's SystemVerilog, so Yosys writes it out as plain
# Verilog after proc, with no optimization or mapping.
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
    echo "fourstate: the partition RTL did not elaborate, see $OUT/sbf_antenna.log"
    echo "fourstate: 0 passed, 2 failed"
    exit 1
fi
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$OUT/sbf_antenna_lvt.v" > "$OUT/sbf_antenna.v"

passed=0
failed=0
for bench in $BENCHES; do
    log=$OUT/$bench.log
    if ! iverilog -g2012 -o "$OUT/$bench.vvp" -s "${bench}_tb" "tests/fourstate/${bench}_tb.sv" \
            "$OUT/sbf_top.v" "$OUT/sbf_antenna.v" "$CELLS"/asap7sc7p5t_*.v > "$OUT/$bench.compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$OUT/$bench.compile.log" | head -20
        echo "$bench: FAIL (compile)"
        failed=$((failed + 1))
        continue
    fi
    timeout 300 vvp -n "$OUT/$bench.vvp" "$@" > "$log" 2>&1
    grep "^error\|^$bench:" "$log"
    if grep -q "^$bench: PASS" "$log"; then
        passed=$((passed + 1))
    else
        grep -q "^$bench: " "$log" || echo "$bench: FAIL (no verdict, see $log)"
        failed=$((failed + 1))
    fi
done

echo "fourstate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
