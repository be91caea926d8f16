#!/bin/bash
# Stripe starts without shots against the reference model: tests/stripe_starts/run.sh [selftest]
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

# One run, which returns 1 when shots differ from the model and 2 on any other failure
period_ns=8.0
run() {
    local name=$1
    local obj=$out/$name/obj
    local log=$out/$name/run.log
    timeout 120 "$obj/Vrhc_stripe_tb" +period_ns=$period_ns > "$log" 2>&1
    local status=$?
    grep -E '^(CHECK FAILED|stripe_tb)' "$log" | head -8
    if [ $status -eq 124 ]; then
        echo "stripe_starts: $name timed out"
        return 2
    fi
    if [ $status -eq 0 ] && grep -q '^stripe_tb: .* 0 errors$' "$log" && ! grep -q '^CHECK FAILED' "$log"; then
        return 0
    fi
    if grep -q '^CHECK FAILED \[shots after the stripe starts\]' "$log"; then
        echo "stripe_starts: $name: $(grep -c '^CHECK FAILED \[shots after' "$log") shots differ from the model"
        return 1
    fi
    echo "stripe_starts: $name failed (simulator status $status, log $log)"
    return 2
}

# Mutant whose scrub window opens on shots alone
mkdir -p "$out/good" "$out/mutant"
builds=(good)
if [ "$mode" = selftest ]; then
    rm -rf "$out/mutant/rtl"
    cp -r rtl "$out/mutant/rtl"
    sed -i 's/advance & (record_valid | stripe_pending)/advance \& record_valid/' "$out/mutant/rtl/rhc_scrub_window.sv"
    if cmp -s rtl/rhc_scrub_window.sv "$out/mutant/rtl/rhc_scrub_window.sv"; then
        echo "stripe_starts: selftest could not make the mutant"
        exit 2
    fi
    builds+=(mutant)
fi

# Builds side by side on two threads each
echo "stripe_starts: building ${builds[*]}"
pids=()
for name in "${builds[@]}"; do
    rtl=$root/rtl
    [ "$name" = mutant ] && rtl=$out/mutant/rtl
    build "$rtl" "$out/$name/obj" &
    pids+=($!)
done
for index in "${!builds[@]}"; do
    wait "${pids[$index]}" || { echo "stripe_starts: FAIL, build of ${builds[$index]} (see $out/${builds[$index]}/obj/build.log)"; exit 2; }
done

run good
good=$?
if [ "$mode" = check ]; then
    [ $good -eq 0 ] && echo "stripe_starts: PASS" || echo "stripe_starts: FAIL"
    exit $good
fi

run mutant
mutant=$?
if [ $good -eq 0 ] && [ $mutant -eq 1 ]; then
    echo "stripe_starts: selftest PASS, rtl/ passes and the mutant's shots differ from the model"
    exit 0
fi
echo "stripe_starts: selftest FAIL (rtl/ status $good, mutant status $mutant)"
exit 1
