#!/bin/sh
# ------------------------------------------------------------------
# run.sh  Layout measures against planted faults
# ------------------------------------------------------------------

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/cases/layout_checks
OPENROAD=${OPENROAD:-openroad}
OUT=${OUT:-$ROOT/build/layout_checks}
cd "$ROOT"

if [ -z "$RESULTS_DIR" ] || [ -z "$SLVT_SHARE_MAX" ]; then
    echo "LAYOUT CHECKS FAIL: flow settings not in the environment (run make layout-checks)"
    exit 1
fi
SOURCE=$RESULTS_DIR/${LAYOUT_DB:-6_final.odb}
mkdir -p "$OUT"
failed=0

# $1 folder, $2 database, $3 log
metrics() {
    RESULTS_DIR=$1 LAYOUT_DB=$2 "$OPENROAD" -no_init -no_splash -exit \
        scripts/layout_metrics.tcl > "$3" 2>&1
}

# Items that failed in a log, comma-separated
failing() {
    sed -n 's/^layout_metrics: FAIL  \(.\{22\}\).*/\1/p' "$1" | sed 's/ *$//' | paste -sd, -
}

# $1 case, $2 log
plant() {
    SOURCE_DB=$SOURCE BAD_DB=$OUT/$1.odb BAD_CASE=$1 "$OPENROAD" -no_init -no_splash -exit \
        "$HERE/bad_layout.tcl" > "$2" 2>&1
}

# $1 case, $2 items that must fail and nothing else
expect() {
    log=$OUT/$1.log
    if ! plant "$1" "$OUT/$1.plant.log"; then
        tail -n 5 "$OUT/$1.plant.log"
        echo "layout_checks: $1 could not be planted"
        failed=$((failed + 1))
        return
    fi
    metrics "$OUT" "$1.odb" "$log"
    status=$?
    rm -f "$OUT/$1.odb"
    grep '^layout_metrics: FAIL' "$log"
    seen=$(failing "$log")
    if [ -z "$2" ] && [ $status -eq 0 ]; then
        echo "layout_checks: $1 passes as planted"
    elif [ -n "$2" ] && [ $status -ne 0 ] && [ "$seen" = "$2" ]; then
        echo "layout_checks: $1 fails $2 as planted"
    else
        echo "layout_checks: $1 gives '$seen' (exit $status), expected '$2'"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------
# Source layout
# ------------------------------------------------------------------

# Every planted fault must turn a passing item into a failing one
if ! metrics "$RESULTS_DIR" "${LAYOUT_DB:-6_final.odb}" "$OUT/source.log"; then
    cat "$OUT/source.log"
    echo "LAYOUT CHECKS FAIL: $SOURCE does not pass as it is"
    exit 1
fi
grep '^layout_metrics:' "$OUT/source.log"

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

metrics "$OUT" missing.odb "$OUT/missing.log"
if [ $? -ne 0 ] && [ "$(failing "$OUT/missing.log")" = "database" ]; then
    echo "layout_checks: missing database fails"
else
    echo "layout_checks: missing database not reported"
    failed=$((failed + 1))
fi

expect property outline
expect outline utilization
expect slvt "SLVT share"
expect straps "M6 strap share,M7 strap share"

# Fill, decaps and taps in SLVT must change neither figure
expect physical ""
for item in utilization "SLVT share"; do
    if [ "$(grep "PASS  $item " "$OUT/source.log")" != "$(grep "PASS  $item " "$OUT/physical.log")" ]; then
        echo "layout_checks: fill, decaps or taps counted in $item"
        failed=$((failed + 1))
    fi
done

# ------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------

# Several minutes a rail on the full grid, so only on request
if [ "$1" = "ir" ]; then
    if plant grid "$OUT/grid.plant.log"; then
        grep '^bad_layout:' "$OUT/grid.plant.log"
        RESULTS_DIR=$OUT LAYOUT_DB=grid.odb QT_QPA_PLATFORM=offscreen "$OPENROAD" -gui -no_init \
            -no_splash -threads 4 -exit scripts/ir_estimate.tcl > "$OUT/grid.log" 2>&1
        status=$?
        rm -f "$OUT/grid.odb"
        grep '^ir_estimate: V.. worst drop' "$OUT/grid.log"
        if [ $status -ne 0 ] && grep -q 'static drop above the limit' "$OUT/grid.log" \
                && [ -s "$OUT/ir/grid/map_VDD.png" ]; then
            echo "layout_checks: grid fails the drop limit as planted, map in $OUT/ir/grid"
        else
            echo "layout_checks: grid not caught by the drop estimate (exit $status)"
            failed=$((failed + 1))
        fi
    else
        tail -n 5 "$OUT/grid.plant.log"
        echo "layout_checks: grid could not be planted"
        failed=$((failed + 1))
    fi
fi

if [ $failed -gt 0 ]; then
    echo "LAYOUT CHECKS FAIL: $failed cases"
    exit 1
fi
echo "LAYOUT CHECKS PASS"
