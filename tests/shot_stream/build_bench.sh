#!/bin/bash
# Builds rhc_tb as signoff does: tests/shot_stream/build_bench.sh OUT RTL_FOLDER MODEL BENCH [JOBS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "$1")
rtl=$(realpath "$2")
model=$(realpath "$3")
bench=$(realpath "$4")
jobs=${5:-2}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

list="import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))"
files=$(python3 -c "$list" | tr ' ' '\n' | sed "s|^|$rtl/|" | tr '\n' ' ')

rm -rf "$out"
mkdir -p "$out"
verilator --cc --main --exe --timing --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module rhc_tb -Mdir "$out" -o bench \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$here/cells.sv" $files "$model" "$bench" > "$out/build.log" 2>&1 || exit 1

# The bench's main initial block becomes one C++ file of over 20 MB, which takes half an hour at -O1.
# Like signoff, we compile such files without optimization.
cd "$out"
for file in $(find . -maxdepth 1 -name 'Vbench*.cpp' -size +4M); do
    class=$(basename "$file" .cpp)
    sed -i -e "/^VM_CLASSES_FAST += /,/^\$/{/^  $class \\\\\$/d}" \
        -e "s/^VM_CLASSES_SLOW += \\\\\$/&\n  $class \\\\/" Vbench_classes.mk
done
make -s -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> build.log 2>&1 && [ -x bench ]
