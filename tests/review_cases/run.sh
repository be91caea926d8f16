#!/bin/bash
# Review cases against the reference model: tests/review_cases/run.sh [design folder holding design.json and rtl/]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=$(cd "${1:-$root}" && pwd) || exit 2
out=${OUT:-$root/build/review_cases}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for tool in verilator python3 make; do
    command -v $tool > /dev/null || { echo "review_cases: $tool not found"; exit 2; }
done
[ -f "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" ] || { echo "review_cases: SRAM model not found under \$PDK_ROOT"; exit 2; }

list="import json, os; print(' '.join(os.path.abspath(f) for f in json.load(open('design.json'))['files']))"
files=$(cd "$design" && python3 -c "$list") || {
    echo "review_cases: cannot read the file list of $design/design.json"
    exit 2
}

echo "review_cases: building $design"
rm -rf "$out/obj"
verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module rhc_review_tb -Mdir "$out/obj" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $files "$root/model/rhc_model.sv" "$here/review_tb.sv" > "$out/build.log" 2>&1 || {
    echo "review_cases: FAIL, the build failed (see $out/build.log)"
    tail -5 "$out/build.log"
    exit 2
}

timeout 90 "$out/obj/Vrhc_review_tb" > "$out/run.log" 2>&1
status=$?
grep -E '^(case|  |CHECK FAILED|review_tb)' "$out/run.log"

if [ $status -eq 124 ]; then
    echo "review_cases: FAIL, the simulation timed out"
    exit 1
fi
summary='^review_tb: 19 cases, .* 0 errors$'
if [ $status -ne 0 ] || grep -q '^CHECK FAILED' "$out/run.log" || ! grep -q "$summary" "$out/run.log"; then
    echo "review_cases: FAIL (simulator status $status, log $out/run.log)"
    exit 1
fi
echo "review_cases: PASS"
