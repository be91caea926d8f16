#!/bin/bash
# Stripe starts without shots against the reference model: tests/stripe_starts/run.sh [check|selftest]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${OUT:-$root/build/stripe_starts}")
mode=${1:-check}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

case $mode in
    check | selftest) ;;
    *)
        echo "usage: tests/stripe_starts/run.sh [check|selftest]"
        exit 2
        ;;
esac
for tool in verilator python3 make; do
    command -v $tool > /dev/null || { echo "stripe_starts: $tool not found"; exit 2; }
done
[ -f "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" ] || { echo "stripe_starts: SRAM model not found under \$PDK_ROOT"; exit 2; }
mkdir -p "$out"

# Bench build on one RTL folder
build() {
    local rtl=$1
    local obj=$2
    local list="import json; print(' '.join(f.split('/')[-1] for f in json.load(open('design.json'))['files']))"
    local files
    files=$(python3 -c "$list" | tr ' ' '\n' | sed "s|^|$rtl/|" | tr '\n' ' ')
    rm -rf "$obj"
    mkdir -p "$obj"
    verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module rhc_stripe_tb -Mdir "$obj" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$root/tests/shot_stream/cells.sv" $files "$root/model/rhc_model.sv" "$here/stripe_tb.sv" \
        > "$obj/build.log" 2>&1 && [ -x "$obj/Vrhc_stripe_tb" ]
}

# Cases: clk period and what each case does
cases=(ready_high one_edge two_edges)
declare -A period=([ready_high]=8.7 [one_edge]=8.7 [two_edges]=8.7)
declare -A about=(
    [ready_high]="780 stripe starts with shot_out_ready held high after 40 deposits on separate cells, then two passes of shots over them"
    [one_edge]="734 stripe starts on single advance edges with shot_out_ready low between them, after deposits on every word of columns 0 to 47, then 96 probes"
    [two_edges]="708 stripe starts on pairs of advance edges with shot_out_ready low between them, after deposits on every word of the 64 columns, then 128 probes"
)

# One run, which returns 1 when shots differ from the model and 2 on any other failure
run() {
    local name=$1
    local case=$2
    local obj=$out/$name/obj
    local log=$out/$name/$case.log
    local start=$SECONDS
    timeout 120 "$obj/Vrhc_stripe_tb" +case=$case +period_ns=${period[$case]} > "$log" 2>&1
    local status=$?
    grep '^stripe_tb' "$log" | sed 's/^/    /'
    grep '^CHECK FAILED' "$log" | head -4 | sed 's/^/    /'
    if [ $status -eq 124 ]; then
        echo "stripe_starts: $name $case timed out"
        return 2
    fi
    if [ $status -eq 0 ] && grep -q '^stripe_tb: .* 0 errors$' "$log" && ! grep -q '^CHECK FAILED' "$log"; then
        echo "stripe_starts: $name $case PASS in $((SECONDS - start)) s"
        return 0
    fi
    if grep -q '^CHECK FAILED \[shots after the stripe starts\]' "$log" \
        && ! grep '^CHECK FAILED' "$log" | grep -qv '^CHECK FAILED \[shots after the stripe starts\]'; then
        echo "stripe_starts: $name $case: $(grep -c '^CHECK FAILED' "$log") shots differ from the model"
        return 1
    fi
    echo "stripe_starts: $name $case failed (simulator status $status, log $log)"
    return 2
}

# Mutants of the scrub window, each checked to have changed exactly one line
mutate() {
    local name=$1
    local edit=$2
    rm -rf "$out/$name/rtl"
    mkdir -p "$out/$name"
    cp -r rtl "$out/$name/rtl"
    sed -i "$edit" "$out/$name/rtl/rhc_scrub_window.sv"
    local changed
    changed=$(diff rtl/rhc_scrub_window.sv "$out/$name/rtl/rhc_scrub_window.sv" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "stripe_starts: selftest could not make the mutant $name ($changed lines changed)"
        exit 2
    fi
}

declare -A change=(
    [shot_only_window]="scrub window opens on shots alone"
    [unheld_start]="a pending stripe start runs at the next advance edge whatever the scrub window's count"
)
declare -A catches=([shot_only_window]="ready_high" [unheld_start]="one_edge two_edges")
builds=(good)
if [ "$mode" = selftest ]; then
    mutate shot_only_window 's/assign time_step    = record_valid | (stripe_pending & step_allowed);/assign time_step    = record_valid;/'
    mutate unheld_start "s/assign step_allowed = scrub_credit <= 3'd1;/assign step_allowed = 1'b1;/"
    builds+=(shot_only_window unheld_start)
fi

# Builds two at a time, on two threads each
echo "stripe_starts: building ${builds[*]}"
for ((first = 0; first < ${#builds[@]}; first += 2)); do
    batch=("${builds[@]:first:2}")
    pids=()
    for name in "${batch[@]}"; do
        rtl=$root/rtl
        [ "$name" = good ] || rtl=$out/$name/rtl
        mkdir -p "$out/$name"
        build "$rtl" "$out/$name/obj" &
        pids+=($!)
    done
    failed=0
    for index in "${!batch[@]}"; do
        wait "${pids[$index]}" || { echo "stripe_starts: FAIL, build of ${batch[$index]} (see $out/${batch[$index]}/obj/build.log)"; failed=1; }
    done
    [ $failed -eq 0 ] || exit 2
done

good=0
for case in "${cases[@]}"; do
    echo "stripe_starts: good $case at ${period[$case]} ns: ${about[$case]}"
    run good "$case"
    status=$?
    [ $status -gt $good ] && good=$status
done
if [ "$mode" = check ]; then
    [ $good -eq 0 ] && echo "stripe_starts: PASS" || echo "stripe_starts: FAIL"
    exit $good
fi

# Every mutant run must end, and the cases named in catches must see shots differ from the model
verdict=0
for name in shot_only_window unheld_start; do
    caught=()
    echo "stripe_starts: mutant $name, ${change[$name]}"
    for case in "${cases[@]}"; do
        echo "stripe_starts: $name $case at ${period[$case]} ns"
        run "$name" "$case"
        status=$?
        [ $status -eq 1 ] && caught+=("$case")
        [ $status -eq 2 ] && verdict=1
    done
    echo "stripe_starts: mutant $name caught by: ${caught[*]:-no case}"
    for case in ${catches[$name]}; do
        [[ " ${caught[*]} " == *" $case "* ]] || { echo "stripe_starts: mutant $name not caught by $case"; verdict=1; }
    done
done
if [ $good -eq 0 ] && [ $verdict -eq 0 ]; then
    echo "stripe_starts: selftest PASS, rtl/ passes every case and both mutants' shots differ from the model"
    exit 0
fi
echo "stripe_starts: selftest FAIL"
exit 1
