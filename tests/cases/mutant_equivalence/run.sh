#!/bin/bash
# ------------------------------------------------------------------
# run.sh  Equivalence check of the surviving mutants
# ------------------------------------------------------------------

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/cases/mutant_equivalence
OUT=${OUT:-$ROOT/build/mutant_equivalence}
SEEDS=${SEEDS:-8}
CYCLES=${CYCLES:-200000}
PROOF_SECONDS=${PROOF_SECONDS:-900}
JOBS=${JOBS:-3}

MUTANTS="survivor_99 survivor_102"
if [ "$1" = "--selftest" ]; then
    MUTANTS="planted_mac planted_gate"
    OUT=$OUT/selftest
fi

rm -rf "$OUT" && mkdir -p "$OUT" || exit 1
cd "$ROOT" || exit 1
for tool in python3 verilator sby yosys yosys-abc; do
    command -v $tool > /dev/null || { echo "mutant-equivalence: $tool not found"; exit 1; }
done
FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
ENGINE="clock_gate engine_product engine_mac engine_scaler engine_rsqrt engine_slot factorization_engine"
NETS="load tail_copy gate_enable active held main_pending mac_write mac_write_slot mac_write_dest
      scale_write scale_write_slot scale_write_dest rsqrt_write rsqrt_write_slot rsqrt_write_dest"
STIM=tests/cases/workload.stim,tests/cases/loading.stim,tests/cases/malformed.stim,tests/cases/backpressure.stim

# ------------------------------------------------------------------
# Mutated copies and lockstep builds
# ------------------------------------------------------------------
# Both slices start from all-zero flops, because Verilator would give the
# two copies of an unreset flop different random values.
start=$(date +%s)
for mutant in $MUTANTS; do
    dir=$OUT/$mutant
    python3 "$HERE/mutate.py" $mutant rtl "$dir/rtl" | tee "$dir.mutate.log" || exit 1
    sources=""
    for file in $FILES; do sources="$sources $dir/rtl/${file#rtl/}"; done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -O1 \
        --x-initial 0 --x-assign 0 --top-module lockstep_tb -Irtl -Mdir "$dir/obj" -o sim \
        tests/cases/units/ICGx1_ASAP7_75t_L.v tests/cases/four_state/kit_cells.v tb/fakeram_256x128.v \
        $FILES $sources "$HERE/lockstep_tb.sv" > "$dir/build.log" 2>&1 \
        || { tail -n 20 "$dir/build.log"; echo "mutant-equivalence: $mutant lockstep build failed"; exit 1; }
done
echo "mutant-equivalence: builds $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------
# $1 name, $2 top, $3 multiclock, then the script lines
write_sby() {
    local name=$1 top=$2 multiclock=$3
    shift 3
    {
        printf '[options]\nmode prove\nmulticlock %s\ntimeout %s\n\n' $multiclock $PROOF_SECONDS
        printf '[engines]\nabc pdr\n\n[script]\n'
        printf '%s\n' "$@"
        printf 'prep -top %s\nmemory_map\nopt -fast\ntechmap\nopt -fast\nsetundef -zero -init\n' $top
    } > "$OUT/proof_$name.sby"
}

# The engine proof takes the covariance unit's quiet start as given, so it
# is proved here too, with the kit's latch model so that its gates act.
write_sby premise covariance_quiet on \
    "read_verilog -I$ROOT/rtl $(for unit in clock_gate lag_multiplier covariance_normalizer covariance_unit; do
        printf '%s/rtl/%s.v ' "$ROOT" $unit; done)" \
    "read_verilog $ROOT/tests/cases/units/ICGx1_ASAP7_75t_L.v" \
    "read_verilog -sv -formal -I$ROOT/rtl $HERE/covariance_quiet.sv" \
    "hierarchy -top covariance_quiet" "proc" "flatten" "clk2fflogic"

