#!/bin/bash
# ------------------------------------------------------------------
# run.sh  Block timing model against the flat final layout
# ------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/cases/timing_model
OUT=${OUT:-$ROOT/build/timing_model}
FLAT_DIR=${FLAT_DIR:-$OUT/flat}
PLATFORM_DIR=${PLATFORM_DIR:-$ROOT/build/platform/asap7_m7}
STA=${STA:-sta}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-4}
JOBS=${JOBS:-2}
STA_TIMEOUT=${STA_TIMEOUT:-1800}
CORNERS=${CORNERS:-ss ff}
MODES=${MODES:-func shift}

# Tolerance of every compared figure: TOLERANCE_PS plus TOLERANCE_PCT of
# the flat path's data arrival (Timing Model Check, section 2)
TOLERANCE_PS=${TOLERANCE_PS:-3}
TOLERANCE_PCT=${TOLERANCE_PCT:-2}

RUN=check
if [ "${1:-}" = "--selftest" ]; then
    RUN=selftest
    shift
fi
LIB_DIR=${1:-$ROOT/build/mvbf_slice/views}
NETLIST=${2:-$ROOT/build/mvbf_slice/6_final.v}
SPEF=${3:-$ROOT/build/mvbf_slice/6_final.spef}
if [ "$RUN" = selftest ]; then
    CORNERS=${SELFTEST_CORNER:-ss}
    MODES=${SELFTEST_MODE:-func}
fi

fail() {
    echo "TIMING MODEL FAIL: $*"
    exit 1
}

for tool in "$STA" "$PYTHON" timeout sha1sum; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$NETLIST" "$SPEF"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# ------------------------------------------------------------------
# Inputs by corner and mode
# ------------------------------------------------------------------
# Kit views of one corner, as the flow's SLOW/FAST/TYPICAL_LIB_FILES. The
# sequential views are the flow's copies whose clock gates pass the clock
# with scan_en at 1, as the models were written with.
kit_libs() {
    local corner=${1^^} group vt file
    for vt in LVT RVT SLVT; do
        for group in NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                clock_gate/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib; do
            file=$PLATFORM_DIR/lib/$group
            [ -r "$file" ] || return 1
            echo -n "$file "
        done
    done
    file=$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib
    [ -r "$file" ] || return 1
    echo "$file"
}

model_lib() {
    echo "$LIB_DIR/mvbf_slice_$2_$1.lib"
}

# Early copy of a model, read for hold
early_lib() {
    echo "$LIB_DIR/mvbf_slice_$2_$1_min.lib"
}

for corner in $CORNERS; do
    kit_libs "$corner" >/dev/null || fail "kit views of corner $corner missing under $PLATFORM_DIR"
    for mode in $MODES; do
        for file in "$(model_lib "$corner" "$mode")" "$(early_lib "$corner" "$mode")"; do
            [ -r "$file" ] || fail "cannot read $file"
        done
    done
done

start=$(date +%s)
mkdir -p "$OUT/$RUN"

# ------------------------------------------------------------------
# Wrappers
# ------------------------------------------------------------------
for mode in $MODES; do
    "$PYTHON" "$HERE/make_wrapper.py" --netlist "$NETLIST" --spef "$SPEF" --mode "$mode" \
        --verilog "$OUT/$RUN/wrapper_$mode.v" --ports "$OUT/$RUN/ports_$mode.tsv" \
        --wrapper-spef "$OUT/$RUN/wrapper_$mode.spef" --nets "$OUT/$RUN/nets_$mode.tsv" \
        || fail "no wrapper for mode $mode"
done

