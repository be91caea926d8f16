#!/bin/bash
# Corrected shots of every bench run against release 1.3's bench and model: tests/shot_stream/run.sh [selftest]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${OUT:-$root/build/shot_stream}")
release=${RELEASE:-c5d07d4}
mode=${1:-compare}
cd "$root"

# Release bench with the same print of each delivered shot as today's +shots
mkdir -p "$out/release"
git show "$release:model/rhc_model.sv" > "$out/release/rhc_model.sv" || exit 2
git show "$release:tb/rhc_tb.sv" > "$out/release/rhc_tb.sv" || exit 2
python3 - "$out/release/rhc_tb.sv" <<'PY' || exit 2
import sys
path = sys.argv[1]
text = open(path).read()
anchor = "          delivered = 1'b1;\n"
if text.count(anchor) != 1:
    sys.exit(f"{path}: delivery line found {text.count(anchor)} times")
show = '          if ($test$plusargs("shots")) $display("SHOT %0d %0d %h %h", shots_out, cycle, shot_out_data, entry.record);\n'
open(path, "w").write(text.replace(anchor, anchor + show))
PY

# Today's model, or in the selftest a copy that rounds the dose down a quarter bit
model=model/rhc_model.sv
runs=$(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")
if [ "$mode" = selftest ]; then
    mkdir -p "$out/perturbed"
    model=$out/perturbed/rhc_model.sv
    sed 's/dose_out = (dose \* factor + (64.d1 << 14)) >> 15;/dose_out = (dose * factor + (64'"'"'d1 << 13)) >> 15;/' \
        model/rhc_model.sv > "$model"
    cmp -s model/rhc_model.sv "$model" && { echo "shot_stream: selftest could not perturb the model"; exit 2; }
    runs="+test=workload"
fi

echo "shot_stream: building release $release and the working tree against rtl/"
tests/shot_stream/build_bench.sh "$out/release/obj" rtl "$out/release/rhc_model.sv" "$out/release/rhc_tb.sv" 3 &
release_build=$!
tests/shot_stream/build_bench.sh "$out/current/obj" rtl "$model" tb/rhc_tb.sv 3 || { echo "shot_stream: FAIL, build of the working tree"; exit 2; }
wait $release_build || { echo "shot_stream: FAIL, build of release $release"; exit 2; }

# Each run on both benches. Today's bench appends its CLIPPED tests after a marker line, so only the
# shots before it are compared.
period_ns=8.0
status=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    timeout 120 "$out/release/obj/bench" $plusargs +shots +period_ns=$period_ns > "$out/release/$name.log" 2>&1 &
    timeout 120 "$out/current/obj/bench" $plusargs +shots +period_ns=$period_ns > "$out/current/$name.log" 2>&1
    wait
    grep '^SHOT ' "$out/release/$name.log" > "$out/release/$name.shots"
    sed '/^clipped: tests start/q' "$out/current/$name.log" | grep '^SHOT ' > "$out/current/$name.shots"
    total=$(grep -c '^SHOT ' "$out/current/$name.log")
    compared=$(wc -l < "$out/release/$name.shots")
    if [ "$compared" -eq 0 ]; then
        echo "shot_stream: $name: no shots printed"
        status=1
    elif diff -q "$out/release/$name.shots" "$out/current/$name.shots" > /dev/null; then
        echo "shot_stream: $name: $compared shots equal ($((total - compared)) more in the CLIPPED tests)"
    else
        echo "shot_stream: $name: streams differ, first difference:"
        diff "$out/release/$name.shots" "$out/current/$name.shots" | head -4
        status=1
    fi
done <<< "$runs"

if [ "$mode" = selftest ]; then
    if [ $status -ne 0 ]; then
        echo "shot_stream: selftest PASS, the perturbed model's stream differs"
        exit 0
    fi
    echo "shot_stream: selftest FAIL, the perturbed model's stream was not told apart"
    exit 1
fi
[ $status -eq 0 ] && echo "shot_stream: PASS" || echo "shot_stream: FAIL"
exit $status
