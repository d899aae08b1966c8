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

# Mutants in the bank unit are proved on it, the others on the engine.
MUTANTS="survivor_99 survivor_102 survivor_20"
BANK="survivor_20 planted_ce planted_early"
if [ "$1" = "--selftest" ]; then
    MUTANTS="planted_mac planted_gate planted_ce planted_early"
    OUT=$OUT/selftest
fi
in_bank() { case " $BANK " in *" $1 "*) return 0 ;; esac; return 1; }

rm -rf "$OUT" && mkdir -p "$OUT" || exit 1
cd "$ROOT" || exit 1
for tool in python3 verilator sby yosys yosys-abc yosys-smtbmc yices-smt2; do
    command -v $tool > /dev/null || { echo "mutant-equivalence: $tool not found"; exit 1; }
done
FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
ENGINE="clock_gate engine_product engine_mac engine_scaler engine_rsqrt engine_slot factorization_engine"
NETS="load tail_copy gate_enable active held main_pending mac_write mac_write_slot mac_write_dest
      scale_write scale_write_slot scale_write_dest rsqrt_write rsqrt_write_slot rsqrt_write_dest"
BANK_UNITS="clock_gate sram_256x128 bank_unit"
BANK_NETS="step_q slot_q even_word_q even_sel_q even_frac_q even_hit_q odd_word_q next_sel_q
           next_frac_q next_hit_q odd_sel_q odd_frac_q odd_hit_q rdata_q upper_q acc_q out_n_q"
MACRO_NETS="ce_in we_in addr_in wd_in word rd_out"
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
# $1 name, $2 top, $3 multiclock, $4 induction depth or pdr, then the
# script lines
write_sby() {
    local name=$1 top=$2 multiclock=$3 depth=$4
    shift 4
    {
        printf '[options]\nmode prove\nmulticlock %s\ntimeout %s\n' $multiclock $PROOF_SECONDS
        if [ $depth = pdr ]; then
            printf '\n[engines]\nabc pdr\n\n[script]\n'
        else
            printf 'depth %s\n\n[engines]\nsmtbmc yices\n\n[script]\n' $depth
        fi
        printf '%s\n' "$@"
        printf 'prep -top %s\nmemory_map\nopt -fast\n' $top

        # Yosys-smtbmc fails to write the witness of a gate-mapped model, so
        # only pdr gets the gate map.
        [ $depth = pdr ] && printf 'techmap\nopt -fast\n'
        printf 'setundef -zero -init\n'
    } > "$OUT/proof_$name.sby"
}

# The engine proof takes the covariance unit's quiet start as given, so it
# is proved here too, with the kit's latch model so that its gates act.
write_sby premise covariance_quiet on pdr \
    "read_verilog -I$ROOT/rtl $(for unit in clock_gate lag_multiplier covariance_normalizer covariance_unit; do
        printf '%s/rtl/%s.v ' "$ROOT" $unit; done)" \
    "read_verilog $ROOT/tests/cases/units/ICGx1_ASAP7_75t_L.v" \
    "read_verilog -sv -formal -I$ROOT/rtl $HERE/covariance_quiet.sv" \
    "hierarchy -top covariance_quiet" "proc" "flatten" "clk2fflogic"

for mutant in $MUTANTS; do
    in_bank $mutant && continue
    connects=()
    for copy in clean mutant; do
        for net in $NETS; do connects+=("connect -set ${copy}_$net u_$copy.$net"); done
    done
    write_sby $mutant engine_miter off pdr \
        "read_verilog -I$ROOT/rtl $(for unit in $ENGINE; do printf '%s/rtl/%s.v ' "$ROOT" $unit; done)" \
        "read_verilog -I$ROOT/rtl $(for unit in $ENGINE; do printf '%s/%s/rtl/%s.v ' "$OUT" $mutant $unit; done)" \
        "read_verilog -sv -formal -I$ROOT/rtl $HERE/engine_miter.sv" \
        "hierarchy -top engine_miter" "proc" "flatten" "${connects[@]}"
done