# $1 view, $2 corner, $3 mode, $4 result, $5 model library, $6 its early copy
time_wrapper() {
    local log=${4%.txt}.log
    rm -f "$4"
    TM_VIEW=$1 TM_MODE=$3 TM_LIBS="$(kit_libs "$2")" TM_WRAPPER=$OUT/$RUN/wrapper_$3.v \
        TM_PORTS=$OUT/$RUN/ports_$3.tsv TM_RESULT=$4 TM_MODEL_LIB=${5:-} TM_MODEL_MIN_LIB=${6:-} \
        TM_NETLIST=$NETLIST TM_SPEF=$SPEF TM_WRAPPER_SPEF=${TM_WRAPPER_SPEF:-$OUT/$RUN/wrapper_$3.spef} TM_NETS=$OUT/$RUN/nets_$3.tsv \
        timeout "$STA_TIMEOUT" "$STA" -no_init -no_splash -threads "$THREADS" -exit \
        "$HERE/time_wrapper.tcl" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -s "$4" ]; then
        grep -v '^Warning' "$log" | tail -n 5
        echo "timing_model: $1 $2 $3 ended without its result (exit $status, $log)"
        return 1
    fi
    grep '^time_wrapper:' "$log"
}

# ------------------------------------------------------------------
# Flat runs
# ------------------------------------------------------------------
# A flat result is reused while the netlist, SPEF, kit views, wrapper
# and script it came from are unchanged.
flat_key() {
    { stat -c '%n %s %Y' "$NETLIST" "$SPEF" $(kit_libs "$1")
      cat "$OUT/$RUN/wrapper_$2.v" "$OUT/$RUN/wrapper_$2.spef" "$OUT/$RUN/ports_$2.tsv" "$OUT/$RUN/nets_$2.tsv" \
          "$HERE/time_wrapper.tcl"; } \
        | sha1sum | cut -c1-16
}

mkdir -p "$FLAT_DIR"
pids=()
for corner in $CORNERS; do
    for mode in $MODES; do
        result=$FLAT_DIR/${corner}_$mode.txt
        key=$(flat_key "$corner" "$mode")
        if [ -s "$result" ] && [ "$(cat "$result.key" 2>/dev/null)" = "$key" ]; then
            echo "timing_model: flat $corner $mode up to date ($key)"
            continue
        fi
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            wait -n
        done
        echo "timing_model: flat $corner $mode running"
        ( rm -f "$result.key"
          time_wrapper flat "$corner" "$mode" "$result" && echo "$key" > "$result.key" ) &
        pids+=($!)
    done
done
flat_failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || flat_failed=1
done
[ $flat_failed -eq 0 ] || fail "a flat run failed"
echo "timing_model: flat runs done, $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------
# Model runs and comparison
# ------------------------------------------------------------------
# $1 corner, $2 mode, $3 model library, $4 label, $5 early copy (the views' own if not given)
judge() {
    local name=$1_$2_$4 early=${5:-$(early_lib "$1" "$2")}
    echo "timing_model: model $3, early copy $early"
    time_wrapper model "$1" "$2" "$OUT/$RUN/model_$name.txt" "$3" "$early" || return 1
    "$PYTHON" "$HERE/compare.py" --ports "$OUT/$RUN/ports_$2.tsv" --flat "$FLAT_DIR/$1_$2.txt" \
        --model "$OUT/$RUN/model_$name.txt" --label "$1 $2 $4" \
        --tolerance-ps "$TOLERANCE_PS" --tolerance-pct "$TOLERANCE_PCT" --table "$OUT/$RUN/compare_$name.txt"
}

if [ "$RUN" = check ]; then
    result=0
    for corner in $CORNERS; do
        for mode in $MODES; do
            judge "$corner" "$mode" "$(model_lib "$corner" "$mode")" views || result=1
        done
    done
    echo "timing_model: $(( $(date +%s) - start )) s"
    if [ $result -ne 0 ]; then
        echo "TIMING MODEL FAIL: a model disagrees with the layout or could not be judged (tables in $OUT/check)"
        exit 1
    fi
    echo "TIMING MODEL PASS: every model within ${TOLERANCE_PS} ps + ${TOLERANCE_PCT}% of the layout ($CORNERS; $MODES)"
    exit 0
fi