for mutant in $MUTANTS; do
    connects=()
    for copy in clean mutant; do
        for net in $NETS; do connects+=("connect -set ${copy}_$net u_$copy.$net"); done
    done
    write_sby $mutant engine_miter off \
        "read_verilog -I$ROOT/rtl $(for unit in $ENGINE; do printf '%s/rtl/%s.v ' "$ROOT" $unit; done)" \
        "read_verilog -I$ROOT/rtl $(for unit in $ENGINE; do printf '%s/%s/rtl/%s.v ' "$OUT" $mutant $unit; done)" \
        "read_verilog -sv -formal -I$ROOT/rtl $HERE/engine_miter.sv" \
        "hierarchy -top engine_miter" "proc" "flatten" "${connects[@]}"
done

# At most JOBS proofs and simulations run at once, the simulations
# counting as one.
proofs=""
[ "$1" = "--selftest" ] || proofs=premise
for name in $proofs $MUTANTS; do
    while [ "$(jobs -rp | wc -l)" -ge $(( JOBS > 1 ? JOBS - 1 : 1 )) ]; do wait -n; done
    ( cd "$OUT" && /usr/bin/time -f %e -o proof_$name.seconds sby -f proof_$name.sby > proof_$name.log 2>&1 ) &
    [ $name = premise ] && wait $!
done
[ "$JOBS" -gt 1 ] || wait

# ------------------------------------------------------------------
# Lockstep simulation
# ------------------------------------------------------------------
for mutant in $MUTANTS; do
    for seed in $(seq 1 $SEEDS); do
        "$OUT/$mutant/obj/sim" +seed=$seed +cycles=$CYCLES +ready_low=$(( seed * 7 % 50 )) \
            +name=$mutant +stim=$STIM > "$OUT/$mutant/seed_$seed.log" 2>&1
        grep -h '^LOCKSTEP' "$OUT/$mutant/seed_$seed.log"
    done
done

# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------
# $1 name: PASS, FAIL, TIMEOUT, ERROR or UNKNOWN, and the time and frame
proof_result() {
    local status frame
    status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$OUT/proof_$1.log" | tail -n 1)
    frame=$(sed -n 's/.*engine_0: *\([0-9][0-9]*\) :.*/\1/p' "$OUT/proof_$1.log" | tail -n 1)
    echo "${status:-ERROR} $(tail -n 1 "$OUT/proof_$1.seconds" 2>/dev/null || echo ?) s, frame ${frame:-?}"
}

wait
failed=0
if [ -n "$proofs" ]; then
    premise=$(proof_result premise)
    echo "mutant-equivalence: premise (covariance unit quiet after reset): proof $premise"
    [ "${premise%% *}" = PASS ] || failed=1
fi

for mutant in $MUTANTS; do
    read -r runs pixels resets apart mismatches < <(cat "$OUT/$mutant"/seed_*.log | awk '
        /^LOCKSTEP .* mismatches$/ {
            sub(/^[^:]*: /, ""); split($0, part, ", ")
            runs++; pixels += part[3]; resets += part[4]; apart += part[5]; mismatches += part[6]
        }
        END { print runs + 0, pixels + 0, resets + 0, apart + 0, mismatches + 0 }')
    proof=$(proof_result $mutant)
    detail="lockstep $runs of $SEEDS seeds, $pixels pixels, $resets core resets, $apart engine cycles apart, $mismatches mismatches; proof ${proof}"

    if [ "$runs" -ne "$SEEDS" ] || [ "$pixels" -eq 0 ] || [ "$resets" -eq 0 ]; then
        verdict="ERROR (lockstep did not run)"
    elif [ "$1" = "--selftest" ]; then
        if [ "$mismatches" -gt 0 ] && [ "${proof%% *}" = FAIL ]; then verdict="NOT EQUIVALENT (as planted)"
        else verdict="MISSED"; fi
    elif [ "$mismatches" -gt 0 ] || [ "${proof%% *}" = FAIL ]; then
        verdict="NOT EQUIVALENT"
    elif [ "${proof%% *}" != PASS ]; then
        verdict="UNDECIDED"
    elif [ "$apart" -eq 0 ]; then
        verdict="UNDECIDED (mutation never at work)"
    else
        verdict="EQUIVALENT"
    fi
    echo "mutant-equivalence: $mutant: $verdict: $detail"
    case $verdict in EQUIVALENT|"NOT EQUIVALENT (as planted)") ;; *) failed=1 ;; esac
done

echo "mutant-equivalence: $(( $(date +%s) - start )) s, $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