# The bank proof keeps the kit's latch model, since the read registers
# hold their word only through their gates. PDR did not close it in 900 s,
# so it runs as k-induction, which the read path assertions of the miter
# make inductive at 8 steps (4 clock cycles). The depth is 16 so that the
# base case reaches the planted mutants' counterexamples at steps 3 and 9.
for mutant in $MUTANTS; do
    in_bank $mutant || continue
    connects=()
    for copy in clean mutant; do
        for net in $BANK_NETS; do connects+=("connect -set ${copy}_$net u_$copy.$net"); done
        for net in $MACRO_NETS; do connects+=("connect -set ${copy}_$net u_$copy.u_sram.u_macro.$net"); done
    done
    write_sby $mutant bank_miter on 16 \
        "read_verilog -I$ROOT/rtl $(for unit in $BANK_UNITS; do printf '%s/rtl/%s.v ' "$ROOT" $unit; done)" \
        "read_verilog -I$ROOT/rtl $(for unit in $BANK_UNITS; do printf '%s/%s/rtl/%s.v ' "$OUT" $mutant $unit; done)" \
        "read_verilog $ROOT/tests/cases/units/ICGx1_ASAP7_75t_L.v" \
        "read_verilog -sv -formal -I$ROOT/rtl $HERE/bank_miter.sv" \
        "hierarchy -top bank_miter" "proc" "flatten" "${connects[@]}" "clk2fflogic"
done

# At most JOBS proofs and simulations run at once, the simulations
# counting as one. The bank proof runs its base case and induction step
# side by side, as two processes.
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
# $1 name: PASS, FAIL, TIMEOUT, ERROR or UNKNOWN, and the time, the pdr
# frame or induction depth, and the first failed assertion with its step
proof_result() {
    local status frame reach failed
    status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$OUT/proof_$1.log" | tail -n 1)
    frame=$(sed -n 's/.*engine_0: *\([0-9][0-9]*\) :.*/\1/p' "$OUT/proof_$1.log" | tail -n 1)
    reach="frame ${frame:-?}"
    grep -q '^depth' "$OUT/proof_$1.sby" && reach="depth $(sed -n 's/^depth //p' "$OUT/proof_$1.sby")"
    failed=$(sed -n 's/.*failed assertion .* at .*\/\([^/]*\.sv:[0-9]*\)\.[^ ]*\( step [0-9]*\)*$/\1\2/p' \
        "$OUT/proof_$1.log" | head -n 1)
    echo "${status:-ERROR} $(tail -n 1 "$OUT/proof_$1.seconds" 2>/dev/null || echo ?) s, $reach${failed:+, failed at $failed}"
}

wait
failed=0
if [ -n "$proofs" ]; then
    premise=$(proof_result premise)
    echo "mutant-equivalence: premise (covariance unit quiet after reset): proof $premise"
    [ "${premise%% *}" = PASS ] || failed=1
fi

for mutant in $MUTANTS; do
    read -r runs pixels resets apart enable data early mismatches < <(cat "$OUT/$mutant"/seed_*.log | awk '
        /^LOCKSTEP .* mismatches$/ {
            sub(/^[^:]*: /, ""); split($0, part, ", ")
            runs++; pixels += part[3]; resets += part[4]; apart += part[5]
            enable += part[6]; data += part[7]; early += part[8]; mismatches += part[9]
        }
        END { print runs + 0, pixels + 0, resets + 0, apart + 0, enable + 0, data + 0, early + 0, mismatches + 0 }')
    proof=$(proof_result $mutant)
    if in_bank $mutant; then
        at_work=$enable
        detail="lockstep $runs of $SEEDS seeds, $pixels pixels, $resets core resets, $enable bank 3 enable cycles apart ($data with read data apart), $apart engine cycles apart, $early early even requests, $mismatches mismatches; bank proof ${proof}"
    else
        at_work=$apart
        detail="lockstep $runs of $SEEDS seeds, $pixels pixels, $resets core resets, $apart engine cycles apart, $mismatches mismatches; proof ${proof}"
    fi

    if [ "$runs" -ne "$SEEDS" ] || [ "$pixels" -eq 0 ] || [ "$resets" -eq 0 ]; then
        verdict="ERROR (lockstep did not run)"
    elif [ "$1" = "--selftest" ]; then
        if [ "$mismatches" -gt 0 ] && [ "${proof%% *}" = FAIL ]; then verdict="NOT EQUIVALENT (as planted)"
        else verdict="MISSED"; fi
    elif [ "$mismatches" -gt 0 ] || [ "${proof%% *}" = FAIL ]; then
        verdict="NOT EQUIVALENT"
    elif [ "${proof%% *}" != PASS ]; then
        verdict="UNDECIDED"
    elif in_bank $mutant && [ "$early" -gt 0 ]; then
        verdict="UNDECIDED (the bank proof's request timing broken in lockstep)"
    elif [ "$at_work" -eq 0 ]; then
        verdict="UNDECIDED (mutation never at work)"
    else
        verdict="EQUIVALENT"
    fi
    echo "mutant-equivalence: $mutant: $verdict: $detail"
    case $verdict in EQUIVALENT|"NOT EQUIVALENT (as planted)") ;; *) failed=1 ;; esac
done

echo "mutant-equivalence: $(( $(date +%s) - start )) s, $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
