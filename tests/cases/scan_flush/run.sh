#!/bin/bash
# ------------------------------------------------------------------
# run.sh  Scan flush simulation of a placed or final netlist
# ------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/cases/scan_flush
KIT_DIR=${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
OUT=${OUT:-$ROOT/build/scanflush}
SIM_TIMEOUT=${SIM_TIMEOUT:-3600}
PYTHON=${PYTHON:-python3}

MODE=flush
if [ "${1:-}" = "--selftest" ]; then
    MODE=selftest
    shift
fi
NETLIST=${1:-${NETLIST:-$ROOT/build/mvbf_slice/6_final.v}}
CHAINS=${2:-${CHAINS:-$ROOT/build/mvbf_slice/scan_chains.txt}}

fail() {
    echo "SCAN FLUSH FAIL: $*"
    exit 1
}

for tool in iverilog vvp "$PYTHON" timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$NETLIST" "$CHAINS" "$KIT_DIR/verilog/stdcell" "$ROOT/tb/fakeram_256x128.v"; do
    [ -e "$file" ] || fail "missing $file"
done

# Shift long enough for the longest chain and the whole pattern
longest=$(awk '$1 == "chain" { if ($5 > max) max = $5 } END { print max + 0 }' "$CHAINS")
[ "$longest" -gt 0 ] || fail "no chain lengths in $CHAINS"
CYCLES=$((longest + 256))

# ------------------------------------------------------------------
# Simulation of one netlist into a folder
# ------------------------------------------------------------------
simulate() {
    local netlist=$1 dir=$2
    mkdir -p "$dir"
    if ! iverilog -g2012 -s tb_scan_flush -o "$dir/flush.vvp" \
            "$HERE/tb_scan_flush.v" "$OUT/$MODE/cells.v" "$ROOT/tb/fakeram_256x128.v" "$netlist" \
            > "$dir/build.log" 2>&1; then
        tail -n 20 "$dir/build.log"
        echo "SCAN FLUSH FAIL: compile error ($dir/build.log)"
        return 1
    fi
    rm -f "$dir/trace.txt"
    timeout "$SIM_TIMEOUT" vvp -n "$dir/flush.vvp" +cycles=$CYCLES +trace="$dir/trace.txt" \
        > "$dir/sim.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q '^tb_scan_flush: .* shift cycles traced' "$dir/sim.log"; then
        tail -n 20 "$dir/sim.log"
        echo "SCAN FLUSH FAIL: simulation ended without its trace (exit $status, $dir/sim.log)"
        return 1
    fi
}

check() {
    "$PYTHON" "$HERE/check_flush.py" --netlist "$1" --chains "$2" --trace "$3"
}

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
start=$(date +%s)
mkdir -p "$OUT/$MODE"
"$PYTHON" "$HERE/cell_models.py" --netlist "$NETLIST" --kit "$KIT_DIR/verilog/stdcell" \
    --extern fakeram_256x128 --out "$OUT/$MODE/cells.v" || fail "no cell models"

# ------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------
if [ "$MODE" = flush ]; then
    echo "scan_flush: $NETLIST, $CHAINS, $CYCLES shift cycles"
    simulate "$NETLIST" "$OUT/flush" || exit 1
    check "$NETLIST" "$CHAINS" "$OUT/flush/trace.txt" | tee "$OUT/flush/result.txt"
    status=${PIPESTATUS[0]}
    echo "scan_flush: $(( $(date +%s) - start )) s"
    exit $status
fi

# ------------------------------------------------------------------
# Self test
# ------------------------------------------------------------------
SELF=$OUT/selftest

# Chain list with chain 3 one flop short
awk '$1 == "chain" { chain = $2; if (chain == 3) $5 = $5 - 1 }
     chain == 3 && $1 == "flop" && !dropped { dropped = 1; next }
     { print }' "$CHAINS" > "$SELF/short_chains.txt"

# Netlist with the scan inputs of the 500th flops of chains 0 and 1 swapped
# and that of chain 2 left open
pick() {
    awk -v chain="$1" '$1 == "chain" { current = $2; count = 0; next }
        current == chain && $1 == "flop" && ++count == 500 { print $2; exit }' "$CHAINS"
}
first=$(pick 0)
second=$(pick 1)
open=$(pick 2)
[ -n "$first" ] && [ -n "$second" ] && [ -n "$open" ] || fail "selftest: a chain holds fewer than 500 flops"
mutate_scan_inputs='
    function instance_of(line,   fields) {
        split(line, fields, " ")
        name = fields[2]
        sub(/^\\/, "", name)
        return name
    }
    /^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ { current = instance_of($0) }
    FNR == NR {
        if ((current == a || current == b) && match($0, /\.SI\([^)]*\)/))
            pin[current] = substr($0, RSTART, RLENGTH)
        next
    }
    (current == a || current == b || current == c) && match($0, /\.SI\([^)]*\)/) {
        if (current == c)
            replacement = ".SI()"
        else
            replacement = (current == a) ? pin[b] : pin[a]
        $0 = substr($0, 1, RSTART - 1) replacement substr($0, RSTART + RLENGTH)
    }
    { print }
'
awk -v a="$first" -v b="$second" -v c="$open" "$mutate_scan_inputs" "$NETLIST" "$NETLIST" \
    > "$SELF/swapped.v"
changed=$(diff "$NETLIST" "$SELF/swapped.v" | grep -c '^>')
[ "$changed" -eq 3 ] || fail "selftest: the edit changed $changed lines, 3 expected"
echo "scan_flush selftest: scan inputs of $first and $second swapped, $open left open"

# Both simulations at once
simulate "$NETLIST" "$SELF/good" & good=$!
simulate "$SELF/swapped.v" "$SELF/swapped" & swapped=$!
wait $good || fail "selftest: the good netlist did not simulate"
wait $swapped || fail "selftest: the swapped netlist did not simulate"

# Every bad case must fail and the good one pass
result=0
expect() {
    local want=$1 label=$2; shift 2
    echo "--- $label (expected $want)"
    "$@"
    local status=$?
    if { [ "$want" = PASS ] && [ $status -ne 0 ]; } || { [ "$want" = FAIL ] && [ $status -eq 0 ]; }; then
        echo "scan_flush selftest: $label did not $(echo "$want" | tr A-Z a-z)"
        result=1
    fi
}
expect PASS "good netlist, good chain list" check "$NETLIST" "$CHAINS" "$SELF/good/trace.txt"
expect FAIL "chain 3 listed one flop short" check "$NETLIST" "$SELF/short_chains.txt" "$SELF/good/trace.txt"
expect FAIL "scan inputs swapped and one open" check "$SELF/swapped.v" "$CHAINS" "$SELF/swapped/trace.txt"
expect FAIL "missing trace" check "$NETLIST" "$CHAINS" "$SELF/missing/trace.txt"

echo "scan_flush: $(( $(date +%s) - start )) s"
if [ $result -ne 0 ]; then
    echo "SELFTEST FAIL: the flush check missed a bad input"
    exit 1
fi
echo "SELFTEST PASS: the flush check failed on every bad input"