# ------------------------------------------------------------------
# Self test
# ------------------------------------------------------------------
# Planted faults in copies of one model: a setup arc removed, one output's
# clock-to-output moved 30 ps, a port removed, and a cut-off file. The
# early copy is replaced by the late model once, and left out once.
corner=$CORNERS
mode=$MODES
real=$(model_lib "$corner" "$mode")
SELF=$OUT/selftest
plant() {
    local name=$1; shift
    "$PYTHON" "$HERE/plant_fault.py" --lib "$real" --out "$SELF/$name.lib" "$@" \
        || fail "selftest: could not plant $name"
}
plant no_arc --remove-arc s_axis_tvalid setup_rising
plant moved_delay --shift-delay m_axis_tvalid rising_edge 30
plant no_port --remove-pin cfg_we
plant cut_off --truncate
sed '0,/^library (/s/^library (\([^)]*\))/library (\1_late)/' "$real" > "$SELF/late_early.lib" \
    && grep -q '^library ([^)]*_late)' "$SELF/late_early.lib" || fail "selftest: could not plant late_early"

# A planted case must fail with its own finding, not only fail
result=0
expect() {
    local want=$1 label=$2 lib=$3 finding=${4:-} early=${5:-} output status table
    echo "--- $label (expected $want${finding:+: $finding})"
    output=$(judge "$corner" "$mode" "$lib" "$label" "$early" 2>&1)
    status=$?
    table=$OUT/$RUN/compare_${corner}_${mode}_$label.txt
    echo "$output" | grep -v -e ': FAIL ' -e 'ended without' | head -n 6
    if [ -n "$finding" ]; then
        { echo "$output"; cat "$table" 2>/dev/null; } | grep -F -m 1 -- "$finding" || status=0
    fi
    if { [ "$want" = PASS ] && [ $status -ne 0 ]; } || { [ "$want" = FAIL ] && [ $status -eq 0 ]; }; then
        echo "timing_model selftest: $label did not $(echo "$want" | tr A-Z a-z) as planted"
        result=1
    fi
}
rm -f "$SELF"/compare_*.txt "$SELF/missing.lib" "$SELF/missing_min.lib"
expect FAIL no_arc "$SELF/no_arc.lib" "s_axis_tvalid setup: missing arc"
expect FAIL moved_delay "$SELF/moved_delay.lib" "m_axis_tvalid setup: figure"
expect FAIL no_port "$SELF/no_port.lib" "cfg_we: port missing from the model"
expect FAIL cut_off "$SELF/cut_off.lib" "model $corner $mode ended without its result"
expect FAIL missing_file "$SELF/missing.lib" "model $corner $mode ended without its result"
expect FAIL late_early "$real" "s_axis_tready hold: figure" "$SELF/late_early.lib"
expect FAIL no_early "$real" "model $corner $mode ended without its result" "$SELF/missing_min.lib"
expect PASS real "$real"

# The flat run must refuse a wrapper SPEF that leaves out a port net (here
# the clock port net, which the check once lumped).
echo "--- no_clock_net (expected FAIL: clock net core_clk)"
awk '/^\*D_NET core_clk /{skip = 1} !skip {print} skip && /^\*END/{skip = 0}' \
    "$OUT/$RUN/wrapper_$mode.spef" > "$SELF/no_clock_net.spef"
if cmp -s "$OUT/$RUN/wrapper_$mode.spef" "$SELF/no_clock_net.spef"; then
    fail "selftest: could not plant no_clock_net"
fi
if TM_WRAPPER_SPEF=$SELF/no_clock_net.spef time_wrapper flat "$corner" "$mode" "$SELF/flat_no_clock_net.txt"; then
    echo "timing_model selftest: no_clock_net did not fail as planted"
    result=1
elif ! grep -m 1 -e 'time_wrapper: clock net core_clk' "$SELF/flat_no_clock_net.log"; then
    echo "timing_model selftest: no_clock_net failed for another reason"
    result=1
fi

echo "timing_model: $(( $(date +%s) - start )) s"
if [ $result -ne 0 ]; then
    echo "SELFTEST FAIL: the timing model check missed a planted fault or failed the real model"
    exit 1
fi
echo "SELFTEST PASS: the timing model check failed on every planted fault and passed the real model"
